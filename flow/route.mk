# GLOBAL ROUTE
# The drive limit is not held again after this stage's repairs yet. As a
# hook it stopped with EST-0104 when it buffered a net after resizing on
# the routed estimate (trial D3, runs/drive.rst).
# Repair after global routing reads the routed parasitics at both corners.
export SKIP_INCREMENTAL_REPAIR      = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
