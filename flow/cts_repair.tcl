# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(CTS_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE AS BUILT
report_clock_skew -setup -scenes slow -digits 1 > $::env(REPORTS_DIR)/4_cts_skew_built.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $::env(REPORTS_DIR)/4_cts_skew_built.rpt

# TRIM AND SCAN ORDER
source $::env(FLOW_DIR)/cts_skew.tcl
source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement
report_clock_skew -setup -scenes slow -digits 1 >> $::env(REPORTS_DIR)/4_cts_skew_built.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $::env(REPORTS_DIR)/4_cts_skew_built.rpt

# REPAIR
# Clock gate clones share their gate's enable net, which needs buffering
# before setup repair can read its slew.
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose

# The HB delay cells fall under the kit's bar on xp cells. Hold repair may
# use them, since one of them replaces about three BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source $::env(FLOW_DIR)/cts_report.tcl
