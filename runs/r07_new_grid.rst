r07: the new grid and the spare cells, routed and signed off in part
=====================================================================

The flow ran from the power grid onward with the grid of r06, the spare-cell stage and the macro-input hold margin of
the ECO round, on the synthesized netlist of the frozen RTL. The sign-off command then ran every layout, timing,
deck and logic check but ``rtl`` on that database, from a clean checkout of commit ``9e6cb13``, with ``rtl`` in a run of
its own. The function checks were left to the whole run of r08.

Flow figures
------------

=====================================  ====================  ===================
Figure                                 r04 (old grid)        r07
=====================================  ====================  ===================
global route, setup after repair       +24.2 ps (no spares)  +19.7 ps
global route, hold after repair        +10.0 ps              +10.0 ps
global route, tracks in use            n/a                   17%, 1 edge over
router markers after detailed route    0                     0
extracted setup and hold, ECO round    +17.7 ps, +8.4 ps     +22.1 ps, +7.5 ps
worst macro-input hold, ECO round      +17.3 ps              +21.9 ps, nothing to repair
=====================================  ====================  ===================

Sign-off figures
----------------

Every check that ran passed its items. ``ir`` failed only on the two pending rows of r05, which nothing failed under
any more; the rows were then removed:

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 2306 s
           fail pending/drop/VDD: nothing fails under the pending row tekapo_fme:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row tekapo_fme:ir:drop/VSS: remove the row
           note: static, with ideal supplies: VDD over its 23 pin shapes on M9; VSS over its 23 pin shapes on M9

======  =================  =================
Rail    r05                r07
======  =================  =================
VDD     32.9 mV (4.70%)    8.84 mV (1.26%)
VSS     29.1 mV (4.15%)    8.67 mV (1.24%)
======  =================  =================

Both worst points stay at the collocated register file, and the split of r06 predicted both figures to 0.01 mV.
The drop maps (``doc/images/drop_vdd_r07.png``, ``drop_vss_r07.png``, with r05's beside them) show the whole die
under 1% but the collocated file, where the r05 maps had every north macro and the north channels above 3%.

Worst slack of the slack check, in ps, setup and hold:

=====  ==============  ==============
Mode   SS              FF
=====  ==============  ==============
func   +25.6, +25.0    +206.2, +6.4
shift  +197.4, +25.0   +505.6, +6.4
=====  ==============  ==============

The worst setup at SS is the ``col_valid`` input into the collocated buffer's beat registers, under its port budget.
Between registers the worst setup at SS on sign-off's parasitics is +27.6 ps, in a lane's SATD accumulator, and the
row filter history that set the placed WNS of r04 reaches the lanes' vertical filters at +31.9 ps
(``make worst-paths``). The routed margin is therefore above 10 ps, and the row filter's fan-out was left as it is.
The worst hold is the ``ctl_addr`` and ``ctl_wdata`` inputs at FF.

DRC passed its judged rules on 104 of the die's 520 windows. The note on unjudged rules counted 73,555 markers in 15
rules, against 37,585 in 14 in r05; the denser M5 to M9 grid adds most of them, and they were not read one by one.

The per-macro report (``make macro-clock-report``) on the same database reads the worst macro-input hold at
+21.0 ps (SS and FF, worse of the two) and the clock insertion at 261.3 ps (SS) and 164.2 ps (FF), with 59.5 ps and
36.0 ps of skew over flops and SRAM clock pins. The spare flops hang on the tree as 136 more sinks.

Macro hold on two extractions
-----------------------------

The -4.3, -4.1 and -2.4 ps of hold into three motion macros at FF that the project's clock report gave on r05 were
the report's own fault. It extracted without ``-for_timing``, so the router's extraction never reached its timer (the
router says so in ``LPN-0014``), and it timed the clock and data on pin loads alone. Without wires the clock at
``u_motion_store.lines[1]`` arrived at 90.9 ps and the data at 140.8 ps against a 50 ps hold time. With the
extracted wires the same pins read 22.4, 24.8 and 25.1 ps on the flow's extraction and 20.5, 23.8 and 23.1 ps on
sign-off's. The real gap between the two extractions at the 1,390 macro input pins at FF is -1.7 to +6.5 ps, the
flow reading higher, and comes from the router's extraction engine itself: sign-off's via resistances in the flow's
extraction did not change it. The ECO round now holds the macro inputs to a margin of their own,
``ECO_MACRO_HOLD_MARGIN`` = 10 ps, which covers that gap, and pads only ends that miss it. On r07 it had nothing to
repair: the worst macro input reads +21.9 ps on the flow's extraction and +21.0 ps on sign-off's.

The insertion and skew figures of the README up to r05 came from the same wire-less timing (176.7 ps and 65.6 ps at
SS). With wires the r05 database gives 250.6 ps and 64.1 ps, and 252.0 ps and 61.9 ps on sign-off's extraction.

``rtl`` ran alone from the same checkout; its result is in r08.
