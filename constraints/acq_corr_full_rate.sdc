# Correlator partition, full rate

# clk_core from clk_fast
create_clock -name clk_core -period 7.1428 [get_ports clk_core]
set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The scan flops take their D inputs here, and scan_shift times the chains.
set_case_analysis 0 [get_ports scan_en]

# Ports, 3.5 ns kept for the top side
set port_clock clk_core
set port_budget 3.5
source constraints/acq_corr_ports.sdc
