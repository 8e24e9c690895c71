# midpoint of the early and late arrival of a rising clk_core edge at a pin, or "" where none arrives
proc rising_arrival {pin scene {clock clk_core}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock input pins of the macros, as odb terminals
proc macro_clock_terms {} {
  set terms {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach iterm [$instance getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[sta::is_clock [sta_pin $iterm]]} {
        lappend terms $iterm
      }
    }
  }
  return $terms
}

proc single_stage {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}
}

# The ungated part of a tree: nets reached from the clock port through buffers and inverters alone.
proc ungated_clock_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set found [list $start]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set instance [$iterm getInst]
      if {![single_stage [$instance getMaster]]} continue
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc term_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers of a clock apart from clock gates and macros, with their clock pins
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [sta::sta_to_db_inst [$pin instance]]
    set master [$instance getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

# insertion and skew at each scene, over registers and macro clock pins, written to a report
proc report_clock_arrivals {file} {
  set out [open $file w]
  set registers [register_clock_pins clk_core]
  set macros [lmap iterm [macro_clock_terms] { sta_pin $iterm }]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set times {}
    foreach pin $registers {
      set time [rising_arrival $pin $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set all_low $low
    set all_high $high
    puts $out [format "%s registers %d: insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $scene [llength $times] $low $high $mean [expr {$high - $low}]]
    foreach pin $macros {
      set time [rising_arrival $pin $scene]
      if {$time eq ""} {
        puts $out "$scene macro [get_full_name $pin]: no clock"
        continue
      }
      set all_low [expr {min($all_low, $time)}]
      set all_high [expr {max($all_high, $time)}]
      puts $out [format "%s macro %s: %.1f ps, %+.1f from the register mean" $scene [get_full_name $pin] $time [expr {$time - $mean}]]
    }
    puts $out [format "%s with macros: insertion %.1f to %.1f ps, skew %.1f" $scene $all_low $all_high [expr {$all_high - $all_low}]]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
