suppress_message STA 1212
# the kit's fast RVT view adds XOR and half-adder arcs that the slow view lacks
suppress_message STA 1111
# the macros' typical view serves both corners
suppress_message STA 1140

define_corners slow fast
foreach file $::env(SLOW_LIBERTY) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIBERTY) {
  read_liberty -corner fast $file
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "summary %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
