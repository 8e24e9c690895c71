r02: first placement of the four-lane design
============================================

Synthesis, floorplan, macro bands, pins, scan swap, taps, power grid, global placement, scan stitch and detailed
placement on the RTL with four lanes, timed with ideal clocks at SS and FF in both modes.

==========================  =====================================
Figure                      Value
==========================  =====================================
cells after synthesis       87,013, of them 15,359 registers
cell area                   12,424 um2, SLVT 16.5% of cells
outline                     core 254.9 x 196.0 um, die 259.2 x 200.3 um
utilization                 53.0% at the floorplan, 53.3% placed
scan                        15,353 flops on 36 chains, the last on ``clk_ctl``
setup, func, SS             WNS -101.4 ps, TNS -36.4 ns
hold, func and shift, FF    WNS -6.0 ps (before the tree)
==========================  =====================================

The latest paths run from ``u_integer_scorer.upper_minus`` to ``u_integer_scorer.pair_sum_q``: the second level of the
vertical Hadamard, the magnitudes and the pair sums of a 4x4 block in one cycle, through 28 cells of adders and
majority gates::

    u_integer_scorer.upper_minus[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)     52.4   52.4
    ...
    u_integer_scorer.pair_sum_q[90]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)          0.0  889.7
    slack (VIOLATED)                                                             -101.4

The same logic sits in every lane's ``fme_satd``. The flow's own report before the tree estimates the clock network as
ideal, and repair after the tree closed setup (r03), but the RTL keeps the stage as a known long path.

The floorplan and scan check passed every item, and each of its four broken copies (a macro turned R180, a cell in
the keep-out, a pin on the wrong edge, a channel row without a tap) was caught. ``signoff run --early`` on the placed
DEF passed its lock and tap items.
