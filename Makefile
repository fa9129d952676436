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
include scripts/checks.mk
include tests/sim/sim.mk
-include model/model.mk

# Continuous integration
.PHONY: ci bench
ci:
	python3 scripts/ci_steps.py

# Benches of both levels on the RTL
bench:
	signoff run signoff/pqs_tile.toml --only lock,design,bench --out build/signoff/bench_tile
	signoff run signoff/pqs_top.toml --only lock,design,bench --out build/signoff/bench_top

# Layout pictures for the documents, scaled from the flow's own
.PHONY: pictures
pictures:
	mkdir -p doc/images
	convert $(BUILD)/pqs_top/pqs_top_placed.png -resize 900x doc/images/pqs_top_placed.png
	convert $(BUILD)/pqs_tile/pqs_tile_placed.png -resize 450x doc/images/pqs_tile_placed.png
