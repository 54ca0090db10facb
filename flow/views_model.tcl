source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# the timing view would count the port driver into every input arc, so it is
# written from a copy of the constraints without set_driving_cell. set_load goes
# too, because write_timing_model sets the port loads aside without computing
# the port drivers' delays again, which left the 10 fF port load in every
# output arc on top of the table's own (12 to 36 ps more than flat timing).
set source [open $::env(SDC)]
set copy [open $::env(SDC_COPY) w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_load *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $::env(SDC_COPY)

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT)
