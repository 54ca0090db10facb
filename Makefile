SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := pifo_partition pifo_top
SIGNOFF := signoff

include tb/tb.mk
include tb/unit/unit.mk
include flow/flow.mk

.PHONY: help ci ci-signoff ci-early lock signoff

help:
	@echo "make ci        checks run on every landing"
	@echo "make sim       every bench run on the RTL"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

lock:
	$(SIGNOFF) lock

ci-signoff:
	$(SIGNOFF) run signoff/pifo_partition.toml --only lock,design,bench --out build/signoff/ci_partition
	$(SIGNOFF) run signoff/pifo_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top

ci: ci-signoff ci-flow ci-early
