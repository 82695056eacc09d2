# Burwell-ACQ, reduced power

source constraints/burwell_acq_clocks.sdc

# clk_core from clk_safe
# The core clock is defined at the clk_core test mux output, which drives the
# whole core tree. It is combinational so that its latency follows the clock
# path through both muxes and never the enable registers.
create_generated_clock -name clk_core -master_clock clk_safe -source [get_ports clk_safe] -divide_by 1 -combinational [get_pins u_scan_mux_core.u_gate_out/Y]
set_clock_uncertainty -setup 0.4888 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Select clk_safe at the mux
# Hold the synchronized enables at the output gates, clk_safe on and clk_fast
# off, which is the settled state after reset. The switch between sources is
# checked in gate-level simulation, not here.
set_case_analysis 0 [get_pins u_clock_mux.u_gate_fast/B]
set_case_analysis 1 [get_pins u_clock_mux.u_gate_safe/B]

# Name the source for the crossings
set core_source clk_safe
source constraints/burwell_acq_functional.sdc
