source flow/libraries.tcl
source flow/design.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_sites [expr {[$tap_master getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]
set pitch_sites [expr {int($::env(TAP_PITCH) / [microns [[[lindex [$block getRows] 0] getSite] getWidth]])}]

# Row pieces too short to hold a tap and a cell are dropped.
set dropped 0
foreach row [$block getRows] {
  if {[$row getSiteCount] < 2 * $tap_sites + $::env(ROW_MIN_SITES)} {
    odb::dbRow_destroy $row
    incr dropped
  }
}

# A tap at both ends of every row piece and at most TAP_PITCH apart between them. The tap step leaves
# rows under 14 um beside macros empty, so the taps of the macro channels are placed here too.
set count 0
foreach row [$block getRows] {
  set sites [$row getSiteCount]
  set step [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set y [lindex [$row getOrigin] 1]
  set last [expr {$sites - $tap_sites}]
  set gaps [expr {max(1, int(ceil(double($last) / $pitch_sites)))}]
  set places {}
  for {set index 0} {$index <= $gaps} {incr index} {
    lappend places [expr {int(round(double($last) * $index / $gaps))}]
  }
  foreach site [lsort -integer -unique $places] {
    set tap [odb::dbInst_create $block $tap_master TAP_[incr count]]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {$origin + $site * $step}] $y
    $tap setPlacementStatus FIRM
  }
}
puts "taps: $count placed in [llength [$block getRows]] row pieces, $dropped short pieces dropped"

write_db $::env(FLOW_OUTPUT)
