# Partition and SRAM placement

# The four correlator copies stand in two rows with the band between. Each
# copy's pin cluster sits at the corner of its inner edge that faces the die
# centre: R0 north-west, MY north-east, MX south-west, R180 south-east. The
# south row is shifted east, which leaves the sample input a strip at the
# west end of the south row and the stream ports a strip east of the
# north-east copy, below the keep-out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
  puts "macro placement: [$inst getName] at [$inst getLocation] $orient"
}

# Place the partitions
set corr0 [find_macro $block u_corr0]
set width [[$corr0 getMaster] getWidth]
set height [[$corr0 getMaster] getHeight]
set channel [expr {int($::env(PARTITION_CHANNEL) * $dbu)}]
set shift [expr {int($::env(SOUTH_ROW_SHIFT) * $dbu)}]
set north_y [expr {[$core yMax] - $height}]
set south_y [$core yMin]
place_fixed $corr0 [$core xMin] $north_y R0
place_fixed [find_macro $block u_corr1] [expr {[$core xMin] + $width + $channel}] $north_y MY
place_fixed [find_macro $block u_corr2] [expr {[$core xMin] + $shift}] $south_y MX
place_fixed [find_macro $block u_corr3] [expr {[$core xMin] + $shift + $width + $channel}] $south_y R180

# Stack the band SRAMs, three at each end of the band. The top and middle
# SRAMs face one channel, the bottom one faces a channel of the same height
# along the band's south edge.
set band_bottom [expr {$south_y + $height}]
set band_top $north_y
set sram_height [[[find_macro $block u_code_gen.u_code_ram.*] getMaster] getHeight]
set sram_width [[[find_macro $block u_code_gen.u_code_ram.*] getMaster] getWidth]
set gap [expr {($band_top - $band_bottom - 3 * $sram_height) / 2}]
set first_y [expr {$band_top - $sram_height}]
set second_y [expr {$first_y - $gap - $sram_height}]
set third_y [expr {$second_y - $sram_height}]
set west_x [$core xMin]
set east_x [expr {[$core xMax] - $sram_width}]
place_fixed [find_macro $block u_sample_store.u_bank0.*] $west_x $first_y R0
place_fixed [find_macro $block u_sample_store.u_bank1.*] $west_x $second_y MX
place_fixed [find_macro $block u_sample_store.u_bank2.*] $west_x $third_y R0
place_fixed [find_macro $block u_code_gen.u_code_ram.*] $east_x $first_y R0
place_fixed [find_macro $block u_sample_store.u_bank3.*] $east_x $second_y MX
place_fixed [find_macro $block u_sample_store.u_bank4.*] $east_x $third_y R0

source $::env(PROJECT_DIR)/flow/common/sram_channels.tcl

# Keep a group of cells in a box given in database units
proc keep_in_box {block name box patterns exclude} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set wanted 1
      }
    }
    foreach pattern $exclude {
      if {[string match $pattern $inst_name]} {
        set wanted 0
      }
    }
    if {$wanted} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "macro placement: no cell for the region $name"
  }
  puts "macro placement: $members cells kept in $name"
}

# Keep the clk_samp side of the sample input, its reset synchronizer and its
# test mux in the strip west of the south row, beside the sample pins, so
# that clk_samp reaches its registers by a short tree. The clk_core side of
# the sample input stays free.
set south_west_box [[find_macro $block u_corr2] getBBox]
keep_in_box $block sample_strip \
  [list [$core xMin] $south_y [expr {[$south_west_box xMin] - $channel / 2}] $band_bottom] \
  {u_sample_input.* u_reset_samp.* u_scan_mux_samp.*} \
  {u_sample_input.u_word_sync.* u_sample_input.word_* u_sample_input.core_reference*}

# Keep the clock mux and the other test muxes at the top of the channel
# between the south partitions, where the clock pins' wires enter the band.
set south_east_box [[find_macro $block u_corr3] getBBox]
set mux_height [expr {int($::env(CLOCK_MUX_DEPTH) * $dbu)}]
keep_in_box $block clock_muxes \
  [list [$south_west_box xMax] $band_bottom [$south_east_box xMin] [expr {$band_bottom + $mux_height}]] \
  {u_clock_mux.* u_scan_mux_fast.* u_scan_mux_safe.* u_scan_mux_core.* u_scan_mux_sys.*} {}

# Take the rows out of that channel. Every south pin reaches the band
# through it, and the rails' vias up to the grid, or cells, would take the
# tracks that these wires need. Rows at that height then end at the sample
# strip.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom} {
    continue
  }
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {([$south_west_box xMin] - $x) / $spacing}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# Keep the north-east corner free of cells and of Metal1 to Metal5
set keep_out [expr {int($::env(KEEP_OUT) * $dbu)}]
set keep_x [expr {[$die xMax] - $keep_out}]
set keep_y [expr {[$die yMax] - $keep_out}]
odb::dbBlockage_create $block $keep_x $keep_y [$die xMax] [$die yMax]
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x $keep_y [$die xMax] [$die yMax]
}

# Cut the rows short of the keep-out, so that no rail enters it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {($keep_x - $x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}
puts "macro placement: keep-out from [expr {double($keep_x) / $dbu}] [expr {double($keep_y) / $dbu}] um to the die corner"
