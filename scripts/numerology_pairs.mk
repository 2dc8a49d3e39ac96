# NUMEROLOGY SWITCH PAIRS
# Needs scripts/start_state.mk before it (START_RTL, START_CELLS, START_KIT_MODELS).
# Every ordered pair of reset-table entries that a mode can use switches once in the
# switch_pair run, at ten CP lengths, on the RTL with a probe on each lane's Farrow. The
# probe also places every Farrow output at t1 + mu * (t2 - t1) and holds it to the
# analytic grid within 1/64 sample. The backlog runs shorten the dfr_clk period (1412 ps
# in W, 1350 ps in N) beyond the deframer's rate, so that the lane reads every other
# cycle, as it does while a FIFO backlog drains, and five inputs are in flight at the
# slot-ending decision. The ready runs make that backlog at the deframer's own rate:
# fft_ready is held low near the end of the old slot until the FIFOs hold PAIRS_FILL
# words, then raised.
PAIRS_OUT ?= build/pairs
PAIRS_JOBS ?= 4
PAIRS := w:1:2 w:2:1 w:0:1 w:1:0 w:0:2 w:2:0 w:3:1 w:1:3 w:3:2 w:2:3 n:0:1 n:1:0 n:3:1 n:1:3 n:3:0 n:0:3
PAIRS_CP := 16 17 18 19 20 21 22 23 24 25
PAIRS_BENCH := model/dfe_model_pkg.sv tb/dfe_scoreboard_pkg.sv tb/marshfield_dfe_tb.sv tb/probe/switch_probe.sv \
    tb/probe/switch_pair_tb.sv

# Cycles from a Farrow decision to the cycle in which the first Horner multiplier takes
# its mu: m and r are registered at the end of the decision cycle, and the product of the
# mu multiplier at the end of the next, from which mu_first is taken.
PAIRS_MU_LATENCY ?= 2

# Ready is raised at 54 words, and the FIFO peaks at 55 to 61 of its 64 words before the
# lane's reads resume. Raised at 55 in W, 18 of 100 runs drop words, 15 of them in pairs
# with entry 2, whose dec 1 path gives an output for each word in flight that the reader
# must take before the lane reads again. Raised at 56 in N, 2 of 60 runs drop words.
PAIRS_FILL ?= 54

PAIRS_VERILATE = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPROBE_MU_LATENCY=$(PAIRS_MU_LATENCY) \
    --cc --main --exe --prefix Vpairs --top-module switch_pair_tb -o pairs --x-initial unique --x-assign unique \
    -Imodel -Itb

.PHONY: numerology-pairs numerology-pairs-backlog numerology-pairs-ready numerology-pairs-ready-case farrow-time \
    numerology-pairs-headroom \
    farrow-time-case farrow-queue-case

# Arguments: output folder, extra options, RTL files.
define pairs_build
	@mkdir -p $(1)
	$(PAIRS_VERILATE) $(2) --Mdir $(1)/obj $(START_CELLS) $(START_KIT_MODELS) $(3) $(PAIRS_BENCH) \
	    > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
	$(MAKE) -s -C $(1)/obj -f Vpairs.mk -j $(PAIRS_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    >> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
	cp $(1)/obj/pairs $(1)/pairs
endef

$(PAIRS_OUT)/pairs: $(START_RTL) $(PAIRS_BENCH) $(START_CELLS) scripts/numerology_pairs.mk
	$(call pairs_build,$(PAIRS_OUT),,$(START_RTL))

# The time check's own case adds FARROW_CASE_MU to every mu that the probe reads, 1/32 of
# the gap, which is at least 1/42 output sample at any entry's ratio of 1.302 or more.
FARROW_CASE_MU ?= 2048

$(PAIRS_OUT)/case/pairs: $(START_RTL) $(PAIRS_BENCH) $(START_CELLS) scripts/numerology_pairs.mk
	$(call pairs_build,$(PAIRS_OUT)/case,-DPROBE_MU_OFFSET=$(FARROW_CASE_MU),$(START_RTL))

# A run passes with BENCH PASS, the probe's all-clear on transients and output times, any
# line that the variant requires, and no FAIL line. Each variant prints one line a pair:
# runs passed, the worst error of the tone check and of the output times as a share of
# the 1/64 sample limit, the outputs timed and those whose mu moved between I and Q, the
# last new-slot index with a transient output (the guard is 16) and the fewest FIFO words
# at the slot-ending decision.
# Arguments: variant, options in W, options in N, required line.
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
	    name=$$(echo $$pair | tr : _); passed=0; runs=0; share=0; timing=0; outputs=0; moved=0; last=-1; fill=999; \
	    for cp in $(PAIRS_CP); do \
	        log=$(PAIRS_OUT)/$(1)/$${name}_cp$$cp.log; runs=$$((runs + 1)); \
	        if [ "$$(cat $(PAIRS_OUT)/$(1)/$${name}_cp$$cp.exit)" = 0 ] && grep -q '^BENCH PASS' $$log \
	            && grep -q '^PROBE no transient output' $$log && grep -q '^PROBE farrow time' $$log \
	            && grep -q '$(if $(4),$(4),^BENCH PASS)' $$log && ! grep -q '^FAIL' $$log; then \
	            passed=$$((passed + 1)); fi; \
	        value=$$(sed -n 's/^FIGURE switch_pair_limit_share //p' $$log); \
	        share=$$(echo "$$share $${value:-999}" | awk '{ print ($$2 > $$1) ? $$2 : $$1 }'); \
	        value=$$(sed -n 's/^FIGURE farrow_time_limit_share //p' $$log); \
	        timing=$$(echo "$$timing $${value:-999}" | awk '{ print ($$2 > $$1) ? $$2 : $$1 }'); \
	        value=$$(sed -n 's/^FIGURE farrow_time_outputs //p' $$log); outputs=$$((outputs + $${value:-0})); \
	        value=$$(sed -n 's/^FIGURE farrow_time_mu_moved //p' $$log); moved=$$((moved + $${value:-0})); \
	        index=$$(sed -n 's/.*last transient output at new-slot index \(-*[0-9]*\).*/\1/p' $$log | sort -n | tail -1); \
	        last=$$(echo "$$last $${index:-999}" | awk '{ print ($$2 > $$1) ? $$2 : $$1 }'); \
	        value=$$(sed -n 's/.*: \([0-9]*\) words in the ingress FIFO at the decision/\1/p' $$log | sort -n | head -1); \
	        fill=$$(echo "$$fill $${value:--1}" | awk '{ print ($$2 < $$1) ? $$2 : $$1 }'); \
	    done; \
	    verdict=PASS; [ $$passed -eq $$runs ] || { verdict=FAIL; failed=1; }; \
	    echo "$$verdict $(1) $$pair: $$passed of $$runs runs pass, worst timing error $$share of the limit, worst output time $$timing of the limit over $$outputs outputs ($$moved with mu moved), last transient at new-slot index $$last, $$fill or more FIFO words at the decision"; \
	done; \
	exit $$failed
endef

numerology-pairs: $(PAIRS_OUT)/pairs
	$(call pairs_sweep,nominal,,,)

numerology-pairs-backlog: $(PAIRS_OUT)/pairs
	$(call pairs_sweep,backlog,+dfr_ps=1412,+dfr_ps=1350,)

numerology-pairs-ready: $(PAIRS_OUT)/pairs
	$(call pairs_sweep,ready,+backlog=$(PAIRS_FILL),+backlog=$(PAIRS_FILL),^PROBE every lane read every other cycle)

# Ready raised only when the FIFOs hold 56 words in W and 57 in N, with the slot-ending
# decision soon after, leaves less than the 8 words of headroom that a switch to a shorter
# step needs (Interface notes, FIFO headroom). Those lanes drop words. The miss is listed,
# and this sweep fails while it stands.
numerology-pairs-headroom: $(PAIRS_OUT)/pairs
	$(call pairs_sweep,headroom,+backlog=56 +backlog_lead=14,+backlog=57 +backlog_lead=12,^PROBE every lane read every other cycle)

# Ready is held only from 400 outputs past the point that the ready runs use, so the
# writer passes the slot end before it stops and the decision sees no backlog. The run
# must end in the backlog check's own FAIL line.
numerology-pairs-ready-case: $(PAIRS_OUT)/pairs
	@mkdir -p $(PAIRS_OUT)/ready_case
	@timeout 600 $(PAIRS_OUT)/pairs +verilator+seed+1 +test=switch_pair +seed=5 +mode=w +from=0 +to=2 +cp=18 \
	    +backlog=$(PAIRS_FILL) +backlog_lead=-400 > $(PAIRS_OUT)/ready_case/late_hold.log 2>&1; \
	if ! grep -q '^FAIL switch_pair backlog' $(PAIRS_OUT)/ready_case/late_hold.log; then \
	    echo "FAIL numerology-pairs-ready-case: a late hold passed the backlog check, see $(PAIRS_OUT)/ready_case/late_hold.log"; \
	    exit 1; \
	fi; \
	grep 'words in the ingress FIFO at the decision' $(PAIRS_OUT)/ready_case/late_hold.log | head -4; \
	grep '^FAIL switch_pair backlog' $(PAIRS_OUT)/ready_case/late_hold.log; \
	echo "refused late_hold"

# FARROW OUTPUT TIMES AT RATE STEPS
# The bench's mode-switch runs through the probe: the decimation_switch run on entries
# 0, 1 and 3 (five W to N and N to W steps each), the mode_switch run and the numerology
# run, whose two switches are followed by the eight of its slot-switch requests. A run is
# a list of plusargs joined by commas. It passes as a pair run does.
FARROW_TIME_RUNS := test=decimation_switch,seed=13,entry=0,switches=0 test=decimation_switch,seed=13,entry=1,switches=0 \
    test=decimation_switch,seed=13,entry=3,switches=0 test=mode_switch,seed=4,switches=0 \
    test=numerology,seed=5,switches=10

farrow-time: $(PAIRS_OUT)/pairs
	@rm -rf $(PAIRS_OUT)/farrow_time && mkdir -p $(PAIRS_OUT)/farrow_time
	@for run in $(FARROW_TIME_RUNS); do echo $$run; done | \
	    xargs -P $(PAIRS_JOBS) -n 1 sh -c 'log=$(PAIRS_OUT)/farrow_time/$$(echo $$0 | sed "s/test=//; s/,/_/g; s/=//g").log; \
	    timeout 600 $(PAIRS_OUT)/pairs +verilator+seed+1 +$$(echo $$0 | sed "s/,/ +/g") > $$log 2>&1; \
	    echo $$? > $${log%.log}.exit'
	@failed=0; \
	for run in $(FARROW_TIME_RUNS); do \
	    log=$(PAIRS_OUT)/farrow_time/$$(echo $$run | sed "s/test=//; s/,/_/g; s/=//g").log; \
	    outputs=$$(sed -n 's/^FIGURE farrow_time_outputs //p' $$log); misses=$$(sed -n 's/^FIGURE farrow_time_misses //p' $$log); \
	    error=$$(sed -n 's/^FIGURE farrow_time_error //p' $$log); share=$$(sed -n 's/^FIGURE farrow_time_limit_share //p' $$log); \
    moved=$$(sed -n 's/^FIGURE farrow_time_mu_moved //p' $$log); \
	    left=$$(sed -n 's/.*: \([0-9]*\) window outputs left out of the tone check.*/\1/p' $$log | awk '{ total += $$1 } END { print total + 0 }'); \
	    verdict=PASS; \
	    if [ "$$(cat $${log%.log}.exit)" != 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^PROBE farrow time' $$log \
	        || grep -q '^FAIL' $$log || [ -z "$$share" ]; then verdict=FAIL; failed=1; fi; \
	    echo "$$verdict farrow-time $$run: $${outputs:-no} outputs timed, $${misses:-no count of} off by more than 1/64 sample, worst $${error:-unknown} output samples ($${share:-unknown} of the limit), $${moved:-unknown} with mu moved between I and Q, $$left window outputs left out of the tone check for unequal taps"; \
	    grep -m 3 -E 'time miss|mu moved:' $$log | sed 's/^PROBE /    /'; \
	done; \
	exit $$failed

# The same run must pass the time check with the true mu and fail it with the shifted one.
# A pair run whose probes expect a slot one output longer must fail it on a switch off the
# slot end.
FARROW_CASE_RUN := test=ready,seed=7,switches=0

farrow-time-case: $(PAIRS_OUT)/pairs $(PAIRS_OUT)/case/pairs
	@timeout 600 $(PAIRS_OUT)/pairs +verilator+seed+1 +$$(echo $(FARROW_CASE_RUN) | sed 's/,/ +/g') \
	    > $(PAIRS_OUT)/case/true_mu.log 2>&1; \
	timeout 600 $(PAIRS_OUT)/case/pairs +verilator+seed+1 +$$(echo $(FARROW_CASE_RUN) | sed 's/,/ +/g') \
	    > $(PAIRS_OUT)/case/shifted_mu.log 2>&1; \
	timeout 600 $(PAIRS_OUT)/pairs +verilator+seed+1 +test=switch_pair +seed=5 +mode=w +from=1 +to=0 +cp=18 \
	    +slot_offset=1 > $(PAIRS_OUT)/case/long_slot.log 2>&1; \
	if ! grep -q '^PROBE farrow time' $(PAIRS_OUT)/case/true_mu.log || grep -q '^FAIL farrow_time' $(PAIRS_OUT)/case/true_mu.log; then \
	    echo "FAIL farrow-time-case: the run fails the time check with the true mu, see $(PAIRS_OUT)/case/true_mu.log"; exit 1; \
	elif ! grep -q '^FAIL farrow_time' $(PAIRS_OUT)/case/shifted_mu.log; then \
	    echo "FAIL farrow-time-case: a mu shifted by $(FARROW_CASE_MU) passed the time check, see $(PAIRS_OUT)/case/shifted_mu.log"; exit 1; \
	elif ! grep -q '^FAIL farrow_time.* [1-9][0-9]* switches off a slot end' $(PAIRS_OUT)/case/long_slot.log; then \
	    echo "FAIL farrow-time-case: a switch off the expected slot end passed the time check, see $(PAIRS_OUT)/case/long_slot.log"; exit 1; \
	else \
	    grep '^PROBE farrow time' $(PAIRS_OUT)/case/true_mu.log; \
	    grep '^FAIL farrow_time' $(PAIRS_OUT)/case/shifted_mu.log; echo "refused shifted_mu"; \
	    grep '^FAIL farrow_time' $(PAIRS_OUT)/case/long_slot.log; echo "refused long_slot"; \
	fi

# FARROW INPUT QUEUE CASE
# The probe bench counts samples pushed onto a full input queue. The throughput run with a
# step of half the input spacing, which no mode may use, gives two outputs for every sample
# and keeps the queue loaded. The RTL must push nothing onto a full queue there, and with
# the case applied to a copy of the Farrow the same run must end in that check's FAIL line.
# The throughput figures of these runs are not the capacity and are not read. The copy
# must differ from the RTL.
QUEUE_CASE := tests/cases/farrow/queue_never_busy.sed
QUEUE_CASE_DIR := $(PAIRS_OUT)/queue_case
QUEUE_CASE_RTL := $(START_RTL_ORDER:%=$(QUEUE_CASE_DIR)/rtl/%.sv)

$(QUEUE_CASE_DIR)/pairs: $(START_RTL) $(PAIRS_BENCH) $(START_CELLS) $(QUEUE_CASE) scripts/numerology_pairs.mk
	@mkdir -p $(QUEUE_CASE_DIR)/rtl
	cp $(START_RTL) $(QUEUE_CASE_DIR)/rtl/
	sed -f $(QUEUE_CASE) $(START_RTL_DIR)/dfe_farrow.sv > $(QUEUE_CASE_DIR)/rtl/dfe_farrow.sv
	@if cmp -s $(START_RTL_DIR)/dfe_farrow.sv $(QUEUE_CASE_DIR)/rtl/dfe_farrow.sv; then \
	    echo "FAIL farrow-queue-case: $(QUEUE_CASE) left the Farrow unchanged"; exit 1; fi
	$(call pairs_build,$(QUEUE_CASE_DIR),,$(QUEUE_CASE_RTL))

farrow-queue-case: $(PAIRS_OUT)/pairs $(QUEUE_CASE_DIR)/pairs
	@timeout 600 $(PAIRS_OUT)/pairs +verilator+seed+1 +test=throughput +seed=2 +switches=0 +throughput_step=00800000 \
	    > $(QUEUE_CASE_DIR)/throughput_rtl.log 2>&1; \
	if ! grep -q 'input queue peak' $(QUEUE_CASE_DIR)/throughput_rtl.log \
	    || grep -q '^FAIL farrow_queue' $(QUEUE_CASE_DIR)/throughput_rtl.log; then \
	    echo "FAIL farrow-queue-case: the RTL overfilled its queue or gave no queue figure, see $(QUEUE_CASE_DIR)/throughput_rtl.log"; \
	    exit 1; \
	fi; \
	grep 'input queue peak' $(QUEUE_CASE_DIR)/throughput_rtl.log
	@timeout 600 $(QUEUE_CASE_DIR)/pairs +verilator+seed+1 +test=throughput +seed=2 +switches=0 +throughput_step=00800000 \
	    > $(QUEUE_CASE_DIR)/throughput.log 2>&1; \
	if ! grep -q '^FAIL farrow_queue' $(QUEUE_CASE_DIR)/throughput.log; then \
	    echo "FAIL farrow-queue-case: a lane that reads on while its queue fills passed the queue check, see $(QUEUE_CASE_DIR)/throughput.log"; \
	    exit 1; \
	fi; \
	grep 'input queue peak' $(QUEUE_CASE_DIR)/throughput.log; grep '^FAIL farrow_queue' $(QUEUE_CASE_DIR)/throughput.log; \
	echo "refused $(QUEUE_CASE)"
