Runs
====

One row for each run that decided something. Figures come from the flow's own reports unless the row names the
sign-off command. Each run has a record beside this file.

=====  ===============================  ================  ========  =========  ========  ==========  =====  ===========
Run    Change                           Stage reached     WNS ps    TNS ns     Hold ps   Overflow    DRC    Cell area
=====  ===============================  ================  ========  =========  ========  ==========  =====  ===========
r01    first synthesis, 8 and 4 lanes   synthesis         -123      n/a        n/a       n/a         n/a    20,495 / 12,395
r02    four lanes                       placement         -101.4    -36.4      -6.0      n/a         n/a    12,424
r03    clock tree                       clock tree        +17.8     0          +10       n/a         n/a    n/a
r04    shared row filters               GDS               -69.9 /   -3.7 / 0   +8.4      15          0      10,667
                                                          +17.7
r05    whole sign-off of r04            sign-off          met       0          met       n/a         0      10,667
r06    drop split, grid candidates      grid on r05       n/a       n/a        n/a       n/a         n/a    n/a
r07    new grid, spare cells            sign-off, no rtl  +25.6     0          +6.4      1 edge      0      10,667
r08    whole run, clean checkout        sign-off but rtl  +25.6     0          +6.4      1 edge      0      10,667
r09    figures of record                sign-off but rtl  +25.6     0          +6.4      1 edge      0      10,667
r10    release: make signoff            sign-off, PASS    +25.6     0          +6.4      1 edge      0      10,667
r11    release bars (--release)         sign-off, PASS    +25.6     0          +6.4      1 edge      0      10,667
r12    1.1 ECO, figures of record       sign-off but rtl  +23.6     0          +6.5      n/a         0      10,729
r13    1.0 in the 1.1 release run       sign-off, PASS    +25.6     0          +6.4      1 edge      0      10,667
r14    1.1 ECO, release bars            sign-off, PASS    +23.6     0          +6.5      n/a         0      10,729
r15    eight lanes, first layout        GDS               -71.9 /   -6.5 / 0   +7.7      8 tracks    0      13,886
                                                          +17.1
r16    eight lanes, whole sign-off      sign-off, FAIL    +13.2     0          +6.6      8 tracks    0      13,886
r17    eight lanes, straps moved east   sign-off but rtl  +15.1     0          +6.5      6 tracks    0      13,886
r19    eight lanes, --release, rtl      sign-off, PASS    +15.1     0          +6.5      6 tracks    0      13,886
r20    2.0's release run, eight lanes   sign-off, PASS    +15.1     0          +6.5      6 tracks    0      13,886
r21    2.0's release run, 1.0 and 1.1   sign-off, PASS    +25.6 /   0          +6.4 /    1 edge /    0      10,667 /
                                                          +23.6                +6.5      n/a                10,729
r22    CTU bookkeeping repair, ECOs     sign-off, parts   +17.9 /   n/a        +7.2 /    n/a         0      10,636 /
                                                          +14.5                +7.3                         13,754
r23    1.2, whole run                   sign-off, PASS    +24.2     0          +6.5      n/a         0      10,636
r24    2.1, every check but rtl         sign-off but rtl  +14.8     0          +6.5      n/a         0      13,754
r25    2.1's release run                sign-off, PASS    +14.8     0          +6.5      n/a         0      13,754
r26    1.2's release run                sign-off, PASS    +24.2     0          +6.5      n/a         0      10,636
=====  ===============================  ================  ========  =========  ========  ==========  =====  ===========

In r04 the first WNS and TNS are at placement and the second after routing and the ECO. In r05 the sign-off command's
slack check passed every setup and hold item in both modes at SS, TT and FF; its static IR drop failed at 4.70% (VDD)
and 4.15% (VSS). In r07 to r11 WNS and hold are the sign-off command's worst setup at SS and worst hold at FF,
and its drop was 1.26% (VDD) and 1.24% (VSS). Cell area is after synthesis, in um2, without macros. The release runs
r10 and r11 share one record, ``r10_release.rst``. r12 is release 1.1's metal-only ECO on the 1.0 database, whose
routing it changes on 35 nets only; its cell area is the ECO's synthesis, like 1.0's (``r12_eco.rst``). r13 and r14 are the release run of 1.1, one
``make signoff`` on a clean checkout of ``a2aa4d1`` (``r13_release.rst``).

r15 to r17 are the eight-lane derivative (``tekapo_fme_lanes8``). In r15 the first WNS and TNS are at placement
before the setup repair that the derivative's placement now runs, and the second after routing and the ECO round on the
flow's extraction; its overflow is global routing's last, which detailed routing cleared. r16 is the sign-off command's
whole run on r15's layout, which failed the static drop on VDD (2.50%) and the record check (no rows yet), and passed
its slack check in both modes at every corner (``r16_lanes8_signoff.rst``). r17 is the layout with the M7 and M9 straps
moved 4 um east, judged by the sign-off command without ``rtl`` and by the own checks (same record). r19 is the whole
run of that layout under the release bars, with ``rtl`` (``r19_lanes8_closure.rst``); r18, the same run on an earlier
commit, stopped with its machine and has no results. r20 is the derivative's release run, ``make signoff-lanes8`` on
a clean checkout of 2.0's release commit ``c168622`` (``r20_lanes8_release.rst``). In r16, r17, r19 and r20 WNS and
hold are the sign-off command's worst setup at SS and worst hold at FF.

r21 is the other release run of 2.0, ``make signoff`` on its own clean checkout of ``c168622``: the sign-off command
on 1.0 and, under ``--release``, on the ECO, side by side, with every figure of r13 and r14; its first figure in
each column is 1.0's and the second the ECO's (``r21_release.rst``).

r22 to r24 are the CTU bookkeeping repair: metal-only ECOs of 1.1's layout (release 1.2, ``tekapo_fme_eco2``) and of
the derivative's (release 2.1, ``tekapo_fme_lanes8_eco1``). In r22 WNS and hold are each ECO stage's own extraction,
the first figure 1.2's and the second 2.1's, and cell area is the repair's own synthesis of each copy; the sign-off
command judged them in parts there (``r22_repair.rst``). r23 is 1.2's whole run, with the sign-off command's worst
setup at SS and worst hold at FF (``r23_eco2_signoff.rst``); r24 is 2.1's sign-off command with every check but ``rtl``,
the same figures (``r24_lanes8_eco1.rst``). r25 and r26 are the release runs of 1.2 and 2.1, each on its own clean checkout of their
release commit ``22531ab``: ``make signoff-lanes8-eco1`` (``r25_lanes8_eco1_release.rst``) and ``make signoff-eco2``
(``r26_eco2_release.rst``), with the same figures.
