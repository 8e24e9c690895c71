r25: release 2.1's release run
==============================

Run r25 is ``make signoff-lanes8-eco1`` on one clean clone of commit ``22531ab``, placed beside the locked limits so
that the ``lock`` check compares them, with ``build/`` a link to an empty folder outside it. It was started first in
its session. From an empty build folder it builds the derivative's layout (2.0's scripts), checks the final DEF
against its md5 sum, runs the repair's synthesis, composed netlist, metal-only ECO and hand-off views, runs the
sign-off command (version 1.6d) on ``signoff/tekapo_fme_lanes8_eco1.toml`` under ``--release`` with four jobs and
``rtl`` included, then the own checks of the layout, the view sums and the pin map. It is 2.1's first whole run with
``rtl``.

.. code-block:: text

   git clone ... && git checkout 22531ab && ln -s EMPTY_FOLDER build
   make signoff-lanes8-eco1   from 07:39:51 UTC; layout, ECO and views built by 07:45:55; the sign-off command
                              from 07:45:55 to 10:28:31 UTC (9,756 s); the own checks, view sums and pin map to
                              10:36:47 UTC; 2 h 56 min 56 s in all, exit 0
   lanes8_eco1: build/lanes8/layout/final.def has the md5 sum dd0d3f2e2dd3dbad8b0a62dc21c5722c
   lanes8-eco1-signoff: peak used memory 29943 MB
   SIGNOFF PASS tekapo_fme_lanes8_eco1: 32 passed; not applicable: antenna, levels

The layout is r22's and r24's: the ECO's final DEF has md5 sum ``13a5052f83c311e0ae378946f9f901b0``, and every
hand-off view has the SHA-256 sum of the views that r24 read (table below).

Verdict
-------

========================  ========  ========  ==================================================================
Check                     Items     Seconds   Figures and notes
========================  ========  ========  ==================================================================
rebuilt                   3 of 3    2 s       the committed LEF and both Liberty views equal what the run built
lock                      3 of 3    2 s       0 of 37 locked files missing or changed
size                      2 of 2    62 s      99,242 of the 200,000 cells planned; 100,007 cells composed
design                    14 of 14  65 s
structure                 7 of 7    74 s
crossings                 8 of 8    250 s
coverage                  3 of 3    427 s     lines 99.2%, branches 97.5%
bench                     16 of 16  447 s     the twelve runs with the four repair tests; 167 cycles per 16 x 16
                                              PU, turnaround 5 cycles, all cycles 9,188
frozen                    9 of 9    489 s     ports, pins, pin order, outline, placement, base layers, clock
                                              tree, M8, M9 unchanged; 37 nets rerouted
placement                 4 of 4    517 s     die 54,761 um2, cells 15,804.3 um2
equiv                     6 of 6    642 s     the composed netlist against the final one, with ``scan_en`` = 0
lvs                       7 of 7    699 s     metal traced to the cells' pins, no device extracted
grid                      7 of 7    765 s
electrical                13 of 13  1,035 s
parasitics                3 of 3    1,037 s
slack                     42 of 42  1,040 s   setup SS / TT / FF +14.8 / +136.0 / +199.9 ps; hold SS / TT / FF
                                              +21.5 / +13.4 / +6.5 ps; shift setup +146.5 ps at SS
corners                   11 of 11  1,040 s
power                     4 of 4    1,095 s   163.0 mW on the workload at TT
ir                        2 of 2    1,448 s   VDD 1.27% (8.87 mV), VSS 1.44% (10.1 mV), both at the collocated
                                              register file
macros                    15 of 15  1,869 s
gatesim                   24 of 24  1,885 s
constrained               19 of 19  2,017 s
exceptions                3 of 3    2,017 s
clocks                    16 of 16  2,018 s
sdc                       23 of 23  2,018 s
routing                   6 of 6    2,549 s   0 router violations
drc                       3 of 3    2,957 s   on 114 of the die's 567 windows; 82,301 markers in 17 rules that
                                              stock blocks break too are not judged
mutants                   2 of 2    3,049 s   90% of 30 (at least 85) and 90% of 20 control mutants (at least
                                              70); survivors 3, 10, 23, 90 and 95, the derivative's
rtl                       7 of 7    9,579 s   0 differences in 64 random runs of 20,000 cycles; 2,183 of 50,396
                                              compare points rest on those random cycles, the rest proved
goals                     8 of 8    0 s       0 cells added, removed, resized or moved; 167 cycles (at most
                                              176), 5 cycles (at most 8), die area 54,761 um2 (54,400 to 54,800)
faults                    1 of 1    150 s     the 1.1 bookkeeping planted back fails the bench (test
                                              ``writeback_edge_after``)
record                    32 of 32  0 s       every figure within its tolerance of r24's rows
antenna, levels           n/a                 the kit has no antenna rules; no hardened block
========================  ========  ========  ==================================================================

The seconds are those that the command printed for each check. Each of the 30 figures of record equals r24's row in
``runs/signoff.csv``, and every figure in the table above but those of ``rtl``, which r24 did not run, equals r24's
record; r24's own report was not kept, so the command's other figures were not compared one by one.
The ``faults`` check noted that its copies of the project lack 35 built files of over 1 MB, since the project is over
3 GB; its fault was caught on the bench, which needs none of them. The ``rtl`` check took 391 s less than 2.0's in r20
(9,970 s).

Own checks
----------

Every own check passed and every bad case was caught, with r24's figures: the floorplan and spare check with the 17
used gates counted as used (1.68 um2; 150.2 um2 free, 0.95% of the cell area; every row within 13.4 um of a cluster
with a free gate) and its bad case; the route record (37 of 124,173 nets changed, only the touched ones) and its bad
case; scan shift through the 36 chains of 16,255 flops (557 edges at 5.0 ns); the four-state reset simulation (304
samples) and its bad case; clock insertion 270.0 ps SS and 166.1 ps FF at the flops, skew 59.1 and 31.4 ps; 272.2 and
168.3 ps at the macros, skew 58.9 and 31.1 ps; hold buffers 2.55%; SLVT 17.13%; worst macro hold slack 29.5 ps at FF;
each bad case of the clock and macro reports; the worst setup paths (+15.1 ps at a ``col_valid`` input, +27.6 ps
register to register, on the flow's timing); the pin map (774 pins, 24 VDD and 24 VSS pins on M9).

Hand-off views
--------------

``make lanes8-eco1-view-manifest`` wrote the sizes and SHA-256 sums of the views that r25 built:

.. code-block:: text

   view                                  bytes  sha256
   tekapo_fme.odb                    386569319  535d52ea58ded927e125609292aecde4c6a50b16a6afc37228a685e23c89967c
   tekapo_fme.def                    182534893  7face532046ce0a246e64b4b2be25dfb0d1be8217ea177fd5ee4f38520a90b17
   tekapo_fme.gds                    186733736  12a8acf86e3c49ab3e0a7c4d35a6b5a53acd54b8845580e1b063162e9e33c64b
   tekapo_fme.v                       14462733  411df2ef6319932fca1267f75d3411df4e8c7e49be5cc8a5dffa453aa8471b6d
   tekapo_fme.lef                       124284  ec0530a59929df8723fcb53bf3ff2ae545aa1618a9adfa373c243eb8e509972f
   tekapo_fme_slow.lib                 1906974  97bd52824866cded687bcbce13eb5dde7caa191304a2bb74ae52b6ca7cf8c021
   tekapo_fme_fast.lib                 1957714  0ae2bc55b3af3d7505a92ca63b7ab137dc36870b7cca83a76ef8904f3651507b
   tekapo_fme_slow.spef              184655210  9acb261731dd498e03488b5af69b06ff3f3bb393f4b6b9db2a357a0bc8aba4e3
   tekapo_fme_fast.spef              184655210  9acb261731dd498e03488b5af69b06ff3f3bb393f4b6b9db2a357a0bc8aba4e3
   tekapo_fme_func.sdc                  403191  d2e30dc298046ea5a18fec5cad73e873ab1c4530e4a4c0b9feed6aa3020b5c39
   tekapo_fme_shift.sdc                 403264  f172ece02fee8713c72d566d0c253711eba354c1f0eb578439fabb065049d722

Each sum equals that of the same view in the build folder of r22 to r24, computed again after the run. The LEF is
2.0's, and the two Liberty views are the committed ``views/tekapo_fme_lanes8_eco1_*.lib``, byte for byte.

Run time and memory
-------------------

================================  ==========================================
``make signoff-lanes8-eco1``      r25
================================  ==========================================
jobs                              4
layout, ECO and views             6 min 4 s, from the empty build folder
sign-off command                  9,756 s (2 h 42 min 36 s); ``rtl`` 9,579 s
own checks to pin map             8 min 16 s
in all                            2 h 56 min 56 s
peak used memory                  29.9 GB of 47, sampled every 30 s
================================  ==========================================

From 08:50 to 09:19 UTC, during the ``rtl`` check, CI ran beside it on a fresh clone of the same commit (passed in
29 min 3 s). From 10:28:39 UTC, during the own checks, 1.2's release run r26 started beside it
(``r26_eco2_release.rst``).
