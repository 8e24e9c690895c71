# Reads an SDC file and stops on any warning, so that a constraint that matches nothing fails the stage. With two
# corners loaded, the timer links the fast libraries while the SDC is read and warns about arcs missing from a few
# of their cells (STA-1122); those warnings concern the libraries, not the constraints, and are passed over.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $file: $message"
  }
  set warnings [lsearch -all -inline -not [regexp -all -inline -line {^.*WARNING.*$} $text] {*STA-1122*}]
  if {[llength $warnings]} {
    error "constraints: $file gave [llength $warnings] warnings, such as [lindex $warnings 0]"
  }
}

# Stops on an endpoint that no constraint reaches. Pins matching the patterns are passed over.
proc check_constrained {{skipped {}}} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  set open {}
  foreach line [split $text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match *unconstrained* $pin]} continue
    set passed 0
    foreach pattern $skipped {
      if {[string match $pattern $pin]} {
        set passed 1
      }
    }
    if {!$passed} {
      lappend open $pin
    }
  }
  if {[llength $open]} {
    error "constraints: [llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
}
