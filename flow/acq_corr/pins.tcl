# Pin placement

# Put every signal pin in one cluster at the east end of the south edge. This
# is the corner that faces the die centre when the copy is placed R0 in the
# north-west, so the four copies bring their clusters to the centre of the
# band. The cluster must stay clear of the Q SRAM's routing channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set cluster_end [expr {double([$die xMax]) / $dbu - 10}]
set cluster_start [expr {$cluster_end - $::env(PIN_CLUSTER_LENGTH)}]

# Check the cluster against the SRAM on the south edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set sram_east [expr {double([$box xMax]) / $dbu}]
    if {[$box yMin] == [[$block getCoreArea] yMin] && $sram_east + 40 > $cluster_start} {
      error "pin placement: the cluster at $cluster_start um meets [$inst getName] (east edge $sram_east um)"
    }
  }
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins -region bottom:$cluster_start-$cluster_end
puts "pin placement: [llength $signal_pins] pins on the south edge from $cluster_start to $cluster_end um"
