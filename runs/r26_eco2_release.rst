r26: release 1.2's release run
==============================

Run r26 is ``make signoff-eco2 ECO2_SIGNOFF_JOBS=4`` on one clean clone of commit ``22531ab``, the second release run
of that commit, placed beside the locked limits so that the ``lock`` check compares them, with ``build/`` a link to an
empty folder outside it. From an empty build folder it builds the 1.0 layout, release 1.1's ECO on it and, once each
final DEF has passed its md5 check, the repair's synthesis, composed netlist, metal-only ECO and hand-off views; it
runs the sign-off command (version 1.6d) on ``signoff/tekapo_fme_eco2.toml`` under ``--release`` with four jobs and
``rtl`` included, then the own checks of the layout and the view sums. The make variable sets four jobs in place of
the target's default two, since nothing else of weight ran beside it: it started at 10:28:39 UTC, during the last
eight minutes of r25's own checks (``r25_lanes8_eco1_release.rst``), and then ran alone.

.. code-block:: text

   git clone ... && git checkout 22531ab && ln -s EMPTY_FOLDER build
   make signoff-eco2 ECO2_SIGNOFF_JOBS=4   from 10:28:39 UTC; layouts, ECOs and views built by 10:33:49; the sign-off
                                           command from 10:33:49 to 12:10:23 UTC (5,794 s); the own checks and view
                                           sums to 12:12:45 UTC; 1 h 44 min 6 s in all, exit 0
   eco1: build/layout/final.def has the md5 sum 85337212ae9ccd62a0e99735d324f575
   eco2: build/eco/layout/final.def has the md5 sum 8b506502c4ca12db04dea23dcec68639
   eco2-signoff: peak used memory 32276 MB
   SIGNOFF PASS tekapo_fme_eco2: 32 passed; not applicable: antenna, levels

The layout is r22's and r23's: the ECO's final DEF has md5 sum ``ec1eeb9045530bc6febddfd8b5095e95``, and every
hand-off view has the SHA-256 sum of the views that r23 read (table below).

Verdict
-------

========================  ========  ========  ==================================================================
Check                     Items     Seconds   Figures and notes
========================  ========  ========  ==================================================================
rebuilt                   3 of 3    1 s       the committed LEF and both Liberty views equal what the run built
lock                      3 of 3    1 s       0 of 37 locked files missing or changed
size                      2 of 2    37 s      76,126 of the 100,000 cells planned; 76,567 cells composed
structure                 7 of 7    43 s
design                    14 of 14  144 s
crossings                 8 of 8    214 s
placement                 4 of 4    284 s     die 48,334 um2, cells 12,518.6 um2
frozen                    9 of 9    344 s     ports, pins, pin order, outline, placement, base layers, clock
                                              tree, M8, M9 unchanged; 37 nets rerouted
equiv                     6 of 6    492 s     the composed netlist against the final one, with ``scan_en`` = 0
lvs                       7 of 7    504 s     metal traced to the cells' pins, no device extracted
coverage                  3 of 3    542 s     lines 99.4%, branches 98.4%
bench                     16 of 16  566 s     the twelve runs with the four repair tests; 295 cycles per 16 x 16
                                              PU, turnaround 5 cycles, all cycles 15,330
power                     4 of 4    688 s     155.2 mW on the workload at TT
parasitics                3 of 3    793 s
electrical                13 of 13  794 s
grid                      7 of 7    795 s
slack                     42 of 42  799 s     setup SS / TT / FF +24.2 / +144.7 / +206.3 ps; hold SS / TT / FF
                                              +25.0 / +14.8 / +6.5 ps; shift setup +165.6 ps at SS
corners                   11 of 11  800 s
ir                        2 of 2    1,321 s   VDD 1.26% (8.84 mV), VSS 1.24% (8.67 mV), both at the collocated
                                              register file
gatesim                   24 of 24  1,612 s
clocks                    16 of 16  1,631 s
constrained               19 of 19  1,631 s
exceptions                3 of 3    1,631 s
sdc                       23 of 23  1,631 s
macros                    15 of 15  1,683 s
routing                   6 of 6    1,850 s   0 router violations
drc                       3 of 3    2,295 s   0 violations in the sampled windows; 73,559 markers in 15 rules
                                              that stock blocks break too are not judged
mutants                   2 of 2    2,415 s   93.3% of 30 (at least 85) and 90% of 20 control mutants (at least
                                              70); survivors 2, 24, 98 and 108, as 1.0's and 1.1's
rtl                       7 of 7    5,647 s   0 differences in 64 random runs of 20,000 cycles; 1,430 of 43,730
                                              compare points rest on those random cycles, the rest proved
goals                     8 of 8    0 s       0 cells added, removed, resized or moved; 295 cycles (at most
                                              304), 5 cycles (at most 8), die area 48,334 um2 (48,000 to 48,400)
faults                    1 of 1    128 s     the 1.1 bookkeeping planted back fails the bench (tests
                                              ``pictures``, ``pictures_writeback_edge``, ``writeback_edge`` and
                                              ``writeback_edge_after``)
record                    32 of 32  0 s       every figure within its tolerance of r23's rows
antenna, levels           n/a                 the kit has no antenna rules; no hardened block
========================  ========  ========  ==================================================================

The seconds are those that the command printed for each check. Of the 144 figures in the command's report, all but
one equal r23's, read from r23's own report; the one that differs is the simulator's time for the RTL bench (30.9 s
against 31.5 s). The ``faults`` check noted that its copies of the project lack 42 built files of over 1 MB, since
the project is over 3 GB; its fault was caught on the bench, which needs none of them.

Own checks
----------

``make own-checks-eco2`` passed with r23's figures, and every bad case was caught: the floorplan and spare check with
the 29 used gates of both ECOs counted as used (3.30 um2; 119.6 um2 of spares free, 0.96% of the cell area; every row
within 12.3 um of a cluster with a free gate); the route record (37 of 96,949 nets changed, only the touched ones);
scan shift through the 36 chains of 14,031 flops (494 edges at 5.0 ns); the four-state reset simulation (304
samples); clock insertion 261.2 ps SS and 163.5 ps FF at the flops, skew 61.1 and 37.0 ps; 261.3 and 164.2 ps at the
macro clock pins, skew 59.5 and 36.0 ps; hold buffers 2.53%; SLVT 23.90%; worst macro hold slack 21.9 ps at FF; the
worst setup paths (+23.0 ps at a ``col_valid`` input, +27.6 ps register to register, on the flow's timing).

Hand-off views
--------------

``make eco2-view-manifest`` wrote the sizes and SHA-256 sums of the views that r26 built:

.. code-block:: text

   view                                  bytes  sha256
   tekapo_fme.odb                    319334851  7dc70305ec953b4021989e0c74abc8c2e186fea3fa1c97bf128492277f90958c
   tekapo_fme.def                    148458841  d7cc8b8cb474311a178f015588baf52817562bf3dcca379b949e4bd17ca3eeff
   tekapo_fme.gds                    150646912  830c51fb537ca0742b5ac3ecc39529d5f79fb92f79ff49cfdb22f1f83c2be2dd
   tekapo_fme.v                       11432803  7b43830ff5b4fa1e5b8eb92335d311966fa9662ce4c4a9abd13e5a46d1a19cfb
   tekapo_fme.lef                       123996  9e4043f5b5e354e2d8bda44cfab3d23f1ee4e2c77185161ceb4788b0f9f112c9
   tekapo_fme_slow.lib                 1917959  3e6dd27810dc6f5b5f3d967ad65567eaebc850446a9579689113d4950a3e4bc7
   tekapo_fme_fast.lib                 1957596  2ca5872de093c8652451094dc49d805f0ebd3643cab3f6b738793a156b24d6c2
   tekapo_fme_slow.spef              143824239  8bd7c6618bb03658abd841a2cd3f9fcbdde063415bfb5372e1a2fe74cff79a00
   tekapo_fme_fast.spef              143824239  8bd7c6618bb03658abd841a2cd3f9fcbdde063415bfb5372e1a2fe74cff79a00
   tekapo_fme_func.sdc                  380039  b106802ac2985a44e69623143d84c30658d01793bffaba89198760153eda6c23
   tekapo_fme_shift.sdc                 380112  5fc1dee9d64ce75469f81dfb0250b7dfafed5243b23a3de2d951d2be11070c1a

Each sum equals that of the same view in the build folder of r22 and r23, computed again after the run. The two
Liberty views are the committed ``views/tekapo_fme_eco2_*.lib``, byte for byte.

Run time and memory
-------------------

==================================  ==========================================
``make signoff-eco2``               r26
==================================  ==========================================
jobs                                4 (``ECO2_SIGNOFF_JOBS=4``)
layouts, ECOs and views             5 min 10 s, from the empty build folder
sign-off command                    5,794 s (1 h 36 min 34 s); ``rtl`` 5,647 s
own checks and view sums            2 min 22 s
in all                              1 h 44 min 6 s
peak used memory                    32.3 GB of 47 at 10:51:49 UTC, alone on the machine (sampled every
                                    30 s); the command's own process held about 16 GB through the run
==================================  ==========================================
