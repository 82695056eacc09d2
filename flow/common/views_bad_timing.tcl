# Fast timing view written beside the slow corner

# This view must fail the views check, since with both corners loaded it
# takes the slow corner's clock-to-output.
read_db $::env(VIEWS_ODB)
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene fast $::env(VIEWS_LIB_OUT)
puts "views: $::env(VIEWS_LIB_OUT) written with both corners loaded"
