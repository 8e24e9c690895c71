Integration notes
=================

Tekapo-FME is delivered as one hard block with its routed database, GDS, LEF, Liberty at the slow and fast corners,
the final netlist, SPEF and SDC (``make views``). These notes give what the chip level must provide and what it can
rely on. Ports, records and registers are in ``interface.rst``.

Placement and pins
------------------

The block is a rectangle 1.3 times as wide as tall, of about 259.5 x 200.6 um. Pins lie on M4 (west and east edges)
and M5 (north and south edges), grouped by interface:

=======  ===============================================  =====
Edge     Pins                                             Layer
=======  ===============================================  =====
west     ``pu_``, ``src_``                                M4
north    ``ref_``, ``col_``                               M5
east     ``result_``, ``motion_``                         M4
south    ``clk_core`` and ``clk_ctl`` at the middle;      M5
         ``ctl_``, resets and scan at the east end
=======  ===============================================  =====

The block's own keep-out for the process monitor and thermal sensor is 24 x 24 um, centered at 40% of the width and
55% of the height. It holds no cells and no M1 to M4 shapes. The chip level may place the sensor there and route over
it on M5 to M7.

Power
-----

VDD and VSS are brought in on the M8 and M9 mesh, which carries nothing else. The chip's bumps or straps connect to
the block's M9 pins. Signals use M1 to M7. For IR analysis the macros count 3 mW for each 256x64, 5 mW for each
256x128 and 2 mW for the 64x64. The block's share of the static drop limit is given with the sign-off figures in the
README. In a hierarchy the drops of the levels add, so the chip level must keep its own drop within the remainder.

Clocks and resets
-----------------

``clk_core`` is 1.188 GHz, twice the 594 MHz pixel clock, and ``clk_ctl`` 250 MHz, asynchronous to it. Both are
driven into the block at the middle of the south edge. The block's clock insertion delay and skew are reported per
corner with the sign-off figures, with the arrival and hold slack at each macro clock pin
(``build/clock_reports/macro_clock_ss.rpt`` and ``_ff.rpt`` after ``make clock-reports``).

``rst_core_n`` must be the reset of the whole encoder pipeline: the search engine, the fetch engine and mode decision
restart at a picture start with the block, because the streams carry no framing that could be found again in mid-flow.
``rst_ctl_n`` may be asserted alone. Both are asynchronous on assertion and are synchronized inside.

Port timing
-----------

Budgets are external delays counted from the mean clock arrival at the block's registers, as the Liberty views state
them.

=========================  =========  ================
Ports                      Clock      Budget in and out
=========================  =========  ================
``pu_``, ``src_``          clk_core   340 ps
``ref_``, ``col_``         clk_core   420 ps
``result_``, ``motion_``   clk_core   380 ps
``ctl_``                   clk_ctl    2.0 ns
=========================  =========  ================

Every port is registered at the block's edge, except ``result_ready``, which drives the next state of the result
register directly (``interface.rst``, Result link).

Partners
--------

- The search engine sends PU records in CTU raster order, with at least one record for each CTU.
- The fetch engine sends one window for each record in record order, and one source CTU and one collocated block for
  each CTU, both in CTU order. Collocated entries outside the picture have ``inter`` = 0.
- Mode decision must derive the predictor list again from final motion before coding, since the result's predictor is
  an estimate. It sends write-backs in coding order and one ``ctu_last`` record for every CTU, intra and partial CTUs
  included, before any write-back of a later CTU.
- Software writes the bank that the next records name, never the bank in use, and writes both banks again after a core
  reset.

Scan
----

Test mode shifts at 200 MHz with ``scan_en`` = 1. There are 36 chains: ``scan_in[0]`` to ``scan_in[34]`` on
``clk_core`` and ``scan_in[35]`` on ``clk_ctl``, each of at most 500 flops, none with a lockup latch. The reset
synchronizers' flops are not on a chain. The chain order is in the hand-off views.
