# NETLIST SIMULATION
SIM_OUT ?= build/netsim
SIM_NETLIST ?= build/layout/final.v
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 3000
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODEL_FILES := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
OWN_CELL_MODELS := $(wildcard model/cells/*.v)
MACRO_MODELS := model/fakeram_256x64.sv model/fakeregfile_64x64.sv

# Own cell models are plain sources, so they replace the kit's modules of the same name.
# The kit's files are read in place as libraries.
NETLIST_MODELS = $(OWN_CELL_MODELS) $(MACRO_MODELS) -v $(SIM_OUT)/flavors.sv $(addprefix -v ,$(KIT_MODEL_FILES))

# The runs are zero-delay with the specify blocks off, so every edge moves at its source's time.
SIM = TMPDIR=/tmp timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    -nospecify --timescale 1ns/1ps

# CELL FLAVORS
# The kit models only the R flavor. Every L and SL cell becomes a wrapper of its R twin,
# written from the port lists in the kit's files.
$(SIM_OUT)/flavors.sv: $(KIT_MODEL_FILES) tools/sim.mk
	@mkdir -p $(SIM_OUT)
	@awk ' \
	    function emit(flavor) { \
	        printf "module %s_%s%s\n%s", base, flavor, ports, declarations; \
	        if (ports != ";") printf "  %s_R twin (.*);\n", base; \
	        printf "endmodule\n\n"; \
	    } \
	    /^module [A-Za-z0-9_]+_ASAP7_75t_R[ (;]/ { \
	        base = $$0; sub(/^module /, "", base); sub(/[ (;].*/, "", base); sub(/_R$$/, "", base); \
	        ports = substr($$0, index($$0, base) + length(base) + 2); \
	        declarations = ""; collecting = 1; next; \
	    } \
	    collecting && /^[ \t]*(input|output)/ { line = $$0; sub(/^[ \t]*/, "  ", line); declarations = declarations line "\n"; next; } \
	    collecting { emit("L"); emit("SL"); collecting = 0; } \
	' $(KIT_MODEL_FILES) > $@.tmp
	@mv $@.tmp $@

# RUN AND VERDICT
# A run passes with exit 0, a PASS line and no FAIL line. A case must end in the check's
# own FAIL line, so a case that passes, or a run that stops without a finding, fails.
# Arguments: target, log name, files and options, check name.
define sim_pass
	@test -f $(SIM_NETLIST) || { echo "FAIL $(1): no netlist at $(SIM_NETLIST)"; exit 1; }
	@$(SIM) $(3) > $(SIM_OUT)/$(2).log 2>&1; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) ' $(SIM_OUT)/$(2).log); \
	if [ $$status -eq 0 ] && [ -n "$$verdict" ] && ! grep -q '^FAIL ' $(SIM_OUT)/$(2).log; then \
	    echo "$$verdict"; \
	else \
	    echo "$${verdict:-FAIL $(1): no verdict, exit $$status, see $(SIM_OUT)/$(2).log}"; exit 1; \
	fi
endef

define sim_refuse
	@test -f $(SIM_NETLIST) || { echo "FAIL $(1): no netlist at $(SIM_NETLIST)"; exit 1; }
	@$(SIM) $(3) > $(SIM_OUT)/$(2).log 2>&1; \
	if grep -q '^PASS ' $(SIM_OUT)/$(2).log; then \
	    echo "FAIL $(1): case $(2) passed the check"; exit 1; \
	elif ! grep -q '^FAIL $(4)' $(SIM_OUT)/$(2).log; then \
	    echo "FAIL $(1): case $(2) stopped without a finding, see $(SIM_OUT)/$(2).log"; exit 1; \
	else \
	    grep '^FAIL $(4)' $(SIM_OUT)/$(2).log | head -1; echo "refused $(2)"; \
	fi
endef

.PHONY: netsim four-state four-state-plls four-state-pll-a-low four-state-cases scan-shift scan-shift-cases mode-switch-netlist mode-switch-netlist-cases \
    test-mode test-mode-cases pll-a-stop pll-a-stop-cases pll-b-release pll-b-release-cases

netsim: four-state four-state-cases scan-shift scan-shift-cases mode-switch-netlist mode-switch-netlist-cases \
    test-mode test-mode-cases pll-a-stop pll-a-stop-cases pll-b-release pll-b-release-cases

# FOUR-STATE START
FOUR_STATE = tb/netlist/four_state_tb.sv $(SIM_NETLIST) $(NETLIST_MODELS) --top four_state_tb

four-state: four-state-plls four-state-pll-a-low

four-state-plls: $(SIM_OUT)/flavors.sv
	$(call sim_pass,four-state,four_state_plls,$(FOUR_STATE))

four-state-pll-a-low: $(SIM_OUT)/flavors.sv
	$(call sim_pass,four-state,four_state_pll_a_low,$(FOUR_STATE) +pll_a_stopped)

# rst_core_n goes from unknown straight to released, so the mux legs are never cleared.
four-state-cases: $(SIM_OUT)/flavors.sv
	$(call sim_refuse,four-state-cases,four_state_no_core_reset,$(FOUR_STATE) +skip_core_reset,four_state)

# SCAN SHIFT
SCAN_CHAINS ?= build/layout/scan_chains.txt
SCAN_SHIFT = tb/netlist/scan_shift_tb.sv $(SIM_NETLIST) $(NETLIST_MODELS) --top scan_shift_tb

scan-shift: $(SIM_OUT)/flavors.sv
	@test -f $(SCAN_CHAINS) || { echo "FAIL scan-shift: no chain description at $(SCAN_CHAINS)"; exit 1; }
	$(call sim_pass,scan-shift,scan_shift,$(SCAN_SHIFT) +chains=$(SCAN_CHAINS))

# Each case rewrites the chain description, which the netlist must then contradict.
scan-shift-cases: $(SIM_OUT)/flavors.sv
	@test -f $(SIM_NETLIST) || { echo "FAIL scan-shift-cases: no netlist at $(SIM_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "FAIL scan-shift-cases: no chain description at $(SCAN_CHAINS)"; exit 1; }
	@for case in tests/cases/scan_*.awk; do \
	    name=$$(basename $$case .awk); \
	    log=$(SIM_OUT)/$$name.log; \
	    awk -f $$case $(SCAN_CHAINS) $(SCAN_CHAINS) > $(SIM_OUT)/$$name.txt || exit 1; \
	    $(SIM) $(SCAN_SHIFT) +chains=$(SIM_OUT)/$$name.txt > $$log 2>&1; \
	    if grep -q '^PASS ' $$log; then \
	        echo "FAIL scan-shift-cases: case $$name passed the check"; exit 1; \
	    elif ! grep -q '^FAIL scan_shift' $$log; then \
	        echo "FAIL scan-shift-cases: case $$name stopped without a finding, see $$log"; exit 1; \
	    else \
	        grep '^ERROR' $$log | head -1; grep '^FAIL scan_shift' $$log; echo "refused $$name"; \
	    fi; \
	done

# MODE SWITCH
# The top-level testbench runs its mode switch on the netlist, held long enough for the
# required core cycles, beside a second top that measures every core_clk phase.
MODE_SWITCH_CYCLES ?= 40000
MODE_SWITCH_SEED ?= 4
BENCH_FILES = model/dfe_model_pkg.sv tb/dfe_scoreboard_pkg.sv tb/marshfield_dfe_tb.sv tb/netlist/core_clock_monitor.sv
MODE_SWITCH = $(BENCH_FILES) $(SIM_NETLIST) $(NETLIST_MODELS) --top marshfield_dfe_tb --top core_clock_monitor \
    +test=mode_switch +seed=$(MODE_SWITCH_SEED) +cycles=$(MODE_SWITCH_CYCLES)

mode-switch-netlist: $(SIM_OUT)/flavors.sv
	$(call sim_pass,mode-switch-netlist,mode_switch_netlist,$(MODE_SWITCH))
	@grep -E '^BENCH PASS|worst timing error|core_clk switched' $(SIM_OUT)/mode_switch_netlist.log

# A clock gate without its latch cuts the leg clock short when the enable falls after a rising edge.
mode-switch-netlist-cases: $(SIM_OUT)/flavors.sv
	$(call sim_refuse,mode-switch-netlist-cases,icg_without_latch,$(filter-out model/cells/ICGx1_ASAP7_75t_R.v,$(MODE_SWITCH)) tests/cases/icg_without_latch.v,mode_switch_netlist)

# ONE BENCH RUN ON THE RTL
# make bench-rtl BENCH_TEST=lane_disable BENCH_SEED=12 runs one test of the top-level testbench,
# also one that the sign-off list runs inside another run. It passes on BENCH PASS.
BENCH_TEST ?= workload
BENCH_SEED ?= 1
BENCH_RTL_OUT ?= build/bench_rtl
BENCH_RTL = $(OWN_CELL_MODELS) $(MACRO_MODELS) $(RTL) model/dfe_model_pkg.sv tb/dfe_scoreboard_pkg.sv tb/marshfield_dfe_tb.sv \
    $(addprefix -v ,$(KIT_MODEL_FILES)) --top marshfield_dfe_tb

.PHONY: bench-rtl

bench-rtl:
	@mkdir -p $(BENCH_RTL_OUT)
	@log=$(BENCH_RTL_OUT)/$(BENCH_TEST)_$(BENCH_SEED).log; \
	$(SIM) $(BENCH_RTL) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) > $$log 2>&1; \
	grep '^ERROR' $$log | head -10; grep '^BENCH' $$log; \
	tail -1 $$log | grep -q '^BENCH PASS' || { echo "FAIL bench-rtl: see $$log"; exit 1; }

# TEST MODE AND STOPPED CLOCKS
# The rules of the Interface notes (Stopped clocks and test mode). The reset bench reuses the
# phase meter of core_clock_monitor.sv, read as a library.
RESET_RULES = tb/netlist/reset_rules_tb.sv $(SIM_NETLIST) $(NETLIST_MODELS) -v tb/netlist/core_clock_monitor.sv \
    --top reset_rules_tb

# From the four-state start into test mode, a shift, out by the rule, mode N; then in and out
# again from mode N. Every change after the power-up entry cuts a pulse at both test muxes.
test-mode: $(SIM_OUT)/flavors.sv
	$(call sim_pass,test-mode,test_mode,$(RESET_RULES) +run=test_mode)

# Each case breaks the rule at the first exit, from the four-state start that stands for the
# shift's arbitrary values. rst_core_n high across it: select_a and the core stay unknown, so
# core_clk and the control outputs are unknown and no register access is acknowledged.
# rst_core_n released 10 ns before it: the scan leg takes its request again and opens beside
# the pll_b leg. rst_dfr_n high across it: DROP and EVENTS read unknown. rst_cfg_n high across
# it: the register port and, through its transfers, the core stay unknown. The breaches
# dfr_reset_early, cfg_reset_early, resets_short and enter_resets_off of the bench show no bad
# outcome in this zero-delay run (only pulses cut by test_mode, which the run notes).
test-mode-cases: $(SIM_OUT)/flavors.sv
	$(call sim_refuse,test-mode-cases,test_mode_core_reset_off,$(RESET_RULES) +run=test_mode +breach=core_reset_off,test_mode)
	$(call sim_refuse,test-mode-cases,test_mode_core_reset_early,$(RESET_RULES) +run=test_mode +breach=core_reset_early,test_mode)
	$(call sim_refuse,test-mode-cases,test_mode_dfr_reset_off,$(RESET_RULES) +run=test_mode +breach=dfr_reset_off,test_mode)
	$(call sim_refuse,test-mode-cases,test_mode_cfg_reset_off,$(RESET_RULES) +run=test_mode +breach=cfg_reset_off,test_mode)

# rst_core_n asserted, PLL B stopped low and started again before the release.
pll-b-release: $(SIM_OUT)/flavors.sv
	$(call sim_pass,pll-b-release,pll_b_release,$(RESET_RULES) +run=pll_b_release)

# PLL B still stopped at the release: the core never starts and the register port gives no acknowledge.
pll-b-release-cases: $(SIM_OUT)/flavors.sv
	$(call sim_refuse,pll-b-release-cases,pll_b_stopped_at_release,$(RESET_RULES) +run=pll_b_release +breach=pll_b_stopped,pll_b_release)

# The mode-switch run with PLL A stopped low in mode N, after software reads STATUS showing it,
# and started again before the request for W, beside the core clock monitor.
PLL_A_STOP = $(MODE_SWITCH) tb/netlist/pll_a_stop.sv --top pll_a_stop

pll-a-stop: $(SIM_OUT)/flavors.sv
	$(call sim_pass,pll-a-stop,pll_a_stop_n,$(PLL_A_STOP) +pll_a_stop=n)

# PLL A stopped in mode W: core_clk stops.
pll-a-stop-cases: $(SIM_OUT)/flavors.sv
	$(call sim_refuse,pll-a-stop-cases,pll_a_stop_w,$(PLL_A_STOP) +pll_a_stop=w,pll_a_stop)
