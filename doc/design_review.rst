Design review
=============

The plan was reviewed twice before its RTL was written, each time against the requirements alone, by working concrete
cases through it, the control port's fix for release 1.1 once before its patch was written, and the plan of the
eight-lane derivative once before its layout was taken further than a first trial. Each row gives the failing case, its severity, the fix that the plan or this specification now holds,
and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8 x 8 PU makes its last half-stage accumulation at cycle 33, but predictors were due at cycle 60, so the
       turnaround came to about 32 cycles against 8.
     - high
     - Predictor list due within 20 cycles of the start, half-stage rates within 30. The sequencer delays a PU's half
       stage rather than lengthen its turnaround. The line copy is off the predictor path.
     - ``sizes`` with the RTL turnaround assertion, reading ``TURNAROUND_MAX`` after every PU and printing the
       turnaround of each size and the largest
   * - R2
     - Macro channels of 8 um leave rows that the tap step leaves empty, so channel registers lie over 30 um from a tap,
       and the north edge had no room for the fill registers.
     - high
     - Channels of 12 um, a tap placed in every channel row by the floorplan script, north port registers in the gap
       between the reference band and the collocated file.
     - ``signoff run --early`` in CI, and the floorplan check
   * - R3
     - A core reset with 18 of 36 window beats delivered left the fetch engine resuming at beat 19, out of step for good.
     - high
     - ``rst_core_n`` is the encoder pipeline's reset, shared with the stream partners, and all streams restart at a
       picture start after it. A control reset alone leaves the core running.
     - ``core_reset`` and ``ctl_reset``
   * - R4
     - With registered readies, ``src_ready`` still read 1 at the first edge of the reset, so the partner counted a beat
       that the reset discarded.
     - medium
     - Every ready and valid falls in the cycle its reset is asserted and rises no earlier than the first cycle after it
       ends.
     - bench assertion on every port in ``core_reset`` and ``ctl_reset``
   * - R5
     - Records carry no slice mark and a control write takes about 24 ns, so the first PUs of a new slice were costed with
       the old lambda, tables and distances.
     - medium
     - Two configuration banks, named by each record. A write to a bank in use is dropped and sets a sticky bit.
     - ``slice``
   * - R6
     - Gated units kept random start states, because their clock gates were closed during the synchronous reset.
     - medium
     - Clock gates are held open while their domain is in reset.
     - gate-level simulation from random starts, and the four-state reset simulation
   * - R7
     - With ``scan_en`` held at 1 the timer passes no edge through a clock gate, so shift hold behind the gates went
       unrepaired, and scan ports had no delays.
     - medium
     - The flow's shift constraints leave ``scan_en`` free, sign-off's shift mode holds it at 1, and ``shift.sdc`` gives
       the scan ports delays.
     - sign-off timing in shift mode at FF, and ``--early`` in both modes
   * - R8
     - From a south-east clock entry to the farthest reference macro, an RVT tree at SS came to about 355 ps against
       350.
     - medium
     - Entry at the middle of the south edge, LVT clock buffers and gates, clock wires estimated on M5.
     - the insertion and skew report at every corner
   * - R9
     - The preceding PU's write-back cannot arrive before the next record is taken, so a neighbor is missing in three of
       four 16 x 16 PUs.
     - medium
     - The list is defined as an estimate from motion written back before the record, and the result carries the
       predictor's vector as well as its index.
     - model against RTL with the bench's write-back timing, and ``writeback``
   * - R10
     - A winner-dependent window origin put quarter-stage reads off the tile grid, so the quarter stage ran at half rate.
     - medium
     - The origin is fixed for both stages. The winner sets only phases and integer steps, and the first quarter read is
       held until the winner is known.
     - ``pu16_cycles`` from ``workload``
   * - R11
     - Lanes at -1/2 and +1/2 vertical together need nine rows, so five two-row reads, not four.
     - low
     - Five reads a stage, 172 cycles for 16 x 16.
     - ``pu16_cycles``
   * - R12
     - At 128 samples wide, B0 of a row's first CTU read a line column that still held the row two above.
     - low
     - At the first CTU of a row every buffer not yet copied is copied first.
     - ``widths`` at 64, 128 and 200
   * - R13
     - The macro views are typical-only, so sign-off requires a 10% derate on them.
     - low
     - 10% derate on the macros; figures that rest on them are marked as estimates.
     - sign-off ``sdc`` check
   * - R14
     - 11,500 scan flops alone take about 4,200 um2, so the first area estimate was too small.
     - low
     - Regions are placed as fractions of an outline sized from the first synthesis.
     - cell count and area of the first synthesis in ``runs/``
   * - R15
     - The control port must carry lambda, but lambda was derived from QP.
     - low
     - Lambda is a bank register, and QP is held in the bank and returned with each result.
     - ``slice`` (lambda write checked through costs)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - PU B, right of PU A, is taken while A's motion is pending, so B's predictor 0 is the above vector. If mode
       decision coded the result's index without deriving the list again, the decoder would use A's final vector and
       reconstruct a different motion.
     - high
     - The result's predictor vector and index are estimates, and mode decision must derive the list from final motion
       and recompute the index and difference before coding.
     - interface document (Result link); ``writeback`` checks the estimate
   * - S2
     - With no last-write-back mark, a buffer of a partial bottom-row CTU (48 of 64 blocks) or of an all-intra CTU was
       never recycled, and the encoder stopped.
     - high
     - A ``ctu_last`` flag in the write-back record, sent once for every CTU. Recycling waits for it.
     - ``widths`` (partial CTUs at the right edge of a picture 200 samples wide, intra write-backs), and
       ``empty_ctu`` (an all-intra CTU at a row start, and a CTU mid-row whose only write-back is its ``ctu_last``
       record)
   * - S3
     - At a row start, the row's last CTU was copied into the line while its bottom write-backs were still pending, and
       the late write-backs never reached the line.
     - high
     - At a row start the sequencer waits for ``ctu_last`` of both buffered CTUs and copies both bottom rows before the
       first predictor read.
     - ``widths``, in which every CTU's write-backs follow its results, so row starts wait for them
   * - S4
     - The first PU of a CTU could read collocated motion of the next CTU before it was filled, and so use the previous
       CTU's motion.
     - medium
     - A filled flag for each collocated slot, and the presence check includes the next slot when C0 lies there.
     - ``writeback`` (C0 in the next CTU) and ``stalls`` (random gaps on the collocated fill)
   * - S5
     - Neighbors in the previous slice were used, with their reference indices read under the new slice's distances.
     - medium
     - Each bank holds the slice's first CTU, and neighbors in CTUs before it are unavailable.
     - ``writeback`` and ``slice``
   * - S6
     - A registered ``result_ready`` is seen a cycle late, so one result was transferred twice.
     - high
     - ``result_ready`` drives the next state of the result register directly, the one exception to registering every
       port at the pin. About 436 ps remain for that logic after the 380 ps budget and 25 ps uncertainty.
     - ``stalls`` with random ``result_ready``; port timing at sign-off

Release 1.1 review: the control port at any clock ratio
-------------------------------------------------------

The planned fix was reviewed before the patch, from the specification, the interface's Control port, Registers and
Resets sections, and a short note of the fix with its state diagram: ``request`` no longer cleared by the control reset
and dropped only while the front end sees the core's reset (a new two-flop synchronizer, ``u_core_reset_seen``), an
``abandoned`` flag that keeps the completion of an access cut by a control reset from being acknowledged, and ``ID`` at
0x464D4502. The review worked through a control reset at each cycle of a read and of a write, a core reset at each cycle
of an access, both resets together, a request in the first cycle after each reset, each at core to control period ratios
of 1:4.75, 1:1 and 5:1, with metastable samples resolving either way and resets of minimum width. It found the four
faults below, then worked every remaining case through without a fifth. The bench runs are those of the ECO copy,
``+test=control_port`` at each clock pair (core period / control period, in ns).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A core reset of about one control cycle in mid-access, at 1:4.75 or 1:1. The core leaves reset and takes the
       still-high request again before the front end, which sees the core's reset two to three control cycles late,
       drops it. The core then finishes a handshake that the front end no longer follows, and its late acknowledge
       completes the next access: a write carried out twice after the reset, a read returning another access's data.
     - high
     - ``rst_core_n`` is held asserted for at least four ``clk_ctl`` cycles with ``clk_ctl`` running (*Tekapo-FME
       interface*, Resets), so the front end drops its request while the core is still held in reset. A reset
       handshake that holds the core's port in reset until the front end answers would lift the rule; it needs five more
       flops than the spare clusters beside the port hold, and the rule is the usual minimum reset width.
     - ``control_port`` at all four pairs: core resets of four control cycles (the minimum) and longer, at every cycle
       of an access
   * - E2
     - Power-up with ``rst_core_n`` released within a control cycle, or with ``clk_ctl`` starting after it: the front
       end never sees the core's reset, ``request`` stays unknown, and in silicon a power-up value of 1 makes the core
       carry out a write from the unreset access registers.
     - high
     - At power-up both pins are held asserted together, with both clocks running, for at least four cycles of the
       slower clock (*Tekapo-FME interface*, Resets).
     - the four-state reset simulation of the ECO copy (both resets held for six control cycles: every output known);
       every bench run starts so
   * - E3
     - A control reset asserted in the setup window of the edge that forwards an access. In the note, the access
       registers loaded on the forward term that included the asynchronously asserted reset, so they could resolve to a
       mix of the old and new address and data while ``request`` resolved to 1: a corrupted write that nobody asked for.
     - high
     - The access registers load on ``forward`` without the reset; only ``start`` (the request's rise and the clearing of
       ``abandoned``) takes ``reset_ctl``. At that edge ``request`` may resolve either way, and either value starts a
       consistent handshake on whole access registers.
     - ``control_port``: a control reset at every cycle of a read and of a write (the simulator resolves each edge one
       way; the fix is in the structure)
   * - E4
     - The host keeps ``ctl_req`` high through a control reset: the interrupted access finishes unacknowledged, and the
       held request is then taken as a new one, so a read of an RC register or a write of a sticky ``STATUS`` bit takes
       effect twice.
     - medium
     - The host is reset with the front end: ``ctl_req`` is 0 while ``rst_ctl_n`` is asserted, and a request that is 1
       after the reset rises is a new access (*Tekapo-FME interface*, Resets).
     - ``control_port``: the host drops ``ctl_req`` in each reset and raises the next access in the first cycle after it

The review's smaller points are in the interface too: ``ctl_rdata`` is defined only while ``ctl_ack`` is 1, an access
acknowledged around a core reset may have been carried out before it and cleared by it, and the access times are given
at any ratio. ``ctl_ack`` stays the one output that is not a register's (the acknowledge gated by the control reset), as
in 1.0.

Eight-lane derivative review
----------------------------

The plan's Eight-lane derivative section was reviewed from the specification and the derivative's limits alone. The
review worked through cell and macro area against the new outline, pin counts per edge with the scan ports, the 256-bit
reference read fanning out to the lanes and row filters, launch and capture at the macro edges around the keep-out,
the clock tree against the insertion and skew targets, hold at the macros' M4 pins, the static drop at an estimate of the
eight-lane workload's power, the scan chains, and the cycle budget with the 4K60 throughput. Every other case worked
out: utilization 53.0% at an aspect of 1.30, every pin group within its edge at 4.4 to 15.7 M4 or M5 tracks a pin, no
scan port to add (34 chains needed, 36 present), a reference read wire of at most 145 um to a row filter, 24 of the
4,704 lane flops within 12 um of the keep-out, insertion estimated at 292 to 304 ps, a drop estimated at 1.20% to 1.45%,
and 172 cycles against 176. The faults are below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan counted 17 macro clock pins, but the collocated register file has a write clock and a read clock, so 18
       pins are on ``clk_core``. A second pin left off the balancing step would add its offset to the file's
       write-to-read timing unseen. The file in the north-east corner, about 326 um from the clock pin, is also the
       farthest sink, not the north-west reference macro (318 um).
     - medium
     - The plan counts 18 pins and names the farthest sink. The flow already takes every macro clock pin off the net
       and hangs each macro's pins on one buffer, and the clock figures read every pin.
     - ``make lanes8-own-checks`` (clock figures over all 18 pins; the per-macro report's sessions list both pins of
       the file), run r16
   * - L2
     - The plan's sink count of the clock tree put the 124 control-clock sinks on ``clk_core``.
     - low
     - Counts are given for each clock: 16,324 on ``clk_core`` and 124 on ``clk_ctl``.
     - the floorplan and scan check (one clock a chain) and the stitch report, run r15
   * - L3
     - The budget's steps with the measured turnaround of 5 add to 169 cycles, but the bench measures 167, so the
       bench might count from the first reference read rather than from the start.
     - low
     - No change to the count: the bench reads ``PU_CYCLES_MAX``, which counts from the start of processing (*Tekapo-FME
       interface*, Registers), and the steps are bounds that the RTL's half stage beats by two cycles. The plan says so,
       and that 167 is the 16 x 16 figure.
     - ``lanes8/workload`` and ``lanes8/sizes`` runs of the derivative's bench
   * - L4
     - The aspect of 1.3 is applied to the core (the die is 1.294), while the keep-out is placed at 40% and 55% of the
       die.
     - low
     - No change. The derivative keeps 1.0's rule, under which the core is 1.3 times as wide as tall inside 1.0's
       margin and the keep-out is centred on the die, as the floorplan check measures both for each configuration.
     - the floorplan and scan check (aspect of the core, keep-out centred on the die)
   * - L5
     - All 168 spare flops hang on ``clk_core``, though the release 1.1 ECO needed control-clock registers, and the plan
       counted seven flops off the chains without the spares.
     - low
     - The plan counts the spare flops off the chains too. No ``clk_ctl`` spares are added: an ECO moves a spare flop to
       a ``clk_ctl`` leaf net, as release 1.1 did with three.
     - the floorplan and scan check (every scan flop on a chain; spare clusters complete)
