r20: the eight-lane derivative's release run
============================================

Run r20 is ``make signoff-lanes8`` on one clean clone of the release commit of 2.0, ``c168622``, placed beside the
locked limits so that the ``lock`` check compares them, with ``build/`` a link to an empty folder outside it. It was
started first in its session and ran alone on the machine. It builds the derivative's layout and hand-off views, runs
the sign-off command on ``signoff/tekapo_fme_lanes8.toml`` under ``--release`` with four jobs and ``rtl`` included,
then the own checks of the layout, the equivalence of the final netlist, the mutant proofs, the view sums and the pin
map. It is the first of the two release runs of 2.0; the second, ``make signoff`` for 1.0 and 1.1 on its own clean
checkout of the same commit, is still to be made (it passed later as run r21, ``r21_release.rst``).

.. code-block:: text

   git clone ... && git checkout c168622 && ln -s EMPTY_FOLDER build
   make signoff-lanes8   from 01:30:05 UTC; layout and views built by 01:35:07; the sign-off command from 01:35:07
                         to 04:24:41 UTC (10,174 s); the own checks, equivalence, proofs, view sums and pin map to
                         04:39:22 UTC; 3 h 9 min 16 s in all, exit 0

The layout is r17's and r19's: the final DEF has md5 sum ``dd0d3f2e2dd3dbad8b0a62dc21c5722c``, and every hand-off
view has r19's SHA-256 sum (table below).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS tekapo_fme_lanes8: 31 passed; not applicable: frozen, antenna, levels

========================  ========  ========  ==================================================================
Check                     Items     Seconds   Figures and notes
========================  ========  ========  ==================================================================
rebuilt                   3 of 3    1 s       the committed LEF and both Liberty views equal what the run built
lock                      3 of 3    1 s       0 of 35 locked files missing or changed
size                      2 of 2    44 s      99,097 of the 200,000 cells planned
design                    14 of 14  44 s
structure                 7 of 7    62 s
equiv                     6 of 6    174 s     compared with ``scan_en`` = 0
crossings                 8 of 8    222 s
placement                 4 of 4    248 s
bench                     16 of 16  261 s     167 cycles per 16 x 16 PU, turnaround 5 cycles
coverage                  3 of 3    347 s     lines 99.2%, branches 97.0%
lvs                       7 of 7    595 s     metal traced to the cells' pins, no device extracted
grid                      7 of 7    767 s
power                     4 of 4    980 s     163.0 mW on the workload at TT
parasitics                3 of 3    1,354 s
electrical                13 of 13  1,354 s
slack                     42 of 42  1,358 s   setup +15.1 ps (func, SS), hold +6.5 ps (FF)
corners                   11 of 11  1,358 s
macros                    15 of 15  1,371 s
ir                        2 of 2    1,710 s   VDD 1.27% (8.87 mV), VSS 1.44% (10.1 mV), both at the collocated
                                              register file
gatesim                   24 of 24  1,833 s
exceptions                3 of 3    2,354 s
constrained               19 of 19  2,354 s
clocks                    16 of 16  2,355 s
sdc                       23 of 23  2,356 s
routing                   6 of 6    2,895 s   0 router violations
drc                       3 of 3    3,074 s   on 114 of the die's 567 windows; 82,288 markers in 17 rules that
                                              stock blocks break too are not judged
mutants                   2 of 2    3,202 s   90% of 30 (at least 85) and 90% of 20 control mutants (at least
                                              70); five survivors, r19's (below)
rtl                       7 of 7    9,970 s   0 differences in 64 random runs of 20,000 cycles; 2,181 of 50,393
                                              compare points rest on those random cycles
goals                     4 of 4    0 s       167 cycles (at most 176), 5 cycles (at most 8), die area
                                              54,761 um2 (54,400 to 54,800)
faults                    1 of 1    180 s     the 1.0 control port planted fails
record                    32 of 32  0 s       every figure within its tolerance of r17's rows
frozen, antenna, levels   n/a                 nothing frozen; the kit has no antenna rules; no hardened block
========================  ========  ========  ==================================================================

The seconds are those that the command printed for each check. Of the 139 figures in the command's report, all but
one equal r19's; the one that differs is the simulator's time for the RTL bench (29.3 s against 27.3 s). The pending
rows ``tekapo_fme_lanes8:ir`` and ``tekapo_fme_lanes8:record`` stay out, since this run passes both checks.

Timing of the layout
--------------------

=====================================  ===========================  ===========================
Stage                                  Worst setup                  Worst hold
=====================================  ===========================  ===========================
placed, after the setup repair         +10.0 ps (func, SS)          -2.1 ps (FF, before its repair)
routed, the flow's extraction          +14.5 ps (func, SS)          +7.3 ps (func, FF)
signed off, r20                        +15.1 ps (func, SS)          +6.5 ps (FF)
=====================================  ===========================  ===========================

The placed and routed rows are r19's (*r19: the eight-lane derivative's whole run under the release bars*), read on
the same layout; the placed figure meets the rule that placed timing lie within 5% of the period (-42.1 ps).

Own checks
----------

Every own check passed and every bad case was caught, with r19's figures: floorplan and scan, with its five bad
cases; the outline check; scan shift through the 36 chains of the final netlist (16,255 flops, 557 edges at 5.0 ns);
the four-state reset (304 samples); clock and cell figures (SLVT 17.13%, hold buffers 2.55%, insertion 269.9 ps SS
and 166.1 ps FF, skew 59.1 ps SS and 31.4 ps FF, macro hold slack +29.5 ps FF) and their bad cases; the per-macro
report (insertion 272.2 ps SS and 168.3 ps FF, skew 58.9 ps SS and 31.1 ps FF) and its bad cases; the worst setup
paths (+14.4 ps at a ``col_valid`` input, +27.6 ps register to register); the equivalence of the final netlist to
the RTL (48 s); the view sums and the pin map (774 pins, 24 VDD and 24 VSS pins on M9), each with its bad case.

Mutant proofs
-------------

The mutants check passed both bars with r19's five survivors: 3 (bit 8 of the half-stage predictor index), 10
(lane 7's ``valid_v2`` without its reset), 23 (bit 62 of the collocated write register), 90 and 95 (extra loads of
``lower_magnitude`` in lanes 4 and 6). ``make mutant-proofs-lanes8`` proved all five: 90 and 95 in the lane and the
scorer, 10 in the lane, 3 in the rate unit's miter and in the closed loop that reads the bit, 23 by the equivalence
of the register file's outputs; each bad twin failed, each task in under a minute.

Hand-off views
--------------

``make lanes8-view-manifest`` wrote the sizes and SHA-256 sums of the views that r20 built:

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

Every sum equals r19's. The two SPEF files are one extraction, since the flow's extraction has one set of RC rules
for both corners. Each Liberty view was written in a session with its own corner alone loaded, from constraints
without input drivers. The per-macro report ``doc/macro_clock_lanes8.rst`` was generated from this run's parasitics
(``make lanes8-macro-clock-doc MACRO_CLOCK_RUN=r20``, in the working build folder on the same layout); its figures
equal those of r19's report, which it replaces.

Run time and memory
-------------------

=========================  ==========================================
``make signoff-lanes8``    r20
=========================  ==========================================
jobs                       4
layout and views           5 min 2 s, from the empty build folder
sign-off command           10,174 s (2 h 49 min 34 s); ``rtl`` 9,970 s
own checks to pin map      14 min 41 s
in all                     3 h 9 min 16 s
peak used memory           30.9 GB of 47, at 02:03:07 UTC (the command's own sampling); 30.7 GB at 02:01:37 UTC
                           in a sampling of the machine every 30 s
largest process            25.5 GB resident
=========================  ==========================================

Nothing else ran on the machine during the run, so these times are the run's own; its ``rtl`` check took 770 s
longer than r19's (9,200 s).
