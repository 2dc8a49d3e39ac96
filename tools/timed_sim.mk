# TIMED MODE-SWITCH RUN
# Needs tools/tools.mk and tools/sim.mk before it (PNR, SIM_TOOL, SIM_NETLIST, BENCH_FILES,
# MODE_SWITCH_CYCLES, MODE_SWITCH_SEED).
TIMED_OUT ?= $(SIM_OUT)/timed
TIMED_LAYOUT ?= build/layout/final.odb
TIMED_SPEF_DIR ?= build/signoff/marshfield_dfe/parasitics
TIMED_THREADS ?= 4
TIMED_TIMEOUT ?= 7200
TIMED_CORNERS := SS FF
TIMED_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
TIMED_MACROS := fakeram_256x64,fakeregfile_64x64   # no specify block, timed at their pins

# SS takes the maximum and FF the minimum of each SDF triple, which carry the sign-off derates.
sdf_delays_SS := MAXIMUM
sdf_delays_FF := MINIMUM
sdf_mtm_SS := max
sdf_mtm_FF := min

# Timing checks are off because the mux synchronizers sample other clocks by design, and a
# notifier would turn them unknown. Metastability is not modelled.
TIMED_SIM = TMPDIR=/tmp timeout $(TIMED_TIMEOUT) $(SIM_TOOL) sim --threads $(TIMED_THREADS) \
    --build-threads $(TIMED_THREADS) --timescale-override 1ns/1fs -notimingchecks -sdf_macro $(TIMED_MACROS)

# CELL FLAVORS WITH TIMING
# The kit models only the R flavor. Every L and SL cell becomes a full copy of its R twin,
# specify block included, because the SDF annotates paths of the cell it names and a
# wrapper has none. The kit's models replace the project's own zero-delay ones here.
$(TIMED_OUT)/timed_flavors.v: $(TIMED_KIT_MODELS) tools/timed_sim.mk
	@mkdir -p $(TIMED_OUT)
	@awk ' \
	    /^module [A-Za-z0-9_]+_ASAP7_75t_R[ (;]/ { copying = 1; text = ""; } \
	    copying { text = text $$0 "\n"; } \
	    copying && /^endmodule/ { \
	        copying = 0; \
	        for (flavor = 1; flavor <= 2; flavor++) { \
	            suffix = (flavor == 1) ? "_L" : "_SL"; \
	            copy = text; sub(/_ASAP7_75t_R/, "_ASAP7_75t" suffix, copy); printf "%s\n", copy; \
	        } \
	    } \
	' $(TIMED_KIT_MODELS) > $@.tmp
	@grep -q '^module ICGx3_ASAP7_75t_L ' $@.tmp || { echo "FAIL timed flavors: no ICGx3_ASAP7_75t_L in $@"; exit 1; }
	@mv $@.tmp $@

TIMED_MODELS = model/fakeram_256x64.sv model/fakeregfile_64x64.sv -v $(TIMED_OUT)/timed_flavors.v \
    $(addprefix -v ,$(TIMED_KIT_MODELS))

# SDF AND MEASURED POINTS
# One router session per corner writes the SDF and the list of tree points to measure.
$(TIMED_OUT)/%.sdf $(TIMED_OUT)/%_points.svh: scripts/write_sdf.tcl $(TIMED_LAYOUT) $(TIMED_SPEF_DIR)/%.spef
	@mkdir -p $(TIMED_OUT)
	@CORNER=$* DATABASE=$(TIMED_LAYOUT) SPEF=$(TIMED_SPEF_DIR)/$*.spef SDF=$(TIMED_OUT)/$*.sdf \
	    PROBES=$(TIMED_OUT)/$*_points.svh FLOW_BUILD=$(TIMED_OUT) THREADS=$(TIMED_THREADS) \
	    $(PNR) scripts/write_sdf.tcl > $(TIMED_OUT)/write_sdf_$*.log 2>&1 \
	    || { grep '^FAIL' $(TIMED_OUT)/write_sdf_$*.log || tail -5 $(TIMED_OUT)/write_sdf_$*.log; exit 1; }
	@grep -E '^(SINKS|SDF)' $(TIMED_OUT)/write_sdf_$*.log

# RUN AND VERDICT
# Each corner's points file is copied under the name the monitor includes. A run passes with
# exit 0, a PASS line, no FAIL line and a clean annotation log. Arguments: target, log name,
# corner, netlist, core cycles, and for a case the FAIL line that must come.
TIMED_RUN = $(BENCH_FILES) tb/netlist/timed_clock_monitor.sv $(4) $(TIMED_MODELS) \
    --top marshfield_dfe_tb --top timed_clock_monitor +incdir+$(TIMED_OUT)/$(3) \
    +test=mode_switch +seed=$(MODE_SWITCH_SEED) +cycles=$(5) +exact_clocks \
    +sdf=$(TIMED_OUT)/$(3).sdf +sdf_delays=$(sdf_delays_$(3)) -sdf_mtm $(sdf_mtm_$(3))

define timed_prepare
	@test -f $(4) || { echo "FAIL $(1): no netlist at $(4)"; exit 1; }
	@mkdir -p $(TIMED_OUT)/$(3)
	@cp $(TIMED_OUT)/$(3)_points.svh $(TIMED_OUT)/$(3)/timed_clock_points.svh
endef

define timed_pass
	$(call timed_prepare,$(1),$(2),$(3),$(4))
	@start=$$(date +%s); $(TIMED_SIM) $(TIMED_RUN) > $(TIMED_OUT)/$(2).log 2>&1; status=$$?; \
	echo "RUNTIME $(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TIMED_OUT)/$(2).log; \
	grep -E '^(POINT|PHASE)' $(TIMED_OUT)/$(2).log; \
	verdict=$$(grep -E '^(PASS|FAIL) ' $(TIMED_OUT)/$(2).log); \
	if grep -F '$(TIMED_OUT)/$(3).sdf:' $(TIMED_OUT)/$(2).log; then \
	    echo "FAIL $(1): the simulator did not apply the whole SDF"; exit 1; \
	elif [ $$status -eq 0 ] && [ -n "$$verdict" ] && ! grep -q '^FAIL ' $(TIMED_OUT)/$(2).log; then \
	    echo "$$verdict"; \
	else \
	    echo "$${verdict:-FAIL $(1): no verdict, exit $$status, see $(TIMED_OUT)/$(2).log}"; exit 1; \
	fi
endef

define timed_refuse
	$(call timed_prepare,$(1),$(2),$(3),$(4))
	@start=$$(date +%s); $(TIMED_SIM) $(TIMED_RUN) > $(TIMED_OUT)/$(2).log 2>&1; status=$$?; \
	echo "RUNTIME $(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TIMED_OUT)/$(2).log; \
	if grep -q '^PASS ' $(TIMED_OUT)/$(2).log; then \
	    echo "FAIL $(1): case $(2) passed the check"; exit 1; \
	elif ! grep -q '^FAIL $(6)' $(TIMED_OUT)/$(2).log; then \
	    echo "FAIL $(1): case $(2) stopped without a finding, see $(TIMED_OUT)/$(2).log"; exit 1; \
	else \
	    grep '^FAIL $(6)' $(TIMED_OUT)/$(2).log | head -3; echo "refused $(2)"; \
	fi
endef

.PHONY: mode-switch-timed mode-switch-timed-cases $(TIMED_CORNERS:%=mode-switch-timed-%)

# Run with -k, so that the fast corner runs when the slow one fails.
mode-switch-timed: $(TIMED_CORNERS:%=mode-switch-timed-%)

$(TIMED_CORNERS:%=mode-switch-timed-%): mode-switch-timed-%: $(TIMED_OUT)/timed_flavors.v $(TIMED_OUT)/%.sdf
	$(call timed_pass,mode-switch-timed-$*,mode_switch_timed_$*,$*,$(SIM_NETLIST),$(MODE_SWITCH_CYCLES))

# The pll_a leg's synchronizers of the pll_b and scan gate status are tied to closed, so the
# pll_a gate opens while the old leg still passes pulses, after N to W and after a test_mode
# exit. The run must end in a phase at a switch that is shorter than the steady ones at the
# same point. The bench's shortest run reaches both kinds of switch.
TIMED_CASE_NETLIST := $(TIMED_OUT)/leg_ignores_other_gates.v
TIMED_CASE_CYCLES ?= 2000

$(TIMED_CASE_NETLIST): tests/cases/leg_ignores_other_gates.awk $(SIM_NETLIST)
	@mkdir -p $(TIMED_OUT)
	@awk -f tests/cases/leg_ignores_other_gates.awk $(SIM_NETLIST) > $@.tmp
	@if cmp -s $(SIM_NETLIST) $@.tmp; then echo "FAIL mode-switch-timed-cases: the case changed nothing"; exit 1; fi
	@mv $@.tmp $@

mode-switch-timed-cases: $(TIMED_OUT)/timed_flavors.v $(TIMED_OUT)/SS.sdf $(TIMED_CASE_NETLIST)
	$(call timed_refuse,mode-switch-timed-cases,leg_ignores_other_gates_SS,SS,$(TIMED_CASE_NETLIST),$(TIMED_CASE_CYCLES),mode_switch_timed cut)
	@if grep -q '^FAIL mode_switch_timed cut' $(TIMED_OUT)/mode_switch_timed_SS.log 2>/dev/null; then \
	    echo "NOTE the unedited netlist gives a cut phase too, so the case shows little"; fi
