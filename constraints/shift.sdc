set clk_period 10000
set mac_period 10000
set scan_shift 1

# PORT BUDGETS
set tone_budget 0
set ready_budget 0
set record_budget 0
set scan_budget 4000

source constraints/sounder.sdc
