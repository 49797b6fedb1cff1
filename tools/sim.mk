# Testbench runs in Verilator and Poppy, and the model's unit tests

BENCH_TOP ?= tb
BENCH_TESTS ?= workload profile threshold grid ahb compute_reset fabric_reset settings
BENCH_MODELS ?= tb/models/fakeregfile_128x64.sv tb/models/icg_cell.sv
BENCH_FILES ?= $(BENCH_MODELS) tb/cfr_tb.sv
BENCH_PERIOD_NS ?= 0.889
BENCH_SEED ?= 1
BENCH_TIMEOUT ?= 300
SIM_BUILD ?= $(BUILD)/tb
PYTHON ?= python3

VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -j 4 -CFLAGS -O1
POPPY ?= poppy

VERILATOR_BENCH := $(SIM_BUILD)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-sim model-test cases

$(VERILATOR_BENCH): $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(@D) -o V$(BENCH_TOP) \
	    $(RTL_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

# A run passes only when it exits cleanly and its last line, not counting
# Verilator's own closing lines, is BENCH PASS.
bench: $(VERILATOR_BENCH)
	@failed=0; for test in $(BENCH_TESTS); do \
	    log=$(SIM_BUILD)/verilator/$$test.log; \
	    start=$$(date +%s.%N); \
	    timeout $(BENCH_TIMEOUT) $(VERILATOR_BENCH) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        printf "PASS %-14s %6.1f s\n" $$test $$seconds; \
	    else \
	        printf "FAIL %-14s %6.1f s  (%s)\n" $$test $$seconds $$log; failed=1; \
	    fi; \
	    grep "^FIGURE" $$log || true; \
	done; exit $$failed

bench-sim: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_BUILD)/poppy
	@printf "%s\n" $(RTL_FILES) $(BENCH_FILES) > $(SIM_BUILD)/poppy/files.f
	@failed=0; for test in $(BENCH_TESTS); do \
	    log=$(SIM_BUILD)/poppy/$$test.log; \
	    start=$$(date +%s.%N); \
	    timeout $(BENCH_TIMEOUT) $(POPPY) sim -f $(SIM_BUILD)/poppy/files.f --top $(BENCH_TOP) \
	        --seed $(BENCH_SEED) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        printf "PASS %-14s %6.1f s\n" $$test $$seconds; \
	    else \
	        printf "FAIL %-14s %6.1f s  (%s)\n" $$test $$seconds $$log; failed=1; \
	    fi; \
	done; exit $$failed

model-test:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider

cases:
	$(PYTHON) model/gen_cases.py
