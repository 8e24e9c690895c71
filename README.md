# Tekapo-FME

Tekapo-FME is the fractional motion estimation refinement unit of a 4K60 HEVC encoder. For each prediction unit it
interpolates the reference window at the eight half-sample and then the eight quarter-sample positions around the
integer vector, scores each with 4x4 Hadamard SATD plus the lambda-weighted rate of its motion vector difference
against a two-entry AMVP predictor list, and returns the refined quarter-sample vector to mode decision. It is one flat
block, `tekapo_fme`, in ASAP7 at 1.188 GHz, with 17 SRAM macros and four interpolation lanes.

![Routed layout, signal wires on M1 to M7](doc/images/routed.png)

## Status

Not signed off. The RTL is frozen at commit `f252b44`. The design is routed and streamed to GDS, and a whole sign-off
run has been made on it (run r05 in `runs/`). Every open item stands in `signoff/pending` with its figure and cause.

## Targets

Figures come from the sign-off run r05 on commit `17326dd` (RTL `f252b44`) unless the run column names another.
Figures that rest on the SRAM views, which are typical-only, are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold at SS with OCV, hold at FF | no negative slack, both modes | met: slack check 42 of 42 items | r05 |
| SLVT share of cells | at most 32% | 23.0% | r05 (own report) |
| Clock insertion delay, `clk_core` | at most 350 ps | 176.7 ps at SS, 103.4 ps at FF | r05 (own report) |
| Skew across flops and SRAM clock pins | at most 80 ps | 65.6 ps at SS, 38.4 ps at FF | r05 (own report) |
| Hold buffers | under 10% of cell area | 2.6% | r05 (own report) |
| Half-to-quarter turnaround | at most 8 cycles | 5 cycles | r05 (bench) |
| 16x16 PU cycles | 304 with four lanes (locked goal 176, the eight-lane bound) | 295 cycles | r05 (bench) |
| Static IR drop | at most 2% per rail | **4.70% VDD, 4.15% VSS (missed)** | r05 |
| Utilization at the floorplan | 53% | 52.9% | r04 |
| Placed WNS of the trial netlist, func, SS | no worse than -42 ps | **-69.9 ps (missed)** | r04 |

## Closed and open

Closed: specification, interface and review table; reference model and generated vectors; RTL of every unit; the
self-checking testbench with nine runs; mutants and coverage; constraints for both modes; the flow from synthesis to
GDS with scan, clock tree, routing and ECO; CI; the project's own checks (floorplan and scan, equivalence, scan shift,
four-state reset, clock and cell figures).

Open, each in `signoff/pending` with its figure and cause: the static IR drop, the placed WNS of the trial netlist,
hold into three motion macros at FF on the flow's extraction (sign-off's own extraction passes), and the locked 16x16
cycle goal, which is the eight-lane bound. The rtl check of the sign-off run, which compares the final netlist with
the RTL register by register, had not finished when this README was written; see r05. Six mutants survive and need
directed tests (r05).

## Tools

The sign-off command `signoff` (configured in `signoff/tekapo_fme.toml`, with the locked limits in
`signoff/tekapo_fme.limits.toml`) is the project's sign-off. The synthesis, layout, simulation and equivalence tools,
their versions and which one runs each step are listed in `tools/README.rst`. The flow also uses OpenROAD, Verilator,
KLayout and Python 3.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

| Target | Builds |
|---|---|
| `make synth` | the synthesized netlist in `build/synth` |
| `make place` | the placed database, with scan chains stitched |
| `make gds` | the routed database, DEF, netlist and GDS in `build/layout` |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout, the sign-off command and the own checks |
| `make ci-flow` | placement, placed timing, the floorplan and scan check and the early sign-off check |
| `python3 model/generate.py` | the test vectors in `tests/cases` from the reference model |

`build/` is a link to a folder outside the checkout; CI starts with an empty one.

## Documents

- `doc/plan.rst`: the design, pipeline, arithmetic, memories, floorplan and clocking.
- `doc/interface.rst`: ports, records, registers and the outcome where requests meet.
- `doc/integration.rst`: what the chip level provides and can rely on.
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `runs/index.rst`: the table of runs, with a record of each run that decided something.
