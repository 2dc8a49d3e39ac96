# PROPERTY PROOFS
# SymbiYosys runs from the repository root, since the job file names its sources from
# there. The job file also names the case copy, so the folder is fixed.
FORMAL_DIR := build/formal
FORMAL_JOB := tb/formal/aligner_half_frame.sby
FORMAL_TIMEOUT ?= 900
ALIGNER_CASES := $(wildcard tests/cases/formal/aligner_*.sed)

.PHONY: aligner-proof aligner-proof-case

# A task passes with exit 0 and a PASS verdict. UNKNOWN, TIMEOUT, ERROR, a missing tool
# or a log with no verdict fails.
# Arguments: task, check name.
define formal_pass
	@mkdir -p $(FORMAL_DIR)
	@log=$(FORMAL_DIR)/aligner_$(1).log; \
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/aligner_$(1) $(FORMAL_JOB) $(1) > $$log 2>&1; status=$$?; \
	verdict=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=.*/\1/p' $$log | tail -1); \
	seconds=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$/\1/p' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then \
	    echo "PASS $(2) in $$seconds s"; \
	else \
	    echo "FAIL $(2): $${verdict:-no verdict}, exit $$status, see $$log"; \
	    grep "summary:" $$log | tail -5; exit 1; \
	fi
endef

# HALF TABLE OF THE ALIGNER
# The k-induction proof with z3 takes about 2 s, the PDR proof about 2 s and the cover
# run with yices, which reaches both reads of entry 0, about a minute.
aligner-proof:
	$(call formal_pass,proof,aligner half table by k-induction)
	$(call formal_pass,proof_pdr,aligner half table by PDR)
	$(call formal_pass,reach,aligner reads of entry 0 reached)

# Each case must end FAIL with a counterexample on the property, that is on the reads of
# entry 0 or on the entries and frames that the aligner writes, loads and holds. A pass,
# an unchanged copy, an error or a failure elsewhere fails the target. The three cases
# take about 75 s with yices.
aligner-proof-case:
	@test -n "$(ALIGNER_CASES)" || { echo "FAIL no aligner case in tests/cases"; exit 1; }
	@mkdir -p $(FORMAL_DIR)/case
	@for case in $(ALIGNER_CASES); do \
	    name=case_$$(basename $$case .sed); log=$(FORMAL_DIR)/$$name.log; \
	    sed -f $$case rtl/dfe_aligner.sv > $(FORMAL_DIR)/case/dfe_aligner.sv; \
	    if cmp -s rtl/dfe_aligner.sv $(FORMAL_DIR)/case/dfe_aligner.sv; then \
	        echo "FAIL $$case left the aligner unchanged"; exit 1; \
	    fi; \
	    timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/$$name $(FORMAL_JOB) case > $$log 2>&1; status=$$?; \
	    verdict=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=.*/\1/p' $$log | tail -1); \
	    failed=$$(sed -n 's/.*summary: *\(failed assertion aligner_half_frame\.\(writer_after_switch\|reader_after_switch\|switch_writes_entry\|writer_loads_entry\|reader_loads_entry\|writer_holds_frame\|reader_holds_frame\) .* step [0-9]*\)$$/\1/p' $$log); \
	    if [ "$$verdict" = FAIL ] && [ -n "$$failed" ] && [ -f $(FORMAL_DIR)/$$name/engine_0/trace.vcd ]; then \
	        echo "$$failed"; echo "refused $$case"; \
	    else \
	        echo "FAIL $$case: $${verdict:-no verdict}, exit $$status, no counterexample on the property, see $$log"; \
	        grep "summary:" $$log | tail -5; exit 1; \
	    fi; \
	done
