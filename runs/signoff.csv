name,figure,value
tekapo_fme,bench_cycles,15330
tekapo_fme,bench_pu16_cycles,295
tekapo_fme,bench_turnaround_16x16_cycles,5
tekapo_fme,bench_turnaround_16x56_cycles,5
tekapo_fme,bench_turnaround_16x8_cycles,5
tekapo_fme,bench_turnaround_24x48_cycles,5
tekapo_fme,bench_turnaround_32x40_cycles,5
tekapo_fme,bench_turnaround_32x8_cycles,5
tekapo_fme,bench_turnaround_40x32_cycles,5
tekapo_fme,bench_turnaround_48x24_cycles,5
tekapo_fme,bench_turnaround_56x16_cycles,5
tekapo_fme,bench_turnaround_64x64_cycles,5
tekapo_fme,bench_turnaround_64x8_cycles,5
tekapo_fme,bench_turnaround_8x16_cycles,5
tekapo_fme,bench_turnaround_8x56_cycles,5
tekapo_fme,bench_turnaround_8x8_cycles,5
tekapo_fme,bench_turnaround_cycles,5
tekapo_fme,cell_area_um2,12518.6
tekapo_fme,core_area_um2,46437.3
tekapo_fme,die_area_um2,48333.9
tekapo_fme,excepted_endpoints,2148
tekapo_fme,exceptions,14
tekapo_fme,hold_slack_ns,0.006404
tekapo_fme,max_delays_ns,0.8417
tekapo_fme,period_ns,0.8417
tekapo_fme,power_mw,155.24
tekapo_fme,setup_slack_ns,0.02555
tekapo_fme,synth_cells,75810
tekapo_fme,timed_endpoints,59082
tekapo_fme,wire_length_um,517178
tekapo_fme_eco1,bench_cycles,15330
tekapo_fme_eco1,bench_pu16_cycles,295
tekapo_fme_eco1,bench_turnaround_16x16_cycles,5
tekapo_fme_eco1,bench_turnaround_16x56_cycles,5
tekapo_fme_eco1,bench_turnaround_16x8_cycles,5
tekapo_fme_eco1,bench_turnaround_24x48_cycles,5
tekapo_fme_eco1,bench_turnaround_32x40_cycles,5
tekapo_fme_eco1,bench_turnaround_32x8_cycles,5
tekapo_fme_eco1,bench_turnaround_40x32_cycles,5
tekapo_fme_eco1,bench_turnaround_48x24_cycles,5
tekapo_fme_eco1,bench_turnaround_56x16_cycles,5
tekapo_fme_eco1,bench_turnaround_64x64_cycles,5
tekapo_fme_eco1,bench_turnaround_64x8_cycles,5
tekapo_fme_eco1,bench_turnaround_8x16_cycles,5
tekapo_fme_eco1,bench_turnaround_8x56_cycles,5
tekapo_fme_eco1,bench_turnaround_8x8_cycles,5
tekapo_fme_eco1,bench_turnaround_cycles,5
tekapo_fme_eco1,cell_area_um2,12518.6
tekapo_fme_eco1,core_area_um2,46437.3
tekapo_fme_eco1,die_area_um2,48333.9
tekapo_fme_eco1,excepted_endpoints,2152
tekapo_fme_eco1,exceptions,14
tekapo_fme_eco1,hold_slack_ns,0.006458
tekapo_fme_eco1,max_delays_ns,0.8417
tekapo_fme_eco1,period_ns,0.8417
tekapo_fme_eco1,power_mw,155.236
tekapo_fme_eco1,setup_slack_ns,0.023599
tekapo_fme_eco1,synth_cells,76329
tekapo_fme_eco1,timed_endpoints,59088
tekapo_fme_eco1,wire_length_um,517420
tekapo_fme_eco2,bench_cycles,15330
tekapo_fme_eco2,bench_pu16_cycles,295
tekapo_fme_eco2,bench_turnaround_16x16_cycles,5
tekapo_fme_eco2,bench_turnaround_16x56_cycles,5
tekapo_fme_eco2,bench_turnaround_16x8_cycles,5
tekapo_fme_eco2,bench_turnaround_24x48_cycles,5
tekapo_fme_eco2,bench_turnaround_32x40_cycles,5
tekapo_fme_eco2,bench_turnaround_32x8_cycles,5
tekapo_fme_eco2,bench_turnaround_40x32_cycles,5
tekapo_fme_eco2,bench_turnaround_48x24_cycles,5
tekapo_fme_eco2,bench_turnaround_56x16_cycles,5
tekapo_fme_eco2,bench_turnaround_64x64_cycles,5
tekapo_fme_eco2,bench_turnaround_64x8_cycles,5
tekapo_fme_eco2,bench_turnaround_8x16_cycles,5
tekapo_fme_eco2,bench_turnaround_8x56_cycles,5
tekapo_fme_eco2,bench_turnaround_8x8_cycles,5
tekapo_fme_eco2,bench_turnaround_cycles,5
tekapo_fme_eco2,cell_area_um2,12518.6
tekapo_fme_eco2,core_area_um2,46437.3
tekapo_fme_eco2,die_area_um2,48333.9
tekapo_fme_eco2,excepted_endpoints,2152
tekapo_fme_eco2,exceptions,14
tekapo_fme_eco2,hold_slack_ns,0.006458
tekapo_fme_eco2,max_delays_ns,0.8417
tekapo_fme_eco2,period_ns,0.8417
tekapo_fme_eco2,power_mw,155.238
tekapo_fme_eco2,setup_slack_ns,0.024203
tekapo_fme_eco2,synth_cells,76567
tekapo_fme_eco2,timed_endpoints,59090
tekapo_fme_eco2,wire_length_um,517982
tekapo_fme_lanes8,bench_cycles,9188
tekapo_fme_lanes8,bench_pu16_cycles,167
tekapo_fme_lanes8,bench_turnaround_16x16_cycles,5
tekapo_fme_lanes8,bench_turnaround_16x56_cycles,5
tekapo_fme_lanes8,bench_turnaround_16x8_cycles,5
tekapo_fme_lanes8,bench_turnaround_24x48_cycles,5
tekapo_fme_lanes8,bench_turnaround_32x40_cycles,5
tekapo_fme_lanes8,bench_turnaround_32x8_cycles,5
tekapo_fme_lanes8,bench_turnaround_40x32_cycles,5
tekapo_fme_lanes8,bench_turnaround_48x24_cycles,5
tekapo_fme_lanes8,bench_turnaround_56x16_cycles,5
tekapo_fme_lanes8,bench_turnaround_64x64_cycles,5
tekapo_fme_lanes8,bench_turnaround_64x8_cycles,5
tekapo_fme_lanes8,bench_turnaround_8x16_cycles,5
tekapo_fme_lanes8,bench_turnaround_8x56_cycles,5
tekapo_fme_lanes8,bench_turnaround_8x8_cycles,5
tekapo_fme_lanes8,bench_turnaround_cycles,5
tekapo_fme_lanes8,cell_area_um2,15804.3
tekapo_fme_lanes8,core_area_um2,52741
tekapo_fme_lanes8,die_area_um2,54761
tekapo_fme_lanes8,excepted_endpoints,2152
tekapo_fme_lanes8,exceptions,14
tekapo_fme_lanes8,hold_slack_ns,0.006537
tekapo_fme_lanes8,max_delays_ns,0.8417
tekapo_fme_lanes8,period_ns,0.8417
tekapo_fme_lanes8,power_mw,162.971
tekapo_fme_lanes8,setup_slack_ns,0.015119
tekapo_fme_lanes8,synth_cells,99839
tekapo_fme_lanes8,timed_endpoints,67924
tekapo_fme_lanes8,wire_length_um,648021
tekapo_fme_lanes8_eco1,bench_cycles,9188
tekapo_fme_lanes8_eco1,bench_pu16_cycles,167
tekapo_fme_lanes8_eco1,bench_turnaround_16x16_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_16x56_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_16x8_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_24x48_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_32x40_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_32x8_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_40x32_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_48x24_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_56x16_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_64x64_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_64x8_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_8x16_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_8x56_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_8x8_cycles,5
tekapo_fme_lanes8_eco1,bench_turnaround_cycles,5
tekapo_fme_lanes8_eco1,cell_area_um2,15804.3
tekapo_fme_lanes8_eco1,core_area_um2,52741
tekapo_fme_lanes8_eco1,die_area_um2,54761
tekapo_fme_lanes8_eco1,excepted_endpoints,2152
tekapo_fme_lanes8_eco1,exceptions,14
tekapo_fme_lanes8_eco1,hold_slack_ns,0.006537
tekapo_fme_lanes8_eco1,max_delays_ns,0.8417
tekapo_fme_lanes8_eco1,period_ns,0.8417
tekapo_fme_lanes8_eco1,power_mw,162.972
tekapo_fme_lanes8_eco1,setup_slack_ns,0.014754
tekapo_fme_lanes8_eco1,synth_cells,100007
tekapo_fme_lanes8_eco1,timed_endpoints,67926
tekapo_fme_lanes8_eco1,wire_length_um,648703
