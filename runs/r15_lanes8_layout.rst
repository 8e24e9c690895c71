r15: the eight-lane derivative's first synthesis, outline and layout
====================================================================

Run r15 takes the eight-lane derivative from its first synthesis to GDS and runs the project's own checks on its
layout. It was built in one build folder (``build/lanes8``) from the sources of commit ``cca7b83``, with
``make lanes8-gds`` and ``make lanes8-own-checks``. The sign-off command's whole run on the same layout is r16.

Synthesis
---------

.. code-block:: text

   cells        99839
   cell_area    13885.8
   registers    16262
   clock_gates  14
   macros       17
   macro_area   12612.8
   lvt          19768
   rvt          52855
   slvt         27216
   slvt_pct     27.3

The derivative comes to 99,839 cells against the planned 127,000 (79%), 24,029 more than the four-lane synthesis
(75,810), with 16,262 registers and 27.3% SLVT. Synthesis takes 14 s.

Outline
-------

The floorplan stage, run once on this netlist under 1.0's outline, read 15,070.8 um2 of cells after the scan swap and
12,874.4 um2 of macros. At 53% that asks for 52,727 um2 of core, 1.3 times as wide as tall: 746 rows of 0.27 um and
4849 sites of 0.054 um (261.85 x 201.42 um), at 53.0%. With 1.0's margin of 2.16 um the die is 266.17 x 205.74 um
(54,761 um2). ``flow/lanes8.mk`` fixes it, and the floorplan stage of the derivative printed:

.. code-block:: text

   floorplan: utilization 53.0%, limit 56.0%
   floorplan: cells 15070.8 um2, macros 12874.4 um2, core 261.85 x 201.42 um, die 266.17 x 205.74 um

Placement
---------

The first placement, with 1.0's scripts on the new outline, missed the placed-timing rule (within 5% of the period,
42 ps, before the tree) by 30 ps:

.. code-block:: text

   func slow setup_wns -71.9 setup_tns -6485.4 hold_wns 0.0
   func fast setup_wns 0.0 setup_tns 0.0 hold_wns -5.4

   g_row_filter[1].u_row_filter.history[90]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)      80.2   80.2
   rebuffer12001/Y (INVxp67_ASAP7_75t_R)                                             35.0  115.2
   rebuffer6495/Y (INVxp33_ASAP7_75t_R)             fanout 5, 5.8 fF, slew 189.5    109.0  224.3
   _156775_/Y (AOI22xp33_ASAP7_75t_L)               5.9 fF, slew 235.1              140.5  364.7
   ... ten full adders and the sum logic of the vertical filter ...
   g_lane[1].u_lane.g_vertical[2].u_filter.partial_low_q[21]$_DFF_P_/D                     848.5
   slack                                                                                    -71.9

Every failing path starts at a row filter's history and ends in the vertical filter of a lane of that filter's offset,
the path that 1.0 also missed at placement (r04) and closed after the tree. The cells on it lie within 42 um of each
other, so the floorplan does not stretch it. The timing-driven placer's own resizing left the history's fanout on its
smallest cells, an ``INVxp33`` driving five loads at 190 ps slew and an ``AOI22xp33`` at 235 ps. The derivative's
placement therefore runs setup repair before the tree (``PLACE_SETUP_REPAIR`` = 1 in ``flow/lanes8.mk``; 1.0 keeps
0, and its final DEF still rebuilds at r10's md5 sum, as the ECO stage checked). It resized 24,621 cells, took 3,245
buffers out and put 1,716 in, in 24 s, for 0.5% less area.

=========================  ============  ============
Placed, SS, func           before        after
=========================  ============  ============
worst setup slack          -71.9 ps      +9.9 ps
total negative slack       -6.49 ns      0
failing endpoints          447           0
worst hold slack, FF       -5.4 ps       -2.1 ps
=========================  ============  ============

Hold at FF is repaired after the tree. The floorplan check first failed 24 of the 36 chains with "ends at no port":
the repair puts inverters on chain nets as the routed stage's repair does, which the placed stage's trace did not
follow. The trace now follows inverters wherever placement repairs setup (the scan shift simulation checks the
polarity), and all 36 chains passed: 35 of 461 flops on ``clk_core`` and one of 120 on ``clk_ctl``, 16,255 of 16,255
scan flops.

In the placed floorplan a ring 12 um wide around the keep-out holds cells at 42% density, against 39% over the core
outside the macros, and 24 of the 4,704 lane flops. Most flops there are the offset -2 row filter's (373). Spare cells
take 168 clusters on a 16 x 12 grid, 151.9 um2, 1.00% of the cells at global placement.

.. figure:: ../doc/images/lanes8_floorplan.png

   The derivative's placed floorplan, cells coloured by unit (r15).

Clock tree and routing
----------------------

.. code-block:: text

   clock tree: 18 macro clock pins taken off the clock net
   [INFO CTS-0901]  Latency 261.5 - 278.0 ps, skew 16.5 ps, largest slew at a register 44.7 ps, wire 26728 um
   clock tree: no net within reach puts u_collocated_buffer.u_memory.u_macro 0 to 22 ps ahead of the register mean;
     kept clknet_4_5_0_clk_core, -10.5 ps ahead
   [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 0 edges short of tracks.
   [INFO GRT-0018] Total wirelength: 858239 um
   [INFO DRT-0199]   Number of violations = 0.
   eco: extracted setup 17.1 ps, hold 7.7 ps, macro input hold 28.0 ps, 0 slew or load violations, 0 router markers
   eco: nothing to repair

Global routing ended with 8 tracks of overflow on 8 gcell edges (1.0: one edge), which detailed routing cleared
(7,163 markers in the first pass, 0 after six). The collocated register file, the farthest sink, stayed 10.5 ps
behind the register mean on placement estimates; on sign-off's extraction it arrives 17.3 ps ahead at SS.

.. figure:: ../doc/images/lanes8_routed.png

   The derivative's routed layout with the macro outlines, drawn from the layout that ``make`` now builds (r17, with
   r15's placement and the M7 and M9 straps moved 4 um east).

Own checks
----------

``make lanes8-own-checks`` passed every check and caught every bad case:

================================  ===============================================================================
Check                             Result
================================  ===============================================================================
floorplan and scan                utilization 53.4% placed, outline 261.8 x 201.4 um at 1.30, keep-out clear, pins
                                  on their sides and on M4 or M5, 17 macros, taps, 36 chains, 168 spare clusters
                                  (0.99%), nothing above M7; the five mutations and the outline over 50% caught
scan shift, final netlist         36 chains, 557 edges at 5.0 ns, every chain shifts; a broken chain 7 caught
four-state reset                  every control output known in all 304 samples; the sequencer's ready without
                                  reset caught
clock and cell figures            114,924 cells, SLVT 21.93%, hold buffers 5,986 (409.6 um2, 2.58%); insertion
                                  269.9 ps SS, 166.0 ps FF; skew 59.5 ps SS, 31.8 ps FF; macro hold slack
                                  +98.2 ps SS, +28.0 ps FF; the SLVT, hold-area and skew mutations caught
per-macro clock report            insertion 270.8 ps SS, 167.2 ps FF; skew 59.3 ps SS, 31.4 ps FF; macros 17 to
                                  36 ps ahead of the flop mean at SS; hold at macro inputs +26.6 ps or more; both
                                  register-file clock pins (``wclk`` 229.80 ps, ``rclk`` 229.84 ps at SS);
                                  the late and missing macro clock caught
worst setup paths, SS             +13.7 ps (``col_valid`` into the collocated beat registers); register to
                                  register +26.4 ps (integer scorer)
================================  ===============================================================================

Not run here: the routed timing reports of the flow's own extraction, and the drop split (``make lanes8-ir-split``),
which needs the power of the whole run r16.
