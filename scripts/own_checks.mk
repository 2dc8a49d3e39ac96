# OWN CHECKS OF THE SIGN-OFF
# make signoff runs its own checks group by group, each group with -k. Every target
# leaves its status in OWN_CHECK_DIR, and the summary sets each failure against the
# pending list.
OWN_CHECK_DIR ?= build/checks/status
OWN_CHECK_PENDING ?= signoff/pending

# Pending rows of the targets. The row mutant_survivors lists a weakness of the bench,
# on which no target fails.
OWN_CHECK_ROWS := \
    clock_check=shift_insertion \
    clock_check_summary=shift_insertion \
    starting_utilization=starting_utilization \
    mode-switch-timed=mode_switch_timed_low_phase \
    numerology-pairs-headroom=fifo_overflow_after_ready

.PHONY: own-checks-start own-checks-summary own-checks-case starting_utilization

own-checks-start:
	@rm -rf $(OWN_CHECK_DIR)
	@mkdir -p $(OWN_CHECK_DIR)

# A status reads FAIL until its target ends with exit 0, so a target that stops, crashes
# or is killed fails. The group's own exit is dropped because the statuses hold it.
# Arguments: make options, targets.
own_checks = for target in $(2); do echo $$target >> $(OWN_CHECK_DIR)/targets; echo FAIL > $(OWN_CHECK_DIR)/$$target.status; done; \
    $(MAKE) -k $(1) $(addprefix own-check-,$(2)) || true

own-check-%: %
	@echo PASS > $(OWN_CHECK_DIR)/$*.status

# Arguments: status folder, pending list.
own_checks_summary = python3 scripts/own_checks.py --status $(1) --pending $(2) $(OWN_CHECK_ROWS)

own-checks-summary:
	@$(call own_checks_summary,$(OWN_CHECK_DIR),$(OWN_CHECK_PENDING))

# Each case is a status list with the exit that the summary must give and lines that its
# output must hold or must not hold. The cases read their own pending list.
OWN_CHECK_CASES := $(wildcard tests/cases/own_checks/*.txt)
OWN_CHECK_CASE_DIR ?= build/checks/own_checks_case

own-checks-case:
	@test -n "$(OWN_CHECK_CASES)" || (echo "FAIL no case in tests/cases/own_checks"; exit 1)
	@rm -rf $(OWN_CHECK_CASE_DIR)
	@for case in $(OWN_CHECK_CASES); do \
	    name=$$(basename $$case .txt); \
	    folder=$(OWN_CHECK_CASE_DIR)/$$name; \
	    mkdir -p $$folder; \
	    awk -v folder=$$folder ' \
	        /^#/ || NF == 0 { next } \
	        $$1 == "sign-off" { \
	            if ($$2 != "-") print $$2 > (folder "/sign-off.exit"); \
	            $$1 = $$2 = ""; sub(/^ +/, ""); print > (folder "/sign-off.log"); next \
	        } \
	        { print $$1 >> (folder "/targets"); if ($$2 != "-") print $$2 > (folder "/" $$1 ".status") } \
	    ' $$case; \
	    $(call own_checks_summary,$$folder,tests/cases/own_checks/pending) > $$folder.log 2>&1; status=$$?; \
	    wanted=$$(sed -n 's/^# exit //p' $$case); \
	    if [ "$$status" != "$$wanted" ]; then \
	        echo "FAIL own-checks-case: $$name gave exit $$status, not $$wanted"; cat $$folder.log; exit 1; \
	    fi; \
	    sed -n 's/^# expect //p' $$case | while IFS= read -r line; do \
	        grep -qF -- "$$line" $$folder.log || { echo "FAIL own-checks-case: $$name lacks \"$$line\""; cat $$folder.log; exit 1; }; \
	    done || exit 1; \
	    sed -n 's/^# absent //p' $$case | while IFS= read -r line; do \
	        ! grep -qF -- "$$line" $$folder.log || { echo "FAIL own-checks-case: $$name holds \"$$line\""; cat $$folder.log; exit 1; }; \
	    done || exit 1; \
	    grep "^OWN CHECKS \|^UNLISTED " $$folder.log | sed "s/^/$$name: /"; \
	done

# STARTING UTILIZATION
# The netlist's start on the frozen outline against the specification's figure. It fails
# while this release keeps release 1.0's outline (signoff/pending), so make signoff runs
# it and CI runs check_floorplan, whose growth bound is measured from the same start.
starting_utilization: $(LAYOUT_DIR)/placed.odb
	@$(PNR_RUN) scripts/starting_utilization.tcl > $(LAYOUT_DIR)/starting_utilization.log 2>&1 \
	    || (grep "^CHECK FAIL " $(LAYOUT_DIR)/starting_utilization.log || tail -5 $(LAYOUT_DIR)/starting_utilization.log; exit 1)
	@grep "^CHECK PASS " $(LAYOUT_DIR)/starting_utilization.log
