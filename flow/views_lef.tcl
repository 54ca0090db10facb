read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set top_metal [[ord::get_db_tech] findLayer $::env(BUMP_LAYER)]

# supply pins at the bumps, each a square of the strap under the bump center
set bumps [open $::env(BUMPS)]
gets $bumps
while {[gets $bumps line] >= 0} {
  lassign [split $line "\t"] name x y
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set point_x [expr {round($x * $unit)}]
  set point_y [expr {round($y * $unit)}]
  set strap ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal
          && [$box xMin] <= $point_x && $point_x <= [$box xMax]
          && [$box yMin] <= $point_y && $point_y <= [$box yMax]} {
        set strap $box
      }
    }
  }
  if {$strap eq ""} {
    error "bump $name at ($x, $y) is on no $::env(BUMP_LAYER) strap of its net"
  }
  set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_metal [$strap xMin] [expr {$point_y - $half}] [$strap xMax] [expr {$point_y + $half}]
  $bpin setPlacementStatus FIRM
}
close $bumps

# the writer sizes every obstruction to the bounding box of the shapes, which
# ends short of the east edge, so one obstruction over the die widens them all
# to the outline
set die [$block getDieArea]
odb::dbObstruction_create $block $top_metal [$die xMin] [$die yMin] [$die xMax] [$die yMax]

write_abstract_lef -bloat_occupied_layers $::env(OUT)
