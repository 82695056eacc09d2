# Timing exceptions and their endpoints

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set level [setting EXCEPTION_LEVEL]
set out_dir [setting EXCEPTION_OUT]
set modes [setting EXCEPTION_MODES "full_rate reduced_power scan_shift"]
file mkdir $out_dir

# Run each mode in a session of its own
# The SDC helper keeps state across a reset of the constraints, so this first
# session only starts one session a mode and puts their lists together.
if {![info exists ::env(EXCEPTION_SESSION)]} {
  set rows {}
  set same_clock {}
  set failed 0
  foreach mode $modes {
    set stem $out_dir/${level}_$mode
    file delete -force $stem.tsv
    puts "exception table: $level in $mode"
    flush stdout
    set start [clock milliseconds]
    set ::env(EXCEPTION_SESSION) $mode
    catch {exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $stem.log}
    unset ::env(EXCEPTION_SESSION)
    puts [format "  %.1f s, log in %s" [expr {([clock milliseconds] - $start) / 1000.0}] $stem.log]
    if {![file exists $stem.tsv]} {
      puts "  FAIL  the session ended without a list"
      incr failed
      continue
    }
    set stream [open $stem.tsv]
    foreach line [split [string trim [read $stream]] "\n"] {
      if {$line eq ""} continue
      lassign [split $line "\t"] place group command endpoints pairs odd
      if {![dict exists $rows $place]} {
        dict set rows $place [dict create group $group command $command counts {} pairs {}]
      }
      dict set rows $place counts $mode $endpoints
      dict set rows $place pairs $mode $pairs
      if {$odd ne ""} {
        lappend same_clock "[file tail $place] in $mode: $odd"
      }
    }
    close $stream
  }
  if {$failed} {
    puts "exception table: $failed of [llength $modes] modes failed"
    exit 1
  }

  # Write the table, in the order the SDC gives
  set table [open $out_dir/${level}_exceptions.rst w]
  puts $table ".. list-table::\n   :header-rows: 1\n\n   * - group\n     - command"
  foreach mode $modes { puts $table "     - $mode" }
  puts $table "     - clocks (launch > capture: endpoints)"
  set width [tcl::mathfunc::max 5 {*}[lmap row [dict values $rows] { string length [dict get $row group] }]]
  set place_width [tcl::mathfunc::max {*}[lmap place [dict keys $rows] { string length [file tail $place] }]]
  puts "\n[format %-*s $width group]  [format %-*s $place_width file:line][join [lmap mode $modes { format %15s $mode }] {}]  command"
  foreach place [lsort -dictionary [dict keys $rows]] {
    set row [dict get $rows $place]
    set counts [lmap mode $modes { expr {[dict exists $row counts $mode] ? [dict get $row counts $mode] : "-"} }]
    puts "[format %-*s $width [dict get $row group]]  [format %-*s $place_width [file tail $place]][join [lmap count $counts { format %15s $count }] {}]  [dict get $row command]"
    puts $table "   * - [dict get $row group]\n     - ``[dict get $row command]``"
    foreach count $counts { puts $table "     - $count" }
    set pairs [lsort -unique [concat {*}[dict values [dict get $row pairs]]]]
    puts $table "     - [join $pairs {, }]"
  }
  close $table

  # Name the exceptions between a clock and itself or its master
  if {[llength $same_clock]} {
    puts "\nexception table: exceptions with one clock, or a generated clock and its master, at both ends:"
    foreach item $same_clock { puts "  $item" }
  }
  puts "\nexception table: [dict size $rows] exception commands, table in $out_dir/${level}_exceptions.rst"
  exit 0
}

set mode $::env(EXCEPTION_SESSION)
set root [setting EXCEPTION_ROOT [pwd]]
set netlist [setting EXCEPTION_NETLIST]

# Read the routed level
foreach path [concat $netlist [setting EXCEPTION_LIBERTY]] {
  if {![file readable $path]} {
    error "can't read $path"
  }
}
foreach path [setting EXCEPTION_LIBERTY] {
  read_liberty $path
}
read_verilog $netlist
link_design $level
if {[info exists ::env(EXCEPTION_SPEF)] && $::env(EXCEPTION_SPEF) ne ""} {
  read_spef $::env(EXCEPTION_SPEF)
}
set sta_recovery_removal_checks_enabled 1

# Record the exceptions instead of setting them
# Each path search below then sees every path that the exception names, and
# none is hidden by another exception.
set exceptions {}
set masters {}
proc record {command arguments} {
  set frame [info frame -2]
  set file [expr {[dict exists $frame file] ? [dict get $frame file] : "?"}]
  set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
  lappend ::exceptions [list $command $arguments $file $line]
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
  rename ::$command {}
  proc ::$command {args} "record $command \$args"
}

# Set case analysis and disabled arcs as usual, and list them too
foreach command {set_case_analysis set_disable_timing} {
  rename ::$command ::exception_table_$command
  proc ::$command {args} "record $command \$args; uplevel 1 \[list ::exception_table_$command {*}\$args\]"
}
rename ::create_generated_clock ::exception_table_generated_clock
proc ::create_generated_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set master [lsearch -exact $args -master_clock]
  if {$master >= 0} {
    dict set ::masters $name [lindex $args $master+1]
  }
  uplevel 1 [list ::exception_table_generated_clock {*}$args]
}

# Read the mode's constraints from the project's root
cd $root
set sdc constraints/${level}_$mode.sdc
if {![file readable $sdc]} {
  error "can't read $sdc"
}
source $sdc
puts "$level $mode: [llength $exceptions] exception commands"

# Take the heading above a command as its group
# A heading is the first line of a comment block after a blank line, a label
# of at most eight words without a full stop. The comments right above the
# command, back to the previous exception, are its reason.
proc heading {file line} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set reason {}
  set collecting 1
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_clock_groups|\})} $text]} {
      set collecting 0
    }
    if {![string match "#*" $text]} continue
    set above [string trim [lindex $lines $index-1]]
    set words [string trim [string range $text 1 end]]
    if {($index == 0 || $above eq "") && ![string match "*." $words] && [llength $words] <= 8} {
      return [list $words [join [lreverse $reason] " "]]
    }
    if {$collecting} {
      lappend reason $words
    }
  }
  return [list "(no heading)" [join [lreverse $reason] " "]]
}

proc source_text {file line} {
  set stream [open $file]
  set text [string trim [lindex [split [read $stream] "\n"] $line-1]]
  close $stream
  return $text
}

# Is one clock the other or generated from it
proc same_clock {launch capture} {
  foreach {first second} [list $launch $capture $capture $launch] {
    set clock $first
    while {1} {
      if {$clock eq $second} {
        return 1
      }
      if {![dict exists $::masters $clock]} break
      set clock [dict get $::masters $clock]
    }
  }
  return 0
}

# Find the endpoints of the paths that one set of options names
# A pin whose fanout the case analysis cuts also ends a path, but nothing is
# checked there, so such pins are kept apart from the endpoints.
set checked {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
  dict set checked [get_full_name $pin] 1
}

proc endpoints {options found_var dead_var} {
  upvar $found_var found $dead_var dead
  set ends [find_timing_paths {*}$options -path_delay max -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {![dict exists $::checked $pin]} {
      dict set dead $pin 1
      continue
    }
    set launch [lindex [[$end path] tag] 3]
    set capture [$end target_clk]
    set capture [expr {$capture eq "NULL" ? "unclocked" : [get_name $capture]}]
    dict lappend found $pin "$launch>$capture"
  }
}

set out [open $out_dir/${level}_$mode.tsv.part w]
set listing [open $out_dir/${level}_${mode}_endpoints.txt w]
set union {}
foreach exception $exceptions {
  lassign $exception command arguments file line
  set place "[file tail $file]:$line"
  lassign [heading $file $line] group reason
  set text [source_text $file $line]
  set found {}
  set dead {}
  if {$command in {set_case_analysis set_disable_timing}} {
    puts $out [join [list [file normalize $file]:$line $group $text n/a ""] "\t"]
    puts $listing "== $place $text\n   group: $group\n   reason: $reason\n   endpoints: n/a, it sets a constant or cuts arcs"
    puts [format "  %-28s %6s  %s" $place n/a $text]
    continue
  }

  # Turn the exception's options into path searches
  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      if {[lindex $arguments $index] eq "-group"} {
        lappend groups [lindex $arguments [incr index]]
      }
    }
    foreach from $groups {
      foreach to $groups {
        if {$from ne $to} {
          endpoints [list -from [get_clocks $from] -to [get_clocks $to]] found dead
        }
      }
    }
  } else {
    set options {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
          set objects [lindex $arguments [incr index]]
          lappend options $word $objects
        }
        -comment {
          incr index
        }
      }
    }

    # Search once for each launch clock, so that every clock pair shows
    set from [lsearch -exact $options -from]
    set objects [expr {$from >= 0 ? [lindex $options $from+1] : {}}]
    if {[llength $objects] > 1 && [llength [lsearch -all -not -glob $objects *_p_Clock]] == 0} {
      foreach clock $objects {
        endpoints [lreplace $options $from+1 $from+1 $clock] found dead
      }
    } else {
      endpoints $options found dead
    }
  }

  # Count the endpoints and their clock pairs
  set pairs {}
  dict for {pin seen} $found {
    foreach pair [lsort -unique $seen] {
      dict incr pairs $pair
    }
    dict set union $pin 1
  }
  set pair_text [lmap {pair count} $pairs { format "%s: %d" $pair $count }]
  set odd {}
  foreach pair [dict keys $pairs] {
    lassign [split $pair >] launch capture
    if {$launch ne "unclocked" && $capture ne "unclocked" && [same_clock $launch $capture]} {
      lappend odd $pair
    }
  }
  puts $out [join [list [file normalize $file]:$line $group $text [dict size $found] [join $pair_text {, }] [join $odd {, }]] "\t"]
  puts $listing "== $place $text\n   group: $group\n   reason: $reason\n   endpoints: [dict size $found]\n   clocks: [join $pair_text {, }]"
  if {[dict size $dead]} {
    puts $listing "   unchecked ends under case analysis: [lsort -dictionary [dict keys $dead]]"
  }
  if {[llength $odd]} {
    puts $listing "   same clock at both ends: [join $odd {, }]"
  }
  foreach pin [lsort -dictionary [dict keys $found]] {
    puts $listing "     $pin  [lsort -unique [dict get $found $pin]]"
  }
  puts [format "  %-28s %6d  %s" $place [dict size $found] $text]
}
close $listing
close $out
file rename -force $out_dir/${level}_$mode.tsv.part $out_dir/${level}_$mode.tsv
puts "$level $mode: [dict size $union] endpoints under some exception"
