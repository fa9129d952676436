# Target checks beside sign-off

.PHONY: checks check-clamps check-targets check-clock check-ir check-notch checks-bad-cases eco-checks \
	eco-project-checks grade-project-checks

BUILD ?= $(abspath build)
CHECK_BUILD := $(BUILD)/checks$(GRADE)
CHECK_BAD := $(CHECK_BUILD)/bad
CHECK_CPUS ?= 0
CHECK_PIN := taskset -c $(CHECK_CPUS)

# Final files where they exist, else the placed ones
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/final/pqs_top.v) $(TOP_BUILD)/reports/pqs_top_placed.v)
CHECK_TOP_DEF ?= $(firstword $(wildcard $(TOP_BUILD)/final/pqs_top.def) $(TOP_BUILD)/pqs_top_placed.def)
# The tile is sized at 58% of the L from its placed cells, so its placed DEF is judged; the
# outline and pins are the same in the final one, which adds clock and hold buffers.
CHECK_TILE_DEF ?= $(TILE_BUILD)/pqs_tile_placed.def
CHECK_TILE_LEF ?= $(TILE_BUILD)/views/pqs_tile.lef
CHECK_UPF ?= upf/pqs_top.upf

# Final top layout, with the tile's L from the top's run-time LEF and cell sizes from the kit
CHECK_NOTCH_DEF ?= $(TOP_BUILD)/final/pqs_top.def
CHECK_NOTCH_TILE_LEF ?= $(TOP_BUILD)/lef/pqs_tile.lef
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Each level's netlist and slow parasitics as sign-off exported and extracted them
CHECK_TILE_TIMED ?= $(BUILD)/signoff/$(TILE_LEVEL)/layout/final.v
CHECK_TILE_SPEF ?= $(BUILD)/signoff/$(TILE_LEVEL)/parasitics/SS.spef
CHECK_TOP_TIMED ?= $(BUILD)/signoff/$(TOP_LEVEL)/layout/final.v
CHECK_TOP_SPEF ?= $(BUILD)/signoff/$(TOP_LEVEL)/parasitics/SS.spef
CHECK_TILE_SLOW_LIB ?= $(TILE_BUILD)/views/pqs_tile_SS.lib
CHECK_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_SS_LIBS := $(foreach vt,RVT LVT SLVT,--lib-glob '$(CHECK_KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*')

CHECK_TILE_REPORT ?= $(BUILD)/signoff/$(TILE_LEVEL)/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/$(TOP_LEVEL)/report.json
CHECK_TOP_NAME ?= $(TOP_LEVEL)

checks:
	status=0; \
	for target in check-clamps check-targets check-clock check-ir check-notch; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# Run the same checks on the ECO top's final layout, in a folder of their own
# The tile and its abstracts are those of release 1.1. The ECO's sign-off report carries the name
# of its own configuration.
CHECK_ECO_RUN ?= $(BUILD)/signoff/pqs_top_eco
CHECK_ECO_NAME ?= pqs_top_eco
CHECK_ECO_FINAL ?= $(ECO_FINAL)
CHECK_ECO_FILES = CHECK_BUILD=$(CHECK_BUILD)/eco CHECK_TOP_NETLIST=$(CHECK_ECO_FINAL)/pqs_top.v \
	CHECK_TOP_DEF=$(CHECK_ECO_FINAL)/pqs_top.def CHECK_NOTCH_DEF=$(CHECK_ECO_FINAL)/pqs_top.def \
	CHECK_TOP_TIMED=$(CHECK_ECO_RUN)/layout/final.v CHECK_TOP_SPEF=$(CHECK_ECO_RUN)/parasitics/SS.spef \
	CHECK_TOP_REPORT=$(CHECK_ECO_RUN)/report.json CHECK_TOP_NAME=$(CHECK_ECO_NAME)

eco-checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks $(CHECK_ECO_FILES)

# Run every project check of the ECO top, each even after a failure
# The reset path check's bad case reads the release 1.1 top, which holds the tile resets high in shift.
CHECK_ECO_TARGETS := eco-checks eco-sim-scan eco-sim-scan-case eco-sim-xcheck eco-sim-powerdown eco-flat-timing \
	flat-timing-resets-case
eco-project-checks:
	status=0; \
	for check in $(CHECK_ECO_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { status=1; echo "$$check failed"; }; \
	done; \
	exit $$status

# Run every project check of the 1 GHz grade, each even after a failure
# The grade's top holds the release 1.2 function, so the ECO top's checks run on it, and the tile's
# own simulations and timing on the grade's tile. The checks' bad cases are the 850 MHz part's, but
# for the spare check's, which only the grade has.
GRADE_TOP_FILES = CHECK_ECO_FINAL=$(BUILD)/pqs_top_1000/final CHECK_ECO_RUN=$(BUILD)/signoff/pqs_top_1000 \
	CHECK_ECO_NAME=pqs_top_1000 SIM_ECO_ROUTED=$(BUILD)/pqs_top_1000/final/pqs_top.v \
	SIM_ECO_SYNTH=$(BUILD)/pqs_top_1000/synth/pqs_top.v FLAT_ECO_RUN=$(BUILD)/signoff/pqs_top_1000
CHECK_GRADE_TARGETS := eco-checks eco-sim-scan eco-sim-xcheck eco-sim-powerdown eco-flat-timing sim-tile flat-timing-tile \
	check-spares check-spares-case
grade-project-checks:
	status=0; \
	for check in $(CHECK_GRADE_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=_1000 $(GRADE_TOP_FILES) $$check \
			|| { status=1; echo "$$check failed"; }; \
	done; \
	exit $$status

# Isolation clamps on every tile output
# The log is kept for the hand-off, which takes it only when it ends in a pass.
check-clamps:
	@echo "Clamps of $(CHECK_TOP_NETLIST)"
	mkdir -p $(CHECK_BUILD)
	set -o pipefail; $(CHECK_PIN) python3 scripts/check_clamps.py --netlist $(CHECK_TOP_NETLIST) --def $(CHECK_TOP_DEF) \
		--upf $(CHECK_UPF) --tile-lef $(CHECK_TILE_LEF) 2>&1 | tee $(CHECK_BUILD)/check-clamps.log

# Cell flavour, tile outline, pins and top channels
check-targets:
	$(CHECK_PIN) python3 scripts/check_targets.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) \
		--tile-lef $(CHECK_TILE_LEF)

# Top cells clear of the tiles' L outlines and on rows
check-notch:
	$(CHECK_PIN) python3 scripts/check_notch.py --def $(CHECK_NOTCH_DEF) --tile-lef $(CHECK_NOTCH_TILE_LEF) \
		--cell-lef $(CHECK_CELL_LEFS)

# Insertion delay of the tile and port register arrival of the top, at SS
check-clock:
	mkdir -p $(CHECK_BUILD)
	status=0; \
	$(CHECK_PIN) python3 scripts/check_clock.py --level tile --design pqs_tile --netlist $(CHECK_TILE_TIMED) \
		--spef $(CHECK_TILE_SPEF) --sdc constraints/pqs_tile.sdc $(CHECK_SS_LIBS) \
		$(if $(PQS_INSERTION_LIMIT),--insertion-limit $(PQS_INSERTION_LIMIT)) --report $(CHECK_BUILD)/clock_tile.rpt || status=1; \
	$(CHECK_PIN) python3 scripts/check_clock.py --level top --design pqs_top --netlist $(CHECK_TOP_TIMED) \
		--spef $(CHECK_TOP_SPEF) --sdc constraints/pqs_top.sdc $(CHECK_SS_LIBS) --lib-glob $(CHECK_TILE_SLOW_LIB) \
		$(if $(PQS_PORT_WINDOW),--port-window $(PQS_PORT_WINDOW)) --report $(CHECK_BUILD)/clock_top.rpt || status=1; \
	exit $$status

# IR drop of each rail, shared between the levels
check-ir:
	python3 scripts/check_ir.py --tile-report $(CHECK_TILE_REPORT) --top-report $(CHECK_TOP_REPORT) \
		--top-name $(CHECK_TOP_NAME) --tile-name $(TILE_LEVEL) --upf $(CHECK_UPF)

# Each check on its bad input, which it must refuse with the listed failures
# $(call check_expected,case): every line of tests/cases/CASE.expect must be in the case's log
define check_expected
	@while IFS= read -r line; do \
		grep -qF -- "$$line" $(CHECK_BAD)/$(1).log || { echo "Not reported by $(1): $$line"; exit 1; }; \
	done < tests/cases/$(1).expect
	@echo "$(1): refused as expected"
endef

checks-bad-cases:
	rm -rf $(CHECK_BAD) && mkdir -p $(CHECK_BAD)
	! python3 scripts/check_clamps.py --netlist tests/cases/check_clamps_bad.v --def tests/cases/check_clamps_bad.def \
		--upf tests/cases/check_clamps_bad.upf --tile-lef tests/cases/check_clamps_bad.lef > $(CHECK_BAD)/check_clamps_bad.log
	$(call check_expected,check_clamps_bad)
	! python3 scripts/check_targets.py --tile-def tests/cases/check_targets_bad_tile.def \
		--top-def tests/cases/check_targets_bad_top.def --tile-lef tests/cases/check_targets_bad.lef \
		> $(CHECK_BAD)/check_targets_bad.log
	$(call check_expected,check_targets_bad)
	! python3 scripts/check_clock.py --level tile --design pqs_tile --read \
		--report tests/cases/check_clock_bad_tile.rpt > $(CHECK_BAD)/check_clock_bad.log
	! python3 scripts/check_clock.py --level top --design pqs_top --read \
		--report tests/cases/check_clock_bad_top.rpt >> $(CHECK_BAD)/check_clock_bad.log
	! python3 scripts/check_clock.py --level top --design pqs_top --netlist tests/cases/check_clock_absent.v \
		--spef tests/cases/check_clock_absent.spef --sdc constraints/pqs_top.sdc $(CHECK_SS_LIBS) \
		--report $(CHECK_BAD)/clock_absent.rpt >> $(CHECK_BAD)/check_clock_bad.log
	$(call check_expected,check_clock_bad)
	! python3 scripts/check_ir.py --tile-report tests/cases/check_ir_bad_tile.json \
		--top-report tests/cases/check_ir_bad_top.json --upf upf/pqs_top.upf > $(CHECK_BAD)/check_ir_bad.log
	! python3 scripts/check_ir.py --tile-report tests/cases/check_ir_bad_tile.json \
		--top-report tests/cases/check_ir_absent.json --upf upf/pqs_top.upf >> $(CHECK_BAD)/check_ir_bad.log
	$(call check_expected,check_ir_bad)
	! python3 scripts/check_notch.py --def tests/cases/check_notch_bad.def --tile-lef tests/cases/check_notch_bad.lef \
		--cell-lef $(CHECK_CELL_LEFS) > $(CHECK_BAD)/check_notch_bad.log
	! python3 scripts/check_notch.py --def tests/cases/check_notch_absent.def --tile-lef tests/cases/check_notch_bad.lef \
		--cell-lef $(CHECK_CELL_LEFS) >> $(CHECK_BAD)/check_notch_bad.log
	$(call check_expected,check_notch_bad)

# Spare-cell clusters of the grade's two levels
# Run with GRADE=_1000, whose layout configurations hold the spare plan. Each level's log is
# kept beside the other checks' logs.
.PHONY: check-spares check-spares-placed check-spares-case

CHECK_SPARES = $(CHECK_PIN) python3 scripts/check_spares.py --cell-lef $(CHECK_CELL_LEFS)
CHECK_SPARES_TILE_DEF ?= $(TILE_BUILD)/final/pqs_tile.def
CHECK_SPARES_TOP_DEF ?= $(TOP_BUILD)/final/pqs_top.def
CHECK_SPARES_PLACED_DEF ?= $(TILE_BUILD)/ci/pqs_tile_cts.def

check-spares:
	mkdir -p $(CHECK_BUILD)
	set -o pipefail; status=0; \
	$(CHECK_SPARES) --level tile --stage final --def $(CHECK_SPARES_TILE_DEF) --config $(TILE_CONFIG) \
		2>&1 | tee $(CHECK_BUILD)/check-spares-tile.log || status=1; \
	$(CHECK_SPARES) --level top --stage final --def $(CHECK_SPARES_TOP_DEF) --config $(TOP_CONFIG) \
		--tile-lef $(CHECK_NOTCH_TILE_LEF) 2>&1 | tee $(CHECK_BUILD)/check-spares-top.log || status=1; \
	exit $$status

# The tile's layout behind the clock tree from CI, where the spares join it
check-spares-placed:
	$(CHECK_SPARES) --level tile --stage placed --def $(CHECK_SPARES_PLACED_DEF) --config $(TILE_CONFIG)

# The spare check on its bad cases, which it must refuse with the listed failures, and on its good case
# The missing case is also read with the 850 MHz tile's configuration, which holds no spare plan.
check-spares-case:
	mkdir -p $(CHECK_BAD)
	! $(CHECK_SPARES) --level tile --def tests/cases/check_spares_bad_wired.def \
		--config tests/cases/check_spares_bad.config.mk > $(CHECK_BAD)/check_spares_bad_wired.log
	$(call check_expected,check_spares_bad_wired)
	! $(CHECK_SPARES) --level tile --def tests/cases/check_spares_bad_missing.def \
		--config tests/cases/check_spares_bad.config.mk > $(CHECK_BAD)/check_spares_bad_missing.log
	! $(CHECK_SPARES) --level tile --def tests/cases/check_spares_bad_missing.def \
		--config flow/pqs_tile/config.mk >> $(CHECK_BAD)/check_spares_bad_missing.log
	$(call check_expected,check_spares_bad_missing)
	$(CHECK_SPARES) --level tile --def tests/cases/check_spares_good.def \
		--config tests/cases/check_spares_bad.config.mk > $(CHECK_BAD)/check_spares_good.log \
		|| { cat $(CHECK_BAD)/check_spares_good.log; exit 1; }
	grep -q "^Spare check passed" $(CHECK_BAD)/check_spares_good.log
	@echo "check_spares_good: passed as expected"
