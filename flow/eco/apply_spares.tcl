# Default-threshold flag on the routed top's spare cells

read_liberty $::env(ECO_LIBERTY)
read_db $::env(ECO_START)
source $::env(ECO_MAPPING)
set block [ord::get_db_block]

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# Count what the layout must keep
set start_instances [llength [$block getInsts]]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Hold every net that the patch leaves alone
set changed {}
foreach {name pin net_name} $eco_connections {
  set iterm [[eco_instance $block $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
  }
  dict set changed $net_name 1
}
foreach {name pin net_name} $eco_outputs {
  dict set changed $net_name 1
}
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    $net setDoNotTouch 0
    continue
  }
  $net setDoNotTouch 1
  incr held
}
puts "ECO: [dict size $changed] nets change, $held held"

# Keep the new wiring below Via3. The design's layers stay as routed, since
# a lower top layer routes every net above it anew.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set eco_changed_nets [dict keys $changed]
source $::env(ECO_NET_LAYERS_TCL)

# Connect the spare cells
global_route -start_incremental
foreach name $eco_spares {
  [eco_instance $block $name] setDoNotTouch 0
}
foreach {name pin net_name} $eco_outputs {
  set iterm [[eco_instance $block $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "ECO: $name/$pin is not open"
  }
  $iterm connect [eco_net $block $net_name]
  puts "ECO: $name/$pin drives $net_name"
}
foreach {name pin net_name} $eco_connections {
  set inst [eco_instance $block $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set was [expr {$old eq "NULL" ? "nothing" : [$old getName]}]
  if {[$inst isDoNotTouch]} {
    error "ECO: $name is dont_touch"
  }
  $iterm disconnect
  $iterm connect [eco_net $block $net_name]
  puts "ECO: $name/$pin from $was to $net_name"
}
global_route -end_incremental

# Route the changed nets alone. No diode may be added, so the router's
# antenna cure is left out. The count below goes to the ECO's report, and
# the sign-off's antenna check judges the result.
detailed_route {*}$::env(ECO_ROUTE_ARGS) -verbose 1
foreach name $eco_spares {
  [eco_instance $block $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Check that no cell was added, removed or moved
set errors 0
if {[llength [$block getInsts]] != $start_instances} {
  puts "ECO: [llength [$block getInsts]] instances, $start_instances at the start"
  incr errors
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $now} {
    puts "ECO: $name changed from [expr {[dict exists $start_places $name] ? [dict get $start_places $name] : {nothing}}] to $now"
    incr errors
  }
}
set antennas [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
puts "ECO: $antennas antenna violations"
if {$errors} {
  error "ECO: $errors cells added, removed, moved or resized"
}
puts "ECO: cells unchanged, $start_instances instances"

write_db $::env(ECO_OUT)
