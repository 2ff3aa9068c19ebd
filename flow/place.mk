export PLACE_DENSITY                 = 0.57
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/port_buffers.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/post_place.tcl
export TNS_END_PERCENT               = 100
export PLACE_MAX_FANOUT             = 24

# DRIVE LIMIT
# Wire capacitance in fF that a driver of each size class may keep after
# the repairs at placement and after the tree (flow/drive_limit.tcl,
# doc/flow.rst). It is empty, so the limit is off, until a routed run has
# shown it. Trial D3 set x1 4.0 x2 7.7 x3 11.3 x4 17.5.
export DRIVE_WIRE_LIMIT =
