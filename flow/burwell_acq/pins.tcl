# Pin placement

# Samples and clk_samp on the west edge beside the sample input strip, the
# streams and slot strobe on the east edge beside the stream port strip below
# the keep-out, and clocks, resets and scan on the south edge around the
# channel between the south partitions, which leads straight to the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc box_of {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pin placement: no instance $name"
  }
  return [$inst getBBox]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ports {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

set south_west [box_of $block u_corr2]
set south_east [box_of $block u_corr3]
set north_east [box_of $block u_corr1]
set keep_y [expr {[$die yMax] - int($::env(KEEP_OUT) * $dbu)}]

set west_pins [ports $block {clk_samp samp_i* samp_q*}]
set_io_pin_constraint -pin_names $west_pins \
  -region left:[microns [$south_west yMin]]-[microns [$south_west yMax]]

set east_pins [ports $block {cfg_* res_* slot_strobe}]
set_io_pin_constraint -pin_names $east_pins \
  -region right:[microns [$north_east yMin]]-[microns [expr {$keep_y - 10 * $dbu}]]

# Pins that STRIP_SOUTH_PINS names go on the south edge below the sample
# input strip instead, where rows let their buffers stand at the pin, so
# that fewer wires need the channel
set strip_pins {}
if {[info exists ::env(STRIP_SOUTH_PINS)]} {
  set strip_pins [ports $block $::env(STRIP_SOUTH_PINS)]
  if {[llength $strip_pins] == 0} {
    error "pin placement: STRIP_SOUTH_PINS matches no port"
  }
  set core [$block getCoreArea]
  set_io_pin_constraint -pin_names $strip_pins \
    -region bottom:[microns [expr {[$core xMin] + 10 * $dbu}]]-[microns [expr {[$south_west xMin] - 10 * $dbu}]]
}

set channel_x [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set south_pins {}
foreach name [ports $block {clk_fast clk_safe clk_sys scan_clk rst_n sys_rst_n scan_mode scan_en scan_in* scan_out*}] {
  if {$name ni $strip_pins} {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[microns [expr {$channel_x - 250 * $dbu}]]-[microns [expr {$channel_x + 250 * $dbu}]]

puts "pin placement: [llength $west_pins] west, [llength $east_pins] east, [llength $south_pins] south, [llength $strip_pins] south below the strip"
set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $south_pins] + [llength $strip_pins]}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pin placement: $placed of $signal_ports ports have a side"
}

# Hold every signal pin where the released pin order puts it, so that a new
# netlist moves no pin that the chip has already wired to. The constraints
# above still give each pin its side for a first layout without a table.
#
# A new outline moves each edge's pins with the floorplan that they face, in
# order and at the same pitch. The south pins follow the channel between the
# south partitions, which moves by half the change of width, and the east
# pins follow the die's east edge and the north row's lower edge, which moves
# by half the change of height.
if {[info exists ::env(PIN_ORDER)] && [file exists $::env(PIN_ORDER)]} {
  set table [open $::env(PIN_ORDER)]
  set text [read $table]
  close $table
  if {![regexp {outline of\s+([0-9,.]+)\s+x\s+([0-9,.]+)\s+um} $text -> table_width table_height]} {
    error "pin placement: $::env(PIN_ORDER) gives no outline"
  }
  set width_change [expr {[microns [$die xMax]] - [string map {, {}} $table_width]}]
  set height_change [expr {[microns [$die yMax]] - [string map {, {}} $table_height]}]
  set shifts [dict create W {0 0} S [list [expr {$width_change / 2}] 0] \
    E [list $width_change [expr {$height_change / 2}]] N {0 0}]
  puts [format "pin placement: the outline grew by %.2f x %.2f um since the pin order" $width_change $height_change]
  set rows {}
  set row {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+\* - ``([^`]+)``} $line -> name]} {
      if {[llength $row] > 0} {
        lappend rows $row
      }
      set row [list $name]
    } elseif {[llength $row] > 0 && [regexp {^\s+- (.*)$} $line -> value]} {
      lappend row [string trim $value]
    }
  }
  if {[llength $row] > 0} {
    lappend rows $row
  }
  set fixed 0
  foreach row $rows {
    lassign $row name direction side layer_name x y
    if {$direction ni {input output}} {
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin placement: $name of the pin order is no port"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set size [expr {[$layer getDirection] eq "VERTICAL" ? [list $width 0.72] : [list 0.72 $width]}]
    lassign [dict get $shifts $side] dx dy
    place_pin -pin_name $name -layer $layer_name -location [list [expr {$x + $dx}] [expr {$y + $dy}]] -pin_size $size
    incr fixed
  }
  if {$fixed != $signal_ports} {
    error "pin placement: the pin order places $fixed of $signal_ports signal ports"
  }
  puts "pin placement: $fixed pins held where $::env(PIN_ORDER) puts them"
}
