set clk_period 1000
set mac_period 2500
set scan_shift 0

# PORT BUDGETS
set tone_budget 400
set ready_budget 1000
set record_budget 1100
set scan_budget 0

source constraints/sounder.sdc
