# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/post_grt.tcl
# Repair after global routing reads the routed parasitics at both corners.
export SKIP_INCREMENTAL_REPAIR      = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
