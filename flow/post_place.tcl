source $::env(FLOW_DIR)/global_connect.tcl

# SETUP AT THE SLOW CORNER
# Slack with OCV and uncertainty from the flow's SDC, on placement parasitics.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set summary [format "wns_ps %s tns_ps %s slew_violations %d cap_violations %d" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set channel [open $report w]
puts $channel $summary
close $channel
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "post_place: $summary"
