source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LEVEL_DIR)/cts.odb
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# keep a share of every layer for the detailed router
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {$::env(STRIP_LAYERS) ne ""} {
  source $::env(FLOW_DIR)/strip_layers.tcl
  close_strip_layers $::env(STRIP_MASTER) $::env(STRIP_LAYERS)
}

# a route with overflow stops the flow here, with its congestion map kept
set congestion $::env(LEVEL_DIR)/congestion.rpt
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
  write_db $::env(LEVEL_DIR)/global_route_failed.odb
  puts "global route failed: $message"
  exit 1
}

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_corners global_route_first

# A level may ask for a larger hold margin at the registers whose worst hold
# path starts at an input port: their clock pins get the clock's hold
# uncertainty from the constraints plus PORT_HOLD_MARGIN (ps), for this repair
# only. A pin's uncertainty replaces its clock's in the timer, so the clock's
# is read from the constraints file.
proc hold_uncertainty {clock} {
  set file [open $::env(SDC)]
  set text [read $file]
  close $file
  if {![regexp "set_clock_uncertainty -hold (\\S+) \\\[get_clocks $clock\\\]" $text -> value]} {
    error "no hold uncertainty for $clock in $::env(SDC)"
  }
  return $value
}

# the register clock pins whose worst hold path, within the given slack, starts
# at an input port other than the test inputs (TEST_INPUTS), which sign-off
# holds constant in its modes
proc input_port_registers {slack} {
  set registers [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $slack -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path startpoint]]
    set clock_pin [get_property $path endpoint_clock_pin]
    if {[string first / $start] >= 0 || $start in $::env(TEST_INPUTS)
        || $clock_pin eq "" || $clock_pin eq "NULL"} {
      continue
    }
    dict set registers [get_full_name $clock_pin] [get_full_name [get_property $path endpoint_clock]]
  }
  return $registers
}

proc widen_port_hold {margin} {
  set pins {}
  dict for {pin clock} [input_port_registers [expr {$margin + $::env(GR_HOLD_MARGIN)}]] {
    set_clock_uncertainty -hold [expr {[hold_uncertainty $clock] + $margin}] [get_pins $pin]
    lappend pins $pin
  }
  puts "port hold margin: $margin ps more at [llength $pins] register clock pins"
  return $pins
}

# repair on route parasitics, rerouting what moved
global_route -start_incremental
repair_design -slew_margin $::env(GR_SLEW_MARGIN)
repair_timing -setup -skip_last_gasp -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes 50
set widened {}
if {$::env(PORT_HOLD_MARGIN) > 0} {
  set widened [widen_port_hold $::env(PORT_HOLD_MARGIN)]
}
repair_timing -hold -hold_margin $::env(GR_HOLD_MARGIN)
foreach pin $widened {
  unset_clock_uncertainty -hold [get_pins $pin]
}
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$::env(LEGALISE_ARGS)
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_corners global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(FLOW_DIR)/clock_report.tcl

write_db $::env(LEVEL_DIR)/global_route.odb
