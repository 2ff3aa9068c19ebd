# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(CTS_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE AS BUILT
report_clock_skew -setup -scenes slow -digits 1 > $::env(REPORTS_DIR)/4_cts_skew_built.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $::env(REPORTS_DIR)/4_cts_skew_built.rpt

# REPAIR
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source $::env(FLOW_DIR)/cts_report.tcl
