SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF := signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_OUT := build/signoff

include tb/tb.mk
include tb/unit/unit.mk
include tb/counters/counters.mk
include flow/flow.mk
include flow/views.mk
include checks/increment_proof.mk
include checks/four_state.mk
include checks/scan_shift.mk
include checks/timing.mk
include checks/power.mk
include checks/power_record.mk

.PHONY: help ci ci-function ci-mutants ci-placement ci-early lock gated-share gated-share-final signoff route-recheck

help:
	@echo "make ci           checks run on every landing (about 12 minutes)"
	@echo "make sim          every bench run on the RTL"
	@echo "make unit         partition unit bench"
	@echo "make counters     traffic counters past bit 23 at the top's ports (25 minutes, in make signoff)"
	@echo "make increment-proof   proof that the counters' incrementer adds one"
	@echo "make place-partition place-top   flow through placement"
	@echo "make gds-partition gds-top       flow to GDS"
	@echo "make views views-check       hand-off views in build/views, and the top's model against flat timing"
	@echo "make signoff      every level to GDS, the sign-off command and the own checks (hours)"
	@echo "make ir-maps power-record RUN=name   drop maps and the power and IR record, from make power and make ir"

lock:
	$(SIGNOFF) lock

# three groups side by side (5 + 4 + 6 threads), then the early sign-off
ci: increment-proof
	$(MAKE) -j3 --output-sync=target ci-mutants ci-function ci-placement
	$(MAKE) ci-early

ci-function: unit
	$(SIGNOFF) run signoff/pifo_partition.toml --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/ci_partition_function

ci-mutants:
	$(SIGNOFF) run signoff/pifo_top.toml --only lock,design,bench,mutants,coverage -j 5 --out $(SIGNOFF_OUT)/ci_top_function

ci-placement:
	$(MAKE) FLOW_THREADS=6 ci-flow synth-top

ci-early:
	$(SIGNOFF) run signoff/pifo_partition.toml --early $(FLOW_OUT)/pifo_partition/scan_chains.odb -j 6 --out $(SIGNOFF_OUT)/ci_partition_early
	$(SIGNOFF) run signoff/pifo_top.toml --early $(FLOW_OUT)/pifo_top/synth.v -j 6 --out $(SIGNOFF_OUT)/ci_top_early

# share of flops behind a clock gate, partitions counted behind their root gates
gated-share:
	openroad -python -no_splash -exit flow/gated_share.py $(FLOW_OUT)/pifo_top/placed.odb 92 \
	  $(FLOW_OUT)/pifo_partition/placed.odb

gated-share-final:
	openroad -python -no_splash -exit flow/gated_share.py $(FLOW_OUT)/pifo_top/final.odb 92 \
	  $(FLOW_OUT)/pifo_partition/final.odb

# every level from its sources to GDS, the sign-off command on each level and
# the checks that it does not make. The counter bench (one thread, about 25
# minutes) runs beside the partition's flow, the partition's sign-off beside the
# top's flow, and the top's beside the own checks but ir, which follows it:
# the top's sign-off peaks at 22 GB and ir at 26 GB, together more than the
# machine's 47 GB (runs/signoff_memory.rst). Every step runs even after a
# failure, its peak memory goes to memory.txt, and the summary names each one.
SIGNOFF_THREADS ?= 8
SIGNOFF_BESIDE_THREADS ?= 6
OWN_CHECKS_BESIDE := scan-shift four-state flat-timing clock-metrics design-metrics power gated-share-final
OWN_CHECKS_AFTER := ir
OWN_CHECKS := counters $(OWN_CHECKS_BESIDE) $(OWN_CHECKS_AFTER)

# the router's own check of each finished database, and the kit's deck on
# windows around its markers. A report, outside make signoff.
RECHECK_OUT := build/checks/route_recheck
RECHECK_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
RECHECK_TILE := 50

route-recheck:
	@mkdir -p $(RECHECK_OUT)
	@for level in pifo_partition pifo_top; do \
	  DATABASE=$(FLOW_OUT)/$$level/final.odb THREADS=4 TILE=$(RECHECK_TILE) REPORT=$(RECHECK_OUT)/$$level.rpt \
	    openroad -no_splash -exit checks/route_recheck.tcl > $(RECHECK_OUT)/$${level}_check.log 2>&1 || exit 1; \
	  test -f $(RECHECK_OUT)/$$level.rpt || { echo "$$level: no router report"; exit 1; }; \
	  echo "== $$level"; \
	  klayout -b -r checks/route_recheck.py -rd gds=$(FLOW_OUT)/$$level/final.gds -rd marker_report=$(RECHECK_OUT)/$$level.rpt \
	    -rd deck=$(RECHECK_DECK) -rd out=$(RECHECK_OUT)/$${level}_windows | tee $(RECHECK_OUT)/$$level.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@out=$(SIGNOFF_OUT); rm -f $$out/*.result $$out/memory.txt; \
	step() { name=$$1; shift; "$$@" & pid=$$!; \
	  python3 flow/memory_peak.py --pid $$pid --step $$name --out $$out/memory.txt & \
	  wait $$pid; }; \
	level_signoff() { \
	  $(SIGNOFF) run signoff/$$1.toml -j $$2 --record > $$out/$$1.log 2>&1; \
	  verdict=$$(grep '^SIGNOFF ' $$out/$$1.log | tail -1); \
	  echo "signoff $$1: $${verdict:-no verdict}" > $$out/$$1.result; }; \
	own_check() { \
	  if $(MAKE) $$1 > $$out/$$1.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$1: $$result" >> $$out/own_checks.result; }; \
	own_checks() { for check in "$$@"; do step $$check own_check $$check; done; }; \
	flow() { $(MAKE) $$1 > $$out/$$2 2>&1; }; \
	step counters own_check counters & \
	if step flow-partition flow gds-partition flow_partition.log; then partition=PASS; else partition=FAIL; fi; \
	step signoff-pifo_partition level_signoff pifo_partition $(SIGNOFF_BESIDE_THREADS) & \
	if step flow-top flow gds-top flow_top.log; then top=PASS; else top=FAIL; fi; \
	wait; \
	step signoff-pifo_top level_signoff pifo_top $(SIGNOFF_THREADS) & \
	own_checks $(OWN_CHECKS_BESIDE); \
	wait; \
	own_checks $(OWN_CHECKS_AFTER); \
	wait; \
	{ echo "flow to GDS, pifo_partition: $$partition"; echo "flow to GDS, pifo_top: $$top"; \
	  for level in pifo_partition pifo_top; do cat $$out/$$level.result 2>/dev/null || echo "signoff $$level: no result"; done; \
	  for check in $(OWN_CHECKS); do grep "^$$check: " $$out/own_checks.result 2>/dev/null || echo "$$check: no result"; done; \
	  } > $$out/summary.txt; \
	cat $$out/summary.txt $$out/memory.txt; \
	! grep -qv -e ': PASS$$' -e ': SIGNOFF PASS' $$out/summary.txt
