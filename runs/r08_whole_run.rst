r08: whole sign-off run of the closed layout
============================================

``make signoff SIGNOFF_FLAGS=--record MACRO_CLOCK_RUN=r08`` from a clean checkout of commit ``0cbf00e`` (RTL
``f252b44``) with an empty build folder: synthesis, layout to GDS, the hand-off views, the whole sign-off run and the
project's own checks. The layout came out byte for byte the same as r07's (the DEF compares equal), so every layout
figure of r07 holds for r08 too. Synthesis, layout and views took 9 min 19 s, and the sign-off command had
run every check but ``rtl`` after 53 min.

Verdict
-------

None yet. Every check that ended passed; ``rtl`` was still running when this record was written, 2 h 20 min after it
started, and ``goals``, ``faults``, ``levels`` and ``record`` wait for it, so the run had printed no verdict line and
had not written ``runs/signoff.csv``. The ``rtl`` check of the same netlist (the DEF and netlist of r07 and r08
compare equal), run alone from the r07 checkout with ``patience = 3``, ended so:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 13736 s
           note: compared only with scan_en = 0
           note: not a full proof: 1431 of 43718 compare points rest on 20000 random cycles
           (g_lane[0].u_lane.g_vertical[0].u_filter.partial_high_q[10], ... and 1428 more)

Checks
------

=============  ======  ===========================================================================================
Check          Result  Items and figures
=============  ======  ===========================================================================================
lock           n/a     no locked copy beside the clean checkout; the working copy equals the locked limits
frozen         n/a     nothing is frozen
rebuilt        pass    3 of 3: the committed LEF and both Liberty views equal the ones built
design         pass    14 of 14
size           pass    2 of 2: 75,810 cells after synthesis
coverage       pass    3 of 3
structure      pass    7 of 7, with the 11 listed unread inputs
bench          pass    15 of 15, eleven runs, no note of the 40 s mark
crossings      pass    7 of 7
mutants        pass    2 of 2 bars; survivors 2, 24, 98 and 107 (``signoff/pending``)
equiv          pass    6 of 6, compared with scan_en = 0
placement      pass    4 of 4
gatesim        pass    22 of 22: the synthesized and final netlists from three random starts and all ones
grid           pass    7 of 7
lvs            pass    7 of 7
parasitics     pass    3 of 3
electrical     pass    13 of 13
slack          pass    42 of 42
corners        pass    11 of 11
macros         pass    15 of 15
power          pass    4 of 4: 155.2 mW at TT on the workload (estimate)
drc            pass    3 of 3 on 104 of 520 windows; 73,555 markers in 15 unjudged rules
ir             pass    2 of 2: 8.84 mV (1.26%) VDD, 8.67 mV (1.24%) VSS at the collocated register file
routing        pass    6 of 6, no router marker
antenna        n/a     the kit has no antenna rules
exceptions     pass    3 of 3
clocks         pass    16 of 16
constrained    pass    19 of 19
sdc            pass    23 of 23
rtl            open    not ended in r08; 7 of 7 in the r07 run of the same netlist, 3 h 49 min
goals          open    waits for rtl; bench_pu16_cycles 295 (at most 304), die_area_um2 48,334 (48,000 to 48,400)
record         open    waits for rtl
faults         open    waits for rtl
levels         open    waits for rtl
=============  ======  ===========================================================================================

Figures
-------

Timing of the slack check, worst slack in ps; every TNS is zero, since no path has negative slack.

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +25.6        +143.7       +206.2       +25.0        +15.0        +6.4
shift  +197.4       +397.0       +505.6       +25.0        +15.0        +6.4
=====  ===========  ===========  ===========  ===========  ===========  ===========

=======================================  =================================================================
Figure                                   r08
=======================================  =================================================================
static drop                              8.84 mV (1.26%) VDD, 8.67 mV (1.24%) VSS, collocated register file
power on the workload, TT                155.2 mW, of which 113.7 mW in the macros (estimate)
die and core                             250.02 x 193.32 um (48,334 um2), core 245.7 x 189.0 um (46,437 um2)
utilization                              55.1% (cells and macros over the core)
cells                                    75,810 after synthesis; 75,338 logic cells and 90,111 placed cells
                                         in the final netlist; 14,037 registers; cell area 12,519 um2
SLVT share, hold buffers                 23.9% of cells, 2.5% of cell area (``make clock-reports``)
clock insertion and skew                 261.3 ps and 59.5 ps at SS, 164.2 ps and 36.0 ps at FF, over
                                         flops and SRAM clock pins (``doc/macro_clock.rst``)
worst hold at a macro input              +21.0 ps (sign-off's extraction), +21.9 ps (the flow's)
bench                                    295 cycles for a 16x16 PU on the RTL and on both netlists; a
                                         turnaround of 5 cycles at each of the 14 PU sizes
=======================================  =================================================================

Ten worst setup paths at SS, on sign-off's parasitics (``make worst-paths``), all under the ``col_valid`` port budget:

.. code-block:: text

   slack ps  startpoint   endpoint
   23.8      col_valid    u_collocated_buffer.beat[72]$_DFFE_PP_/D
   23.9      col_valid    u_collocated_buffer.beat[11]$_DFFE_PP_/D
   24.1      col_valid    u_collocated_buffer.beat[99]$_DFFE_PP_/D
   24.1      col_valid    u_collocated_buffer.beat[36]$_DFFE_PP_/D
   24.1      col_valid    u_collocated_buffer.beat[1]$_DFFE_PP_/D
   24.8      col_valid    u_collocated_buffer.beat[75]$_DFFE_PP_/D
   24.8      col_valid    u_collocated_buffer.beat[98]$_DFFE_PP_/D
   24.9      col_valid    u_collocated_buffer.beat[95]$_DFFE_PP_/D
   25.0      col_valid    u_collocated_buffer.beat[62]$_DFFE_PP_/D
   25.0      col_valid    u_collocated_buffer.beat[65]$_DFFE_PP_/D

The project's timer reads these 1.8 ps below the sign-off command's 25.6 ps on the same parasitics. Between
registers the worst is +27.6 ps, a lane's SATD accumulator, and the row filter history reaches the vertical filters
at +31.9 ps.

The split of the drop by level on r08 (``make ir-split``) gives the same macro figures as the r06 prediction. At the
cells the rails and their stacks now hold 70 to 80% of a drop under 0.95%.

Pictures
--------

The floorplan picture (``doc/images/floorplan.png``) follows the data flow of the plan. The row filters sit under the
reference macros of the north band, with the lanes below and between them around the keep-out, and the source macros
in the south-west feed the lanes from the west. The SATD sums flow east into the rate unit and the compare tree, and
the predictor and result registers lie against the east edge beside the ``result_`` and ``motion_`` pins. The integer
scorer sits south of the lanes, and the motion macros of the south band are read by the predictor in the south-east.
The spare clusters are spread evenly, the channels between macros included. The routed picture shows the same
placement in its wires, with the north and south macro bands crossed only by their own channels. The drop maps of r07
(the same layout) show the whole die under 1% but the collocated register file.

Own checks
----------

Run from the r08 checkout on its final database while the sign-off command's ``rtl`` check went on: the floorplan,
outline and spare-cell check passed every item, the equivalence check proved ``final.v`` equal to the RTL in 60 s,
all 36 chains (14,031 scan flops) shifted at 200 MHz, the four-state reset simulation passed, and the clock and cell
reports gave the figures above. CI (``make ci``) passed in 14 min 19 s from a fresh clone of the same commit.

Surviving mutants
-----------------

The mutant check passed both bars (28 of 30 and 17 of 20) with survivors 2, 24, 98 and 107. Survivor 92 of r05 is
caught by the core reset run, whose collocated stream now restarts eight cycles late, and the rate rounding survivor
by the rate run. Survivor 24 is proved equal to the design (``make mutant-proofs``). For 2, 98 and 107 the bench
passes with each mutation, and two proofs against the original ended undecided:

.. code-block:: text

   registers chosen after reset (make mutant-proofs-undecided)
   rate_half_index_bit8  undecided when the proof's budget ran out, at 726 s
   lane2_valid_stuck     undecided when the proof's budget ran out, at 842 s
   lane3_valid_stuck     undecided when the proof's budget ran out, at 879 s
   both designs powered up alike (by hand on the same inputs; make mutant-proofs-coupled repeats it)
   rate_half_index_bit8  undecided when the proof's budget ran out, at 721 s
   lane2_valid_stuck     undecided when the proof's budget ran out, at 803 s
   lane3_valid_stuck     undecided when the proof's budget ran out, at 799 s

The equivalence tool's own lines for these proofs stand in ``tools/logs/mutant_proofs.txt``.
