FLOW_HOME ?= /opt/orfs/flow
POWER_MAKEFILE := $(firstword $(MAKEFILE_LIST))
POWER_OUT := build/checks/power
POWER_THREADS ?= 4
POWER_PERIOD_NS ?= 1.1199
POWER_SEED ?= 1
POWER_TIMEOUT ?= 3600

POWER_TOP_NETLIST ?= build/flow/pifo_top/final.v
POWER_PARTITION_NETLIST ?= build/flow/pifo_partition/final.v
POWER_TOP_SPEF ?= build/flow/pifo_top/final.spef
POWER_PARTITION_SPEF ?= build/flow/pifo_partition/final.spef

IR_TOP_DB ?= build/flow/pifo_top/final.odb
IR_BUMPS ?= build/flow/pifo_top/bumps.tsv
IR_PARTITION_DB ?= build/flow/pifo_partition/final.odb
IR_TOP_SPEF ?= $(POWER_TOP_SPEF)
IR_PARTITION_SPEF ?= $(POWER_PARTITION_SPEF)
IR_PARTITION_VIEW ?= build/flow/pifo_partition/views/pifo_partition_ss.lib
IR_VIEW_COPY := $(POWER_OUT)/ir/pifo_partition_view.lib

# bench runs, the window markers that they print, and the activity of each
POWER_WORKLOADS := idle one_port workload
POWER_WINDOW_idle := idle
POWER_WINDOW_one_port := one_port
POWER_WINDOW_workload := sustained
POWER_ACTIVITY_idle ?= $(POWER_OUT)/idle/activity.tsv
POWER_ACTIVITY_one_port ?= $(POWER_OUT)/one_port/activity.tsv
POWER_ACTIVITY_workload ?= $(POWER_OUT)/workload/activity.tsv

# limits of the requirements, and macro power at full enable in mW
POWER_IDLE_RATIO := 0.15
POWER_ONE_PORT_RATIO := 0.40
POWER_MACRO_MW := fakeram7_64x256=2.0 fakeram7_2048x39=3.5
IR_SUPPLY_V := 0.63
IR_SCALE := 1.25
IR_TOP_LIMIT_PCT := 2.0
IR_PARTITION_LIMIT_PCT := 0.4

# SS Liberty of every threshold voltage, read where the kit keeps it
POWER_KIT := $(FLOW_HOME)/platforms/asap7
POWER_CELL_LIBERTY := $(foreach vt,LVT RVT SLVT,\
  $(POWER_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(POWER_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(POWER_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(POWER_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(POWER_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
POWER_MACRO_LIBERTY := $(POWER_OUT)/lib/fakeram7_64x256.lib $(POWER_OUT)/lib/fakeram7_2048x39.lib

POWER_BENCH := tb/models/fakeram7_2048x39.sv tb/models/fakeram7_64x256.sv tb/pifo_model.sv tb/pifo_tb.sv
POWER_CLOCK_GATE := tb/cells/ICGx1_ASAP7_75t_R.sv
POWER_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
POWER_VERILATOR := verilator --timing -j $(POWER_THREADS) --top-module pifo_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
  -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0"
POWER_RUN = +verilator+seed+$(POWER_SEED) +period_ns=$(POWER_PERIOD_NS)
POWER_OPENROAD := timeout $(POWER_TIMEOUT) openroad -no_init -no_splash -exit -threads 1
POWER_STA := timeout $(POWER_TIMEOUT) sta -no_init -no_splash -exit -threads 1
POWER_GATE := $(POWER_OUT)/gate
POWER_TABLES := $(foreach workload,$(POWER_WORKLOADS),$(POWER_ACTIVITY_$(workload)))

IR_LEVELS := pifo_top pifo_partition
IR_LOGS := $(foreach level,$(IR_LEVELS),$(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/ir/$(level)/$(workload)/ir.log))

.PHONY: power ir power-force

# inputs by content, so that a variable pointed at another file reruns what reads it
define power_checksum
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

power-force:

$(POWER_GATE)/netlists.hash: power-force
	$(call power_checksum,$(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST),$(POWER_CELL_LIBERTY))

$(POWER_OUT)/parasitics.hash: power-force
	$(call power_checksum,$(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF) $(POWER_TABLES),$(POWER_TABLES))

$(POWER_OUT)/ir/inputs.hash: power-force
	$(call power_checksum,$(IR_TOP_DB) $(IR_PARTITION_DB) $(IR_TOP_SPEF) $(IR_PARTITION_SPEF) $(IR_PARTITION_VIEW) $(IR_BUMPS))

# the fakeram views charge a placeholder energy on every clock edge, so the
# run-time copies drop their internal power and the macros count by duty instead
$(POWER_OUT)/lib/%.lib: $(POWER_KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/internal_power *\( *\)/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' $< > $@

# the view drives the partition's outputs by clock-to-output arcs, which
# OpenSTA's activity propagation never crosses, so their annotated activity and
# that of every top cell behind them went unused. The drop run reads a copy
# that keeps the same tables on combinational arcs.
$(IR_VIEW_COPY): $(IR_PARTITION_VIEW)
	@mkdir -p $(@D)
	sed 's/timing_type *: *rising_edge *;/timing_type : combinational;/' $< > $@

# window markers come from the rtl, and the netlist run must print the same
$(POWER_OUT)/rtl/pifo_tb: $(POWER_RTL) $(POWER_BENCH) $(POWER_CLOCK_GATE)
	@mkdir -p $(@D)
	$(POWER_VERILATOR) --binary -o pifo_tb --Mdir $(POWER_OUT)/rtl/obj $(POWER_CLOCK_GATE) \
	  $(POWER_RTL) $(POWER_BENCH) > $(POWER_OUT)/rtl/build.log 2>&1 || { tail -20 $(POWER_OUT)/rtl/build.log; exit 1; }
	cp $(POWER_OUT)/rtl/obj/pifo_tb $@

$(POWER_GATE)/cells.v: $(POWER_GATE)/netlists.hash checks/power_cells.py $(POWER_CLOCK_GATE)
	python3 checks/power_cells.py $(POWER_GATE) $(POWER_CLOCK_GATE) "$(POWER_CELL_LIBERTY)" \
	  $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)

$(POWER_GATE)/clock_tree.txt: $(POWER_GATE)/netlists.hash checks/power_clock_tree.py
	python3 checks/power_clock_tree.py $@ $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)

$(POWER_GATE)/simulation: $(POWER_GATE)/cells.v $(POWER_BENCH) checks/power_simulation.cpp
	rm -rf $(POWER_GATE)/obj
	$(POWER_VERILATOR) --cc --exe --build --trace-saif --trace-underscore -o simulation --Mdir $(POWER_GATE)/obj \
	  $(POWER_GATE)/cells.v $(POWER_GATE)/pifo_top.v $(POWER_GATE)/pifo_partition.v $(POWER_BENCH) \
	  checks/power_simulation.cpp > $(POWER_GATE)/build.log 2>&1 || { tail -20 $(POWER_GATE)/build.log; exit 1; }
	cp $(POWER_GATE)/obj/simulation $@

$(POWER_OUT)/%/activity.tsv: $(POWER_OUT)/rtl/pifo_tb $(POWER_GATE)/simulation checks/power_activity.py
	@mkdir -p $(@D)
	$(POWER_OUT)/rtl/pifo_tb +test=$* $(POWER_RUN) > $(@D)/rtl.log 2>&1 || true
	@grep -q '^BENCH PASS' $(@D)/rtl.log || { echo "$*: the rtl run failed"; exit 1; }
	@start=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_start_ns //p' $(@D)/rtl.log); \
	end=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_end_ns //p' $(@D)/rtl.log); \
	test -n "$$start" -a -n "$$end" || { echo "$*: no window markers"; exit 1; }; \
	echo "$*: netlist run, activity from $$start to $$end ns"; \
	timeout $(POWER_TIMEOUT) $(POWER_GATE)/simulation +test=$* $(POWER_RUN) +saif_file=$(@D)/activity.saif \
	  +saif_from_ns=$$start +saif_to_ns=$$end > $(@D)/gate.log 2>&1 || { tail -5 $(@D)/gate.log; exit 1; }; \
	python3 checks/power_activity.py $(@D)/activity.saif $$start $$end TOP/pifo_tb/dut $@

$(POWER_OUT)/power.log: $(POWER_TABLES) $(POWER_MACRO_LIBERTY) $(POWER_GATE)/clock_tree.txt $(POWER_OUT)/parasitics.hash checks/power.tcl
	@rm -f $@
	CELL_LIBERTY="$(POWER_CELL_LIBERTY)" MACRO_LIBERTY="$(POWER_MACRO_LIBERTY)" \
	  TOP_NETLIST=$(POWER_TOP_NETLIST) PARTITION_NETLIST=$(POWER_PARTITION_NETLIST) \
	  TOP_SPEF=$(POWER_TOP_SPEF) PARTITION_SPEF=$(POWER_PARTITION_SPEF) CLOCK_TREE=$(POWER_GATE)/clock_tree.txt OUT_DIR=$(POWER_OUT) \
	  WORKLOADS="$(foreach workload,$(POWER_WORKLOADS),$(workload) $(POWER_ACTIVITY_$(workload)))" \
	  $(POWER_STA) checks/power.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(POWER_OUT)/power_report.txt: $(POWER_OUT)/power.log checks/power_report.py
	@rm -f $@
	python3 checks/power_report.py --out $(POWER_OUT) --idle-ratio $(POWER_IDLE_RATIO) \
	  --one-port-ratio $(POWER_ONE_PORT_RATIO) --macro-mw $(POWER_MACRO_MW) \
	  $(foreach workload,$(POWER_WORKLOADS),--workload $(workload):$(POWER_WINDOW_$(workload)):$(POWER_ACTIVITY_$(workload))) \
	  > /dev/null || true
	@test -s $@

# the simulations run side by side, one thread each
power:
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) $(POWER_GATE)/simulation $(POWER_OUT)/rtl/pifo_tb \
	  || { echo "CHECK power FAIL the netlist simulation could not be built"; exit 1; }
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) -j 3 $(POWER_TABLES) \
	  || { echo "CHECK power FAIL a workload run did not complete"; exit 1; }
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) $(POWER_OUT)/power_report.txt \
	  || { echo "CHECK power FAIL power analysis did not complete"; exit 1; }
	@cat $(POWER_OUT)/power_report.txt
	@tail -1 $(POWER_OUT)/power_report.txt | grep -q '^CHECK power PASS$$'

$(POWER_OUT)/ir/pifo_top/%/ir.log: $(POWER_OUT)/power_report.txt $(POWER_OUT)/ir/inputs.hash $(IR_VIEW_COPY) checks/ir.tcl
	@rm -f $@
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) LIBERTY="$(POWER_CELL_LIBERTY) $(POWER_MACRO_LIBERTY) $(IR_VIEW_COPY)" DB=$(IR_TOP_DB) SPEF=$(IR_TOP_SPEF) \
	  ACTIVITY=$(POWER_ACTIVITY_$*) SCOPE= \
	  INSTANCE_POWER=$(POWER_OUT)/$*/ir_pifo_top.tsv FEED=bumps BUMPS=$(IR_BUMPS) SUPPLY_V=$(IR_SUPPLY_V) OUT=$(@D) \
	  $(POWER_OPENROAD) checks/ir.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(POWER_OUT)/ir/pifo_partition/%/ir.log: $(POWER_OUT)/power_report.txt $(POWER_OUT)/ir/inputs.hash checks/ir.tcl
	@rm -f $@
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) LIBERTY="$(POWER_CELL_LIBERTY) $(POWER_MACRO_LIBERTY)" DB=$(IR_PARTITION_DB) SPEF=$(IR_PARTITION_SPEF) \
	  ACTIVITY=$(POWER_ACTIVITY_$*) SCOPE="$$(cat $(POWER_OUT)/$*/ir_pifo_partition.scope)" \
	  INSTANCE_POWER=$(POWER_OUT)/$*/ir_pifo_partition.tsv FEED=pins SUPPLY_V=$(IR_SUPPLY_V) OUT=$(@D) \
	  $(POWER_OPENROAD) checks/ir.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# one level and workload per session, four at a time
ir:
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) $(POWER_OUT)/power_report.txt \
	  || { echo "CHECK ir FAIL no power figures to feed the grid"; exit 1; }
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) -k -j $(POWER_THREADS) $(IR_LOGS) || true
	@python3 checks/ir_report.py --out $(POWER_OUT) --workloads $(POWER_WORKLOADS) --supply $(IR_SUPPLY_V) \
	  --scale $(IR_SCALE) --level pifo_top:$(IR_TOP_LIMIT_PCT) --level pifo_partition:$(IR_PARTITION_LIMIT_PCT)
