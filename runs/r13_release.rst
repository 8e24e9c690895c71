r13 and r14: the release run of 1.1
===================================

The release run of 1.1 is ``make signoff`` on one clean clone of commit ``a2aa4d1``, placed beside the locked limits so
that the ``lock`` check compares them, with ``build/`` a link to a folder outside it. It rebuilds 1.0 and the ECO, then
runs the sign-off command on both configurations side by side with two jobs each: the ECO's under ``--release``
(run r14), which serves as the ECO's whole run and its release bars, and 1.0's ten minutes later (run r13). The own
checks of both layouts follow.

.. code-block:: text

   git clone ... && ln -s EMPTY_FOLDER build
   make signoff        at 19cacf0, from 12:24 UTC: layout, views and ECO built in about 9 min; stopped at 12:38,
                       since the ECO's sign-off found no files.synth (make signoff did not build the ECO's synthesis)
   git pull            to a2aa4d1, which adds eco-synth to make signoff's prerequisites and changes nothing else
   make signoff        from 12:38:04 UTC: every stage up to date but the ECO's synthesis (10 s); the sign-off
                       command from 12:38:24 (r14) and 12:48:24 (r13)

The first start's build is kept: ``make`` redoes a stage when the content of its inputs changes, and no input of any
stage differs between the two commits, so the second ``make signoff`` found them up to date. Its layouts are those of
r10 and r12: the 1.0 final DEF has r10's md5 sum ``85337212ae9ccd62a0e99735d324f575`` and the ECO's r12's
``8b506502c4ca12db04dea23dcec68639``, and every hand-off view of both equals, byte for byte, the one built in r12's
build folder (GDS, DEF, netlist, LEF, both Liberty views, both SPEF files and both SDC files; the routed databases were
not compared).

r14: the ECO under the release bars
-----------------------------------

``signoff run signoff/tekapo_fme_eco1.toml --release -j 2`` ran from 12:38:24 to 15:18:48 UTC (2 h 40 min 24 s;
``rtl`` took 9,418 s of it). Its verdict line:

.. code-block:: text

   SIGNOFF PASS tekapo_fme_eco1: 32 passed; not applicable: antenna, levels

Its report marks the run as a release run, with nothing left unrun.

=============  ======  ===========================================================================================
Check          Result  Items and figures
=============  ======  ===========================================================================================
lock           pass    2 of 2: the project's copies equal the locked files, the ECO's limits among them
frozen         pass    10 of 10: ports, pins, pin order, outline, placement, base layers, clock tree (the three
                       listed flops), M8 and M9 unchanged; cells added, removed, resized, moved 0, 0, 0, 0; nets
                       rerouted 35
goals          pass    8 of 8: 16 x 16 PU 295 cycles (at most 304), turnaround 5 (at most 8), die 48,334 um2
                       (48,000 to 48,400), cells added, removed, resized, moved 0 each
rebuilt        pass    3 of 3: the 1.0 LEF equals the ECO's; ``views/tekapo_fme_eco1_slow.lib`` and ``_fast.lib``
                       equal the ones built
design         pass    14 of 14
size           pass    2 of 2: 76,329 cells after synthesis
structure      pass    7 of 7, with the 11 listed unread inputs
crossings      pass    8 of 8
bench          pass    16 of 16, twelve runs, 35.2 s together beside the 1.0 run
coverage       pass    3 of 3
mutants        pass    2 of 2 bars: 28 of 30 (1 more proved equivalent) and 18 of 20; survivors 2, 24, 98, 108
equiv          pass    6 of 6, compared with scan_en = 0
rtl            pass    7 of 7, 9,418 s; compared with scan_en = 0, and 1,437 of 43,727 compare points rest on 64
                       random runs of 20,000 cycles (vertical-filter partial sums among them), not on a proof
gatesim        pass    24 of 24
placement      pass    4 of 4
grid           pass    7 of 7
lvs            pass    7 of 7; no device extracted, since the kit has no LVS deck
parasitics     pass    3 of 3
electrical     pass    13 of 13
slack          pass    42 of 42: setup SS +23.6, TT +143.3, FF +206.3 ps; hold SS +25.0, TT +14.8, FF +6.5 ps;
                       shift setup SS +165.6 ps
corners        pass    11 of 11
power          pass    4 of 4: 155.2 mW at TT on the workload (estimate)
macros         pass    15 of 15
ir             pass    2 of 2: 1.26% VDD, 1.24% VSS
routing        pass    6 of 6
drc            pass    3 of 3 on 104 of 520 windows; 73,553 markers in 15 unjudged rules
exceptions     pass    3 of 3
constrained    pass    19 of 19
clocks         pass    16 of 16
sdc            pass    23 of 23
faults         pass    1 of 1: the 1.0 control port planted into the copy fails the 4.0 / 4.0 ns control-port run
record         pass    32 of 32 figures within 2% of ``runs/signoff.csv`` (r12)
antenna        n/a     the kit has no antenna rules
levels         n/a     no macro is a hardened block
=============  ======  ===========================================================================================

The ten worst setup paths at SS of the ECO's database, from the own checks of this run (``make worst-paths``), are
those of r12 (*r12*): ``col_valid`` to the collocated buffer's beat registers, +24.5 ps to +25.8 ps, and +27.6 ps
between registers.

r13: 1.0 beside it
------------------

``signoff run signoff/tekapo_fme.toml -j 2`` ran from 12:48:24 to 15:34:56 UTC (2 h 46 min 32 s; ``rtl`` took 9,973 s
of it). Its verdict line:

.. code-block:: text

   SIGNOFF PASS tekapo_fme: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed with r10's item counts and figures: setup SS +25.6, TT +143.7, FF +206.2 ps; hold SS +25.0, TT
+15.0, FF +6.4 ps; 155.2 mW; a drop of 1.26%; ``rtl`` 7 of 7 with 1,431 of 43,718 compare points on random cycles;
``rebuilt`` 3 of 3 (its Liberty views now named one by one); ``record`` 32 of 32 within 2% of ``runs/signoff.csv``.
The four checks not applicable are r10's.

Memory
------

``make signoff`` sampled the used memory every 30 s. It peaked at 44.4 GB of 47 at 14:04:48 UTC, while the own checks
of both layouts ran in the same clone beside the two runs (see below); before them, with the two runs alone in their
timing checks, it reached 43.2 GB at 13:45:55. At 14:03:03 a watch script meant to pause only r13's process tree below
4 GB of free memory paused both runs (its pattern matched the shell of the ``make`` recipe, which names both
configurations), and both were resumed by hand at 14:04:50; neither run lost a check to it, as the verdicts show. The
script was then corrected to match r13's own process, and paused nothing more. Two jobs each is therefore the most
that two whole runs can take on this machine, with about 3 GB to spare at the peak.

Own checks
----------

The own checks of both layouts ran twice in the release clone: once from 13:54 to 14:01 UTC beside the sign-off
command, at low priority, to have their result early, and once by ``make signoff`` after both runs ended. Both times
every check passed.

On 1.0's layout: the floorplan and placed-design check passed every item (136 spare clusters, 122.9 um2, 1.03% of
11,963 um2 of cells; 14,031 of 14,031 scan flops on 36 chains), the equivalence check proved ``final.v`` equal to the
RTL in 30 s, every chain shifted, the four-state reset simulation found every ready and valid known in all 304
samples, and the view manifest's and the pin map's bad cases were caught. On the ECO's layout: the floorplan and spare
check passed (13 spare gates used, 1.75 um2; 121.2 um2 free, 0.97% of 12,519 um2; every row within 12.3 um of a cluster
with a free gate; 14,031 of 14,031 scan flops on 36 chains) and its bad case was caught; the route record found the
35 touched nets and no other changed, and its bad case was caught; every chain shifted; the reset simulation of the
patched RTL passed; SLVT 23.90%, hold buffers 2.53%; the per-macro report gave insertion 261.3 / 164.2 ps and skew
59.5 / 36.0 ps at SS / FF. In the second pass ``make`` found the per-macro sessions of the first up to date and took
their tables again; every other check ran anew.

Hand-off views (``make view-manifest``, ``make eco-view-manifest``):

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

1.0's views equal r10's manifest but for the GDS and the two SPEF files, which r10 wrote with their dates; they are
now written without them, so both SPEF files are equal (the extraction rules hold one process model) and every view
rebuilds bit for bit. The ECO's LEF equals 1.0's.

``make signoff`` ended at 15:36:54 UTC with exit 0, 2 h 58 min 50 s after its start. Release 1.1 is therefore commit
``a2aa4d1``: ``make signoff`` on one clean checkout printed ``SIGNOFF PASS`` for ``tekapo_fme`` (r13) and for
``tekapo_fme_eco1`` under ``--release`` (r14), with the ECO's goals and ``[frozen]`` met, and the own checks of both
layouts passed.
