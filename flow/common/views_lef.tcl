# Abstract of the routed top

read_db $::env(VIEWS_ODB)

# Refuse a database of another block, or one without the partition
set block [ord::get_db_block]
if {[$block getName] ne $::env(VIEWS_TOP_CELL)} {
  error "views: $::env(VIEWS_ODB) holds [$block getName], not $::env(VIEWS_TOP_CELL)"
}
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(VIEWS_PARTITION_CELL)} {
    incr copies
  }
}
if {$copies == 0} {
  error "views: $::env(VIEWS_ODB) places no $::env(VIEWS_PARTITION_CELL)"
}
if {[llength [$block getBTerms]] == 0} {
  error "views: $::env(VIEWS_TOP_CELL) has no pins"
}
puts "views: $::env(VIEWS_TOP_CELL) places $copies copies of $::env(VIEWS_PARTITION_CELL)"

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF_OUT)

# Redraw the obstructions
# The bloated abstract blocks every occupied layer over the whole outline.
# Metal1 to Metal5 are left open over the north-east keep-out, which holds
# none of the block's shapes, and TopMetal2 carries only the supply pins.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set keep_out $::env(VIEWS_KEEP_OUT)
set keep_x [expr {$width - $keep_out}]
set keep_y [expr {$height - $keep_out}]

# Refuse a keep-out that holds an instance
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $keep_x * $dbu && [$box yMax] > $keep_y * $dbu} {
    error "views: [$inst getName] lies in the keep-out"
  }
}

set lines [list "  OBS"]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend lines "    LAYER $layer ;"
  lappend lines [format "     RECT  0 0 %.3f %.3f ;" $keep_x $height]
  lappend lines [format "     RECT  %.3f 0 %.3f %.3f ;" $keep_x $width $keep_y]
}
lappend lines "    LAYER TopMetal1 ;"
lappend lines [format "     RECT  0 0 %.3f %.3f ;" $width $height]
lappend lines "  END"

set file [open $::env(VIEWS_LEF_OUT)]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "views: no obstructions in $::env(VIEWS_LEF_OUT)"
}
set text "[string range $text 0 $start][join $lines "\n"][string range $text [expr {$end + 6}] end]"
set file [open $::env(VIEWS_LEF_OUT) w]
puts -nonewline $file $text
close $file
puts "views: $::env(VIEWS_LEF_OUT) written, keep-out of $keep_out um open on Metal1 to Metal5"
