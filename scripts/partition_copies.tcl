# Partition copies of a routed top

# Compare the instances of the partition's module in the top's netlist with
# the copies that a check names, and make sure the partition's netlist holds
# that module. Returns the problem found, or nothing.
proc partition_copies_problem {top_netlist partition_netlist cell copies} {
  set pattern [string map {. \\.} $cell]
  set stream [open $partition_netlist]
  set text [read $stream]
  close $stream
  if {![regexp -line "^module $pattern\[\\s(\]" $text]} {
    return "$partition_netlist holds no module $cell"
  }
  set stream [open $top_netlist]
  set text [read $stream]
  close $stream
  set placed {}
  foreach {line name} [regexp -all -inline -line "^\\s*$pattern\\s+\\\\?(\\S+)\\s*\\(" $text] {
    lappend placed $name
  }
  if {[llength $placed] == 0} {
    return "$top_netlist places no copy of $cell"
  }
  if {[lsort $placed] ne [lsort $copies]} {
    return "$top_netlist places the copies [join [lsort $placed] {, }] of $cell, not [join $copies {, }]"
  }
  return ""
}
