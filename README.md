# Tekapo-FME

Tekapo-FME is the fractional motion estimation refinement unit of a 4K60 HEVC encoder. For each prediction unit it
interpolates the reference window at the eight half-sample and then the eight quarter-sample positions around the
integer vector, scores each with 4x4 Hadamard SATD plus the lambda-weighted rate of its motion vector difference
against a two-entry AMVP predictor list, and returns the refined quarter-sample vector to mode decision. It is one flat
block, `tekapo_fme`, in ASAP7 at 1.188 GHz with 17 SRAM macros. The repository holds three configurations of it:
release 1.0 with four interpolation lanes and release 1.1, a metal-only ECO of 1.0 that corrects the control port,
both signed off; and the eight-lane derivative `tekapo_fme_lanes8`, release 1.1 with eight lanes on an outline and
layout of its own, which gives three search passes over each 4K60 picture and is release 2.0, signed off. Releases
1.2 and 2.1 repair the CTU bookkeeping of 1.1 and 2.0 by metal-only ECOs, both signed off.

![Routed layout of the eight-lane derivative, cells by lane and unit over the macro outlines](doc/images/lanes8_layout.png)

## Status

Release 1.0 is commit `511269f` (RTL `f252b44`), signed off: on one clean checkout of it, `make signoff` (run r10)
and the release bars (run r11) printed `SIGNOFF PASS tekapo_fme: 30 passed; not applicable: frozen, antenna, levels,
faults` (`runs/r10_release.rst`).

Release 1.1 is commit `a2aa4d1`, signed off: a functional ECO of 1.0 in metal only, after which the control port is
correct at any ratio of `clk_core` (50 MHz to 1.188 GHz) and `clk_ctl` (25 to 250 MHz), and `ID` reads 0x464D4502
(`doc/release_notes.rst`). The frozen RTL is patched in a copy (`eco/`), and `flow/eco1.tcl` builds the change from 13
spare gates on the 1.0 routed database, which `make` rebuilds from the unchanged 1.0 scripts and checks against r10's
md5 sum first; its sign-off configuration is `signoff/tekapo_fme_eco1.toml`. On one clean checkout of `a2aa4d1`,
`make signoff` ran the sign-off command on both configurations side by side and printed `SIGNOFF PASS tekapo_fme: 30
passed; not applicable: frozen, antenna, levels, faults` (run r13) and, under `--release`, `SIGNOFF PASS
tekapo_fme_eco1: 32 passed; not applicable: antenna, levels` (run r14, with `[frozen]` and the ECO's goals met: 0
cells added, removed, resized or moved, 35 nets rerouted), then passed the own checks of both layouts
(`runs/r13_release.rst`). The ECO's figures of record come from run r12 (`runs/r12_eco.rst`).

Release 2.0 is commit `c168622`, signed off: the eight-lane derivative, release 1.1 with `LANES` = 8
(`lanes8/rtl.patch` on the patched copy), on its own outline of 266.17 x 205.74 um (54,761 um2, now a locked goal)
with its own grid, clock tree and layout (`flow/lanes8.mk`), its own sign-off configuration
(`signoff/tekapo_fme_lanes8.toml`) and hand-off views (`make lanes8-views`). On the layout that `make` builds, a whole
run of the sign-off command under the release bars (run r19, commit `dbfa3ce`) printed `SIGNOFF PASS
tekapo_fme_lanes8: 31 passed; not applicable: frozen, antenna, levels` (`runs/r19_lanes8_closure.rst`). Both release
runs of `c168622` passed (Sign-off below). On one clean checkout of it, `make signoff-lanes8` (run r20) printed
`SIGNOFF PASS tekapo_fme_lanes8: 31 passed; not applicable: frozen, antenna, levels` and passed the own checks,
proofs, view sums and pin map (`runs/r20_lanes8_release.rst`). On another, `make signoff` (run r21) printed `SIGNOFF
PASS tekapo_fme_eco1: 32 passed; not applicable: antenna, levels` under `--release` and `SIGNOFF PASS tekapo_fme: 30
passed; not applicable: frozen, antenna, levels, faults`, with r13's and r14's figures, and passed the own checks of
both layouts; every hand-off view of 1.0 and 1.1 rebuilt with r13's sums (`runs/r21_release.rst`).

Releases 1.2 (`tekapo_fme_eco2`) and 2.1 (`tekapo_fme_lanes8_eco1`) repair two faults of 1.1 and 2.0: consecutive
pictures of one CTU were merged into one CTU, and a write-back at or right after a new CTU's first PU record was
dropped, which a `ctu_last` record turned into a hang (`doc/release_notes.rst`). The repair is one patch of the
patched RTL (`eco2/rtl.patch`) with its bench tests (`eco2/bench.patch`), applied to both copies; a PU record's bit 60,
`pic`, now marks a picture's first record. Each configuration is a metal-only ECO on the routed database of the
release that it repairs (`flow/eco2.tcl` on 1.1's, `flow/lanes8_eco1.tcl` on 2.0's), which `make` rebuilds and checks
against its md5 sum first: 0 cells added, removed, resized or moved, 37 nets rerouted on each. Releases 1.2 and 2.1
are commit `22531ab`, signed off by two release runs, each on its own clean checkout of it. `make signoff-lanes8-eco1`
(run r25) printed `SIGNOFF PASS tekapo_fme_lanes8_eco1: 32 passed; not applicable: antenna, levels` under
`--release`, with `rtl`, and passed the own checks, view sums and pin map (`runs/r25_lanes8_eco1_release.rst`): setup
+14.8 ps at SS, hold +6.5 ps at FF, drop 1.27% / 1.44%, 167 cycles a 16 x 16 PU. `make signoff-eco2` (run r26)
printed `SIGNOFF PASS tekapo_fme_eco2: 32 passed; not applicable: antenna, levels` under `--release`, with `rtl`, and
passed the own checks and view sums (`runs/r26_eco2_release.rst`): setup +24.2 ps at SS, hold +6.5 ps at FF, drop
1.26% / 1.24%, 295 cycles a 16 x 16 PU. Their figures of record come from
the whole run r23 (1.2, commit `02ce1bc`, `runs/r23_eco2_signoff.rst`) and from r24 (2.1, every check but `rtl`,
commit `a839270`, `runs/r24_lanes8_eco1.rst`), which the release runs met.

## Sign-off

A release is signed off by whole runs of the sign-off command, each on its own clean checkout of the release commit,
each started first thing in a session: the first two below for releases 1.0, 1.1 and 2.0, the last two for 1.2 and
2.1:

| Target | Configurations | Time and memory |
|---|---|---|
| `make signoff` | 1.0, and 1.1 under `--release`, side by side at two jobs each, then the own checks of both layouts | 2 h 5 min, 45.8 GB peak (r21); 2 h 59 min, 44.4 GB (r13, r14) |
| `make signoff-lanes8` | the derivative alone under `--release` at four jobs, its hand-off views, the own checks of its layout, the equivalence of its final netlist, its mutant proofs, view sums and pin map | 3 h 9 min, 30.9 GB peak (r20); 2 h 52 min, 34.7 GB (r19) |
| `make signoff-eco2` | release 1.2 alone under `--release`, then its own checks and view sums | 1 h 44 min, 32.3 GB peak (r26, at four jobs: `ECO2_SIGNOFF_JOBS=4`) |
| `make signoff-lanes8-eco1` | release 2.1 alone under `--release` at four jobs, then its own checks, view sums and pin map | 2 h 57 min, 29.9 GB peak (r25) |

Each pair signs off the configurations of its releases; each run prints `SIGNOFF PASS` for its own. The runs are
split because of memory and time: the machine has 47 GB, and 1.0 and 1.1 side by side already peak at 44.4 to
45.8 GB, so the derivative's run (30.9 GB at its peak in r20, 34.7 GB in r19) cannot join them; one after the other
they take 5 h 14 min to 6 h 8 min (r21 or r13 and r14, then r20), close to or more than the six hours that a session
may spend before it lands. The two runs of the repair cannot run side by side either (29.9 GB at 2.1's peak in r25,
32.3 GB at 1.2's in r26). Commits after a release commit hold only the records of its
runs.

## Targets

Figures of 1.0 come from its release run r10 (commit `511269f`), those of 1.1 from run r12 (commit `7a4e9a1`) on the
ECO's layout, which the release run r14 (commit `a2aa4d1`) measured again the same; `runs/` holds the record of each
run. Figures that rest on the SRAM views, which are typical-only, are estimates (e).

| Target | Specification | 1.0 (r10) | 1.1 (r12) |
|---|---|---|---|
| Setup and hold at SS with OCV, hold at FF | no negative slack, both modes | setup +25.6 ps, hold +6.4 ps | setup +23.6 ps, hold +6.5 ps |
| Static IR drop | at most 2% per rail | 1.26% VDD, 1.24% VSS (e) | 1.26% VDD (e) |
| SLVT share of cells | at most 32% | 23.9% | 23.9% (own report) |
| Clock insertion delay, `clk_core` | at most 350 ps | 261.3 ps SS, 164.2 ps FF | 261.3 ps SS, 164.2 ps FF (macro report) |
| Skew across flops and SRAM clock pins | at most 80 ps | 59.5 ps SS, 36.0 ps FF (e) | 59.5 ps SS, 36.0 ps FF (e) |
| Hold buffers | under 10% of cell area | 2.5% | 2.5% (own report) |
| Half-to-quarter turnaround | at most 8 cycles | 5 cycles | 5 cycles (bench) |
| 16x16 PU cycles | at most 304 with four lanes | 295 cycles | 295 cycles (bench) |
| Die area | 48,000 to 48,400 um2 | 48,334 um2 (250.0 x 193.3 um) | 48,334 um2 |
| Power on the workload, TT | none | 155.2 mW (e) | 155.2 mW (e) |
| Cells added, removed, resized, moved by the ECO | 0 each | n/a | 0, 0, 0, 0; 35 nets rerouted |
| Control port clocks | any ratio, 50 MHz to 1.188 GHz core, 25 to 250 MHz control | a restricted ratio | any ratio (bench runs at four clock pairs) |

## Closed and open

Closed in 1.0: the specification, interface and review table; the reference model and generated vectors; the RTL of
every unit; the self-checking testbench; mutants, coverage and the proof of the collocated-word survivor; constraints
for both modes; the flow from synthesis to GDS with scan, a fixed outline, the power grid sized from the drop split by
level (`runs/r06_power_grid.rst`), 136 spare-cell clusters, clock tree, routing and the ECO round; the hand-off views
with the committed LEF and Liberty, the per-macro clock report (`doc/macro_clock.rst`, r10), the pin map and the
integration notes; the figures of record (`runs/signoff.csv`); the release runs r10 and r11; the project's own checks,
each seen to fail on a broken input.

Closed in 1.1 (on the ECO's layout, run r12, unless said): the review of the control port's fix (four faults, each
fixed with the bench run that covers it, `doc/design_review.rst`); the RTL and bench patches in `eco/` and the copy
that `make eco-sources` builds; the control-port bench runs at four clock pairs, passing on 1.1 and, with the 1.0 port
planted back, failing at 4.0 / 4.0 and 20.0 / 4.0 ns (the `faults` check's entry); the metal-only ECO stage with the
md5 check of its start, its `[frozen]` table and goals; the ECO's synthesis like 1.0, proved equal to the final
netlist by the `equiv` check; its hand-off views, with the unchanged LEF and the ECO's Liberty at SS and FF
(`views/tekapo_fme_eco1_*.lib`, checked by `[[rebuilt]]`); the own checks on its layout (floorplan and spares with the
used gates counted as used, the route record, scan shift, four-state reset, clock and cell figures, the per-macro
report `doc/macro_clock_eco1.rst`); the ECO's figures of record (r12, written to `runs/signoff.csv`); GDS and SPEF
written without dates, so that every view rebuilds bit for bit; the per-macro report written in `build/` and copied
into `doc/` only by `make macro-clock-doc`; `make signoff` running both configurations side by side; CI with the ECO's
front checks, stage, floorplan and route checks and `[frozen]` (19 min 49 s in a fresh clone of `7a4e9a1`, 15 min 32 s
in one of `94a90a1`, the release record added). Two whole runs side by side at two jobs each peaked at 44.4 GB of the
machine's 47 (r13, r14).

Closed by the release run: `make signoff` on a clean checkout of `a2aa4d1` (r13, r14), with the ECO's `rtl` check
(9,418 s) and its release bars, and every hand-off view of both configurations rebuilt bit for bit.

Closed since, with the sources of 2.0: every surviving mutant of 1.0's draw and of the ECO copy's is proved unable to
reach an output. Bit 62 of the collocated word by the equivalence proof (`make mutant-proofs`); the half-stage
predictor index bit by a miter of the rate unit and a proof of the closed loop that reads it, and the vertical-filter
valid held high in lanes 2 and 3 by a miter of each lane under the block's own sequencer with a compare tree for each
copy (`make mutant-proofs-miters`, sby on copies of 1.0's RTL). Four earlier attempts had missed them
(`runs/r10_release.rst`). No item stays pending, and `signoff/pending` is removed.

Closed by the release run of 2.0: `make signoff` on a clean checkout of `c168622` (r21) judged both again, under the
release bars for 1.1, with the figures and view sums of r13 and r14.

Open: nothing of 1.0 or 1.1.

Closed for the CTU bookkeeping repair (1.2 and 2.1): the RTL patch and its bench tests, which fail on 1.1's and 2.0's
RTL and pass on the repair (r22); the model's picture-start bit and the regenerated vectors; the interface, plan and
integration notes for `pic` and the write-back hold; both metal-only ECOs with their md5-checked starts, `[frozen]`
tables and cell goals; the netlist composed for the equiv check; the Liberty views of both (the LEFs are unchanged);
the ECO pictures (`doc/images/eco2.png`, `doc/images/lanes8_eco1.png`); 1.2's whole run r23 and 2.1's run r24 without `rtl`, with their
figures of record in `runs/signoff.csv`, and the own checks of both; CI for both; the release runs r25 (2.1, with its
first `rtl` check) and r26 (1.2) on clean checkouts of `22531ab`, under `--release`.

Open for the repair: nothing of its deliverables. Weaknesses of the repair: the new
flop is on no scan chain; its bench tests run one seed without stalls and at two edges only; `ID` does not tell 1.2
from 1.1 or 2.1 from 2.0.

Weaknesses: the three flops that the ECO adds are on no scan chain, so scan does not test the core-reset synchronizer,
`abandoned`, their paths into the handshake, or the ID select; the control port's review led to two reset rules for
the chip (a core reset of at least four `clk_ctl` cycles, `ctl_req` low in a control reset) in place of a reset
handshake that the spare flops beside the port could not hold; the bench's control-port runs sample the core-reset
sweep at 0.8417 / 40 ns (10 of 40 cases), make no control access during PU traffic, and reset at falling control edges
only; the bench runs take 15 s on an idle machine and 26 to 60 s on a loaded one, against the 40 s asked; four lanes
give about two passes over each 4K60 picture, not three (`doc/integration.rst`); the SRAM views are typical-only, so
every figure at a macro pin is an estimate; the mutant miters start both copies from zeros, and the lane-valid miter's
twin fails at an invariant that restates its change, not at a compared output. What the sign-off command leaves out,
as its notes say: the `rtl` check compares with `scan_en` = 0 and rests some compare points on random cycles (1,431 of
43,718 in r10); DRC runs on 104 of the die's 520 windows, and 73,553 markers in 15 rules that stock blocks break too
are not judged; the kit has no LVS deck, so LVS traces metal to the cells' pins and extracts no device; the macros are
black boxes in DRC and LVS; 1.0's `faults` check has nothing to judge, while the ECO's judges the planted 1.0 control
port.

## Eight-lane derivative

The derivative is built from the sources of this checkout by `make lanes8-gds` into `build/lanes8`. Its layout is the
one with the M7 and M9 straps moved 4 um east (run r17, commit `434f20b`), which `make` builds byte for byte (final DEF
md5 `dd0d3f2e...`). Its figures come from run r15 (its first layout), r16 (the first whole run), r17 (the moved straps,
whose rows stand in `runs/signoff.csv`), r19, a whole run under the release bars on the same layout (commit
`dbfa3ce`), with `rtl` included, and r20, the derivative's release run on a clean checkout of the release commit
`c168622`.

r20 printed `SIGNOFF PASS tekapo_fme_lanes8: 31 passed; not applicable: frozen, antenna, levels` after 10,174 s at
four jobs, then passed the own checks of the layout, the equivalence of the final netlist, the mutant proofs, the view
sums and the pin map (`runs/r20_lanes8_release.rst`); all but one of the command's 139 figures, and every own check's
figure and view sum, equal r19's (`runs/r19_lanes8_closure.rst`).

| Target | Specification | Derivative |
|---|---|---|
| Setup and hold at SS with OCV, hold at FF | no negative slack, both modes | setup +15.1 ps, hold +6.5 ps (r20) |
| Placed setup before the tree | within 5% of the period (-42.1 ps) | +10.0 ps at SS after the setup repair; hold -2.1 ps at FF before its repair (layout of r19 and r20) |
| Static IR drop | at most 2% per rail | 1.27% VDD, 1.44% VSS (r20) (e) |
| SLVT share of cells | at most 32% | 17.13% (r20's own checks) |
| Clock insertion delay, `clk_core` | at most 350 ps | 269.9 ps SS, 166.1 ps FF at the flops; 272.2 ps SS, 168.3 ps FF at the macros (r20's own checks) |
| Skew across flops and SRAM clock pins | at most 80 ps | 59.1 ps SS, 31.4 ps FF (r20's own checks) (e) |
| Hold buffers | under 10% of cell area | 2.55% (r20's own checks) |
| Half-to-quarter turnaround | at most 8 cycles | 5 cycles (bench, r20) |
| 16x16 PU cycles | at most 176 with eight lanes | 167 cycles (bench, r20) |
| Power on the workload, TT | none | 163.0 mW (r20) (e) |
| Cells | at most 200,000 planned | 99,097 judged by the size check (r20); 114,599 placed and routed (r17) |
| Die area | 54,400 to 54,800 um2 | 54,761 um2 (266.17 x 205.74 um) |

Closed for the derivative: its patched sources and eight-lane vectors; the plan's section (outline, floorplan, cycle
budget, clock tree, grid and its drop split, scan chains); its design review (L1 to L5); the synthesis count and the
fixed outline, now a locked goal; the layout to GDS; the setup repair before the tree, with the placed-timing rule met
again on the layout that `make` builds; the drop fixed by the moved straps (r17); the figures of record (r17); the
whole run under the release bars with `rtl` (r19), after which its pending rows for `ir` and `record` are gone; the own
checks with their bad cases; the hand-off views (`make lanes8-views`), each rebuilt bit for bit, with the committed LEF
and Liberty checked by `[[rebuilt]]`; the per-macro report over all 18 macro clock pins from r20's parasitics
(`doc/macro_clock_lanes8.rst`); the pin map with its supply pins; the integration and release notes; the floorplan and
routed pictures; the proofs of all five surviving mutants (`make mutant-proofs-lanes8`), each with a bad twin, in CI;
its release run r20, `make signoff-lanes8` on a clean checkout of the release commit `c168622`, with every view's sum
equal to r19's; and release 2.0 itself, with `make signoff` on another clean checkout of `c168622` (r21), which judged
1.0 and 1.1 again.

Open for the derivative: nothing.

Weaknesses of the derivative's checks: the `rtl` check rested 2,181 of 50,393 compare points on random cycles (r20);
DRC ran on 114 of the die's 567 windows; LVS traces metal to the cells' pins and extracts no device; the mutant miters
start both copies from zeros, so equal but arbitrary power-up states are not covered, and the sequencer is read
without its one assertion, which the front end does not take; r19 shared the machine with CI and the mutant proofs, so
its times are upper bounds, while r20 ran alone.

## Tools

The sign-off command `signoff` (configured in `signoff/tekapo_fme.toml` for 1.0, `signoff/tekapo_fme_eco1.toml` for
1.1, `signoff/tekapo_fme_lanes8.toml` for the eight-lane derivative, `signoff/tekapo_fme_eco2.toml` for 1.2 and
`signoff/tekapo_fme_lanes8_eco1.toml` for 2.1, each with its locked limits) is the project's sign-off, and the project
needs it installed. The synthesis, layout, simulation and equivalence tools, their versions
and which one runs each step are listed in `tools/README.rst`. The flow also uses OpenROAD (extraction for the
hand-off views and the drop split), Yosys with sby (the mutant miters), Verilator, KLayout and Python 3 with docutils.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs two sides at once, each with its own log in `build/ci`:

| Configuration | What CI runs |
|---|---|
| 1.0 | the model's self-checks and the vectors of both lane counts against a fresh generation; the sign-off command's lock, design, bench, coverage and mutants; the flow through placement with placed timing, the floorplan and scan check and its bad cases, the outline check and the early check; equivalence of the placed netlist; scan shift and the four-state reset with their bad cases; the proofs of its four surviving mutants and their bad cases |
| 1.1 | lock, design, bench, coverage and mutants on the patched copy; the 1.0 layout to its final DEF with the md5 check, the ECO stage, the floorplan and spare check and the route record with their bad cases, and `[frozen]` |
| eight-lane derivative | lock, design, bench, coverage and mutants on its patched copy; its flow through placement with placed timing, the floorplan and scan check and its bad cases, the outline check and the early check; equivalence of its placed netlist; the proofs of five surviving mutants and their bad cases |
| 1.2 | lock, design, bench, coverage, mutants and faults (the 1.1 bookkeeping planted back) on its patched copy; the repair's ECO on the 1.1 final database with the md5 check, the floorplan and spare check and the route record with their bad cases, and `[frozen]` |
| 2.1 | the same on the derivative's copy and its final database, which CI routes for it |
| documents | every `.rst` under `doc/` and `runs/` parsed without a warning and with every picture present, and the check's two bad cases |

A fresh clone of `ec1d534` passed CI in 15 min 31 s, one of `3d34aa6` in 22 min 7 s while a whole sign-off run
loaded the machine, one of `00ad4b5` in 16 min 43 s beside the whole run r19, one of the release commit `c168622`
in 19 min 49 s beside a rebuild of 1.0's and 1.1's views, one of `796260d`, the record of r20, in 23 min 5 s
alone, one of `3e42bba`, the record of r21, in 19 min 21 s alone, one of `a839270`, with the repair, in 36 min 35 s beside a
whole sign-off run of 2.1, and one of the repair's release commit `22531ab` in 29 min 3 s beside the `rtl` check of its
release run r25, and one of `c542d50`, the records of r25 and r26, in 31 min 31 s alone. One of `be0ed40` stopped in the sign-off command's own mutants check, which could not start a
bench script (`prlimit: ... Text file busy`), a race inside the command that the next run did not meet.

| Target | Builds |
|---|---|
| `make synth` | the synthesized netlist in `build/synth` |
| `make place` | the placed database, with scan chains stitched and spare cells added |
| `make gds` | the routed database, DEF, netlist and GDS in `build/layout` |
| `make views` | the hand-off views in `build/views`: routed database and DEF, GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC of both modes |
| `make eco-sources` | the patched copy of release 1.1 in `build/eco` (RTL, bench, design description) |
| `make eco-synth`, `make eco-layout`, `make eco-gds`, `make eco-views` | the ECO's synthesis, its metal-only stage on the 1.0 final database, its GDS and its hand-off views in `build/eco` |
| `make own-checks-eco` | the own checks on the ECO's layout, with the route record (`make eco-route-diff`) |
| `make eco-picture` | `doc/images/eco1.png`, the ECO's spare gates and rerouted nets |
| `make signoff` | 1.0 and the ECO from a clean checkout, the sign-off command on both configurations side by side (the ECO's under `--release`), and the own checks on both layouts |
| `make macro-clock-report`, `make macro-clock-doc MACRO_CLOCK_RUN=rNN` | the per-macro clock arrival and slack report in `build/`, and its copy into `doc/` with its run named |
| `make pin-map` | the pin map by edge, layer and order and the supply pins, from the built LEF |
| `make mutant-proofs`, `make mutant-proofs-miters` | the proofs of 1.0's four surviving mutants: the collocated-word bit by the equivalence proof, the other three by miters in sby; `make mutant-proofs-long` is the earlier three-hour attempt on those three |
| `make ir-split` | the static drop at the worst places split by grid level, from a sign-off run |
| `make ci-flow` | placement, placed timing, the floorplan and scan check and the early sign-off check |
| `make lanes8-sources` | the eight-lane derivative's patched copy in `build/lanes8` (RTL, bench, design description) |
| `make lanes8-synth`, `make lanes8-place`, `make lanes8-gds` | the derivative's synthesis, placement and routed layout with GDS in `build/lanes8` |
| `make lanes8-own-checks`, `make lanes8-pictures` | the own checks on the derivative's layout with their bad cases; its floorplan and routed pictures in `doc/images` |
| `make lanes8-routed-reports`, `make lanes8-ir-split` | the derivative's routed timing, and its drop split by level from its whole run |
| `make lanes8-signoff` | the sign-off command's whole run on the derivative, with its wall time and sampled memory |
| `make lanes8-views`, `make lanes8-view-manifest`, `make lanes8-pin-map` | the derivative's hand-off views in `build/lanes8/views`, their sizes and sums, and its pin map |
| `make lanes8-macro-clock-doc MACRO_CLOCK_RUN=rNN` | the derivative's per-macro clock report on the parasitics of its whole run, into `doc/macro_clock_lanes8.rst` |
| `make signoff-lanes8` | the derivative's release run: views, the whole run under `--release`, own checks, equivalence, mutant proofs, view sums and pin map |
| `make eco2-sources`, `make eco2-synth`, `make eco2-layout`, `make eco2-gds`, `make eco2-views` | release 1.2: the patched copy, its synthesis and the netlist composed for the equiv check, the repair's metal-only stage on the 1.1 final database, its GDS and hand-off views in `build/eco2` |
| `make own-checks-eco2`, `make eco2-signoff`, `make signoff-eco2`, `make eco2-picture` | 1.2's own checks with the route record; the sign-off command's whole run on it; its release run (whole run under `--release`, own checks, view sums); `doc/images/eco2.png` |
| `make lanes8-eco1-sources`, `make lanes8-eco1-synth`, `make lanes8-eco1-layout`, `make lanes8-eco1-gds`, `make lanes8-eco1-views` | release 2.1: the same on the derivative's copy and final database, in `build/lanes8_eco1` |
| `make lanes8-eco1-own-checks`, `make lanes8-eco1-signoff`, `make signoff-lanes8-eco1`, `make lanes8-eco1-picture` | 2.1's own checks, whole run, release run (with its pin map) and `doc/images/lanes8_eco1.png` |
| `make mutant-proofs-lanes8` | the proofs of the derivative's five surviving mutants on its patched copy, with their bad twins in `make mutant-proofs-lanes8-bad` |
| `make check-docs`, `make check-docs-bad` | every `.rst` under `doc/` and `runs/` parsed without a warning, and the check seen failing on a broken table and a missing picture |
| `python3 model/generate.py` | the test vectors in `tests/cases` from the reference model |

To rebuild every hand-off view from a clean checkout, make `build/` a link to an empty folder outside the checkout
and run `make views`. The committed LEF and Liberty under `views/` must equal what it builds, which each whole
sign-off run checks.

## Documents

- `doc/plan.rst`: the design, pipeline, arithmetic, memories, floorplan, power grid, spare cells and clocking.
- `doc/interface.rst`: ports, records, registers and the outcome where requests meet.
- `doc/integration.rst`: what the chip level provides and can rely on.
- `doc/macro_clock.rst`, `doc/macro_clock_eco1.rst`, `doc/macro_clock_lanes8.rst`: clock arrival and slack at each
  macro of 1.0, of the ECO and of the eight-lane derivative (generated).
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `doc/release_notes.rst`: what releases 1.0, 1.1, 2.0, 1.2 and 2.1 hold, the ECOs, how 2.0 differs from 1.1, and the
  known limitations.
- `doc/plan.rst`, section Eight-lane derivative: the derivative's outline, floorplan, cycle budget, clock tree, grid and
  scan chains.
- `runs/index.rst`: the table of runs, with a record of each run that decided something.
