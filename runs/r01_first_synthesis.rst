r01: first synthesis and the lane count
=======================================

Synthesis of the whole RTL at the slow corner, with LVT flops, before scan and layout, at ``LANES`` = 8 and at
``LANES`` = 4. Figures are from the synthesis reports (``counts.txt``) of the RTL as committed with this record.

=======  ========  =========  ==============  ===========  ===================
Lanes    Cells     Registers  Cell area um2   SLVT share   Estimated WNS
=======  ========  =========  ==============  ===========  ===================
8        143,932   23,222     20,495          21.2%        -123 ps (layout estimate)
4        86,193    15,360     12,395          18.2%        -182 ps (layout estimate)
=======  ========  =========  ==============  ===========  ===================

Each lane costs about 14,400 cells and 2,000 registers: two sets of four 8-tap horizontal filters, two eight-row
histories of 4 x 15 bits, four 8-tap vertical filters on 15-bit values and its SATD. The specification estimates about
50,000 cells, and neither count is near it. Four lanes come nearest, so ``LANES`` is set to 4. The specification's cycle
bound for four lanes is 304 cycles for a 16 x 16 PU. The locked goal of 176 cycles is the eight-lane bound, so it stays
open with that reason.

The latest path at both counts runs through a lane's vertical filter, from the registered phase to the partial sums
(``g_lane[*].u_lane.g_vertical[*].u_filter``). The filter's phase selection and tap products have to be split over
another stage.
