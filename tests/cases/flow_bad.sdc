create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk_mac -period 2500 [get_ports clk_mac]
set_input_delay -clock clk -max 400 [get_ports tone_dta*]
