r06: drop split by level and the new power grid
===============================================

The static drop of r05 (4.70% on VDD, 4.15% on VSS, against 2%) was split by grid level with ``make ir-split`` on the
r05 routed database and the r05 sign-off run's instance power (``power/instances.tsv``, plus the macro power that the
limits add). Each solve makes the levels above one level ideal, so the step from one solve to the next is that level's
share. The solver is the open one that sign-off runs, and with no level ideal it gives exactly the sign-off figures
(32.90 mV and 29.06 mV at the same pin). The layout tool's own solver read 40.9 mV and 44.5 mV on the same database, so
it was not used for the split (``tools/README.rst``).

Split of r05
------------

Drop in mV at the worst pin of each place. The north band cell is the worst cell above the lowest north macro, the
south cell the worst cell in the south half.

============================  =============  ==============  ==============  =============  ==============  ==============
Level                         VDD macro      VDD north cell  VDD south cell  VSS macro      VSS north cell  VSS south cell
============================  =============  ==============  ==============  =============  ==============  ==============
M9 to M8 (V8, M8)             1.88           1.39            1.07            0.31           0.19            0.14
M8 to M7 (V7, M7)             12.28          7.28            5.61            10.37          6.96            3.62
M7 to M6 (V6, M6)             6.23           4.49            3.73            7.23           3.46            2.89
M6 to M5 (V5, M5)             7.60           1.22            1.13            6.73           1.51            1.10
M5 to M4 (V4, M4)             4.92           0.50            0.50            4.41           0.48            0.28
M4 to the M1 and M2 rails     n/a            8.02            9.27            n/a            9.64            5.62
total                         32.90 (4.70%)  22.91 (3.27%)   21.32 (3.05%)   29.06 (4.15%)  22.23 (3.18%)   13.65 (1.95%)
============================  =============  ==============  ==============  =============  ==============  ==============

The worst macro is the collocated register file in the north-east corner (2 mW of macro power on top of Liberty's),
the north cell an SRAM clock buffer at (158.3, 187.7) um, and the south place a filler at (74.6, 18.1) um beside the
clock buffers of the south macros. The drop is not a north-band problem alone: the south half is at 3% on VDD as well.

What each level shows:

- M8 to M7 is the largest share everywhere. The M7 straps (0.544 um every 21.6 um) carry the current of a 21.6 um
  square between M8 crossings that are 21.6 um apart.
- M7 to M6 follows from the same pitch: each M6 strap runs 21.6 um between M7 crossings.
- M6 to M5 is large only at the macros. A macro's current reaches M6 through V5 bars where the macro grid's 0.12 um
  M5 straps cross the 10.8 um M6 pitch, two cuts at each crossing.
- M5 to M4 is the macro pins' own M4 stripes, which run 4.32 um between M5 macro straps.
- At the cells, 35 to 45% of the drop lies in the M1 and M2 rails and the V2 to V4 stacks, which are 10.8 um apart.

Candidates
----------

Each candidate was built by the flow's grid script on the r05 placement, with the old grid removed, and solved with the
same power. Only the base solve counts here; the split of the chosen one is below.

=========  =====  =====  =====  ===========  ==============  ========  ========
Candidate  M5     M6     M7     M8 and M9    Macro M5        VDD       VSS
=========  =====  =====  =====  ===========  ==============  ========  ========
r05        10.8   10.8   21.6   21.6         0.12 at 4.32    4.70%     4.15%
B          5.4    10.8   10.8   10.8         0.216 at 2.16   2.10%     1.63%
A          5.4    5.4    10.8   10.8         0.216 at 2.16   1.26%     1.24%
=========  =====  =====  =====  ===========  ==============  ========  ========

Pitches are in um between straps of one net. B leaves the M6 pitch at 10.8 um and misses at the collocated file
(M7 to M6 3.9 mV, M6 to M5 2.5 mV). A was taken. Its split at the same places:

============================  =========  ==============  ==============  =========  ==============  ==============
Level                         VDD macro  VDD north cell  VDD south cell  VSS macro  VSS north cell  VSS south cell
============================  =========  ==============  ==============  =========  ==============  ==============
M9 to M8                      1.06       0.10            0.12            0.16       0.02            0.01
M8 to M7                      2.15       0.32            0.20            2.30       0.20            0.14
M7 to M6                      2.30       0.51            0.11            3.16       0.51            0.08
M6 to M5                      1.24       1.17            0.13            1.22       1.38            0.13
M5 to M4                      2.08       0.24            0.16            1.82       0.30            0.16
M4 to the M1 and M2 rails     n/a        3.48            4.49            n/a        4.02            4.30
total                         8.83       5.82            5.21            8.67       6.42            4.82
============================  =========  ==============  ==============  =========  ==============  ==============

At global route on the new grid (with the spare cells in place) setup was +19.7 ps and hold +10.0 ps after repair,
against +21.8 ps and +10.0 ps on the old grid, with one overflowing edge left before the incremental reroute and 17%
of the tracks in use. The routed result and the sign-off run that measures the new grid are r07.
