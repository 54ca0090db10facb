# The clock enters at the west edge and must reach slices up to 800 um away.
# A spine of trunk buffers takes it to the die's centre. From there a tree
# reaches one tap per slice and one for the control region, every tap over
# the same number of stages of one length, so the taps are balanced by the
# structure and not by delay buffers. A path shorter than the longest is
# lengthened by zigzags in y below the partitions. The tree builder grows
# only the taps' nets, and each partition's root gate is fed afterwards from
# its slice's path at the level that matches the partition's own insertion.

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

# stage ends from one point to another over the given stages, each of the
# given Manhattan length. Stages alternate up and down by the same height in y,
# so the path's x progress is what the direct distance needs.
proc stage_points {from to stages length low high} {
  lassign $from x0 y0
  lassign $to x1 y1
  set h [expr {abs($x1 - $x0)}]
  set v [expr {$y1 - $y0}]
  set pairs [expr {$stages / 2}]
  set drift [expr {double($v) / $stages}]
  set spare [expr {$stages * $length - $h - ($stages - 2 * $pairs) * abs($drift)}]
  if {$spare < -0.01 || ($pairs == 0 && $spare > 0.01)} {
    error [format "no path of %d stages of %.1f um from (%.1f %.1f) to (%.1f %.1f)" $stages $length $x0 $y0 $x1 $y1]
  }
  set height [expr {$pairs ? $spare / (2.0 * $pairs) : 0.0}]
  if {$height < abs($drift) - 0.01} {
    error [format "path to (%.1f %.1f) too steep for %d stages" $x1 $y1 $stages]
  }
  foreach sign {1 -1} {
    set points {}
    set x $x0
    set y $y0
    set fits 1
    for {set stage 0} {$stage < $stages} {incr stage} {
      if {$stage == $stages - 1} {
        set x $x1
        set y $y1
      } else {
        set dy [expr {$stage < 2 * $pairs ? $drift + ($stage % 2 ? -$sign : $sign) * $height : $drift}]
        set x [expr {$x + ($x1 >= $x0 ? 1 : -1) * ($length - abs($dy))}]
        set y [expr {$y + $dy}]
      }
      if {$y < $low || $y > $high} {
        set fits 0
      }
      lappend points [list $x $y]
    }
    if {$fits} {
      return $points
    }
  }
  error [format "zigzag of %.1f um to (%.1f %.1f) leaves the band %.1f to %.1f" $height $x1 $y1 $low $high]
}

# the zigzag that spends the given spare length over the given stages
proc zigzag_height {spare stages} {
  if {$spare < -0.01} {
    return 1e9
  }
  if {$stages < 2} {
    return [expr {$spare > 0.01 ? 1e9 : 0.0}]
  }
  return [expr {$spare / (2.0 * ($stages / 2))}]
}

# The last stage of a leaf climbs from the trunk line to its tap, and starts
# where that takes exactly one stage, on the side the path comes from.
proc climb_start {start tap length trunk_y} {
  set rise [expr {abs([lindex $tap 1] - $trunk_y)}]
  if {$rise > $length} {
    return ""
  }
  set side [expr {[lindex $tap 0] >= [lindex $start 0] ? -1 : 1}]
  return [list [expr {[lindex $tap 0] + $side * ($length - $rise)}] $trunk_y]
}

# the zigzag that a leaf path of the given stages needs, or 1e9
proc leaf_height {start tap stages length trunk_y} {
  if {$stages == 1} {
    set distance [expr {abs([lindex $tap 0] - [lindex $start 0]) + abs([lindex $tap 1] - [lindex $start 1])}]
    return [expr {abs($distance - $length) < 0.01 ? 0.0 : 1e9}]
  }
  set climb [climb_start $start $tap $length $trunk_y]
  if {$climb eq ""} {
    return 1e9
  }
  return [zigzag_height [expr {($stages - 1) * $length - abs([lindex $climb 0] - [lindex $start 0])}] [expr {$stages - 1}]]
}

proc leaf_points {start tap stages length trunk_y low high} {
  if {$stages == 1} {
    return [list $tap]
  }
  set climb [climb_start $start $tap $length $trunk_y]
  return [concat [stage_points $start $climb [expr {$stages - 1}] $length $low $high] [list $tap]]
}

# a spot on a macro or partition moves along x to the nearer side of it
proc free_spot {x y blocked} {
  foreach box $blocked {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set x [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return [list $x $y]
}

proc lay_stages {master name input points blocked} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach point $points {
    lassign [free_spot {*}$point $blocked] x y
    set buffer [new_buffer $master ${name}_[incr count] $input [expr {int($x * $units)}] [expr {int($y * $units)}]]
    set input [[$buffer findITerm Y] getNet]
  }
  return $input
}

proc build_tree {clock_port stage_target control_extra {place_command {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_left [expr {double([$core xMin]) / $units}]
  set core_right [expr {double([$core xMax]) / $units}]
  set core_bottom [expr {double([$core yMin]) / $units}]

  # flow tables mark the slices, partitions the height free of macros
  set memories {}
  set blocked {}
  set floor [expr {double([$core yMax]) / $units}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin 3.0
    lappend blocked [list [expr {double([$box xMin]) / $units - $margin}] [expr {double([$box yMin]) / $units - $margin}] \
      [expr {double([$box xMax]) / $units + $margin}] [expr {double([$box yMax]) / $units + $margin}]]
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend memories [expr {double([$box xMin]) / $units}]
    } else {
      set floor [expr {min($floor, double([$box yMin]) / $units)}]
    }
  }
  set memories [lsort -real $memories]
  set trunk_y [expr {($core_bottom + $floor) / 2}]
  set low [expr {$core_bottom + 3.0}]
  set high [expr {$floor - 3.0}]
  set bounds [concat $core_left $memories $core_right]

  # sinks of each region, partition root gates aside
  set port [$block findBTerm $clock_port]
  set port_net [$port getNet]
  set regions [lrepeat [expr {[llength $bounds] - 1}] {}]
  set roots {}
  foreach iterm [$port_net getITerms] {
    lassign [box_centre [$iterm getBBox]] x y
    set x [expr {double($x) / $units}]
    for {set region 0} {$region < [llength $bounds] - 1} {incr region} {
      if {$x >= [lindex $bounds $region] && $x < [lindex $bounds [expr {$region + 1}]]} {
        break
      }
    }
    if {[gates_partition [$iterm getInst]]} {
      lappend roots [list $region $iterm]
    } else {
      lset regions $region [concat [lindex $regions $region] [list $iterm]]
    }
  }

  # taps at the centre of each region's sinks, where the tree builder would
  # move them, or beside the macro that covers that spot, unless the given
  # command places them
  set taps {}
  if {$place_command ne ""} {
    set taps [lmap place [{*}$place_command $regions $blocked [list $low $high]] {free_spot {*}$place $blocked}]
  }
  for {set region 0} {$region < [llength $regions] && $place_command eq ""} {incr region} {
    set members [lindex $regions $region]
    if {![llength $members]} {
      error "region $region has no clock sinks"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [box_centre [$iterm getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend taps [free_spot [expr {$sum_x / [llength $members] / $units}] \
      [expr {$sum_y / [llength $members] / $units}] $blocked]
  }

  # spine from the pin to the centre: down the control region to the trunk
  # line, then along it, a buffer at the pin and then one every stage
  lassign [box_centre [$port getBBox]] port_x port_y
  set port_y [expr {double($port_y) / $units}]
  set spine_x [expr {$core_left + 1.0}]
  set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}] $trunk_y]

  # Taps placed by a command end the spine midway between the outermost taps
  # instead, where the longest path, which every path must match, is
  # shortest. The slices' taps stand in the west part of each slice, so that
  # point lies west of the die's centre.
  if {$place_command ne ""} {
    set xs [lmap tap $taps {lindex $tap 0}]
    lset centre 0 [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  }
  set drop [expr {abs($port_y - $trunk_y)}]
  set run [expr {$drop + [lindex $centre 0] - $spine_x}]
  set spine_stages [expr {max(1, int(ceil($run / $stage_target)))}]
  set spine [list [list $spine_x $port_y]]
  for {set stage 1} {$stage <= $spine_stages} {incr stage} {
    set along [expr {$run * $stage / $spine_stages}]
    if {$along <= $drop} {
      lappend spine [list $spine_x [expr {$port_y + ($trunk_y > $port_y ? $along : -$along)}]]
    } else {
      lappend spine [list [expr {$spine_x + $along - $drop}] $trunk_y]
    }
  }
  set centre_net [lay_stages $trunk_master ${clock_port}_spine $port_net $spine $blocked]

  # the slices pair up west and east of the centre, the control region alone
  set slices {}
  for {set region 1} {$region < [llength $regions]} {incr region} {
    lappend slices $region
  }
  set half [expr {[llength $slices] / 2}]
  set groups [list [list 0] [lrange $slices 0 [expr {$half - 1}]] [lrange $slices $half end]]
  set room [expr {min($trunk_y - $low, $high - $trunk_y)}]

  # the fewest stages of at most the target length that every path can take
  # with zigzags inside the band, and for each pair the fork and the stages
  # to it that need the lowest zigzag
  set distances [lmap tap $taps {expr {abs([lindex $tap 0] - [lindex $centre 0]) + abs([lindex $tap 1] - $trunk_y)}}]
  set farthest [tcl::mathfunc::max {*}[lrange $distances 1 end]]
  set best {}
  set trials {}
  for {set stages 2} {$stages < 20} {incr stages} {
    set shortest [expr {max($farthest / $stages, [lindex $distances 0] / ($stages + $control_extra))}]
    for {set length $shortest} {$length <= $stage_target} {set length [expr {$length + 1.0}]} {
      lappend trials [list $stages $length]
    }
  }
  foreach trial $trials {
    lassign $trial stages length
    if {$best ne ""} {
      break
    }
    set plan {}
    set worst 0.0
    foreach group $groups {
      if {[llength $group] == 1} {
        set count [expr {$stages + $control_extra}]
        set height [leaf_height $centre [lindex $taps [lindex $group 0]] $count $length $trunk_y]
        lappend plan [list $centre $count 0]
        set worst [expr {max($worst, $height)}]
        continue
      }
      set xs [lmap region $group {lindex $taps $region 0}]
      set choice {}
      for {set to_fork 1} {$to_fork < $stages} {incr to_fork} {
        set branches [expr {$stages - $to_fork}]
        set west [expr {[tcl::mathfunc::min {*}$xs] - $length}]
        set east [expr {[tcl::mathfunc::max {*}$xs] + $length}]
        for {set x $west} {$x <= $east} {set x [expr {$x + 1.0}]} {
          set fork [list $x $trunk_y]
          set height [zigzag_height [expr {$to_fork * $length - abs($x - [lindex $centre 0])}] $to_fork]
          foreach region $group {
            set height [expr {max($height, [leaf_height $fork [lindex $taps $region] $branches $length $trunk_y])}]
          }
          if {$choice eq "" || $height < [lindex $choice 0]} {
            set choice [list $height $fork $to_fork $branches]
          }
        }
      }
      lappend plan [lrange $choice 1 end]
      set worst [expr {max($worst, [lindex $choice 0])}]
    }
    if {$worst <= $room} {
      set best [list $stages $length $plan]
    }
  }
  if {$best eq ""} {
    error "no tree within $stage_target um stages and a zigzag of $room um"
  }
  lassign $best stages length plan

  # the tree, one path per fork and per tap, each tap buffer the last stage
  set tap_nets {}
  foreach group $groups entry $plan {
    lassign $entry fork to_fork branches
    set input $centre_net
    set start $centre
    if {$branches} {
      set points [stage_points $centre $fork $to_fork $length $low $high]
      set input [lay_stages $trunk_master ${clock_port}_branch_[join $group _] $input $points $blocked]
      set start [lindex $points end]
    }
    foreach region $group {
      set stage_count [expr {$branches ? $branches : $to_fork}]
      set points [leaf_points $start [lindex $taps $region] $stage_count $length $trunk_y $low $high]
      set feed [lay_stages $trunk_master ${clock_port}_path_$region $input [lrange $points 0 end-1] $blocked]
      lassign [free_spot {*}[lindex $points end] $blocked] x y
      set tap [new_buffer $master ${clock_port}_tap_$region $feed [expr {int($x * $units)}] [expr {int($y * $units)}]]
      set net [[$tap findITerm Y] getNet]
      foreach iterm [lindex $regions $region] {
        $iterm disconnect
        $iterm connect $net
      }
      lappend tap_nets [list [$tap getName] [$net getName] [llength [lindex $regions $region]] $region]
    }
  }

  # root gates wait on the net before their slice's tap until the tree is built
  foreach root $roots {
    lassign $root region iterm
    set feed [[[$block findInst ${clock_port}_tap_$region] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $feed
  }
  puts [format "clock tree %s: spine of %d stages, %d stages of %.1f um to every tap, %d partition root gates, taps %s" \
    $clock_port [llength $spine] $stages $length [llength $roots] [lmap tap $tap_nets {lindex $tap 2}]]
  return $tap_nets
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

# the mean arrival at SS of each region's registers, one tap master at a time
proc tap_arrivals {taps master} {
  foreach tap $taps {
    replace_master [lindex $tap 0] $master
  }
  clock_parasitics
  return [lmap tap $taps {region_arrival [lindex $tap 1]}]
}

proc replace_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
  }
}

# Each tap takes the one size that brings its region nearest a common arrival,
# the arrival that leaves the smallest spread over the regions.
proc trim_taps {taps masters} {
  set table {}
  foreach master $masters {
    set arrivals [tap_arrivals $taps $master]
    puts [format "tap arrivals with %s: %s" $master [lmap arrival $arrivals {format %.1f $arrival}]]
    lappend table $arrivals
  }
  set best {}
  foreach row $table {
    foreach target $row {
      set choice {}
      set spread 0.0
      for {set tap 0} {$tap < [llength $taps]} {incr tap} {
        set pick [lindex [lsort -real -index 0 [lmap master $masters row $table {
          list [expr {abs([lindex $row $tap] - $target)}] $master}]] 0]
        lappend choice [lindex $pick 1]
        set spread [expr {max($spread, [lindex $pick 0])}]
      }
      if {$best eq "" || $spread < [lindex $best 0]} {
        set best [list $spread $target $choice]
      }
    }
  }
  lassign $best spread target choice
  foreach tap $taps master $choice {
    replace_master [lindex $tap 0] $master
  }
  clock_parasitics
  puts [format "tap trim to %.1f ps: %s, arrivals %s" $target $choice \
    [lmap tap $taps {format %.1f [region_arrival [lindex $tap 1]]}]]
}

set group_nets [group_registers 24.0 16 ICGx8DC_ASAP7_75t_R]
set_cts_config -skip_nets $group_nets

# TOP_CLOCK=columns: each region's own tree below its tap, flow/clock_columns.tcl
set columns [expr {$::env(TOP_CLOCK) eq "columns"}]
if {$columns} {
  source $::env(FLOW_DIR)/clock_columns.tcl
  group_free_registers core_clk 24.0 16 [lindex $::env(COLUMN_GROUP_BUFFERS) end]
  set taps [build_tree core_clk $::env(TREE_STAGE_UM) $::env(TREE_CONTROL_EXTRA) column_roots]
  set leaves [build_columns core_clk $taps]
} else {
  set taps [build_tree core_clk $::env(TREE_STAGE_UM) $::env(TREE_CONTROL_EXTRA)]
}

# spine and branches: double spacing on the clock layers. Double width is no
# legal width in the kit (even multiples of the minimum fail M4.W.3 to
# M7.W.3 in its rule deck, and the next width of the LEF tables is five times).
set block [ord::get_db_block]
create_ndr -name clock_tree -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set tree_nets 0
set column_nets {}
if {$columns} {
  set leaf_nets [lmap leaf $leaves {lindex $leaf 1}]
  foreach net [$block getNets] {
    if {[regexp {^core_clk_column_} [$net getName]] && [$net getName] ni $leaf_nets} {
      lappend column_nets [$net getName]
    }
  }
  lappend column_nets {*}[lmap tap $taps {lindex $tap 1}]
}
foreach net [$block getNets] {
  if {[regexp {^core_clk_(spine|branch|path)_} [$net getName]]
      || [$net getName] in [lmap tap $taps {[[[$block findInst [lindex $tap 0]] findITerm A] getNet] getName}]
      || [$net getName] in $column_nets} {
    assign_ndr -ndr clock_tree -net [$net getName]
    incr tree_nets
  }
}
puts "clock tree nets with double spacing: $tree_nets"

# the tree builder moves each tap to the centre of its sinks, which would
# lengthen the last stage of the tree unevenly, so the taps go back to their
# places and their first net belongs to each region's own tree. With columns
# it grows axi_clk alone, since every core_clk sink already hangs on a leaf.
set tap_places [lmap tap $taps {[$block findInst [lindex $tap 0]] getLocation}]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -clk_nets [concat [expr {$columns ? {} : [lmap tap $taps {lindex $tap 1}]}] axi_clk] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
foreach tap $taps place $tap_places {
  [$block findInst [lindex $tap 0]] setLocation {*}$place
}
pull_up_macro_gates

set ::clock_tree_built 1
set internal [view_latency [lsearch -inline $::env(SLOW_LIBERTY) *pifo_partition_ss.lib] core_clk]
if {$columns} {
  clock_parasitics
  trim_sizes tap [lmap tap $taps {list [lindex $tap 0] $::env(TAP_BUFFERS)}]
  set leaves [lmap leaf $leaves {expr {[$block findInst [lindex $leaf 0]] eq "NULL" ? [continue] : $leaf}}]
  trim_sizes leaf [lmap leaf $leaves {list [lindex $leaf 0] $::env(COLUMN_LEAF_BUFFERS)}]
  trim_sizes "group driver" [group_drivers $::env(COLUMN_GATES) $::env(COLUMN_GROUP_BUFFERS)] $::env(COLUMN_GATE_SLEW)
} else {
  trim_taps $taps $::env(TAP_BUFFERS)
}
clock_parasitics
split_leaves 25.0 8.0 20.0
pull_in_late core_clk 50.0 50.0
push_out_early core_clk 40.0
clock_parasitics
set registers [mean_clock_arrival core_clk slow]
puts [format "core_clk registers %.1f ps, partition view latency %.1f ps" $registers $internal]

# Each partition's root gate hangs on its slice's path at the level where the
# partition's own insertion matches the top's tree below it: the tap's own
# net, the net into the tap, or a net up to four stages before it. One delay
# buffer then trims a partition that is still early.
proc partition_offsets {internal registers} {
  clock_parasitics
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pifo_partition"} {
      dict set offsets [$inst getName] [expr {[pin_arrival "[$inst getName]/core_clk"] + $internal - $registers}]
    }
  }
  return $offsets
}

proc root_gate {inst} {
  set gate [[[[$inst findITerm core_clk] getNet] getFirstOutput] getInst]
  while {![string match ICG* [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  return $gate
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pifo_partition"} {
    continue
  }
  set gate [root_gate $inst]
  set tap [lindex [lmap iterm [[[$gate findITerm CLK] getNet] getITerms] {
    expr {[string match core_clk_tap_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}}] 0]
  set levels [list [[$tap findITerm Y] getNet]]
  set stage $tap
  while {[llength $levels] < 6} {
    set net [[$stage findITerm A] getNet]
    lappend levels $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match core_clk_* [[$driver getInst] getName]]} {
      break
    }
    set stage [$driver getInst]
  }
  lappend partitions [list $inst $gate $levels]
}
set trials {}
for {set level 0} {$level < 6} {incr level} {
  foreach entry $partitions {
    lassign $entry inst gate levels
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect [lindex $levels [expr {min($level, [llength $levels] - 1)}]]
  }
  set offsets [partition_offsets $internal $registers]
  puts "partition offsets with the gates $level stages above the tap's net: [dict map {name offset} $offsets {format %.1f $offset}]"
  lappend trials $offsets
}
foreach entry $partitions {
  lassign $entry inst gate levels
  set pick [lindex [lsort -real -index 0 [lmap level {0 1 2 3 4 5} {
    list [expr {abs([dict get [lindex $trials $level] [$inst getName]])}] $level}]] 0 1]
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect [lindex $levels [expr {min($pick, [llength $levels] - 1)}]]
  puts "[$inst getName]: root gate on [[lindex $levels [expr {min($pick, [llength $levels] - 1)}]] getName]"
}
set offsets [partition_offsets $internal $registers]
dict for {name offset} $offsets {
  if {$offset < -15.0} {
    set inst [$block findInst $name]
    set clock_pin [get_pins "[[root_gate $inst] getName]/CLK"]
    delay_loads [get_nets -of_objects $clock_pin] $clock_pin [regsub -all {\W+} $name _]_clock_trim \
      [location_of [root_gate $inst]]
  }
}
set offsets [partition_offsets $internal $registers]
dict for {name offset} $offsets {
  puts [format "%s registers %+.1f ps from the top's mean at SS" $name $offset]
}

