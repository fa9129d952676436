# Unit testbenches

.PHONY: unit-bench

UNIT_BUILD := $(BUILD)/unit
UNIT_CPUS ?= 4-9
UNIT_SEED ?= 1
UNIT_BENCHES := pqs_heap_bank_tb pqs_insert_queue_tb

# Run every bench in its own folder, and fail if any one lacks its pass line
unit-bench:
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
		echo "Unit bench $$bench, seed $(UNIT_SEED)"; \
		rm -rf $(UNIT_BUILD)/$$bench && mkdir -p $(UNIT_BUILD)/$$bench; \
		( cd $(UNIT_BUILD)/$$bench && taskset -c $(UNIT_CPUS) \
			$(call SIM_BENCH,$$bench,$(ROOT)/tb/cells/asap7_cells.sv $(ROOT)/tb/unit/$$bench.sv,$(ROOT)/rtl,+seed=$(UNIT_SEED)) ) \
			2>&1 | tee $(UNIT_BUILD)/$$bench/run.log; \
		code=$${PIPESTATUS[0]}; \
		if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $(UNIT_BUILD)/$$bench/run.log \
			&& ! grep -q "BENCH FAIL" $(UNIT_BUILD)/$$bench/run.log; then \
			echo "$$bench: PASS"; \
		else \
			echo "$$bench: FAIL (exit $$code, log $(UNIT_BUILD)/$$bench/run.log)"; status=1; \
		fi; \
	done; \
	exit $$status
