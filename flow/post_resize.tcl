set_case_analysis 0 [get_ports scan_en]

# DRIVE LIMIT
if {$::env(DRIVE_WIRE_LIMIT) ne ""} {
  source $::env(FLOW_DIR)/drive_limit.tcl
  drive_limit_repair placement -placement
}

# SETUP MARGIN
# Placement ends with its stage margin of setup slack at the slow corner, so
# that the clock tree and routing start from it (flow/margins.txt).
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
