foreach library $::env(LIBERTY) {
  read_liberty $library
}

# no constraints are read: OpenSTA keeps a defined clock's rate on the pins of
# its tree whatever the activity says, which would run gated clocks at idle
read_db $::env(DB)
read_spef $::env(SPEF)

# the kit's resistances, and M8 and M9 from the extraction rules, which the
# platform leaves at zero
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# activity of this level's cells, in toggles per second
set scope $::env(SCOPE)
set leaf_pins {}
foreach pin [get_pins -hierarchical *] {
  dict set leaf_pins $scope[string map {\\ {}} [get_full_name $pin]] $pin
}
set annotated 0
set stream [open $::env(ACTIVITY)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name toggles density duty
  if {[dict exists $leaf_pins $name]} {
    sta::set_power_pin_activity [dict get $leaf_pins $name] $density $duty
    incr annotated
  }
}
close $stream
puts "ir: $annotated of [dict size $leaf_pins] pins annotated"

# macros and partitions draw the power found for them by the power check
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}
set stream [open $::env(INSTANCE_POWER)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name watts
  if {![dict exists $instances $name]} {
    puts "IR ERROR no instance $name in $::env(DB)"
    exit 1
  }
  set_pdnsim_inst_power -inst [dict get $instances $name] -power $watts
}
close $stream
report_power

# the top is fed at its bumps, each over the width of the M9 strap under it
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bumps {}
if {$::env(FEED) eq "bumps"} {
  set stream [open $::env(BUMPS)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] net x y
    dict lappend bumps $net [list $x $y]
  }
  close $stream
}
foreach {net volts} [list VDD $::env(SUPPLY_V) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources {}
  if {$::env(FEED) eq "bumps"} {
    if {![dict exists $bumps $net]} {
      puts "IR ERROR no bumps for $net in $::env(BUMPS)"
      exit 1
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set sources $::env(OUT)/$net.vsrc
    set stream [open $sources w]
    foreach bump [dict get $bumps $net] {
      lassign $bump x y
      set size 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= $x * $dbu && $x * $dbu <= $x1 && $y0 <= $y * $dbu && $y * $dbu <= $y1} {
          set size [expr {($x1 - $x0) / $dbu}]
        }
      }
      if {$size == 0} {
        puts "IR ERROR bump $net ($x, $y) is on no M9 strap of its net"
        exit 1
      }
      puts $stream [format "%.4f,%.4f,%.4f,%g" $x $y $size $volts]
    }
    close $stream
  }

  puts "ir: net $net"
  if {$sources eq ""} {
    analyze_power_grid -net $net -voltage_file $::env(OUT)/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(OUT)/$net.voltage.csv
  }
}
