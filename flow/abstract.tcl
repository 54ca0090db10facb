source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/final.odb
read_spef $::env(LEVEL_DIR)/final.spef
set_thread_count $::env(FLOW_THREADS)

# the timing view would count the port driver into every input arc, and the
# port load into every output arc on top of the load that the top puts on it
# (12 to 36 ps too slow at SS, so hold from the outputs read optimistic), so
# it is written from a copy of the constraints without set_driving_cell and
# set_load
set views $::env(LEVEL_DIR)/views
set source [open $::env(SDC)]
set copy [open $views/views_$::env(CORNER).sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_load *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $views/views_$::env(CORNER).sdc

if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$::env(CORNER).lib
