Tekapo-FME release notes
========================

Release 1.0 (draft)
-------------------

Release 1.0 hands over Tekapo-FME, the fractional motion estimation refinement unit of the 4K60 HEVC encoder, as one
hard block, ``tekapo_fme``, in ASAP7 at 1.188 GHz with four interpolation lanes and 17 SRAM macros. The RTL is frozen
at commit ``f252b44``. The figures below are those of the whole sign-off run r08, whose layout, with the second power
grid and the spare-cell clusters, equals r07's byte for byte. The release commit and the release run are named in the README.
The block is not signed off, and what is still open is listed below.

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

Figures
~~~~~~~

Each figure names its run. Figures that rest on the macros' typical-only views are estimates (marked e).

===========================================  =========================  ================================  =============
Figure                                       Specification              Measured                          Run
===========================================  =========================  ================================  =============
setup and hold with OCV, both modes          no negative slack          setup +25.6 ps (func, SS),        r07
                                                                        hold +6.4 ps (FF)
clock insertion delay, ``clk_core``          at most 350 ps             261.3 ps at SS, 164.2 ps at FF    r07
skew over flops and SRAM clock pins          at most 80 ps              59.5 ps at SS, 36.0 ps at FF e    r07
worst hold slack at a macro input            no negative slack          21.0 ps e                         r07
static IR drop                               at most 2% per rail        1.26% VDD, 1.24% VSS e            r07
power on the workload, TT                    none                       155.2 mW e                        r07
die area                                     48,000 to 48,400 um2       48,334 um2 (250.02 x 193.32 um)   r07
DRC and LVS                                  no class of error beyond   pass, 3 of 3 and 7 of 7 items     r07
                                             a stock block's
half-to-quarter turnaround                   at most 8 cycles           5 cycles at every PU size         r08 (bench)
16 x 16 PU with four lanes                   at most 304 cycles         295 cycles, RTL and final netlist r08 (bench)
SLVT share of cells                          at most 32%                23.9%                             r08 (own)
hold buffers                                 under 10% of cell area     2.5%                              r08 (own)
===========================================  =========================  ================================  =============

The r07 figures were measured on the same layout as r08.

Known limitations
~~~~~~~~~~~~~~~~~

- The block is not signed off. Every miss stands in the pending list with its figure and cause.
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
- DRC is judged on a sample of windows, 104 of the die's 520 in r07, and the 73,555 markers in 15 rules that stock
  blocks break too are not judged. The kit has no antenna rules and no LVS deck, so LVS traces the GDS's metal to the
  cells' pins and extracts no device. The macros are black boxes in both.

Open items
~~~~~~~~~~

- Four of the 50 mutants of the latest draw survive while both bars pass, which is the pending list's one row. Bit 62
  of the collocated word is proved equal to the design at the outputs. For the half-stage predictor index bit and the
  vertical-filter valid held high in lanes 2 and 3, analysis finds no input sequence that reaches the outputs, and the
  equivalence proofs ended undecided after 900 s each. The collocated buffer's first write after a core reset, a
  survivor of r05, is now caught by the core reset run.
- The release run itself, ``make signoff`` and the release bars on a clean checkout of the release commit, is named in
  the README once it has been made.
