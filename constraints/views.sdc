# FUNCTIONAL MODE WITHOUT PORT DRIVERS
# The timing views are written from constraints/func.sdc with its
# set_driving_cell skipped. write_timing_model counts the clock port's driver
# into every arc, and the chip drives that port from its own tree, so the
# driver would be counted twice there.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
