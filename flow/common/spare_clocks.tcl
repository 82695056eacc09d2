# Spare flop clocks

# The floorplan hangs each spare flop on the clock of its area, before any
# logic is placed. Once global placement has put the logic down,
# move each flop to the free-running root that most of its nearest flops
# run on, so that the spare sits on the tree of the logic around it. This
# runs before the scan stitch, which then takes it into that domain's chain.
set block [ord::get_db_block]
set neighbours 16

# Follow a clock pin back through buffers, inverters and clock gates
proc spare_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $net
    }
  }
  return NULL
}

# Collect the placed flops by place and root
set flops {}
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  set root [spare_clock_root $inst]
  if {$root ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $root]
  }
}
if {[llength $flops] < $neighbours} {
  error "spare clocks: only [llength $flops] flops to compare with"
}

# Take the root that most of the nearest flops share
set moved 0
foreach spare $spares {
  lassign [$spare getLocation] sx sy
  set ranked {}
  foreach flop $flops {
    lassign $flop x y root
    lappend ranked [list [expr {abs($x - $sx) + abs($y - $sy)}] $root]
  }
  set votes {}
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$neighbours - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  set best NULL
  set best_votes 0
  dict for {root count} $votes {
    if {$count > $best_votes} {
      set best $root
      set best_votes $count
    }
  }
  set clock [[$spare findITerm CLK] getNet]
  if {$clock ne $best} {
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect $best
    incr moved
  }
  puts "spare clocks: [$spare getName] on [$best getName], $best_votes of $neighbours nearest flops"
}
puts "spare clocks: [llength $spares] spare flops, $moved moved to another root"
