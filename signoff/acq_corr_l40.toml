# 40-lane correlator partition sign-off

include = ["signoff/acq_corr_l40.limits.toml", "signoff/acq_corr_l40_power_sources.toml"]
design = "designs/acq_corr_l40.json"

[files]
synth = "build/acq_corr_l40/synth.v"
def = "build/acq_corr_l40/final.def"
gds = "build/acq_corr_l40/final.gds"

# Modes
[[mode]]
name = "full_rate"
sdc = ["constraints/acq_corr_full_rate.sdc"]

[[mode]]
name = "reduced_power"
sdc = ["constraints/acq_corr_reduced_power.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/acq_corr_scan_shift.sdc"]

# Drive and load at every pin
# The partition's pins face top wires that the top buffers, so a mid-size
# buffer and 20 fF stand for the top side, as at the top's own pins.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Functional port budgets
# The top keeps 3.5 ns of the 7.14 ns cycle for its register, the wire to the
# pin cluster and the skew between the levels (Constraints, Partition budgets).
[[timing.port]]
name = "*"
modes = ["full_rate", "reduced_power"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Shift budgets
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Sum SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SRAM read data pins
[[timing.macro_pin]]
name = ["u_sums_i.u_macro/A_DOUT*", "u_sums_q.u_macro/A_DOUT*"]
reason = "the kit's Liberty limits A_DOUT to a max_capacitance of 6.4e-14 in a file whose unit is the pF, a load that no wire meets, so the layout is held to 0.064 pF, the end of the pin's own load tables"

# Scan
# Scan flops and chains are stitched after synthesis. Functional checks hold
# the shift enable low, and the chain ports are left out of equivalence.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so only the layout has the chains"

# Power window: the workload's full_rate searches alone, at the signed-off period
[power]
workload = "test=workload +full_rate_only"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Supply feed points as the derivative top feeds the partition, written by
# scripts/partition_sources.py from the routed top
[[rebuilt]]
committed = "signoff/acq_corr_l40_power_sources.toml"
built = "build/acq_corr_l40/power_sources.toml"

# Power goal of a copy at 40 lanes, on the same workload, window and corner
[[goal]]
figure = "power_mw"
max = 34

# Outline derived from the 40-lane start area
[[goal]]
figure = "die_area_um2"
max = 1334918
