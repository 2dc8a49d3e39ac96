# HAND-OFF VIEWS
# The views for the modem top are built from the routed database and the sign-off's
# extraction. Both folders can be pointed elsewhere, e.g. at a kept copy of a run.
THREADS ?= 8
HANDOFF_LAYOUT ?= build/layout
HANDOFF_EXTRACTION ?= build/handoff/extraction
HANDOFF_PARASITICS ?= $(HANDOFF_EXTRACTION)/parasitics
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_MODES := w n shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_DATABASE := $(HANDOFF_LAYOUT)/final.odb
HANDOFF_SCRIPTS := scripts/handoff_session.tcl flow/settings.tcl
HANDOFF_RUN = THREADS=$(HANDOFF_THREADS) HANDOFF_DATABASE=$(HANDOFF_DATABASE) TMPDIR=/tmp $(PNR)
mode_of = $(word 1,$(subst _, ,$1))
corner_of = $(word 2,$(subst _, ,$1))
spef_of = $(HANDOFF_PARASITICS)/$(call corner_of,$1).spef

HANDOFF_VIEWS := $(HANDOFF_DIR)/marshfield_dfe.odb $(HANDOFF_DIR)/marshfield_dfe.def $(HANDOFF_DIR)/marshfield_dfe.gds \
    $(HANDOFF_DIR)/marshfield_dfe.v $(HANDOFF_DIR)/marshfield_dfe_sim.v \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/marshfield_dfe_%.spef) \
    $(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc/marshfield_dfe_%.sdc) \
    $(HANDOFF_SESSIONS:%=$(HANDOFF_DIR)/lib/marshfield_dfe_%.lib) \
    $(HANDOFF_DIR)/lef/marshfield_dfe.lef $(HANDOFF_DIR)/marshfield_dfe_pins.csv

.PHONY: handoff handoff-views handoff-checks handoff-cases
.SECONDARY: $(HANDOFF_SESSIONS:%=$(HANDOFF_WORK)/expanded_%.sdc) $(HANDOFF_SESSIONS:%=$(HANDOFF_WORK)/model_%.lib) \
    $(HANDOFF_WORK)/abstract.lef

handoff: $(HANDOFF_VIEWS)

# LAYOUT AND PARASITICS
# The database, DEF and GDS are the ones that sign-off reads, and the SPEF is the
# sign-off's own extraction, copied as it is. The extraction runs alone, about 15
# minutes, so that make signoff can build the views before the whole run compares
# them with the committed ones. It gives the whole run's SPEF but for the date line.
HANDOFF_EXTRACTED := $(HANDOFF_CORNERS:%=$(HANDOFF_EXTRACTION)/parasitics/%.spef)

$(HANDOFF_EXTRACTED) &: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.v
	signoff run signoff/marshfield_dfe.toml --only parasitics --out $(HANDOFF_EXTRACTION)
	@for spef in $(HANDOFF_EXTRACTED); do test -f $$spef || { echo "FAIL the extraction left no $$spef"; exit 1; }; done

$(HANDOFF_DIR)/marshfield_dfe.%: $(HANDOFF_LAYOUT)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spef/marshfield_dfe_%.spef: $(HANDOFF_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/marshfield_dfe_sim.v: scripts/handoff_views.py $(HANDOFF_LAYOUT)/final.v
	python3 scripts/handoff_views.py netlist --netlist $(HANDOFF_LAYOUT)/final.v --out $@

# CONSTRAINTS
# Each mode's constraints are expanded by the timer at each corner, and one file is
# composed from the three with a reference pin for every clock that suits all corners.
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_PARASITICS)/%.spef)

$(HANDOFF_WORK)/expanded_%.sdc: scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DATABASE) $(HANDOFF_SPEF) $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) HANDOFF_SPEF=$(call spef_of,$*) \
	    HANDOFF_OUT=$(HANDOFF_WORK)/expanded_$* $(HANDOFF_RUN) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/expanded_$*.log 2>&1 || (rm -f $@; tail -20 $(HANDOFF_WORK)/expanded_$*.log; exit 1); \
	echo "TIME expanded SDC $* $$(( $$(date +%s) - start )) s"

$(HANDOFF_DIR)/sdc/marshfield_dfe_%.sdc: scripts/handoff_sdc.py $(HANDOFF_WORK)/expanded_%_SS.sdc \
    $(HANDOFF_WORK)/expanded_%_TT.sdc $(HANDOFF_WORK)/expanded_%_FF.sdc
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --mode $* --out $@ --views $(HANDOFF_WORK)/views_$*.sdc \
	    --written $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/expanded_$*_%.sdc) \
	    --sinks $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/expanded_$*_%.sinks.tsv)

# TIMING MODELS
# One session for each mode and corner, since with several corners loaded the fast
# view takes the slow delays. The views' constraints have no driving cells, which
# would otherwise add the driver into every arc. The session also writes each port's
# slacks with and without common path pessimism removal, for the port credits.
$(HANDOFF_WORK)/model_%.lib: scripts/handoff_model.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DATABASE) $(HANDOFF_SPEF) \
    $(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc/marshfield_dfe_%.sdc)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) HANDOFF_SPEF=$(call spef_of,$*) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/views_$(call mode_of,$*).sdc HANDOFF_OUT=$(HANDOFF_WORK)/model_$* \
	    $(HANDOFF_RUN) scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	    || (rm -f $@; tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1); \
	echo "TIME timing model $* $$(( $$(date +%s) - start )) s"

$(HANDOFF_DIR)/lib/marshfield_dfe_%.lib: scripts/handoff_views.py $(HANDOFF_WORK)/model_%.lib
	@mkdir -p $(@D)
	python3 scripts/handoff_views.py liberty --raw $(HANDOFF_WORK)/model_$*.lib --ideal $(HANDOFF_WORK)/model_$*.ideal.lib \
	    --credit $(HANDOFF_WORK)/model_$*.credit.tsv \
	    --figures $(HANDOFF_WORK)/model_$*.figures \
	    --sdc $(HANDOFF_WORK)/views_$(call mode_of,$*).sdc --mode $(call mode_of,$*) --corner $(call corner_of,$*) --out $@

# ABSTRACT AND PIN ORDER
$(HANDOFF_WORK)/abstract.lef: scripts/handoff_lef.tcl flow/settings.tcl $(HANDOFF_DATABASE)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	HANDOFF_OUT=$@ $(HANDOFF_RUN) scripts/handoff_lef.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || (rm -f $@; tail -20 $(HANDOFF_WORK)/abstract.log; exit 1); \
	echo "TIME abstract $$(( $$(date +%s) - start )) s"

$(HANDOFF_DIR)/lef/marshfield_dfe.lef: scripts/handoff_views.py $(HANDOFF_WORK)/abstract.lef
	@mkdir -p $(@D)
	python3 scripts/handoff_views.py lef --raw $(HANDOFF_WORK)/abstract.lef --out $@

$(HANDOFF_DIR)/marshfield_dfe_pins.csv: scripts/handoff_views.py $(HANDOFF_LAYOUT)/final.def
	@mkdir -p $(@D)
	python3 scripts/handoff_views.py pins --def $(HANDOFF_LAYOUT)/final.def --out $@

# CHECKS
# Each view is held to the layout that it came from, in sessions of its own:
#  - the stand-alone SDC against the project's constraints, mode by mode at every corner,
#  - the timing model in a top against the flat block under the same port constraints,
#  - the abstract's pins against the routed DEF.
# Every check runs even after another fails. A report that is missing or unparsed fails.
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_TIMING = HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_RUN) scripts/handoff_timing.tcl

handoff-checks: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for session in $(HANDOFF_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; base=$(HANDOFF_CHECKS)/$$session; \
	    rm -f $$base.*; start=$$(date +%s); \
	    HANDOFF_ROLE=project HANDOFF_SDC=constraints/$$mode.sdc HANDOFF_OUT=$$base.project $(HANDOFF_TIMING) > $$base.project.log 2>&1; \
	    HANDOFF_ROLE=standalone HANDOFF_SDC=$(HANDOFF_DIR)/sdc/marshfield_dfe_$$mode.sdc HANDOFF_OUT=$$base.standalone \
	        $(HANDOFF_TIMING) > $$base.standalone.log 2>&1; \
	    python3 scripts/handoff_check.py sdc --mode $$mode --corner $$corner --project $$base.project \
	        --standalone $$base.standalone > $$base.sdc.rpt 2>&1 || failed=1; \
	    cat $$base.sdc.rpt; echo "TIME stand-alone SDC $$session $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	    python3 scripts/handoff_check.py top --sdc $(HANDOFF_DIR)/sdc/marshfield_dfe_$$mode.sdc --flat $$base.standalone \
	        --netlist $(HANDOFF_DIR)/marshfield_dfe.v --out-sdc $$base.top.sdc --out-verilog $$base.top.v > $$base.model.rpt 2>&1; \
	    HANDOFF_ROLE=model HANDOFF_SDC=$$base.top.sdc HANDOFF_MODEL=$(HANDOFF_DIR)/lib/marshfield_dfe_$$session.lib \
	        HANDOFF_TOP=$$base.top.v HANDOFF_OUT=$$base.model $(HANDOFF_TIMING) > $$base.model.log 2>&1; \
	    python3 scripts/handoff_check.py model --mode $$mode --corner $$corner --sdc $(HANDOFF_DIR)/sdc/marshfield_dfe_$$mode.sdc \
	        --flat $$base.standalone --top $$base.model >> $$base.model.rpt 2>&1 || failed=1; \
	    cat $$base.model.rpt; echo "TIME timing model $$session $$(( $$(date +%s) - start )) s"; \
	done; \
	start=$$(date +%s); \
	python3 scripts/handoff_check.py lef --def $(HANDOFF_DIR)/marshfield_dfe.def --lef $(HANDOFF_DIR)/lef/marshfield_dfe.lef \
	    > $(HANDOFF_CHECKS)/lef.rpt 2>&1 || failed=1; \
	cat $(HANDOFF_CHECKS)/lef.rpt; echo "TIME abstract pins $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# BAD CASES
# Each case spoils one view by script and must be refused by its check for the reason
# given: an exception dropped from the stand-alone SDC, one arc of the timing model
# moved by 20 ps, one pin of the abstract moved by 0.5 um. A case that passes, or one
# that fails for another reason alone, fails the target. The SDC and model cases run
# in mode w at SS, after handoff-checks has left its project and flat sessions there.
HANDOFF_CASES := $(HANDOFF_DIR)/cases

handoff-cases: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CASES)
	@rm -f $(HANDOFF_CASES)/*
	@test -f $(HANDOFF_CHECKS)/w_SS.project.tsv -a -f $(HANDOFF_CHECKS)/w_SS.top.sdc || (echo "FAIL run handoff-checks first"; exit 1)
	@failed=0; corner=SS; base=$(HANDOFF_CASES)/w_SS; \
	refuse() { \
	    if [ $$1 -eq 0 ]; then echo "FAIL case $$2 passed its check"; failed=1; \
	    elif ! grep -q -F "$$3" $$4; then echo "FAIL case $$2 failed without: $$3"; tail -3 $$4; failed=1; \
	    else grep -F "$$3" $$4; echo "refused $$2"; fi; \
	}; \
	start=$$(date +%s); \
	python3 scripts/handoff_cases.py sdc --source $(HANDOFF_DIR)/sdc/marshfield_dfe_w.sdc --match '[get_ports {rst_dfr_n}]' \
	    --out $$base.dropped.sdc || exit 1; \
	HANDOFF_ROLE=standalone HANDOFF_SDC=$$base.dropped.sdc HANDOFF_OUT=$$base.dropped $(HANDOFF_TIMING) > $$base.dropped.log 2>&1; \
	python3 scripts/handoff_check.py sdc --mode w --corner SS --project $(HANDOFF_CHECKS)/w_SS.project --standalone $$base.dropped \
	    > $$base.dropped.rpt 2>&1; \
	refuse $$? "dropped exception" "CHECK FAIL held by the project, not by the stand-alone SDC: set_max_delay -ignore_clock_latency -from [get_ports {rst_dfr_n}]" $$base.dropped.rpt; \
	echo "TIME case dropped exception $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	python3 scripts/handoff_cases.py liberty --source $(HANDOFF_DIR)/lib/marshfield_dfe_w_SS.lib --pin 'fft_ready[0]' \
	    --out $$base.changed.lib || exit 1; \
	HANDOFF_ROLE=model HANDOFF_SDC=$(HANDOFF_CHECKS)/w_SS.top.sdc HANDOFF_MODEL=$$base.changed.lib \
	    HANDOFF_TOP=$(HANDOFF_CHECKS)/w_SS.top.v HANDOFF_OUT=$$base.changed $(HANDOFF_TIMING) > $$base.changed.log 2>&1; \
	python3 scripts/handoff_check.py model --mode w --corner SS --sdc $(HANDOFF_DIR)/sdc/marshfield_dfe_w.sdc \
	    --flat $(HANDOFF_CHECKS)/w_SS.standalone --top $$base.changed > $$base.changed.rpt 2>&1; \
	refuse $$? "changed arc" "CHECK FAIL fft_ready[0] setup slack" $$base.changed.rpt; \
	echo "TIME case changed arc $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	python3 scripts/handoff_cases.py lef --source $(HANDOFF_DIR)/lef/marshfield_dfe.lef --pin cfg_ack --out $(HANDOFF_CASES)/moved.lef || exit 1; \
	python3 scripts/handoff_check.py lef --def $(HANDOFF_DIR)/marshfield_dfe.def --lef $(HANDOFF_CASES)/moved.lef > $(HANDOFF_CASES)/moved.rpt 2>&1; \
	refuse $$? "moved pin" "CHECK FAIL pin cfg_ack is" $(HANDOFF_CASES)/moved.rpt; \
	echo "TIME case moved pin $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# COMMITTED VIEWS
# The small text views go to views/, where sign-off compares them with a fresh build.
HANDOFF_TEXT_VIEWS := lef/marshfield_dfe.lef marshfield_dfe_pins.csv \
    $(HANDOFF_MODES:%=sdc/marshfield_dfe_%.sdc) $(HANDOFF_SESSIONS:%=lib/marshfield_dfe_%.lib)

handoff-views: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_TEXT_VIEWS); do mkdir -p views/$$(dirname $$view); cp $(HANDOFF_DIR)/$$view views/$$view; done
	@du -ch $(HANDOFF_TEXT_VIEWS:%=views/%) | tail -1
