# Tekapo-FME

Tekapo-FME is the fractional motion estimation refinement unit of a 4K60 HEVC encoder. For each prediction unit it
interpolates the reference window at the eight half-sample and then the eight quarter-sample positions around the
integer vector, scores each with 4x4 Hadamard SATD plus the lambda-weighted rate of its motion vector difference
against a two-entry AMVP predictor list, and returns the refined quarter-sample vector to mode decision. It is one flat
block, `tekapo_fme`, in ASAP7 at 1.188 GHz, with 17 SRAM macros and four interpolation lanes.

![Routed layout with macro outlines](doc/images/routed.png)

## Status

Not signed off. The RTL is frozen at commit `f252b44`. The layout with the second power grid and the spare cells is
routed and streamed, and the whole sign-off run r08 (commit `0cbf00e`, clean checkout, empty build) passed every check
that had ended when its record was written: 26 checks, with lock, frozen and antenna not applicable. Its `rtl` check
was still running then, so r08 printed no verdict. The `rtl` check of the same netlist, run alone in r07, passed 7 of 7
items after 3 h 49 min. Run r09 (commit `577ec61`, clean checkout, empty build) ran every check but `rtl` with
`--record`: 27 checks passed, and it wrote the figures of record, `runs/signoff.csv`, equal to r08's. The one open row
of `signoff/pending` is four surviving mutants, each with its finding. Release 1.0 has not been made: its run,
`make signoff` and the release bars on a clean checkout, is still to come.

## Targets

Figures come from the whole sign-off run r08 on commit `0cbf00e` (RTL `f252b44`) unless the run column names
another; `runs/` holds the record of each run. Figures that rest on the SRAM views, which are typical-only, are
estimates (e).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold at SS with OCV, hold at FF | no negative slack, both modes | setup +25.6 ps (func, SS), hold +6.4 ps (FF) | r08 |
| Static IR drop | at most 2% per rail | 1.26% VDD, 1.24% VSS (e) | r08 |
| SLVT share of cells | at most 32% | 23.9% | r08 (own report) |
| Clock insertion delay, `clk_core` | at most 350 ps | 261.3 ps at SS, 164.2 ps at FF | r08 (macro report) |
| Skew across flops and SRAM clock pins | at most 80 ps | 59.5 ps at SS, 36.0 ps at FF (e) | r08 (macro report) |
| Hold buffers | under 10% of cell area | 2.5% | r08 (own report) |
| Half-to-quarter turnaround | at most 8 cycles | 5 cycles at every PU size | r08 (bench) |
| 16x16 PU cycles | at most 304 with four lanes | 295 cycles | r08 (bench, RTL and final netlist) |
| Die area | 48,000 to 48,400 um2 | 48,334 um2 (250.0 x 193.3 um) | r08 |
| Power on the workload, TT | none | 155.2 mW (e) | r08 |
| Placed WNS of the trial netlist, func, SS | no worse than -42 ps | -69.9 ps at placement; +25.6 ps routed | r04, r08 |

## Closed and open

Closed: the specification, interface and review table; the reference model and generated vectors; the RTL of every
unit; the self-checking testbench (eleven runs, with directed runs for the rate rounding and a CTU with no inter
write-back); mutants, coverage and the proofs of surviving mutants; constraints for both modes; the flow from synthesis
to GDS with scan, a fixed outline, the power grid sized from the drop split by level (`runs/r06_power_grid.rst`), 136
spare-cell clusters, clock tree, routing and the ECO round with its macro-input hold margin; the hand-off views with
the committed LEF and Liberty, the per-macro clock report (`doc/macro_clock.rst`) and the integration notes; CI
(`make ci`, 14 min in a fresh clone on commit `0cbf00e`); the
project's own checks (floorplan, outline and scan, equivalence, scan shift, four-state reset, clock and cell figures,
the per-macro report), each seen to fail on a broken input.

Open:

- The whole run with every check ended and a verdict: r08's `rtl` check had not ended at the time of writing, and r09
  left `rtl` out.
- Four mutants of the latest draw survive while both bars pass (`signoff/pending`). Bit 62 of the collocated word is
  proved equal to the design at the outputs. The half-stage predictor index bit and the vertical-filter valid held
  high in lanes 2 and 3 missed three attempts: directed bench runs, which analysis shows cannot reach the outputs, and
  two equivalence proofs that ended undecided.
- Release 1.0: the release run, its record with the size and sha256 of every view, and the README and release notes
  that name it.

Weaknesses: the eleven bench runs take 15 s on an idle machine and up to 60 s on a loaded one, against the 40 s asked;
the control port's reset safety needs the control period above four core periods; four lanes give about two passes
over each 4K60 picture, not the three that eight lanes would give (`doc/integration.rst`); the SRAM views are
typical-only, so every figure at a macro pin is an estimate.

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
