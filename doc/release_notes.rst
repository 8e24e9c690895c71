Tekapo-FME release notes
========================

Releases 1.2 and 2.1
--------------------

Releases 1.2 (``tekapo_fme_eco2``) and 2.1 (``tekapo_fme_lanes8_eco1``) repair two faults in the CTU bookkeeping of
releases 1.1 and 2.0, each by a metal-only functional ECO of its routed database. Both are commit ``22531ab``, signed
off by two release runs, each on its own clean checkout of it under ``--release`` (README, Sign-off): ``make
signoff-lanes8-eco1`` (run r25) printed ``SIGNOFF PASS tekapo_fme_lanes8_eco1: 32 passed; not applicable: antenna,
levels``, and ``make signoff-eco2`` (run r26) printed ``SIGNOFF PASS tekapo_fme_eco2: 32 passed; not applicable:
antenna, levels``; each then passed its own checks and view sums.

What changed
~~~~~~~~~~~~

- A PU record's bit 60, ``pic``, marks the first record of a picture, and the block counts a new CTU at it (*Tekapo-FME
  interface*, Prediction unit record; *Tekapo-FME plan*, Buffer use). Before, a CTU was counted only where a record's
  CTU position changed, so consecutive pictures of one CTU (``PICTURE_WIDTH`` 64) were merged: later pictures were
  scored against the first one's source and collocated motion, and the fills stopped after two CTUs. The search engine
  must set ``pic`` (*Tekapo-FME integration notes*, Partners); a stream without it behaves as on 1.1 and 2.0.
- A write-back of the CTU whose first PU record is being taken, at the same edge as that record or at the edge after
  it, is held until the CTU's switch is done, as one that comes later already was (*Tekapo-FME interface*, Motion
  write-back). Before, it was dropped with ``STATUS`` bit 2, and a dropped ``ctu_last`` left the switch two CTUs later
  waiting for ever. It is held too where a buffer still holds an earlier CTU at the same position, complete, as in
  pictures of one or two CTUs.
- A write-back that no buffer takes waits up to two cycles after a PU record's transfer before it is dropped, so
  ``motion_ready`` stays low that much longer in that case.

``ID`` reads 0x464D4502, as on 1.1 and 2.0; the repair adds no register that software reads. The RTL stays frozen, and
release 1.1's patches too: the repair is one more patch, ``eco2/rtl.patch``, applied after them to a copy in
``build/eco2`` and, after ``lanes8/rtl.patch``, to one in ``build/lanes8_eco1``; its bench tests are in
``eco2/bench.patch`` (*Runs*, r22). Releases 1.1 and 2.0 stay exactly buildable, and ``make`` rebuilds each final DEF
with the md5 sum of its release record before the repair's ECO starts from it.

The ECOs
~~~~~~~~

.. figure:: images/eco2.png

   Release 1.2's ECO beside the sequencer and the motion store: the spare gates used (red) and the wiring of the 37
   rerouted nets by layer (``make eco2-picture``); the two buffers of the picture-start bit lie further west.

``flow/eco2.tcl`` builds the repair on the 1.1 routed database and ``flow/lanes8_eco1.tcl`` on the derivative's, from
spare gates and rewired cells of each netlist (``flow/spare_eco.tcl`` holds their shared procedures). No cell is added,
removed, moved or resized; the picture-start register is a spare flop that already hangs on the ``clk_core`` tree, so
the clock tree is unchanged too, which ``[frozen]`` checks against the start DEF.

===================================  ==============================================================================
Spare cluster (1.2)                  Gates used, and what they carry
===================================  ==============================================================================
``spare_8_0``, ``spare_8_5``         buffer_0 of each: ``pu_data[60]`` from the west pin towards the sequencer
``spare_5_10`` (185.0, 96.4 um)      flop: ``pic_q``; nand and inverter_0: the CTU compare gated by ``~pic_q``
``spare_4_10`` (185.1, 79.1 um)      nand, inverter_0 and nor: ``record_taken | ctu_switch_strobe`` and its
                                     complement with ``SWITCH_RECYCLE``
``spare_5_11`` (202.4, 96.1 um)      mux (AO22): the buffers that hold the record's position and wait for their
                                     ``ctu_last``; nor and inverter_0: the wait of a held record; nand: the switch's
                                     compare
``spare_4_11`` (202.5, 79.7 um)      inverter_0: held; nand: held without that wait, for the intake; mux (AO22): the
                                     record's wait
``spare_6_11`` (202.7, 113.4 um)     nand: ``record_taken | ctu_switch_strobe`` or the switch's compare
===================================  ==============================================================================

On 2.1 the same function takes 17 gates of clusters ``spare_4_14``, ``spare_4_15``, ``spare_5_14``, ``spare_5_15``
and the buffers of ``spare_9_0`` and ``spare_9_7``; there the held signal is built case by case on the two matches,
which arrive late, and the enable of buffer 1's fresh bits, which the derivative's netlist builds from the matches
alone, reads the new held signal (*Runs*, r22). Release 1.2 uses 29 spare gates in all, with 1.1's 13 (3.30 um2;
119.6 um2 stay free, 0.96% of the cell area, every row within 12.3 um of a cluster with a free gate), and 2.1 uses 17
(1.68 um2; 0.95% free). The new flop is on no scan chain, as 1.1's three are.

The repaired RTL is synthesized like 1.0 and like the derivative, as release 1.1's was, but its lane filters still
come out otherwise, and the sign-off command's equiv check could not decide them within its budget (r22). That check
therefore reads a netlist composed of the start layout's synthesis with the next-state logic of the sequencer's and
the motion store's registers from the repair's synthesis (``scripts/compose_synth.py``), and its ``rtl`` check proves
the layout against the repaired RTL itself.

Figures of releases 1.2 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1.2's figures come from its whole run r23 and its own checks on the same build (commit ``02ce1bc``), 1.1's from r12
and r14. Estimates are marked e.

===========================================  =========================  ====================  ====================
Figure                                       Specification              1.1 (r12, r14)        1.2 (r23)
===========================================  =========================  ====================  ====================
setup, func, SS / TT / FF                    no negative slack          +23.6 / +143.3 /      +24.2 / +144.7 /
                                                                        +206.3 ps             +206.3 ps
hold, SS / TT / FF                           no negative slack          +25.0 / +14.8 /       +25.0 / +14.8 /
                                                                        +6.5 ps               +6.5 ps
static IR drop, VDD / VSS                    at most 2% per rail        1.26% / 1.24% e       1.26% / 1.24% e
power on the workload, TT                    none                       155.2 mW e            155.2 mW e
clock insertion at the macros, SS / FF       at most 350 ps             261.3 / 164.2 ps      261.3 / 164.2 ps
skew over flops and SRAM pins, SS / FF       at most 80 ps              59.5 / 36.0 ps e      59.5 / 36.0 ps e
cells added, removed, resized, moved         0 each (metal-only ECO)    0, 0, 0, 0            0, 0, 0, 0
nets rerouted                                none                       35                    37 (beside 1.1's)
16 x 16 PU, four lanes                       at most 304 cycles         295                   295
half-to-quarter turnaround                   at most 8 cycles           5                     5
``rtl`` compare points on random cycles      none                       1,437 of 43,727       1,430 of 43,730
===========================================  =========================  ====================  ====================

The release run r26 (commit ``22531ab``) measured every figure of 1.2 in this table again the same.

2.1's figures come from its release run r25 and its own checks (commit ``22531ab``), which equal r24's, and 2.0's from
r19 and r20: setup at SS / TT / FF +14.8 / +136.0 / +199.9 ps (2.0: +15.1 at SS), hold +21.5 / +13.4 / +6.5 ps, drop
1.27% / 1.44% e, 163.0 mW e, 167 cycles a 16 x 16 PU, turnaround 5, die 54,761 um2, clock insertion at the macros
272.2 / 168.3 ps, 0 cells changed and 37 nets rerouted; ``rtl`` rests 2,183 of 50,396 compare points on random cycles
(2.0: 2,181 of 50,393).

What stays open
~~~~~~~~~~~~~~~

- The new flop is on no scan chain, so scan does not test the picture-start bit or its path into the CTU count.
- The bench tests of the repair run one seed, without stalls, and put a write-back at the record's edge and the edge
  after only; the write-back's motion reaches no result in them, so a record written into the wrong buffer shows only
  as a later switch that waits.
- ``ID`` does not tell 1.2 from 1.1 or 2.1 from 2.0.
- Every limitation of 1.1 and 2.0 below stands.


Release 2.0
-----------

Release 2.0 is the eight-lane derivative, ``tekapo_fme_lanes8``: release 1.1 with eight interpolation lanes, on an
outline, grid and layout of its own, for an encoder that makes three motion search passes over each 4K60 picture.
Release 2.0 is commit ``c168622``, signed off. A release is signed off by two whole runs on clean checkouts of one
commit, ``make signoff`` (1.0 and 1.1) and ``make signoff-lanes8`` (2.0 under the release bars), each started first in
a session (README, Sign-off). On one clean checkout of ``c168622``, ``make signoff-lanes8`` (run r20) printed
``SIGNOFF PASS tekapo_fme_lanes8`` and passed the own checks; on another, ``make signoff`` (run r21) printed ``SIGNOFF
PASS`` for ``tekapo_fme_eco1`` under ``--release`` and for ``tekapo_fme``, with the figures and view sums of their
releases, and passed the own checks of both layouts. The figures below come from the layout that ``make`` builds,
which r20 judged.

.. figure:: images/lanes8_layout.png

   The derivative's routed layout, with the cells coloured by lane and unit over the macro outlines
   (``make lanes8-pictures``, the layout of r17).

What 2.0 holds
~~~~~~~~~~~~~~

==================  =========================================================================================
Part                Contents
==================  =========================================================================================
views               GDS, routed database and DEF, LEF abstract, Liberty at SS and FF, final netlist, SPEF at SS
                    and FF, and the constraints of both modes, built by ``make lanes8-views``; the LEF and
                    Liberty are committed as ``views/tekapo_fme_lanes8*``
per-macro report    *Macro clock arrival and slack* of the derivative, all 18 macro clock pins, from the
                    parasitics of its whole sign-off run (``make lanes8-macro-clock-doc``)
documents           the derivative's sections of *Tekapo-FME plan*, *Tekapo-FME interface* and *Tekapo-FME
                    integration notes*, its review (L1 to L5 in *Design review*), *Runs* r15 onwards, and these
                    notes
sources             ``lanes8/rtl.patch`` (``LANES`` 4 to 8) applied after 1.1's patches, the derivative's bench
                    runs and vectors, its layout settings (``flow/lanes8.mk``) and sign-off configuration
==================  =========================================================================================

How 2.0 differs from 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- ``LANES`` reads 8 (1.1: 4). ``ID`` reads 0x464D4502, as in 1.1: the register map, records, ports, clocks, modes,
  port budgets and reset rules are those of 1.1, and software tells the two apart by ``LANES``.
- The outline is 266.17 x 205.74 um (54,761 um2), against 1.1's 250.02 x 193.32 um (48,334 um2). It follows 1.0's
  rule: the derivative's first synthesis (99,839 cells, r15) at 53% of a core 1.3 times as wide as tall, with 1.0's
  margin of 2.16 um. The pins keep their edges and layers at new spans, and the VDD and VSS pins are 24 M9 straps each
  (1.1: 23).
- The M7 and M9 straps start 4 um further east (``PDN_VERTICAL_OFFSET`` 6.0 um against 2.0 um), so that a strap pair of
  both layers stands over the collocated register file in the north-east corner. With 1.1's offset the drop there read
  2.50% on VDD (r16); with the new one 1.27% (r17).
- Detailed placement repairs setup before the clock tree (``PLACE_SETUP_REPAIR``), which 1.0's flow does not: the row
  filters' history registers drive up to three lanes each, and the placer left that fanout on its smallest cells, 72 ps
  outside the 5% rule for placed timing. With the repair placed timing at SS is +10.0 ps.
- The control port's ``abandoned`` register and the second stage of its core-reset synchronizer are ordinary
  registers in the RTL and sit on the ``clk_ctl`` scan chain, so scan tests them; in 1.1 they are spare flops that the
  ECO took, on no chain. The chains are 35 of 461 flops on ``clk_core`` and one of 120 on ``clk_ctl``; no scan port is
  added.
- There are 168 spare clusters (1.00% of the cell area), each with the gates of 1.0's.

Figures
~~~~~~~

Each figure names its run; r17 is the sign-off command on the layout that ``make`` builds, with every check but
``rtl``, ``coverage``, ``mutants`` and ``faults``; r19 is a whole run on the same layout under the release bars,
and r20 the release run on the release commit, each with the same figures as r17's column (*Runs*). Figures that rest on the macros' typical-only views are estimates (marked e).

===========================================  =========================  ====================  ====================
Figure                                       Specification              1.1 (r12)             2.0 (r17)
===========================================  =========================  ====================  ====================
setup, func, SS                              no negative slack          +23.6 ps              +15.1 ps
hold, FF                                     no negative slack          +6.5 ps               +6.5 ps
placed setup at SS, before the tree          within 5% of the period    n/a                   +10.0 ps
                                             (-42.1 ps)
clock insertion, ``clk_core``, SS / FF       at most 350 ps             261.3 / 164.2 ps      272.2 / 168.3 ps
skew over flops and SRAM pins, SS / FF       at most 80 ps              59.5 / 36.0 ps e      58.9 / 31.1 ps e
static IR drop, VDD / VSS                    at most 2% per rail        1.26% / 1.24% e       1.27% / 1.44% e
power on the workload, TT                    none                       155.2 mW e            163.0 mW e
die area                                     1.1: 48,000 to 48,400;     48,334 um2            54,761 um2
                                             2.0: 54,400 to 54,800 um2
cells placed and routed                      none                       n/a                   114,599
16 x 16 PU                                   at most 304 (four lanes),  295                   167
                                             176 (eight lanes) cycles
half-to-quarter turnaround                   at most 8 cycles           5                     5
SLVT share of cells                          at most 32%                23.9%                 17.1%
hold buffers                                 under 10% of cell area     2.5%                  2.55%
===========================================  =========================  ====================  ====================

The derivative's draw of mutants leaves five survivors while both bars pass (r16, r19 and r20), and each is proved unable
to reach an output (``make mutant-proofs-lanes8``, *Runs*), so none stays on the pending row.

What stays open
~~~~~~~~~~~~~~~

- The limitations of 1.0 that 1.1 kept stand for 2.0 too, except the throughput: eight lanes give 3.66 passes of
  16 x 16 PUs over each 3840 x 2160 picture at 60 pictures a second, and 3.43 at 4096 samples wide.

Release 1.1
-----------

Release 1.1 is commit ``a2aa4d1``, a functional ECO of release 1.0 in metal only, signed off by its release run: on
one clean checkout, ``make signoff`` printed ``SIGNOFF PASS tekapo_fme: 30 passed; not applicable: frozen, antenna,
levels, faults`` (run r13) and, under ``--release``, ``SIGNOFF PASS tekapo_fme_eco1: 32 passed; not applicable:
antenna, levels`` (run r14), and the own checks of both layouts passed (*Runs*, r13 and r14). It lifts the one restriction of 1.0 that a chip could
not live with: the control port is now correct for ``clk_core`` at any frequency from 50 MHz to 1.188 GHz and
``clk_ctl`` at any frequency from 25 MHz to 250 MHz, in any ratio and phase, so the core clock may run from the
reference clock until the PLL locks, or slow down for a lower resolution, while the control bus stays at 250 MHz.
``ID`` reads 0x464D4502, so that software can tell 1.1 from 1.0 (0x464D4501). Release 1.0 stays exactly buildable:
its RTL, scripts and sign-off configuration are unchanged, and ``make`` rebuilds its final DEF with the md5 sum of its
release record before the ECO starts from it.

What changed and why
~~~~~~~~~~~~~~~~~~~~

In 1.0 a control reset cleared the front end's request while the core might already have taken it. The core then
finished that access and raised its acknowledge late, and with a slow core clock or a fast control clock the late
acknowledge could complete the next access before the core had carried it out. In 1.1 (*Tekapo-FME interface*,
Control port and Resets; *Design review*, release 1.1):

- the control reset no longer cuts the handshake short: the access in flight finishes in the core and is not
  acknowledged (a new ``abandoned`` register), and no new access starts during the reset;
- the front end drops its request only while it sees the core's reset, through a new two-flop synchronizer of the
  core reset on ``clk_ctl`` (``u_core_reset_seen``);
- ``ID`` reads 0x464D4502.

The RTL stays frozen; the change is a patch (``eco/rtl.patch``) applied to a copy in ``build/eco``, with the bench's
new runs (``eco/bench.patch``). A review of the fix before the patch found four faults (E1 to E4), each fixed and
covered by a bench run; two of the fixes are rules for the chip: ``rst_core_n`` is held for at least four ``clk_ctl``
cycles with ``clk_ctl`` running, and the control bus master keeps ``ctl_req`` at 0 while ``rst_ctl_n`` is asserted
(*Tekapo-FME integration notes*, Resets).

The ECO
~~~~~~~

.. figure:: images/eco1.png

   The ECO around the control port and the register file: the 13 spare gates used (red) and the wiring of the 35
   rerouted nets by layer (``make eco-picture``).

``flow/eco1.tcl`` builds the patched function on the 1.0 routed database from spare gates and 1.0 nets, moves three
spare flops from the ``clk_core`` tree to ``clk_ctl`` leaves beside the port, and reroutes the touched nets. No cell is
added, removed, moved or resized, and fill and taps stay as they were; the sign-off command's ``[frozen]`` check
compares the ECO's layout with the 1.0 final DEF and passes (r12).

================================  ==============================================================================
Spare cluster                     Gates used, and what they carry
================================  ==============================================================================
``spare_1_13`` (239.7, 27.8 um)   flop: first stage of ``u_core_reset_seen`` (now on ``clknet_leaf_8_clk_ctl``);
                                  inverter_0: between the stages; nand: ``abandoned``'s next state; mux (AO22):
                                  ``complete & ~abandoned`` into the acknowledge
``spare_1_12`` (226.1, 28.1 um)   flop: second stage of ``u_core_reset_seen`` (``clknet_leaf_0_clk_ctl``); nand and
                                  inverter_0: ``start = forward & ~reset_ctl``; mux (AO22): ``~abandoned | forward``
``spare_0_12`` (226.2, 10.5 um)   flop: ``abandoned`` (``clknet_leaf_1_clk_ctl``)
``spare_3_13`` (239.7, 61.8 um)   nor and inverter_0: ``access_strobe & (access_address == 0x00)``; nand: read data
                                  bit 1 set there
``spare_3_12`` (221.9, 61.8 um)   nor: read data bit 0 cleared there
================================  ==============================================================================

Thirteen gates of five clusters are used (1.75 um2); 121.2 um2 of spares stay free, 0.97% of the cell area, with every
row within 12.3 um of a cluster that has a free gate (own floorplan and spare check, r12). The router rewired 35 nets,
the 22 of 1.0 that the patch touched and the 13 that it created, and moved no other wire (``make eco-route-diff``).
Their new wiring uses M1 to M7 and the vias between them (M5 on 15 nets, M6 on 6, M7 on 2); M8 and M9, the supply
mesh, are untouched, which ``[frozen]`` checks. The three flops are not on a scan chain: scan does not test
``u_core_reset_seen`` or ``abandoned``, nor their paths into ``request`` and ``acknowledge``, nor the ID select; the
36 chains and their 14,031 flops are those of 1.0, and the scan shift check passes through them on the ECO's netlist.

The patched RTL is synthesized with the 1.0 synthesis's choices, so that its operators are built as in the netlist
that the ECO patches (*Tools*, in ``tools/README.rst``); that synthesis is the ECO's ``files.synth``, and the sign-off
equivalence check proves the ECO's final netlist against it.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The ECO's figures come from run r12, the sign-off command on the ECO's layout at commit ``7a4e9a1`` (every check but
``rtl``, the figures of record written to ``runs/signoff.csv``) and the own checks on the same build; the release run
r14 (commit ``a2aa4d1``) measured each of them again the same, and its ``rtl`` check passed in 9,418 s with 1,437 of
43,727 compare points resting on random cycles. 1.0's figures come from its release run r10 (commit ``511269f``), which
r13 repeated. Estimates are marked e.

===========================================  =========================  ====================  ====================
Figure                                       Specification              1.0 (r10)             1.1 (r12)
===========================================  =========================  ====================  ====================
setup, func, SS / TT / FF                    no negative slack          +25.6 / +143.7 /      +23.6 / +143.3 /
                                                                        +206.2 ps             +206.3 ps
hold, SS / TT / FF                           no negative slack          +25.0 / +15.0 /       +25.0 / +14.8 /
                                                                        +6.4 ps               +6.5 ps
clock insertion, ``clk_core``, SS / FF       at most 350 ps             261.3 / 164.2 ps      261.3 / 164.2 ps
skew over flops and SRAM pins, SS / FF       at most 80 ps              59.5 / 36.0 ps e      59.5 / 36.0 ps e
worst hold slack at a macro input            no negative slack          21.0 ps e             21.0 ps e
static IR drop, VDD                          at most 2% per rail        1.26% e               1.26% e
power on the workload, TT                    none                       155.2 mW e            155.2 mW e
die area                                     48,000 to 48,400 um2       48,334 um2            48,334 um2
cells added, removed, resized, moved         0 each (metal-only ECO)    n/a                   0, 0, 0, 0
nets rerouted                                none                       n/a                   35
16 x 16 PU, four lanes                       at most 304 cycles         295                   295
half-to-quarter turnaround                   at most 8 cycles           5                     5
bench runs together                          under 40 s                 15 s idle             26.3 s under load
===========================================  =========================  ====================  ====================

Limitation removed
~~~~~~~~~~~~~~~~~~

Release 1.0 required the core clock to stay fast enough against the control clock, so that ``clk_core`` could not
drop below 1.0 GHz with ``clk_ctl`` at 250 MHz. Release 1.1 removes that rule. The new control-port bench runs, at
0.8417 / 4.0 ns, 4.0 / 4.0 ns with a phase offset, 20.0 / 4.0 ns and 0.8417 / 40.0 ns (core period / control
period), pass on 1.1. With the 1.0 control port planted back into the 1.1 copy (the sign-off command's ``faults``
check), the 4.0 / 4.0 and 20.0 / 4.0 ns runs fail: the acknowledge of an access that a control reset cut short is
taken for the next access's, and an ID read returns the interrupted access's data. The 0.8417 / 4.0 and 0.8417 / 40.0
ns runs pass on 1.0 too, since those pairs lie inside 1.0's own rule.

What stays open
~~~~~~~~~~~~~~~

- The three surviving mutants of 1.0 survive in the ECO copy's draw too. They were open at this release and are now
  proved unable to reach an output (*Release 1.0*, Open items).
- Every limitation of 1.0 below stands, apart from the clock rule that 1.1 removes.


Release 1.0
-----------

Release 1.0 hands over Tekapo-FME, the fractional motion estimation refinement unit of the 4K60 HEVC encoder, as one
hard block, ``tekapo_fme``, in ASAP7 at 1.188 GHz with four interpolation lanes and 17 SRAM macros. Release 1.0 is
commit ``511269f``; its RTL is frozen at commit ``f252b44``. The figures below come from the release run r10, a whole
sign-off run with the project's own checks on a clean checkout of that commit, and the release bars were applied to
the same build in run r11 (*Runs*). Both printed ``SIGNOFF PASS tekapo_fme: 30 passed; not applicable: frozen,
antenna, levels, faults``: release 1.0 is signed off. ``make views`` on a clean checkout of the release commit builds
every hand-off view; their sizes and sha256 sums from r10 stand in the run record (*Runs*, r10 and r11).

Contents
~~~~~~~~

==================  =========================================================================================
Part                Contents
==================  =========================================================================================
views               GDS, routed database and DEF, LEF abstract, Liberty at SS and FF, final netlist, SPEF at SS
                    and FF, and the constraints of the functional and shift modes, built by ``make views``
per-macro report    *Macro clock arrival and slack*, the clock arrival and the setup and hold slack at each
                    macro's pins in both modes, built by ``make macro-clock-report``
documents           *Tekapo-FME plan*, *Tekapo-FME interface*, *Tekapo-FME integration notes*, *Design review*,
                    *Runs* with a record of each run that decided something, and these notes
sources             the RTL, the reference model and its vectors, the self-checking testbench, the constraints of
                    both modes, and the flow from synthesis to GDS with scan, clock tree, routing, the ECO round
                    and the spare cells
sign-off            the sign-off command's configuration, the locked limits and the pending list
own checks          floorplan and scan, outline, equivalence of the final netlist, scan shift of every chain,
                    four-state reset, clock and cell figures, the per-macro report and the mutant proofs, each
                    with a target that shows it failing on a broken input
analyses            the static drop split by grid level (``make ir-split``), the worst setup paths on sign-off's
                    extraction (``make worst-paths``), and pictures of the floorplan, the routed layout and the
                    drop of each rail
==================  =========================================================================================

Commits after ``511269f`` add the pin map (``make pin-map``), the three-hour mutant proofs
(``make mutant-proofs-long``), the per-macro report as r10 wrote it and the records of the release runs. They change
no RTL, constraint, layout script, view or sign-off configuration.

Figures
~~~~~~~

Each figure names its run. Figures that rest on the macros' typical-only views are estimates (marked e).

===========================================  =========================  =================================  =============
Figure                                       Specification              Measured                           Run
===========================================  =========================  =================================  =============
setup and hold with OCV, both modes          no negative slack          setup +25.6 ps (func, SS),         r10
                                                                        hold +6.4 ps (FF) 
clock insertion delay, ``clk_core``          at most 350 ps             261.3 ps at SS, 164.2 ps at FF     r10
skew over flops and SRAM clock pins          at most 80 ps              59.5 ps at SS, 36.0 ps at FF e     r10
worst hold slack at a macro input            no negative slack          21.0 ps e                          r10
static IR drop                               at most 2% per rail        1.26% VDD, 1.24% VSS e             r10
power on the workload, TT                    none                       155.2 mW e                         r10
die area                                     48,000 to 48,400 um2       48,334 um2 (250.02 x 193.32 um)    r10
DRC and LVS                                  no class of error beyond   pass, 3 of 3 and 7 of 7 items      r10
                                             a stock block's 
half-to-quarter turnaround                   at most 8 cycles           5 cycles at every PU size          r10 (bench)
16 x 16 PU with four lanes                   at most 304 cycles         295 cycles, RTL and final netlist  r10 (bench)
SLVT share of cells                          at most 32%                23.9%                              r10 (own)
hold buffers                                 under 10% of cell area     2.5%                               r10 (own)
===========================================  =========================  =================================  =============

Known limitations
~~~~~~~~~~~~~~~~~

- The sign-off command's own notes in r10 and r11 say what it left out: the ``rtl`` check compares with ``scan_en``
  = 0 and rests 1,431 of 43,718 compare points on 20,000 random cycles rather than a proof, and the ``faults`` check
  had nothing to judge, since no planted fault is listed.
- The macros' views are typical-only. Their arcs carry a 10% derate, and every figure that rests on them is an
  estimate, among them each arrival and slack at a macro pin, the clock skew, the power, the drop and the block's
  Liberty views.
- Four lanes give about two passes of 16 x 16 PUs over each 3840 x 2160 picture at 60 pictures a second, not the three
  that eight lanes would give, and slightly fewer than two at 4096 samples wide (*Tekapo-FME integration notes*, Lane
  count and throughput).
- The predictor vector and index in each result are estimates, and mode decision must derive the list again from
  final motion (*Tekapo-FME interface*, Result link).
- DRC is judged on a sample of windows, 104 of the die's 520 in r10, and the 73,555 markers in 15 rules that stock
  blocks break too are not judged. The kit has no antenna rules and no LVS deck, so LVS traces the GDS's metal to the
  cells' pins and extracts no device. The macros are black boxes in both.

Open items
~~~~~~~~~~

- Three of the 50 mutants of the latest draw survive while both bars pass, which is the pending list's one row, a
  row of the project's own that the sign-off command does not judge: the half-stage predictor index bit and the
  vertical-filter valid held high in lanes 2 and 3. Analysis finds no input sequence that carries them to the
  outputs, and four attempts neither killed nor proved them: directed bench runs, two equivalence proofs with 15 min
  budgets, and the coupled proof with three hours each, which ended without an answer after 1 h 24 min and 1 h 52 min,
  the equivalence tool finding no relation between the registers. Bit 62 of the collocated word, a fourth survivor,
  is proved equal to the design at the outputs. None of them changes what the chip level sees.

  A fifth attempt, made with the sources of 2.0, proves all three (``make mutant-proofs-miters``): the half-stage bit
  by a miter of the rate unit against its mutant and a proof of the closed loop of sequencer, predictor, rate unit,
  compare tree and result that the bit is read only while the two agree; each lane's valid by a miter of the lane and
  its mutant under the block's own sequencer, clock gates and row filter, each lane feeding a compare tree of its own,
  whose outputs are proved equal in every cycle. The proofs run in sby on copies of 1.0's RTL, with every register
  powered up as zero in both copies. The pending row is gone. The ECO copy's rate unit, lanes and the modules that the
  miters read are 1.0's, since its patch changes only the control port and the registers.
