# Timing view of one mode at one corner

# Read the routed top with this corner's cells alone
# With several corners loaded, a view takes the slow corner's clock-to-output.
read_db $::env(VIEWS_ODB)
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_spef $::env(VIEWS_SPEF)

# Read the mode without driving cells
# A driving cell would add its own delay to every arc of the view.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Leave source latency out of the arcs
set_clock_latency -source 0 [all_clocks]

# Write the view
write_timing_model $::env(VIEWS_LIB_OUT)
puts "views: $::env(VIEWS_LIB_OUT) written"
