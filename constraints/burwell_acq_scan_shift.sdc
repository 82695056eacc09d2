# Burwell-ACQ, scan shift

# scan_clk on every root
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift through the test muxes
# scan_mode puts scan_clk on all five roots and bypasses the reset
# synchronizers, and scan_en makes every scan flop take its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# Chain ports
set_input_delay {*}$tester -max 10.0 [get_ports scan_in*]
set_input_delay {*}$tester -min 0.0 [get_ports scan_in*]
set_output_delay {*}$tester -max 10.0 [get_ports scan_out*]
set_output_delay {*}$tester -min 0.0 [get_ports scan_out*]

# Functional data ports, held by the tester
set data_inputs [get_ports {samp_i* samp_q* cfg_data* cfg_valid cfg_last res_ready slot_strobe}]
set_input_delay {*}$tester -max 10.0 $data_inputs
set_input_delay {*}$tester -min 0.0 $data_inputs
set data_outputs [get_ports {cfg_ready res_data* res_valid res_last}]
set_output_delay {*}$tester -max 10.0 $data_outputs
set_output_delay {*}$tester -min 0.0 $data_outputs

# Asynchronous resets
# With the synchronizers bypassed, rst_n and sys_rst_n clear every flop
# straight from the pin, and sys_rst_n also reaches the data pin of the
# clk_samp side's reset-state synchronizer. The tester holds them steady while
# it shifts, so they get no hold check and a bound of half a scan_clk period.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n sys_rst_n}]
set_false_path -hold -from [get_ports {rst_n sys_rst_n}]
