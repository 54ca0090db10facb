source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LEVEL_DIR)/routed.odb
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {$::env(STRIP_LAYERS) ne ""} {
  source $::env(FLOW_DIR)/strip_layers.tcl
  close_strip_layers $::env(STRIP_MASTER) $::env(STRIP_LAYERS)
}

# timing on the routed wires, extracted in a session of its own
read_spef -corner slow $::env(LEVEL_DIR)/routed.spef
read_spef -corner fast $::env(LEVEL_DIR)/routed.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_corners eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]
set nets_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set nets_before [$inst getName] [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net getName
  }]
}

# repairs
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -max_passes 20
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
global_connect

# only new and changed cells move in legalisation
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$::env(LEGALISE_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of every changed, moved or new cell lose their detailed wires
set changed 0
set nets {}
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
dict for {name names} $nets_before {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  incr removed
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set nets $net_name $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# on the routed top, the router did not clear what it found around reloaded
# wires, so there every net is routed again from the guides kept in the database
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: $changed cells new or changed, $removed removed, [dict size $nets] nets to route again"
global_route -end_incremental

source $::env(FLOW_DIR)/cut_spacing.tcl
set kit_spacing [set_cut_spacing V1 $::env(ROUTE_V1_SPACING)]
detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
set_cut_spacing V1 $kit_spacing
write_db $::env(LEVEL_DIR)/eco.odb
