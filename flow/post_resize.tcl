set_case_analysis 0 [get_ports scan_en]

# SETUP MARGIN
# Placement ends with its stage margin of setup slack at the slow corner, so
# that the clock tree and routing start from it (flow/margins.txt).
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
