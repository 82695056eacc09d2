# Clock gate clusters

# Each clock gate of the RTL drives a whole register group. Split it into
# copies that drive one leaf cluster each, placed among their flops, so that
# the tree reaches gated and free neighbours through the same parent and
# their clock paths part only at the gate (R13 of the design review). The
# cluster limit is the leaf fanout of the tree, and the span keeps the
# gate's weak output within the clock slew limit where the registers of a
# group lie far apart, as at the top.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set cluster_limit $::env(GATE_CLUSTER_SIZE)
set cluster_span [expr {int($::env(GATE_CLUSTER_SPAN) * [$block getDbUnitsPerMicron])}]

proc gate_sink_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Cut a list of sinks in two along its longer side until each part fits in
# count and in span (half the perimeter of its box, in database units)
proc gate_clusters {sinks limit span} {
  set count [llength $sinks]
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [gate_sink_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [gate_sink_location $sink] $axis] $sink]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {(($parts + 1) / 2) * $count / $parts}]
  return [concat [gate_clusters [lrange $ordered 0 [expr {$first - 1}]] $limit $span] \
    [gate_clusters [lrange $ordered $first end] $limit $span]]
}

proc gate_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [gate_sink_location $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Collect the gates first, since the loop adds more
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "clock gates: no sg13g2_slgcp_1 in the design"
}

# A second pass after legal placement only splits the clusters that the
# legalizer pulled apart, such as registers moved into a region
set recluster [expr {[info exists ::gate_recluster] && $::gate_recluster}]

set copies 0
foreach gate $gates {
  set gate_name [$gate getName]
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    error "clock gates: $gate_name drives no register"
  }
  set clusters [gate_clusters $sinks $cluster_limit $cluster_span]
  if {$recluster && [llength $clusters] == 1} {
    continue
  }

  # Keep the first cluster on the gate itself
  lassign [gate_centre [lindex $clusters 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Give each other cluster a copy with the same inputs, numbered on from
  # the copies that a first pass made
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    while {[$block findInst "${gate_name}_$index"] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block $gate_master "${gate_name}_$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_$index"]
    if {$net eq "NULL"} {
      error "clock gates: a net [$gclk getName]_$index exists already"
    }
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $cluster {
      $sink disconnect
      $sink connect $net
    }
    lassign [gate_centre $cluster] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED

    # Keep the copy in its gate's fence, which would push it out
    set group [$gate getGroup]
    if {$group ne "NULL"} {
      $group addInst $copy
    }
    incr copies
  }
  puts "clock gates: $gate_name drives [llength $sinks] registers in [llength $clusters] clusters"
}

# Connect the copies' supply pins
global_connect
puts "clock gates: [llength $gates] gates, $copies copies added"
