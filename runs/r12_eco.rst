r12: the release 1.1 ECO, signed off but for ``rtl``
=====================================================

Run r12 judges the metal-only ECO of release 1.1 on its layout, built in one build folder from commit ``ee645ab`` (the
ECO stage) to ``7a4e9a1`` (the route record); no commit in between changed the ECO's database. It is the sign-off
command on ``signoff/tekapo_fme_eco1.toml`` in four parts, every check but ``rtl``, and the project's own checks on
the same build. The sign-off command's ``rtl`` check of the ECO was left to the release run.

.. code-block:: text

   make eco-layout                  1.0 final DEF md5 85337212ae9ccd62a0e99735d324f575 checked; ECO stage 45 s
   make eco-synth                   patched RTL like 1.0: 472 of 475 operators built as 1.0's; 76,329 cells
   make eco-views, own-checks-eco   views 1 min 41 s; own checks passed
   signoff run ... --only lock,design,bench,coverage,mutants -j 4                     5 min 29 s
   signoff run ... --only equiv -j 2                                                   1 min 20 s
   signoff run ... --only (every check but rtl and the five above) --record -j 4    48 min 18 s
   signoff run ... --only lock,design,bench,coverage,mutants,size,frozen,goals --record -j 4        8 min 2 s

The ECO's final DEF has the md5 sum ``8b506502c4ca12db04dea23dcec68639``.

The ECO stage
-------------

``flow/eco1.tcl`` read the 1.0 final database and made these connections, each printed in its log:

=============================  =================================================================================
Spare gate                     Inputs and output
=============================  =================================================================================
``spare_1_13_flop``            D ``net3446`` (``reset_core``), CLK ``clknet_leaf_8_clk_ctl`` (was
                               ``clknet_leaf_74_clk_core``), QN ``eco1_core_reset_first_n``
``spare_1_13_inverter_0``      ``eco1_core_reset_first_n`` to ``eco1_core_reset_first``
``spare_1_12_flop``            D ``eco1_core_reset_first``, CLK ``clknet_leaf_0_clk_ctl`` (was
                               ``clknet_leaf_72_clk_core``), QN ``eco1_core_in_reset_n``
``spare_1_12_nand``            ``_038626_`` (forward), ``_013759_`` (~reset_ctl) to ``eco1_start_n``
``spare_1_12_inverter_0``      ``eco1_start_n`` to ``eco1_start``
``spare_1_12_mux``             ``eco1_abandoned_n`` twice, ``_038626_`` twice (an OR) to ``eco1_abandoned_kept_n``
``spare_1_13_nand``            ``_013759_``, ``eco1_abandoned_kept_n`` to ``eco1_abandoned_next``
``spare_0_12_flop``            D ``eco1_abandoned_next``, CLK ``clknet_leaf_1_clk_ctl`` (was
                               ``clknet_leaf_71_clk_core``), QN ``eco1_abandoned_n``
``spare_1_13_mux``             ``_022925_`` (complete), ``eco1_abandoned_n``, the tie twice (an AND) to
                               ``eco1_complete_kept``
``spare_3_13_nor``             ``_013762_`` (~access_strobe), ``_022978_`` (address not 0x00) to ``eco1_id_select``
``spare_3_13_inverter_0``      ``eco1_id_select`` to ``eco1_id_select_n``
``spare_3_13_nand``            ``_038243_``, ``eco1_id_select_n`` to ``eco1_id_bit1_next``
``spare_3_12_nor``             ``_051240_``, ``eco1_id_select`` to ``eco1_id_bit0_next``
=============================  =================================================================================

and rewired four pins of 1.0 cells: the request register's ``OA211`` (``_105992_``) takes ``eco1_start`` on A2 and
``eco1_core_in_reset_n`` on B, the acknowledge register's ``AO32`` (``_105792_``) takes ``eco1_complete_kept`` on B2,
and the D pins of ``u_registers.access_read_data[0]`` and ``[1]`` take ``eco1_id_bit0_next`` and
``eco1_id_bit1_next``. The 1.0 inverters that fed those two D pins now drive nothing. It then rerouted the 35 touched
nets (incremental global route, detailed route, 0 router markers) and read, on its own extraction, setup +22.1 ps and
hold +7.2 ps over the design; at the new flops' D pins setup +498 ps or more and hold +22.7 ps or more, at the two
read data bits setup +145.4 and +169.3 ps.

``make eco-route-diff`` compared the ECO's DEF with the 1.0 final DEF: 35 of 96,933 nets differ, exactly the 35 that
the stage touched (22 of 1.0 and 13 new), and no other wire moved. Nets by layer of their changed wiring: M1 35, M2
35, M3 32, M4 23, M5 15, M6 6, M7 2, and the vias between them in the same way; M8 and M9 are untouched.

The sign-off command
--------------------

=============  =======  ===========================================================================================
Check          Result   Items and figures
=============  =======  ===========================================================================================
lock           pass     2 of 2
design         pass     14 of 14
bench          pass     16 of 16, twelve runs, 26.3 s together (load about 9)
coverage       pass     3 of 3
mutants        pass     28 of 30 (1 more proved equivalent) and 18 of 20; survivors 2, 24, 98, 108, the same four
                        mutants as 1.0's draw
frozen         pass     10 of 10: ports, pins, pin order, outline, placement, base layers, clock tree (the three
                        listed flops), M8 and M9 unchanged; cells added, removed, resized, moved 0, 0, 0, 0; nets
                        rerouted 35
goals          fail     in the last part: 6 of 7 passed (16 x 16 PU 295 cycles, at most 304; turnaround 5, at most 8;
                        cells added, removed, resized, moved 0 each); ``die_area_um2`` had no figure, since that
                        part left out the placement check, which measured 48,334 um2 (48,000 to 48,400) in the third
rebuilt        pass     3 of 3: the 1.0 LEF equals the ECO's; both ECO Liberty views equal the ones built
size           pass     2 of 2: 76,329 cells after synthesis
structure      pass     7 of 7, with the 11 listed unread inputs
crossings      pass     8 of 8, the new synchronizer of the core reset among them
equiv          pass     6 of 6, compared with scan_en = 0
placement      pass     4 of 4
grid           pass     7 of 7
lvs            pass     7 of 7; no device extracted
parasitics     pass     3 of 3
electrical     pass     13 of 13
slack          pass     42 of 42: setup SS +23.6, TT +143.3, FF +206.3 ps; hold SS +25.0, TT +14.8, FF +6.5 ps
corners        pass     11 of 11
power          pass     4 of 4: 155.2 mW at TT on the workload (estimate)
macros         pass     15 of 15
ir             pass     2 of 2: 8.84 mV (1.26%) VDD, 8.67 mV (1.24%) VSS at the collocated register file
exceptions     pass     3 of 3
constrained    pass     19 of 19
clocks         pass     16 of 16
sdc            pass     23 of 23
routing        pass     6 of 6
gatesim        pass     24 of 24: every run on the ECO's synthesis and final netlist from three random starts and
                        all ones
drc            pass     3 of 3 on 104 of 520 windows; 73,553 markers in 15 unjudged rules
faults         pass     1 of 1: the 1.0 control port planted into the copy fails the 4.0 / 4.0 ns run
antenna        n/a      the kit has no antenna rules
levels         n/a      no hardened block
record         n/a      the figures were written to ``runs/signoff.csv``, not compared
rtl            not run  left to the release run
=============  =======  ===========================================================================================

The record parts wrote the ECO's rows of ``runs/signoff.csv`` (``tekapo_fme_eco1``). The sampled used memory of the
machine peaked at 30.9 GB in the slack and corner checks of the third part at ``-j 4``, while a separate ``rtl``
check of the ECO (9.3 GB, stopped before the release run) ran beside it: one configuration's checks without ``rtl``
take about 21 GB at four jobs.

Own checks on the ECO's layout
------------------------------

==============================  ==========================================================================================
Check                           Result
==============================  ==========================================================================================
floorplan and spares (eco)      passed: 13 spare gates used (1.75 um2); 121.2 um2 of spares free, 0.97% of 12,519 um2
                                of cells; every row within 12.3 um of a cluster with a free gate; 14,031 of 14,031 scan
                                flops on 36 chains; no signal shape above M7; the bad case (a used gate left off the
                                list) caught
route record                    passed, and its bad case (a moved via of an untouched net) caught
scan shift                      passed through all 36 chains of the final netlist
four-state reset                passed: every ready, valid and ``ctl_ack`` known in all 304 samples
clock and cell figures          SLVT 23.90%, hold buffers 2.53%, insertion 261.2 / 163.5 ps and skew 61.1 / 37.1 ps
                                over the flops at SS / FF
per-macro report                ``doc/macro_clock_eco1.rst``: insertion 261.3 / 164.2 ps and skew 59.5 / 36.0 ps with
                                the macro pins; worst macro-input hold 21.0 ps
==============================  ==========================================================================================

Ten worst setup paths at SS
---------------------------

From ``make worst-paths`` on the ECO's database with sign-off's extraction, func mode; the ECO's own paths are far
from them (its new flops have 498 ps or more of setup slack, the read data bits 145 ps).

.. code-block:: text

   slack ps  startpoint                                         endpoint
   24.5      col_valid                                          u_collocated_buffer.beat[72]$_DFFE_PP_/D
   24.6      col_valid                                          u_collocated_buffer.beat[11]$_DFFE_PP_/D
   24.8      col_valid                                          u_collocated_buffer.beat[99]$_DFFE_PP_/D
   24.8      col_valid                                          u_collocated_buffer.beat[36]$_DFFE_PP_/D
   24.8      col_valid                                          u_collocated_buffer.beat[1]$_DFFE_PP_/D
   25.5      col_valid                                          u_collocated_buffer.beat[75]$_DFFE_PP_/D
   25.5      col_valid                                          u_collocated_buffer.beat[98]$_DFFE_PP_/D
   25.6      col_valid                                          u_collocated_buffer.beat[95]$_DFFE_PP_/D
   25.7      col_valid                                          u_collocated_buffer.beat[62]$_DFFE_PP_/D
   25.8      col_valid                                          u_collocated_buffer.beat[65]$_DFFE_PP_/D

Register to register, the worst is +27.6 ps (``g_lane[2].u_lane.u_satd.column_sum_q[24]`` to its accumulator).
