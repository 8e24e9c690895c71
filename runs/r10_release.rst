r10 and r11: the release runs of 1.0
====================================

Release 1.0 is commit ``511269f`` (RTL ``f252b44``). Both runs used one clean clone of it, with ``build/`` a link to
an empty folder, placed where the ``lock`` check finds the locked limits and compares them:

.. code-block:: text

   git clone ... && ln -s EMPTY_FOLDER build
   make gds views                                                 5 min 54 s, 02:58 to 03:04 UTC
   r10: make signoff MACRO_CLOCK_RUN=r10 SIGNOFF_FLAGS="-j 7"     2 h 19 min 37 s, from 03:04 UTC
   r11: signoff run signoff/tekapo_fme.toml --release -j 4 --out build/signoff/release
                                                                  2 h 28 min 37 s, from 03:39 UTC

``make signoff`` found synthesis, layout and views up to date and went straight to the sign-off command, then ran the
own checks, the per-macro report and the view manifest. r11 ran on the same build once r10's layout and timing checks
had ended. A first start of r11 at 03:04, side by side with r10 from the start, was stopped after 9 min with 0.9 GB
of memory left (both runs in their timing checks at once), and started again at 03:39; its lines are not used. The
final DEF of r10 has the md5 sum ``85337212ae9ccd62a0e99735d324f575``, the same as r09's.

r10: the whole run
------------------

``make signoff`` ran the sign-off command from 03:04 to 05:19 UTC (2 h 15 min 17 s; ``rtl`` took 8,114 s of it), then
the own checks, the view manifest, until 05:24. Its verdict line:

.. code-block:: text

   SIGNOFF PASS tekapo_fme: 30 passed; not applicable: frozen, antenna, levels, faults

=============  ======  ===========================================================================================
Check          Result  Items and figures
=============  ======  ===========================================================================================
lock           pass    2 of 2: the project's copies equal the locked limits
frozen         n/a     nothing is frozen
rebuilt        pass    3 of 3: the committed LEF and both Liberty views equal the ones built
design         pass    14 of 14
size           pass    2 of 2: 75,810 cells after synthesis
structure      pass    7 of 7, with the 11 listed unread inputs
antenna        n/a     the kit has no antenna rules
bench          pass    15 of 15, eleven runs
coverage       pass    3 of 3
placement      pass    4 of 4
crossings      pass    7 of 7
equiv          pass    6 of 6, compared with scan_en = 0
lvs            pass    7 of 7; no device extracted, since the kit has no LVS deck; macros as their LEF pins
grid           pass    7 of 7
electrical     pass    13 of 13
parasitics     pass    3 of 3
slack          pass    42 of 42
corners        pass    11 of 11
gatesim        pass    22 of 22
power          pass    4 of 4: 155.2 mW at TT on the workload (estimate)
macros         pass    15 of 15
ir             pass    2 of 2: 8.84 mV (1.26%) VDD, 8.67 mV (1.24%) VSS at the collocated register file
routing        pass    6 of 6
drc            pass    3 of 3 on 104 of 520 windows; 73,555 markers in 15 unjudged rules
exceptions     pass    3 of 3
constrained    pass    19 of 19
clocks         pass    16 of 16
sdc            pass    23 of 23
mutants        pass    2 of 2 bars; survivors 2, 24, 98 and 107 (``signoff/pending``)
rtl            pass    7 of 7, 8,114 s; compared with scan_en = 0, and 1,431 of 43,718 compare points rest on
                       20,000 random cycles, not on a proof
levels         n/a     no macro is a hardened block
goals          pass    4 of 4: bench_pu16_cycles 295 (at most 304), die_area_um2 48,334 (48,000 to 48,400)
faults         n/a     no ``[[fault]]`` is listed
record         pass    32 of 32 figures within 2% of ``runs/signoff.csv`` (r09)
=============  ======  ===========================================================================================

Timing of the slack check, worst slack in ps; every TNS is zero, since no path has negative slack.

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +25.6        +143.7       +206.2       +25.0        +15.0        +6.4
shift  +197.4       +397.0       +505.6       +25.0        +15.0        +6.4
=====  ===========  ===========  ===========  ===========  ===========  ===========

=======================================  =================================================================
Figure                                   r10
=======================================  =================================================================
static drop                              8.84 mV (1.26%) VDD, 8.67 mV (1.24%) VSS, collocated register file
power on the workload, TT                155.2 mW, of which 113.7 mW in the macros (estimate)
die and core                             250.02 x 193.32 um (48,334 um2), core 245.7 x 189.0 um (46,437 um2)
utilization                              55.1% (cells and macros over the core)
cells                                    75,810 after synthesis; 90,111 placed cells; cell area 12,519 um2
SLVT share, hold buffers                 23.9% of cells, 2.53% of cell area (``make clock-reports``)
clock insertion and skew                 261.3 ps and 59.5 ps at SS, 164.2 ps and 36.0 ps at FF, over flops
                                         and SRAM clock pins (``doc/macro_clock.rst``, generated in r10)
port registers                           678 on ``clk_core`` within 21.3 ps of the mean arrival at SS (at
                                         most 42.1 ps)
worst slack at a macro                   input setup +402.6 ps, input hold +21.0 ps, read data to the first
                                         flops +507.2 ps setup and +117.2 ps hold, shift-mode input hold
                                         +21.0 ps (``doc/macro_clock.rst``)
bench                                    295 cycles for a 16x16 PU on the RTL and on both netlists; a
                                         turnaround of 5 cycles at each of the 14 PU sizes
=======================================  =================================================================

The per-macro report and the slack check read the same extraction. The check's worst setup ends at the ``col_valid``
beat registers and its worst hold at a ``ctl_addr`` input register, and no macro pin is among them: every macro
slack of the report (the worse of SS and FF) lies above the check's worst of the same kind over the corners, and none
is negative. The report
was compared with the check's worst items only; the check lists no slack for each macro pin.

Ten worst setup paths at SS, on sign-off's parasitics (``make worst-paths``), all under the ``col_valid`` port budget:

.. code-block:: text

   slack ps  startpoint   endpoint
   23.8      col_valid    u_collocated_buffer.beat[72]$_DFFE_PP_/D
   23.9      col_valid    u_collocated_buffer.beat[11]$_DFFE_PP_/D
   24.1      col_valid    u_collocated_buffer.beat[99]$_DFFE_PP_/D
   24.1      col_valid    u_collocated_buffer.beat[36]$_DFFE_PP_/D
   24.1      col_valid    u_collocated_buffer.beat[1]$_DFFE_PP_/D
   24.8      col_valid    u_collocated_buffer.beat[75]$_DFFE_PP_/D
   24.8      col_valid    u_collocated_buffer.beat[98]$_DFFE_PP_/D
   24.9      col_valid    u_collocated_buffer.beat[95]$_DFFE_PP_/D
   25.0      col_valid    u_collocated_buffer.beat[62]$_DFFE_PP_/D
   25.0      col_valid    u_collocated_buffer.beat[65]$_DFFE_PP_/D

The project's timer reads these 1.8 ps below the sign-off command's 25.6 ps on the same parasitics. Between
registers the worst is +27.6 ps, a lane's SATD accumulator.

Own checks of r10, run by ``make signoff`` after the sign-off command: the floorplan and placed-design check passed
every item (136 spare clusters, 122.9 um2, 1.03% of 11,963 um2 of cells; every row within 12.3 um of a cluster; 14,031
of 14,031 scan flops on 36 chains), the equivalence check proved ``final.v`` equal to the RTL in 35 s, every one of the
36 chains shifted at 200 MHz, the four-state reset simulation found every ready and valid known in all 304 samples,
and ``view-manifest-bad`` caught the folder without its GDS.

Hand-off views of r10 (``make view-manifest``, ``build/views/manifest.txt``):

.. code-block:: text

   view                                  bytes  sha256
   tekapo_fme.odb                    319285614  8e0534aac081b6ad25bc54a4f9c98418acbef017f4a6e9ebd63a59ce99a497d8
   tekapo_fme.def                    148424487  a4bdd97c8d39e194d2f0834c677bb31a8aacae70ac30c6d152737be1370865ad
   tekapo_fme.gds                    150600056  73fe9a14ec217ba22660a01f681248d78e1398eb953b96103c47b0b799b07c8e
   tekapo_fme.v                       11431489  6b12a96259f6da12cd5b9ef7c56d3fc4ebbc6ea108ab6465440b6dc14c019664
   tekapo_fme.lef                       123996  9e4043f5b5e354e2d8bda44cfab3d23f1ee4e2c77185161ceb4788b0f9f112c9
   tekapo_fme_slow.lib                 1915411  4775b1a2b06d7129d7fe7db1e2cab6916ddd3386ec48a6d7d7bc3141be7652a5
   tekapo_fme_fast.lib                 1955686  ff3c0d4dbcaf1e5953ceed7c4878da56518011ce28e5edc1fa65dc8c0bd6e3a2
   tekapo_fme_slow.spef              143746663  ed532ca27ee3be42204568b6c112aa16c79524822150f73666fd431ac8300a08
   tekapo_fme_fast.spef              143746663  d4618750e3f7ee3c1270bcc898ca071c063326d1b7eee81b03f585a959baf97f
   tekapo_fme_func.sdc                  361637  4f9872bd94ca7f2f405f192f8760b421db7c4b31ce617d4b3448cf027f9ec549
   tekapo_fme_shift.sdc                 361710  4c42854f0a7ec3b0511bba6bd1126cd9fef644e72fd974b06ab133e890ac70e5

The pin map (``scripts/pin_map.py``, committed after the release commit) was run on r10's ``build/views/tekapo_fme.lef``
and gives the map of *Tekapo-FME integration notes*, Outline and pins; that LEF equals the committed ``views/`` copy.
``doc/macro_clock.rst`` was written by r10 and differs from r08's only in its header line.

r11: the release bars
---------------------

The release bars ran from 03:39 to 06:08 UTC (``rtl`` took 8,892 s), and every check ended:

.. code-block:: text

   SIGNOFF PASS tekapo_fme: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release run, with nothing left unrun. Each check passed with the same item counts and
figures as in r10: worst setup +25.6 ps (func, SS), worst hold +6.4 ps (FF), 155.2 mW, a drop of 1.26%, and the
record check found all 32 figures within 2% of ``runs/signoff.csv``. ``lock`` compared the locked limits (2 of 2),
and the four checks not applicable are the same as r10's: nothing is frozen, the kit has no antenna rules, no macro
is a hardened block, and no ``[[fault]]`` is listed.

The project's own pending row, ``mutant_survivors``, is not a sign-off item, and the release bars do not read it. It
stays open: the survivors 2, 98 and 107 are neither killed nor proved (*README*, Closed and open).

Release 1.0 is therefore commit ``511269f``, signed off by r10 and r11. CI (``.ci/run``, which calls ``make ci``) passed
in 11 min 3 s from a fresh clone of commit ``b6954e0``, the release commit with the pin map, the three-hour mutant
proofs and their tools lines added, and again in 9 min 41 s from a fresh clone of commit ``712dde7``, which adds
these records.

Fourth attempt at the undecided mutants
---------------------------------------

The two proofs of r08 for survivors 2, 98 and 107 stopped when their 15 min budgets ran out, an eighth of the
equivalence tool's default budget. ``make mutant-proofs-long`` runs the coupled proof again with three hours each, the
three side by side with four threads each, from 04:34 UTC in a clean checkout of commit ``b6954e0``, whose RTL is the
release's. Each mutant's netlist was first proved equal to its own RTL, within seconds. Then, against the original
RTL:

.. code-block:: text

   rate_half_index_bit8  no answer after 1 h 24 min: the tool found no relation between the registers
   lane2_valid_stuck     no answer after 1 h 52 min (6,725 s): the search for a relation between the registers
                         used up its share of the budget without finding one
   lane3_valid_stuck     no answer after 1 h 52 min (6,718 s), the same way

``make mutant-proofs-long`` failed, as it must on any verdict but a proof, after 1 h 52 min. None of the three proofs
found a difference, and none proved the designs equal, so the survivors stay open in ``signoff/pending``. A longer
budget is unlikely to help, since the tool gave up on the search for a register relation rather than on time alone;
a proof would need a relation to be given to it, such as the invariant that the lane valid of lanes 2 and 3 is high
whenever the SATD stage reads it. The equivalence tool's own lines stand in ``tools/logs/mutant_proofs.txt``.
