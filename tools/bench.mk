# ============================================================================
# bench.mk : Testbench runs in the simulator outside the sign-off command
# ============================================================================

BENCH_SIM     := poppy
BENCH_THREADS ?= 4
bench_json     = $(shell python3 -c "import json; d = json.load(open('design.json')); print($(1))")
BENCH_FILES    = $(call bench_json,' '.join(d['files'] + d['bench']['files']))
BENCH_TOP      = $(call bench_json,d['bench']['top'])
BENCH_PERIOD   = $(call bench_json,d['clocks'][0]['period_ns'])

# The kit's model of the clock gate cell that the RTL instantiates
BENCH_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Errors of a workload too short to hold a busiest round
BENCH_WINDOW_ERROR := no complete decode-phase window for tile 0
BENCH_PEAK_ERROR   := no round with a span in every tile

# $(call bench_window_check,ROUNDS,DIR)
# The workload of ROUNDS rounds a patch must end in BENCH FAIL on tile 0's
# missing decode window, with no error but that and the missing peak round
# that causes it.
define bench_window_check
	@mkdir -p $(2)
	@printf '%s\n' $(BENCH_FILES) > $(2)/files.f
	$(BENCH_SIM) sim -f $(2)/files.f -v $(BENCH_MODELS) --top $(BENCH_TOP) --seed 1 -nospecify \
	  --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(2)/cache \
	  +test=workload +workload_rounds=$(1) +period_ns=$(BENCH_PERIOD) > $(2)/sim.log 2>&1; \
	status=$$?; log=$(2)/sim.log; \
	if ! grep -q '^BENCH FAIL' $$log; then \
	  echo "FAIL: the shortened workload did not end in BENCH FAIL (exit $$status), log $$log"; exit 1; fi; \
	if ! grep -q '^ERROR at .*: $(BENCH_WINDOW_ERROR)' $$log; then \
	  grep -m 5 -i 'error' $$log | sed 's/^/    /'; \
	  echo "FAIL: the shortened workload failed without the decode window error, log $$log"; exit 1; fi; \
	if grep '^ERROR at ' $$log | grep -v -e '$(BENCH_WINDOW_ERROR)' -e '$(BENCH_PEAK_ERROR)' | grep -q .; then \
	  grep '^ERROR at ' $$log | sed 's/^/    /'; \
	  echo "FAIL: the shortened workload failed for another reason as well, log $$log"; exit 1; fi; \
	grep '^ERROR at ' $$log | sed 's/^/    /'; \
	echo "PASS: the shortened workload fails on tile 0's missing decode window"
endef
