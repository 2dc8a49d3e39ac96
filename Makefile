include tools/tools.mk

export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export THREADS ?= 8
export LANES ?= 4

SYNTH_DIR := build/synth
LAYOUT_DIR := build/layout
NETLIST := $(SYNTH_DIR)/marshfield_dfe.v
RTL := $(filter-out rtl/%_tb.sv,$(wildcard rtl/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl flow/settings.tcl

PNR_RUN = FLOW_BUILD=$(LAYOUT_DIR) NETLIST=$(NETLIST) $(PNR)


.PHONY: synth floorplan pdn scan place cts_trial cts route eco final gds flow early-def check_floorplan check_floorplan_cases picture clean

# BUILD FOLDER
# A working copy may hold build/ as a link to a cache folder; a fresh clone gets a plain one.
build:
	mkdir -p build

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): tools/synth.tcl $(RTL) $(CONSTRAINTS) | build
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) RTL_FILES="$(RTL)" SYNTH_SDC=constraints/flow.sdc \
	    SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep "FLOW-040" $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
floorplan: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(CONSTRAINTS) signoff/release_1_0_pins.def
	mkdir -p $(LAYOUT_DIR)
	$(PNR_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 || (tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1)

pdn: $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/floorplan.odb
	$(PNR_RUN) flow/pdn.tcl > $(LAYOUT_DIR)/pdn.log 2>&1 || (tail -20 $(LAYOUT_DIR)/pdn.log; exit 1)

scan: $(LAYOUT_DIR)/scan.odb
$(LAYOUT_DIR)/scan.odb: flow/scan.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/pdn.odb
	$(PNR_RUN) flow/scan.tcl > $(LAYOUT_DIR)/scan.log 2>&1 || (tail -20 $(LAYOUT_DIR)/scan.log; exit 1)

place: $(LAYOUT_DIR)/placed.odb
$(LAYOUT_DIR)/placed.odb: flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/scan.odb
	$(PNR_RUN) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1 || (tail -20 $(LAYOUT_DIR)/place.log; exit 1)
	STAGE=placed MODE=w $(PNR_RUN) flow/report_timing.tcl > $(LAYOUT_DIR)/placed_w.log 2>&1
	cat $(LAYOUT_DIR)/placed_w.summary

cts_trial: $(LAYOUT_DIR)/cts_trial.odb
$(LAYOUT_DIR)/cts_trial.odb: flow/cts_trial.tcl flow/report_timing.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/placed.odb
	$(PNR_RUN) flow/cts_trial.tcl > $(LAYOUT_DIR)/cts_trial.log 2>&1 || (tail -20 $(LAYOUT_DIR)/cts_trial.log; exit 1)
	cat $(LAYOUT_DIR)/cts_trial_latency.rpt

# The tree is built in one session on the slow corner; repair then times every mode at
# both corners in the next.
cts: $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/cts_tree.odb: flow/cts.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/placed.odb
	$(PNR_RUN) flow/cts.tcl > $(LAYOUT_DIR)/cts_tree.log 2>&1 || (tail -20 $(LAYOUT_DIR)/cts_tree.log; exit 1)
	grep "^TREE" $(LAYOUT_DIR)/cts_tree.log

$(LAYOUT_DIR)/cts.odb: flow/cts_repair.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/cts_tree.odb
	$(PNR_RUN) flow/cts_repair.tcl > $(LAYOUT_DIR)/cts.log 2>&1 || (tail -20 $(LAYOUT_DIR)/cts.log; exit 1)
	grep "^SCENE" $(LAYOUT_DIR)/cts.log

route: $(LAYOUT_DIR)/route.odb
$(LAYOUT_DIR)/route.odb: flow/route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/cts.odb
	$(PNR_RUN) flow/route.tcl > $(LAYOUT_DIR)/route.log 2>&1 || (tail -20 $(LAYOUT_DIR)/route.log; exit 1)
	grep "^SCENE" $(LAYOUT_DIR)/route.log

# The timing ECO picks its cells on extracted wires in one session and swaps them in
# a second, so that the database it writes never held extraction results.
eco: $(LAYOUT_DIR)/eco.odb
$(LAYOUT_DIR)/eco.odb: flow/eco_select.tcl flow/eco_slew.tcl flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/route.odb
	$(PNR_RUN) flow/eco_select.tcl > $(LAYOUT_DIR)/eco_select.log 2>&1 || (tail -20 $(LAYOUT_DIR)/eco_select.log; exit 1)
	grep "^SCENE\|^ECO" $(LAYOUT_DIR)/eco_select.log
	$(PNR_RUN) flow/eco_slew.tcl > $(LAYOUT_DIR)/eco_slew.log 2>&1 || (tail -20 $(LAYOUT_DIR)/eco_slew.log; exit 1)
	grep "^ECO" $(LAYOUT_DIR)/eco_slew.log
	$(PNR_RUN) flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 || (tail -20 $(LAYOUT_DIR)/eco.log; exit 1)
	grep "^ECO" $(LAYOUT_DIR)/eco.log

final: $(LAYOUT_DIR)/final.odb
$(LAYOUT_DIR)/final.odb: flow/final.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/eco.odb
	$(PNR_RUN) flow/final.tcl > $(LAYOUT_DIR)/final.log 2>&1 || (tail -20 $(LAYOUT_DIR)/final.log; exit 1)

# The final stage writes the DEF and the netlist with the database.
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

# The GDS merge runs in KLayout, from the final DEF and the kit's cell layouts.
gds: $(LAYOUT_DIR)/final.gds
$(LAYOUT_DIR)/final.gds: scripts/gds_merge.py $(LAYOUT_DIR)/final.odb
	klayout -zz -r scripts/gds_merge.py -rd in_def=$(LAYOUT_DIR)/final.def -rd out_gds=$@ \
	    -rd platform=$(PLATFORM_DIR) > $(LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/gds.log; exit 1)
	tail -1 $(LAYOUT_DIR)/gds.log

flow: $(LAYOUT_DIR)/final.gds

# The early sign-off run reads the placed DEF, written from the saved database.
early-def: $(LAYOUT_DIR)/marshfield_dfe.placed.def
$(LAYOUT_DIR)/marshfield_dfe.placed.def: flow/write_def.tcl $(LAYOUT_DIR)/placed.odb
	STAGE=placed DEF=$@ $(PNR_RUN) flow/write_def.tcl > $(LAYOUT_DIR)/early_def.log 2>&1 || (tail -20 $(LAYOUT_DIR)/early_def.log; exit 1)

# CHECKS
check_floorplan: $(LAYOUT_DIR)/placed.odb
	$(PNR_RUN) scripts/check_floorplan.tcl

# Each case edits the placed design in the check's own session and must be refused by
# the check itself. A case that passes, or a session that stops without a finding, fails.
check_floorplan_cases: $(LAYOUT_DIR)/placed.odb
	@for case in tests/cases/*.tcl; do \
	    log=$(LAYOUT_DIR)/check_$$(basename $$case .tcl).log; \
	    if CHECK_CASE=$$case $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "FAIL $$case passed the check"; exit 1; \
	    elif ! grep -q "^CHECK FAILED" $$log; then \
	        echo "FAIL $$case stopped the check without a finding"; tail -5 $$log; exit 1; \
	    else \
	        grep "^CHECK FAIL " $$log | head -3; echo "refused $$case"; \
	    fi; \
	done

picture: $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/final.png
$(LAYOUT_DIR)/placed.png: scripts/picture.tcl $(LAYOUT_DIR)/placed.odb
	DEF=$(LAYOUT_DIR)/placed.def PICTURE=$@ $(PICTURE) scripts/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

$(LAYOUT_DIR)/final.png: scripts/picture.tcl $(LAYOUT_DIR)/final.def
	DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ $(PICTURE) scripts/picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR)

# SIGN-OFF AND LANDING CHECKS
# The sign-off command judges; these targets only run it. A run ends OPEN or PARTIAL
# (exit 0) while every failure is listed in signoff/pending or tb/pending.
SIGNOFF = signoff run signoff/marshfield_dfe.toml

.PHONY: bench mutants early routed layout-checks rtl-equivalence routed-equivalence test signoff

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

early: $(LAYOUT_DIR)/marshfield_dfe.placed.def
	$(SIGNOFF) --early $(LAYOUT_DIR)/marshfield_dfe.placed.def

# The routed layout against the checks that need no GDS: placement, macros, supplies
# and slack in every mode and corner. Unconstrained ends and constraints that match
# nothing are judged by the early run on the placed DEF. Router DRC violations and open
# nets stop the final stage of the flow; the sign-off's own routing check runs in make
# signoff.
routed: $(LAYOUT_DIR)/final.odb
	$(SIGNOFF) --only lock,placement,macros,grid,slack --out build/signoff/routed

layout-checks: check_floorplan check_floorplan_cases routing-clean-case

# The equivalence checker gives no answer on release 1.4's netlists (signoff/pending,
# equivalence_checker), so here the sign-off's rtl check (the synthesized netlist
# against the RTL) and equiv check (the routed netlist against the synthesized one)
# stand in for it. make equivalence and make equivalence-cases still run the checker.
# The sign-off reads its files list whole, so both wait for the routed layout.
rtl-equivalence: $(NETLIST) $(LAYOUT_DIR)/final.odb
	$(SIGNOFF) --only lock,rtl --out build/signoff/rtl

routed-equivalence: $(LAYOUT_DIR)/final.odb
	$(SIGNOFF) --only lock,equiv --out build/signoff/equiv

# The parts run side by side: the mutant run beside synthesis and placement, the early
# run beside the clock tree and routing, and the rtl and equiv checks beside the routed
# checks.
TEST_JOBS ?= 4
TEST_PARTS = mutants rtl-equivalence early layout-checks routed routed-equivalence own-checks-case

test:
	$(MAKE) -j $(TEST_JOBS) --output-sync=target $(TEST_PARTS)

# The hand-off views first, since the whole sign-off run holds the committed ones to
# them, and a failure there stops the target. Then that run on the routed layout and
# GDS, then the project's own checks: netlist simulations, clock trees, cell figures,
# the starting utilization, random start states and power by mode, the aligner's proof
# for the surviving mutant, the frozen check's refused case, the timed mode-switch run at
# SS and FF (about 30 minutes side by side), and on the RTL the numerology switch pairs
# (nominal, after a backlog, after held ready, short of headroom), the Farrow output-time
# runs and their cases. Every own check runs to its end whatever the sign-off and the
# other checks give, and the summary sets each failure against signoff/pending. Any
# failure, listed or not, or a verdict other than SIGNOFF PASS fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main
# figures.
SIGNOFF_ARGS ?=

signoff: $(LAYOUT_DIR)/final.gds
	$(MAKE) handoff
	@$(MAKE) own-checks-start
	{ $(SIGNOFF) $(SIGNOFF_ARGS); echo $$? > $(OWN_CHECK_DIR)/sign-off.exit; } 2>&1 | tee $(OWN_CHECK_DIR)/sign-off.log
	@$(call own_checks,,netsim)
	@$(call own_checks,-j 6,clock_check)
	@$(call own_checks,,clock_check_summary cell_figures clock_check_cases)
	@$(call own_checks,,starting_utilization)
	@$(call own_checks,,start-state)
	@$(call own_checks,,power-modes)
	@$(call own_checks,,aligner-proof aligner-proof-case frozen-case)
	@$(call own_checks,-j 3,mode-switch-timed mode-switch-timed-cases numerology-pairs numerology-pairs-backlog \
	    numerology-pairs-ready numerology-pairs-ready-case numerology-pairs-headroom farrow-time farrow-time-case \
	    farrow-queue-case)
	@$(MAKE) own-checks-summary

# SIMULATION, EQUIVALENCE AND LAYOUT FIGURES
include tools/sim.mk
include tools/timed_sim.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/start_state.mk
include scripts/numerology_pairs.mk
include scripts/formal.mk
include scripts/frozen.mk
include scripts/own_checks.mk
include scripts/pictures.mk
include scripts/area.mk
