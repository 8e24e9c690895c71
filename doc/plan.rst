Tekapo-FME plan
===============

Tekapo-FME refines the integer motion vector of each prediction unit (PU) of a 4K60 HEVC encoder to quarter-sample
accuracy and returns the refined vector, its cost and the predictor estimate to mode decision. It sits between integer
motion search (west) and mode decision (east), takes reference windows and collocated motion from the fetch engine
(north), and is configured over a register port on its own clock (south). It is one flat level, ``tekapo_fme``, in ASAP7
at 1.188 GHz, with 17 SRAM macros. Ports, records and registers are in ``interface.rst``.

Operation
---------

A PU record is taken when no PU is in flight. Once its reference window, its source CTU and the collocated motion it
needs are present, the PU runs two stages on one datapath:

1. The half stage scores the integer position and the eight half-sample positions around it. The predictor builder and
   the rate unit run beside it, and the compare tree picks the half-stage winner.
2. The quarter stage scores the eight quarter-sample positions around the half-stage winner. The final choice is the
   cheapest of the half-stage winner and these eight, with its predictor index.

The result is then sent, and the next PU can be taken. One PU is in flight at a time.

Units
~~~~~

==========================  ================================================================================
Module                      Function
==========================  ================================================================================
``tekapo_fme``              ports and their registers, unit instances, scan ports
``fme_sequencer``           record intake, CTU switch, presence checks, stage control, lane positions
``fme_source_buffer``       source fill, two CTU buffers, a 4-sample row segment a cycle
``fme_reference_buffer``    window fill, two buffers of four banks, 256-bit read register
``fme_collocated_buffer``   collocated fill, two CTU slots, reads
``fme_motion_store``        above-row line, current-CTU buffers, valid bits, write-back intake, line copy
``fme_predictor``           neighbor and collocated reads, availability, scaling, pruning, two-entry list
``fme_row_filter``          horizontal filters and row histories of one horizontal offset, shared by the
                            lanes of that offset (three instances)
``fme_lane_group``          second read register and source register for a group of two lanes
``fme_lane``                vertical interpolation for one position, then ``fme_satd`` (``LANES`` instances)
``fme_satd``                residual, 4x4 Hadamard, absolute sum, accumulation over the PU
integer scorer              a ninth ``fme_satd`` without filters, for the integer position
``fme_rate``                MVD bits against both predictors, lambda-weighted rate, predictor choice
``fme_compare``             minimum cost with the tie rules, half-stage and final winner
``fme_result``              96-bit result record and its output register
``fme_control_port``        ``clk_ctl`` front end and the four-phase handshake
``fme_registers``           configuration banks, status and performance registers
wrappers                    ``fme_sram_256x64``, ``fme_sram_256x128``, ``fme_regfile_64x64``,
                            ``fme_clock_gate``, ``fme_sync``, ``fme_reset_sync``
==========================  ================================================================================

Candidate positions
-------------------

Positions are offsets (dx, dy) in quarter samples from the integer vector (4 mv_x, 4 mv_y). Candidate 0 is the integer
position, scored by the integer scorer in the half stage. Candidates 1 to 8 are the lanes' positions, in this order:

=====  ===================  ==================================
Lane   Half stage (dx, dy)  Quarter stage (dx, dy)
=====  ===================  ==================================
0      (-2, -2)             (hx - 1, hy - 1)
1      (0, -2)              (hx, hy - 1)
2      (2, -2)              (hx + 1, hy - 1)
3      (-2, 0)              (hx - 1, hy)
4      (2, 0)               (hx + 1, hy)
5      (-2, 2)              (hx - 1, hy + 1)
6      (0, 2)               (hx, hy + 1)
7      (2, 2)               (hx + 1, hy + 1)
=====  ===================  ==================================

(hx, hy) is the half-stage winner, one of the nine half-stage positions, so every quarter-stage offset lies in -3 to 3.
With ``LANES`` = 4, lane k scores positions k and k + 4 of a stage in two rounds. The final vector is
(4 mv_x + dx, 4 mv_y + dy).

Interpolation
-------------

Prediction samples are the standard's 8-bit uni-prediction luma samples, as in the HEVC motion estimation thesis, section
2.3.5.5 (Table 2.9, equations 2.18 to 2.22), and ITU-T H.265, clause 8.5.3.3.3. An offset d in -3 to 3 splits into an
integer step i = floor(d / 4) and a phase f = d - 4i in 0 to 3. The filters, applied at sample offsets -3 to 4 from the
integer position plus the step, are:

=====  ==========================================
Phase  Coefficients, taps -3 to 4
=====  ==========================================
1      -1, 4, -10, 58, 17, -5, 1, 0
2      -1, 4, -11, 40, 40, -11, 4, -1
3      0, 1, -5, 17, 58, -10, 4, -1
=====  ==========================================

For a prediction sample with phases (fx, fy), where A are reference samples:

- fx = fy = 0: the sample is A.
- fx > 0, fy = 0: h = sum of c(fx) A along the row; the sample is clip((h + 32) >> 6).
- fx = 0, fy > 0: v = sum of c(fy) A along the column; the sample is clip((v + 32) >> 6).
- fx > 0, fy > 0: h as above for each of the eight rows, 16-bit signed, then v = (sum of c(fy) h) >> 6, and the sample is
  clip((v + 32) >> 6).

clip() limits to 0 to 255, and >> is an arithmetic shift. Horizontal filtering comes first.

Reference samples come from the PU's window, whose sample (0, 0) is the picture sample (x + mv_x - 4, y + mv_y - 4).
Prediction sample (i, j) of the PU, for offset (dx, dy), is centered on window sample (4 + i + ix, 4 + j + iy), with
(ix, fx) and (iy, fy) from dx and dy.

SATD
----

The distortion is the sum of absolute transformed differences of the PU's 4 x 4 blocks, as in the HEVC motion estimation
thesis, section 5.1 (equations 5.2 to 5.10). For each block the residual D = source - prediction (9-bit signed) is
transformed with T = H D H, where H is the 4 x 4 Hadamard matrix with rows (1, 1, 1, 1), (1, 1, -1, -1),
(1, -1, -1, 1), (1, -1, 1, -1). The block's SATD is (sum of \|T\| + 1) >> 1, at most 32,640. The PU's SATD is the sum over
its blocks, at most 23 bits for 64 x 64. Row order in H does not change the result.

Rate
----

Rates follow the HEVC motion estimation thesis, sections 4.3 and 5.4, with the standard's binarization of the motion
vector difference (ITU-T H.265, clause 9.3.3, and Exp-Golomb order 1). For candidate vector m and predictor p, the
difference d = m - p is taken for each component (15-bit signed). The bits of a component, in 1/16 bit, with the costs
of the bank's ``RATE_MVD`` register (g0 for ``abs_mvd_greater0_flag``, g1 for ``abs_mvd_greater1_flag``), are:

- d = 0: g0[0].
- \|d\| = 1: g0[1] + g1[0] + 16 (sign).
- \|d\| >= 2: g0[1] + g1[1] + 16 + 16 E(\|d\| - 2), where E(v) = 2 floor(log2((v >> 1) + 1)) + 2 is the length of the
  order-1 Exp-Golomb code of v.

The bits of a candidate against predictor k are bits(dx) + bits(dy) + ``RATE_MVP`` cost of flag value k. Its rate is
(lambda bits + 128) >> 8, where lambda is the bank's ``LAMBDA`` in 1/16. For each candidate the predictor with the
smaller rate is taken, index 0 on a tie. The candidate's cost is SATD + rate, saturated to 2^24 - 1.

Compare
-------

The half-stage winner is the candidate of least cost among the integer position and the eight half-sample positions.
On equal costs the integer position wins, then the lower lane. The final winner is the candidate of least cost among the
half-stage winner and the eight quarter-sample positions. On equal costs the half-stage winner wins, then the lower lane.
The result carries the winner's vector, its cost, its predictor index and that predictor's vector.

Predictor list
--------------

The two-entry predictor list for the PU's list X and reference index is built as in the HEVC motion estimation thesis,
section 2.3.5.3, and ITU-T H.265, clause 8.5.3.2.6 to 8.5.3.2.8, from the motion store as it stands when the record is
taken. Motion is kept at 8 x 8 granularity, and the spatial neighbors are the 8 x 8 blocks that hold the samples A0
(x - 1, y + h), A1 (x - 1, y + h - 1), B0 (x + w, y - 1), B1 (x + w - 1, y - 1) and B2 (x - 1, y - 1).

Distances take the place of picture order counts. tb is the bank's ``DISTANCE`` of list X and the PU's reference, and a
neighbor's reference in list Y has the same picture as the PU's exactly when its distance equals tb.

A neighbor entry (block, list Y) is available when all of these hold:

- the block lies inside the picture (x >= 0, y >= 0, x below ``PICTURE_WIDTH``);
- its CTU is not before the slice's first CTU in raster order (``SLICE_START``);
- the block has been written back with ``inter`` = 1 in list Y (for the above-row line: the copied word has ``inter`` = 1).

A block is available when either list's entry is. A block below the current CTU, or to its right and not above it, is
never written, so it is never available.

Spatial candidates:

1. Left: for A0 then A1, the first available entry whose distance equals tb, list X first, then list Y = 1 - X. If none,
   for A0 then A1, the first available entry in list X then Y, scaled. isScaled is 1 when A0 or A1 is available.
2. Above: for B0, B1, B2, the first available entry whose distance equals tb, list X then Y, unscaled.
3. If isScaled is 0, an above candidate that was found becomes the left candidate, and the above candidate is searched
   again, whether or not one was found: the first available entry among B0, B1, B2, in list X then Y, scaled. If isScaled
   is 1, the above candidate stands as found.
4. If both candidates exist and are equal, the above one is dropped.

Temporal candidate, only when fewer than two distinct spatial candidates exist: the collocated 16 x 16 block at C0
((x + w) >> 4 << 4, (y + h) >> 4 << 4) when (y + h) >> 6 equals y >> 6 and x + w is below ``PICTURE_WIDTH``, else at
C1 ((x + w / 2) >> 4 << 4, (y + h / 2) >> 4 << 4). C0 is used when its block has ``inter`` in either list, else C1 when
its block has. The collocated entry is that of list X if it has ``inter``, else that of list 1 - X. It is scaled with tb
and td = the bank's ``COL_DISTANCE`` of that entry's list and reference. Unlike ITU-T H.265, C0 is not tested against
the picture height, which the block does not have, so where the height is not a multiple of 16 a PU on the bottom edge
can take C0 where the standard takes C1.

The list is the left candidate, the above candidate, the temporal candidate, in this order and where they exist, then
zero vectors, cut to two entries.

Scaling, for a vector v with distances tb and td, both in -128 to 127 (td = 0, tb = 0 or td = tb leaves v
unchanged):

- tx = (16384 + (\|td\| >> 1)) / td, with division truncated toward zero;
- s = clip(-4096, 4095, (tb tx + 32) >> 6);
- v' = sign(s v) ((\|s v\| + 127) >> 8), limited to -8192 to 8191.

Records give integer vectors in -2047 to 2047, so refined vectors and all list entries fit 14 bits.

Memories
--------

=======================  ==========================  =====  =========================================================
Group                    Macro                       Count  Contents
=======================  ==========================  =====  =========================================================
above-row line           ``fakeram_256x64``          4      list L, column parity P: macro 2L + P, word c8 >> 1 holds
                                                            the motion word of 8-sample column c8 of the row above
current-CTU motion       ``fakeram_256x64``          2      one CTU each, word 64 L + 8 by + bx for 8 x 8 block
                                                            (bx, by) and list L
collocated motion        ``fakeregfile_64x64``       1      slot s, word 32 s + 16 L + 4 by + bx, 16 x 16 blocks;
                                                            ``rclk`` and ``wclk`` both on ``clk_core``
reference window         ``fakeram_256x64``          8      buffer b, bank k: macro 4 b + k; tile (tr, tc) of 4 x 2
                                                            samples in bank tc mod 4, word 5 tr + (tc >> 2)
source CTU               ``fakeram_256x128``         2      slot s: word 4 row + (col >> 4), 16 samples
=======================  ==========================  =====  =========================================================

A reference word holds window samples (4 tc + c, 2 tr + r) for r in 0 to 1 and c in 0 to 3, sample (r, c) in bits
8 (4r + c) + 7 to 8 (4r + c). A 72 x 72 window uses 162 words a bank (at most word 179). A fill beat writes two banks
in one cycle. A read returns two rows of 16 columns at any 4-aligned column: the four banks at tile columns tc to tc + 3
of one tile row. Every macro input is registered next to the macro, and every read is registered before it leaves the
macro's channel, so a read issued in cycle t is available in a register in cycle t + 3.

Buffer use
~~~~~~~~~~

The sequencer counts PUs and CTUs from reset. PU number k uses window buffer k mod 2. CTU number n, counted at the first
record after reset, at each record whose CTU differs from the previous record's and at each record with ``pic`` = 1,
uses source slot n mod 2, collocated slot n mod 2 and current-CTU buffer n mod 2. Fills count the same way, so the fetch engine's order decides the slot. A window buffer is released when its
PU's last reference read has been made. Source and collocated slots of CTU n - 1 are released when the record of CTU n
is taken.

CTU switch
~~~~~~~~~~

When the record of a new CTU n is taken, before its processing starts:

1. The current-CTU buffer n mod 2, which held CTU n - 2, is recycled: the sequencer waits for that CTU's ``ctu_last``
   write-back, then its bottom row of blocks is copied into the above-row line unless that was done, and its valid bits
   are cleared.
2. If CTU n is the first of a row (CTU column 0), the buffer that holds CTU n - 1 is also completed: the sequencer waits for
   its ``ctu_last`` and copies its bottom row into the line. This covers pictures one or two CTUs wide, and the last two
   CTUs of every row, whose late write-backs would otherwise never reach the line.
3. Source slot n mod 2 and collocated slot n mod 2 must be filled.

Copies are made one CTU late because the next CTU's B2 and B0 neighbors still read the row above in those columns.
A recycled CTU's columns are never read again in its row, because the row start copies the last two CTUs of the row
before, so that no copy is left over for the next row's reads. A
copy reads 16 words and writes 16 line words. Copies on a recycle run beside predictor reads, which have priority,
because the new CTU never reads the columns being copied. The copies at a row start finish before the first predictor
read of the row.

Presence check
~~~~~~~~~~~~~~

Processing of a PU starts when the CTU switch is done, its window buffer is filled, its source slot is filled and its
collocated slot is filled, and, when its C0 position lies in the next CTU of the row, the next collocated slot is filled
too.

Write-back intake
~~~~~~~~~~~~~~~~~

A write-back record is taken when the intake is idle. A record that no buffer still waits for (none that holds its
position lacks its ``ctu_last``) waits in the cycle in which a PU record is taken, in that of the switch strobe, and
while a switch waits if the switch is for its CTU or a buffer holds its position. It is written into the current-CTU
buffer of its CTU, one 8 x 8 block a cycle, and the valid bits of all its blocks are set in the cycle after it is taken. Until the last block is
written, a predictor read of one of its blocks returns the record's motion. A record with ``ctu_last`` marks its CTU
complete. Predictor reads and line copies have priority over intake writes on the same macro.

Pipeline and cycle budget
-------------------------

Each lane processes the PU in strips four samples wide, top to bottom, with consecutive strips in alternate directions.
Lanes of one horizontal offset share their horizontal filtering: a row filter for each of the three horizontal offsets
of a stage keeps a nine-row history of horizontally filtered values for the current strip and, with a second set of
horizontal filters, for the next strip, so that a strip turn costs no warm-up for PUs 16 or more samples high. The
lanes that share a row filter differ only in vertical offset and read rows j to j + 8 of its history between them,
which is why the history holds nine rows. A PU 8 samples high takes one extra step at its first strip and at each strip
turn, because eight steps cannot fill nine rows. A reference read returns two rows of 16 columns, which covers both
strips of every lane, and during the warm-up the second filter set takes the second row of each read. The integer
scorer takes its samples from the history of the offset-0 row filter. The window origin is the same for both stages, so every position reads the same aligned tiles, and the half-stage
winner selects only each lane's filter phases and integer step. Source samples are read once a cycle and broadcast,
four at a time, to every lane and the integer scorer. The 256-bit read data is registered in the north channels and
again at each group of lanes.

Cycle budget of a 16 x 16 PU with eight lanes, counted from the start of processing:

======================================================================  ======
Step                                                                    Cycles
======================================================================  ======
start to first reference read                                           2
nine-row warm-up, five reads of two rows                                5
streaming, 256 samples at four a cycle                                  64
read, filter, Hadamard and accumulation pipeline                        10
turnaround, last half-stage accumulation to first quarter-stage read    8 at most
quarter stage warm-up, streaming and pipeline                           79
final cost, compare and result register                                 4
total                                                                   172
======================================================================  ======

The RTL takes 167 cycles for a 16 x 16 PU with eight lanes, with its last half-stage accumulation at cycle 79 and the
first quarter-stage read at cycle 84, and 295 cycles with four lanes (the workload run of the bench).

The turnaround holds the final SATD, the cost add, the compare over nine costs and the issue of the first quarter-stage
read. That read does not depend on the winner, but it is held until the winner is known, so that the lanes' phases are
set when its data arrives. Rates for all candidates of a stage must be ready when the stage's last accumulation is made.
The predictor list is due within 20 cycles of the start and the half-stage rates within 30. An 8 x 8 PU makes its last
half-stage accumulation at about cycle 33. If a PU's rates would still be late, the sequencer delays that PU's half stage
rather than lengthen its turnaround.

8 x 8 timeline of the RTL with eight lanes, in cycles from the start of processing, for a PU whose inputs are all
present: 22 half-stage reads from cycle 0, the last held to cycle 30 until the half-stage rates are ready; the last
half-stage accumulation at cycle 41; a turnaround of 5, so the first quarter-stage read at cycle 46; 22 quarter-stage
reads to cycle 67, accumulated by cycle 78; the final SATD, cost, compare and result register, with ``result_valid``
at cycle 84. The PU takes 84 cycles from the start and 86 from the record's transfer, two cycles before the start;
with four lanes, 111 and 113 (run r22, the bench's sizes run).

With ``LANES`` = 4 each stage runs two rounds. The second round runs its strips from right to left, and its first strip
is gathered during the first round's last strip, so there is no warm-up between rounds. A 16 x 16 PU then takes at most
304 cycles. The lanes keep their first-round SATDs for the compare.

Throughput: a 3840 x 2160 picture has 32,400 16 x 16 PUs. Three passes at 60 pictures a second leave 1.188 GHz /
5.83 M = 203 cycles a PU, against 172 and a few cycles between PUs.

Clocks, resets and modes
------------------------

==========  ================  =====================================================
Clock       Period            Use
==========  ================  =====================================================
clk_core    841.7 ps          datapath, memories, registers
clk_ctl     4.0 ns            control port front end, asynchronous to clk_core
==========  ================  =====================================================

Both modes are timed at SS 0.63 V 100 C and FF with 5% OCV, 25 ps setup and 8 ps hold uncertainty. The macros' views are
typical-only, so their arcs carry a 10% derate, and figures that rest on them are estimates.

======  =========================  ===========================================
Mode    Constraints                Clocks
======  =========================  ===========================================
func    ``constraints/func.sdc``   as above
shift   ``constraints/shift.sdc``  both at 5.0 ns, ``scan_en`` = 1
======  =========================  ===========================================

Each reset enters its domain through ``fme_reset_sync``, asynchronous on assertion and synchronous on release. The logic
behind it uses synchronous resets, because ASAP7's scan flops have no asynchronous reset. Clock gates are held open while
their domain is in reset, so that gated registers see it. Each lane, the integer scorer, the predictor builder and the rate
unit have their own clock gate, and so has each row filter: an ``ICGx1_ASAP7_75t_L`` behind ``fme_clock_gate`` with its
test enable on ``scan_en``. The clock tree step may size a gate up within the LVT cells.

The control handshake crosses as levels: the front end's request register passes through ``fme_sync`` into the core,
and the core's acknowledge level passes back through ``fme_sync``. Address, write data and read data are held in registers
that the synchronized level qualifies. Every crossing path and asynchronous input is bounded by ``set_max_delay`` at one
core period.

Scan chains hold at most 500 flops each, one clock domain a chain, so no lockup latches are needed. With the frozen RTL
the flow swaps 14,031 flops for scan flops and stitches them by location into 36 chains: 35 on ``clk_core`` of about
397 flops each and one of 118 flops on ``clk_ctl``. Six flops stay off the chains:

=========================================================  ==============================================================
Flops                                                      Reason
=========================================================  ==============================================================
``u_core_reset_sync`` and ``u_ctl_reset_sync``, two each   asynchronous set, which no ASAP7 scan flop has
first stages of the request and acknowledge synchronizers  a chain that ended on a first stage would cross clocks untimed
=========================================================  ==============================================================

The project's scan shift simulation shifts a pattern through every chain of the final netlist at 200 MHz.

Floorplan
---------

The outline is fixed at 250.0 x 193.3 um (48,334 um2), a core of 4550 sites by 700 rows (245.7 x 189.0 um) inside a
2.16 um margin. It was sized from the frozen RTL, whose 11,690 um2 of cells after the scan swap and 12,874 um2 of
macros fill 53% of that core, 1.3 times as wide as tall. The floorplan stage takes the outline from the flow's settings
and stops if a netlist needs more than 56% of the core, so a larger netlist is reported rather than given a larger
die. Every region is derived from the outline and the netlist by query.

The keep-out for the process monitor and thermal sensor is 24 x 24 um, centered at 40% of the die width and 55% of its
height. It holds a hard placement blockage and routing obstructions on M1 to M4, so the M1 and M2 rails stop at its
edges. M5 to M7 cross it.

================================  ===========================================================================
Region                            Contents
================================  ===========================================================================
north band, flush with the top    the eight reference macros as four pairs, bank k of buffers A and B facing one
                                  12 um channel with their read registers; the collocated register file in the
                                  north-east corner; ``ref_`` and ``col_`` pins on M5 over the gap between them
south-west corner                 the two source macros, flush with the west and south edges; ``pu_`` and ``src_``
                                  pins on M4 above them
south band                        the six motion macros (four line, two current-CTU) as three pairs, with a gap at
                                  the middle of the edge for the clock entry; ``ctl_``, reset and scan pins on M5 at
                                  the east end
middle                            lanes, integer scorer, sequencer, predictor, rate unit and compare tree, placed by
                                  the timing-driven placer around the keep-out
east edge                         ``result_`` and ``motion_`` pins on M4, with their registers
================================  ===========================================================================

Macros are placed in orientation N or FN, so that each pair's M4 pins face their shared channel. Rows in a channel are
too short for the tap step, so the floorplan script puts a tap in every channel row, which keeps every cell within
30 um of a tap. Signals route on M1 to M7. M8 and M9 carry only the supply mesh.

Power grid
----------

The block is fed only at its M9 pins, which are the full length of every M9 strap. The grid was sized from the
static drop split by level (``make ir-split``), which solves the sign-off workload's instance power again with the
levels above each one made ideal, so that each step gives one level's share. The first grid dropped 4.70% on VDD at
the collocated register file, against the 2% limit. Its split at that macro was 12.3 mV from M8 to M7, 6.2 mV from M7
to M6, 7.6 mV from M6 to M5 and 4.9 mV from M5 into the macro's M4 pins, and at the cells about 8 mV more lay in the
M1 and M2 rails and their via stacks. Each level was therefore made denser, not only the north band, and the split
of the new grid on the same placement and power is 8.8 mV (1.26%) on VDD and 8.7 mV (1.24%) on VSS, which leaves room
for the workload's power to move. The run records r06 and r07 give both splits.

=========  =======  =========  ============================================================================
Layer      Width    Pitch      Use
=========  =======  =========  ============================================================================
M1, M2     0.018    row        cell rails, joined to M5 by a V2 to V4 stack at every M5 strap
M5         0.12     5.4        core straps; the pitch halves each rail segment and each stack's current
M5         0.216    2.16       over each macro, on its M4 supply pins; more V4 and V5 cuts per macro
M6         0.288    5.4        doubles the V5 crossings over the macros and the cells
M7         0.544    10.8       halves the M6 segments and the current of each M7 strap
M8         1.6      10.8       halves the M7 segments
M9         1.6      10.8       block supply pins, 23 for each net
=========  =======  =========  ============================================================================

Pitches are between straps of one net, and VDD and VSS alternate. The via arrays from M6 to M7 and from M8 to M9
use a wider cut pitch than the default, which breaks the kit's cut spacing rules. The grid takes 6% of the M5 tracks
in the core, 12% of M6 and 15% of M7.

Spare cells
-----------

Spare gates for metal-only ECOs are added after global placement and the scan stitch, before detailed placement. The
core is cut into a grid of square tiles, and every tile that holds rows gets one cluster, on the row place nearest the
tile's centre, so that the macro channels get clusters too. The tile size follows from a target of 1% of the cell area,
read from the placed design. With the frozen RTL that gives 136 clusters on a 14 x 11 grid, at a pitch of 17.6 um
across and 17.2 um up, for 122.9 um2 against 11,777 um2 of cells at global placement (1.04%); after repair the placed
cells take 11,963 um2, and the share is 1.03% (run r10). Every row lies within 12.3 um of a cluster.

==========================  =====  ===================================================================================
Cell                        Count  Use
==========================  =====  ===================================================================================
``TIELOx1_ASAP7_75t_R``     1      holds every input of the cluster low
``NAND2x1_ASAP7_75t_R``     1
``NOR2x1_ASAP7_75t_R``      1
``INVx2_ASAP7_75t_R``       2
``BUFx2_ASAP7_75t_R``       2
``AO22x1_ASAP7_75t_R``      1      two-input multiplexer, the select on one AND and its inverse from a spare inverter on
                                   the other, because the kit has no MUX2 cell
``DFFHQNx1_ASAP7_75t_R``    1      D tied low, clocked by ``clk_core``, on no scan chain
==========================  =====  ===================================================================================

A cluster's cells are named ``spare_<row>_<column>_<kind>``, with the tile's row and column counted from the south-west
corner and the kinds ``tie``, ``nand``, ``nor``, ``inverter_0``, ``inverter_1``, ``buffer_0``, ``buffer_1``, ``mux``
and ``flop``. Its tie net is ``spare_<row>_<column>_low``, so a frozen run can name every spare cell and net as
``spare_*``. The gates, the tie cell and the tie net are dont_touch, so that repair neither removes, resizes nor buffers
them. The flop is left free, because the clock tree builder stops on a dont_touch sink. It hangs on the tree as an
ordinary sink, so an ECO that uses it needs no clock wiring. All 136 clusters are complete after global routing.

The spare cells drive nothing, so the equivalence check and sign-off's structure and equiv checks pass with them in
place. The floorplan check holds every cluster complete, tied low and dont_touch as above, the clusters to at least
0.9% of the cell area and every row to within 15 um of a cluster.

.. figure:: images/floorplan.png

   The placed floorplan, with the cells coloured by unit. The spare clusters are the short black bars.

.. figure:: images/routed.png

   The routed layout of release 1.0, every wire drawn, with the macro outlines (``make picture``, the layout of r10).

RTL freeze
----------

The RTL is frozen at commit ``f252b44``. Later changes to ``rtl/`` need a reason from a report, a review or a failing
test, and are recorded in ``runs/``.

Clock tree
----------

``clk_core`` enters at the middle of the south edge, east of the keep-out, so that the farthest sink, a reference macro
in the north-west corner, lies about 270 um away. The SRAM clock pins hang on the register tree and are balanced to
arrive up to 40 ps ahead of the register mean, which eases hold into the macros and stays inside the 80 ps skew target.
Clock wires are estimated on M5, and the tree uses LVT buffers and LVT clock gates, because an RVT tree over that
distance comes to about 355 ps at SS against the 350 ps target. ``clk_ctl`` clocks only the control front end and its
chain, and enters beside ``clk_core``.

Eight-lane derivative
---------------------

The eight-lane derivative is the release 1.1 block with ``LANES`` = 8. Function, ports, records, registers, clocks,
modes, port budgets, macros, the keep-out and the layer rules are those of release 1.1, and every target of the
specification applies. It has its own outline, floorplan, power grid, clock tree and layout, and its own sign-off
configuration, ``tekapo_fme_lanes8``. Its RTL and bench are a copy that make patches: the frozen ``rtl/``, the release
1.1 patches in ``eco/``, and ``lanes8/rtl.patch``, which sets ``LANES`` to 8 and changes nothing else. The top stays
``tekapo_fme``.

Size and outline
~~~~~~~~~~~~~~~~

The derivative's first synthesis (run r15) gives the figures below, against the planned 127,000 cells.

==========================  ============  ============
Figure                      Four lanes    Eight lanes
==========================  ============  ============
cells                       75,810        99,839
registers                   14,037        16,262
clock gates                 10            14
cell area, um2              10,666.8      13,885.8
cell area after scan, um2   11,689.7      15,070.8
SLVT share                  21.3%         27.3%
==========================  ============  ============

Eight lanes cost 24,029 cells, where the first synthesis (r01), before the row filters were shared, counted 57,739.
The three row filters serve all lanes of one horizontal offset, and only the vertical filters, the SATD datapaths and
their pipeline registers are built once a lane. The derivative therefore comes to 79% of the planned count.

The outline follows 1.0's rule. The 15,070.8 um2 of cells after the scan swap and the 12,874.4 um2 of macros fill 53%
of a core 1.3 times as wide as tall, which gives 746 rows and 4849 sites (261.85 x 201.42 um, 52,741 um2, 53.0%).
With 1.0's margin of 2.16 um the die is 266.17 x 205.74 um (54,761 um2). The outline is fixed from here on, and the
floorplan stage stops above 56% as it does for 1.0.

Cycle budget
~~~~~~~~~~~~

With eight lanes each stage runs one round. A 16 x 16 PU takes 2 cycles to its first reference read, 5 of warm-up, 64 of
streaming, 10 of read, filter, Hadamard and accumulation pipeline, at most 8 of turnaround, 79 for the quarter stage and
4 for the final cost, compare and result register, at most 172 cycles against the specification's 176. Cycles are
counted from the start of processing, as ``PU_CYCLES_MAX`` counts them. The derivative's workload run of the bench
measures 167 cycles for a 16 x 16 PU and a turnaround of 5 cycles at each of the 14 PU sizes of the ``sizes`` run. The
steps above are bounds, and the RTL makes its last half-stage accumulation at cycle 79 (Pipeline and cycle budget), two
cycles inside them. A 3840 x 2160 picture at 60 pictures a second leaves 203 cycles a 16 x 16 PU for three passes, so
167 cycles give 3.66 passes before the gaps between PUs.

Floorplan
~~~~~~~~~

The derivative keeps the band structure of 1.0, because it follows the data flow of the macros, which eight lanes do
not change. The reference window enters from the north, is written into the eight reference macros of the north band,
and is read 256 bits at a time into the read registers in the four north channels, from where it fans out to the three
row filters and, through their histories, to the lanes. Source samples come from the south-west corner and are
broadcast four at a time to the eight lanes and the integer scorer. Motion state lives in the south band next to the
predictor, which feeds the rate unit, and the compare tree and result register sit at the east edge beside the
``result_`` and ``motion_`` pins. Every region is derived by query from the new outline by the same scripts.

================================  ===========================================================================
Region                            Eight-lane layout
================================  ===========================================================================
north band, flush with the top    four reference pairs from the west edge to x = 185.4 um, the collocated
                                  register file in the north-east corner at x = 255.3 um, and the ``ref_`` and
                                  ``col_`` pins on M5 in the 70 um between them
south-west corner                 the two source macros; ``pu_`` and ``src_`` pins on M4 above them
south band                        the six motion macros as three pairs, split at the clock entry at x = 133.1 um
middle                            the three row filters, the eight lanes, the integer scorer beside the offset-0
                                  lanes (1 and 6), and the sequencer, placed by the timing-driven placer around
                                  the keep-out
east                              rate unit, predictor, compare tree and result register, with the ``result_``
                                  and ``motion_`` pins on M4
================================  ===========================================================================

The macros are ``fakeram_256x64`` (16.72 x 42.0 um, 14 of them), ``fakeram_256x128`` (16.72 x 84.0 um, 2) and
``fakeregfile_64x64`` (8.36 x 28.0 um, 1), in orientation N or FN with their pins on the M4 edge that faces a 12 um
channel. The pins keep 1.0's edges and layers:

=====  =====  ===============  ====  ======================================================================
Edge   Layer  Span, um         Pins  Groups
=====  =====  ===============  ====  ======================================================================
west   M4     88.2 to 158.4    196   ``pu_``, ``src_``
north  M5     187.2 to 253.3   260   ``ref_``, ``col_``
east   M4     30.9 to 154.3    164   ``result_``, ``motion_``
south  M5     133.1 and 135.1  2     ``clk_core``, ``clk_ctl``
south  M5     232.6 to 264.1   150   ``ctl_``, ``rst_core_n``, ``rst_ctl_n``, ``scan_en``, ``scan_in[35:0]``,
                                     ``scan_out[35:0]``
=====  =====  ===============  ====  ======================================================================

Each lane reads the history of the row filter of its horizontal offset (offset -2: lanes 0, 3 and 5; offset 0: lanes 1
and 6; offset 2: lanes 2, 4 and 7), so the placer draws each filter toward its lanes. The keep-out is 24 x 24 um at 40%
and 55% of the new die (x = 106.5 um, y = 113.2 um), with the blockage and obstructions of 1.0. The lanes must not
crowd its edges, where wires on M1 to M4 have to go round it. In the first placement (r15) a ring 12 um wide around it
holds cells at 42% density, against 39% over the core outside the macros, and 24 of the 4,704 lane flops. Most flops
in the ring belong to the offset -2 row filter (373), whose history feeds lanes on both sides of the keep-out.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must come within 5% of the period before the
tree. The first placement missed it by 72 ps: the row filter's history register drives the vertical filters of up to
three lanes, and the timing-driven placer left that fanout on its smallest cells (an ``INVxp33`` driving five loads at
190 ps slew, then an ``AOI22xp33``). The path is 42 um long, so the floorplan is not its cause. The derivative's
placement therefore runs setup repair before the tree (``PLACE_SETUP_REPAIR``), which 1.0's does not, and reaches
+10 ps.

.. figure:: images/lanes8_floorplan.png

   The derivative's placed floorplan, with the cells coloured by unit (r15).

.. figure:: images/lanes8_routed.png

   The derivative's routed layout, every wire drawn, with the macro outlines (``make lanes8-pictures``, the layout of
   r17).

Clock tree
~~~~~~~~~~

The tree is built as 1.0's: ``clk_core`` enters at the middle of the south edge, the SRAM clock pins are taken off the
net while the register tree is built and then hang on it, balanced to arrive ahead of the register mean, and the tree
uses LVT buffers with wires estimated on M5. The farthest sink, the reference macro in the north-west corner, lies
about 318 um from the clock pin, and the collocated register file in the north-east corner about 326 um, against
297 um on 1.0's outline, so insertion is expected 30 to 45 ps above 1.0's 261 ps at SS, within the 350 ps target. The
SRAM clocks aim 8 ps ahead of the register mean and must stand within 22 ps of that aim, as in 1.0, so the macros add
at most 30 ps to the register tree's own spread within the 80 ps skew target.

The ``clk_core`` tree reaches 16,324 sinks: 16,135 scan flops, the two flops of the core reset synchronizer, the first
stage of the request synchronizer, 168 spare flops and 18 macro clock pins, since the collocated register file has a
write clock and a read clock. Both of its pins hang on one buffer. The ``clk_ctl`` tree reaches 124: the 120 flops of
its chain, the two flops of the control reset synchronizer and the first stages of the acknowledge and core reset
synchronizers. The clock figures and the per-macro report read every macro clock pin.

Power grid
~~~~~~~~~~

The grid keeps 1.0's straps, widths and pitches, which the drop split of 1.0 sized level by level. The cells' power
grows with the lanes while the macros' stays, and the die grows by 13%, so the power density stays near 1.0's. What
the new width changes is where the M7 and M9 straps fall at the east edge. With 1.0's offset the last VDD strap of
both layers stands at the west edge of the collocated register file in the north-east corner, and its far side is fed
over 6 um of M6: the first whole run (r16) read 2.50% on VDD there. The split by level (``make lanes8-ir-split``, on
that run's power) put 11.5 mV of the 17.5 mV between M7 and M6. The derivative's M7 and M9 straps therefore start 4 um
further east (``PDN_VERTICAL_OFFSET``), which puts a VDD and a VSS strap of both layers over the file and still leaves
a pair over the west macros.

=============================  ===================  ===================
Worst drop, collocated file    VDD                  VSS
=============================  ===================  ===================
1.0's offset (r16)             17.5 mV, 2.50%       8.5 mV, 1.22%
offset 4 um east (r17)         8.9 mV, 1.27%        10.1 mV, 1.44%
=============================  ===================  ===================

On the new grid, of the VSS drop at the file 4.5 mV lies between M7 and M6, 2.4 mV between M8 and M7 and 1.8 mV in
the M5 straps and the macro's pins. The worst cell, in the north band, drops 5.9 mV (0.84%), nearly all in its M1 and
M2 rails. The split and sign-off's check agree to 0.01 mV. The drop is an estimate, since the macros' power is the
specification's.

Scan chains
~~~~~~~~~~~

The derivative keeps 36 chains, so its scan ports are those of 1.0 and no pin is added. The flow swaps 16,255 flops and
stitches them into 35 chains of 461 flops on ``clk_core`` and one of 120 flops on ``clk_ctl``. The control port's two
registers that release 1.1 built from spare flops, the abandoned flag and the second stage of the core reset's
synchronizer, are ordinary registers here and sit on the ``clk_ctl`` chain. Seven functional flops stay off the
chains: the four reset synchronizer flops and the first stages of the request, acknowledge and core reset
synchronizers. The 168 spare flops are on no chain either, as in 1.0. They all hang on ``clk_core``, and an ECO that
needs a control-clock register moves one to a ``clk_ctl`` leaf net, as release 1.1 did.
