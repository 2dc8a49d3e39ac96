# AREA BY UNIT AND KIND
# Each earlier release is synthesized from its own commit, with its own scripts, in a
# folder of its own. Release 1.2 is also laid out there for its routed column, which
# at the default eight threads is run 18's layout. The current netlist and layout come
# from this checkout's build.
AREA_DIR ?= build/area
AREA_THREADS ?= 2
AREA_CORE := 162.216 243.270
AREA_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
AREA_RELEASES := frozen:d9c302a rel10:4fc22f5 rel11:fac6703 rel12:2fd2953
AREA_COLUMNS := frozen rel10 rel11 rel12 rel12_routed current current_routed
AREA_TITLE_frozen := frozen d9c302a, synthesized
AREA_TITLE_rel10 := 1.0 4fc22f5, synthesized
AREA_TITLE_rel11 := 1.1 fac6703, synthesized
AREA_TITLE_rel12 := 1.2 2fd2953, synthesized
AREA_TITLE_rel12_routed := 1.2 2fd2953, routed
AREA_RELEASE ?= 1.3
AREA_TITLE_current = $(AREA_RELEASE), synthesized
AREA_TITLE_current_routed = $(AREA_RELEASE), routed

.PHONY: area-table

# Arguments: label, netlist, tap DEF.
area_csv = python3 scripts/area_table.py $(2) --lef $(AREA_LEF) --label $(1) --csv $(AREA_DIR)/$(1).csv \
    --start-def $(3) --core $(AREA_CORE) > $(AREA_DIR)/$(1).log

$(AREA_DIR)/%/build/synth/marshfield_dfe.v:
	rm -rf $(AREA_DIR)/$* && mkdir -p $(AREA_DIR)/$*
	git archive $(lastword $(subst :, ,$(filter $*:%,$(AREA_RELEASES)))) | tar -x -C $(AREA_DIR)/$*
	$(MAKE) -C $(AREA_DIR)/$* synth THREADS=$(AREA_THREADS) > $(AREA_DIR)/$*.synth.log 2>&1

$(AREA_DIR)/rel12/build/layout/final.v: $(AREA_DIR)/rel12/build/synth/marshfield_dfe.v
	$(MAKE) -C $(AREA_DIR)/rel12 flow THREADS=$(THREADS) > $(AREA_DIR)/rel12.flow.log 2>&1

area-table: $(foreach release,$(AREA_RELEASES),$(AREA_DIR)/$(firstword $(subst :, ,$(release)))/build/synth/marshfield_dfe.v) \
        $(AREA_DIR)/rel12/build/layout/final.v $(NETLIST) $(LAYOUT_DIR)/final.odb
	$(foreach release,$(AREA_RELEASES),$(call area_csv,$(firstword $(subst :, ,$(release))),$(AREA_DIR)/$(firstword $(subst :, ,$(release)))/build/synth/marshfield_dfe.v,$(LAYOUT_DIR)/scan.def) &&) true
	$(call area_csv,rel12_routed,$(AREA_DIR)/rel12/build/layout/final.v,$(LAYOUT_DIR)/scan.def)
	$(call area_csv,current,$(NETLIST),$(LAYOUT_DIR)/scan.def)
	$(call area_csv,current_routed,$(LAYOUT_DIR)/final.v,$(LAYOUT_DIR)/scan.def)
	python3 scripts/area_report.py --core $(AREA_CORE) --out $(AREA_DIR)/area_table.rst \
	    $(foreach label,$(AREA_COLUMNS),"$(AREA_DIR)/$(label).csv=$(AREA_TITLE_$(label))")
	@echo "tables in $(AREA_DIR)/area_table.rst"
