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

# Clock mux group

# The clk_fast and clk_safe wires come up the channel between the south
# partitions and enter the band at its bottom row. The clk_fast path stands
# there as one column, a stage a row in the order of the signal: its test
# mux, the clock mux, the core test mux. Each gate's A pin lies under the
# Y pin of the gate below, so every stage wire is the same short vertical
# jump, and each NAND of a pair drives one NAND input. The clk_safe path
# takes the column to the west. Side inputs come from the outer sides, the
# fast side's gates mirrored so that their B pins face east. The clock mux
# cells are fixed, since wires that grew where the placer pulled them
# toward the scan chain shifted the clk_core duty cycle by tens of ps.
set south_east_box [[find_macro $block u_corr3] getBBox]
set channel_west [$south_west_box xMax]
set channel_east [$south_east_box xMin]

proc find_cell {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock mux group: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

# Find the x of a pin's centre in a master, mirrored or not
proc pin_centre {master pin mirrored} {
  set box [[$master findMTerm $pin] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {$mirrored ? [$master getWidth] - $centre : $centre}]
}

# Stand the column at the channel's centre, which the clk_fast pin faces
set nand [[find_cell $block u_scan_mux_fast.u_gate_func] getMaster]
set pin_x [expr {($channel_west + $channel_east) / 2}]

# Cut the bottom row to the sample strip and the channel here, because the
# tap cell step leaves a row that holds fixed cells whole, and its rail then
# shorts to the partitions' edges. The channel piece stays two NAND widths
# clear of each partition.
set nand_width [$nand getWidth]
set clearance [expr {2 * $nand_width}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] != $band_bottom} {
    continue
  }
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set west_sites [expr {([$south_west_box xMin] - $x) / $spacing}]
  set channel_x [expr {$x + ($channel_west + $clearance - $x + $spacing - 1) / $spacing * $spacing}]
  set channel_sites [expr {($channel_east - $clearance - $channel_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_1 $site $x $y $orient HORIZONTAL $west_sites $spacing
  set bottom_row [odb::dbRow_create $block ${name}_2 $site $channel_x $y $orient HORIZONTAL $channel_sites $spacing]
}
if {![info exists bottom_row]} {
  error "clock mux group: no row at the band's bottom edge"
}

# Put the column's A pins at the channel's centre, on the bottom row's sites
set site [$bottom_row getSpacing]
set row_height [[$bottom_row getSite] getHeight]
set row_x [lindex [$bottom_row getOrigin] 0]
set fast_x [expr {$pin_x - int([pin_centre $nand A 1])}]
set fast_x [expr {$row_x + int(round(double($fast_x - $row_x) / $site)) * $site}]
set safe_x [expr {$fast_x - $nand_width}]
set east_x [expr {$fast_x + $nand_width}]

# Place one cell on the row with its index above the band's bottom edge,
# the cell's left edge at x, mirrored or not
set grouped {}
proc place_in_group {block pattern x row mirrored} {
  global band_bottom row_height grouped
  set inst [find_cell $block $pattern]
  set y [expr {$band_bottom + $row * $row_height}]
  set width [[$inst getMaster] getWidth]
  set orient {}
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      set orient [$candidate getOrient]
    }
  }
  if {$orient eq ""} {
    error "clock mux group: no row under [$inst getName]"
  }
  if {$mirrored} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend grouped [$inst getName]
}

# Stack the clk_fast path
set column {
  u_scan_mux_fast.u_gate_func u_scan_mux_fast.u_gate_out u_clock_mux.u_gate_fast
  u_clock_mux.u_gate_out u_scan_mux_core.u_gate_func u_scan_mux_core.u_gate_out
}
set row 0
foreach name $column {
  place_in_group $block $name $fast_x $row 1
  incr row
}

# Stack the clk_safe path to the west
set row 0
foreach name {u_scan_mux_safe.u_gate_func u_scan_mux_safe.u_gate_out u_clock_mux.u_gate_safe} {
  place_in_group $block $name $safe_x $row 0
  incr row
}

# Put the side inputs of the fast column east of it
foreach {name row} {
  u_scan_mux_fast.u_mode_inv 0 u_scan_mux_fast.u_gate_scan 1 u_clock_mux.fast_stage2* 2
  u_clock_mux.fast_stage1* 3 u_scan_mux_core.u_mode_inv 4 u_scan_mux_core.u_gate_scan 5
} {
  place_in_group $block $name $east_x $row 1
}

# Put those of the safe column west of it
foreach {name row} {
  u_scan_mux_safe.u_mode_inv 0 u_scan_mux_safe.u_gate_scan 1 u_clock_mux.safe_stage2* 2
  u_clock_mux.safe_stage1* 3
} {
  set width [[[find_cell $block $name] getMaster] getWidth]
  place_in_group $block $name [expr {$safe_x - $width}] $row 0
}

puts [format "clock mux group: %d cells fixed, the clk_fast column at %.2f um" \
  [llength $grouped] [expr {double($fast_x) / $dbu}]]

# Keep the other test muxes and the core root buffer at the top of the
# channel, where the clock pins' wires enter the band
set mux_height [expr {int($::env(CLOCK_MUX_DEPTH) * $dbu)}]
keep_in_box $block clock_muxes \
  [list $channel_west $band_bottom $channel_east [expr {$band_bottom + $mux_height}]] \
  {u_clock_mux.* u_scan_mux_fast.* u_scan_mux_safe.* u_scan_mux_core.* u_scan_mux_sys.*} $grouped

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
