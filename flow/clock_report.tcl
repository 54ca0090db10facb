# insertion delay and spread over the register clock pins
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock %s %s insertion %.1f min %.1f max %.1f skew %.1f registers %d" $clock $corner \
      [mean_clock_arrival $clock $corner] $low $high [expr {$high - $low}] [llength $times]]
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# macro clock pins against the registers
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner seconds} $corners {
        puts [format "macro clock %s %s %s %.1f" [get_full_name $pin] $clock $corner [sta::time_sta_ui $seconds]]
      }
    }
  }
}
