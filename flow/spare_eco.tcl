# Procedures of a metal-only functional ECO on a routed database: the edits name instances, nets and pins of the start
# database and rewire spare gates and existing cells; no cell is added, removed, moved or resized. A script sets
# ::eco_name, sources this file after read_db and global_route -start_incremental, makes its edits with connect and
# ends with eco_route, which reroutes every touched net. The make rule checks the start DEF's md5 sum first, so the
# names that a script reads are those of the start database.

set ::eco_touched {}
set ::eco_used {}
set ::eco_ties {}

proc eco_instance {name master} {
  set instance [$::block findInst $name]
  if {$instance eq "NULL"} {
    error "$::eco_name: no instance $name in the start database"
  }
  if {[[$instance getMaster] getName] ne $master} {
    error "$::eco_name: $name is [[$instance getMaster] getName], not $master"
  }
  return $instance
}

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "$::eco_name: no net $name in the start database"
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "$::eco_name: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# the loads of a net, as instance/pin names, so that a script can state which loads it moves and be stopped when the
# start database has others
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort $loads]
}

proc expect_loads {net expected} {
  set loads [net_loads $net]
  if {$loads ne [lsort $expected]} {
    error "$::eco_name: net [$net getName] has the loads $loads, not [lsort $expected]"
  }
}

# $(connect INSTANCE MASTER PIN NET): the pin leaves its net and joins NET; both nets are rerouted
proc connect {name master pin net} {
  set instance [eco_instance $name $master]
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::eco_name: $name has no pin $pin"
  }
  # Spares and their ties are dont_touch, to keep them through repair: lifted for the edit, and set again on the ties
  # once every edit is made.
  $instance setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::eco_ties [$old getName]
    }
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched [$net getName]
  if {[string match spare_* $name] && $name ni $::eco_used} {
    lappend ::eco_used $name
  }
  set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
  puts "$::eco_name: $name/$pin from $from to [$net getName]"
}

# reroute the touched nets only: their old wires go, and the incremental global route and the detailed router route
# them again around the wires that stay; then write the database, DEF and netlist, and report the extracted slack
proc eco_route {reports output watched} {
  foreach name [lsort -unique $::eco_ties] {
    [$::block findNet $name] setDoNotTouch 1
  }
  set touched [lsort -unique $::eco_touched]
  puts "$::eco_name: spares used ([llength $::eco_used]): [join [lsort $::eco_used] { }]"
  puts "$::eco_name: nets touched ([llength $touched]): [join $touched { }]"
  foreach name $touched {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${::eco_name}_congestion.rpt
  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  detailed_route -output_drc $reports/${::eco_name}_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $::env(ROUTE_END_ITERATIONS) -verbose 1
  check_placement -verbose

  write_db $output.odb
  write_def $output.def
  write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL)] $output.v

  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set in [open $reports/${::eco_name}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  puts [format "%s: extracted setup %.1f ps, hold %.1f ps, %d router markers" $::eco_name [worst_slack -max] \
    [worst_slack -min] $markers]
  foreach name $watched {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "$::eco_name: no pin $name to report"
    }
    puts [format "%s: %s slack setup %s hold %s" $::eco_name $name [get_property $pin slack_max] \
      [get_property $pin slack_min]]
  }
}
