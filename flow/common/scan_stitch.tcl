# Scan chain stitch

# Stitch the scan flops into chains by their places after global placement.
# A chain holds flops of one clock domain only, since the functional modes
# time every scan input whatever scan_en holds, and a chain across
# domains would add paths between unrelated clocks. The chains are shared out
# to the domains by size. Within a domain the flops are cut into vertical
# strips of equal count, one chain a strip, and each chain snakes up one half
# of its strip and down the other, so that it begins and ends at the south
# edge, where the scan ports lie. Synchronizer stages are kept together in
# their own order, so that a first stage drives only its second stage and
# never ends a chain. Flops that match SCAN_GROUP, in its order, join a chain
# of the largest domain as one run, placed after the chain's flop that
# lies nearest to them and never at the chain's head, so that the flops at the
# chain's ports are on the domain's own tree. The top's group is the clock
# mux's falling-edge stages, clocked from the source roots ahead of the core
# tree. A falling-edge flop behind a rising-edge one would take its bit in
# the same cycle and always copy it, so a lockup latch, open while the
# group's first clock is low, stands between them.

# Hang the spare flops on their neighbours' clock first
if {[info exists ::env(SPARE_LEVEL)]} {
  source $::env(PROJECT_DIR)/flow/common/spare_clocks.tcl
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

proc scan_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Insert a lockup latch ahead of a falling-edge flop, on the flop's own clock
# pin net, so that it opens on the flop's capture edge
proc lockup_latch {block flop data} {
  set master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
  if {$master eq "NULL"} {
    error "scan stitch: no cell $::env(SCAN_LOCKUP_CELL)"
  }
  set latch [odb::dbInst_create $block $master scan_lockup_$::lockup_count]
  incr ::lockup_count
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data
  [$latch findITerm GATE] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block "[$latch getName]_q"]
  [$latch findITerm Q] connect $output
  puts "scan stitch: lockup latch [$latch getName] ahead of [$flop getName]"
  return $output
}

# Name a flop's clock domain by the net behind its clock buffers, inverters
# and clock gates, which test enable holds open while the chains shift
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return none
}

# Remove the cells that now drive nothing, back through buffers and
# inverters to a net that still has loads
proc drop_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set next [[$driver findITerm A] getNet]
      } elseif {![string match sg13g2_tie* $master]} {
        return
      }
      puts "scan stitch: [$driver getName] ($master) drives nothing and is removed"
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Collect the group's flops, those of one pattern in name order
set ::lockup_count 0
set head {}
foreach pattern [expr {[info exists ::env(SCAN_GROUP)] ? $::env(SCAN_GROUP) : {}}] {
  set matches {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend matches [list [$inst getName] $inst]
    }
  }
  if {[llength $matches] == 0} {
    error "scan stitch: no scan flop matches the group pattern $pattern"
  }
  foreach match [lsort -dictionary -index 0 $matches] {
    lappend head [lindex $match 1]
  }
}

# Collect the other scan flops by domain, grouping synchronizer stages
set units {}
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $inst in $head} {
    continue
  }
  set name [$inst getName]
  # The database keeps the brackets of a name escaped
  if {[regexp {^(.*)\.stages\\?\[(\d+)\\?\]} $name -> sync_path stage]} {
    dict lappend stages $sync_path [list $stage $inst]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units [clock_root $inst] [list $x $y [list $inst]]
}
dict for {sync_path members} $stages {
  set ordered {}
  foreach member [lsort -integer -index 0 $members] {
    lappend ordered [lindex $member 1]
  }
  lassign [[lindex $ordered 0] getLocation] x y
  dict lappend units [clock_root [lindex $ordered 0]] [list $x $y $ordered]
}

# Share the chains out to the domains, largest first, one at least each
set sizes {}
set flop_count [llength $head]
dict for {domain domain_units} $units {
  set size 0
  foreach unit $domain_units {
    incr size [llength [lindex $unit 2]]
  }
  lappend sizes [list $domain $size]
  incr flop_count $size
}
set sizes [lsort -integer -decreasing -index 1 $sizes]
if {[llength $sizes] > $chain_count} {
  error "scan stitch: [llength $sizes] clock domains for $chain_count chains"
}
set shares {}
set left $chain_count
set left_flops $flop_count
foreach entry [lreverse $sizes] {
  lassign $entry domain size
  set share [expr {max(1, int(round(double($size) * $left / $left_flops)))}]
  if {$domain eq [lindex $sizes 0 0]} {
    set share $left
  }
  dict set shares $domain $share
  incr left -$share
  incr left_flops -$size
}

# Cut each domain into strips by x and order each strip
set chain_index 0
foreach entry $sizes {
  lassign $entry domain size
  set share [dict get $shares $domain]
  set domain_head [expr {$chain_index == 0 ? $head : {}}]
  set per_chain [expr {int(ceil(double($size + [llength $domain_head]) / $share))}]
  puts "scan stitch: domain $domain, $size flops in $share chains of up to $per_chain"
  if {$per_chain > $chain_limit} {
    puts "scan stitch: $per_chain flops a chain is over the limit of $chain_limit"
  }
  set strips {}
  set strip {}
  set strip_flops 0
  foreach unit [lsort -integer -index 0 [dict get $units $domain]] {
    lappend strip $unit
    incr strip_flops [llength [lindex $unit 2]]
    if {$strip_flops >= $per_chain && [llength $strips] < $share - 1} {
      lappend strips $strip
      set strip {}
      set strip_flops 0
    }
  }
  lappend strips $strip

  # Order each strip
  set orders {}
  foreach strip $strips {
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 -increasing [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 -decreasing [lrange $strip $half end]]
    set order {}
    foreach unit [concat $west $east] {
      lappend order [lindex $unit 2]
    }
    lappend orders $order
  }

  # Put the group after the unit nearest to it, never first in a chain and
  # never inside a synchronizer
  if {[llength $domain_head] > 0} {
    set gx 0.0
    set gy 0.0
    foreach inst $domain_head {
      lassign [$inst getLocation] x y
      set gx [expr {$gx + $x}]
      set gy [expr {$gy + $y}]
    }
    set gx [expr {$gx / [llength $domain_head]}]
    set gy [expr {$gy / [llength $domain_head]}]
    set best_chain 0
    set best 0
    set best_distance inf
    # SCAN_GROUP_AFTER names the unit to follow, so that the crossing into
    # the group's lockup latch stays the one that the sign-off lists
    set after [expr {[info exists ::env(SCAN_GROUP_AFTER)] ? $::env(SCAN_GROUP_AFTER) : {}}]
    for {set c 0} {$c < [llength $orders]} {incr c} {
      set order [lindex $orders $c]
      for {set i 0} {$i < [llength $order]} {incr i} {
        set last [lindex $order $i end]
        lassign [$last getLocation] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$after ne {}} {
          set distance [expr {[string match $after [$last getName]] ? 0 : inf}]
        }
        if {$distance < $best_distance} {
          set best_chain $c
          set best $i
          set best_distance $distance
        }
      }
    }
    if {$best_distance == inf} {
      error "scan stitch: no unit ends on $after"
    }
    set order [lindex $orders $best_chain]
    puts "scan stitch: group of [llength $domain_head] flops after unit $best of chain [expr {$chain_index + $best_chain}], [[lindex $order $best end] getName]"
    lset orders $best_chain [linsert $order [expr {$best + 1}] $domain_head]
    set lockup_before [lindex $domain_head 0]
  }

  foreach units_in_order $orders {
    set order [concat {*}$units_in_order]
    # Wire scan data from scan_in through the flops to scan_out
    set previous [scan_net $block "scan_in\[$chain_index\]"]
    foreach inst $order {
      if {[info exists lockup_before] && $inst eq $lockup_before} {
        set previous [lockup_latch $block $inst $previous]
      }
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
    }
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
      drop_dead_drivers $tied
    }
    $out_port connect $previous
    puts "scan stitch: chain $chain_index has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain_index
  }
}

# Wire scan enable to every scan flop; repair builds its tree
# The placer's buffers of the enable's old tree are left driving nothing,
# so they are removed.
set enable [scan_net $block scan_en]
set old_enables {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL"} {
    set old [$sce getNet]
    if {$old ne "NULL" && $old ne $enable} {
      dict set old_enables [$old getName] $old
    }
    $sce connect $enable
  }
}
dict for {name net} $old_enables {
  drop_dead_drivers $net
}

# Buffer the chain ports
# The flow buffers the ports before global placement, ahead of this stitch,
# so each scan_in and scan_out gets its buffer here, named and sized as the
# flow's own port buffers are. scan_en keeps the flow's buffer: one more in
# front of it cost the top about 240 hold buffers in a trial.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set last_number 0
foreach inst [$block getInsts] {
  if {[regexp {^(?:input|output)(\d+)$} [$inst getName] -> number]} {
    set last_number [expr {max($last_number, $number)}]
  }
}
proc port_buffer {block master kind number bterm} {
  set buffer [odb::dbInst_create $block $master $kind$number]
  # An output port's net takes the port's name, or the netlist writes an
  # assign statement for the port
  set name "net_$kind$number"
  if {$kind eq "output" && [$block findNet [$bterm getName]] eq "NULL"} {
    set name [$bterm getName]
  }
  set output [odb::dbNet_create $block $name]
  set net [$bterm getNet]
  if {$kind eq "input"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
  } else {
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
proc port_buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  return [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend ports input "scan_in\[$chain\]" output "scan_out\[$chain\]"
}
set buffered 0
foreach {kind port} $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan stitch: $port is not connected"
  }
  if {![port_buffered $bterm]} {
    port_buffer $block $buffer_master $kind [incr last_number] $bterm
    incr buffered
  }
}
puts "scan stitch: $buffered chain ports buffered"

# Join the new latch and buffers to the supplies
global_connect
