# 40-lane Burwell-ACQ top sign-off

include = "signoff/burwell_acq_l40.limits.toml"
design = "designs/burwell_acq_l40.json"

# The flat top holds about 136,000 placed cells and fill, three times the
# partition, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/burwell_acq_l40/synth.v"
def = "build/burwell_acq_l40/final.def"
gds = "build/burwell_acq_l40/final.gds"

# Modes
[[mode]]
name = "full_rate"
sdc = ["constraints/burwell_acq_full_rate.sdc"]

[[mode]]
name = "reduced_power"
sdc = ["constraints/burwell_acq_reduced_power.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/burwell_acq_scan_shift.sdc"]

# Shift budgets
# The tester launches and samples every data pin on scan_clk, and 10 ns of
# the 40 ns period is left to it at each side.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Sample store and code SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SRAM read data pins
[[timing.macro_pin]]
name = ["u_sample_store.u_bank*.u_macro/A_DOUT*", "u_code_gen.u_code_ram.u_macro/A_DOUT*"]
reason = "the kit's Liberty limits A_DOUT to a max_capacitance of 6.4e-14 in a file whose unit is the pF, a load that no wire meets, so the layout is held to 0.064 pF, the end of the pin's own load tables"

# Hardened 40-lane correlator, placed four times, signed off by its own run
[[macro]]
name = "acq_corr"
lef = "build/acq_corr_l40/acq_corr.lef"
gds = "build/acq_corr_l40/final.gds"
lib = { slow = "build/acq_corr_l40/acq_corr_slow.lib", typical = "build/acq_corr_l40/acq_corr_typ.lib", fast = "build/acq_corr_l40/acq_corr_fast.lib" }
report = "build/signoff/acq_corr_l40/report.json"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "sys_rst_n"]
modes = ["full_rate", "reduced_power"]
reason = "asserted at once and released through the two-stage synchronizer of each domain, or into the mux's falling-edge stages"

# scan_mode bypasses the reset synchronizers, so the pins reach every flop.
[[crossing]]
scheme = "other"
from = ["rst_n", "sys_rst_n"]
modes = ["scan_shift"]
reason = "the synchronizers are bypassed in scan mode, and the tester holds both resets steady while it shifts"

# The stream side's reset state, synchronized into clk_samp
[[crossing]]
scheme = "reset"
from = ["u_reset_sys.stages*"]
reason = "the synchronized sys_rst_n level passes a second two-stage synchronizer to hold the strobe receiver in clk_samp"

# Configuration FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.u_cfg_fifo.write_gray*", "u_packet_port.u_cfg_fifo.write_request*", "u_packet_port.u_cfg_fifo.read_gray*", "u_packet_port.u_cfg_fifo.read_phase*"]
reason = "Gray-coded pointers, the link request and the Gray-coded link phase, each bit into its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_packet_port.u_cfg_fifo.memory*"]
reason = "FIFO words are read in clk_core only behind the synchronized write pointer"

# Result FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.u_res_fifo.write_gray*", "u_packet_port.u_res_fifo.write_request*", "u_packet_port.u_res_fifo.read_gray*", "u_packet_port.u_res_fifo.read_phase*"]
reason = "Gray-coded pointers, the link request and the Gray-coded link phase, each bit into its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_packet_port.u_res_fifo.memory*"]
reason = "FIFO words are loaded into the clk_sys output register only behind the synchronized write pointer"

# Slot strobe
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.strobe_toggle*"]
reason = "each accepted strobe edge flips a toggle, which a two-stage synchronizer and an edge detector take into clk_samp"

# Sample words and capture end
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_input.transfer_toggle*"]
reason = "the word toggle announces a held sample word to clk_core through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_input.transfer_data*", "u_sample_input.transfer_first*", "u_sample_input.transfer_last*"]
reason = "the word, its first flag and the capture end are held in clk_samp and loaded in clk_core behind the synchronized toggle"

# Chain inputs in the functional modes
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["full_rate", "reduced_power"]
reason = "the chain inputs carry data only in scan mode, and the tester holds them still in the functional modes"

# Clock mux handshake. Each source's enable is synchronized by two falling
# edge flops of the other source before it may open that source's gate, and
# the fast enable is also taken into clk_safe for the sequencer.
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.fast_stage2"]
to = ["u_clock_mux.safe_stage1", "u_sequencer.u_fast_sync.stages*"]
gated_by = ["u_sequencer.select_safe"]
reason = "the fast enable enters the safe enable's two-stage falling-edge synchronizer, gated by the mux's select, and the sequencer's two-stage synchronizer of active_fast"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.select_safe"]
to = ["u_clock_mux.safe_stage1"]
gated_by = ["u_clock_mux.fast_stage2"]
reason = "the mux's select enters the safe enable's two-stage falling-edge synchronizer, gated by the fast enable, which is off before the safe side may turn on"

# Lockup latch of the chain that holds the clock mux's stages, from the
# core flop ahead of it
[[crossing]]
scheme = "other"
from = ["u_sequencer.u_fast_sync.stages[1]"]
to = ["scan_lockup_0"]
modes = ["reduced_power"]
reason = "the latch feeds only fast_stage1's scan input, which scan_en holds off in the functional modes; it carries data only in scan_shift, where scan_clk drives both sides"

# Scan
# Scan flops are swapped in and the chains stitched in the layout, so the
# functional checks hold the test inputs low and leave the chain ports out.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and scan_mode and scan_en are low in every functional mode"

# Power window: the workload's full_rate searches alone, at the signed-off period
[power]
workload = "test=workload +full_rate_only"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Lockup latch of the scan chain that holds the clock mux's stages
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the layout puts a latch, open while fast_stage1's clock pin is high, between the core flop and the mux's first falling-edge stage, so that the stage takes its own bit in shift; it feeds only that stage's scan input"

# Pin table of the routed top, written by scripts/pin_table.py
[[rebuilt]]
committed = "doc/pin_order_l40.rst"
built = "build/views_l40/pin_order.rst"

# Power goal of the block at 40 lanes
[[goal]]
figure = "power_mw"
max = 160

# Deadline goals of the derivative, from capture end to the last result word
[[goal]]
figure = "bench_latency_full_us"
max = 1950

[[goal]]
figure = "bench_latency_reduced_us"
max = 2250

# Outline of the block around the 40-lane partitions
[[goal]]
figure = "die_area_um2"
max = 8315664
