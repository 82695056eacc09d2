# SRAM clock lead

# An SRAM wants up to 0.41 ns of hold on its inputs at the fast corner and
# gives its read data 2 ns and more after the edge, so its clock pin is
# taken earlier than the registers around it: the buffer that drives the
# SRAM clock pins is fed from higher up the tree, skipping an even number of
# inverting stages. Hold on the inputs then needs fewer delay cells, and the
# read registers get the time too.
set block [ord::get_db_block]
set skip $::env(SRAM_CLOCK_LEVELS)
set fanout_limit $::env(SRAM_CLOCK_FANOUT)

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

proc inverting {inst} {
  return [string match *_inv_* [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Stages and inverting stages between a tree net and the tree's root, and
# the root net itself
proc tree_position {net} {
  set depth 0
  set inversions 0
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
      break
    }
    set stage [$driver getInst]
    incr depth
    if {[inverting $stage]} {
      incr inversions
    }
    set stage_input [clock_input $stage]
    if {$stage_input eq ""} {
      break
    }
    set net [$stage_input getNet]
  }
  return [list $depth [expr {$inversions % 2}] [$net getName]]
}

# Nearest net of the same tree, at the same stage and polarity as the given
# one, that can take one more load within the fanout limit. The trees of
# the other clocks have nets at the same stages, so the root must match too.
proc spare_net {block target leaf_inst limit} {
  set position [tree_position $target]
  lassign [$leaf_inst getLocation] x y
  set best ""
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [clock_driver_of $inst]
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    if {[net_loads $net] >= $limit || [tree_position $net] ne $position} {
      continue
    }
    lassign [$inst getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc clock_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

set moved {}
foreach inst $srams {
  set clock_net [[$inst findITerm A_CLK] getNet]
  set leaf [clock_driver $clock_net]
  if {$leaf eq ""} {
    error "sram clock: no driver on the clock pin of [$inst getName]"
  }
  set leaf_inst [$leaf getInst]
  if {[lsearch -exact $moved [$leaf_inst getName]] >= 0} {
    continue
  }

  # Keep the move to a leaf that drives SRAM clock pins alone
  foreach iterm [$clock_net getITerms] {
    if {$iterm ne $leaf && ![string match RM_IHPSG13* [[[$iterm getInst] getMaster] getName]]} {
      error "sram clock: [$leaf_inst getName] also drives [[$iterm getInst] getName]"
    }
  }

  # Walk up the tree, counting the inverting stages passed
  set input [clock_input $leaf_inst]
  set net [$input getNet]
  set inversions 0
  set passed {}
  for {set level 0} {$level < $skip} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set stage [$driver getInst]
    set stage_input [clock_input $stage]
    if {$stage_input eq "" || ![string match clkbuf* [$stage getName]]} {
      break
    }
    if {[inverting $stage]} {
      incr inversions
    }
    lappend passed "[$stage getName] ([[$stage getMaster] getName])"
    set net [$stage_input getNet]
  }
  if {[llength $passed] != $skip} {
    error "sram clock: no tree net $skip stages above [$leaf_inst getName] (passed $passed)"
  }

  # Replace the leaf by the opposite of the same drive where the stages
  # passed invert the clock, since the tree builder also pairs inverters and
  # the SRAMs must keep the rising edge. The two have no common pin names, so
  # the leaf is built anew under its own name.
  if {$inversions % 2 != 0} {
    set master_name [[$leaf_inst getMaster] getName]
    if {[string match *_inv_* $master_name]} {
      set swapped [string map {_inv_ _buf_} $master_name]
    } else {
      set swapped [string map {_buf_ _inv_} $master_name]
    }
    set swapped_master [[ord::get_db] findMaster $swapped]
    if {$swapped_master eq "NULL" || $swapped eq $master_name} {
      error "sram clock: no opposite of $master_name for [$leaf_inst getName] (passed $passed)"
    }
    set name [$leaf_inst getName]
    set location [$leaf_inst getLocation]
    set orient [$leaf_inst getOrient]
    $leaf_inst setPlacementStatus UNPLACED
    odb::dbInst_destroy $leaf_inst
    set leaf_inst [odb::dbInst_create $block $swapped_master $name]
    $leaf_inst setOrient $orient
    $leaf_inst setLocation {*}$location
    $leaf_inst setPlacementStatus PLACED
    foreach mterm [$swapped_master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$leaf_inst findITerm [$mterm getName]] connect $clock_net
      } else {
        set input [$leaf_inst findITerm [$mterm getName]]
      }
    }
    global_connect
    puts "sram clock: $name rebuilt from $master_name as $swapped"
  }

  # Take a sibling net of the same stage where the one above is full, since
  # the fanout limit binds the tree too
  if {[net_loads $net] >= $fanout_limit} {
    set full [$net getName]
    set net [spare_net $block $net $leaf_inst $fanout_limit]
    if {$net eq ""} {
      error "sram clock: $full is full and no net of its stage has room for [$leaf_inst getName]"
    }
    puts "sram clock: $full is full, [$leaf_inst getName] takes [$net getName] of the same stage"
  }

  # Feed the leaf from there
  $input disconnect
  $input connect $net
  lappend moved [$leaf_inst getName]
  puts "sram clock: [$leaf_inst getName] now on [$net getName], past $passed"
}
if {[llength $moved] == 0} {
  error "sram clock: no SRAM clock driver moved"
}
