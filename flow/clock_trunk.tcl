# The clock enters at the west edge and must reach slices up to 800 um away.
# The tree builder reached the far partition over 17 buffer levels, about
# 600 ps at SS, and then delayed every nearer sink to match. The trunk runs
# straight along the die instead, one buffer east of each flow table and one
# in the middle of each slice, on the clock layers. The partitions' root
# gates hang on the trunk directly, since a partition adds its own latency.
# Every region (the control region and each slice) gets a tap buffer at the
# centre of its other sinks, fed from the nearest trunk buffer, and the tree
# builder grows only the taps' nets. The taps are then delayed to the latest
# region or partition.

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc nearest_stop {trunk x} {
  return [lindex [lsort -integer -index 0 [lmap stop $trunk {
    list [expr {abs([lindex $stop 0] - $x)}] [lindex $stop 1]}]] 0 1]
}

proc gates_partition {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc build_trunk {clock_port} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
  set core [$block getCoreArea]

  # flow tables mark the slices, partitions the height free of macros
  set memories {}
  set floor [$core yMax]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match fakeram* $name]} {
      lappend memories [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    } elseif {[[$inst getMaster] isBlock]} {
      set floor [expr {min($floor, [[$inst getBBox] yMin])}]
    }
  }
  set memories [lsort -integer -index 0 $memories]
  set trunk_y [expr {([$core yMin] + $floor) / 2}]
  set step [expr {int(15.0 * $units)}]

  set stops [list [expr {([$core xMin] + [lindex $memories 0 0]) / 2}]]
  set bounds [list [$core xMin]]
  foreach memory $memories next [concat [lrange $memories 1 end] [list [list [$core xMax]]]] {
    set east [expr {[lindex $memory 1] + $step}]
    lappend stops $east [expr {($east + [lindex $next 0]) / 2}]
    lappend bounds [lindex $memory 0]
  }
  lappend bounds [$core xMax]

  set port [$block findBTerm $clock_port]
  set port_net [$port getNet]
  set sinks [lmap iterm [$port_net getITerms] {set iterm}]

  # the first buffer stands at the pin, since the port's own driver is weak
  lassign [box_centre [$port getBBox]] port_x port_y
  set input $port_net
  set trunk {}
  set count 0
  foreach x [linsert $stops 0 [expr {[$core xMin] + $step / 5}]] y [linsert [lrepeat [llength $stops] $trunk_y] 0 $port_y] {
    set buffer [new_buffer $trunk_master ${clock_port}_trunk_[incr count] $input $x $y]
    set input [[$buffer findITerm Y] getNet]
    lappend trunk [list $x $input]
  }

  set taps {}
  set roots 0
  for {set region 0} {$region < [llength $bounds] - 1} {incr region} {
    set west [lindex $bounds $region]
    set east [lindex $bounds [expr {$region + 1}]]
    set members {}
    foreach iterm $sinks {
      lassign [box_centre [$iterm getBBox]] x y
      if {$x < $west || $x >= $east} {
        continue
      }
      if {[gates_partition [$iterm getInst]]} {
        # partition root gates hang on the trunk itself
        set feed [nearest_stop $trunk $x]
        $iterm disconnect
        $iterm connect $feed
        incr roots
      } else {
        lappend members [list $iterm $x $y]
      }
    }
    if {![llength $members]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set tap_x [expr {$sum_x / [llength $members]}]
    set tap_y [expr {$sum_y / [llength $members]}]
    set feed [nearest_stop $trunk $tap_x]
    set tap [new_buffer $master ${clock_port}_tap_$region $feed $tap_x $tap_y]
    set net [[$tap findITerm Y] getNet]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend taps [list [$tap getName] [$net getName] [llength $members]]
  }
  # trunk buffers past the last tap or root gate
  while {![llength [lmap iterm [[lindex $trunk end 1] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set net [lindex $trunk end 1]
    set buffer [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set trunk [lrange $trunk 0 end-1]
  }
  puts "trunk $clock_port: [llength $trunk] buffers at y [format %.1f [expr {double($trunk_y) / $units}]] um, $roots partition root gates, taps [lmap tap $taps {lindex $tap 2}]"
  return $taps
}

# the mean arrival at SS of the registers below a tap
proc region_arrival {tap_net} {
  set times {}
  set queue [list $tap_net]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$output ne ""} {
          lappend queue [get_full_name $output]
        }
      } elseif {[get_property $pin is_clock]} {
        lappend times [pin_arrival $pin]
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# every tap is delayed up to the latest region, partitions counted at their
# pin plus the view's latency
proc balance_taps {taps internal} {
  clock_parasitics
  set latest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pifo_partition"} {
      set latest [expr {max($latest, [pin_arrival "[$inst getName]/core_clk"] + $internal)}]
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    set arrivals [lmap tap $taps {region_arrival [lindex $tap 1]}]
    if {$round == 0} {
      set latest [tcl::mathfunc::max $latest {*}[lsearch -all -inline -not $arrivals ""]]
    }
    puts [format "tap arrivals against %.1f ps: %s" $latest [lmap arrival $arrivals {
      expr {$arrival eq {} ? {-} : [format %.1f $arrival]}}]]
    set added 0
    foreach tap $taps arrival $arrivals {
      if {$arrival eq "" || $arrival > $latest - 15.0} {
        continue
      }
      set pin [get_pins "[lindex $tap 0]/A"]
      set location [location_of [sta::sta_to_db_inst [get_cells [lindex $tap 0]]]]
      for {set step 0} {$step < [buffers_for [expr {$latest - $arrival}]]} {incr step} {
        delay_loads [get_nets -of_objects $pin] $pin [lindex $tap 0]_delay_[incr ::tap_delays] $location
        incr added
      }
    }
    if {!$added} {
      break
    }
    clock_parasitics
  }
}
