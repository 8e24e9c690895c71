r05: first whole sign-off run
=============================

``signoff run signoff/tekapo_fme.toml`` on the routed design of r04, from a clean checkout of commit ``17326dd`` (RTL
``f252b44``), in one run with 6 cores. Figures that rest on the macros' typical-only views are estimates. The run took
about an hour, with DRC the longest step.

=============  ======  =====================================================================
Check          Result  Items and figures
=============  ======  =====================================================================
design         pass    14 of 14
bench          pass    13 of 13; 295 cycles for a 16x16 PU, turnaround 5 cycles
coverage       pass    99.5% of lines, 97.9% of branches (earlier run, same bench)
mutants        pass    2 of 2 bars; 6 survivors of 51, listed below
gatesim        pass    18 of 18, synthesized and final netlists from random and all-ones starts
equiv          pass    6 of 6
crossings      pass    7 of 7
structure      pass    7 of 7
placement      pass    4 of 4
grid, macros   pass    7 of 7, 15 of 15
routing        pass    6 of 6, no router marker
drc, lvs       pass    3 of 3, 7 of 7
slack          pass    42 of 42, setup and hold in both modes at SS, TT and FF
clocks         pass    16 of 16
electrical     pass    13 of 13
sdc            pass    23 of 23, with the 5% derates and 10% on the macros
power          pass    4 of 4, from the workload run on the final netlist
ir             fail    0 of 2
=============  ======  =====================================================================

The two drop items fail::

    FAIL  ir           0 of 2 items passed, 2474 s
            fail drop/VDD: 4.7007 % (at most 2), 32.9 mV at u_collocated_buffer.u_memory.u_macro (243.508, 177.072)
            fail drop/VSS: 4.1513 % (at most 2), 29.1 mV at u_collocated_buffer.u_memory.u_macro (243.508, 177.072)

The voltage map shows a drop that grows from about 1.5% in the south half to 3.3% at the cells in the north channels
and 3.4% to 4.7% at the north macros. The north band holds eight 3 mW reference macros and the 2 mW collocated file,
a sixth of the block's 156 mW in its top fifth. Their current reaches the M8 and M9 mesh through the macro grids' 0.12 um
M5 straps and the core grid's 0.288 um M6 straps at a 10.8 um pitch. The next grid adds M6 and M7 straps over the north
band at half the pitch and widens the M5 macro straps; it needs a new DRC run, which did not fit this run's time.

The project's own clock report on the same database gives 176.7 ps of insertion and 65.6 ps of skew over flops and SRAM
clock pins at SS (103.4 ps and 38.4 ps at FF), 23.0% SLVT cells and hold buffers at 2.6% of cell area. Its per-macro
table reads hold into three motion macros at FF as -4.3, -4.1 and -2.4 ps on the flow's extraction, while the sign-off
slack check on its own extraction finds no hold miss. The difference stays listed until the two agree.

Six mutants survived the bars. Two change only the collocated buffer's unused word bit 62 and its first write after
reset, which the fill overwrites before any read. One rounds a single one of the four rate datapaths by 2/256 more, which
the odd lambdas of the bench reach in too few PUs; one changes a half-stage predictor index bit in the rate unit; and two
hold a lane's vertical-filter valid high in lanes 2 and 3. Each needs a directed test.

The project's own checks ran on the same final database: the floorplan and scan check passed every item, all 36
chains shifted a pattern at 200 MHz in the scan shift simulation of the final netlist, the equivalence check proved
``final.v`` equal to the RTL in 56 s, and ``make views`` wrote the GDS, LEF, Liberty at SS and FF, netlist, SPEF and
SDC. The four-state reset simulation passed in CI on the same commit.
