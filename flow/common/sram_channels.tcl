# SRAM halos and read registers

# For every placed SRAM: block cells in a halo around it, keep its read
# registers in a strip just past the halo on its pin edge, and keep repair off
# its read data nets, so that the read data reaches its registers with no logic
# or long wire between. The pins lie on the macro's bottom edge, which faces
# down in R0 and MY and up in MX and R180.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {int($halo_x * $dbu)}]
set halo_y [expr {int($halo_y * $dbu)}]
set offset [expr {int($::env(READ_REGISTER_OFFSET) * $dbu)}]
set depth [expr {int($::env(READ_REGISTER_DEPTH) * $dbu)}]

foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set name [$sram getName]
  set box [$sram getBBox]

  # Block the halo, inside the core
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]

  # Keep the read registers beside the pin edge
  if {[$sram getOrient] in {R0 MY}} {
    set y_max [expr {[$box yMin] - $offset}]
    set y_min [expr {$y_max - $depth}]
  } else {
    set y_min [expr {[$box yMax] + $offset}]
    set y_max [expr {$y_min + $depth}]
  }
  set prefix [string range $name 0 [expr {[string last . $name] - 1}]]
  set region [odb::dbRegion_create $block "${prefix}_read"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y_min [$box xMax] $y_max
  set group [odb::dbGroup_create $region "${prefix}_read"]
  set registers 0
  foreach flop [$block getInsts] {
    if {[string match "${prefix}.read_data*" [$flop getName]] && [[$flop getMaster] findMTerm SCD] ne "NULL"} {
      $group addInst $flop
      incr registers
    }
  }
  if {$registers != 64} {
    error "SRAM channels: $registers read registers found for $name, not 64"
  }

  # Keep repair off the read data
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  puts "SRAM channels: $name [$sram getOrient], read registers from [expr {double($y_min) / $dbu}] to [expr {double($y_max) / $dbu}] um"
}
