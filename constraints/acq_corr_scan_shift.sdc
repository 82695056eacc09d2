# Correlator partition, scan shift

# scan_clk arrives on the clk_core port through the top's test mux
create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Ports, 10 ns kept for the tester
set port_clock scan_clk
set port_budget 10.0
source constraints/acq_corr_ports.sdc
