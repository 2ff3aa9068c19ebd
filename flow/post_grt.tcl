# DRIVE LIMIT
# The stage's repairs ran on the routed estimate before this hook, so the
# drive limit is held once more on it, and setup and hold are repaired to
# the stage's margins again around the resized and added cells.
source $::env(FLOW_DIR)/drive_limit.tcl
drive_limit_repair global_route -global_routing
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_drive_limit.rpt
estimate_parasitics -global_routing

# STAGE RESULT
set report [open $::env(REPORTS_DIR)/5_1_grt_drive.rpt w]
puts $report [format "wns_ps %s hold_ps %s" [sta::format_time [sta::worst_slack_cmd max] 1] \
  [sta::format_time [sta::worst_slack_cmd min] 1]]
close $report
