# Mode constraints for timing views

# Read one mode's SDC on the final database, with the tree built, and write
# it out whole, so that the views of that mode can be made from it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
puts "mode constraints: $::env(MODE_SDC) written to $::env(MODE_SDC_OUT)"
