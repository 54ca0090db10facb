SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF := signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_OUT := build/signoff

include tb/tb.mk
include tb/unit/unit.mk
include flow/flow.mk

.PHONY: help ci ci-function ci-mutants ci-placement ci-early lock gated-share

help:
	@echo "make ci           checks run on every landing (about 20 minutes)"
	@echo "make sim          every bench run on the RTL"
	@echo "make unit         partition unit bench"
	@echo "make place-partition place-top   flow through placement"

lock:
	$(SIGNOFF) lock

# the three groups run side by side: 5 + 4 + 6 threads
ci:
	$(MAKE) -j3 --output-sync=target ci-mutants ci-function ci-placement
	$(MAKE) ci-early

ci-function: unit
	$(SIGNOFF) run signoff/pifo_partition.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/ci_partition_function

ci-mutants:
	$(SIGNOFF) run signoff/pifo_top.toml --only lock,design,bench,mutants -j 5 --out $(SIGNOFF_OUT)/ci_top_function

ci-placement:
	$(MAKE) FLOW_THREADS=6 ci-flow synth-top

ci-early:
	$(SIGNOFF) run signoff/pifo_partition.toml --early $(FLOW_OUT)/pifo_partition/scan_chains.odb -j 6 --out $(SIGNOFF_OUT)/ci_partition_early
	$(SIGNOFF) run signoff/pifo_top.toml --early $(FLOW_OUT)/pifo_top/synth.v -j 6 --out $(SIGNOFF_OUT)/ci_top_early

# share of flops behind a clock gate, partitions counted behind their root gates
gated-share:
	openroad -python -no_splash -exit flow/gated_share.py $(FLOW_OUT)/pifo_top/placed.odb 92 \
	  $(FLOW_OUT)/pifo_partition/placed.odb
