source flow/libraries.tcl
set_thread_count $::env(IR_THREADS)

read_physical_views
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances, ohm per square and ohm per cut; the levels named in IR_IDEAL are made ideal
set ideal 1e-6
foreach {layer ohms} $::env(IR_RESISTANCES) {
  if {$layer in $::env(IR_IDEAL)} {
    set ohms $ideal
  }
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power of the workload, from the power run's table (instance, cell, internal, switching, leakage, total)
set table [open $::env(IR_POWER)]
gets $table
set powers [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [lindex $fields 0] [lindex $fields 5]
}
close $table
# macro power that the macros' views leave out, in mW per instance of each master
set assigned 0
foreach instance [$block getInsts] {
  set name [string map {\\ {}} [$instance getName]]
  if {![dict exists $powers $name]} continue
  set power [dict get $powers $name]
  set master [[$instance getMaster] getName]
  if {[dict exists $::env(IR_MACRO_MW) $master]} {
    set power [expr {$power + 1e-3 * [dict get $::env(IR_MACRO_MW) $master]}]
  }
  set_pdnsim_inst_power -inst [$instance getName] -power $power
  incr assigned
}
puts "ir split: power for $assigned instances"

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_VOLTAGES)
