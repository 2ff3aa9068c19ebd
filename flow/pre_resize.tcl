# SCAN ENABLE
# scan_en is held at 0 in the functional SDC, and repair_design leaves a
# constant net alone, which would leave 12,000 SE pins on one buffer. The
# case analysis is lifted while the design is repaired, so that the net gets
# its buffer tree.
unset_case_analysis [get_ports scan_en]

# FANOUT
# Long nets of high fanout carry many vias that the estimate does not see
# (net4135 in run F3: fanout 35, 125 um, 86 ps extracted against 50 ps
# estimated). The flow alone limits fanout, so repair splits them.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
