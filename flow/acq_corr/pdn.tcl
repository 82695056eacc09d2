# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails, Metal5 across, TopMetal1 up and down.
# The TopMetal1 stripes are the partition's supply pins, which the top joins
# from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps run parallel to the rails, each centred between two rails (the
# offset counts from the first row to the strap's centre), so they never
# cover a rail's via stack. The grid builder still asks for a Metal1 to
# Metal5 connection before it takes the rails as joined; with no overlap it
# makes no via.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 1.78 -pitch 60.48 -offset 17.01
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5}

# Strap the SRAMs. Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4,
# with VDD! in the lower third and VDDARRAY! above it, so Metal5 straps every
# 20 um reach both supplies of each macro.
# The SRAM grid's halo stays inside the rows' cut of 3.78 um, or the first
# rail beside the macro lies on its edge and cannot be joined.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo {1.2 1.89} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
