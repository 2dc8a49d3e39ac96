# WORKLOAD ACTIVITY
# Needs tools/tools.mk and tools/sim.mk before it (SIM_TOOL, SIM_OUT, NETLIST_MODELS).
POWER_DIR ?= build/power
POWER_NETLIST ?= build/layout/final.v
POWER_SIM_THREADS ?= 3
POWER_SIM_TIMEOUT ?= 3000
WORKLOAD_SEED ?= 1
WORKLOAD_FROM_NS ?= 2868
WORKLOAD_TO_NS ?= 6868
WORKLOAD_N_FROM_NS ?= 2953
WORKLOAD_N_TO_NS ?= 6953
WORKLOAD_SAIF := $(POWER_DIR)/workload_w.saif
WORKLOAD_N_SAIF := $(POWER_DIR)/workload_n.saif
WORKLOAD_BENCH ?= model/dfe_model_pkg.sv tb/dfe_scoreboard_pkg.sv tb/marshfield_dfe_tb.sv

# The workload run of the top-level testbench on the routed netlist, so that the activity
# names the netlist's own nets, once for each mode (+mode=w or n). The whole run must pass
# and must report the full-traffic window set here. The simulator counts from a start time
# to the end of the run, so a second run counts from the window's start and is cut off at
# its end (-timeout).
POWER_SIM = TMPDIR=/tmp timeout $(POWER_SIM_TIMEOUT) $(SIM_TOOL) sim --threads $(POWER_SIM_THREADS) \
    --build-threads $(POWER_SIM_THREADS) -nospecify --timescale 1ns/1ps
WORKLOAD_RUN = $(WORKLOAD_BENCH) $(POWER_NETLIST) \
    $(NETLIST_MODELS) --top marshfield_dfe_tb +test=workload +seed=$(WORKLOAD_SEED)

# Arguments: mode, window start and end in ns.
define workload_activity
	@mkdir -p $(POWER_DIR)
	@rm -f $@ $@.tmp
	@$(POWER_SIM) $(WORKLOAD_RUN) +mode=$(1) > $(POWER_DIR)/workload_$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_DIR)/workload_$(1).log; then \
	    echo "FAIL workload activity $(1): run did not pass, exit $$status, see $(POWER_DIR)/workload_$(1).log"; exit 1; \
	fi; \
	if ! grep -q "^FIGURE workload_from_ns $(2)\.0$$" $(POWER_DIR)/workload_$(1).log \
	    || ! grep -q "^FIGURE workload_to_ns $(3)\.0$$" $(POWER_DIR)/workload_$(1).log; then \
	    echo "FAIL workload activity $(1): full traffic is not $(2) to $(3) ns"; \
	    grep '^FIGURE workload_' $(POWER_DIR)/workload_$(1).log; exit 1; \
	fi
	@$(POWER_SIM) $(WORKLOAD_RUN) +mode=$(1) --activity $@.tmp --activity-scope marshfield_dfe_tb.dut \
	    --activity-from $(2)000 -timeout $(3)000 > $(POWER_DIR)/workload_$(1)_window.log 2>&1; \
	if ! grep -q '^(DURATION [0-9]' $@.tmp 2>/dev/null || ! grep -q '^(TIMESCALE 1 ps)' $@.tmp; then \
	    echo "FAIL workload activity $(1): no duration in ps in $@.tmp, see $(POWER_DIR)/workload_$(1)_window.log"; exit 1; \
	fi; \
	span=$$(sed -n 's/^(DURATION \([0-9]*\))$$/\1/p' $@.tmp); \
	if [ $$((span / 1000)) -lt $$(( ($(3) - $(2)) * 99 / 100 )) ]; then \
	    echo "FAIL workload activity $(1): $$span ps counted, the window is $(2) to $(3) ns"; exit 1; \
	fi
	@mv $@.tmp $@
	@grep -E '^FIGURE workload_|^run workload ends' $(POWER_DIR)/workload_$(1).log
	@grep '^(DURATION' $@
endef

.PHONY: workload-activity

workload-activity: $(WORKLOAD_SAIF) $(WORKLOAD_N_SAIF)

$(WORKLOAD_SAIF): $(WORKLOAD_BENCH) $(POWER_NETLIST) $(SIM_OUT)/flavors.sv tools/power_activity.mk
	$(call workload_activity,w,$(WORKLOAD_FROM_NS),$(WORKLOAD_TO_NS))

$(WORKLOAD_N_SAIF): $(WORKLOAD_BENCH) $(POWER_NETLIST) $(SIM_OUT)/flavors.sv tools/power_activity.mk
	$(call workload_activity,n,$(WORKLOAD_N_FROM_NS),$(WORKLOAD_N_TO_NS))
