r22: the CTU bookkeeping repair, built and judged in parts
==========================================================

Run r22 is the work that built the repair of the CTU bookkeeping faults, in one build folder, from the RTL patch
(``99691a4``) to the ECO scripts and sign-off configurations (``02ce1bc``): the bench tests on the release and repaired
RTL, the two metal-only ECOs, the sign-off command's front, equiv, frozen and structure checks on each repair, and a
timeline probe of the 8 x 8 PU. The whole runs of the sign-off command on the repairs are r23 and r24.

The faults
----------

1. A stream of one-CTU pictures (``PICTURE_WIDTH`` 64) was merged into one CTU: the sequencer counted a new CTU only
   where a record's CTU position differed from the previous record's, so the second picture's PU was scored against
   the first picture's source and collocated motion, no slot was released, and after two source CTUs ``src_ready``
   and ``col_ready`` stayed 0.
2. A write-back decided in the cycle in which a new CTU's first PU record is taken, or in that of the switch strobe
   after it, found no buffer of its CTU and no waiting switch, and was dropped with ``STATUS`` bit 2. A dropped
   ``ctu_last`` left the switch two CTUs later waiting for ever.

The repair (``eco2/rtl.patch``, on the copy that release 1.1's patches give, and on the eight-lane copy): bit 60 of the
PU record (``pic``) marks a picture's first record and counts a new CTU; a write-back that no buffer still waits for
(no buffer that holds its position lacks its ``ctu_last``) waits in the cycle in which a PU record is taken, in that
of the switch strobe, and while a switch waits if the switch is for its CTU or a buffer holds its position. The second
part also covers one-CTU pictures, where an earlier CTU at the same position may still be held, complete, when the
next CTU's write-back comes.

Bench tests
-----------

Four tests in ``eco2/bench.patch``, each with four-lane and eight-lane vectors that ``model/generate.py`` writes:

===========================  =========================================================================================
Test                         On the 1.1 RTL (both lane counts), and on the repair
===========================  =========================================================================================
``pictures``                 five 64 x 64 pictures of one 16 x 16 PU each: ``result 1 of phase 0 differs: mv_x got -19
                             expected -13 ...``; passes on the repair, every result and fill checked, ``STATUS`` 0
``writeback_edge``           four CTUs in a row, CTU 1's only write-back (``ctu_last``) at the edge of its PU record
                             (item 0E): ``watchdog: no progress for 20000 core cycles``, 3 of 4 results; passes
``writeback_edge_after``     the same at the edge after (item 08): the same watchdog; passes
``pictures_writeback_edge``  one-CTU pictures with the write-back at the record's edge and
                             at the edge after: ``result 1 of phase 0 differs``; passes
===========================  =========================================================================================

With half of the repair put back at a time, the write-back tests fail without the hold and pass without the CTU
count, and the pictures tests the other way round. All earlier bench runs pass on every copy.

ECO stages
----------

``make eco2-layout`` checked the 1.1 final DEF's md5 sum (``8b506502c4ca12db04dea23dcec68639``) and ran
``flow/eco2.tcl`` in 13 to 18 s; ``make lanes8-eco1-layout`` checked the derivative's (``dd0d3f2e...``) and ran
``flow/lanes8_eco1.tcl`` in about 15 s. Each printed its connections, the spares it used and the nets it touched.

=======================  =====================================  =====================================
Figure                   ``tekapo_fme_eco2`` (1.1's layout)     ``tekapo_fme_lanes8_eco1``
=======================  =====================================  =====================================
spare gates used         16 (clusters 4_10, 4_11, 5_10, 5_11,   17 (clusters 4_14, 4_15, 5_14, 5_15,
                         6_11, 8_0, 8_5)                        9_0, 9_7)
cells of the netlist     8 (``_114722_``, ``_114723_``,         12 (``_160026_``, ``_170344_``,
rewired                  ``_114725_``, ``_137405_``,            ``_187869_``, ``_129897_``,
                         ``_118121_``, ``_118150_``,            ``_129899_``, ``_129901_``,
                         ``rebuffer10419``, ``remap12432``)     ``_129945_``, ``remap15993``,
                                                                ``remap15994``, ``remap16350``,
                                                                ``remap16204``, ``remap16205``)
nets rerouted            37 of 96,949                           37 of 124,173
router markers           0                                      0
extracted setup, hold    +17.9 ps, +7.2 ps (1.1: +22.1, +7.2)   +14.5 ps, +7.3 ps (the worst path is
(the stage's own                                                the derivative's row filter, outside
extraction)                                                     the ECO)
final DEF md5            ``ec1eeb9045530bc6febddfd8b5095e95``   ``13a5052f83c311e0ae378946f9f901b0``
=======================  =====================================  =====================================

The picture-start bit comes from the west pin ``pu_data[60]`` through two spare buffers to a spare flop beside the
sequencer, whose QN gates the CTU compare. The first layout of the write-back hold on 1.1's layout put the switch's
compare through six spare gates into the intake's enable, and missed setup by 118 ps; the hold of a record that a
buffer holds was then taken from the record-taken and recycle signals alone, so that the compare reaches the wait but
not the intake, and the ``rtl`` patch was written the same way. On the derivative's layout the matches arrive late: the
held signal is built case by case on the two matches, two gates deep. ``make ci-eco2`` and ``make ci-lanes8-eco1``
passed: the floorplan and spare check with every used gate of both ECOs counted as used (its bad case, one flop left
off the list, caught), the route comparison (only the touched nets changed; its bad case caught), and ``[frozen]``
(9 of 9 items, 153 s and 241 s, the latter on the ECO as committed).

Sign-off checks
---------------

.. code-block:: text

   signoff run tekapo_fme_eco2.toml --only lock,design,bench,coverage,mutants,faults -j 3
     lock 3 of 3; design 14 of 14; coverage 3 of 3 (114 s); bench 16 of 16 (122 s); mutants 2 of 2 (422 s,
     survivors 2, 24, 98, 108, 1.0's); faults 1 of 1 (153 s, the repair reversed fails the bench)
   signoff run tekapo_fme_lanes8_eco1.toml --only lock,design,bench,coverage,mutants,faults -j 3
     lock 3 of 3; design 14 of 14; coverage 3 of 3 (98 s); bench 16 of 16 (139 s); mutants 2 of 2 (508 s,
     survivors 3, 10, 23, 90, 95, the derivative's); faults 1 of 1 (169 s)
   signoff run tekapo_fme_eco2.toml --only equiv,frozen,structure   (files.synth the repair's own synthesis)
     structure 7 of 7; frozen 9 of 9; equiv ERROR after 1,079 s: 69 of 14,041 registers undecided, all of them
     partial_low_q of lane 0's four vertical filters
   signoff run tekapo_fme_lanes8_eco1.toml --only equiv          (the same, before the fresh-bit rewiring)
     equiv FAIL after 154 s: 128 registers differ (u_motion_store.fresh[128] to [255], buffer 1's fresh bits) and
     at least 180 lane registers undecided
   signoff run ... --only equiv   (files.synth composed, both configurations, the ECOs as committed)
     equiv PASS, 6 of 6, in 56 s (eco2) and 58 s (lanes8_eco1)

The mutants draw the same survivors as 1.0's and the derivative's runs, in modules that the repair leaves as they
were, so their proofs (``make mutant-proofs``, ``make mutant-proofs-lanes8``) stand for these copies.

The eight-lane failure was a fault of the first ECO script: the derivative's netlist enables buffer 1's fresh bits
from the two matches and ``~writeback_taken`` alone, without the held signal that the ECO changes, so a record held
for a switch still set them. The two OR5 gates of that enable now read ``~(writeback_taken & held')`` from an OR2
that already reads the new held signal, and the check found no difference since.

The repair's RTL synthesized like 1.0 (``SYNTH_LIKE``, 468 of 475 operators as 1.0's) and like 1.1 gave the same
netlist, whose lane filters differ from 1.1's netlist in their cells (346 against 391 cells in one register's cone):
any change of the RTL moves their mapping, here the motion store's alone as much as the whole repair. The check's
proof, which had proved 1.1's netlist, then stopped undecided on the vertical filters' sums. The equiv check now reads
the netlist that ``scripts/compose_synth.py`` composes: the start layout's synthesis (1.1's, or the derivative's) with
the next-state logic of the 1,765 registers of ``u_sequencer`` and ``u_motion_store`` from the repair's synthesis, and
the new register ``u_sequencer.pic_q`` with its cone; 3,715 cells copied and 3,477 unread ones removed (3,561 and
3,393 for the derivative). Its first version dropped the macros' bus pins and mapped their outputs by name, which the
check caught as differing macro inputs and read-data registers; the script now keeps bus pins as written and maps
them bit by bit.

8 x 8 timeline
--------------

A probe bound into ``fme_sequencer`` (not committed) printed, for the first 8 x 8 PU of the bench's ``sizes`` run,
whose inputs were all present, the cycles from its start: 

.. code-block:: text

   four lanes   record to start 2; 40 half-stage reads to cycle 39; half SATD 52; first quarter read 55;
                last quarter read 94; quarter SATD 107; result_valid 111; turnaround 5
   eight lanes  record to start 2; 22 half-stage reads, the last at cycle 30 (held for the rates); half SATD 43;
                first quarter read 46; last quarter read 67; quarter SATD 80; result_valid 84; turnaround 5

The probe: a module with ``always @(posedge clk)`` counters of ``taken``, ``start_stage``, ``issue_read``,
``issue_last``, ``start_quarter``, ``half_satd_strobe``, ``quarter_satd_strobe`` and ``result_valid``, bound into
``fme_sequencer`` and compiled with the bench by the simulator on the repaired copies.
