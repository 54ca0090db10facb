read_db $::env(DATABASE)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a whole-die check of the partition passed 28 GB and the top's never fitted,
# so the die is checked in tiles of TILE um that overlap by 1 um
set die [$block getDieArea]
set tile [expr {round($::env(TILE) * $dbu)}]
set overlap $dbu
set die_report ""
set tiles 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
    set box [list [expr {max($x - $overlap, [$die xMin])}] [expr {max($y - $overlap, [$die yMin])}] \
      [expr {min($x + $tile + $overlap, [$die xMax])}] [expr {min($y + $tile + $overlap, [$die yMax])}]]
    drt::check_drc -output_file $::env(REPORT).tile -box $box
    set file [open $::env(REPORT).tile]
    append die_report [read $file]
    close $file
    incr tiles
  }
}
file delete $::env(REPORT).tile
set file [open $::env(REPORT).die w]
puts -nonewline $file $die_report
close $file

# the check also reports nets cut at the edge of each tile's loading window,
# about 4 um out from the tile (runs/route_recheck.rst), so every marker is
# checked again in a window of its own and kept only if it stays
set kept {}
set index 0
foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $die_report] {
  set box [lmap value [list [expr {$x1 - 0.2}] [expr {$y1 - 0.2}] [expr {$x2 + 0.2}] [expr {$y2 + 0.2}]] {
    expr {round($value * $dbu)}
  }]
  set window $::env(REPORT).window
  drt::check_drc -output_file $window -box $box
  set file [open $window]
  foreach marker [regexp -all -inline {violation type: [^\n]+\n[^\n]*\n[^\n]*\n} [read $file]] {
    dict set kept $marker 1
  }
  close $file
  incr index
}
file delete $::env(REPORT).window

set file [open $::env(REPORT) w]
puts -nonewline $file [join [dict keys $kept] ""]
close $file
puts "route recheck: [regexp -all {violation type} $die_report] markers in $tiles tiles, $index windows, [dict size $kept] kept"
