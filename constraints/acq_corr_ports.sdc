# Correlator partition ports

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Search settings, broadcast and reset from the top
set top_inputs [get_ports {rst_core_n srch_* bc_* det_gpeak_* det_sweep_start}]
set_input_delay {*}$outside -max $port_budget $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs

# Detector results to the top
set top_outputs [get_ports {det_peak_* det_runner_*}]
set_output_delay {*}$outside -max $port_budget $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# Scan chain ports
set_input_delay {*}$outside -max $port_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
