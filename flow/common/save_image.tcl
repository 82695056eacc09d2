# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and pins; hide the grid and tracks. IMAGE_AREA, in um,
# shows a part of the layout. With IMAGE_AREA or IMAGE_CELLS, only the wires
# of the nets in IMAGE_NETS are shown, and the cells in IMAGE_CELLS are
# highlighted.
set options {}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
if {[info exists ::env(IMAGE_AREA)] || [info exists ::env(IMAGE_CELLS)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  foreach net [expr {[info exists ::env(IMAGE_NETS)] ? $::env(IMAGE_NETS) : {}}] {
    select -type Net -name $net -highlight 0
  }
  foreach cell [expr {[info exists ::env(IMAGE_CELLS)] ? $::env(IMAGE_CELLS) : {}}] {
    select -type Inst -name $cell -highlight 1
  }
}
# Hide more layers where IMAGE_HIDE lists their display controls
foreach control [expr {[info exists ::env(IMAGE_HIDE)] ? $::env(IMAGE_HIDE) : {}}] {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/* false} \
  $::env(IMAGE_FILE)
