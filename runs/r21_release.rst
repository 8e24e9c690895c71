r21: 1.0 and 1.1 in the release run of 2.0
==========================================

Run r21 is ``make signoff`` on one clean clone of the release commit of 2.0, ``c168622``, placed beside the locked
limits so that the ``lock`` check compares them, with ``build/`` a link to an empty folder outside it. It was started
first in its session and ran alone on the machine. It rebuilds 1.0 and the ECO, runs the sign-off command (version
1.6d) on both configurations side by side with two jobs each, the ECO's under ``--release`` and 1.0's ten minutes
later, then the own checks of both layouts, the view sums and the pin map. It is the second of the two release runs
of 2.0; the first, ``make signoff-lanes8`` on its own clean checkout of the same commit, passed (r20,
``r20_lanes8_release.rst``). Run r21 is the one record of both configurations in this run, as r13 and r14 were for
1.1.

.. code-block:: text

   git clone ... && git checkout c168622 && ln -s EMPTY_FOLDER build
   make signoff        from 13:53:30 UTC; layouts, views and ECO built by 13:59:17; the sign-off command on the
                       ECO from 13:59:17 to 15:53:03 UTC, on 1.0 from 14:09:17 to 15:44:07 UTC; the own checks,
                       view sums and pin map to 15:58:15 UTC; 2 h 4 min 45 s in all, exit 0

Its layouts are r10's and r12's: 1.0's final DEF has r10's md5 sum ``85337212ae9ccd62a0e99735d324f575`` (checked by
``make`` before the ECO starts from it) and the ECO's r12's ``8b506502c4ca12db04dea23dcec68639``. Every hand-off view
of both configurations has the SHA-256 sum listed in ``r13_release.rst`` (GDS, DEF, routed database, netlist, LEF,
both Liberty views, both SPEF files and both SDC files; eleven of eleven for each).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tekapo_fme_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tekapo_fme: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO's report marks the run as a release run and 1.0's as not; both list nothing left unrun.

=============  ==========  ==========  =================================================================================
Check          1.1 (ECO)   1.0         Items and figures
=============  ==========  ==========  =================================================================================
lock           3 of 3      3 of 3      the project's copies equal the locked files
frozen         10 of 10    n/a         ECO: ports, pins, pin order, outline, placement, base layers, clock tree, M8, M9
                                       unchanged; cells added, removed, resized, moved 0, 0, 0, 0; 35 nets rerouted
goals          8 of 8      4 of 4      16 x 16 PU 295 cycles (at most 304), turnaround 5 (at most 8), die 48,334 um2
                                       (48,000 to 48,400); ECO: cells added, removed, resized, moved 0 each
rebuilt        3 of 3      3 of 3      the committed LEF and both Liberty views equal the ones built
design         14 of 14    14 of 14
size           2 of 2      2 of 2      76,329 (ECO) and 75,810 (1.0) cells after synthesis
structure      7 of 7      7 of 7      11 listed unread inputs
crossings      8 of 8      7 of 7
bench          16 of 16    15 of 15
coverage       3 of 3      3 of 3      lines 99.4%, branches 98.0% (ECO); 99.4%, 97.8% (1.0)
mutants        2 of 2      2 of 2      28 of 30 (1 more proved equivalent) and 18 of 20; survivors 2, 24, 98 and 108
                                       (ECO), 2, 24, 98 and 107 (1.0), the four that ``make mutant-proofs`` and
                                       ``make mutant-proofs-miters`` prove unable to reach an output
equiv          6 of 6      6 of 6      compared with ``scan_en`` = 0
rtl            7 of 7      7 of 7      6,638 s (ECO) and 5,674 s (1.0); compared with ``scan_en`` = 0; 1,437 of 43,727
                                       (ECO) and 1,431 of 43,718 (1.0) compare points rest on 64 random runs of 20,000
                                       cycles (vertical-filter partial sums among them), not on a proof
gatesim        24 of 24    22 of 22
placement      4 of 4      4 of 4
grid           7 of 7      7 of 7
lvs            7 of 7      7 of 7      no device extracted, since the kit has no LVS deck
parasitics     3 of 3      3 of 3
electrical     13 of 13    13 of 13
slack          42 of 42    42 of 42    ECO: setup SS +23.6, TT +143.3, FF +206.3 ps; hold SS +25.0, TT +14.8, FF +6.5
                                       ps; shift setup SS +165.6 ps. 1.0: setup SS +25.6, TT +143.7, FF +206.2 ps;
                                       hold SS +25.0, TT +15.0, FF +6.4 ps; shift setup SS +197.4 ps
corners        11 of 11    11 of 11
power          4 of 4      4 of 4      155.2 mW at TT on the workload (estimate)
macros         15 of 15    15 of 15
ir             2 of 2      2 of 2      1.26% VDD, 1.24% VSS (8.84 and 8.67 mV, at the collocated buffer's macro)
routing        6 of 6      6 of 6
drc            3 of 3      3 of 3      on 104 of 520 windows; 73,553 (ECO) and 73,555 (1.0) markers in 15 unjudged rules
exceptions     3 of 3      3 of 3
constrained    19 of 19    19 of 19
clocks         16 of 16    16 of 16
sdc            23 of 23    23 of 23
faults         1 of 1      n/a         the 1.0 control port planted into the copy fails the 4.0 / 4.0 ns control run
record         32 of 32    32 of 32    every figure within 2% of ``runs/signoff.csv`` (r09 for 1.0, r12 for the ECO)
antenna        n/a         n/a         the kit has no antenna rules
levels         n/a         n/a         no macro is a hardened block
=============  ==========  ==========  =================================================================================

Every item count and figure is r13's and r14's (``r13_release.rst``). The ``rtl`` check took 5,674 s and 6,638 s
where r13 and r14 took 9,973 s and 9,418 s, with the same compare points proved and the same ones left to random
cycles; the run as a whole took 2 h 5 min where r13 and r14 took 2 h 59 min. The record does not say why the machine
was faster.

Memory
------

``make signoff`` sampled the used memory every 30 s. It peaked at 45.8 GB of the machine's 48.3 GB (45,839 MB of
48,330) at 14:37:17 UTC, with both runs in their timing checks, and stayed below 43 GB at every other sample. The
peak is 1.4 GB above r13's and r14's (44.4 GB, there with the own checks beside the runs), which leaves 2.5 GB: two
jobs each remains the most that two whole runs can take side by side on this machine. From 14:42 UTC a watch script
outside the clone stood ready to pause 1.0's process tree below 1.5 GB of available memory; it never acted.

Own checks
----------

After both runs, ``make signoff`` ran the own checks of both layouts, and every check passed.

On 1.0's layout: the floorplan check at the floorplan and placed stages passed every item (136 spare clusters,
122.9 um2 free, 1.03% of 11,963 um2 of cells; every row within 12.3 um of a spare cluster with a free gate; 14,031 of
14,031 scan flops on 36 chains); the equivalence check proved ``final.v`` equal to the RTL in 25 s; every chain shifted
(36 chains, 494 edges at 5.0 ns); the four-state reset simulation found every ready and valid known in all 304 samples;
SLVT 23.90% and hold buffers 2.53% of cell area; the per-macro report gave insertion 261.3 / 164.2 ps and skew 59.5 /
36.0 ps at SS / FF; the view manifest's and the pin map's bad cases were caught.

On the ECO's layout: the floorplan and spare check passed (13 spare gates used; 14,031 of 14,031 scan flops on 36
chains) and its bad case was caught; the route record found the 35 touched nets of 96,933 and no other changed, and
its bad case was caught; every chain shifted; the reset simulation of the patched RTL passed; the per-macro report gave
r13's figures. The ten worst setup paths at SS of the ECO's database (``make worst-paths``) are r13's: ``col_valid``
to the collocated buffer's beat registers, +24.5 ps to +25.8 ps, and +27.6 ps between registers. On 1.0's database
the same ten input paths read +23.8 to +25.0 ps and the register paths the same as the ECO's.

Hand-off views (``make view-manifest``, ``make eco-view-manifest``), as ``make signoff`` printed them:

.. code-block:: text

   1.0, build/views                      bytes  sha256
   tekapo_fme.odb                    319285614  8e0534aac081b6ad25bc54a4f9c98418acbef017f4a6e9ebd63a59ce99a497d8
   tekapo_fme.def                    148424487  a4bdd97c8d39e194d2f0834c677bb31a8aacae70ac30c6d152737be1370865ad
   tekapo_fme.gds                    150600056  10576cbfd0dfe128f80d0774e4bb7d9628cc70812e1cad870d91e62b1e3d2707
   tekapo_fme.v                       11431489  6b12a96259f6da12cd5b9ef7c56d3fc4ebbc6ea108ab6465440b6dc14c019664
   tekapo_fme.lef                       123996  9e4043f5b5e354e2d8bda44cfab3d23f1ee4e2c77185161ceb4788b0f9f112c9
   tekapo_fme_slow.lib                 1915411  4775b1a2b06d7129d7fe7db1e2cab6916ddd3386ec48a6d7d7bc3141be7652a5
   tekapo_fme_fast.lib                 1955686  ff3c0d4dbcaf1e5953ceed7c4878da56518011ce28e5edc1fa65dc8c0bd6e3a2
   tekapo_fme_slow.spef              143746654  97cae769c4f45e84d36cce598214d6ae1e0da063cd270315f0f1ceea7fbe9917
   tekapo_fme_fast.spef              143746654  97cae769c4f45e84d36cce598214d6ae1e0da063cd270315f0f1ceea7fbe9917
   tekapo_fme_func.sdc                  361637  4f9872bd94ca7f2f405f192f8760b421db7c4b31ce617d4b3448cf027f9ec549
   tekapo_fme_shift.sdc                 361710  4c42854f0a7ec3b0511bba6bd1126cd9fef644e72fd974b06ab133e890ac70e5

   1.1, build/eco/views                  bytes  sha256
   tekapo_fme.odb                    319308705  b4d178476aadc18347efa5f7688936c21ff50ecc8833b93d4537f185898c09c6
   tekapo_fme.def                    148441879  a38f4ab2f7924037a2bc8a247ae9cbd9bd633b7bb9444544a758f8b077d016a6
   tekapo_fme.gds                    150624454  b8f257fea43e6f60cd700f65337c72630bd8dc867ceeb951fcae2136f852cdc3
   tekapo_fme.v                       11432178  788e8df225728f39342255e0a62f1419a31128dbe0841df396cdc818cbfc4e48
   tekapo_fme.lef                       123996  9e4043f5b5e354e2d8bda44cfab3d23f1ee4e2c77185161ceb4788b0f9f112c9
   tekapo_fme_slow.lib                 1915659  c93cf345e1abd45a637c41344bacf77ed2c5efa5fb8aed26af1d9832fb2b78b2
   tekapo_fme_fast.lib                 1955661  f8f1eb623c4e0d33bee018fec2a8f1eb49a5ca42d8f732762b175b041d9c78e5
   tekapo_fme_slow.spef              143780165  84cdcfc5fb4c1c28d37a87f91acff99e363f3fe4ed3f63487c470642408cd5d0
   tekapo_fme_fast.spef              143780165  84cdcfc5fb4c1c28d37a87f91acff99e363f3fe4ed3f63487c470642408cd5d0
   tekapo_fme_func.sdc                  393839  3e5afc0cd22d36ac75b1494e5a21acb553ea62e37d4aa91936f5e95c79dd45ae
   tekapo_fme_shift.sdc                 393912  3569989c7ed129b15dfdc7842b423fd5fc4ed7b5f74a3d655739892f0cfc21d0

The derivative's views and their sums are in ``r20_lanes8_release.rst``; r20 built them on its own clean checkout
of the same commit.

Verdict of the release
----------------------

Release 2.0 is commit ``c168622``. On one clean checkout of it, ``make signoff-lanes8`` printed ``SIGNOFF PASS
tekapo_fme_lanes8: 31 passed`` under ``--release`` (r20); on another, ``make signoff`` printed ``SIGNOFF PASS
tekapo_fme_eco1: 32 passed`` under ``--release`` and ``SIGNOFF PASS tekapo_fme: 30 passed`` (r21). Both passed their
own checks, and every hand-off view of 1.0 and 1.1 is byte for byte that of their releases.
