Tekapo-FME release notes
========================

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

===========================================  =========================  ================================  =============
Figure                                       Specification              Measured                          Run
===========================================  =========================  ================================  =============
setup and hold with OCV, both modes          no negative slack          setup +25.6 ps (func, SS),        r10
                                                                        hold +6.4 ps (FF)
clock insertion delay, ``clk_core``          at most 350 ps             261.3 ps at SS, 164.2 ps at FF    r10
skew over flops and SRAM clock pins          at most 80 ps              59.5 ps at SS, 36.0 ps at FF e    r10
worst hold slack at a macro input            no negative slack          21.0 ps e                         r10
static IR drop                               at most 2% per rail        1.26% VDD, 1.24% VSS e            r10
power on the workload, TT                    none                       155.2 mW e                        r10
die area                                     48,000 to 48,400 um2       48,334 um2 (250.02 x 193.32 um)   r10
DRC and LVS                                  no class of error beyond   pass, 3 of 3 and 7 of 7 items     r10
                                             a stock block's
half-to-quarter turnaround                   at most 8 cycles           5 cycles at every PU size         r10 (bench)
16 x 16 PU with four lanes                   at most 304 cycles         295 cycles, RTL and final netlist r10 (bench)
SLVT share of cells                          at most 32%                23.9%                             r10 (own)
hold buffers                                 under 10% of cell area     2.5%                              r10 (own)
===========================================  =========================  ================================  =============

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
- In functional mode the control clock period must stay above four core periods, so ``clk_core`` must not run below
  1.0 GHz while ``clk_ctl`` runs at 250 MHz.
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
