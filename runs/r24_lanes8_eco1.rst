r24: release 2.1, the repair of the derivative, every check but rtl
===================================================================

Run r24 is the sign-off command (version 1.6d) on ``signoff/tekapo_fme_lanes8_eco1.toml`` with every check but
``rtl``, under ``--record`` at four jobs, in the build folder of r22 and r23 at commit ``a839270``, then ``make
lanes8-eco1-own-checks`` on the same build. It wrote 2.1's figures of record into ``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/tekapo_fme_lanes8_eco1.toml --only (every check but rtl) --record -j 4
     from 05:55:04 UTC, exit 0 after 3,758 s; peak used memory 25.0 GB (sampled every 30 s)
   SIGNOFF PARTIAL tekapo_fme_lanes8_eco1 (not signed off): 30 passed; not applicable: antenna, levels, record; not
   run: rtl

Two whole runs came first. The one started at 03:40 UTC at two jobs, beside r23, was stopped at 04:27 by a memory
guard when the machine had 2.2 GB left, after 16 checks had passed; the one started at 05:09 at four jobs, alone, was
stopped by hand at 05:54 after 21 checks had passed, since its ``rtl`` check (9,970 s in r20) could not end within
the session. Neither left a verdict. The derivative's ``rtl`` check, and so its whole run, was still to be made (it
passed later in the release run r25, ``r25_lanes8_eco1_release.rst``).

The layout is r22's: final DEF md5 ``13a5052f83c311e0ae378946f9f901b0``, made by ``flow/lanes8_eco1.tcl`` from the
derivative's final DEF (``dd0d3f2e2dd3dbad8b0a62dc21c5722c``, checked by ``make``).

=============  ===========  =======================================================================================
Check          Items        Figures
=============  ===========  =======================================================================================
frozen         9 of 9       ports, pins, pin order, outline, placement, base layers, clock tree, M8, M9 unchanged;
                            cells added, removed, resized, moved 0, 0, 0, 0; 37 nets rerouted
goals          8 of 8       the four cell goals at 0; 16 x 16 PU 167 (at most 176), turnaround 5 (at most 8), die
                            54,761 um2 (54,400 to 54,800)
equiv          6 of 6       the composed netlist against the final one
bench          16 of 16     16 x 16 PU 167 cycles, turnaround 5, all cycles 9,188
coverage       3 of 3       lines 99.2%, branches 97.5%
mutants        2 of 2       90.0% and 90.0%; survivors 3, 10, 23, 90, 95, as the derivative's
faults         1 of 1       the 1.1 bookkeeping planted back fails the bench
slack          42 of 42     setup SS / TT / FF +14.8 / +136.0 / +199.9 ps; hold SS / TT / FF +21.5 / +13.4 / +6.5 ps
ir             2 of 2       VDD 1.27% (8.87 mV), VSS 1.44% (10.1 mV), both at the collocated file
power          4 of 4       163.0 mW at TT on the workload
drc            3 of 3       0 violations in the sampled windows; 82,301 markers of the stock rules not judged
placement      4 of 4       die 54,761 um2, cells 15,804.3 um2
others         pass         rebuilt, lock, size (100,007 cells composed), design, structure, crossings, gatesim,
                            grid, lvs, parasitics, electrical, corners, macros, constrained, clocks, exceptions, sdc,
                            routing
=============  ===========  =======================================================================================

Every figure is within rounding of 2.0's (r19, r20) but for setup at SS, +14.8 against +15.1 ps.

``make lanes8-eco1-own-checks`` passed: the floorplan and spare check with the 17 used gates counted as used (1.68
um2; 150.2 um2 free, 0.95% of the cell area; every row within 13.4 um of a cluster with a free gate) and its bad case;
the route record (37 of 124,173 nets, only the touched ones) and its bad case; scan shift through the 36 chains of
16,255 flops with the derivative's order; the four-state reset simulation and its bad case; clock insertion 270.0 ps
SS and 166.1 ps FF at the flops, skew 59.1 and 31.4 ps; 272.2 and 168.3 ps at the macros, skew 58.9 and 31.1 ps; hold
buffers 2.55%; SLVT 17.13%; worst macro hold slack 29.5 ps at FF; each bad case of the clock and macro reports caught.
