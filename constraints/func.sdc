set core_period 841.7
set control_period 4000.0
set crossing_bound 841.7

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ctl -period $control_period [get_ports clk_ctl]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry twice the standard derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Functional mode runs with the scan multiplexers and clock gate test enables off.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ctl}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set control [at_mean_arrival clk_ctl]

# west interface
set_input_delay {*}$core -max 340 [get_ports {pu_valid pu_data[*] src_valid src_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pu_valid pu_data[*] src_valid src_data[*]}]
set_output_delay {*}$core -max 340 [get_ports {pu_ready src_ready}]
set_output_delay {*}$core -min 0 [get_ports {pu_ready src_ready}]

# north interface
set_input_delay {*}$core -max 420 [get_ports {ref_valid ref_data[*] col_valid col_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ref_valid ref_data[*] col_valid col_data[*]}]
set_output_delay {*}$core -max 420 [get_ports {ref_ready col_ready}]
set_output_delay {*}$core -min 0 [get_ports {ref_ready col_ready}]

# east interface
set_input_delay {*}$core -max 380 [get_ports {result_ready motion_valid motion_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {result_ready motion_valid motion_data[*]}]
set_output_delay {*}$core -max 380 [get_ports {result_valid result_data[*] motion_ready}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_data[*] motion_ready}]

# south control port
set_input_delay {*}$control -max 2000 [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$control -min 0 [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_output_delay {*}$control -max 2000 [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$control -min 0 [get_ports {ctl_ack ctl_rdata[*]}]

# scan ports, the last chain on clk_ctl and the others on clk_core
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 150 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 150 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$control -max 150 [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$control -min 0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$control -max 150 [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$control -min 0 [get_ports "scan_out\[$last_chain\]"]

# The core and control clocks are asynchronous. Each crossing goes through a synchronizer or a register that a
# synchronized level qualifies, so its delay is bounded by one core period and its hold check is meaningless.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctl]
# control to core crossings, bounded as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_core]
# asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctl]
# asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_core]

# The resets are asynchronous and enter through reset synchronizers. Their delay is bounded by one core period and
# their removal is left to the synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ctl_n}]
# asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n}]
