r23: release 1.2, the repair of 1.1, in one whole run
=====================================================

Run r23 is ``make eco2-signoff ECO2_SIGNOFF_FLAGS=--record ECO2_SIGNOFF_JOBS=4``, the sign-off command's whole run
(version 1.6d) on ``signoff/tekapo_fme_eco2.toml`` in the build folder of r22 at commit ``02ce1bc``, then
``make own-checks-eco2`` on the same build. It wrote the repair's figures of record into ``runs/signoff.csv``. From
03:40 to 04:31 UTC the derivative's run r24 shared the machine with it until a memory guard stopped r24 (r24's
record); the peak of used memory over the run, 45.9 GB of 48.3, fell in that time.

.. code-block:: text

   eco2-signoff: from 03:09:15 UTC, 4 jobs
   eco2-signoff: ended at 05:06:27 UTC after 7032 s
   eco2-signoff: peak used memory 45913 MB
   SIGNOFF PASS tekapo_fme_eco2: 31 passed; not applicable: antenna, levels, record

The layout is r22's: the ECO's final DEF has md5 sum ``ec1eeb9045530bc6febddfd8b5095e95``, made by ``flow/eco2.tcl``
from the 1.1 final DEF (``8b506502c4ca12db04dea23dcec68639``, checked by ``make``). ``record`` is not applicable under
``--record``, and the run was not under ``--release``: the release run of 1.2 was yet to be
made (it passed later as run r26, ``r26_eco2_release.rst``).

=============  ===========  =======================================================================================
Check          Items        Figures
=============  ===========  =======================================================================================
frozen         9 of 9       ports, pins, pin order, outline, placement, base layers, clock tree, M8, M9 unchanged;
                            cells added, removed, resized, moved 0, 0, 0, 0; 37 nets rerouted
goals          pass         the four cell goals at 0
equiv          6 of 6       the composed netlist (``scripts/compose_synth.py``) against the final one, 301 s
rtl            pass         6,838 s; 1,430 of 43,730 compare points rest on 20,000 random cycles (lane filters), the
                            rest proved
bench          16 of 16     the twelve runs with the four new tests; 16 x 16 PU 295 cycles, turnaround 5, all cycles
                            15,330
coverage       3 of 3       lines 99.4%, branches 98.4%
mutants        2 of 2       93.3% and 90.0%; survivors 2, 24, 98, 108, as 1.0's and 1.1's
faults         1 of 1       the 1.1 bookkeeping planted back fails the bench
gatesim        24 of 24     the bench on the composed and the final netlist
slack          42 of 42     setup SS / TT / FF +24.2 / +144.7 / +206.3 ps; hold SS / TT / FF +25.0 / +14.8 /
                            +6.5 ps; shift setup +165.6 ps at SS
ir             2 of 2       VDD 1.26% (8.84 mV), VSS 1.24% (8.67 mV), both at the collocated file
power          4 of 4       155.2 mW at TT on the workload
drc            3 of 3       0 violations in the sampled windows; 73,559 markers of the stock rules not judged
placement      4 of 4       die 48,334 um2, cells 12,518.6 um2
others         pass         rebuilt (LEF unchanged, the two Liberty views), lock, size (76,567 cells composed),
                            design, structure, crossings, grid, lvs, parasitics, electrical, corners, macros,
                            constrained, clocks, exceptions, sdc, routing
=============  ===========  =======================================================================================

Every figure is within rounding of 1.1's (r12, r14) but for setup at SS, +24.2 against +23.6 ps, and the 37 rerouted
nets of the repair, on top of 1.1's 35.

Own checks
----------

``make own-checks-eco2`` passed: the floorplan and spare check with the 29 used gates of both ECOs counted as used
(3.30 um2; 119.6 um2 of spares free, 0.96% of the cell area; every row within 12.3 um of a cluster with a free gate)
and its bad case caught; the route record (37 of 96,949 nets changed, only the touched ones) and its bad case caught;
scan shift through the 36 chains of 14,031 flops with 1.0's chain order; the four-state reset simulation of the
repaired RTL and its bad case caught; clock insertion 261.2 ps SS and 163.5 ps FF at the flops, skew 61.1 and 37.0
ps; at the macro clock pins 261.3 and 164.2 ps, skew 59.5 and 36.0 ps; hold buffers 2.53% of the cell area; SLVT
23.90% of the cells; worst macro hold slack 21.9 ps at FF.
