# Burwell-ACQ source clocks

# Mux sources
create_clock -name clk_fast -period 7.1428 [get_ports clk_fast]
create_clock -name clk_safe -period 16.2919 [get_ports clk_safe]

# Sample and fabric clocks
create_clock -name clk_samp -period 24.4379 [get_ports clk_samp]
create_clock -name clk_sys -period 20.0 [get_ports clk_sys]

# Uncertainty
set_clock_uncertainty -setup 0.2143 [get_clocks clk_fast]
set_clock_uncertainty -setup 0.4888 [get_clocks clk_safe]
set_clock_uncertainty -setup 0.7331 [get_clocks clk_samp]
set_clock_uncertainty -setup 0.6 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_fast clk_safe clk_samp clk_sys}]
