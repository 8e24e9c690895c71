source flow/libraries.tcl
source flow/design.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 to M7 straps to carry the via stack up, and an M8 and M9 mesh with the block's
# supply pins on M9. Without M7 straps the stack from M6 to M8 is not built. Pitches and widths follow the drop
# split by level in the plan.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_VERTICAL_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_MESH_PITCH) -offset $::env(PDN_VERTICAL_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids, M5 straps over the M4 supply pins of every macro
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_MACRO_WIDTH) -spacing 0.072 -pitch $::env(PDN_MACRO_PITCH) -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every supply pin on its net
set open {}
foreach instance [$block getInsts] {
  foreach iterm [$instance getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$instance getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  error "power grid: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
}
set_wire_values
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_REPORTS)/grid_$net.rpt
}

write_db $::env(FLOW_OUTPUT)
