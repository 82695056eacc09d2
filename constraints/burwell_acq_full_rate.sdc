# Burwell-ACQ, full rate

source constraints/burwell_acq_clocks.sdc

# clk_core from clk_fast
# The core clock is defined at the clk_core test mux output, which drives the
# whole core tree. It is combinational so that its latency follows the clock
# path through both muxes and never the enable registers.
create_generated_clock -name clk_core -master_clock clk_fast -source [get_ports clk_fast] -divide_by 1 -combinational [get_pins u_scan_mux_core.u_gate_out/Y]
set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Select clk_fast at the mux
# Hold the synchronized enables at the output gates, clk_fast on and clk_safe
# off, which is the settled state of this mode. The switch between sources is
# checked in gate-level simulation, not here.
set_case_analysis 1 [get_pins u_clock_mux.u_gate_fast/B]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_safe/B]

# Name the source for the crossings
set core_source clk_fast
source constraints/burwell_acq_functional.sdc
