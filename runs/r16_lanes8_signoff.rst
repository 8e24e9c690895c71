r16 and r17: the eight-lane derivative's first whole sign-off run, and the moved straps
=======================================================================================

Run r16 is the sign-off command's whole run on ``signoff/tekapo_fme_lanes8.toml``, on the layout of run r15 (sources of
commit ``cca7b83``), started by ``make lanes8-signoff`` with four jobs at 16:30:54 UTC. Run r17 judges the layout with
the M7 and M9 straps moved 4 um east (commit ``434f20b``, which ``make`` now builds): every check but ``rtl``,
``coverage``, ``mutants`` and ``faults``, which read only the sources that r16 judged, with three jobs, and the
project's own checks.

Verdict
-------

r16 ended at 19:40:49 UTC after 11,395 s with::

   SIGNOFF FAIL tekapo_fme_lanes8 (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna,
   rebuilt, levels

r17, on the moved straps, ended after 3,901 s with::

   SIGNOFF FAIL tekapo_fme_lanes8 (not signed off): 25 passed; failed: record; not run: coverage, mutants, rtl, frozen,
   antenna, rebuilt, levels, faults

Both runs judged the same sources, so coverage, mutants and faults carry over from r16 to r17. Every check that
depends on the netlist or the layout passed in r17 but ``rtl``, which was not run on it, since it takes three hours
(the project's equivalence check proved r17's final netlist equal to the RTL instead). The ``record`` error is not a
fault of either layout: ``runs/signoff.csv`` had no row for the derivative. A third run on r17's layout with
``--record`` and every check of r17 but ``record`` (3 jobs) wrote its rows, which are committed.

=============  ==============================================  ==============================================
Check          r16 (r15's layout)                              r17 (straps moved)
=============  ==============================================  ==============================================
lock           pass, 3 of 3                                    pass
size           pass: 99,097 of 254,000 planned cells           pass
design         pass, 14 of 14                                  pass
structure      pass, 7 of 7                                    pass
crossings      pass, 8 of 8                                    pass
equiv          pass, 6 of 6, with ``scan_en`` = 0              pass
bench          pass, 16 of 16                                  pass
coverage       pass, 3 of 3                                    not run (sources unchanged)
mutants        pass, 2 of 2, five survivors (below)            not run (sources unchanged)
placement      pass, 4 of 4                                    pass
lvs            pass, 7 of 7 (metal traced to cell pins)        pass
grid           pass, 7 of 7                                    pass
power          pass, 4 of 4                                    pass
parasitics     pass, 3 of 3                                    pass
electrical     pass, 13 of 13                                  pass
slack          pass, 42 of 42: setup +13.2 ps (func, SS),      pass, 42 of 42: setup +15.1 ps (func, SS),
               hold +6.6 ps (FF)                               hold +6.5 ps (FF)
corners        pass, 11 of 11                                  pass
ir             **fail**: VDD 2.50% (17.5 mV) at the            pass: VDD 1.27%, VSS 1.44% at the same file
               collocated register file; VSS passed
macros         pass, 15 of 15                                  pass
gatesim        pass, 24 of 24                                  pass
constrained    pass, 19 of 19                                  pass
exceptions     pass, 3 of 3                                    pass
clocks         pass, 16 of 16                                  pass
sdc            pass, 23 of 23                                  pass
routing        pass, 6 of 6                                    pass
drc            pass, 3 of 3, on 114 of 567 windows             pass, on 114 of 567 windows
rtl            pass, 7 of 7, in 11,192 s; 2,185 of 50,393      not run
               points on random cycles
goals          pass, 2 of 2: 167 and 5 cycles                  pass, 2 of 2
faults         pass, 1 of 1: the 1.0 port planted fails        not run (sources unchanged)
record         **error**: no row in ``runs/signoff.csv``       **error**: no row in ``runs/signoff.csv``
frozen         not applicable: nothing frozen                  not run
rebuilt        not applicable: no view listed                  not run
antenna        not applicable: the kit has no antenna rules    not run
levels         not applicable: no hardened block               not run
=============  ==============================================  ==============================================

The static drop
---------------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1869 s
           fail drop/VDD: 2.5011 % (at most 2), 17.5 mV at u_collocated_buffer.u_memory.u_macro (259.492, 189.456)
           note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9

The split by level (``make lanes8-ir-split`` on r16's power) gave the same 17.51 mV and put it between the levels:

.. code-block:: text

   worst macro: u_collocated_buffer.u_memory.u_macro at (259.5, 189.5) um, 17.51 mV (2.50%)
     M9 to M8 (V8, M8)                           1.00 mV    5.7%
     M8 to M7 (V7, M7)                           1.81 mV   10.3%
     M7 to M6 (V6, M6)                          11.51 mV   65.7%
     M6 to M5 (V5, M5)                           1.11 mV    6.3%
     M5 to M4 (V4, M4 pins and landings)         2.08 mV   11.9%

The register file spans x = 255.3 to 263.7 um. With 1.0's strap offset the 261.85 um core holds 24 VDD and 25 VSS
straps of M7 and M9, and the last VDD straps stand at x = 253.6 um (M7) and 255.8 um (M9), at the file's west edge,
while a VSS strap of both layers stands over it at 263.4 um. The file's far side drew its VDD current over 6 um of M6.
1.0's narrower core happened to put a VDD pair over its file (1.26%). Moving the M7 and M9 straps 4 um east
(``PDN_VERTICAL_OFFSET`` = 6.0 in ``flow/lanes8.mk``) puts a VDD and a VSS strap of both layers over the file and keeps
a pair over the west macros. The same check then read 1.27% on VDD and 1.44% on VSS (r17), and the split of the new
grid gave the same figures, with 4.5 mV of the VSS drop between M7 and M6. The placement did not change, since it does
not see M7 and M9, and routing and repair gave a netlist that the project's equivalence check proved equal to the
RTL (46 s).

Own checks on r17's layout
--------------------------

Every own check passed and every bad case was caught, as in r15 (``r15_lanes8_layout.rst``): floorplan and scan, the
outline over 50%, scan shift through the 36 chains of the final netlist, the four-state reset, clock and cell figures
(114,599 cells, SLVT 17.13%, hold buffers 2.55%, insertion 269.9 ps SS and 166.1 ps FF, skew 59.1 ps SS and 31.4 ps
FF, macro hold slack +29.5 ps FF), the per-macro report (insertion 272.2 ps SS, skew 58.9 ps SS), the worst setup
paths (+14.4 ps at a ``col_valid`` input, +27.6 ps register to register), routed timing on the flow's extraction
(+14.5 ps setup SS, +7.3 ps hold FF) and the equivalence of the final netlist to the RTL.

Mutant survivors
----------------

r16's mutants check passed both bars with five survivors, each traced by hand and run side by side with the original
through all twelve bench runs, comparing every output at every clock edge. None changed an output:

======  ===========================================================  ==============================================
Mutant  Change                                                       Why no output can see it
======  ===========================================================  ==============================================
3       bit 8 of the half-stage predictor index inverted on the      pair 4's write sets the bit before the compare
        writes of pairs 0 to 3 (``fme_rate.sv``)                     tree samples it, and the stage cannot end
                                                                     before pair 4 (1.0's survivor)
10      lane 7's ``valid_v2`` without its reset (``fme_lane.sv``)    its reader ``row_valid`` is reset over the same
                                                                     two edges of the gated clock
23      bit 62 of the collocated write register stuck at 1           a reserved bit that no unit reads (1.0's)
90, 95  extra loads of ``lower_magnitude`` in lanes 4 and 6          every extra load is overwritten before the
        (``fme_satd.sv``)                                            accumulator reads the register
======  ===========================================================  ==============================================

Four are proved by ``make mutant-proofs-lanes8`` (60 s): 90 and 95 by a miter of ``fme_satd`` against its mutant,
for the lanes and for the integer scorer's offset, and 10 by a miter of the reset synchronizer, clock gate and lane
against its mutant, each run in sby (abc pdr) on copies that make takes from the derivative's RTL, and 23 by 1.0's
equivalence proof on the derivative's copy. The equivalence tool gave no answer for 90 after 668 s, so the miters stand
in for it. Each has a bad twin that changes an output and must fail (``make mutant-proofs-lanes8-bad``, 20 s), and both
targets run in CI. Mutant 3 was proved only on hand-cut copies of the rate unit, which are not in the repository, so it
stays on the project's own pending row with 1.0's survivors.

Run time and memory
-------------------

r16 ran from 16:30:54 to 19:40:49 UTC, 11,395 s, with four jobs. The ``rtl`` check starts with the run and took
11,192 s, so it sets the wall time: every other check had ended after 4,295 s (``mutants`` last). The sign-off
process's own memory stayed near 20 GB through the ``rtl`` check, and the process and its children peaked at
31.5 GB at 17:01, while the timing, power and drop checks ran beside it (sampled every 30 s from 16:43, 13 minutes
after the start). The machine's used memory peaked at 41.2 GB, with r17 and other jobs beside the run. The machine
was shared throughout with CI, the own checks and r17, so the times are upper bounds.

=========================  ==================  ==================  ==================
Whole run                  1.0 (r13)           1.1 (r14)           eight lanes (r16)
=========================  ==================  ==================  ==================
jobs                       2                   2                   4
wall time                  2 h 47 min          2 h 40 min          3 h 10 min
peak memory                44.4 GB, both runs together             31.5 GB, the run alone
-------------------------  --------------------------------------  ------------------
``rtl`` check              9,973 s             9,418 s             11,192 s
=========================  ==================  ==================  ==================

Plan for make signoff
---------------------

``make signoff`` must rebuild every configuration from a clean checkout and sign each off within a session's six
hours on 47 GB. The three whole runs do not fit together: 1.0 and 1.1 side by side already peak at 44.4 GB, and the
derivative needs about 20 GB through its three-hour ``rtl`` check and up to 31.5 GB beside its timing checks. One after
the other they take about 9 hours, and 1.1 and the derivative side by side would come to about 50 GB at their peaks.

The release will therefore split the sign-off into two targets, each run on its own clean checkout of the same commit,
one after the other or on two machines:

- ``make signoff``: 1.0 and 1.1 side by side at two jobs each, as in r13 and r14, about 3 hours with the builds and
  the own checks. 1.1 supersedes 1.0 as a product, but 1.0's run stays, since 1.1's ``[frozen]`` check and ECO stage
  start from 1.0's final DEF.
- ``make signoff-lanes8``: the derivative alone at four jobs, under ``--release``, with its build (about 6 minutes),
  its own checks and its mutant proofs (about 15 minutes), about 3 hours 30 minutes.

Each needs its ``rtl`` check started first thing in a session, and each leaves at least 2 hours 30 minutes of the six
for a restart. The README will say that the release is signed off by the two runs together, on one commit. Before the
release run, one run with ``--record`` on the final layout renews the derivative's rows in ``runs/signoff.csv``.
