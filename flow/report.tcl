source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/placed.odb
read_sdc $::env(SDC)
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "summary %s setup_wns %.1f setup_tns %.1f hold_wns %.1f" \
  $::env(MODE) [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
