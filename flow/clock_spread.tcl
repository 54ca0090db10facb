source $::env(FLOW_DIR)/corners.tcl
read_db $::env(SPREAD_DB)
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -$::env(SPREAD_PARASITICS)

proc driver_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

proc master_of {cell} {
  return [get_property [get_lib_cells -of_objects $cell] name]
}

proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [dict get $times core_clk]
}

proc location {pin} {
  set object [sta::sta_to_db_pin $pin]
  set box [$object getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# the path of one register up to its region's tap: the group gate, if any,
# and the buffers on either side of it
proc trace {register} {
  set gate ""
  set above 0
  set below 0
  set pin $register
  while {1} {
    set output [driver_pin $pin]
    if {$output eq ""} {
      return [list root $gate $above $below ""]
    }
    set cell [get_cells -of_objects $output]
    set name [get_full_name $cell]
    if {[regexp $::env(SPREAD_TAPS) $name]} {
      return [list $name $gate $above $below $output]
    }
    if {[string match ICG* [master_of $cell]] || [regexp {_group_[0-9]+$} $name]} {
      if {$gate eq ""} {
        set gate $cell
      } else {
        incr above
      }
      set pin [get_pins -of_objects $cell -filter "direction==input"]
      if {[llength $pin] > 1} {
        set pin [get_pins $name/CLK]
      }
    } else {
      if {$gate eq ""} {
        incr below
      } else {
        incr above
      }
      set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
  }
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "mean %.1f min %.1f max %.1f range %.1f" $mean $low $high [expr {$high - $low}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc range {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# one record per register: region, corner arrivals of the tap, the gate's
# input and output, and the register; the sink is the gate, or the register
# itself where no gate drives it
set records {}
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set sinks [dict create]
dict for {pin corners} $registers {
  lassign [trace $pin] region gate above below tap_pin
  set tap [expr {$tap_pin eq "" ? {} : [arrival $tap_pin]}]
  if {$gate ne ""} {
    set sink_pin [get_pins -of_objects $gate -filter "direction==input"]
    if {[llength $sink_pin] > 1} {
      set sink_pin [get_pins [get_full_name $gate]/CLK]
    }
    set gate_in [arrival $sink_pin]
    set gate_out [arrival [get_pins -of_objects $gate -filter "direction==output"]]
  } else {
    set sink_pin $pin
    set gate_in $corners
    set gate_out $corners
  }
  lappend records [list $region [expr {$gate ne ""}] $above $below $tap $gate_in $gate_out $corners]
  dict set sinks [get_full_name $sink_pin] [list $region [expr {$gate eq "" ? $below : $above}] $gate_in $tap [location $sink_pin] \
    [expr {$tap_pin eq "" ? {} : [location $tap_pin]}]]
}

foreach corner {slow fast} {
  set regions [lsort -unique [lmap record $records {lindex $record 0}]]
  set all {}
  foreach region $regions {
    set totals {}
    set feeds {}
    set gates {}
    set leaves {}
    set ungated {}
    set taps {}
    foreach record $records {
      lassign $record name gated above below tap gate_in gate_out reg
      if {$name ne $region} {
        continue
      }
      set base [expr {$tap eq "" ? 0.0 : [dict get $tap $corner]}]
      set to_gate [expr {[sta::time_sta_ui [dict get $gate_in $corner]] - [sta::time_sta_ui $base]}]
      set in_gate [expr {[sta::time_sta_ui [dict get $gate_out $corner]] - [sta::time_sta_ui [dict get $gate_in $corner]]}]
      set to_register [expr {[sta::time_sta_ui [dict get $reg $corner]] - [sta::time_sta_ui [dict get $gate_out $corner]]}]
      lappend totals [expr {$to_gate + $in_gate + $to_register}]
      lappend all [sta::time_sta_ui [dict get $reg $corner]]
      if {$gated} {
        lappend feeds $to_gate
        lappend gates $in_gate
        lappend leaves $to_register
      } else {
        lappend ungated $to_gate
      }
      set taps [sta::time_sta_ui $base]
    }
    puts [format "spread %s %s: %d registers (%d without a gate), tap at %.1f" $corner $region \
      [llength $totals] [llength $ungated] $taps]
    puts "spread $corner $region tap to register: [summary $totals]"
    if {[llength $feeds]} {
      puts "spread $corner $region tap to gate: [summary $feeds]"
      puts "spread $corner $region gate: [summary $gates]"
      puts "spread $corner $region gate to register: [summary $leaves]"
    }
    if {[llength $ungated]} {
      puts "spread $corner $region tap to ungated register: [summary $ungated]"
    }

    # the range that would be left with one part held at its mean
    if {[llength $feeds]} {
      set feed_mean [mean $feeds]
      set gate_mean [mean $gates]
      set leaf_mean [mean $leaves]
      set held_feed {}
      set held_gate {}
      set held_leaf {}
      foreach feed $feeds gate $gates leaf $leaves {
        lappend held_feed [expr {$feed_mean + $gate + $leaf}]
        lappend held_gate [expr {$feed + $gate_mean + $leaf}]
        lappend held_leaf [expr {$feed + $gate + $leaf_mean}]
      }
      puts [format "spread %s %s gated registers: range %.1f; with tap to gate held %.1f, gate held %.1f, gate to register held %.1f" \
        $corner $region [range [lmap feed $feeds gate $gates leaf $leaves {expr {$feed + $gate + $leaf}}]] \
        [range $held_feed] [range $held_gate] [range $held_leaf]]
    }
  }
  puts "spread $corner all registers: [summary $all]"
}

# the sinks of each region by the buffers between the tap and the sink
dict for {name entry} $sinks {
  lassign $entry region above times tap place tap_place
  set base [expr {$tap eq "" ? 0.0 : [sta::time_sta_ui [dict get $tap slow]]}]
  set delay [expr {[sta::time_sta_ui [dict get $times slow]] - $base}]
  set distance [expr {$tap_place eq "" ? 0.0 : abs([lindex $place 0] - [lindex $tap_place 0]) + abs([lindex $place 1] - [lindex $tap_place 1])}]
  dict lappend levels [list $region $above] [list $delay $distance]
}
foreach key [lsort [dict keys $levels]] {
  lassign $key region above
  set entries [dict get $levels $key]
  set delays [lmap entry $entries {lindex $entry 0}]
  set distances [lmap entry $entries {lindex $entry 1}]
  puts [format "sinks slow %s, %d buffers from the tap: %d sinks, tap to sink %s, %.0f to %.0f um from the tap" \
    $region $above [llength $entries] [summary $delays] [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
}

# scan neighbours: how much later the capturing register's clock arrives at
# FF than the launching one's, which a shift path's clock to output must cover
set lates {}
dict for {pin corners} $registers {
  set cell [get_cells -of_objects $pin]
  set scan_in [get_pins -quiet [get_full_name $cell]/SI]
  if {$scan_in eq ""} {
    continue
  }
  set output [driver_pin $scan_in]
  while {$output ne "" && [string match BUF* [master_of [get_cells -of_objects $output]]]} {
    set output [driver_pin [get_pins -of_objects [get_cells -of_objects $output] -filter "direction==input"]]
  }
  if {$output eq ""} {
    continue
  }
  set launch [get_pins -quiet [get_full_name [get_cells -of_objects $output]]/CLK]
  if {$launch eq "" || ![dict exists $registers $launch]} {
    continue
  }
  lappend lates [expr {[sta::time_sta_ui [dict get $corners fast]] - [sta::time_sta_ui [dict get $registers $launch fast]]}]
}
set counts [lmap limit {10 20 30} {tcl::mathop::+ 0 {*}[lmap late $lates {expr {$late > $limit}}]}]
puts [format "scan neighbours fast: %d pairs, capture later by over 10, 20, 30 ps: %s, at most %.1f ps" \
  [llength $lates] $counts [tcl::mathfunc::max {*}$lates]]
