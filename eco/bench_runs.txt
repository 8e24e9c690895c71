# bench runs of the ECO copy, one plusargs entry a line (scripts/eco_design.py writes them into its design.json)
+test=workload
+test=sizes
+test=stalls +seed=1,2
+test=core_reset,ctl_reset
+test=slice
+test=widths
+test=writeback
+test=empty_ctu,rate
+test=control_port +core_period_ns=0.8417 +control_period_ns=4.0
+test=control_port +core_period_ns=4.0 +control_period_ns=4.0 +control_phase_ns=1.3
+test=control_port +core_period_ns=20.0 +control_period_ns=4.0
+test=control_port +core_period_ns=0.8417 +control_period_ns=40.0
