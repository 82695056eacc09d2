# Rows around macros

# The kit has no tap or end cap cells, so only the rows are cut. Rows are kept
# a few sites clear of each SRAM so that no cell abuts its edge.
cut_rows -halo_width_x 2.4 -halo_width_y 3.78 -row_min_width 14

# Place the spare groups before global placement
if {[info exists ::env(SPARE_LEVEL)]} {
  source $::env(PROJECT_DIR)/flow/common/spares.tcl
}
