set top tekapo_fme

# macro groups by instance path
set macro_groups {
  reference  {fakeram_256x64    *u_reference_buffer*}
  source     {fakeram_256x128   *u_source_buffer*}
  line       {fakeram_256x64    *u_motion_store*line*}
  current    {fakeram_256x64    *u_motion_store*u_buffer*}
  collocated {fakeregfile_64x64 *u_collocated_buffer*}
}
set macro_counts {reference 8 source 2 line 4 current 2 collocated 1}

# Synchronizer first stages stay off the scan chains, so that no chain ends on one. The reset synchronizers'
# flops have an asynchronous reset and no scan twin, so they stay off anyway.
set unscanned_patterns {*first_stage*}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_unscanned {instance_name} {
  foreach pattern $::unscanned_patterns {
    if {[string match $pattern $instance_name]} {
      return 1
    }
  }
  return 0
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
