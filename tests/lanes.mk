# Testbench at two lanes

PYTHON ?= python3
BENCH_JOBS ?= 4

.PHONY: test-lanes2

# Every run of the bench, and the row rate by hit distance, on the RTL with the partition's
# LANES default set to 2 in a copy of its source. Two lanes must give a row every 64 cycles
# on each channel, 16 across the block (the requirements, Lanes). The two runs that print
# the row interval miss it and are listed: the two data credits of a partition's input let
# a channel send a data beat only every 2.5 cycles, so a row takes 80 cycles. The target
# fails on any other failure, and on a listed miss that passes.
test-lanes2:
	@echo "test: every bench run at LANES = 2"
	$(PYTHON) tb/run_bench.py --work build/verif/lanes2 --lanes 2 --jobs $(BENCH_JOBS) \
	  --also +test=two_lanes --limit row_interval_cycles=16 --limit latency_cycles=32 \
	  --miss "test=workload/row_interval_cycles: two data credits, a data beat every 2.5 cycles" \
	  --miss "test=two_lanes/row_interval_cycles: two data credits, a data beat every 2.5 cycles"
