# Clock arrival figures

# Clock pin arrival at one corner, midway between early and late, for a rise
# of the named clock
proc clock_pin_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc arrival_line {label times} {
  if {[llength $times] == 0} {
    return [format "  %-28s none" $label]
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [format "  %-28s %5d  min %7.3f  mean %7.3f  max %7.3f ns" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Report registers, SRAM clock pins and partition clock pins of each clock,
# and each SRAM's clock pin against its read registers
proc report_clock_arrivals {corners} {
  set block [ord::get_db_block]
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1 && [get_property $pin is_clock] && $pin ni $registers} {
          lappend registers $pin
        }
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    foreach corner $corners {
      set flops {}
      set srams {}
      set partitions {}
      set by_pin {}
      foreach pin $registers {
        set time [clock_pin_arrival $pin $corner $name]
        if {$time eq ""} {
          continue
        }
        set master [[[$block findInst [get_name [$pin instance]]] getMaster] getName]
        if {[string match RM_IHPSG13_* $master]} {
          lappend srams $time
        } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
          lappend partitions $time
        } else {
          lappend flops $time
        }
        dict set by_pin [get_full_name $pin] $time
      }
      lappend lines "$name at $corner, clock pin arrival:"
      lappend lines [arrival_line registers $flops]
      lappend lines [arrival_line "SRAM clock pins" $srams]
      lappend lines [arrival_line "partition clock pins" $partitions]

      # Compare each SRAM's clock with its read registers
      dict for {pin time} $by_pin {
        if {![string match */A_CLK $pin]} {
          continue
        }
        set prefix [string range $pin 0 [expr {[string first .u_macro $pin] - 1}]]
        set reads {}
        dict for {other other_time} $by_pin {
          if {[string match "$prefix.read_data*" $other]} {
            lappend reads $other_time
          }
        }
        if {[llength $reads] > 0} {
          set mean [expr {[tcl::mathop::+ {*}$reads] / [llength $reads]}]
          lappend lines [format "  %-28s %7.3f ns, read registers %7.3f ns, %+7.3f ns" $prefix $time $mean [expr {$time - $mean}]]
        }
      }
    }
  }
  return [join $lines "\n"]
}
