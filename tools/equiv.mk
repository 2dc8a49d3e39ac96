$(if $(NETLIST),,$(error include tools/equiv.mk after NETLIST and RTL are set))

EQUIV_NETLIST ?= build/layout/final.v
EQUIV_DIR ?= build/equiv
EQUIV_CASE_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 3600

# The layout stitches the scan chains, so scan_out is taken off both sides and scan_en
# is held low. For the synthesized netlist both can be emptied, which checks every port.
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_CONSTANTS ?= scan_en: 0

EQUIV_RUN = $(EQUIV_DIR)/$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_CASES := $(basename $(notdir $(wildcard tests/cases/*.sed)))

# LIBRARIES
EQUIV_LIBERTY = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
    $(foreach macro,fakeregfile_64x64 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
equiv_comma := ,
equiv_space := $(subst x,,x x)

# ONE CHECK
# $(call equiv_check,FOLDER,NETLIST,EDIT) leaves the checker's exit code in FOLDER/exit_code.
# The checker refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the real path of FOLDER and reads everything from FOLDER/inputs.
# With five clocks the control rule is off: glitches on clocks and resets, and the
# clock domain crossings, are not checked here.
define equiv_check
	rm -rf $(1) && mkdir -p $(1)/inputs
	test -f $(EQUIV_STAGES)/hints.lec || { echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@echo "reference, netlist copy and job in $(1)"
	@TMPDIR=/tmp $(SYNTH_TOOL) ref --top marshfield_dfe -G LANES=$(LANES) \
	    $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    --threads $(EQUIV_THREADS) --findings $(1)/inputs/ref.findings -o $(1)/inputs/ref.v \
	    $(RTL) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	cp -rl $(EQUIV_STAGES) $(1)/inputs/stages 2>/dev/null || cp -r $(EQUIV_STAGES) $(1)/inputs/stages
	$(if $(3),sed -f $(3) $(2) > $(1)/edited.v && ! cmp -s $(2) $(1)/edited.v \
	    || { echo "$(3) leaves $(2) as it is"; exit 1; })
	@python3 tools/prepare_netlist.py --top marshfield_dfe \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(if $(3),$(1)/edited.v,$(2)) \
	    $(1)/inputs/netlist.v --liberty $(EQUIV_LIBERTY) > $(1)/prepare.log
	@cat $(1)/prepare.log
	@sed -e "s|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBERTY)))|" \
	    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv.yaml > $(1)/job.yaml
	folder=$$(realpath $(1)) && cd $$folder && { status=0; \
	    TMPDIR=/tmp timeout $$(($(EQUIV_WALL) + 300)) $(EQUIV_TOOL) --config job.yaml \
	    > eqcheck.out 2>&1 || status=$$?; echo $$status > exit_code; }
	@grep -m1 -h "Verdict" $(1)/eqcheck.out || tail -20 $(1)/eqcheck.out
endef

.PHONY: equivalence equivalence-cases

# NETLIST AGAINST RTL
# Only exit 0 passes. No answer (exit 2) and a time-out fail like a difference.
equivalence: $(EQUIV_NETLIST) $(NETLIST)
	$(call equiv_check,$(EQUIV_RUN),$(EQUIV_NETLIST),)
	@status=$$(cat $(EQUIV_RUN)/exit_code); if [ "$$status" != 0 ]; then \
	    echo "FAIL $(EQUIV_NETLIST) against the RTL, checker exit $$status ($(EQUIV_RUN))"; exit 1; fi
	@echo "PASS $(EQUIV_NETLIST) equals the RTL"

# BAD CASES
# Each sed script edits a copy of the netlist, and the check must find the difference
# (exit 1). A pass, no answer or an edit that changes nothing fails the target.
equivalence-cases: $(addprefix equivalence-case-,$(EQUIV_CASES))
	@test -n "$(EQUIV_CASES)" || { echo "no cases in tests/cases"; exit 1; }

equivalence-case-%: tests/cases/%.sed $(EQUIV_CASE_NETLIST) $(NETLIST)
	$(call equiv_check,$(EQUIV_DIR)/cases/$*,$(EQUIV_CASE_NETLIST),$<)
	@status=$$(cat $(EQUIV_DIR)/cases/$*/exit_code); \
	if [ "$$status" = 1 ]; then echo "refused $<"; \
	elif [ "$$status" = 0 ]; then echo "FAIL $< passed the check"; exit 1; \
	else echo "FAIL $< gave no finding, checker exit $$status"; exit 1; fi
