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
-include model/model.mk

# Continuous integration
.PHONY: ci bench
ci:
	python3 scripts/ci_steps.py

# Benches of both levels on the RTL
bench:
	signoff run signoff/pqs_tile.toml --only lock,design,bench --out build/signoff/bench_tile
	signoff run signoff/pqs_top.toml --only lock,design,bench --out build/signoff/bench_top
