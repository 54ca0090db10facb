FLOW_DIR := flow
FLOW_OUT := build/flow
FLOW_THREADS := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(FLOW_THREADS)
YOSYS := yosys -q

export FLOW_DIR FLOW_THREADS PLATFORM_DIR

FLOW_RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODES := func shift capture

# libraries, SS for mapping and placement, FF and TT for the partition views
FLOW_LIB := $(FLOW_OUT)/lib
VT_TAGS := L R
corner_liberty = $(foreach vt,$(VT_TAGS),\
  $(foreach group,AO_%_$(1)_nldm_211120 INVBUF_%_$(1)_nldm_220122 OA_%_$(1)_nldm_211120 SIMPLE_%_$(1)_nldm_211120 SEQ_%_$(1)_nldm_220123,\
    $(FLOW_LIB)/asap7sc7p5t_$(subst %,$(vt)VT,$(group)).lib))
SS_LIBERTY := $(call corner_liberty,SS)
# SLVT serves only the top's last repairs, by swaps that keep every footprint
flavour_liberty = $(foreach group,AO_%_$(2)_nldm_211120 INVBUF_%_$(2)_nldm_220122 OA_%_$(2)_nldm_211120 SIMPLE_%_$(2)_nldm_211120 SEQ_%_$(2)_nldm_220123,\
  $(FLOW_LIB)/asap7sc7p5t_$(subst %,$(1)VT,$(group)).lib)
SL_SS_LIBERTY := $(call flavour_liberty,SL,SS)
SL_FF_LIBERTY := $(call flavour_liberty,SL,FF)
FF_LIBERTY := $(call corner_liberty,FF)
TT_LIBERTY := $(call corner_liberty,TT)
DFF_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ram_lef = $(PLATFORM_DIR)/lef/$(1).lef
ram_lib = $(PLATFORM_DIR)/lib/NLDM/$(1).lib

# no scan twin, or kept out of mapping and repair
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*

export DFF_LIBERTY DONT_USE
export MAP_LIBERTY := $(SS_LIBERTY)
export TIEHI := TIEHIx1_ASAP7_75t_L H
export TIELO := TIELOx1_ASAP7_75t_L L
export PORT_BUFFER := BUFx2_ASAP7_75t_L A Y
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD := 3.898
export CLOCK_PERIOD := 1120
export TAP_CELL := TAPCELL_ASAP7_75t_L
export PLACE_DENSITY := 0.60

PARTITION_OUT := $(FLOW_OUT)/pifo_partition
TOP_OUT := $(FLOW_OUT)/pifo_top
ABSTRACT_LEF := $(PARTITION_OUT)/views/pifo_partition.lef
ABSTRACT_LIB := $(PARTITION_OUT)/views/pifo_partition_ss.lib
PARTITION_VIEWS := $(ABSTRACT_LEF) $(foreach corner,ss ff tt,$(PARTITION_OUT)/views/pifo_partition_$(corner).lib)

pifo_partition_FLATTEN := 1
# drop keep after mapping and purge the bits that drive nothing
pifo_partition_PURGE_DEAD := 1
pifo_partition_BLACKBOXES :=
pifo_partition_MACRO_LEFS := $(call ram_lef,fakeram7_64x256)
pifo_partition_RAM_LIBS := $(call ram_lib,fakeram7_64x256)
pifo_partition_MACRO_LIBS := $(pifo_partition_RAM_LIBS)
pifo_partition_SIGNAL_LAYERS := M2-M6
pifo_partition_CLOCK_LAYERS := M4-M6
pifo_partition_IMAGE_HEIGHT := 1200

pifo_partition_CLOCK_FILES := $(FLOW_DIR)/clone_gates.tcl
pifo_top_CLOCK_FILES := $(FLOW_DIR)/clone_gates.tcl $(FLOW_DIR)/clock_trunk.tcl $(FLOW_DIR)/clock_tree.tcl \
  $(FLOW_DIR)/clock_columns.tcl
# axi_clk registers ahead of core_clk's (ps), against the 0 to 100 ps window at the pins
pifo_top_AXI_CLOCK_OFFSET := 50
pifo_top_FLATTEN := 0
pifo_top_PURGE_DEAD := 1
pifo_top_BLACKBOXES := pifo_partition
pifo_top_MACRO_LEFS := $(call ram_lef,fakeram7_2048x39) $(ABSTRACT_LEF)
pifo_top_RAM_LIBS := $(call ram_lib,fakeram7_2048x39) $(call ram_lib,fakeram7_64x256)
pifo_top_MACRO_LIBS := $(pifo_top_RAM_LIBS) $(ABSTRACT_LIB)
pifo_top_SIGNAL_LAYERS := M2-M7
pifo_top_CLOCK_LAYERS := M4-M7

# scan_en reaches every scan flop of the top and, through the partitions' pins,
# theirs. The shift constraints give it 5,000 ps of the 10 ns period after its
# pin, and five functional cycles less its functional input delay (560 ps) come
# to the same, so repair builds its fan-out tree to that budget instead of a
# chain of buffers. The partition's own tree meets its shift budget as it is.
# Both multipliers count cycles of the capturing clock: with the default
# (launching clock) for hold, the axi_clk flops' hold check moved to 4.48 ns.
pifo_top_SCAN_EN_CYCLES := 5
pifo_top_ROUTING_ADJUSTMENT := M2-M7 0.25
pifo_top_IMAGE_HEIGHT := 400

# The strips north of the partitions hold no rows, and a 146 um scan net laid
# on M2 across one read 409 ps of slew against 320. Global routing closes M2
# and M3 there. Legalisation after repair may move a cell up to half a
# partition (68 x 46 um), since a long-wire buffer placed over one has its
# nearest rows beyond it.
pifo_top_STRIP_LAYERS := M2 M3
pifo_top_STRIP_MASTER := pifo_partition
pifo_top_LEGALISE_ARGS := -max_displacement {70 50}

# clock tree, routing and stream-out
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
export TRUNK_BUFFER := BUFx24_ASAP7_75t_L
# The top's clock is the trunk with delayed taps (flow/clock_trunk.tcl) unless
# TOP_CLOCK=tree, the spine and balanced tree of flow/clock_tree.tcl, which
# missed the trunk's skew and insertion at global route
# (runs/top_clock_spine.rst). The tree's settings: stages of at most this
# length, the tap sizes that trim it, and the stages that the control
# region's branch takes beyond the slices', since its own tree below the tap
# is shallower than theirs.
TOP_CLOCK ?= trunk
export TOP_CLOCK
export TREE_STAGE_UM := 80
export TREE_CONTROL_EXTRA := $(if $(filter columns,$(TOP_CLOCK)),0,2)
export TAP_BUFFERS := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# TOP_CLOCK=columns keeps the spine and tree to the taps and builds below each
# tap a binary tree of its own, of one depth in every region, so the control
# region's path takes no extra stages (flow/clock_columns.tcl,
# runs/top_clock_columns.rst). A leaf drives its share of the region's
# sinks, within so many um of its centre where the depth allows. Leaves,
# register-group gates and the buffers of registers on no gate are then sized
# from these lists to one arrival, within a register clock slew at SS (ps).
export COLUMN_LEVELS := 5
export COLUMN_LEAF_REACH := 20
export COLUMN_LEAF_BUFFER := BUFx8_ASAP7_75t_L
export COLUMN_LEAF_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export COLUMN_GATES := ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
export COLUMN_GROUP_BUFFERS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export COLUMN_GATE_SLEW := 60
pifo_top_CLOCK_SETTINGS := $(TOP_CLOCK) $(if $(filter tree columns,$(TOP_CLOCK)),$(TREE_STAGE_UM) $(TREE_CONTROL_EXTRA) $(TAP_BUFFERS)) \
  $(if $(filter columns,$(TOP_CLOCK)),$(COLUMN_LEVELS) $(COLUMN_LEAF_REACH) $(COLUMN_LEAF_BUFFER) $(COLUMN_LEAF_BUFFERS) $(COLUMN_GATES) $(COLUMN_GROUP_BUFFERS) $(COLUMN_GATE_SLEW)) \
  $(pifo_top_ROUTING_ADJUSTMENT)
export HOLD_MARGIN := 12
export SETUP_REPAIR_TNS := 0
export MACRO_CLOCK_GATE := ICGx8DC
export DROUTE_END_ITER := 30
# V1 spacing for the detailed router (flow/cut_spacing.tcl); the kit's LEF gives 0.018
export ROUTE_V1_SPACING := 0.027
export FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

pifo_partition_FAST_MACRO_LIBS := $(pifo_partition_RAM_LIBS)
pifo_partition_ROUTING_ADJUSTMENT := M2-M6 0.25
pifo_partition_GDS := $(CELL_GDS)

# sign-off extracts again and times each corner alone, so the last repair keeps
# margins: slew for the flops that drive a whole entry, hold for flat timing
pifo_partition_ECO_MARGINS := ECO_SLEW_MARGIN=5 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10

# at the top, the eco stage repairs by threshold-voltage swaps (flow/vt_repair.tcl:
# setup misses faster up to SLVT, hold misses slower, slew drivers faster, each
# checked against the other corner), which keep the routing. With TOP_ECO=buffers
# the buffer ECO of eco.tcl follows, and every net is then routed again from its
# guides, because an ECO that kept the other wires ended with 720 M1 and M2
# spacing violations (runs/top_buffer_eco.rst). Release 1.0 was built without it
# and missed hold at SS by 7.7 ps behind scan_in[65], which no swap could mend,
# so the buffer ECO is the default; TOP_ECO=swaps builds as release 1.0 did.
TOP_ECO ?= buffers
pifo_top_ECO_BUFFERS := $(if $(filter buffers,$(TOP_ECO)),,none)
pifo_top_ECO_MARGINS := $(if $(filter buffers,$(TOP_ECO)),ECO_SLEW_MARGIN=15 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_REROUTE=all)
# The reroute of every net moves hold by more than the ECO's margin: a port
# net's detour of 11.8 fF went to 6.4 fF, and a new hold buffer's slew, timed
# without wires, added 5.6 ps of hold time at its flop, so two endpoints that
# the ECO left at +23.9 and +5 ps ended at -2.8 and -2.0 ps. A second pass
# times the rerouted database on its own extraction and routes again only
# the nets that it changes. Its hold margin covers the 2.5 ps by which
# sign-off read that port path below the flow's own timing.
pifo_top_ECO_SECOND := $(if $(filter buffers,$(TOP_ECO)),ECO_SLEW_MARGIN=15 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10)
pifo_top_VT_REPAIR := VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3 VT_FAST_FLAVOURS="R L SL"
pifo_top_SWAP_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
pifo_top_SWAP_SLOW := $(SL_SS_LIBERTY)
pifo_top_SWAP_FAST := $(SL_FF_LIBERTY)
pifo_top_SWAP_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# the filler placer fills beside each flavour with that flavour's fillers
pifo_top_SWAP_FILL := FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# global-route repair at the top: its last legalisation and reroute, and then
# detailed routing, cost the port input paths 20 to 40 ps of hold (at least
# +12.0 ps at repair and -7.7 ps on the final extraction; with the top's trunk,
# a scan input reached -12.8 ps in sign-off after a repair 25 ps above the
# specified uncertainty), and a 150 um data net
# read 302.3 ps of slew at global route and 442.8 ps routed (limit 320), so
# hold repair there counts a larger uncertainty at the registers whose worst
# hold path starts at an input port, and design repair a slew margin (percent).
# Hold repair there takes 20 ps of margin: paths between the control region and
# slice 0 missed by 5.3 ps at FF in sign-off after a repair at 12, because the
# regions' delay chains, balanced at SS, part by 87 ps at FF. The port
# registers keep their 52 ps in all (32 over the 20, as 40 over 12 before)
pifo_top_GR_REPAIR := GR_SLEW_MARGIN=15 PORT_HOLD_MARGIN=32 GR_HOLD_MARGIN=20

pifo_top_FAST_MACRO_LIBS := $(pifo_top_RAM_LIBS) $(PARTITION_OUT)/views/pifo_partition_ff.lib
pifo_top_GDS := $(CELL_GDS) $(pifo_top_SWAP_GDS) $(PARTITION_OUT)/final.gds

# the checksum file is rewritten only when the inputs or settings change, so a
# stage reruns on new content and not on new dates
define checksum
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth-partition floorplan-partition place-partition abstract-partition \
        synth-top floorplan-top place-top ci-flow flow-clean \
        route-partition gds-partition route-top gds-top
FORCE:

$(FLOW_LIB)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# OpenSTA reads the condition on the clock gates' falling-only arc as disabling
# the default arc, so a gate held open by test_mode passes no rising edge and its
# registers go untimed in the test modes. The copy drops that condition.
$(FLOW_LIB)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '!(previous ~ /combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/) { print } { previous = $$0 }' $< > $@

# stages of one level
define level_rules
$(1)_ENV = DESIGN=$(1) LEVEL_DIR=$(FLOW_OUT)/$(1) \
  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" \
  LIBERTY="$(SS_LIBERTY) $($(1)_MACRO_LIBS)" \
  SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) \
  SETTINGS=$(FLOW_DIR)/$(1).toml

$(FLOW_OUT)/$(1)/synth.hash: FORCE | $(SS_LIBERTY)
	$$(call checksum,$(FLOW_RTL) $(FLOW_DIR)/synth.tcl $($(1)_RAM_LIBS),$($(1)_FLATTEN) $($(1)_PURGE_DEAD) $($(1)_BLACKBOXES) $(DONT_USE) $(SS_LIBERTY))

$(FLOW_OUT)/$(1)/synth.v: $(FLOW_OUT)/$(1)/synth.hash
	@echo "$(1): synthesis"
	@DESIGN=$(1) LEVEL_DIR=$(FLOW_OUT)/$(1) FLATTEN=$($(1)_FLATTEN) PURGE_DEAD=$($(1)_PURGE_DEAD) BLACKBOXES="$($(1)_BLACKBOXES)" \
	  RTL_FILES="$(FLOW_RTL)" MACRO_LIBERTY="$($(1)_RAM_LIBS)" \
	  $(YOSYS) -l $(FLOW_OUT)/$(1)/synth.log -c $(FLOW_DIR)/synth.tcl
	@grep -E "Number of cells|Chip area" $(FLOW_OUT)/$(1)/synth_stat.txt | tail -2

$(FLOW_OUT)/$(1)/scan.hash: FORCE $(FLOW_OUT)/$(1)/synth.v
	$$(call checksum,$(FLOW_OUT)/$(1)/synth.v $(FLOW_DIR)/scan.py $($(1)_MACRO_LEFS))

$(FLOW_OUT)/$(1)/scan.odb: $(FLOW_OUT)/$(1)/scan.hash
	@echo "$(1): scan"
	@$$($(1)_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/scan.py > $(FLOW_OUT)/$(1)/scan.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/scan.log; exit 1; }
	@tail -1 $(FLOW_OUT)/$(1)/scan.log

$(FLOW_OUT)/$(1)/floorplan.hash: FORCE $(FLOW_OUT)/$(1)/scan.odb
	$$(call checksum,$(FLOW_OUT)/$(1)/scan.odb $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/$(1).toml)

$(FLOW_OUT)/$(1)/floorplan.odb: $(FLOW_OUT)/$(1)/floorplan.hash
	@echo "$(1): floorplan"
	@$$($(1)_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/floorplan.py > $(FLOW_OUT)/$(1)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/floorplan.log; exit 1; }

$(FLOW_OUT)/$(1)/pdn.hash: FORCE $(FLOW_OUT)/$(1)/floorplan.odb
	$$(call checksum,$(FLOW_OUT)/$(1)/floorplan.odb $(FLOW_DIR)/pdn_$(2).tcl)

$(FLOW_OUT)/$(1)/pdn.odb: $(FLOW_OUT)/$(1)/pdn.hash
	@echo "$(1): power grid"
	@$$($(1)_ENV) $(OPENROAD) -log $(FLOW_OUT)/$(1)/pdn.log $(FLOW_DIR)/pdn_$(2).tcl

# the test controls stay free of case analysis in the flow, so that their
# fan-out trees are buffered and shift paths get hold repair. Neither is timed
# for setup at the functional period: test_mode is constant in every mode, and
# scan_en changes only in shift, whose constraints time it as data at 10 ns. A
# level that sets SCAN_EN_CYCLES has scan_en timed over that many functional
# cycles instead, so that repair works to its shift budget.
$(FLOW_OUT)/$(1)/free.sdc: $(FLOW_DIR)/constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	grep -v '^set_case_analysis' $$< > $$@

$(FLOW_OUT)/$(1)/flow.sdc: $(FLOW_OUT)/$(1)/free.sdc $(FLOW_DIR)/flow.mk
	cp $$< $$@
	echo 'set_false_path -from [get_ports test_mode]' >> $$@
$(if $($(1)_SCAN_EN_CYCLES),	echo 'set_multicycle_path -setup -end $($(1)_SCAN_EN_CYCLES) -from [get_ports scan_en]' >> $$@
	echo 'set_multicycle_path -hold -end $(shell echo $$(($($(1)_SCAN_EN_CYCLES) - 1))) -from [get_ports scan_en]' >> $$@,	echo 'set_false_path -setup -from [get_ports scan_en]' >> $$@)

$(FLOW_OUT)/$(1)/global_place.hash: FORCE $(FLOW_OUT)/$(1)/pdn.odb $(FLOW_OUT)/$(1)/flow.sdc
	$$(call checksum,$(FLOW_OUT)/$(1)/pdn.odb $(FLOW_DIR)/global_place.tcl $(FLOW_OUT)/$(1)/flow.sdc,$(PLACE_DENSITY))

$(FLOW_OUT)/$(1)/global_place.odb: $(FLOW_OUT)/$(1)/global_place.hash
	@echo "$(1): global placement"
	@$$($(1)_ENV) SDC=$(FLOW_OUT)/$(1)/flow.sdc \
	  $(OPENROAD) -log $(FLOW_OUT)/$(1)/global_place.log $(FLOW_DIR)/global_place.tcl

$(FLOW_OUT)/$(1)/scan_chains.hash: FORCE $(FLOW_OUT)/$(1)/global_place.odb
	$$(call checksum,$(FLOW_OUT)/$(1)/global_place.odb $(FLOW_DIR)/stitch.py $(FLOW_DIR)/$(1).toml)

$(FLOW_OUT)/$(1)/scan_chains.odb: $(FLOW_OUT)/$(1)/scan_chains.hash
	@echo "$(1): scan chains"
	@$$($(1)_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/stitch.py > $(FLOW_OUT)/$(1)/stitch.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/stitch.log; exit 1; }

$(FLOW_OUT)/$(1)/placed.hash: FORCE $(FLOW_OUT)/$(1)/scan_chains.odb
	$$(call checksum,$(FLOW_OUT)/$(1)/scan_chains.odb $(FLOW_DIR)/place.tcl $(FLOW_OUT)/$(1)/flow.sdc)

$(FLOW_OUT)/$(1)/placed.odb: $(FLOW_OUT)/$(1)/placed.hash
	@echo "$(1): placement"
	@$$($(1)_ENV) SDC=$(FLOW_OUT)/$(1)/flow.sdc \
	  $(OPENROAD) -log $(FLOW_OUT)/$(1)/place.log $(FLOW_DIR)/place.tcl

$(FLOW_OUT)/$(1)/timing_%.rpt: $(FLOW_OUT)/$(1)/placed.odb $(FLOW_DIR)/report.tcl $(FLOW_DIR)/constraints/$(1)_%.sdc
	@$$($(1)_ENV) MODE=$$* SDC=$(FLOW_DIR)/constraints/$(1)_$$*.sdc \
	  $(OPENROAD) $(FLOW_DIR)/report.tcl > $$@.tmp 2>&1
	@mv $$@.tmp $$@
	@grep '^summary' $$@

$(FLOW_OUT)/$(1)/placed.png: $(FLOW_OUT)/$(1)/placed.odb $(FLOW_DIR)/image.tcl $(FLOW_DIR)/image.py
	@echo "$(1): layout picture"
	@$$($(1)_ENV) $(OPENROAD) -log $(FLOW_OUT)/$(1)/image.log $(FLOW_DIR)/image.tcl > /dev/null
	@$$($(1)_ENV) klayout -zz -r $(FLOW_DIR)/image.py -rd layout=$(FLOW_OUT)/$(1)/placed.def -rd image=$$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" -rd width=1600 -rd height=$($(1)_IMAGE_HEIGHT) >> $(FLOW_OUT)/$(1)/image.log 2>&1
	@test -s $$@

# picture of the finished layout, from the final DEF
$(FLOW_OUT)/$(1)/final.png: $(FLOW_OUT)/$(1)/final.def $(FLOW_DIR)/image.py
	@echo "$(1): final layout picture"
	@$$($(1)_ENV) klayout -zz -r $(FLOW_DIR)/image.py -rd layout=$(FLOW_OUT)/$(1)/final.def -rd image=$$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $($(1)_MACRO_LEFS)" -rd width=1600 -rd height=$($(1)_IMAGE_HEIGHT) > $(FLOW_OUT)/$(1)/final_image.log 2>&1
	@test -s $$@

$(FLOW_OUT)/$(1)/floorplan_check.txt: $(FLOW_OUT)/$(1)/placed.odb $(FLOW_DIR)/check_floorplan.py $(FLOW_DIR)/$(1).toml
	@$$($(1)_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/check_floorplan.py $(FLOW_OUT)/$(1)/placed.odb 2>&1 \
	  | grep -v '^swig/python' > $$@.tmp; grep '^FAIL\|^floorplan' $$@.tmp; grep -q '^floorplan check: 0 failures' $$@.tmp
	@mv $$@.tmp $$@

$(1)_REPORTS := $(foreach mode,$(MODES),$(FLOW_OUT)/$(1)/timing_$(mode).rpt) \
  $(FLOW_OUT)/$(1)/placed.png $(FLOW_OUT)/$(1)/floorplan_check.txt
endef

$(eval $(call level_rules,pifo_partition,partition))
$(eval $(call level_rules,pifo_top,top))

# partition views for the top, one corner per session, from the constraints
# with the test controls free, so that the scan ports keep their arcs
$(PARTITION_OUT)/views.hash: FORCE $(PARTITION_OUT)/final.odb | $(FF_LIBERTY) $(TT_LIBERTY)
	$(call checksum,$(PARTITION_OUT)/final.odb $(PARTITION_OUT)/final.spef $(FLOW_DIR)/abstract.tcl $(PARTITION_OUT)/free.sdc)

$(PARTITION_VIEWS) &: $(PARTITION_OUT)/views.hash
	@mkdir -p $(PARTITION_OUT)/views
	@echo "pifo_partition: views"
	@for corner in ss ff tt; do \
	  case $$corner in ss) liberty="$(SS_LIBERTY)";; ff) liberty="$(FF_LIBERTY)";; tt) liberty="$(TT_LIBERTY)";; esac; \
	  $(pifo_partition_ENV) LIBERTY="$$liberty $(pifo_partition_RAM_LIBS)" CORNER=$$corner \
	    SDC=$(PARTITION_OUT)/free.sdc \
	    $(OPENROAD) -log $(PARTITION_OUT)/views_$$corner.log $(FLOW_DIR)/abstract.tcl > /dev/null || exit 1; \
	done

# The test inputs: constant in every sign-off mode but scan_en in shift, so no
# register is a port register by them, whatever the flow's constraints do with
# them. The stages that find port registers from the paths of the inputs leave
# these out.
TEST_INPUTS := test_mode scan_en

# stages after placement
define backend_rules
$(1)_BACKEND_ENV = $$($(1)_ENV) SDC=$(FLOW_OUT)/$(1)/flow.sdc TEST_INPUTS="$(TEST_INPUTS)" \
  SLOW_LIBERTY="$(SS_LIBERTY) $($(1)_MACRO_LIBS)" FAST_LIBERTY="$(FF_LIBERTY) $($(1)_FAST_MACRO_LIBS)" \
  ROUTING_ADJUSTMENT="$($(1)_ROUTING_ADJUSTMENT)" STRIP_LAYERS="$($(1)_STRIP_LAYERS)" STRIP_MASTER=$($(1)_STRIP_MASTER) \
  LEGALISE_ARGS="$($(1)_LEGALISE_ARGS)" GR_SLEW_MARGIN=0 PORT_HOLD_MARGIN=0 GR_HOLD_MARGIN=$(HOLD_MARGIN) $($(1)_GR_REPAIR)
# the eco and finish stages also time the flavours that swaps may bring in
$(1)_LATE_ENV = $$($(1)_BACKEND_ENV) \
  SLOW_LIBERTY="$(SS_LIBERTY) $($(1)_MACRO_LIBS) $($(1)_SWAP_SLOW)" \
  FAST_LIBERTY="$(FF_LIBERTY) $($(1)_FAST_MACRO_LIBS) $($(1)_SWAP_FAST)"
$(1)_SWAP_FILES = $(if $($(1)_VT_REPAIR),$(FLOW_DIR)/vt_repair.tcl $(FLOW_DIR)/delay_fit.py $($(1)_SWAP_LEF) $($(1)_SWAP_SLOW) $($(1)_SWAP_FAST))
$(1)_CORNER_FILES = $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/clock_report.tcl $(FLOW_OUT)/$(1)/flow.sdc \
  $($(1)_MACRO_LIBS) $($(1)_FAST_MACRO_LIBS)

$(FLOW_OUT)/$(1)/cts.hash: FORCE $(FLOW_OUT)/$(1)/placed.odb | $(FF_LIBERTY)
	$$(call checksum,$(FLOW_OUT)/$(1)/placed.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/restitch.tcl $(FLOW_DIR)/clock_$(1).tcl $($(1)_CLOCK_FILES) $$($(1)_CORNER_FILES),$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CLOCK_DELAY_BUFFER) $(TRUNK_BUFFER) $($(1)_CLOCK_SETTINGS) $(MACRO_CLOCK_GATE) $(HOLD_MARGIN) $(SETUP_REPAIR_TNS) $($(1)_AXI_CLOCK_OFFSET) $(TEST_INPUTS))

$(FLOW_OUT)/$(1)/cts.odb: $(FLOW_OUT)/$(1)/cts.hash
	@echo "$(1): clock tree"
	@$$($(1)_BACKEND_ENV) AXI_CLOCK_OFFSET=$($(1)_AXI_CLOCK_OFFSET) $(OPENROAD) $(FLOW_DIR)/cts.tcl > $(FLOW_OUT)/$(1)/cts.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/cts.log; exit 1; }
	@grep -E '^(summary|clock|macro clock)' $(FLOW_OUT)/$(1)/cts.log

$(FLOW_OUT)/$(1)/global_route.hash: FORCE $(FLOW_OUT)/$(1)/cts.odb
	$$(call checksum,$(FLOW_OUT)/$(1)/cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/strip_layers.tcl $$($(1)_CORNER_FILES),$($(1)_ROUTING_ADJUSTMENT) $($(1)_STRIP_LAYERS) $($(1)_LEGALISE_ARGS) $(HOLD_MARGIN) $(SETUP_REPAIR_TNS) $($(1)_GR_REPAIR) $(TEST_INPUTS))

$(FLOW_OUT)/$(1)/global_route.odb: $(FLOW_OUT)/$(1)/global_route.hash
	@echo "$(1): global route"
	@$$($(1)_BACKEND_ENV) $(OPENROAD) $(FLOW_DIR)/global_route.tcl > $(FLOW_OUT)/$(1)/global_route.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/global_route.log; exit 1; }
	@grep -E '^(summary|clock)|Total +[0-9]' $(FLOW_OUT)/$(1)/global_route.log

$(FLOW_OUT)/$(1)/routed.hash: FORCE $(FLOW_OUT)/$(1)/global_route.odb
	$$(call checksum,$(FLOW_OUT)/$(1)/global_route.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/cut_spacing.tcl,$(DROUTE_END_ITER) $(ROUTE_V1_SPACING))

$(FLOW_OUT)/$(1)/routed.odb: $(FLOW_OUT)/$(1)/routed.hash
	@echo "$(1): detailed route"
	@$$($(1)_BACKEND_ENV) $(OPENROAD) $(FLOW_DIR)/detail_route.tcl > $(FLOW_OUT)/$(1)/detail_route.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/detail_route.log; exit 1; }
	@grep -E 'DRT-0199|Number of violations' $(FLOW_OUT)/$(1)/detail_route.log | tail -2

# last repairs on the routed database, timed on its own extraction
$(FLOW_OUT)/$(1)/eco.hash: FORCE $(FLOW_OUT)/$(1)/routed.odb | $($(1)_SWAP_SLOW) $($(1)_SWAP_FAST)
	$$(call checksum,$(FLOW_OUT)/$(1)/routed.odb $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/cut_spacing.tcl $(FLOW_DIR)/strip_layers.tcl $$($(1)_CORNER_FILES) $$($(1)_SWAP_FILES),$($(1)_ECO_MARGINS) $($(1)_STRIP_LAYERS) $($(1)_LEGALISE_ARGS) $(DROUTE_END_ITER) $(ROUTE_V1_SPACING) $($(1)_VT_REPAIR) $($(1)_ECO_BUFFERS) $($(1)_ECO_SECOND))

$(FLOW_OUT)/$(1)/eco.odb: $(FLOW_OUT)/$(1)/eco.hash
	@echo "$(1): eco"
	@$$($(1)_BACKEND_ENV) $(OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(FLOW_OUT)/$(1)/eco_extract.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/eco_extract.log; exit 1; }
$(if $($(1)_VT_REPAIR),$(if $($(1)_ECO_BUFFERS),,	@rm -rf $(FLOW_OUT)/$(1)/eco_swapped && mkdir -p $(FLOW_OUT)/$(1)/eco_swapped
	@cp $(FLOW_OUT)/$(1)/routed.spef $(FLOW_OUT)/$(1)/eco_swapped/routed.spef
)	@$$($(1)_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/delay_fit.py $(FLOW_OUT)/$(1)/routed.odb $(FLOW_OUT)/$(1)/delay_fit.txt $(FLOW_OUT)/$(1)/drive_fit.txt \
	  > $(FLOW_OUT)/$(1)/delay_fit.log 2>&1 || { tail -20 $(FLOW_OUT)/$(1)/delay_fit.log; exit 1; }
	@grep -E '^(delay|drive) fit' $(FLOW_OUT)/$(1)/delay_fit.log
	@$$($(1)_LATE_ENV) $($(1)_VT_REPAIR) VT_DB=$(FLOW_OUT)/$(1)/routed.odb VT_SPEF=$(FLOW_OUT)/$(1)/routed.spef \
	  VT_DELAY_FIT=$(FLOW_OUT)/$(1)/delay_fit.txt VT_DRIVE_FIT=$(FLOW_OUT)/$(1)/drive_fit.txt VT_OUT_DB=$(FLOW_OUT)/$(1)/$(if $($(1)_ECO_BUFFERS),eco.odb,eco_swapped/routed.odb) SWAP_LEF="$($(1)_SWAP_LEF)" \
	  SWAP_SLOW_LIBERTY="$($(1)_SWAP_SLOW)" SWAP_FAST_LIBERTY="$($(1)_SWAP_FAST)" \
	  $(OPENROAD) $(FLOW_DIR)/vt_repair.tcl > $(FLOW_OUT)/$(1)/vt_repair.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/vt_repair.log; exit 1; }
	@grep -E '^(summary vt_(before|after)|vt moves|vt delay:)' $(FLOW_OUT)/$(1)/vt_repair.log
)$(if $($(1)_ECO_BUFFERS),,	@$$($(1)_LATE_ENV) $(if $($(1)_VT_REPAIR),LEVEL_DIR=$(FLOW_OUT)/$(1)/eco_swapped) $($(1)_ECO_MARGINS) \
	  $(OPENROAD) -log $(FLOW_OUT)/$(1)/eco_session.log $(FLOW_DIR)/eco.tcl > $(FLOW_OUT)/$(1)/eco.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/eco.log; exit 1; }
$(if $($(1)_VT_REPAIR),	@mv $(FLOW_OUT)/$(1)/eco_swapped/eco.odb $(FLOW_OUT)/$(1)/eco.odb
)	@grep -E '^(summary|eco:)|Number of violations' $(FLOW_OUT)/$(1)/eco.log | tail -4
)$(if $($(1)_ECO_SECOND),	@rm -rf $(FLOW_OUT)/$(1)/eco_second && mkdir -p $(FLOW_OUT)/$(1)/eco_second
	@mv $(FLOW_OUT)/$(1)/eco.odb $(FLOW_OUT)/$(1)/eco_second/routed.odb
	@$$($(1)_BACKEND_ENV) LEVEL_DIR=$(FLOW_OUT)/$(1)/eco_second $(OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(FLOW_OUT)/$(1)/eco_second_extract.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/eco_second_extract.log; exit 1; }
	@$$($(1)_LATE_ENV) LEVEL_DIR=$(FLOW_OUT)/$(1)/eco_second $($(1)_ECO_SECOND) \
	  $(OPENROAD) -log $(FLOW_OUT)/$(1)/eco_second_session.log $(FLOW_DIR)/eco.tcl > $(FLOW_OUT)/$(1)/eco_second.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/eco_second.log; exit 1; }
	@mv $(FLOW_OUT)/$(1)/eco_second/eco.odb $(FLOW_OUT)/$(1)/eco.odb
	@grep -E '^(summary|eco:)|Number of violations' $(FLOW_OUT)/$(1)/eco_second.log | tail -4
)
$(FLOW_OUT)/$(1)/final.hash: FORCE $(FLOW_OUT)/$(1)/eco.odb
	$$(call checksum,$(FLOW_OUT)/$(1)/eco.odb $(FLOW_DIR)/finish.tcl $$($(1)_CORNER_FILES) $$($(1)_SWAP_FILES),$(FILL_CELLS) $($(1)_SWAP_FILL))

$(FLOW_OUT)/$(1)/final.odb $(FLOW_OUT)/$(1)/final.def $(FLOW_OUT)/$(1)/final.v $(FLOW_OUT)/$(1)/final.spef &: $(FLOW_OUT)/$(1)/final.hash
	@echo "$(1): fill and final timing"
	@$$($(1)_LATE_ENV) FILL_CELLS="$(FILL_CELLS) $($(1)_SWAP_FILL)" $(OPENROAD) $(FLOW_DIR)/finish.tcl > $(FLOW_OUT)/$(1)/finish.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/finish.log; exit 1; }
	@grep -E '^(summary|clock)' $(FLOW_OUT)/$(1)/finish.log

$(FLOW_OUT)/$(1)/gds.hash: FORCE $(FLOW_OUT)/$(1)/final.def $($(1)_GDS)
	$$(call checksum,$(FLOW_OUT)/$(1)/final.def $(FLOW_DIR)/gds.py $($(1)_MACRO_LEFS) $($(1)_SWAP_LEF) $($(1)_GDS))

$(FLOW_OUT)/$(1)/final.gds: $(FLOW_OUT)/$(1)/gds.hash
	@echo "$(1): stream out"
	@klayout -zz -r $(FLOW_DIR)/gds.py -rd tech=$(KLAYOUT_TECH) -rd design=$(1) \
	  -rd layout_def=$(FLOW_OUT)/$(1)/final.def -rd lefs="$(TECH_LEF) $(CELL_LEFS) $($(1)_SWAP_LEF) $($(1)_MACRO_LEFS)" \
	  -rd gds_files="$($(1)_GDS)" -rd allow_empty="fakeram7_.*" -rd out=$$@ \
	  > $(FLOW_OUT)/$(1)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/$(1)/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(FLOW_OUT)/$(1)/gds.log
endef

$(eval $(call backend_rules,pifo_partition))
$(eval $(call backend_rules,pifo_top))

# bump positions of the top, checked against its M8 and M9 straps and against
# the feed points that sign-off is given
$(TOP_OUT)/bumps.tsv: $(TOP_OUT)/final.odb $(FLOW_DIR)/bumps.py $(FLOW_DIR)/pifo_top.toml signoff/pifo_top.toml
	@$(OPENROAD_PYTHON) $(FLOW_DIR)/bumps.py --db $< --settings $(FLOW_DIR)/pifo_top.toml --out $@.tmp \
	  --signoff signoff/pifo_top.toml 2>&1 | grep -v '^swig/python'; test $${PIPESTATUS[0]} -eq 0
	@mv $@.tmp $@

synth-partition: $(PARTITION_OUT)/synth.v
floorplan-partition: $(PARTITION_OUT)/pdn.odb
place-partition: $(PARTITION_OUT)/placed.odb $(pifo_partition_REPORTS)
abstract-partition: $(PARTITION_VIEWS)
route-partition: $(PARTITION_OUT)/final.odb
gds-partition: $(PARTITION_OUT)/final.gds $(PARTITION_VIEWS)

$(TOP_OUT)/scan.hash: $(ABSTRACT_LEF) $(ABSTRACT_LIB)
synth-top: $(TOP_OUT)/synth.v
floorplan-top: $(TOP_OUT)/pdn.odb
place-top: $(TOP_OUT)/placed.odb $(pifo_top_REPORTS)
route-top: $(TOP_OUT)/final.odb
gds-top: $(TOP_OUT)/final.gds $(TOP_OUT)/bumps.tsv

# partition through global placement, held to its constraints, macros and supplies
ci-flow: $(PARTITION_OUT)/scan_chains.odb
	@for mode in $(MODES); do \
	  $(pifo_partition_ENV) MODE=$$mode CHECK_DB=$(PARTITION_OUT)/scan_chains.odb \
	    SDC=$(FLOW_DIR)/constraints/pifo_partition_$$mode.sdc \
	    $(OPENROAD) $(FLOW_DIR)/check_ci.tcl > $(PARTITION_OUT)/ci_$$mode.log 2>&1 \
	    || { grep -E '^(FAIL|ci )' $(PARTITION_OUT)/ci_$$mode.log; tail -5 $(PARTITION_OUT)/ci_$$mode.log; exit 1; }; \
	  grep '^ci ' $(PARTITION_OUT)/ci_$$mode.log; \
	done
	@$(pifo_partition_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/check_floorplan.py $(PARTITION_OUT)/scan_chains.odb \
	  > $(PARTITION_OUT)/ci_floorplan.log 2>&1; status=$$?; grep -v '^swig/python' $(PARTITION_OUT)/ci_floorplan.log; exit $$status

flow-clean:
	rm -rf $(FLOW_OUT)/pifo_partition $(FLOW_OUT)/pifo_top

# hold buffers of each finished level by the kind of path that they serve
HOLD_CLASSES_OUT := build/checks/hold_classes
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_CLASSES_OUT)
	@$(pifo_partition_LATE_ENV) HOLD_DB=$(PARTITION_OUT)/final.odb HOLD_SPEF=$(PARTITION_OUT)/final.spef HOLD_PATTERN='hold*' \
	  $(OPENROAD) $(FLOW_DIR)/hold_classes.tcl > $(HOLD_CLASSES_OUT)/pifo_partition.log 2>&1
	@$(pifo_top_LATE_ENV) HOLD_DB=$(TOP_OUT)/final.odb HOLD_SPEF=$(TOP_OUT)/final.spef HOLD_PATTERN='hold*' \
	  $(OPENROAD) $(FLOW_DIR)/hold_classes.tcl > $(HOLD_CLASSES_OUT)/pifo_top.log 2>&1
	@for level in pifo_partition pifo_top; do echo "== $$level"; grep '^hold' $(HOLD_CLASSES_OUT)/$$level.log; done

# where the spread of the top's register clocks comes from, region by region:
# tap to gate, gate, gate to register, on the placement parasitics of the
# clock-tree database or, with CLOCK_SPREAD_PARASITICS=global_routing, on a
# global-route database's own routes
CLOCK_SPREAD_DB ?= $(TOP_OUT)/cts.odb
CLOCK_SPREAD_PARASITICS ?= placement
.PHONY: clock-spread
clock-spread:
	@$(pifo_top_BACKEND_ENV) SPREAD_DB=$(CLOCK_SPREAD_DB) SPREAD_PARASITICS=$(CLOCK_SPREAD_PARASITICS) \
	  SPREAD_TAPS='^core_clk_tap_[0-9]+$$' $(OPENROAD) $(FLOW_DIR)/clock_spread.tcl \
	  > $(CLOCK_SPREAD_DB:.odb=_spread.log) 2>&1 || { tail -20 $(CLOCK_SPREAD_DB:.odb=_spread.log); exit 1; }
	@grep -E '^(spread|sinks|scan)' $(CLOCK_SPREAD_DB:.odb=_spread.log)

# the top's clock nets over its macros: the tree to the taps in red, each
# region's column tree in orange, each region's own tree in blue, axi_clk in green
CLOCK_PICTURE_DB ?= $(TOP_OUT)/final.odb
$(TOP_OUT)/clock_nets.png: $(CLOCK_PICTURE_DB) $(FLOW_DIR)/clock_nets.py $(FLOW_DIR)/clock_image.py
	@$(OPENROAD_PYTHON) $(FLOW_DIR)/clock_nets.py $< $(TOP_OUT)/clock_nets.tsv > $(TOP_OUT)/clock_nets.log 2>&1 || { tail -20 $(TOP_OUT)/clock_nets.log; exit 1; }
	@klayout -zz -r $(FLOW_DIR)/clock_image.py -rd segments=$(TOP_OUT)/clock_nets.tsv -rd image=$@ \
	  -rd width=1600 -rd height=$(pifo_top_IMAGE_HEIGHT) > $(TOP_OUT)/clock_image.log 2>&1 || { cat $(TOP_OUT)/clock_image.log; exit 1; }
	@test -s $@

.PHONY: clock-picture
clock-picture: $(TOP_OUT)/clock_nets.png
