# The strips between the partitions and the north core edge have no rows, so
# a net that crosses one cannot be buffered on the way. The lower layers are
# closed there, which keeps such crossings on M4 and M6.
# The region reaches a micron into the partition, which blocks these layers
# anyway: the global router left the gcell row across the partition's edge
# open, and a 149 um crossing went on M2 in its upper 0.22 um.
proc close_strip_layers {master layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set strips 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) - 1.0}] \
                  [expr {[$box xMax] / double($dbu)}] $top]
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr strips
  }
  puts "strips: $layers closed over $strips strips"
}
