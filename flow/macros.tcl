source flow/libraries.tcl
source flow/design.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die_width [microns [$die dx]]
set channel $::env(MACRO_CHANNEL)

# The macros' pins lie on one vertical edge on M4. Origins on a 0.432 um grid in x and a 0.048 um grid in y keep
# those pins on the site and M4 track grids.
proc snap {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

proc snap_up {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

set found {}
foreach {group spec} $macro_groups {
  lassign $spec master_name pattern
  set members {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq $master_name && [string match $pattern [$instance getName]]} {
      lappend members [$instance getName]
    }
  }
  if {[llength $members] != [dict get $macro_counts $group]} {
    error "macros: $group has [llength $members] instances of $master_name matching $pattern, expected [dict get $macro_counts $group]"
  }
  dict set found $group [lsort -dictionary $members]
}
set macro_total 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    incr macro_total
  }
}
if {$macro_total != [tcl::mathop::+ {*}[dict values $macro_counts]]} {
  error "macros: $macro_total macros in the netlist, but the groups hold [tcl::mathop::+ {*}[dict values $macro_counts]]"
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# A pair faces one channel: the west macro is flipped (FN) so that its pins face east, the east one is not (N).
proc place_pair {west east x y} {
  lassign [size_of $west] width
  place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
  set east_x [snap_up [expr {$x + $width + $::channel}] 0.432]
  place_macro -macro_name $east -location [list $east_x $y] -orientation R0 -exact
  lassign [size_of $east] east_width
  expr {$east_x + $east_width}
}

# north band, bank k of both window buffers around one channel
set reference [dict get $found reference]
lassign [size_of [lindex $reference 0]] width height
set y [snap [expr {$core_top - $height}] 0.048]
set x $core_left
for {set bank 0} {$bank < 4} {incr bank} {
  set x [place_pair [lindex $reference $bank] [lindex $reference [expr {$bank + 4}]] $x $y]
}
set north_band_end $x

# collocated file in the north-east corner, pins facing the gap after the band
set collocated [lindex [dict get $found collocated] 0]
lassign [size_of $collocated] width height
set collocated_x [snap [expr {$core_right - $width}] 0.432]
place_macro -macro_name $collocated -location [list $collocated_x [snap [expr {$core_top - $height}] 0.048]] -orientation R0 -exact
if {$collocated_x - $north_band_end < $::env(NORTH_PORT_GAP)} {
  error "macros: the north port gap is [expr {$collocated_x - $north_band_end}] um, less than $::env(NORTH_PORT_GAP)"
}

# source buffers in the south-west corner
set source [dict get $found source]
set y [snap $core_bottom 0.048]
set x [place_pair {*}$source $core_left $y]

# south band: one motion pair beside the source buffers, two east of the clock entry
set line [dict get $found line]
set current [dict get $found current]
set x [place_pair {*}[lrange $line 0 1] $x $y]
set clock_entry [expr {$::env(CLOCK_ENTRY_X) * $die_width}]
if {$x > $clock_entry - $::env(CLOCK_GAP) / 2} {
  error "macros: the west motion pair ends at $x um, inside the clock entry gap"
}
set x [snap_up [expr {$clock_entry + $::env(CLOCK_GAP) / 2}] 0.432]
set x [place_pair {*}[lrange $line 2 3] $x $y]
set x [place_pair {*}$current $x $y]
if {$x > $core_right - $::env(SOUTH_PORT_GAP)} {
  error "macros: the south band ends at $x um, leaving less than $::env(SOUTH_PORT_GAP) um for the control port"
}

foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    $instance setPlacementStatus FIRM
  }
}

# rows around the macros
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

write_db $::env(FLOW_OUTPUT)
