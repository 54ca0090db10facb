# The tree builder's trees below the taps of the spine and tree differed by
# region from 124 to 211 ps and spread by 79 to 108 ps inside each slice,
# most of it between the tap and the register-group gates
# (runs/top_clock_columns.rst). Every region therefore gets a binary tree of
# its own, of one depth in every region: its sinks are halved by place down
# to leaves of an equal share, and each parent stands where the wire to its
# farthest leaf is as long through either child. The tree builder then
# grows axi_clk only.

proc in_block {x y blocked} {
  foreach box $blocked {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# A parent stands where the wire from it to the farthest leaf is as long
# through either child, each child bringing the longest wire below it. Such
# points on shortest paths between the two children form a diagonal across
# their bounding box, and the one nearest the midpoint that no macro or
# partition covers is taken. Where the whole diagonal is covered, or one
# child's wire is longer than the two lie apart, the nearest free point of
# equal wire off the shortest paths is taken.
proc merge_point {a a_wire b b_wire blocked} {
  lassign $a x0 y0
  lassign $b x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set to_a [expr {($dx + $dy + $b_wire - $a_wire) / 2.0}]
  set middle [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set best ""
  if {$to_a >= 0.0 && $to_a <= $dx + $dy} {
    set steps 64
    set first [expr {max(0.0, $to_a - $dy)}]
    set last [expr {min($dx, $to_a)}]
    for {set step 0} {$step <= $steps} {incr step} {
      # t along x from a, the rest in y
      set t [expr {$first + ($last - $first) * $step / double($steps)}]
      set x [expr {$x0 + ($x1 >= $x0 ? $t : -$t)}]
      set y [expr {$y0 + ($y1 >= $y0 ? $to_a - $t : $t - $to_a)}]
      if {[in_block $x $y $blocked]} {
        continue
      }
      set offset [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
      if {$best eq "" || $offset < [lindex $best 0]} {
        set best [list $offset $x $y]
      }
    }
  }
  if {$best eq ""} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin 120.0
    set left [expr {max(min($x0, $x1) - $margin, double([$core xMin]) / $units + 1.0)}]
    set right [expr {min(max($x0, $x1) + $margin, double([$core xMax]) / $units - 1.0)}]
    set bottom [expr {max(min($y0, $y1) - $margin, double([$core yMin]) / $units + 1.0)}]
    set top [expr {min(max($y0, $y1) + $margin, double([$core yMax]) / $units - 1.0)}]
    for {set x $left} {$x <= $right} {set x [expr {$x + 1.0}]} {
      for {set y $bottom} {$y <= $top} {set y [expr {$y + 1.0}]} {
        if {[in_block $x $y $blocked]} {
          continue
        }
        set through_a [expr {abs($x - $x0) + abs($y - $y0) + $a_wire}]
        set through_b [expr {abs($x - $x1) + abs($y - $y1) + $b_wire}]
        set cost [expr {10.0 * abs($through_a - $through_b) + $through_a + $through_b}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
    }
  }
  lassign $best cost x y
  set wire [expr {max(abs($x - $x0) + abs($y - $y0) + $a_wire, abs($x - $x1) + abs($y - $y1) + $b_wire)}]
  return [list $x $y $wire]
}

proc centre_of {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1] / [llength $sinks]}]
    set y [expr {$y + [lindex $sink 2] / [llength $sinks]}]
  }
  return [list $x $y]
}

proc span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# a cluster that one leaf can drive: at most its share of sinks, all near
# its centre
proc leaf_fits {sinks share} {
  lassign [centre_of $sinks] x y
  foreach sink $sinks {
    if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) > $::env(COLUMN_LEAF_REACH)} {
      return 0
    }
  }
  return [expr {[llength $sinks] <= $share}]
}

# The cut in x or y that leaves the sinks in the smallest spans, each sink
# counting the span of its half, so that an outlier is not cut off alone.
# Either half must still fit its leaves at the share of sinks a leaf.
proc best_cut {sinks room} {
  set best ""
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $sinks]
    set count [llength $sorted]
    for {set cut [expr {max(1, $count - $room)}]} {$cut <= min($count - 1, $room)} {incr cut} {
      set low [lrange $sorted 0 [expr {$cut - 1}]]
      set high [lrange $sorted $cut end]
      set cost [expr {$cut * [span_of $low] + ($count - $cut) * [span_of $high]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $low $high]
      }
    }
  }
  return [lrange $best 1 2]
}

# A node is {x y wire children} and a leaf {x y 0 {} sinks}, sinks being
# {iterm x y} in microns and wire the longest wire from the node to a leaf.
# Every leaf lies at the same depth and drives at most the given share of
# the region's sinks: a cluster that one leaf can drive goes down the
# remaining levels as a chain of single buffers.
proc column_node {sinks levels share blocked} {
  set place [free_spot {*}[centre_of $sinks] $blocked]
  if {$levels == 0} {
    return [list {*}$place 0.0 {} $sinks]
  }
  if {[leaf_fits $sinks $share] || [llength $sinks] < 2} {
    set child [column_node $sinks [expr {$levels - 1}] $share $blocked]
    return [list {*}[lrange $child 0 2] [list $child]]
  }
  lassign [best_cut $sinks [expr {(1 << ($levels - 1)) * $share}]] low high
  set low [column_node $low [expr {$levels - 1}] $share $blocked]
  set high [column_node $high [expr {$levels - 1}] $share $blocked]
  return [list {*}[merge_point [lrange $low 0 1] [lindex $low 2] [lrange $high 0 1] [lindex $high 2] $blocked] \
    [list $low $high]]
}

# build_tree asks for the tap places. Each region's column tree has its root
# where its two halves meet, which can lie high in the slice's column,
# beyond the reach of the tree's last stage, so the tap stands in the band
# below the partitions and drives the root. Every tap is placed so that the
# wire from it to every leaf is the same in every region: the longest that a
# region needs, with its root straight above the band. Column buffers keep
# 1 um from macros and partitions, where the trunk buffers keep 3, since the
# dequeue registers' strip north of each partition is only 6.48 um tall.
proc column_roots {regions trunk_blocked band} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {double([$core xMin]) / $units + 2.0}]
  set right [expr {double([$core xMax]) / $units - 2.0}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {double([$box xMin]) / $units - 1.0}] [expr {double([$box yMin]) / $units - 1.0}] \
        [expr {double([$box xMax]) / $units + 1.0}] [expr {double([$box yMax]) / $units + 1.0}]]
    }
  }
  lassign $band low high
  set longest 0.0
  for {set region 0} {$region < [llength $regions]} {incr region} {
    set sinks [lmap iterm [lindex $regions $region] {
      lassign [box_centre [$iterm getBBox]] x y
      list $iterm [expr {double($x) / $units}] [expr {double($y) / $units}]
    }]
    set share [expr {int(ceil(double([llength $sinks]) / (1 << $::env(COLUMN_LEVELS))))}]
    set ::column_plans($region) [column_node $sinks $::env(COLUMN_LEVELS) $share $blocked]
    lassign $::column_plans($region) x y wire
    set longest [expr {max($longest, $wire + max(0.0, $y - $high, $low - $y))}]
  }
  set places {}
  for {set region 0} {$region < [llength $regions]} {incr region} {
    lassign $::column_plans($region) root_x root_y wire
    set feed [expr {$longest - $wire}]
    set best ""
    for {set x [expr {max($left, $root_x - $feed)}]} {$x <= min($right, $root_x + $feed)} {set x [expr {$x + 1.0}]} {
      for {set y $low} {$y <= $high} {set y [expr {$y + 1.0}]} {
        if {[in_block $x $y $trunk_blocked]} {
          continue
        }
        set miss [expr {abs(abs($x - $root_x) + abs($y - $root_y) - $feed)}]
        set cost [expr {10.0 * $miss + abs($x - $root_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $miss]
        }
      }
    }
    lassign $best cost x y miss
    puts [format "column root %d at (%.1f %.1f), %.1f um of wire below it, tap at (%.1f %.1f), %.1f um short" \
      $region $root_x $root_y $wire $x $y $miss]
    lappend places [list $x $y]
  }
  return $places
}

proc lay_column {node input name level index} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $node x y wire children sinks
  set master [[ord::get_db] findMaster [expr {[llength $children] ? $::env(CTS_ROOT_BUFFER) : $::env(COLUMN_LEAF_BUFFER)}]]
  set buffer [new_buffer $master ${name}_${level}_$index $input [expr {int($x * $units)}] [expr {int($y * $units)}]]
  set net [[$buffer findITerm Y] getNet]
  if {![llength $children]} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    return [list [list [$buffer getName] [$net getName]]]
  }
  set leaves {}
  set count 0
  foreach child $children {
    lappend leaves {*}[lay_column $child $net $name [expr {$level + 1}] [expr {2 * $index + $count}]]
    incr count
  }
  return $leaves
}

# each tap's net takes its region's tree; the leaves come back as {buffer net}
proc build_columns {clock_port taps} {
  set block [ord::get_db_block]
  set leaves {}
  foreach tap $taps {
    lassign $tap name net_name count region
    set net [$block findNet $net_name]
    set plan $::column_plans($region)
    set own [lay_column $plan $net ${clock_port}_column_$region 0 0]
    set reaches [lmap leaf $own {leaf_reach [lindex $leaf 1]}]
    puts [format "column tree %s: %d leaves, %.1f um of wire from the root to every leaf, leaf reach %.1f to %.1f um" \
      $name [llength $own] [lindex $plan 2] [tcl::mathfunc::min {*}$reaches] [tcl::mathfunc::max {*}$reaches]]
    lappend leaves {*}$own
  }
  return $leaves
}

# the longest Manhattan distance from a net's driver to one of its loads
proc leaf_reach {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [box_centre [[$net getFirstOutput] getBBox]] x0 y0
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [box_centre [$iterm getBBox]] x y
    set reach [expr {max($reach, double(abs($x - $x0) + abs($y - $y0)) / $units)}]
  }
  return $reach
}

# Registers on no gate hang on the leaves directly and came 35 to 45 ps
# before the gated ones, by the gate's own delay. They are grouped by place
# as the gated ones are, and each group gets a buffer at its centre that
# stands where a gate would.
proc group_free_registers {clock_port span_um limit master} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      lappend sinks [list $iterm {*}[sink_place $iterm]]
    }
  }
  set groups [split_sinks $sinks [expr {int([$block getDbUnitsPerMicron] * $span_um)}] $limit]
  set count 0
  foreach group $groups {
    set buffer [new_buffer [[ord::get_db] findMaster $master] ${clock_port}_group_[incr count] $net {*}[group_centre $group]]
    move_sinks $group [[$buffer findITerm Y] getNet]
  }
  puts "free registers: [llength $sinks] in $count groups"
}

# the register clock pins below a driver, through buffers and gates
proc registers_below {name} {
  set found {}
  set queue [list [get_full_name [output_net [get_cells $name]]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|ICG)} [master_of $cell]]} {
        set output [output_net $cell]
        if {$output ne ""} {
          lappend queue [get_full_name $output]
        }
      } elseif {[get_property $pin is_clock]} {
        lappend found [get_full_name $pin]
      }
    }
  }
  return $found
}

# Each given driver takes the size from its list that brings the mean clock
# arrival of its registers at SS nearest a common arrival, the one that
# leaves the smallest spread. The lists are tried side by side, one option
# at a time. With a slew limit, a size that leaves a register's clock slew
# above it is not offered, but for the last. Arrivals are the clock
# latencies that sign-off measures, since the largest arrival at a pin behind
# a clock gate need not be its clock's.
proc trim_sizes {label entries {slew_limit {}}} {
  set cells {}
  set below [dict create]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set known [dict create]
  dict for {pin corners} $registers {
    dict set known [get_full_name $pin] 1
  }
  foreach entry $entries {
    lassign $entry name masters
    set pins [lmap pin [registers_below $name] {expr {[dict exists $known $pin] ? $pin : [continue]}}]
    if {[llength $pins]} {
      lappend cells $entry
      dict set below $name $pins
    }
  }
  set options [llength [lindex $cells 0 1]]
  set table {}
  for {set option 0} {$option < $options} {incr option} {
    foreach cell $cells {
      replace_master [lindex $cell 0] [lindex $cell 1 $option]
    }
    clock_parasitics
    set times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
      dict set times [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
    set row {}
    foreach cell $cells {
      set pins [dict get $below [lindex $cell 0]]
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $times $pin}]] / [llength $pins]}]
      set slew 0.0
      if {$slew_limit ne ""} {
        foreach pin $pins {
          set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
        }
      }
      lappend row [list $mean $slew]
    }
    set means [lmap entry $row {lindex $entry 0}]
    puts [format "%s arrivals with option %d: %.1f to %.1f ps" $label $option \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    lappend table $row
  }
  set last [expr {$options - 1}]
  set best {}
  foreach row $table {
    foreach entry $row {
      set target [lindex $entry 0]
      set choice {}
      set spread 0.0
      for {set index 0} {$index < [llength $cells]} {incr index} {
        set pick ""
        for {set option 0} {$option <= $last} {incr option} {
          lassign [lindex $table $option $index] mean slew
          if {$slew_limit ne "" && $slew > $slew_limit && $option != $last} {
            continue
          }
          set offset [expr {abs($mean - $target)}]
          if {$pick eq "" || $offset < [lindex $pick 0]} {
            set pick [list $offset $option]
          }
        }
        lappend choice [lindex $pick 1]
        set spread [expr {max($spread, [lindex $pick 0])}]
      }
      if {$best eq "" || $spread < [lindex $best 0]} {
        set best [list $spread $target $choice]
      }
    }
  }
  lassign $best spread target choice
  set counts [dict create]
  foreach cell $cells option $choice {
    set master [lindex $cell 1 $option]
    replace_master [lindex $cell 0] $master
    dict incr counts $master
  }
  clock_parasitics
  puts [format "%s trim to %.1f ps within %.1f ps: %s" $label $target $spread $counts]
}

# register-group gates and the buffers of registers on no gate, with their sizes
proc group_drivers {gate_masters buffer_masters} {
  set entries {}
  foreach cell [get_cells -quiet * -filter "ref_name=~ICG*"] {
    if {[is_group_gate $cell]} {
      lappend entries [list [get_full_name $cell] $gate_masters]
    }
  }
  foreach cell [get_cells -quiet core_clk_group_*] {
    lappend entries [list [get_full_name $cell] $buffer_masters]
  }
  return $entries
}
