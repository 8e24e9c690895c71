set folder $::env(REPORT_FOLDER)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set failures {}

proc fail {text} {
  lappend ::failures $text
}

# sessions: macro clock arrivals and slacks, flop arrivals, sink range
foreach mode {func shift} {
  foreach corner {slow fast} {
    set file $folder/${mode}_$corner.tsv
    if {![file exists $file]} {
      fail "$file is missing"
      continue
    }
    set in [open $file]
    set complete 0
    foreach line [split [read $in] \n] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        flops {
          lassign [lrange $fields 1 end] count mean low high
          dict set flops $mode $corner [dict create count $count mean $mean]
        }
        internal {
          lassign [lrange $fields 1 end] master early late
          dict set internal $master [list $early $late]
        }
        clock {
          lassign [lrange $fields 1 end] instance master pin time
          dict set masters $instance $master
          dict set clocks $mode $corner $instance $pin $time
        }
        slack {
          lassign [lrange $fields 1 end] instance side check value
          dict set slacks $mode $corner $instance $side $check $value
        }
        sinks {
          lassign [lrange $fields 1 end] low high
          dict set sinks $mode $corner [list $low $high]
        }
        worst {
          set complete 1
        }
      }
    }
    close $in
    if {!$complete} {
      fail "$file is incomplete"
    }
  }
}
if {[llength $failures]} {
  foreach text $failures {
    puts "FAIL $text"
  }
  exit 1
}

# worst of the corners, or "" where a corner has no figure
proc worst_of {mode instance side check} {
  set worst ""
  foreach corner {slow fast} {
    set value [dict get $::slacks $mode $corner $instance $side $check]
    if {$value eq ""} {
      return ""
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc latest {mode corner instance} {
  set latest ""
  dict for {pin time} [dict get $::clocks $mode $corner $instance] {
    if {$time eq "none"} {
      return ""
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# one row a macro, every macro of the floorplan
source flow/design.tcl
set expected [tcl::mathop::+ {*}[dict values $macro_counts]]
if {[dict size $masters] != $expected} {
  fail "[dict size $masters] macros found, where the floorplan places $expected"
}
set header {Instance Macro {Arrival SS} {Offset SS} {Arrival FF} {Offset FF} {Setup in} {Hold in} {Setup out} {Hold out}
  {Shift hold in} {Shift hold out}}
set rows {}
foreach instance [lsort -dictionary [dict keys $masters]] {
  set row [list "``$instance``" [dict get $masters $instance]]
  foreach corner {slow fast} {
    set time [latest func $corner $instance]
    if {$time eq ""} {
      fail "$instance has no clock arrival at $corner"
      lappend row - -
      continue
    }
    set mean [dict get $flops func $corner mean]
    lappend row [format %.1f $time] [format %+.1f [expr {$time - $mean}]]
  }
  foreach {mode side check} {func in setup func in hold func out setup func out hold shift in hold shift out hold} {
    set value [worst_of $mode $instance $side $check]
    if {$value eq ""} {
      fail "$instance has no $check slack on its [dict get {in inputs out {read data}} $side] in $mode mode"
      lappend row -
      continue
    }
    if {$value < 0} {
      fail [format "%s misses %s on its %s in %s mode by %.1f ps" $instance $check \
        [dict get {in inputs out {read data}} $side] $mode [expr {-$value}]]
    }
    lappend row [format %.1f $value]
  }
  lappend rows $row
}

# reStructuredText simple table, text columns to the left and figures to the right
proc table {header rows {text 1}} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    set index 0
    foreach cell $row {
      set width [lindex $widths $index]
      if {$index < $text} {
        lappend cells [format %-*s $width $cell]
      } else {
        lappend cells [format %*s $width $cell]
      }
      incr index
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  join $lines \n
}

# insertion and skew over flops and macro clock pins, each corner
set tree_rows {}
foreach corner {slow fast} {
  lassign [dict get $sinks func $corner] low high
  set skew [expr {$high - $low}]
  set figures [dict get $flops func $corner]
  lappend tree_rows [list [dict get {slow SS fast FF} $corner] [dict get $figures count] [format %.1f [dict get $figures mean]] \
    [format %.1f $low] [format %.1f $high] [format %.1f $skew]]
  if {$high > $insertion_limit} {
    fail [format "insertion delay %.1f ps at %s is over %s ps" $high $corner $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "skew %.1f ps at %s is over %s ps" $skew $corner $skew_limit]
  }
}
set latency_rows [lmap {master pair} $internal { list $master {*}[lmap value $pair { format %.1f $value }] }]

# every clock pin of every macro, in func mode at both corners; the rows above take each macro's latest pin
set pin_rows {}
foreach instance [lsort -dictionary [dict keys $masters]] {
  if {![dict exists $clocks func slow $instance]} {
    fail "$instance has no clock pin in func mode at slow"
    continue
  }
  foreach pin [lsort [dict keys [dict get $clocks func slow $instance]]] {
    set row [list "``$instance``" $pin]
    foreach corner {slow fast} {
      if {![dict exists $clocks func $corner $instance $pin] || [dict get $clocks func $corner $instance $pin] eq "none"} {
        fail "$instance/$pin has no clock arrival at $corner"
        lappend row -
        continue
      }
      lappend row [format %.1f [dict get $clocks func $corner $instance $pin]]
    }
    lappend pin_rows $row
  }
}

set out [open $::env(REPORT_OUTPUT) w]
puts $out ".. generated by scripts/macro_clock_table.tcl from the sessions of scripts/macro_clock.tcl, $::env(REPORT_SOURCE)"
puts $out ""
puts $out "Macro clock arrival and slack"
puts $out "============================="
puts $out ""
# where the parasitics came from, as a phrase that fits the first paragraph
set parasitics "sign-off's extraction, made again in each corner's session"
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) ne ""} {
  set parasitics $::env(REPORT_PARASITICS)
}
puts $out [string map [list @PARASITICS@ $parasitics] "Each row gives the clock arrival at a macro's clock pin and the worst slack at its pins. The figures come from the
routed database with the parasitics of @PARASITICS@, and from the
constraints of each mode. An arrival lies midway between the early and the late derated time, and its offset is taken
from the mean arrival at the flops of ``clk_core`` at the same corner. Input slack covers the address, data and enable
pins, and output slack the paths from read data to the first flops. Setup and hold are the worse of SS and FF, and the
shift columns give hold in shift mode. Times are in ps. The SRAM views are typical only, so these figures are
estimates."]
puts $out ""
puts $out [table $header $rows 2]
puts $out ""
puts $out "Clock tree"
puts $out "----------"
puts $out ""
puts $out "Insertion delay and skew of ``clk_core`` in func mode run over the flops and the macro clock pins. The macro
arrivals include the internal clock latency that each macro model states."
puts $out ""
puts $out [table {Corner Flops {Flop mean} Earliest Latest Skew} $tree_rows]
puts $out ""
puts $out [table {Macro {Internal early} {Internal late}} $latency_rows]
puts $out ""
puts $out "Clock pins"
puts $out "----------"
puts $out ""
puts $out "The [llength $pin_rows] clock pins of the [dict size $masters] macros, with their arrival in func mode. A macro with two clock pins
has the later of them in the first table."
puts $out ""
puts $out [table {Instance Pin {Arrival SS} {Arrival FF}} $pin_rows 2]
close $out
puts "macro_clock: $::env(REPORT_OUTPUT) written"

foreach row $tree_rows {
  puts "FIGURE macro_clock_insertion_ps_[string tolower [lindex $row 0]] [lindex $row 4]"
  puts "FIGURE macro_clock_skew_ps_[string tolower [lindex $row 0]] [lindex $row 5]"
}
foreach text $failures {
  puts "FAIL $text"
}
exit [expr {[llength $failures] > 0}]
