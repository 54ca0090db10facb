source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LEVEL_DIR)/final.odb
set_thread_count $::env(FLOW_THREADS)

# the flavours share footprint and pins, so the routing and the extraction stand
read_spef -corner slow $::env(LEVEL_DIR)/final.spef
read_spef -corner fast $::env(LEVEL_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_corners vt_swap_before

# clock gates stay, since a faster gate moves its registers' clock
proc flavor {inst tag} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || ![regexp {^(.+)_ASAP7_75t_[RL]$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$tag]
}

proc path_instances {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  return $insts
}

# setup misses and near misses at SS: every RVT cell on them moves to LVT
set swapped {}
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $::env(SWAP_SETUP_MARGIN)]
foreach path_end $paths {
  foreach inst [path_instances $path_end] {
    set master [flavor $inst L]
    if {$master ne "NULL" && [[$inst getMaster] getName] ne [$master getName]} {
      $inst swapMaster $master
      dict set swapped [$inst getName] $inst
    }
  }
}
puts "vt swap: [dict size $swapped] cells on [llength $paths] paths"

# a swapped cell on a path that now misses its hold margin goes back to RVT
set restored 0
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(SWAP_HOLD_MARGIN)] {
    foreach inst [path_instances $path_end] {
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [flavor $inst R]
        dict unset swapped [$inst getName]
        incr restored
      }
    }
  }
}
puts "vt swap: $restored cells back to RVT for hold, [dict size $swapped] swapped"
report_corners vt_swap
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v
