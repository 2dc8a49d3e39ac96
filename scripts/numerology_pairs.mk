# NUMEROLOGY SWITCH PAIRS
# Needs scripts/start_state.mk before it (START_RTL, START_CELLS, START_KIT_MODELS).
# Every ordered pair of reset-table entries that a mode can use switches once in the
# switch_pair run, at ten CP lengths, on the RTL with a probe on each lane's Farrow. The
# backlog runs shorten the dfr_clk period (1412 ps in W, 1350 ps in N) beyond the
# deframer's rate, so that the lane reads every other cycle, as it does while a FIFO
# backlog drains, and five inputs are in flight at the slot-ending decision.
PAIRS_OUT ?= build/pairs
PAIRS_JOBS ?= 4
PAIRS := w:1:2 w:2:1 w:0:1 w:1:0 w:0:2 w:2:0 w:3:1 w:1:3 w:3:2 w:2:3 n:0:1 n:1:0 n:3:1 n:1:3 n:3:0 n:0:3
PAIRS_CP := 16 17 18 19 20 21 22 23 24 25
PAIRS_BENCH := model/dfe_model_pkg.sv tb/dfe_scoreboard_pkg.sv tb/marshfield_dfe_tb.sv tb/probe/switch_probe.sv \
    tb/probe/switch_pair_tb.sv

PAIRS_VERILATE = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vpairs \
    --top-module switch_pair_tb -o pairs --x-initial unique --x-assign unique -Imodel -Itb

.PHONY: numerology-pairs numerology-pairs-backlog

$(PAIRS_OUT)/pairs: $(START_RTL) $(PAIRS_BENCH) $(START_CELLS) scripts/numerology_pairs.mk
	@mkdir -p $(PAIRS_OUT)
	$(PAIRS_VERILATE) --Mdir $(PAIRS_OUT)/obj $(START_CELLS) $(START_KIT_MODELS) $(START_RTL) $(PAIRS_BENCH) \
	    > $(PAIRS_OUT)/build.log 2>&1 || (tail -20 $(PAIRS_OUT)/build.log; exit 1)
	$(MAKE) -s -C $(PAIRS_OUT)/obj -f Vpairs.mk -j $(PAIRS_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    >> $(PAIRS_OUT)/build.log 2>&1 || (tail -20 $(PAIRS_OUT)/build.log; exit 1)
	cp $(PAIRS_OUT)/obj/pairs $@

# A run passes with BENCH PASS, the probe's all-clear and no FAIL line. Each variant
# prints one line a pair: runs passed, the worst timing error as a share of the 1/64
# sample limit, and the last new-slot index with a transient output (the guard is 16).
define pairs_sweep
	@rm -rf $(PAIRS_OUT)/$(1) && mkdir -p $(PAIRS_OUT)/$(1)
	@for pair in $(PAIRS); do for cp in $(PAIRS_CP); do echo $$pair $$cp; done; done | \
	    xargs -P $(PAIRS_JOBS) -n 2 sh -c 'mode=$${0%%:*}; rest=$${0#*:}; from=$${rest%%:*}; to=$${rest#*:}; \
	    case $$mode in w) rate="$(2)";; *) rate="$(3)";; esac; \
	    timeout 600 $(PAIRS_OUT)/pairs +verilator+seed+1 +test=switch_pair +seed=5 +mode=$$mode +from=$$from \
	        +to=$$to +cp=$$1 $$rate > $(PAIRS_OUT)/$(1)/$${mode}_$${from}_$${to}_cp$$1.log 2>&1; \
	    echo $$? > $(PAIRS_OUT)/$(1)/$${mode}_$${from}_$${to}_cp$$1.exit'
	@failed=0; \
	for pair in $(PAIRS); do \
	    name=$$(echo $$pair | tr : _); passed=0; runs=0; share=0; last=-1; \
	    for cp in $(PAIRS_CP); do \
	        log=$(PAIRS_OUT)/$(1)/$${name}_cp$$cp.log; runs=$$((runs + 1)); \
	        if [ "$$(cat $(PAIRS_OUT)/$(1)/$${name}_cp$$cp.exit)" = 0 ] && grep -q '^BENCH PASS' $$log \
	            && grep -q '^PROBE no transient output' $$log && ! grep -q '^FAIL' $$log; then passed=$$((passed + 1)); fi; \
	        value=$$(sed -n 's/^FIGURE switch_pair_limit_share //p' $$log); \
	        share=$$(echo "$$share $${value:-999}" | awk '{ print ($$2 > $$1) ? $$2 : $$1 }'); \
	        index=$$(sed -n 's/.*last transient output at new-slot index \(-*[0-9]*\).*/\1/p' $$log | sort -n | tail -1); \
	        last=$$(echo "$$last $${index:-999}" | awk '{ print ($$2 > $$1) ? $$2 : $$1 }'); \
	    done; \
	    verdict=PASS; [ $$passed -eq $$runs ] || { verdict=FAIL; failed=1; }; \
	    echo "$$verdict $(1) $$pair: $$passed of $$runs runs pass, worst timing error $$share of the limit, last transient at new-slot index $$last"; \
	done; \
	exit $$failed
endef

numerology-pairs: $(PAIRS_OUT)/pairs
	$(call pairs_sweep,nominal,,)

numerology-pairs-backlog: $(PAIRS_OUT)/pairs
	$(call pairs_sweep,backlog,+dfr_ps=1412,+dfr_ps=1350)
