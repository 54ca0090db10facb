source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/scan_chains.odb
read_sdc $::env(SDC)
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Dequeue port registers that global placement left outside the column west of
# their partition move to the nearest place in it, and the legalisation below
# settles them. Slice 2's request registers stood 7 um below its partition
# otherwise. The column starts a micrometre above the partition's bottom, so
# that legalisation keeps them beside it.
if {$::env(DESIGN) eq "pifo_top"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[regexp {gen_port\W*(\d+)} [$inst getName] -> slice] && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[[$inst getMaster] getName] eq "pifo_partition"} {
        set partition($slice) $box
      } else {
        set table($slice) $box
      }
    }
  }
  set moved 0
  foreach port [get_ports {deq_req_valid* deq_req_ready* deq_ptr_valid* deq_ptr[*]}] {
    regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit
    set slice [expr {$bus eq "deq_ptr" ? $bit / 16 : $bit}]
    set x_low [$table($slice) xMax]
    set x_high [$partition($slice) xMin]
    set y_low [expr {[$partition($slice) yMin] + $units}]
    set y_high [[$block getCoreArea] yMax]
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {min(max([$box xMin], $x_low), $x_high - [$box getDX])}]
      set y [expr {min(max([$box yMin], $y_low), $y_high - [$box getDY])}]
      if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "dequeue registers moved into their columns: $moved"
}

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair on placement parasitics
repair_timing -setup -skip_pin_swap -skip_last_gasp -repair_tns 0 -max_passes 50
global_connect

# legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(LEVEL_DIR)/placed.odb
