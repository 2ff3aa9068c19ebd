# SCAN ENABLE
# scan_en is held at 0 in the functional SDC, and repair_design leaves a
# constant net alone, which would leave 12,000 SE pins on one buffer. The
# case analysis is lifted while the design is repaired, so that the net gets
# its buffer tree.
unset_case_analysis [get_ports scan_en]
