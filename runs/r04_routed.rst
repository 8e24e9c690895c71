r04: first routed run from a clean checkout
===========================================

The RTL of the three shared row filters (synthesis: 75,810 cells, 14,037 registers), taken from a clean checkout through
the whole flow to GDS with ``make gds`` on 8 threads in about five minutes.

==============================  ========================================
Figure                          Value
==============================  ========================================
die                             250.0 x 193.3 um, core utilization 53% at the floorplan
placed setup, func, SS          WNS -69.9 ps, TNS -3.7 ns (ideal clocks)
placed hold, FF                 WNS -5.5 ps (ideal clocks)
hold buffers at the tree        2,850
global route overflow           15 tracks on 15 gcell edges at the end
router violations               0 after detailed routing and after the ECO
routed setup, func, SS          +17.7 ps (flow extraction)
routed hold, FF                 +8.4 ps (flow extraction)
==============================  ========================================

The placed WNS is still short of the -42 ps that the trial netlist allows. The latest placed paths start at a row
filter's history register, which drives the vertical filters of every lane of its offset across the lane area, and end
in a lane's vertical filter partial sums::

    g_row_filter[2].u_row_filter.history[154]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   142.9  142.9
    ...
    g_lane[2].u_lane.g_vertical[2].u_filter.partial_low_q[21]$_DFF_P_/D                844.9
    slack (VIOLATED)                                                                    -69.9

The history register's load (11 fF, 140 ps slew) costs about 100 ps before the first adder. A copy of the history taps
registered at each lane would take that wire out of the filter's cycle. Repair after the tree closes the path, and the
routed design meets setup and hold in both modes at both corners on the flow's extraction.

Global routing starts with 13,219 tracks of overflow on 4,931 edges and converges to 15 in its rerouting passes, most
of them at the mouths of the north macro channels. Detailed routing leaves no violation.
