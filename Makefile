# Sapele-PQS

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all help
all: help

help:
	@echo "targets: bench model tile-place top-place signoff ci"

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/eco.mk
include flow/handoff.mk
include scripts/checks.mk
include tests/sim/sim.mk
include tests/sim/unit.mk
-include scripts/flat.mk
-include model/model.mk

# Continuous integration
.PHONY: ci bench
ci:
	python3 scripts/ci_steps.py

# Benches of both levels on the RTL
bench:
	signoff run signoff/pqs_tile.toml --only lock,design,bench --out build/signoff/bench_tile
	signoff run signoff/pqs_top.toml --only lock,design,bench --out build/signoff/bench_top

# Layout pictures for the documents
.PHONY: pictures top-picture tile-picture
pictures: top-picture tile-picture

# Final top layout with the tiles' L outlines and the cells coloured by hub, notch and channel
top-picture:
	mkdir -p doc/images
	python3 flow/pqs_top/picture.py --def $(TOP_FINAL)/pqs_top.def --tile-lef $(TOP_LEF) \
		--cell-lef $(CHECK_CELL_LEFS) --width 900 --out doc/images/$(TOP_LEVEL)_placed.png

# Placed tile, scaled from the flow's own picture
tile-picture:
	mkdir -p doc/images
	convert $(BUILD)/pqs_tile/pqs_tile_placed.png -resize 450x doc/images/pqs_tile_placed.png

# Whole sign-off of both grades from the sources, each grade in a lane of its own beside the other
# Every step runs even after a failure, so that one run shows every miss. Each lane's output goes
# to its log, and the verdicts are printed at the end. Both lanes read the patched RTL, which is
# made once ahead of them.
SIGNOFF_JOBS ?= 8
# Whole sign-off runs of the two lanes take turns, since two top runs side by side need more than
# the machine's 48 GB (one was killed for memory at 18 GB). Layouts and project checks overlap.
SIGNOFF_ONE = flock $(BUILD)/signoff.lock
.PHONY: signoff signoff-850 signoff-1000
signoff:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory eco-src
	{ $(MAKE) --no-print-directory signoff-850 > $(BUILD)/signoff-850.log 2>&1; echo $$? > $(BUILD)/signoff-850.status; } & \
	{ $(MAKE) --no-print-directory signoff-1000 > $(BUILD)/signoff-1000.log 2>&1; echo $$? > $(BUILD)/signoff-1000.status; } & \
	wait
	grep -h "^SIGNOFF \|failed$$" $(BUILD)/signoff-850.log $(BUILD)/signoff-1000.log || true
	@for lane in 850 1000; do echo "lane $$lane exit $$(cat $(BUILD)/signoff-$$lane.status)"; done
	test "$$(cat $(BUILD)/signoff-850.status)" = 0 && test "$$(cat $(BUILD)/signoff-1000.status)" = 0

# The 850 MHz part: both levels and the project's own checks, then the ECO top of release 1.2 with
# its sign-off and checks, and the hand-off views last
# The placed DEFs and netlists are built too, since the target check and the scan and X runs of
# the placed netlists read them. The hand-off takes the ECO top, so it runs after the ECO checks,
# whose clamp and power-down logs it reads. The ECO's bench holds twelve runs, the command's
# most, so the locked crossing run's gate simulation runs in a configuration variant of its own.
signoff-850:
	status=0; \
	$(MAKE) --no-print-directory tile-final tile-views tile-place || status=1; \
	$(SIGNOFF_ONE) signoff run signoff/pqs_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory top-final top-place || status=1; \
	$(SIGNOFF_ONE) signoff run signoff/pqs_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in checks checks-bad-cases sim-scan sim-xcheck sim-powerdown sim-cases flat-timing flat-timing-tile flat-timing-case; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-final || status=1; \
	$(SIGNOFF_ONE) signoff run signoff/pqs_top_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF_ONE) signoff run signoff/pqs_top_eco.toml -D runs=_crossing --only design,bench,gatesim -j $(SIGNOFF_JOBS) \
		--out build/signoff/pqs_top_eco_crossing || status=1; \
	$(MAKE) --no-print-directory eco-project-checks || status=1; \
	$(MAKE) --no-print-directory handoff-files-850 || status=1; \
	exit $$status

# The 1 GHz grade: its tile, then its top on the patched RTL, the crossing variant, its checks and
# its hand-off views
signoff-1000:
	status=0; \
	$(MAKE) --no-print-directory GRADE=_1000 tile-final tile-views tile-place || status=1; \
	$(SIGNOFF_ONE) signoff run signoff/pqs_tile_1000.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory GRADE=_1000 top-final top-place || status=1; \
	$(SIGNOFF_ONE) signoff run signoff/pqs_top_1000.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF_ONE) signoff run signoff/pqs_top_1000.toml -D runs=_crossing --only design,bench,gatesim -j $(SIGNOFF_JOBS) \
		--out build/signoff/pqs_top_1000_crossing || status=1; \
	$(MAKE) --no-print-directory grade-project-checks || status=1; \
	$(MAKE) --no-print-directory handoff-files-1000 || status=1; \
	exit $$status
