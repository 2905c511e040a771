# Murphi models of the slot protocol

MODEL_DIR := model/murphi
MODEL_RUN := sh $(MODEL_DIR)/run_model.sh
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

export MODEL_BUILD MODEL_THREADS MODEL_TIMEOUT

# protocol as specified
MODEL_DISPATCH := $(MODEL_RUN) dispatch $(MODEL_DIR)/dispatch.m pass
MODEL_PARTITION := $(MODEL_RUN) partition $(MODEL_DIR)/partition.m pass
MODEL_PARTITION_TWO_LANES := $(MODEL_RUN) partition_two_lanes $(MODEL_DIR)/partition.m pass \
  LANES=2

# holes and a mutant that the properties must catch
MODEL_FLUSH_AS_WRITTEN := $(MODEL_RUN) dispatch_flush_as_written $(MODEL_DIR)/dispatch.m \
  "header within the window misses" FLUSH_WAITS_FOR_GATHER=false
MODEL_LATE_REUSE := $(MODEL_RUN) dispatch_late_reuse $(MODEL_DIR)/dispatch.m \
  'liveness property "block drains" violated' AGE_FULL=3
MODEL_REGISTERED_MERGE := $(MODEL_RUN) partition_two_lanes_registered $(MODEL_DIR)/partition.m \
  "delay entry waits for a write-back that is still to come" LANES=2 SAME_CYCLE_MERGE=false

.PHONY: model model-dispatch model-partition model-holes

# Runs one verifier at a time so that the thread count holds under make -j.
model:
	$(MODEL_DISPATCH)
	$(MODEL_PARTITION)
	$(MODEL_PARTITION_TWO_LANES)
	$(MODEL_FLUSH_AS_WRITTEN)
	$(MODEL_LATE_REUSE)
	$(MODEL_REGISTERED_MERGE)

model-dispatch:
	$(MODEL_DISPATCH)

model-partition:
	$(MODEL_PARTITION)
	$(MODEL_PARTITION_TWO_LANES)

model-holes:
	$(MODEL_FLUSH_AS_WRITTEN)
	$(MODEL_LATE_REUSE)
	$(MODEL_REGISTERED_MERGE)
