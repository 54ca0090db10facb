# The kit's technology LEF gives V1 a single spacing of 18 nm, edge to edge,
# where the design rules ask 23 to 30 nm between the corners of two V1 cuts
# (V1.S.2 to V1.S.4) and 27 nm between cuts on neighbouring M2 tracks that are
# not aligned (V1.S.1). On the top of build B the router put a cut 18.4 nm from
# the corner of a cut inside an ICGx8DC cell, which sign-off's drc reports as
# V1.S.2. The detailed router therefore works with a larger V1 spacing
# (ROUTE_V1_SPACING, in um), and the kit's value is set back before the
# database is written, so that the stored technology stays the kit's.
proc set_cut_spacing {layer_name spacing} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set rules [$layer getV54SpacingRules]
  if {[llength $rules] != 1} {
    error "$layer_name: [llength $rules] spacing rules, one expected"
  }
  set rule [lindex $rules 0]
  set old [expr {double([$rule getSpacing]) / [$tech getDbUnitsPerMicron]}]
  $rule setSpacing [expr {round($spacing * [$tech getDbUnitsPerMicron])}]
  $layer setSpacing [expr {round($spacing * [$tech getDbUnitsPerMicron])}]
  puts [format "%s spacing %.3f um, was %.3f um" $layer_name $spacing $old]
  return $old
}
