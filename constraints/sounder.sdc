source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name clk_mac -period $mac_period [get_ports clk_mac]
set_clock_uncertainty -setup 75 [get_clocks clk_mac]
set_clock_uncertainty -hold 8 [get_clocks clk_mac]

# MODE
# scan_en selects the mode: 0 for functional timing, 1 for scan shift.
set_case_analysis $scan_shift [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# TONE BUS
set tone_ports [get_ports {tone_valid tone_first tone_config tone_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $tone_budget $tone_ports
set_input_delay {*}[at_mean_arrival clk] -min 0 $tone_ports

# RECORD PORT
set_input_delay {*}[at_mean_arrival clk_mac] -max $ready_budget [get_ports rec_ready]
set_input_delay {*}[at_mean_arrival clk_mac] -min 0 [get_ports rec_ready]
set record_ports [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}[at_mean_arrival clk_mac] -max $record_budget $record_ports
set_output_delay {*}[at_mean_arrival clk_mac] -min 0 $record_ports

# SCAN PORTS
# Chain 7 holds the clk_mac registers, chains 0 to 6 the clk registers.
set clk_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_budget $clk_scan_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_scan_in
set_output_delay {*}[at_mean_arrival clk] -max $scan_budget $clk_scan_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $clk_scan_out
set_input_delay {*}[at_mean_arrival clk_mac] -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_mac] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival clk_mac] -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival clk_mac] -min 0 [get_ports {scan_out[7]}]

# PORTS OUTSIDE THEIR MODE
# The tone bus and the record port carry nothing in shift mode, and the scan
# ports nothing in functional mode. Their delays are zero there, and their
# paths are bounded to 1 ns instead of a port budget.
if {$scan_shift eq "1"} {
  set_max_delay -ignore_clock_latency 1000 -from [concat $tone_ports [get_ports rec_ready]]
  set_max_delay -ignore_clock_latency 1000 -to $record_ports
} else {
  set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in[*]}]
  set_max_delay -ignore_clock_latency 1000 -to [get_ports {scan_out[*]}]
}

# RECORD FIFO CROSSING
# clk and clk_mac are asynchronous. The Gray pointers and the FIFO words they
# qualify are bounded to 1 ns so that the pointer skew stays within a cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks clk_mac]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_mac] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk]

# RESETS
# Both resets are asynchronous at the pins and go only into reset synchronizers.
# The input delay only starts the path, which the maximum delay then bounds.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_mac 0 [get_ports mac_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n mac_rst_n}]
# Their release is resolved by the synchronizers, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n mac_rst_n}]
