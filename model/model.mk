# Protocol models

# Keep the default goal of the including Makefile, wherever the include sits.
MURPHI_GOAL := $(.DEFAULT_GOAL)

MURPHI_MODELS := spill_messages spill_pipeline
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 2
MURPHI_PIN ?= taskset -c 0,1
MURPHI_TIMEOUT ?= 300
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_CFLAGS ?= -O2 -mcx16 -std=c11

MURPHI_RUNS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

.PHONY: model
model: $(MURPHI_RUNS)

# Keep a failed run as .part so that its trace can be read. Only a run that
# printed "No error found" leaves the .log behind.
$(MURPHI_RUNS): $(MURPHI_BUILD)/%.log: model/murphi/%.m model/model.mk
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@echo "model: generating $*"
	@$(RUMUR) --quiet --threads $(MURPHI_THREADS) --deadlock-detection stuttering \
	  --output $(MURPHI_BUILD)/$*.c $<
	@echo "model: compiling $*"
	@$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(MURPHI_TIMEOUT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	$(MURPHI_PIN) timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $@.part 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "cover|states, " $@.part | sed 's/^[[:space:]]*/model: $*: /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  grep -E -i "failed|deadlock|error" $@.part | head -n 5 | sed 's/^[[:space:]]*/model: $*: /'; \
	  echo "model: $* FAILED (exit $$status, log $@.part)"; exit 1; \
	fi; \
	echo "model: $* passed in $$((end - start)) s"
	@mv $@.part $@

# Insert steering throughput model, outside CI. Each run's arguments are those
# that the Sapele-PQS Insert Queues cites for its figures.
STEERING_BUILD ?= build/steering_model
STEERING_PIN ?= taskset -c 0
STEERING_RUNS := main window calibration hot hot_four offer
STEERING_ARGS_main :=
STEERING_ARGS_window := --cycles 4000 --prefill 260
STEERING_ARGS_calibration := --cycles 16000 --prefill 170 --traffic random --only present
STEERING_ARGS_hot := --traffic hot --seeds 1
STEERING_ARGS_hot_four := --traffic hot --seeds 1 --filled 4 --prefill unlimited
STEERING_ARGS_offer := --traffic random --prefill 260 --offer 0.95 0.85 0.75 --seeds 1 2 3

STEERING_LOGS := $(STEERING_RUNS:%=$(STEERING_BUILD)/%.log)

.PHONY: steering-model
steering-model: $(STEERING_LOGS)

$(STEERING_LOGS): $(STEERING_BUILD)/%.log: model/steering_model.py model/model.mk
	@mkdir -p $(STEERING_BUILD)
	@echo "steering-model: run $* ($(or $(STEERING_ARGS_$*),defaults))"
	@set -o pipefail; $(STEERING_PIN) python3 model/steering_model.py $(STEERING_ARGS_$*) | tee $@.part
	@mv $@.part $@

# Top steering figures of the reference model, outside CI
REFERENCE_BUILD ?= build/steering_reference
REFERENCE_PIN ?= taskset -c 0
REFERENCE_RUNS := window long calibration hot hot_full hot_late hot_four hot_four_late no_mark
REFERENCE_ARGS_window :=
REFERENCE_ARGS_long := --cycles 20000
REFERENCE_ARGS_calibration := --cycles 16000 --prefill 170 --traffic random --design present
REFERENCE_ARGS_hot := --traffic hot --design plan --warmup 30 --cycles 100 --hot-prefill 0
REFERENCE_ARGS_hot_full := --traffic hot --design plan --warmup 30 --cycles 100
REFERENCE_ARGS_hot_four := --traffic hot --design plan --warmup 30 --cycles 100 --filled 4
REFERENCE_ARGS_hot_late := --traffic hot --design plan --warmup 130 --cycles 100 --hot-prefill 0
REFERENCE_ARGS_hot_four_late := --traffic hot --design plan --warmup 130 --cycles 100 --filled 4
REFERENCE_ARGS_no_mark := --traffic random --design plan --mark 1

# The sustained random-vertex window at the RTL's queue depth of 8 and, as a probe of a design
# change that the frozen RTL does not have, at 16 and 32 (run Sustained random vertices)
REFERENCE_DEPTH_RUNS := depth_8 depth_16 depth_32
REFERENCE_SUSTAINED := --traffic random --design plan --cycles 20000 --seeds $(shell seq 1 16)
REFERENCE_ARGS_depth_8 := $(REFERENCE_SUSTAINED) --depth 8 --mark 4
REFERENCE_ARGS_depth_16 := $(REFERENCE_SUSTAINED) --depth 16 --mark 8
REFERENCE_ARGS_depth_32 := $(REFERENCE_SUSTAINED) --depth 32 --mark 16

REFERENCE_LOGS := $(REFERENCE_RUNS:%=$(REFERENCE_BUILD)/%.log)
REFERENCE_DEPTH_LOGS := $(REFERENCE_DEPTH_RUNS:%=$(REFERENCE_BUILD)/%.log)

.PHONY: steering-depth
steering-depth: $(REFERENCE_DEPTH_LOGS)

.PHONY: steering-reference
steering-reference: $(REFERENCE_LOGS)

$(REFERENCE_LOGS) $(REFERENCE_DEPTH_LOGS): $(REFERENCE_BUILD)/%.log: model/pqs_model.py model/model.mk
	@mkdir -p $(REFERENCE_BUILD)
	@echo "steering-reference: run $* ($(or $(REFERENCE_ARGS_$*),defaults))"
	@set -o pipefail; $(REFERENCE_PIN) python3 model/pqs_model.py $(REFERENCE_ARGS_$*) | tee $@.part
	@mv $@.part $@

.DEFAULT_GOAL := $(MURPHI_GOAL)
