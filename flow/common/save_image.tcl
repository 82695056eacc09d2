# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and pins; hide the grid and tracks. IMAGE_AREA, in um,
# shows a part of the layout, with the wires of the nets in IMAGE_NETS alone
# and the cells in IMAGE_CELLS highlighted.
set options {}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA) -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  foreach net $::env(IMAGE_NETS) {
    select -type Net -name $net -highlight 0
  }
  foreach cell $::env(IMAGE_CELLS) {
    select -type Inst -name $cell -highlight 1
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/* false} \
  $::env(IMAGE_FILE)
