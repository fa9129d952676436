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
-include model/model.mk
