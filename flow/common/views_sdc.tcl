# Hand-off constraints of one mode

# Read the routed top at one corner
read_db $::env(VIEWS_ODB)
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_spef $::env(VIEWS_SPEF)

# Resolve the mode's constraints with the tree built
# The port budgets then count from the mean clock arrival, which names a
# register's clock pin as the reference of each port delay.
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
puts "views: $::env(VIEWS_MODE_SDC) written to $::env(VIEWS_SDC_OUT)"
