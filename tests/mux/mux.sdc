# Clock mux path

# Mux sources
create_clock -name clk_fast -period 7.1428 [get_ports clk_fast]
create_clock -name clk_safe -period 16.2919 [get_ports clk_safe]
set_clock_groups -asynchronous -group clk_fast -group clk_safe

# Functional mode
set_case_analysis 0 [get_ports scan_mode]

# Drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Take 20 fF for clk_core_root, one root buffer and a short wire. The last
# NAND's fall grows faster with load than its rise, so the 71 ps budget is
# used up near 31 fF.
