# DELAY CELLS
# While buffer pruning is on, hold repair takes its buffer from the
# lowest-leakage Vt class alone. That is RVT here, whose HB cells stay under
# the kit's bar on xp cells, so every hold buffer would be a BUFx2_ASAP7_75t_R.
# Pruning is lifted for this pass, which then inserts HB4xp67_ASAP7_75t_L up
# to zero slack.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set_opt_config -disable_buffer_pruning true
repair_timing -hold -hold_margin 0 -verbose
set_opt_config -disable_buffer_pruning false
set_dont_use $delay_cells

# MARGIN
# The last HOLD_SLACK_MARGIN ps are left to BUFx2, which costs less area than
# an HB4 where less than one BUFx2 delay is missing.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
