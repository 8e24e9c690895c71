Tekapo-FME interface
====================

Tekapo-FME has six valid/ready links on the core clock, one request/acknowledge register port on the control clock, two
resets and the scan ports. This document gives what is seen at each port: the record formats, the transfer rules, the
register map and the outcome wherever two requests can meet on one address or resource. Sizes, pipeline and arithmetic are
in the plan (``plan.rst``). The eight-lane derivative has the same ports, records and registers, and differs only in
what ``LANES`` reads.

Ports
-----

=================  =====  =========  ========  ====================================================
Port               Dir    Width      Clock     Use
=================  =====  =========  ========  ====================================================
``clk_core``       in     1                    core clock, 1.188 GHz
``clk_ctl``        in     1                    control clock, 250 MHz, asynchronous to ``clk_core``
``rst_core_n``     in     1          async     core and encoder pipeline reset, active low
``rst_ctl_n``      in     1          async     control front end reset, active low
``pu_valid``       in     1          core      prediction unit record from integer motion search
``pu_ready``       out    1          core
``pu_data``        in     64         core
``src_valid``      in     1          core      source CTU fill
``src_ready``      out    1          core
``src_data``       in     128        core
``ref_valid``      in     1          core      reference window fill
``ref_ready``      out    1          core
``ref_data``       in     128        core
``col_valid``      in     1          core      collocated motion fill
``col_ready``      out    1          core
``col_data``       in     128        core
``result_valid``   out    1          core      result to mode decision
``result_ready``   in     1          core
``result_data``    out    96         core
``motion_valid``   in     1          core      final motion written back by mode decision
``motion_ready``   out    1          core
``motion_data``    in     64         core
``ctl_req``        in     1          ctl       register request, four-phase
``ctl_write``      in     1          ctl
``ctl_addr``       in     8          ctl       word address
``ctl_wdata``      in     32         ctl
``ctl_ack``        out    1          ctl
``ctl_rdata``      out    32         ctl
``scan_en``        in     1                    scan shift enable, 0 in functional mode
``scan_in``        in     36                   scan chain inputs (``SCAN_CHAINS``)
``scan_out``       out    36                   scan chain outputs, low in the RTL until the chains are stitched
=================  =====  =========  ========  ====================================================

Every input is captured in a register at the edge, and every output comes from a register. The only logic between a pin
and its register is the reset gating of valids and readies, and the result link's ready, which acts directly on the next
state of the result register (see Result link).

Valid/ready links
-----------------

A transfer takes place on a rising edge of ``clk_core`` at which both valid and ready are 1. A sender must hold valid and
data until the transfer. Ready may change at any time and does not depend on valid. Tekapo-FME holds the same rules as the
sender of the result link. Each ready of the block is 0 while ``rst_core_n`` is asserted, from
the cycle of the assertion, and rises no earlier than the first cycle after the reset is released, so no transfer is taken
while the logic behind a port is in reset. ``result_valid`` behaves the same way.

Prediction unit record
~~~~~~~~~~~~~~~~~~~~~~

One record for each prediction unit (PU). Records arrive in CTU raster order, and each CTU of a picture has at least one
record. A PU lies inside one CTU and inside the picture. Width and height are multiples of 8 from 8 to 64.

=======  ==========  ============================================================
Bits     Field       Meaning
=======  ==========  ============================================================
8:0      ``x8``      PU left edge in the picture, in units of 8 samples
17:9     ``y8``      PU top edge, in units of 8 samples
20:18    ``w8m1``    width / 8 - 1
23:21    ``h8m1``    height / 8 - 1
24       ``list``    reference picture list, 0 for L0, 1 for L1
26:25    ``ref``     reference index in that list
27       ``bank``    configuration bank used for this PU
39:28    ``mv_x``    integer motion vector, horizontal, samples, signed, -2047 to 2047
51:40    ``mv_y``    integer motion vector, vertical, samples, signed, -2047 to 2047
59:52    ``tag``     returned unchanged in the result
60       ``pic``     1 on the first record of a picture, 0 on every other record
63:61    reserved    0
=======  ==========  ============================================================

``pu_ready`` is 1 only when no PU is in flight, so a record is taken only when the block can begin it. The PU stays in
flight until its result has been transferred. Processing starts at most two cycles after the record's transfer and the
last fill beat that it waits for (the reference window, the source CTU and the collocated motion that the PU needs),
once the CTU switch described in the plan is done.

Source CTU fill
~~~~~~~~~~~~~~~

One 64 x 64 block of 8-bit luma samples for each CTU, in the order of the CTUs' first records, 256 beats a CTU. Beat k
carries row k / 4, columns 16 (k mod 4) to 16 (k mod 4) + 15. Sample c of the beat is in bits 8c + 7 to 8c. Samples outside
the picture are free. The block holds two CTUs. ``src_ready`` is 0 while both buffers are full, which happens when the next
CTU has been filled ahead of the current one.

Reference window fill
~~~~~~~~~~~~~~~~~~~~~

One window for each PU record, in record order. A window starts with a header beat, followed by the samples of the
reference picture from (x + mv_x - 4, y + mv_y - 4) to (x + mv_x + W + 3, y + mv_y + H + 3), where (x, y) is the PU's
position and W x H its size. The fetch engine pads outside the reference picture.

Header beat: bits 2:0 hold ``w8m1`` and bits 5:3 ``h8m1`` of the PU; the rest are 0.

Sample beats carry tiles of 8 columns by 2 rows, in raster order of tiles, (W + 8) / 8 tiles a tile row and (H + 8) / 2 tile
rows. Sample (r, c) of a beat, row r in 0 to 1 and column c in 0 to 7, is in bits 8 (8r + c) + 7 to 8 (8r + c). A 16 x 16
PU therefore has 1 + 36 beats. The block holds two windows. ``ref_ready`` is 0 while both are full.

Collocated motion fill
~~~~~~~~~~~~~~~~~~~~~~

The collocated picture's motion at 16 x 16 granularity, for each CTU in the same order as the source fill, 16 beats a CTU.
Each beat carries two motion words: bits 63:0 hold word 2k and bits 127:64 word 2k + 1 of the CTU, where word
16 list + 4 by + bx belongs to the 16 x 16 block (bx, by) of the CTU and the given list. A block outside the picture, an
intra block and a list that the block does not use have ``inter`` = 0. The block holds two CTUs: the one being processed and
the next. ``col_ready`` is 0 while both are full. The fetch engine sends the block of the next CTU without waiting for
that CTU's records, because a PU whose C0 lies in the next CTU waits for it.

Motion word
~~~~~~~~~~~

=======  ==========  ================================================
Bits     Field       Meaning
=======  ==========  ================================================
13:0     ``mv_x``    motion vector, quarter samples, signed
27:14    ``mv_y``    motion vector, quarter samples, signed
29:28    ``ref``     reference index
30       ``inter``   1 if the block is inter coded with this list
63:31    reserved    0
=======  ==========  ================================================

Result link
~~~~~~~~~~~

One result for each PU record, in record order.

=======  ===============  ============================================================
Bits     Field            Meaning
=======  ===============  ============================================================
13:0     ``mv_x``         refined motion vector, quarter samples, signed
27:14    ``mv_y``         refined motion vector, quarter samples, signed
41:28    ``mvp_x``        chosen predictor, quarter samples, signed (estimate)
55:42    ``mvp_y``        chosen predictor, quarter samples, signed (estimate)
56       ``mvp_idx``      chosen predictor index (estimate)
80:57    ``cost``         SATD plus lambda-weighted rate of the chosen candidate
86:81    ``qp``           QP of the PU's configuration bank
94:87    ``tag``          the record's tag
95       ``list``         the record's list
=======  ===============  ============================================================

The predictor vector and index are estimates, because the predictor list is built from the motion written back before
the record was taken, and the preceding PU's final motion is often still pending then. Mode decision must derive the
predictor list again from final motion and recompute the index and the vector difference before coding. The refined
vector and the cost are exact for the list that the block built.

``result_ready`` drives the next state of ``result_valid`` and ``result_data`` directly, without a register at the pin.
A result is shown until the edge at which ``result_ready`` is 1, and ``result_valid`` falls or the next result is shown in
the following cycle, so a result is never transferred twice.

Motion write-back
~~~~~~~~~~~~~~~~~

Mode decision writes the final motion of each coded PU, one record for each list, and marks the last record of every CTU.

=======  ==============  ============================================================
Bits     Field           Meaning
=======  ==============  ============================================================
8:0      ``x8``          PU left edge, units of 8 samples
17:9     ``y8``          PU top edge, units of 8 samples
20:18    ``w8m1``        width / 8 - 1
23:21    ``h8m1``        height / 8 - 1
24       ``list``        list of this motion
26:25    ``ref``         reference index
27       ``inter``       1 for inter motion in this list, 0 for intra or unused
41:28    ``mv_x``        final vector, quarter samples, signed
55:42    ``mv_y``        final vector, quarter samples, signed
56       ``ctu_last``    the last write-back record of the CTU that holds (x8, y8)
63:57    reserved        0
=======  ==============  ============================================================

A CTU of an all-intra or partial region still needs one record with ``ctu_last`` = 1, for example an 8 x 8 record with
``inter`` = 0. Mode decision sends a CTU's records in order and ends with its ``ctu_last`` record before it sends any
record of a later CTU. A record is taken into the current-CTU buffer that holds its CTU; where both buffers hold CTUs at
its position, as in pictures of one CTU, into the older one until its ``ctu_last``. A record for the CTU of the last PU
record taken, including one transferred at the same edge as that CTU's first PU record, is held while that CTU's switch
still waits, also where a buffer holds an earlier CTU at the same position whose ``ctu_last`` has been taken, and is
written once the switch is done. Any other record is dropped and sets a status bit. Mode decision sends no write-back
of a CTU before the edge at which that CTU's first PU record is transferred, which a result of the CTU shows. A
``ctu_last`` record dropped otherwise leaves the switch two CTUs later waiting until a core reset.
``motion_ready`` is 0 after a transfer for one cycle more than the record's 8 x 8 blocks, and longer while predictor
reads or line copies use its buffer or the record waits for a switch; a record that no buffer takes also waits for up
to two cycles after a PU record's transfer, until the block knows whether that record starts a CTU.

Write-back against a record
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write-back transferred in an earlier cycle than a PU record is visible to that record's predictor list, including blocks
that are still being written. A write-back transferred in the same cycle as the record, or later, is not visible through
the current-CTU buffers. Neighbors in the row above are read from the above-row line as it stands after the CTU switch,
and a switch at a row start waits for the ``ctu_last`` of the two CTUs before it. In a picture one to three CTUs wide, a
write-back of CTU n - 1 or n - 2 taken after the first record of CTU n can therefore reach that record's list through the
line. An entry written again in the same cycle as a record or later is either unavailable to that record or holds the
earlier motion.

Control port
------------

The control port is a four-phase request/acknowledge port on ``clk_ctl``. The host sets ``ctl_write``, ``ctl_addr`` and
``ctl_wdata`` and raises ``ctl_req``. It holds them until ``ctl_ack`` is 1. The block then has completed the access, and for a
read ``ctl_rdata`` holds the data; ``ctl_rdata`` is defined only while ``ctl_ack`` is 1. The host lowers ``ctl_req``, and the
block lowers ``ctl_ack``. A new request may be raised once ``ctl_ack`` is 0. The block takes a new request only after its
previous access has completed on the core side, so a request made right after ``ctl_ack`` falls is forwarded at most
three core cycles and three control cycles after the previous ``ctl_ack`` rose.

The port is correct for ``clk_core`` at any frequency from 50 MHz to 1.188 GHz and ``clk_ctl`` at any frequency from
25 MHz to 250 MHz, in any ratio and phase. An access takes two to three control cycles to reach the core, three to four
core cycles there, and two to three control cycles back. The request crosses to the core and the acknowledge back
through two-flop synchronizers, and the front end raises a new request only after the core has lowered its acknowledge
for the previous one, so no acknowledge can be taken for another access's, whatever the two clocks.

Registers
---------

All registers are 32 bits and live on ``clk_core``. Unused bits read 0. An access to an unlisted address is acknowledged,
a write there is ignored and a read returns 0. A write to an unlisted offset of a bank is ignored, also while the bank is
in use, and sets no sticky bit.

======  ====================  ======  ============================================================
Addr    Name                  Access  Content
======  ====================  ======  ============================================================
0x00    ``ID``                RO      0x464D4502 (release 1.0: 0x464D4501), also on the eight-lane
                                      derivative
0x01    ``STATUS``            RW1C    bit 0: write to bank 0 dropped; bit 1: write to bank 1 dropped;
                                      bit 2: write-back dropped; bits 0 to 2 are sticky and cleared by
                                      writing 1. Bits 4 and 5 (RO): bank 0 and bank 1 in use. Bit 8 (RO):
                                      a PU is in flight
0x02    ``RESULT_COUNT``      RO      results transferred since reset, modulo 2^32
0x03    ``TURNAROUND_MAX``    RC      largest turnaround since reset or the last read, cycles
0x04    ``PU_CYCLES_MAX``     RC      largest start-to-result latency of a 16 x 16 PU, cycles
0x05    ``LANES``             RO      lane count: 4 (releases 1.0 and 1.1), 8 (eight-lane derivative)
0x10    ``BANK_SELECT``       RO      bank of the PU in flight, or of the last PU
0x40+   bank 0                RW      bank registers below, base 0x40
0x60+   bank 1                RW      bank registers below, base 0x60
======  ====================  ======  ============================================================

RC registers are cleared by a read, in the cycle after the read data is taken. Turnaround is counted from the cycle of the
last half-sample accumulation to the cycle in which the first quarter-sample reference read is issued. PU cycles are
counted from the cycle in which processing starts (see Prediction unit record) to the cycle in which ``result_valid``
rises.

Bank registers, offset from the bank's base:

======  ========================  ============================================================
Offset  Name                      Content
======  ========================  ============================================================
0x00    ``LAMBDA``                bits 15:0: motion lambda, unsigned, units of 1/16
0x01    ``QP``                    bits 5:0: slice QP, returned in results
0x02    ``PICTURE_WIDTH``         bits 12:0: luma width in samples, a multiple of 8, 64 to 4096
0x03    ``SLICE_START``           bits 5:0: CTU column, bits 13:8: CTU row of the slice's first CTU
0x04    ``DISTANCE_L0``           bits 8r + 7 to 8r: signed POC distance from the current picture to
                                  reference r of list 0 (POC current - POC reference), r = 0 to 3
0x05    ``DISTANCE_L1``           the same for list 1
0x06    ``COL_DISTANCE_L0``       bits 8r + 7 to 8r: signed POC distance from the collocated picture to
                                  its reference r of list 0
0x07    ``COL_DISTANCE_L1``       the same for list 1
0x08    ``RATE_MVD``              costs in 1/16 bit: bits 7:0 ``abs_mvd_greater0_flag`` = 0, 15:8 = 1,
                                  23:16 ``abs_mvd_greater1_flag`` = 0, 31:24 = 1
0x09    ``RATE_MVP``              costs in 1/16 bit: bits 7:0 ``mvp_lx_flag`` = 0, 15:8 = 1
======  ========================  ============================================================

Reset values of all bank registers are 0. Distances must not be 0. A zero distance disables scaling for that candidate,
which is then taken unscaled.

Configuration banks
~~~~~~~~~~~~~~~~~~~

Each PU record names a bank, and every unit uses that bank's values from the record's transfer to its result's transfer.
A bank is in use during that time. A write to a bank in use is dropped and sets its sticky bit in ``STATUS``. A write
made at the edge of the result's transfer or at the edge after it is dropped. A read of a bank in use returns its
value. Software changes the slice or picture by writing the bank that the next records will
use, while the other is in use. The order of a write to a bank not in use and the transfer of a record that names it is
decided at the core edge at which the write is made: a record transferred at an earlier edge makes the bank busy and the
write is dropped, and a record transferred at the same edge or later sees the written value.

Resets
------

``rst_core_n`` is the reset of the encoder pipeline, which the search engine, the fetch engine and mode decision share. It
clears every buffer, the motion store's valid bits, all pending work and every core register, the configuration banks
included. After it, every stream restarts at a picture start, and software writes the configuration again. While it is
asserted, every ready is 0 and ``result_valid`` is 0. A control request made while the core is in reset is acknowledged
after the core leaves reset, and the access is carried out then.

``rst_ctl_n`` resets the control front end alone. The core keeps running, and its configuration, status and performance
registers keep their values. An access in progress when it is asserted may be carried out in the core or not, and is not
acknowledged. ``ctl_ack`` is 0 while ``rst_ctl_n`` is asserted. The host is reset with the front end: ``ctl_req`` is 0 while
``rst_ctl_n`` is asserted, and a request that is 1 after ``rst_ctl_n`` rises is a new access. A request raised in the first
cycle after the reset ends is carried out normally, once, after the core has finished any access that the reset
interrupted.

An access that the core carried out just before a core reset may be acknowledged while the core is in reset or after it;
its effect is then cleared by the reset like every other register value. A request still waiting when the core reset
ends is carried out after it and acknowledged.

Both resets are asynchronous on assertion and synchronized on release. Each reaches its logic two to three cycles of its
clock after the pin is released. ``rst_core_n`` is held asserted for at least four ``clk_ctl`` cycles with ``clk_ctl``
running, since the front end must see the core's reset before the core leaves it. At power-up both pins are held
asserted together, with both clocks running, for at least four cycles of the slower clock. The two resets may overlap
in any order, and each then has its own effect.

Scan
----

In functional mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1 and both clocks run at 200 MHz. Each ``scan_in[i]`` to
``scan_out[i]`` chain holds at most 500 flops of one clock domain. The chain order is written by the layout flow into
``build`` and is part of the hand-off views.
