# Scan flop swap

# Replace every flop by its scan twin with odb edits. The kit's scan_replace
# crashes once the power grid exists, so this runs right after the floorplan.
# The scan pins stay open until the chains are stitched.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]

# Collect plain flops
set plain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

# Swap each flop, keeping its name and nets
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"

# Fail on any flop without a scan twin
set unswapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    puts "scan swap: no scan twin for [$inst getName] ($master)"
    incr unswapped
  }
}
if {$unswapped > 0} {
  error "scan swap: $unswapped flops have no scan twin"
}
