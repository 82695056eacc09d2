# Unannotated drivers

# Count the drivers without parasitics, and among them the open outputs of
# spare cells and the tie cells whose every load a metal ECO took away,
# which drive no wire and so have nothing to annotate. Returns the two
# counts, or -1 for the first when the report has no count.
proc unannotated_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing -1
  set spare_outputs 0
  set listing 0
  foreach line [split $annotation "\n"] {
    set text [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $text -> found]} {
      set missing $found
      set listing 1
    } elseif {[regexp {^Found} $text]} {
      set listing 0
    } elseif {$listing && $text ne ""} {
      set pin [get_pins -quiet $text]
      # Some sessions give NULL for a pin without a net
      set nets [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      if {[regexp {(^|/)spare_[^/]*/[^/]+$} $text] && $pin ne "" && $nets in {"" NULL}} {
        incr spare_outputs
      } elseif {$pin ne "" && $nets ni {"" NULL} && [llength [get_pins -quiet -of_objects $nets]] == 1
                && [llength [get_ports -quiet -of_objects $nets]] == 0
                && [regexp {^sg13g2_tie} [get_property [get_cells -of_objects $pin] ref_name]]} {
        puts "unloaded tie output: $text"
        incr spare_outputs
      } else {
        puts "unannotated driver: $text"
      }
    }
  }
  return [list $missing $spare_outputs]
}
