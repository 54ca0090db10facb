
# a delay buffer between a net's driver and the given load pins; insert_buffer
# keeps the timing graph in step, which odb edits in this session do not
proc delay_loads {net pins name location} {
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net $net -load_pins $pins \
    -location $location -buffer_name $name -net_name ${name}_net
}

# one buffer for each 30 ps missing, which is a little more than one adds at the
# slow corner, so that the loop approaches its target from below
proc buffers_for {missing} {
  return [expr {max(1, int($missing / 30.0))}]
}

proc location_of {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [$inst getLocation] {expr {double($value) / $units}}]
}

# Clock wires are estimated with the resistance and capacitance per micron
# that fit the routed top's extracted clock: 0.85 and 0.6 times the mean of
# the M5 and M6 layer values. On the routed top of 9f59067, the registers'
# offsets from the mean came out 5.7 ps rms (16.6 ps at most) off the
# extracted ones at SS with these, 21.8 ps with the layer values of M5 and M6,
# and 38.9 ps on a global route, whose clock wires had twice their extracted
# capacitance. The taps, balanced on such estimates, left the west end of that
# top about 50 ps late and the east end about 50 ps early.
set_wire_rc -clock -resistance 0.0132 -capacitance 0.1043

proc clock_parasitics {} {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# the mean arrival at a pin, from its latest arrival (slow corner) less the late
# derate; the path search gives no clock tag behind the root gates in this session
proc pin_arrival {pin} {
  return [expr {[get_property [get_pins $pin] arrival_max_rise] / 1.05}]
}

# the partition's own latency, midway between its view's shortest and longest clock path
proc view_latency {liberty port} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set pin [string range $text [string first "pin(\"$port\")" $text] end]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $pin]
    if {$at < 0 || ![regexp {values\("([0-9.]+)"\)} [string range $pin $at end] -> time]} {
      error "no $kind for $port in $liberty"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# The router keeps a clock net on the clock layers only while the net reaches no
# register clock pin: a leaf net routes on the signal layers from M2 up. A leaf
# whose registers lie far from its driver therefore reached them over M2 and M3,
# at up to 163 ps of clock slew at TT against a limit of 60. Every such leaf's
# register pins are grouped by place, and each group gets a buffer at its centre,
# as does a register-group gate far from its driver (the north port registers'
# gates stood up to 113 um from theirs), so that the pull-in can move it up,
# so that the long wires reach only buffers and route on the clock layers, while
# each leaf stays within a short reach of its driver. A macro or partition clock
# pin, with 10 to 25 fF of its own, gets a buffer beside it beyond a shorter reach.
proc pin_location {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL" || $object eq ""} {
    set object [sta::sta_to_db_port $pin]
  }
  set box [$object getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc on_block {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc split_leaves {reach block_reach radius} {
  set leaves [dict create]
  set gates [lmap cell [get_cells -quiet * -filter "ref_name=~ICG*"] {
    expr {[is_group_gate $cell] ? [input_pin $cell] : [continue]}
  }]
  foreach pin [concat [all_registers -clock_pins] $gates] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend leaves [get_full_name $net] $pin
    }
  }
  set count 0
  set split 0
  dict for {name pins} $leaves {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "leaf $name: no single driving cell, left as it is"
      continue
    }
    set origin [pin_location $driver]
    set places [dict create]
    set far 0
    foreach pin $pins {
      set place [pin_location $pin]
      dict set places $pin $place
      set limit [expr {[on_block $pin] ? $block_reach : $reach}]
      if {[distance $origin $place] > $limit} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    incr split
    set left $pins
    while {[llength $left]} {
      # the group around the register farthest from the driver
      set seed [lindex [lsort -real -decreasing -index 0 [lmap pin $left {
        list [distance $origin [dict get $places $pin]] $pin}]] 0 1]
      set seed_place [dict get $places $seed]
      set group {}
      set rest {}
      foreach pin $left {
        if {[on_block $pin] != [on_block $seed]} {
          lappend rest $pin
        } elseif {[on_block $seed] ? $pin eq $seed : [distance $seed_place [dict get $places $pin]] <= $radius} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set left $rest
      set x 0.0
      set y 0.0
      foreach pin $group {
        lassign [dict get $places $pin] px py
        set x [expr {$x + $px / [llength $group]}]
        set y [expr {$y + $py / [llength $group]}]
      }
      set cell [expr {[on_block $seed] || [llength $group] > 12 ? [lindex $::env(CTS_BUFFERS) 1] : [lindex $::env(CTS_BUFFERS) 0]}]
      incr count
      insert_buffer -buffer_cell $cell -net $net -load_pins $group -location [list $x $y] \
        -buffer_name leafbuf_$count -net_name leafnet_$count
    }
  }
  puts "leaf split: $split leaves, $count buffers"
}

# Registers far out from the tree (the port slices at the die's ends) still
# arrive late, because their branch buffers hang on the tree's last level. Such a
# branch buffer moves up to the net that feeds its parent buffer, one level at a
# time while every register below it stays late and the move gains time; a
# parent left without loads is removed. A register-group gate stays with its
# registers, and the climb starts at its driver.
proc register_offsets {clock {corners slow}} {
  foreach corner $corners {
    set mean($corner) [mean_clock_arrival $clock $corner]
  }
  set offsets [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set offsets [get_full_name $pin] [lmap corner $corners {
      expr {[sta::time_sta_ui [dict get $times $corner]] - $mean($corner)}}]
    set ::register_pin([get_full_name $pin]) $pin
  }
  return $offsets
}

# the latest and the earliest offset of each register over the corners
proc latest {offsets names} {
  return [lmap name $names {tcl::mathfunc::max {*}[dict get $offsets $name]}]
}

proc earliest {offsets names} {
  return [lmap name $names {tcl::mathfunc::min {*}[dict get $offsets $name]}]
}

proc input_pin {cell} {
  if {[string match ICG* [master_of $cell]]} {
    return [get_pins [get_full_name $cell]/CLK]
  }
  return [get_pins -of_objects $cell -filter "direction==input"]
}

# a register-group gate: a clock gate whose loads are registers only
proc is_group_gate {cell} {
  if {[llength $cell] != 1 || ![string match ICG* [master_of $cell]]} {
    return 0
  }
  set net [output_net $cell]
  if {$net eq ""} {
    return 0
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[on_block $load]} {
      return 0
    }
  }
  return 1
}

proc output_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
}

proc master_of {cell} {
  return [get_property [get_lib_cells -of_objects $cell] name]
}

proc is_buffer {cell} {
  return [expr {[llength $cell] == 1 && [string match BUF* [master_of $cell]]}]
}

proc cone_registers {cell offsets} {
  set found {}
  set net [output_net $cell]
  if {$net eq ""} {
    return $found
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set name [get_full_name $load]
    set owner [get_cells -of_objects $load]
    if {[dict exists $offsets $name]} {
      lappend found $name
    } elseif {[is_buffer $owner] || [string match ICG* [master_of $owner]]} {
      lappend found {*}[cone_registers $owner $offsets]
    }
  }
  return $found
}

proc move_input {cell net} {
  set pin [input_pin $cell]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin $net $pin
}

proc pull_in_late {clock late early {only {}} {corners slow}} {
  set candidates [dict create]
  foreach name $only {
    dict set candidates $name 1
  }
  set moves 0
  set tried {}
  for {set round 0} {$round < 40} {incr round} {
    clock_parasitics
    set offsets [register_offsets $clock $corners]
    set moved 0
    foreach entry [lsort -real -decreasing -index 1 [lmap name [dict keys $offsets] offset [latest $offsets [dict keys $offsets]] {
        list $name $offset}]] {
      lassign $entry name offset
      if {$offset <= $late} {
        break
      }
      if {[dict size $candidates] && ![dict exists $candidates [get_full_name [get_cells -of_objects $::register_pin($name)]]]} {
        continue
      }
      set branch [driver_of $::register_pin($name)]
      if {[is_group_gate $branch]} {
        set branch [driver_of [input_pin $branch]]
      }
      while {[is_buffer $branch]} {
        set parent [driver_of [input_pin $branch]]
        if {![is_buffer $parent]} {
          break
        }
        set cone [cone_registers $branch $offsets]
        set before [latest $offsets $cone]
        if {![llength $cone] || [tcl::mathfunc::min {*}$before] <= $late} {
          set branch $parent
          continue
        }
        set key "[get_full_name $branch] [get_full_name $parent]"
        if {$key in $tried} {
          set branch $parent
          continue
        }
        lappend tried $key
        set from [get_nets -of_objects [input_pin $branch]]
        set to [get_nets -of_objects [input_pin $parent]]
        move_input $branch $to
        clock_parasitics
        set trial [register_offsets $clock $corners]
        set after [latest $trial $cone]
        if {[tcl::mathfunc::max {*}$after] < [tcl::mathfunc::max {*}$before] - 5.0
            && [tcl::mathfunc::min {*}[earliest $trial $cone]] > -$early} {
          puts [format "pull in %s from %s to %s: %d registers %+.1f to %+.1f ps" [get_full_name $branch] \
            [get_full_name $from] [get_full_name $to] [llength $cone] \
            [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after]]
          if {![llength [get_pins -quiet -of_objects $from -filter "direction==input"]]} {
            puts "removed idle branch buffer [get_full_name $parent]"
            disconnect_pin $to [input_pin $parent]
            delete_instance $parent
            delete_net $from
          }
          set moved 1
          incr moves
          break
        }
        move_input $branch $from
        set branch $parent
      }
      if {$moved} {
        break
      }
    }
    if {!$moved} {
      break
    }
  }
  puts "pull in: $moves moves"
}

# The port budgets count from the register mean, and sign-off holds the
# registers on port paths within 5% of the period of it at every corner. The
# pull-in leaves some port registers early: the port-3 input registers came
# 54 ps before the mean here and 62 ps before it in sign-off at the slow
# corner. Those below the given offset get a delay buffer beside them, on
# their own branch of the leaf, one at a time while any stays early.
# the registers on port paths: the endpoints of paths from the inputs and the
# starting cells of paths to the outputs. Clock sources and the test inputs
# (TEST_INPUTS) are left out: the flow's constraints time scan_en, so the
# scan-enable pin of every scan flop ends a path from it, but sign-off holds
# it constant in its modes and counts no register as a port register by it.
proc port_registers {} {
  set left_out $::env(TEST_INPUTS)
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend left_out [get_full_name $source]
    }
  }
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $left_out} continue
    set port
  }]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1000000] {
    lappend pins [get_property $path startpoint]
  }
  set names {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort -unique $names]
}

# the clock offsets of the port registers, by clock pin
proc port_offsets {offsets} {
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set found [dict create]
  dict for {pin offset} $offsets {
    if {[dict exists $ports [get_full_name [get_cells -of_objects [get_pins $pin]]]]} {
      dict set found $pin $offset
    }
  }
  return $found
}

proc push_out_early {clock early {corners slow}} {
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    clock_parasitics
    set groups [dict create]
    set offsets [port_offsets [register_offsets $clock $corners]]
    foreach name [dict keys $offsets] offset [earliest $offsets [dict keys $offsets]] {
      if {$offset < -$early} {
        dict lappend groups [get_full_name [get_nets -of_objects [get_pins $name]]] [list $name $offset]
      }
    }
    if {![dict size $groups]} {
      break
    }
    dict for {net entries} $groups {
      set names [lmap entry $entries {lindex $entry 0}]
      set before [lmap entry $entries {lindex $entry 1}]
      set x 0.0
      set y 0.0
      foreach name $names {
        lassign [pin_location [get_pins $name]] px py
        set x [expr {$x + $px / [llength $names]}]
        set y [expr {$y + $py / [llength $names]}]
      }
      incr count
      delay_loads [get_nets $net] [get_pins $names] portdelay_$count [list $x $y]
      puts [format "push out %d port registers on %s, %+.1f to %+.1f ps" [llength $names] $net \
        [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
    }
  }
  clock_parasitics
  set offsets [port_offsets [register_offsets $clock $corners]]
  set names [dict keys $offsets]
  puts [format "push out: %d delay buffers; %d port registers from %+.1f to %+.1f ps" $count \
    [llength $names] [tcl::mathfunc::min {*}[earliest $offsets $names]] [tcl::mathfunc::max {*}[latest $offsets $names]]]
  report_port_outliers $offsets $early
}

# the port registers left beyond the window, with their offsets by corner and
# the clock cells above them
proc report_port_outliers {offsets window} {
  dict for {name values} $offsets {
    if {[tcl::mathfunc::max {*}$values] <= $window && [tcl::mathfunc::min {*}$values] >= -$window} {
      continue
    }
    set chain {}
    set cell [driver_of $::register_pin($name)]
    while {[llength $cell] == 1 && [llength $chain] < 12} {
      lappend chain "[get_full_name $cell]:[master_of $cell]"
      set cell [driver_of [lindex [input_pin $cell] 0]]
    }
    puts "port register $name [lmap value $values {format %+.1f $value}] ps; clock from [join $chain { < }]"
  }
}

source $::env(FLOW_DIR)/clone_gates.tcl

# TOP_CLOCK=tree builds the spine and tree of flow/clock_tree.tcl
# (runs/top_clock_spine.rst), TOP_CLOCK=columns the same with a tree of the
# flow's own below each tap (runs/top_clock_columns.rst), and the default the
# trunk with delayed taps
if {$::env(TOP_CLOCK) in {tree columns}} {
  source $::env(FLOW_DIR)/clock_tree.tcl
} else {
  source $::env(FLOW_DIR)/clock_trunk.tcl
  set group_nets [group_registers 24.0 16 ICGx8DC_ASAP7_75t_R]
  set_cts_config -skip_nets $group_nets
  set taps [build_trunk core_clk]

  clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -clk_nets [concat [lmap tap $taps {lindex $tap 1}] axi_clk] \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
  pull_up_macro_gates

  set block [ord::get_db_block]
  set ::clock_tree_built 1
  set internal [view_latency [lsearch -inline $::env(SLOW_LIBERTY) *pifo_partition_ss.lib] core_clk]
  balance_taps $taps $internal
  clock_parasitics
  split_leaves 25.0 8.0 20.0
  pull_in_late core_clk 50.0 50.0
  clock_parasitics
  set registers [mean_clock_arrival core_clk slow]
  puts [format "core_clk registers %.1f ps, partition view latency %.1f ps" $registers $internal]

  # the tree builder balances the top's registers to the view's longest clock
  # path, so each partition's root gate gets delay buffers on its clock input
  # until the partition's registers meet the top's mean
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "pifo_partition"} {
      continue
    }
    set gate [[[[$inst findITerm core_clk] getNet] getFirstOutput] getInst]
    while {![string match ICG* [[$gate getMaster] getName]]} {
      set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
    }
    set pin "[$inst getName]/core_clk"
    set clock_pin [get_pins "[$gate getName]/CLK"]
    set count 0
    while {[set arrival [expr {[pin_arrival $pin] + $internal}]] < $registers - 10.0} {
      set missing [buffers_for [expr {$registers - $arrival}]]
      for {set step 0} {$step < $missing} {incr step} {
        set net [get_nets -of_objects $clock_pin]
        delay_loads $net $clock_pin [regsub -all {\W+} [$inst getName] _]_clock_delay_[incr count] [location_of $gate]
      }
      if {$count > 20} {
        error "$pin: no balance after $count delay buffers"
      }
      clock_parasitics
    }
    puts [format "%s registers at %.1f ps after %d delay buffers" [$inst getName] $arrival $count]
  }

  # port registers within 35 ps of the mean at both corners, against the 56 ps
  # that sign-off allows
  detailed_placement
  pull_in_late core_clk 35.0 35.0 [port_registers] {slow fast}
  push_out_early core_clk 35.0 {slow fast}
  clock_parasitics
}

# the axi_clk registers sit ahead of the core_clk ones by the offset that
# splits the 0 to 100 ps window at the pin between the crossings each way
set axi_port [$block findBTerm axi_clk]
set axi_box [$axi_port getBBox]
set units [$block getDbUnitsPerMicron]
set axi_location [list [expr {double([$axi_box xMax]) / $units + 2.0}] [expr {double([$axi_box yMin]) / $units}]]
set target [expr {$registers - $::env(AXI_CLOCK_OFFSET)}]
set count 0
while {[set arrival [mean_clock_arrival axi_clk slow]] < $target - 10.0} {
  set missing [buffers_for [expr {$target - $arrival}]]
  for {set step 0} {$step < $missing} {incr step} {
    set net [get_nets [[$axi_port getNet] getName]]
    delay_loads $net [get_pins -of_objects $net -filter "direction==input"] axi_clk_delay_[incr count] $axi_location
  }
  if {$count > 60} {
    error "axi_clk: no balance after $count delay buffers"
  }
  clock_parasitics
}
puts [format "axi_clk registers at %.1f ps after %d delay buffers" $arrival $count]
