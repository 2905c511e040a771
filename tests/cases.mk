# Testbench vectors

PYTHON ?= python3
CASES_DIR := tests/cases
CASES_CHECK_DIR := build/verif/cases-check

.PHONY: cases cases-check model-test

# The directed generator extends the arith run and writes the long counter run, so it runs
# after the model's generator.
cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)
	$(PYTHON) tb/directed_cases.py --out $(CASES_DIR)

cases-check:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/gen_cases.py --out $(CASES_CHECK_DIR)
	$(PYTHON) tb/directed_cases.py --out $(CASES_CHECK_DIR)
	diff -r $(CASES_DIR) $(CASES_CHECK_DIR)
	@echo "cases match the reference model"

model-test:
	$(PYTHON) -m pytest -q tests/unit

# Directed runs outside sign-off

BENCH_JOBS ?= 4

.PHONY: test-long-count latency-trace test-proofs

# Carries ROWS1 and HITS1 past 65,536 (8.4 million core_clk cycles). It takes about five
# minutes, far over the sign-off bench's budget, so it stays out of make test.
test-long-count:
	@echo "test: long run of the event counters"
	$(PYTHON) tb/run_bench.py --work build/verif/long_count --jobs $(BENCH_JOBS) --timeout 1800 \
	  --run +test=long_count

# Prints the pipeline stages of one row, edge by edge, for the latency budget
latency-trace:
	@echo "test: latency trace of the first row of channel 0"
	$(PYTHON) tb/run_bench.py --work build/verif/latency_trace --jobs $(BENCH_JOBS) \
	  --top latency_trace --extra tb/latency_trace.sv --run +test=workload
	grep "^trace:" build/verif/latency_trace/run.test=workload.log

# Proofs behind mutants that no test can catch, each with a task that must fail
test-proofs:
	@echo "test: proofs of the adder's zero results, of apply's feed and of the dispatcher's config_valid"
	sby -f --prefix build/verif/formal/adder_zero tb/formal/adder_zero.sby
	sby -f --prefix build/verif/formal/apply_feed tb/formal/apply_feed.sby
	sby -f --prefix build/verif/formal/config_valid tb/formal/config_valid.sby
