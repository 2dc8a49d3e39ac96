# POWER BY MODE
# Needs LAYOUT_DIR and LANES from the Makefile, and tools/tools.mk and tools/sim.mk before it
# (PNR, SIM_OUT, NETLIST_MODELS).
POWER_DIR ?= build/power
POWER_DATABASE ?= $(LAYOUT_DIR)/final.odb
POWER_NETLIST ?= $(LAYOUT_DIR)/final.v
POWER_SPEF_DIR ?= build/signoff/marshfield_dfe/parasitics
POWER_THREADS ?= 1
POWER_JOBS ?= 3
POWER_MODES := w n
POWER_CORNERS := SS TT
POWER_ACTIVITIES := workload idle nodata
POWER_FIGURES := total_mw internal_mw switching_mw leakage_mw clock_mw clock_share_pct \
    macro_timer_mw macro_added_mw total_with_macros_mw
POWER_SESSIONS := $(foreach mode,$(POWER_MODES),$(foreach corner,$(POWER_CORNERS),$(mode)_$(corner)))
POWER_RUN = THREADS=$(POWER_THREADS) POWER_DATABASE=$(POWER_DATABASE) TMPDIR=/tmp $(PNR) scripts/power_modes.tcl

include tools/power_activity.mk

# Each mode takes the activity of its own workload run.
power_saif = $(if $(filter n,$(1)),$(WORKLOAD_N_SAIF),$(WORKLOAD_SAIF))

.PHONY: power-modes power-summary power-modes-case $(POWER_SESSIONS:%=power_%)

# The sessions run with -k, so that every one ends and the summary names each missing report.
power-modes: $(WORKLOAD_SAIF) $(WORKLOAD_N_SAIF)
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(POWER_JOBS) $(POWER_SESSIONS:%=power_%) || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-summary || status=1; \
	exit $$status

# One session for each mode and corner writes the three activities' reports.
$(filter power_w_%,$(POWER_SESSIONS:%=power_%)): $(WORKLOAD_SAIF)
$(filter power_n_%,$(POWER_SESSIONS:%=power_%)): $(WORKLOAD_N_SAIF)

$(POWER_SESSIONS:%=power_%): power_%:
	@mkdir -p $(POWER_DIR)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	rm -f $(foreach activity,$(POWER_ACTIVITIES),$(POWER_DIR)/$${mode}_$(activity)_$${corner}.rpt); \
	MODE=$$mode CORNER=$$corner POWER_SPEF=$(POWER_SPEF_DIR)/$$corner.spef POWER_DIR=$(POWER_DIR) \
	    POWER_SAIF=$(call power_saif,$(word 1,$(subst _, ,$*))) $(POWER_RUN) > $(POWER_DIR)/session_$*.log 2>&1 \
	    || { echo "FAIL power session $*"; grep "^POWER FAIL" $(POWER_DIR)/session_$*.log || tail -5 $(POWER_DIR)/session_$*.log; exit 1; }
	@echo "PASS power session $*"

# A report that is missing, stale, cut short or without one of the figures fails.
power-summary:
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/summary.txt.tmp
	@faults=0; \
	echo "database $(POWER_DATABASE), parasitics $(POWER_SPEF_DIR), activity $(WORKLOAD_SAIF) and $(WORKLOAD_N_SAIF)" \
	    > $(POWER_DIR)/summary.txt.tmp; \
	printf "%-5s %-9s %-6s %10s %10s %8s %11s %13s %13s %12s\n" mode activity corner "total mW" "clock mW" "clock %" "leakage mW" "macros in mW" "macros add mW" "with macros" \
	    >> $(POWER_DIR)/summary.txt.tmp; \
	for mode in $(POWER_MODES); do for activity in $(POWER_ACTIVITIES); do for corner in $(POWER_CORNERS); do \
	    report=$(POWER_DIR)/$${mode}_$${activity}_$${corner}.rpt; \
	    if [ ! -f $$report ]; then echo "MISSING $$report"; faults=$$((faults + 1)); continue; fi; \
	    saif=$(WORKLOAD_SAIF); [ $$mode = n ] && saif=$(WORKLOAD_N_SAIF); \
	    for input in $(POWER_DATABASE) $$saif; do \
	        if [ ! -f $$input ]; then echo "MISSING $$input"; faults=$$((faults + 1)); \
	        elif [ $$report -ot $$input ]; then echo "STALE $$report, older than $$input"; faults=$$((faults + 1)); fi; \
	    done; \
	    if [ "$$(tail -1 $$report)" != "POWER DONE" ]; then echo "INCOMPLETE $$report"; faults=$$((faults + 1)); continue; fi; \
	    values=""; \
	    for figure in $(POWER_FIGURES); do \
	        value=$$(awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name && $$3 ~ /^-?[0-9]+(\.[0-9]+)?$$/ { print $$3 }' $$report); \
	        if [ $$(echo "$$value" | grep -c .) -ne 1 ]; then echo "NO FIGURE $$figure in $$report"; faults=$$((faults + 1)); fi; \
	        values="$$values $${value:-none}"; \
	    done; \
	    set -- $$values; \
	    printf "%-5s %-9s %-6s %10s %10s %8s %11s %13s %13s %12s\n" $$mode $$activity $$corner $$1 $$5 $$6 $$4 $$7 $$8 $$9 \
	        >> $(POWER_DIR)/summary.txt.tmp; \
	done; done; done; \
	mv $(POWER_DIR)/summary.txt.tmp $(POWER_DIR)/summary.txt; \
	cat $(POWER_DIR)/summary.txt; \
	if [ $$faults -ne 0 ]; then echo "FAIL power-summary: $$faults faults"; exit 1; fi

# Four cases: a session without parasitics, and one whose parasitics stop after the
# first 2,000 nets, must stop before any figure, a mode N session given the mode W
# activity must stop before its workload figures, and the summary must refuse a set of
# reports where one figure was taken out of one report.
power-modes-case: $(WORKLOAD_SAIF)
	@mkdir -p $(POWER_DIR)/case
	@rm -f $(POWER_DIR)/case/*.rpt
	@if MODE=w CORNER=SS POWER_SPEF=$(POWER_DIR)/case/missing.spef POWER_DIR=$(POWER_DIR)/case \
	    POWER_SAIF=$(WORKLOAD_SAIF) $(POWER_RUN) \
	    > $(POWER_DIR)/case/no_spef.log 2>&1; then \
	    echo "FAIL power-modes-case: a session without parasitics passed"; exit 1; \
	elif grep -q "^FIGURE" $(POWER_DIR)/case/no_spef.log $(POWER_DIR)/case/*.rpt 2>/dev/null; then \
	    echo "FAIL power-modes-case: a session without parasitics reported a figure"; exit 1; \
	elif ! grep -q "^POWER FAIL no file $(POWER_DIR)/case/missing.spef" $(POWER_DIR)/case/no_spef.log; then \
	    echo "FAIL power-modes-case: stopped without a finding"; tail -5 $(POWER_DIR)/case/no_spef.log; exit 1; \
	else \
	    grep "^POWER FAIL" $(POWER_DIR)/case/no_spef.log; echo "refused a session without parasitics"; \
	fi
	@awk '{ print } /^\*END/ && ++nets == 2000 { exit }' $(POWER_SPEF_DIR)/SS.spef > $(POWER_DIR)/case/short.spef
	@if MODE=w CORNER=SS POWER_SPEF=$(POWER_DIR)/case/short.spef POWER_DIR=$(POWER_DIR)/case \
	    POWER_SAIF=$(WORKLOAD_SAIF) $(POWER_RUN) \
	    > $(POWER_DIR)/case/short_spef.log 2>&1; then \
	    echo "FAIL power-modes-case: a session with cut parasitics passed"; exit 1; \
	elif grep -q "^FIGURE" $(POWER_DIR)/case/short_spef.log $(POWER_DIR)/case/*.rpt 2>/dev/null; then \
	    echo "FAIL power-modes-case: a session with cut parasitics reported a figure"; exit 1; \
	elif ! grep -q "^POWER FAIL .* loaded drivers without parasitics" $(POWER_DIR)/case/short_spef.log; then \
	    echo "FAIL power-modes-case: cut parasitics stopped without a finding"; tail -5 $(POWER_DIR)/case/short_spef.log; exit 1; \
	else \
	    grep "^POWER FAIL" $(POWER_DIR)/case/short_spef.log; echo "refused a session with cut parasitics"; \
	fi
	@rm -f $(POWER_DIR)/case/short.spef
	@if MODE=n CORNER=SS POWER_SPEF=$(POWER_SPEF_DIR)/SS.spef POWER_DIR=$(POWER_DIR)/case \
	    POWER_SAIF=$(WORKLOAD_SAIF) $(POWER_RUN) > $(POWER_DIR)/case/other_mode.log 2>&1; then \
	    echo "FAIL power-modes-case: a mode N session with the mode W activity passed"; exit 1; \
	elif grep -q "^FIGURE" $(POWER_DIR)/case/n_workload_SS.rpt 2>/dev/null; then \
	    echo "FAIL power-modes-case: a mode N session with the mode W activity reported a workload figure"; exit 1; \
	elif ! grep -q "^POWER FAIL the activity run has clk_core_out at " $(POWER_DIR)/case/other_mode.log; then \
	    echo "FAIL power-modes-case: the mode W activity stopped without a finding"; tail -5 $(POWER_DIR)/case/other_mode.log; exit 1; \
	else \
	    grep "^POWER FAIL" $(POWER_DIR)/case/other_mode.log; echo "refused a mode N session with the mode W activity"; \
	fi
	@rm -rf $(POWER_DIR)/case/reports
	@mkdir -p $(POWER_DIR)/case/reports
	@test -f $(POWER_DIR)/w_idle_SS.rpt || { echo "FAIL power-modes-case: no reports to edit, run power-modes first"; exit 1; }
	@cp $(POWER_DIR)/*.rpt $(POWER_DIR)/case/reports/
	@sed -i '/^FIGURE leakage_mw /d' $(POWER_DIR)/case/reports/w_idle_SS.rpt
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-summary POWER_DIR=$(POWER_DIR)/case/reports \
	    WORKLOAD_SAIF=$(WORKLOAD_SAIF) WORKLOAD_N_SAIF=$(WORKLOAD_N_SAIF) > $(POWER_DIR)/case/no_figure.log 2>&1; then \
	    echo "FAIL power-modes-case: a report without its leakage passed the summary"; exit 1; \
	elif ! grep -q "^NO FIGURE leakage_mw in $(POWER_DIR)/case/reports/w_idle_SS.rpt" $(POWER_DIR)/case/no_figure.log; then \
	    echo "FAIL power-modes-case: the summary stopped without a finding"; tail -5 $(POWER_DIR)/case/no_figure.log; exit 1; \
	else \
	    grep "^NO FIGURE" $(POWER_DIR)/case/no_figure.log; echo "refused a report without its leakage"; \
	fi
