r19: the eight-lane derivative's whole run under the release bars
=================================================================

Run r19 is ``make signoff-lanes8`` on one clean clone of commit ``dbfa3ce``, placed beside the locked limits so that
the ``lock`` check compares them, with ``build/`` a link to an empty folder outside it. It builds the derivative's
layout and hand-off views, runs the sign-off command on ``signoff/tekapo_fme_lanes8.toml`` under ``--release`` with
four jobs and ``rtl`` included, then the own checks of the layout, the equivalence of the final netlist, the mutant
proofs, the view sums and the pin map. It is the closure run of the derivative, on the layout that ``make`` builds
since r17; it is not the release run, which must run on the release commit. Run r18, the same target on commit
``e2cddba``, stopped with its machine before its ``rtl`` check ended, and left no results.

.. code-block:: text

   git clone ... && ln -s EMPTY_FOLDER build
   make signoff-lanes8   from 21:50:54 UTC; layout and views built by 21:55; the sign-off command from 21:55:11 to
                         00:31:42 UTC (9,391 s); the own checks, equivalence, proofs, view sums and pin map to
                         00:43:21 UTC; 2 h 52 min 27 s in all, exit 0

The layout is r17's: the final DEF has md5 sum ``dd0d3f2e2dd3dbad8b0a62dc21c5722c``, and every hand-off view equals
the one that ``make lanes8-views`` built in the working build folder from the same sources (table below).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS tekapo_fme_lanes8: 31 passed; not applicable: frozen, antenna, levels

========================  ========  ========  ==================================================================
Check                     Items     Seconds   Figures and notes
========================  ========  ========  ==================================================================
rebuilt                   3 of 3    1 s       the committed LEF and both Liberty views equal what the run built
lock                      3 of 3    1 s
size                      2 of 2    44 s      99,097 of the 200,000 cells planned
structure                 7 of 7    57 s
design                    14 of 14  84 s
crossings                 8 of 8    201 s
equiv                     6 of 6    396 s     compared with ``scan_en`` = 0
bench                     16 of 16  543 s     167 cycles per 16 x 16 PU, turnaround 5 cycles
lvs                       7 of 7    549 s     metal traced to the cells' pins, no device extracted
placement                 4 of 4    561 s
coverage                  3 of 3    590 s     lines 99.2%, branches 97.0%
electrical                13 of 13  912 s
parasitics                3 of 3    916 s
slack                     42 of 42  920 s     setup +15.1 ps (func, SS), hold +6.5 ps (FF)
corners                   11 of 11  921 s
grid                      7 of 7    959 s
power                     4 of 4    1,966 s   163.0 mW on the workload at TT (clock 9.8 mW)
exceptions                3 of 3    1,989 s
macros                    15 of 15  1,989 s
constrained               19 of 19  1,989 s
clocks                    16 of 16  1,990 s   mean ``clk_core`` arrival 248.6 ps (SS), 151.1 ps (FF)
sdc                       23 of 23  1,990 s
gatesim                   24 of 24  2,125 s
ir                        2 of 2    2,315 s   VDD 1.27% (8.87 mV), VSS 1.44% (10.1 mV), both at the collocated
                                              register file
routing                   6 of 6    2,538 s   0 router violations
drc                       3 of 3    2,994 s   on 114 of the die's 567 windows; 82,288 markers in 17 rules that
                                              stock blocks break too are not judged
mutants                   2 of 2    3,134 s   five survivors, the same as r16's (below)
rtl                       7 of 7    9,200 s   2,181 of 50,393 compare points rest on 20,000 random cycles
goals                     4 of 4    0 s       167 cycles (at most 176), 5 cycles (at most 8), die area
                                              54,761 um2 (54,400 to 54,800)
faults                    1 of 1    169 s     the 1.0 control port planted fails
record                    32 of 32  0 s       every figure within its tolerance of r17's rows
frozen, antenna, levels   n/a                 nothing frozen; the kit has no antenna rules; no hardened block
========================  ========  ========  ==================================================================

The seconds are those that the command printed for each check; ``rtl``'s 9,200 s are most of the run's 9,391 s. With this
run the pending rows ``tekapo_fme_lanes8:ir`` and ``tekapo_fme_lanes8:record``, taken out before it, stay out.

Placed-timing rule
------------------

The derivative's placement runs a setup repair before the tree, a stage that 1.0's flow does not have, so the rule
that placed timing lie within 5% of the period (841.8 ps, so -42.1 ps) is checked again on the layout that ``make``
builds (``make lanes8-reports`` and ``make lanes8-routed-reports`` in the working build folder, same sources and
layout):

=====================================  ===========================  ===========================
Stage                                  Worst setup                  Worst hold
=====================================  ===========================  ===========================
placed, after the setup repair         +10.0 ps (func, SS)          -2.1 ps (FF, before its repair)
routed, the flow's extraction          +14.5 ps (func, SS)          +7.3 ps (func, FF)
signed off, r19                        +15.1 ps (func, SS)          +6.5 ps (FF)
=====================================  ===========================  ===========================

The placed figure meets the rule with 52.1 ps to spare. Placed hold is not judged by the rule; the tree's hold repair
clears it.

Own checks
----------

Every own check passed and every bad case was caught: floorplan and scan, with its five bad cases; the outline check;
scan shift through the 36 chains of the final netlist (16,255 flops, 557 edges at 5.0 ns); the four-state reset (304
samples); clock and cell figures (SLVT 17.13%, hold buffers 2.55%, insertion 269.9 ps SS and 166.1 ps FF, skew 59.1 ps
SS and 31.4 ps FF, macro hold slack +29.5 ps FF) and their bad cases; the per-macro report (insertion 272.2 ps SS and
168.3 ps FF, skew 58.9 ps SS and 31.1 ps FF) and its bad cases; the worst setup paths (+14.4 ps at a ``col_valid``
input); the equivalence of the final netlist to the RTL (47 s); the view sums and the pin map, each with its bad case.

Mutant proofs
-------------

The mutants check passed both bars with the five survivors of r16: 3 (bit 8 of the half-stage predictor index), 10
(lane 7's ``valid_v2`` without its reset), 23 (bit 62 of the collocated write register), 90 and 95 (extra loads of
``lower_magnitude`` in lanes 4 and 6). At ``dbfa3ce`` ``make mutant-proofs-lanes8`` proved four of them (10, 23, 90,
95) and its bad twins failed. The proof of 3 was added after this run (the rate unit's miter and the closed loop that
reads the bit); ``make mutant-proofs-lanes8`` at the next commits proves all five, each task in under a minute.

Hand-off views
--------------

``make lanes8-view-manifest`` wrote the sizes and SHA-256 sums of the views that r19 built:

.. code-block:: text

   view                                  bytes  sha256
   tekapo_fme.odb                    386534180  8cc865210770ac1afb3b7529c578e5804d16c59fbd607d63bc60b1e4e4da6573
   tekapo_fme.def                    182512744  80590a9cf1b5f9569116fbb524bc66a770682394eb595cc9d8c8ddced0f0db8c
   tekapo_fme.gds                    186704260  b1a07070602cd78bb20468031bafa3a8e439723de06f0d31d231a64eba458fbd
   tekapo_fme.v                       14462110  67007cfb3ad706444c1ecde914b7611fed40cd18a46ad014b1a6d22fcfd7751c
   tekapo_fme.lef                       124284  ec0530a59929df8723fcb53bf3ff2ae545aa1618a9adfa373c243eb8e509972f
   tekapo_fme_slow.lib                 1904554  9d3eaf9cef467f9e6f51144fe45539da790f6393f8f770f8da9f993e1a7e7a3a
   tekapo_fme_fast.lib                 1955343  77c9c735af5c6d0cf9bb3d907a7a6b0f20b0060db5948ed7baa69bc0d5a523d6
   tekapo_fme_slow.spef              184590560  d99ced283ffc8415b9e29094783d594cf54e3dccf4dd88172e007b72d24f9deb
   tekapo_fme_fast.spef              184590560  d99ced283ffc8415b9e29094783d594cf54e3dccf4dd88172e007b72d24f9deb
   tekapo_fme_func.sdc                  341091  da60869ca359e7b581aff9678bb3572550a3860ca19b39ce3a5fc443a1f4f1e6
   tekapo_fme_shift.sdc                 341164  751e836bb64d364f62509094fec6930104080ec40c233a3f84718d4fba417070

Every sum equals that of the views built in the working build folder. The two SPEF files are one extraction, since
the flow's extraction has one set of RC rules for both corners (the sign-off command notes the same). The per-macro
report ``doc/macro_clock_lanes8.rst`` was generated from this run's parasitics (``make lanes8-macro-clock-doc
MACRO_CLOCK_RUN=r19``); its figures are those of the report that it replaces.

Run time and memory
-------------------

=========================  ==========================================
``make signoff-lanes8``    r19
=========================  ==========================================
jobs                       4
layout and views           4 min 17 s, from the empty build folder
sign-off command           9,391 s (2 h 36 min 31 s); ``rtl`` 9,200 s
own checks to pin map      11 min 39 s
in all                     2 h 52 min 27 s
peak used memory           34.7 GB of 47, at 22:16:41 UTC (sampled every 30 s)
largest process            25.5 GB resident
=========================  ==========================================

The machine was shared with the mutant miters' development, CI (from 23:36 UTC) and the report builds in the working
folder, so the times are upper bounds, and the peak includes those jobs' memory at that moment.
