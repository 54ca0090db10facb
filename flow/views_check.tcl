# the kit's cell views carry timing groups on output pins
suppress_msg 1212
# the kit's fast RVT view adds XOR and half-adder arcs that the slow view lacks
suppress_msg 1111
# the macros' typical view serves every corner
suppress_msg 1140

foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# nothing is connected to the unread descriptor flag bits, so they have no
# parasitics, and only drivers with loads must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set name [string trim $name]
  set net [get_nets -quiet $name]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]]} {
    puts "unannotated driver $name"
    incr unannotated
  }
}
puts "unannotated drivers with loads $unannotated"

# interface paths against the clock edge at the pin, as the model states them:
# no derates, no uncertainty and an ideal input edge
set period $::env(PERIOD)
create_clock -name $::env(CLOCK) -period $period [get_ports $::env(CLOCK)]
set_propagated_clock [all_clocks]
set inputs [get_ports $::env(INPUTS)]
set outputs [get_ports $::env(OUTPUTS)]
set_input_delay 0 -clock $::env(CLOCK) $inputs
set_output_delay 0 -clock $::env(CLOCK) $outputs
set_load $::env(LOAD) $outputs

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    error "no path $args"
  }
  return [get_property [lindex $ends 0] slack]
}

# with zero port delays, a setup constraint is the period less the slack, a
# hold constraint the negative slack, and a clock-to-output delay the period
# less the slack
foreach port $::env(INPUTS) {
  foreach edge {rise fall} {
    set setup [expr {$period - [worst_slack -${edge}_from [get_ports $port] -path_delay max]}]
    set hold [expr {-[worst_slack -${edge}_from [get_ports $port] -path_delay min]}]
    puts [format "flat %s setup %s %.3f" $port $edge $setup]
    puts [format "flat %s hold %s %.3f" $port $edge $hold]
  }
  report_checks -from [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 1
}
foreach port $::env(OUTPUTS) {
  foreach edge {rise fall} {
    set delay [expr {$period - [worst_slack -${edge}_to [get_ports $port] -path_delay max]}]
    puts [format "flat %s clock_to_output %s %.3f" $port $edge $delay]
  }
  report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded -digits 1
}
