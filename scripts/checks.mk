# LAYOUT FIGURES
# Skew, insertion delay and the offset of clk_core_out are measured in one session
# for each corner and mode, since generated clocks mix corners in a shared session.
# Every session writes its own report into CHECK_DIR, and the summary reads them all.
CHECK_DIR ?= build/checks
CHECK_STAGE ?= final
CHECK_THREADS ?= 2
CHECK_JOBS ?= 6
CHECK_CORNERS := SS FF
CHECK_MODES := w n shift
CHECK_DATABASE := $(LAYOUT_DIR)/$(CHECK_STAGE).odb
CLOCK_SESSIONS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(corner)_$(mode)))
CLOCK_CASES := $(wildcard tests/cases/clock/*.tcl)
CHECK_RUN = FLOW_BUILD=$(LAYOUT_DIR) NETLIST=$(NETLIST) STAGE=$(CHECK_STAGE) THREADS=$(CHECK_THREADS) TMPDIR=/tmp $(PNR)

.PHONY: clock_check clock_check_summary cell_figures clock_check_cases layout-figures $(CLOCK_SESSIONS:%=clock_check_%)

# Run with -k, so that every session ends and the summary finds six reports.
clock_check: $(CLOCK_SESSIONS:%=clock_check_%)

$(CLOCK_SESSIONS:%=clock_check_%): clock_check_%:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/clock_$*.rpt
	@CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) CHECK_REPORT=$(CHECK_DIR)/clock_$*.rpt \
	    $(CHECK_RUN) scripts/clock_check.tcl > $(CHECK_DIR)/clock_$*.log 2>&1 \
	    || (echo "FAIL clock check $*"; grep "FAIL" $(CHECK_DIR)/clock_$*.rpt || tail -5 $(CHECK_DIR)/clock_$*.log; exit 1)
	@echo "PASS clock check $*"

# A report that is missing, cut short, failed or older than the database fails.
clock_check_summary:
	@mkdir -p $(CHECK_DIR)
	@for session in $(CLOCK_SESSIONS); do \
	    report=$(CHECK_DIR)/clock_$$session.rpt; \
	    if [ ! -f $$report ]; then echo "MISSING $$session"; continue; fi; \
	    if [ $$report -ot $(CHECK_DATABASE) ]; then echo "STALE $$session, older than $(CHECK_DATABASE)"; fi; \
	    grep "^FIGURE" $$report | sed "s/^FIGURE/$$session/"; \
	    grep "^CHECK FAIL " $$report | sed "s/^/$$session /"; \
	    last=$$(tail -1 $$report); \
	    if [ "$$last" = "CHECK PASSED" ]; then echo "PASSED $$session"; \
	    elif echo "$$last" | grep -q "^CHECK FAILED"; then echo "FAILED $$session"; \
	    else echo "INCOMPLETE $$session"; fi; \
	done > $(CHECK_DIR)/clock_summary.rpt
	@cat $(CHECK_DIR)/clock_summary.rpt
	@! grep -q "^\(MISSING\|STALE\|FAILED\|INCOMPLETE\) " $(CHECK_DIR)/clock_summary.rpt

cell_figures:
	@mkdir -p $(CHECK_DIR)
	@CHECK_REPORT=$(CHECK_DIR)/cell_figures.rpt $(CHECK_RUN) scripts/cell_figures.tcl > $(CHECK_DIR)/cell_figures.log 2>&1 \
	    || (echo "FAIL cell figures"; grep "FAIL" $(CHECK_DIR)/cell_figures.rpt || tail -5 $(CHECK_DIR)/cell_figures.log; exit 1)
	@grep "^FIGURE" $(CHECK_DIR)/cell_figures.rpt

# Each case edits the layout in the check's own session, at the slow corner in mode w,
# and names in case_figure the figure that must fail. A case that passes, or fails on
# another figure alone, fails the target.
clock_check_cases:
	@mkdir -p $(CHECK_DIR)
	@test -n "$(CLOCK_CASES)" || (echo "FAIL no case in tests/cases/clock"; exit 1)
	@for case in $(CLOCK_CASES); do \
	    name=$$(basename $$case .tcl); \
	    report=$(CHECK_DIR)/case_$$name.rpt; \
	    figure=$$(sed -n 's/^set case_figure //p' $$case); \
	    rm -f $$report; \
	    if CHECK_CASE=$$case CORNER=SS MODE=w CHECK_REPORT=$$report $(CHECK_RUN) scripts/clock_check.tcl \
	        > $(CHECK_DIR)/case_$$name.log 2>&1; then \
	        echo "FAIL $$case passed the check"; exit 1; \
	    elif ! grep -q "^FIGURE $$figure .* FAIL$$" $$report 2>/dev/null; then \
	        echo "FAIL $$case stopped the check without failing $$figure"; tail -5 $(CHECK_DIR)/case_$$name.log; exit 1; \
	    else \
	        grep "^FIGURE $$figure " $$report; echo "refused $$case"; \
	    fi; \
	    if grep -q "^FIGURE $$figure .* FAIL$$" $(CHECK_DIR)/clock_SS_w.rpt 2>/dev/null; then \
	        echo "NOTE $$figure fails on the unedited layout too, so $$case shows little"; \
	    fi; \
	done

# The cases run after the sessions, so that each can be set against the unedited layout.
layout-figures:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j $(CHECK_JOBS) clock_check cell_figures; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k clock_check_cases clock_check_summary

# ROUTING CHECK CASE
# The final stage's routing check must stop on a router DRC report with one violation.
routing-clean-case: | build
	@echo 'set drc_report tests/cases/routing/short.rpt; set wiring_faults 0; source scripts/routing_clean.tcl' \
	    > build/routing_clean_case.tcl
	@if tclsh build/routing_clean_case.tcl > build/routing_clean_case.log 2>&1; then \
	    echo "FAIL routing-clean-case: a report with a violation passed"; exit 1; \
	elif ! grep -q "routing check: 1 router DRC violations" build/routing_clean_case.log; then \
	    echo "FAIL routing-clean-case: stopped without a finding"; cat build/routing_clean_case.log; exit 1; \
	else \
	    echo "refused tests/cases/routing/short.rpt"; \
	fi

# DUTY CYCLE OF THE CORE CLOCK PATH
# The designs of the pll_a path, each a chain timed alone at SS and FF, and the stages
# of the routed layout from clk_pll_a to the merge gate, clk_core_out and the sinks that
# the timed mode-switch run watches, each stage's change of the high phase at both
# corners (Specification, Duty cycle).
.PHONY: duty-designs duty-stages
duty-designs:
	@mkdir -p build/duty
	@for corner in SS FF; do \
	    DUTY_CORNER=$$corner DUTY_OUT=build/duty/designs_$$corner.tsv $(PNR) scripts/duty_designs.tcl \
	        > build/duty/designs_$$corner.log 2>&1 || { tail -5 build/duty/designs_$$corner.log; exit 1; }; \
	    grep "^DESIGN" build/duty/designs_$$corner.log | grep -v " tree_" || exit 1; \
	done

DUTY_SPEF_DIR ?= build/signoff/marshfield_dfe/parasitics

duty-stages: $(LAYOUT_DIR)/final.odb $(DUTY_SPEF_DIR)/SS.spef $(DUTY_SPEF_DIR)/FF.spef $(TIMED_OUT)/SS_points.svh $(TIMED_OUT)/FF_points.svh
	@mkdir -p build/duty
	@for corner in SS FF; do \
	    CORNER=$$corner DATABASE=$(LAYOUT_DIR)/final.odb SPEF=$(DUTY_SPEF_DIR)/$$corner.spef \
	    POINTS=$(TIMED_OUT)/$${corner}_points.svh DUTY_OUT=build/duty/stages_$$corner.tsv FLOW_BUILD=build/duty \
	        $(PNR) scripts/duty_stages.tcl > build/duty/stages_$$corner.log 2>&1 \
	        || { grep FAIL build/duty/stages_$$corner.log || tail -5 build/duty/stages_$$corner.log; exit 1; }; \
	    grep "^DUTY" build/duty/stages_$$corner.log; \
	done
