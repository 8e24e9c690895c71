# Tekapo-FME

Tekapo-FME is the fractional motion estimation refinement unit of a 4K60 HEVC encoder. For each prediction unit it
interpolates the reference window at the eight half-sample and then the eight quarter-sample positions around the
integer vector, scores each with 4x4 Hadamard SATD plus the lambda-weighted rate of its motion vector difference
against a two-entry AMVP predictor list, and returns the refined quarter-sample vector to mode decision. It is one flat
block, `tekapo_fme`, in ASAP7 at 1.188 GHz, with 17 SRAM macros and four interpolation lanes.

![Routed layout with macro outlines](doc/images/routed.png)

## Status

Release 1.0 is commit `511269f` (RTL `f252b44`), signed off. On one clean checkout of it with an empty build folder,
`make signoff` (run r10) rebuilt the layout and every hand-off view and printed `SIGNOFF PASS tekapo_fme: 30 passed;
not applicable: frozen, antenna, levels, faults`, then passed the project's own checks; the release bars,
`signoff run signoff/tekapo_fme.toml --release` (run r11), printed the same verdict on the same build. The record of
both, with the verdict lines, the time each took and the size and sha256 of every view, is
`runs/r10_release.rst`. One row of the project's own stays in `signoff/pending`, outside the sign-off items: three
surviving mutants that four attempts have neither killed nor proved equivalent.

## Targets

Figures come from the release run r10, `make signoff` on a clean checkout of the release commit `511269f` (RTL
`f252b44`), unless the run column names another; `runs/` holds the record of each run. Figures that rest on the SRAM
views, which are typical-only, are estimates (e).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold at SS with OCV, hold at FF | no negative slack, both modes | setup +25.6 ps (func, SS), hold +6.4 ps (FF) | r10 |
| Static IR drop | at most 2% per rail | 1.26% VDD, 1.24% VSS (e) | r10 |
| SLVT share of cells | at most 32% | 23.9% | r10 (own report) |
| Clock insertion delay, `clk_core` | at most 350 ps | 261.3 ps at SS, 164.2 ps at FF | r10 (macro report) |
| Skew across flops and SRAM clock pins | at most 80 ps | 59.5 ps at SS, 36.0 ps at FF (e) | r10 (macro report) |
| Hold buffers | under 10% of cell area | 2.5% | r10 (own report) |
| Half-to-quarter turnaround | at most 8 cycles | 5 cycles at every PU size | r10 (bench) |
| 16x16 PU cycles | at most 304 with four lanes | 295 cycles | r10 (bench, RTL and final netlist) |
| Die area | 48,000 to 48,400 um2 | 48,334 um2 (250.0 x 193.3 um) | r10 |
| Power on the workload, TT | none | 155.2 mW (e) | r10 |
| Placed WNS of the trial netlist, func, SS | no worse than -42 ps | -69.9 ps at placement; +25.6 ps routed | r04, r10 |

## Closed and open

Closed: the specification, interface and review table; the reference model and generated vectors; the RTL of every
unit; the self-checking testbench (eleven runs, with directed runs for the rate rounding and a CTU with no inter
write-back); mutants, coverage and the proof of the collocated-word survivor; constraints for both modes; the flow from
synthesis to GDS with scan, a fixed outline, the power grid sized from the drop split by level
(`runs/r06_power_grid.rst`), 136 spare-cell clusters, clock tree, routing and the ECO round with its macro-input hold
margin; the hand-off views with the committed LEF and Liberty, the per-macro clock report (`doc/macro_clock.rst`,
generated in r10), the pin map and the integration notes; the figures of record (`runs/signoff.csv`, r09); the whole
run and the release bars (r10, r11); CI (`.ci/run`, 9 min 41 s in a fresh clone of commit `712dde7`); the project's own
checks (floorplan, outline and scan, equivalence, scan shift, four-state reset, clock and cell figures, the per-macro
report, the view manifest, the pin map), each seen to fail on a broken input.

Open:

- Three mutants of the latest draw survive while both bars pass (`signoff/pending`, a row of the project's own that
  the sign-off command does not judge): the half-stage predictor index bit (2) and the vertical-filter valid held high
  in lanes 2 and 3 (98, 107). Four attempts missed them: directed bench runs, which analysis shows cannot reach the
  outputs; an equivalence proof from reset with registers chosen after reset and one with both designs powered up
  alike, both undecided when their 15 min budgets ran out; and the second of these with three hours each
  (`make mutant-proofs-long`), which ended without an answer after 1 h 24 min (the half-stage bit) and 1 h 52 min
  (the lanes), the equivalence tool finding no relation between the registers. A fourth survivor, bit 62 of the
  collocated word (24), is proved equal to the design at the outputs (`make mutant-proofs`).

Weaknesses: the eleven bench runs take 15 s on an idle machine and up to 60 s on a loaded one, against the 40 s asked;
the control port's reset safety needs the control period above four core periods; four lanes give about two passes
over each 4K60 picture, not the three that eight lanes would give (`doc/integration.rst`); the SRAM views are
typical-only, so every figure at a macro pin is an estimate. What the sign-off command left out, as its notes say in
r10 and r11: the `rtl` check compares with `scan_en` = 0 and rests 1,431 of 43,718 compare points on 20,000 random
cycles rather than a proof; DRC ran on 104 of the die's 520 windows, and 73,555 markers in 15 rules that stock blocks
break too are not judged; the kit has no LVS deck, so LVS traced metal to the cells' pins and extracted no device; the
macros are black boxes in DRC and LVS; the `faults` check had nothing to judge, since no planted fault is listed.

## Tools

The sign-off command `signoff` (configured in `signoff/tekapo_fme.toml`, with the locked limits in
`signoff/tekapo_fme.limits.toml`) is the project's sign-off, and the project needs it installed. The synthesis,
layout, simulation and equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`. The flow also uses OpenROAD (extraction for the hand-off views and the drop split), Verilator,
KLayout and Python 3.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

| Target | Builds |
|---|---|
| `make synth` | the synthesized netlist in `build/synth` |
| `make place` | the placed database, with scan chains stitched and spare cells added |
| `make gds` | the routed database, DEF, netlist and GDS in `build/layout` |
| `make views` | the hand-off views in `build/views`: routed database and DEF, GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC of both modes |
| `make signoff` | everything from a clean checkout, the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make macro-clock-report` | `doc/macro_clock.rst`, the per-macro clock arrival and slack report |
| `make pin-map` | the pin map by edge, layer and order and the supply pins, from the built LEF |
| `make mutant-proofs`, `make mutant-proofs-long` | the proof of the collocated-word survivor; the three-hour proofs of the three undecided survivors |
| `make ir-split` | the static drop at the worst places split by grid level, from a sign-off run |
| `make ci-flow` | placement, placed timing, the floorplan and scan check and the early sign-off check |
| `python3 model/generate.py` | the test vectors in `tests/cases` from the reference model |

To rebuild every hand-off view from a clean checkout, make `build/` a link to an empty folder outside the checkout
and run `make views`. The committed LEF and Liberty under `views/` must equal what it builds, which each whole
sign-off run checks.

## Documents

- `doc/plan.rst`: the design, pipeline, arithmetic, memories, floorplan, power grid, spare cells and clocking.
- `doc/interface.rst`: ports, records, registers and the outcome where requests meet.
- `doc/integration.rst`: what the chip level provides and can rely on.
- `doc/macro_clock.rst`: clock arrival and slack at each macro (generated).
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `doc/release_notes.rst`: what release 1.0 holds and its known limitations.
- `runs/index.rst`: the table of runs, with a record of each run that decided something.
