Tekapo-FME integration notes
============================

Tekapo-FME is delivered as one hard block, ``tekapo_fme``, with its routed database, GDS, LEF, Liberty at SS and FF,
final netlist, SPEF and the constraints of both modes. These notes give what the chip level must provide and what it
can rely on. Ports, records and registers are specified in *Tekapo-FME interface*.

Figures come from the release run r10 (*Runs*): a whole sign-off run with the project's own checks, the per-macro
report and the pin map, on a clean checkout of the release commit ``511269f`` (RTL ``f252b44``), the layout with the
second power grid and the spare-cell clusters. Release 1.0 is signed off: r10 and the release bars of run r11 both
printed SIGNOFF PASS. Its open items are listed at the end.

Release 1.1 is a metal-only functional ECO of that database (*Tekapo-FME release notes*, Release 1.1). It keeps the
outline, pins, LEF, placement, clock tree (but for three spare flops moved to ``clk_ctl``) and supply grid of 1.0,
and changes the control port's handshake and the ``ID`` value. Its figures come from run r12 on the ECO's layout; where
these notes give a 1.0 figure, r12 measured the same within the rounding shown unless a sentence says otherwise, and
the ECO's per-macro report is *Macro clock arrival and slack* of release 1.1. Its release run is recorded in *Runs*.

The eight-lane derivative ``tekapo_fme_lanes8``, release 2.0, is release 1.1 with eight interpolation lanes on an
outline, grid and layout of its own. What the chip needs for it is in its own section, Eight-lane derivative; where
that section is silent, these notes hold for it as written for 1.1.

Releases 1.2 (``tekapo_fme_eco2``) and 2.1 (``tekapo_fme_lanes8_eco1``) repair the CTU bookkeeping of 1.1 and 2.0 by
metal-only ECOs of their databases (*Tekapo-FME release notes*). Each keeps the outline, pins, LEF, placement, clock
tree and supply grid of the layout that it patches, so every figure of these notes for 1.1 or 2.0 holds for it unless
its release notes say otherwise. Their Liberty views are new, since ``pu_data[60]`` (``pic``) is now read, and the
search engine must set that bit (Partners); ``ID`` reads 0x464D4502, as on 1.1 and 2.0.

Outline and pins
----------------

The outline is fixed at 250.02 x 193.32 um (48,334 um2), with the origin at the south-west corner. Signal pins lie on
M4 on the west and east edges and on M5 on the north and south edges, on a 0.096 um grid. The groups below run from
south to north on the west and east edges and from west to east on the north and south edges; ``make pin-map`` writes
the same map from the built LEF (r10). Within a group the bits are in the order that the pin placer chose next to their
registers, so the LEF view is the reference for each pin's position.

=====  =====  ===============  ====  ==============================================================================
Edge   Layer  Span, um         Pins  Group
=====  =====  ===============  ====  ==============================================================================
west   M4     88.2 to 106.6    192   ``pu_valid``, ``pu_ready``, ``pu_data[59:0]``, ``src_valid``, ``src_ready``,
                                     ``src_data[127:0]``, interleaved
west   M4     146.8 to 147.1   4     ``pu_data[63:60]`` (reserved, not read)
north  M5     187.2 to 199.6   130   ``ref_data[127:0]``, ``ref_valid``, ``ref_ready``
north  M5     223.9 to 237.3   130   ``col_ready``, ``col_valid``, ``col_data[127:0]``
east   M4     29.0 to 31.8     30    ``motion_data[55:28]``, ``motion_data[26:25]``
east   M4     43.9             1     ``motion_data[27]``
east   M4     62.8 to 74.0     80    ``result_data[95]``, ``result_data[80:14]``, ``result_data[11:0]``
east   M4     76.6 to 80.4     8     ``result_data[86:81]``, ``result_data[13:12]``
east   M4     85.1 to 93.7     30    ``result_ready``, ``result_valid``, ``motion_valid``, ``motion_ready``,
                                     ``motion_data[56]``, ``motion_data[24:0]``
east   M4     100.8 to 101.9   8     ``result_data[94:87]``
east   M4     143.3 to 145.0   7     ``motion_data[63:57]`` (reserved, not read)
south  M5     125.0            1     ``clk_core``
south  M5     127.0            1     ``clk_ctl``
south  M5     224.8 to 235.7   114   ``ctl_`` (75 pins), ``rst_core_n``, ``rst_ctl_n``, ``scan_en``, ``scan_out[35:0]``
south  M5     244.6 to 248.0   36    ``scan_in[35:0]``
=====  =====  ===============  ====  ==============================================================================

The supply pins are on M9 and are given under Power.

Clocks
------

``clk_core`` runs at 1.188 GHz (841.7 ps), twice the 594 MHz pixel clock. ``clk_ctl`` runs at 250 MHz (4.0 ns) and is
asynchronous to it. Both enter on M5 at the middle of the south edge, ``clk_core`` at x = 125.0 um and ``clk_ctl`` 2 um
east of it, and are timed as driven by a ``BUFx4_ASAP7_75t_R``. The block's tree starts at the pin.

The control port works with ``clk_core`` at any frequency from 50 MHz to 1.188 GHz and ``clk_ctl`` at any frequency from
25 MHz to 250 MHz, in any ratio and phase, so a chip may run the core clock from its reference clock until the PLL
locks, or slow it for a lower resolution, while the control bus stays at 250 MHz (*Tekapo-FME interface*, Control
port). Timing is signed off at 1.188 GHz and 250 MHz; slower clocks only add slack.

The tree of ``clk_core`` reaches 14,052 flops and the 18 clock pins of the 17 macros (the collocated register file
has a write and a read clock). Insertion delay is the latest arrival at any
of them, and skew the spread from the earliest to the latest, with the macro clock pins included. Both are read in func
mode from the routed database with sign-off's extraction (*Macro clock arrival and slack*, Clock tree).

======  =================  ========  ========  ====================  ====  ===========  ====
Corner  Flop mean arrival  Earliest  Latest    Insertion limit       Skew  Skew limit   Run
======  =================  ========  ========  ====================  ====  ===========  ====
SS      239.8              201.8     261.3     350                   59.5  80           r10
FF      145.8              128.3     164.2     350                   36.0  80           r10
======  =================  ========  ========  ====================  ====  ===========  ====

Times are in ps. The macro clock pins are balanced to arrive up to 40 ps ahead of the flop mean, which eases hold into
the macros. In r10 they arrive 7.4 to 38.1 ps ahead at SS, and from 17.5 ps ahead to 2.3 ps behind at FF. The worst
slack at a macro input is 21.0 ps for hold and 402.6 ps for setup.

Resets
------

``rst_core_n`` must be the reset of the whole encoder pipeline. The search engine, the fetch engine and mode decision
restart at a picture start with the block, because the streams carry no framing that could be found again in mid-flow,
and software writes both configuration banks again. ``rst_ctl_n`` may be asserted alone, and the core then keeps
running with its configuration. Both resets are asynchronous on assertion and synchronized inside on release, and each
reaches its logic two to three cycles of its clock after the pin is released. From the cycle in which a reset is
asserted, every ready and valid that the block drives in that domain is 0, so no transfer is taken while the logic
behind a port is in reset.

The chip holds ``rst_core_n`` asserted for at least four ``clk_ctl`` cycles with ``clk_ctl`` running, and at power-up
holds both pins asserted together, with both clocks running, for at least four cycles of the slower clock. The control
bus master is reset with ``rst_ctl_n`` and keeps ``ctl_req`` at 0 while it is asserted (*Tekapo-FME interface*, Resets).

Port timing
-----------

Budgets are external delays counted from the mean clock arrival at the block's registers, with 0 ps as the minimum in
both modes. Inputs are timed as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded with 5 fF. The values are those
of ``constraints/func.sdc`` and ``constraints/shift.sdc``, and the sign-off configuration holds both files to them.

==============================  =========  ===================  ===================
Ports                           Clock      Functional, in/out   Shift, in/out
==============================  =========  ===================  ===================
``pu_``, ``src_``               clk_core   340 ps               340 ps
``ref_``, ``col_``              clk_core   420 ps               420 ps
``result_``, ``motion_``        clk_core   380 ps               380 ps
``ctl_``                        clk_ctl    2.0 ns               2.0 ns
``scan_in``, ``scan_out`` 0-34  clk_core   150 ps               1.0 ns
``scan_in``, ``scan_out`` 35    clk_ctl    150 ps               1.0 ns
period of ``clk_core``                     841.7 ps             5.0 ns
period of ``clk_ctl``                      4.0 ns               5.0 ns
==============================  =========  ===================  ===================

Every port is registered at the block's edge, except ``result_ready``, which drives the next state of the result
register directly (*Tekapo-FME interface*, Result link). The 678 port registers on ``clk_core`` lie within 21.3 ps of
the mean arrival at SS, against sign-off's limit of 42.1 ps, so the budgets hold at each of them (r10). The crossings
between the two clocks lie inside the block and are bounded at one core period. ``rst_core_n`` and ``rst_ctl_n`` have
the same bound and no hold relation.

Power
-----

VDD and VSS are brought in only at the block's M9 pins. M8 and M9 carry nothing but the supply mesh, and signals use
M1 to M7.

=====  ====  ======  =======  ========  ==========================================  ====
Net    Pins  Width   Pitch    Length    Position                                    Run
=====  ====  ======  =======  ========  ==========================================  ====
VDD    23    1.6 um  10.8 um  189.6 um  vertical, centres at x = 7.36 to 244.96 um  r10
VSS    23    1.6 um  10.8 um  189.0 um  vertical, centres at x = 4.16 to 241.76 um  r10
=====  ====  ======  =======  ========  ==========================================  ====

Each pin is the full length of an M9 strap, from y = 2.15 um, and each VSS strap lies 3.2 um west of a VDD strap.

On the testbench's workload at 1.188 GHz, the sign-off power check gives 155.2 mW at TT in functional mode, of which
113.7 mW is the macros' (r10). With ideal supplies at the M9 pins, the static drop at that power is 8.84 mV (1.26%) on
VDD and 8.67 mV (1.24%) on VSS, both at the collocated register file in the north-east corner, against the
specification's 2% per rail (r10).

In a hierarchy the drops of the levels add, so the chip's grid from its bumps to the block's M9 pins must keep within
the chip's budget less the block's share. Against a budget of 2% of the 0.7 V supply (14 mV), that leaves 5.2 mV
(0.74%) on VDD and 5.3 mV (0.76%) on VSS at this power.

Keep-out
--------

The process monitor and thermal sensor have a keep-out of 24 x 24 um, from (88.0, 94.3) to (112.0, 118.3) um, centred
at 40% of the width and 55% of the height. It holds a placement blockage and routing obstructions on M1 to M4, so it
contains no cells, no macros and no block wiring on M1 to M4, and the M1 and M2 rails stop at its edges. The block's own
signal wires cross it on M5 to M7, and its supply straps on M5 to M9. The chip level may place the sensor there.

The LEF view obstructs the whole outline on every layer except inside the keep-out, where the device layers and M1
to M4 are left open for the sensor. M5 and above stay obstructed there.

Spare cells
-----------

136 clusters of spare gates are spread over the core for metal-only ECOs, one for each tile of a 14 x 11 grid that
holds rows, at a pitch of 17.6 um across and 17.2 um up. They take 122.9 um2, 1.03% of the 11,963 um2 of placed
cells, and every row lies within 12.3 um of a cluster (r10). Release 1.1 uses 13 gates of five clusters beside the
control port and the register file (1.75 um2); 121.2 um2 stay free, 0.97% of the cell area, and every row is still
within 12.3 um of a cluster with a free gate (r12). Each cluster sits on the row place nearest its tile's centre and
holds:

==========================  =====  ==================================================================
Cell                        Count  Use
==========================  =====  ==================================================================
``TIELOx1_ASAP7_75t_R``     1      holds every input of the cluster low
``NAND2x1_ASAP7_75t_R``     1
``NOR2x1_ASAP7_75t_R``      1
``INVx2_ASAP7_75t_R``       2
``BUFx2_ASAP7_75t_R``       2
``AO22x1_ASAP7_75t_R``      1      two-input multiplexer, with a spare inverter on the select
``DFFHQNx1_ASAP7_75t_R``    1      D tied low, on ``clk_core``, on no scan chain
==========================  =====  ==================================================================

Cells are named ``spare_<row>_<column>_<kind>``, with the tile's row and column counted from the south-west corner and
the kinds ``tie``, ``nand``, ``nor``, ``inverter_0``, ``inverter_1``, ``buffer_0``, ``buffer_1``, ``mux`` and ``flop``.
A cluster's tie net is ``spare_<row>_<column>_low``. The gates, the tie cells and the tie nets are dont_touch. Every
spare flop hangs on a leaf of the ``clk_core`` tree as an ordinary sink, so an ECO that uses one needs no clock wiring.
The spare cells drive nothing.

Lane count and throughput
-------------------------

The block has four interpolation lanes, not the eight first planned. Eight lanes came to 143,932 cells at the first
synthesis against the specification's estimate of about 50,000, and four to 86,193 (r01). With four lanes the
specification's bound for a 16 x 16 PU is 304 cycles, and the workload run of the testbench measures 295 on the RTL
and on the final netlist (r10).

A 3840 x 2160 picture holds 32,400 16 x 16 PUs, so one pass at 60 pictures a second is 1.944 M PUs a second, and the
core clock allows 1.188 GHz / 1.944 M = 611 cycles a PU for one pass.

=====  ==================  ====================  ====================
Lanes  16 x 16 PU, cycles  Passes, 3840 wide     Passes, 4096 wide
=====  ==================  ====================  ====================
4      295 (bench, r10)    2.07                  1.94
4      304 (bound)         2.01                  1.88
8      167 (bench, r15)    3.66                  3.43
8      176 (bound)         3.47                  3.26
=====  ==================  ====================  ====================

The block therefore gives about two passes of 16 x 16 PUs over each 4K60 picture on one reference picture, not the
three that eight lanes would give. At 4096 samples wide, the widest picture that the motion line holds (34,560 PUs,
573 cycles a pass), two full passes are not reached. The cycle figure counts from the start of processing to the
result, so the few cycles between one result and the next start lower each figure slightly.

Eight-lane derivative
---------------------

The eight-lane derivative, ``tekapo_fme_lanes8``, is planned as release 2.0. It is release 1.1 with ``LANES`` = 8
(``lanes8/rtl.patch``, nothing else), so it has the ports, records, registers, clocks, modes, port budgets and reset
rules of 1.1 and reads 8 in ``LANES`` and 0x464D4502 in ``ID`` (*Tekapo-FME interface*). Its outline, grid, clock tree
and layout are its own. The level keeps the name ``tekapo_fme`` in every view, so a chip holds either configuration,
not both. The figures below come from the derivative's layout that ``make`` builds (final DEF md5 ``dd0d3f2e...``):
the sign-off command's figures from run r17, the per-macro report from the parasitics of run r20's extraction, and
the pin map from the LEF that ``make lanes8-views`` writes. Runs r19 and r20, whole runs on the same layout under the
release bars, measured the same figures; r20 is the derivative's release run on the release commit ``c168622``
(*Runs*). ``make signoff`` on another clean checkout of the same commit passed for 1.0 and 1.1 as well (run r21), so
release 2.0 is signed off.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 266.17 x 205.74 um (54,761 um2), with the origin at the south-west corner and a core of
261.85 x 201.42 um inside a 2.16 um margin. Signal pins keep 1.0's edges and layers, M4 on the west and east edges
and M5 on the north and south edges, on a 0.096 um grid. The groups run from south to north on the west and east
edges and from west to east on the north and south edges, as ``make lanes8-pin-map`` writes them from the built LEF;
within a group the bits are in the order that the pin placer chose, so the LEF view is the reference for each pin.

=====  =====  ===============  ====  ==============================================================================
Edge   Layer  Span, um         Pins  Group
=====  =====  ===============  ====  ==============================================================================
west   M4     88.2 to 106.6    192   ``pu_data[59:0]``, ``pu_ready``, ``pu_valid``, ``src_data[127:0]``,
                                     ``src_ready``, ``src_valid``, interleaved
west   M4     158.1 to 158.4   4     ``pu_data[63:60]`` (reserved, not read)
north  M5     187.2 to 199.6   130   ``ref_data[127:0]``, ``ref_ready``, ``ref_valid``
north  M5     240.0 to 253.3   130   ``col_ready``, ``col_valid``, ``col_data[127:0]``
east   M4     30.9 to 33.8     31    ``motion_data[55:25]``
east   M4     55.6 to 68.8     88    ``result_data[95]``, ``result_data[86:0]``
east   M4     80.1 to 89.3     30    ``result_ready``, ``result_valid``, ``motion_data[56]``, ``motion_data[24:0]``,
                                     ``motion_ready``, ``motion_valid``
east   M4     99.9 to 102.3    8     ``result_data[94:87]``
east   M4     153.2 to 154.3   7     ``motion_data[63:57]`` (reserved, not read)
south  M5     133.1            1     ``clk_core``
south  M5     135.1            1     ``clk_ctl``
south  M5     232.6 to 248.2   135   ``scan_en``, ``scan_in[28:10]``, ``scan_in[1:0]``, ``rst_core_n``,
                                     ``rst_ctl_n``, ``scan_out[35:0]``, ``ctl_`` (75 pins)
south  M5     262.5 to 264.1   15    ``scan_in[35:29]``, ``scan_in[9:2]``
=====  =====  ===============  ====  ==============================================================================

The 774 signal pins are those of 1.0. The LEF obstructs the whole outline on every layer except the keep-out, which is
open below M5 for the process monitor and thermal sensor, as in 1.0. The keep-out is 24 x 24 um at 40% of the width
and 55% of the height, from (94.5, 101.2) to (118.5, 125.2) um.

Supplies and grid
~~~~~~~~~~~~~~~~~

VDD and VSS are brought in only at the M9 pins, each the full length of an M9 strap. M8 and M9 carry only the supply
mesh, and signals use M1 to M7.

=====  ====  ======  =======  ==========  ===========================================  ====
Net    Pins  Width   Pitch    Length      Position                                     Run
=====  ====  ======  =======  ==========  ===========================================  ====
VDD    24    1.6 um  10.8 um  201.44 um   vertical, centres at x = 11.36 to 259.76 um  r17
VSS    24    1.6 um  10.8 um  201.44 um   vertical, centres at x = 8.16 to 256.56 um   r17
=====  ====  ======  =======  ==========  ===========================================  ====

Each VSS strap lies 3.2 um west of a VDD strap. The grid has 1.0's layers, widths and pitches (*Tekapo-FME plan*,
Power grid): cell rails on M1 and M2, M5 and M6 straps at 5.4 um, M5 at 2.16 um over each macro, M7, M8
and M9 at 10.8 um. Only the M7 and M9 straps start 4 um further east than 1.0's (*Tekapo-FME plan*,
Eight-lane derivative, Power grid), which puts a strap pair of both layers over the collocated register file.

Clocks and insertion
~~~~~~~~~~~~~~~~~~~~

The clocks, frequencies and ratios are those of 1.1. ``clk_core`` enters on M5 at x = 133.1 um on the south edge and
``clk_ctl`` 2 um east of it, both timed as driven by a ``BUFx4_ASAP7_75t_R``. The tree of ``clk_core`` reaches 16,306
flops and the 18 macro clock pins (the collocated register file has a write and a read clock); that of ``clk_ctl``
reaches 124 flops. The chip sees the arrivals below, in func mode from the routed database, with the parasitics of
sign-off's extraction (*Macro clock arrival and slack* of the derivative):

======  =================  ========  ========  ====  ===================  ====
Corner  Flop mean arrival  Earliest  Latest    Skew  ``clk_ctl`` mean      Run
======  =================  ========  ========  ====  ===================  ====
SS      248.6              213.3     272.2     58.9  107.8                r17
FF      151.2              137.2     168.3     31.1  69.1                 r17
======  =================  ========  ========  ====  ===================  ====

Times are in ps, against the specification's 350 ps of insertion and 80 ps of skew. Port budgets count from the flop
mean, as for 1.0, and the port registers on ``clk_core`` lie within 23.5 ps of it at SS against sign-off's limit of
42.1 ps (r17).

Power
~~~~~

On the testbench's workload at 1.188 GHz the sign-off power check gives 163.0 mW at TT in functional mode, of which
113.7 mW is the macros' and 9.8 mW the clock network's (r17). The static drop at that power, with ideal supplies at
the M9 pins, is 8.9 mV (1.27%) on VDD and 10.1 mV (1.44%) on VSS, both at the collocated register file, against the
specification's 2% per rail; against a chip budget of 2% of 0.7 V that leaves 5.1 mV on VDD and 3.9 mV on VSS for the
chip's grid from its bumps to the block's pins. Both figures are estimates, since the macros' power is the
specification's.

Throughput
~~~~~~~~~~

The workload run of the derivative's bench measures 167 cycles for a 16 x 16 PU, against the specification's bound of
176 for eight lanes, and a turnaround of 5 cycles at every PU size. That gives 3.66 passes of 16 x 16 PUs over each
3840 x 2160 picture at 60 pictures a second, and 3.43 at 4096 samples wide (Lane count and throughput above), so the
three passes that the encoder is planned around are covered at both widths.

Scan
~~~~

The scan ports are those of 1.0: ``scan_en``, ``scan_in[35:0]`` and ``scan_out[35:0]``, shifting at 200 MHz. The flow
stitches 16,255 flops by location into 35 chains of 461 flops on ``clk_core`` (``scan_in[0]`` to ``scan_in[34]``) and
one of 120 on ``clk_ctl`` (``scan_in[35]``), with no lockup latch. The control port's ``abandoned`` register and the
second stage of its core-reset synchronizer are on the ``clk_ctl`` chain, so scan tests them. The reset synchronizers'
flops, the first stages of the request, acknowledge and core-reset synchronizers and the 168 spare flops are on no
chain. The chains invert, as in 1.0 (``SDFHx1`` has only QN).

Resets
~~~~~~

The reset rules are those of 1.1 (Resets above): both resets asynchronous on assertion and synchronized on release,
``rst_core_n`` held for at least four ``clk_ctl`` cycles with ``clk_ctl`` running, both held together at power-up for
at least four cycles of the slower clock, and ``ctl_req`` held at 0 while ``rst_ctl_n`` is asserted.

Hand-off views
~~~~~~~~~~~~~~

``make lanes8-views`` builds the derivative's views in ``build/lanes8/views``, under the same names as 1.0's
(Hand-off views below): routed database, DEF, GDS, LEF, Liberty at SS and FF, final netlist, SPEF at SS and FF and
the constraints of both modes. Its LEF and Liberty are committed as ``views/tekapo_fme_lanes8.lef``,
``views/tekapo_fme_lanes8_slow.lib`` and ``views/tekapo_fme_lanes8_fast.lib``, and the derivative's sign-off checks
them against each build. ``make lanes8-view-manifest`` lists every view's size and sum, and
``make lanes8-macro-clock-doc`` writes *Macro clock arrival and slack* of the derivative
(``doc/macro_clock_lanes8.rst``) from the parasitics of its whole sign-off run.

Scan
----

Test mode shifts at 200 MHz with ``scan_en`` = 1. The layout flow stitches 14,031 flops into 36 chains by location:
``scan_in[0]`` to ``scan_in[34]`` on ``clk_core``, of up to 398 flops each, and ``scan_in[35]`` on ``clk_ctl``, of 118
flops (r10). No chain has a lockup latch. The reset synchronizers' flops, the first stages of the request and
acknowledge synchronizers and the spare flops are on no chain; so are the three spare flops that release 1.1 uses
(the core-reset synchronizer of the control port and its ``abandoned`` register) and the one that releases 1.2 and 2.1
add (the picture-start bit), which scan therefore does not test. The chain order is written to the flow's scan chain
report (``build/reports/scan_chains.txt``) and is fixed by the final netlist.

Partners
--------

- The search engine sends PU records in CTU raster order, with at least one record for each CTU, and sets ``pic`` on
  the first record of each picture.
- The fetch engine sends one window for each record in record order, and one source CTU and one collocated block for
  each CTU, both in CTU order. Collocated entries outside the picture have ``inter`` = 0.
- Mode decision must derive the predictor list again from final motion before coding, because the result's predictor
  is an estimate. It sends write-backs in coding order and one ``ctu_last`` record for every CTU, intra and partial
  CTUs included, before any write-back of a later CTU, and none of a CTU before its first PU record (interface,
  Motion write-back).
- Software writes the bank that the next records name, never the bank in use, and writes both banks again after a core
  reset.

Estimates
---------

The macros' views (``fakeram_256x64``, ``fakeram_256x128``, ``fakeregfile_64x64``) are typical-only, so their arcs carry
a 10% derate and every figure that rests on them is an estimate: the arrival and slack at each macro pin, the skew and
earliest arrival above (the earliest sink is a macro clock pin at both corners), every timing path that starts or ends
at a macro, and the block's Liberty views. The macros state no internal clock latency. The power and drop figures take
the macros' power from their Liberty and from the specification's fixed 3 mW for each 256x64, 5 mW for each 256x128
and 2 mW for the 64x64, so they are estimates too.

Hand-off views
--------------

``make views`` rebuilds every view from the routed database in ``build/layout``:

==========================================  ==========================================================
View                                        Built as
==========================================  ==========================================================
GDS, routed database, DEF                   ``build/views/tekapo_fme.gds``, ``.odb``, ``.def``
LEF abstract                                ``build/views/tekapo_fme.lef``
Liberty at SS and FF                        ``build/views/tekapo_fme_slow.lib``, ``_fast.lib``
final netlist                               ``build/views/tekapo_fme.v``
SPEF at SS and FF                           ``build/views/tekapo_fme_slow.spef``, ``_fast.spef``
constraints of each mode                    ``build/views/tekapo_fme_func.sdc``, ``_shift.sdc``
==========================================  ==========================================================

The LEF and Liberty views are also committed in ``views/``, and sign-off checks them against each build. The same
views of release 1.1 come from ``make eco-views`` in ``build/eco/views``, of 1.2 from ``make eco2-views`` in
``build/eco2/views``, of 2.0 from ``make lanes8-views`` in ``build/lanes8/views`` and of 2.1 from ``make
lanes8-eco1-views`` in ``build/lanes8_eco1/views``; 1.1 and 1.2 keep 1.0's LEF, and 2.1 keeps 2.0's.
``make macro-clock-report`` rebuilds the per-macro report, *Macro clock arrival and slack*, which gives the clock
arrival, its offset from the flop mean and the setup and hold slack at each macro's pins in both modes, from sign-off's
extraction.

Open items
----------

Sign-off's pending list is empty. Four of the 50 mutants of 1.0's draw survive while both bars pass (r10), and five of
the derivative's (r16, r19, r20): each is proved unable to reach an output (``make mutant-proofs``,
``make mutant-proofs-miters``, ``make mutant-proofs-lanes8``), so none of them changes what the chip level sees.
