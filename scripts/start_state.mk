# RANDOM START STATES
# The bench runs from START_STATES random start states in Verilator, which draws every
# variable without an initializer from the seed, as the sign-off's netlist runs do.
START_OUT ?= build/start_state
START_STATES ?= 40
START_TEST ?= workload
START_SEED ?= 1
START_THREADS ?= 2
START_RTL_DIR ?= rtl
START_BENCH_DIR ?= .
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

START_KIT_MODELS := $(addprefix -v ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
START_CELLS := $(wildcard model/cells/*.v) model/fakeram_256x64.sv model/fakeregfile_64x64.sv
START_RTL_ORDER := dfe_clock_gate dfe_gate_status dfe_clock_or dfe_duty_trim dfe_sync dfe_reset_sync dfe_test_clock_mux \
    dfe_sram_256x64 dfe_regfile_64x64 dfe_clock_mux dfe_ingress_fifo dfe_multiplier dfe_phase_accumulator \
    dfe_halfband dfe_farrow dfe_framer dfe_aligner dfe_egress dfe_lane dfe_sequencer dfe_cfg_port dfe_registers \
    marshfield_dfe
START_RTL := $(START_RTL_ORDER:%=$(START_RTL_DIR)/%.sv)
START_BENCH := $(addprefix $(START_BENCH_DIR)/,model/dfe_model_pkg.sv tb/dfe_scoreboard_pkg.sv tb/marshfield_dfe_tb.sv)

# Own cell models come first, so they stand in for the kit's modules of the same name.
START_VERILATE = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
    --top-module marshfield_dfe_tb -o bench --x-initial unique --x-assign unique -I$(START_BENCH_DIR)/model \
    -I$(START_BENCH_DIR)/tb

.PHONY: start-state

start-state: $(START_OUT)/rtl/bench
	@$(call start_sweep,$(START_OUT)/rtl)

$(START_OUT)/rtl/bench: $(START_RTL) $(START_BENCH) $(START_CELLS) scripts/start_state.mk
	@mkdir -p $(START_OUT)/rtl
	$(START_VERILATE) --Mdir $(START_OUT)/rtl/obj $(START_CELLS) $(START_KIT_MODELS) $(START_RTL) $(START_BENCH) \
	    > $(START_OUT)/rtl/build.log 2>&1 || (tail -20 $(START_OUT)/rtl/build.log; exit 1)
	$(MAKE) -s -C $(START_OUT)/rtl/obj -f Vbench.mk -j $(START_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    >> $(START_OUT)/rtl/build.log 2>&1 || (tail -20 $(START_OUT)/rtl/build.log; exit 1)
	cp $(START_OUT)/rtl/obj/bench $@

# SWEEP AND VERDICT
# A start passes with exit 0 and a BENCH PASS line. A crash, a time-out or a log with no
# verdict fails, and so does the sweep if any start fails.
define start_sweep
	failed=0; \
	for state in $$(seq 1 $(START_STATES)); do \
	    log=$(1)/$(START_TEST).start$$state.log; \
	    timeout 1200 $(1)/bench +verilator+seed+1 +test=$(START_TEST) +seed=$(START_SEED) +period_ns=0.709 \
	        +verilator+rand+reset+2 +verilator+seed+$$state > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	        echo "start $$state PASS"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "start $$state FAIL exit $$status: $$(grep -m1 -E '^(ERROR|BENCH)' $$log || echo 'no verdict')"; \
	    fi; \
	done; \
	echo "$(START_TEST): $$failed of $(START_STATES) random start states failed ($(1))"; \
	test $$failed -eq 0
endef
