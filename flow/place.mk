export PLACE_DENSITY                 = 0.57
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/post_place.tcl
export TNS_END_PERCENT               = 100
