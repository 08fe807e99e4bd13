Neches-ERS interface manual
===========================

This manual states what is seen at the ports and registers of ``ers_top`` and
of the partition ``tile_sorter``. The function behind them is in the
specification (doc/plan.rst). Every input is sampled on the rising edge of its
clock, and every output changes only after a rising edge of its clock.

Top ports
---------

=================== ===== ====== =========== ==============================================
Port                Dir   Width  Clock       Function
=================== ===== ====== =========== ==============================================
core_clk            in    1                  core clock, 8.70 ns
core_rst_n          in    1      async       core reset, active low
link<t>_clk         in    1                  link clock of tile ``t``, 9.99 ns or more
link<t>_rst_n       in    1      async       link reset of tile ``t``, active low
link<t>_valid       in    1      link<t>_clk record on ``link<t>_data`` in this cycle
link<t>_data        in    32     link<t>_clk record
link<t>_credit      out   1      link<t>_clk one credit returned in this cycle
out_data            out   64     core_clk    stream word
out_valid           out   1      core_clk    ``out_data`` holds a word
out_last            out   1      core_clk    the word ends a dose fraction
out_ready           in    1      core_clk    the receiver takes the word
s_axi_aclk          in    1                  AXI4-Lite clock, ``core_clk`` divided by two
s_axi_aresetn       in    1      async       AXI4-Lite reset, active low
s_axi_awaddr        in    12     s_axi_aclk  write address
s_axi_awvalid       in    1      s_axi_aclk
s_axi_awready       out   1      s_axi_aclk
s_axi_wdata         in    32     s_axi_aclk
s_axi_wstrb         in    4      s_axi_aclk  byte enables
s_axi_wvalid        in    1      s_axi_aclk
s_axi_wready        out   1      s_axi_aclk
s_axi_bresp         out   2      s_axi_aclk  OKAY (00) or SLVERR (10)
s_axi_bvalid        out   1      s_axi_aclk
s_axi_bready        in    1      s_axi_aclk
s_axi_araddr        in    12     s_axi_aclk  read address
s_axi_arvalid       in    1      s_axi_aclk
s_axi_arready       out   1      s_axi_aclk
s_axi_rdata         out   32     s_axi_aclk
s_axi_rresp         out   2      s_axi_aclk  OKAY (00) or SLVERR (10)
s_axi_rvalid        out   1      s_axi_aclk
s_axi_rready        in    1      s_axi_aclk
scan_en             in    1                  scan shift enable
test_mode           in    1                  test mode
scan_in             in    20     core_clk    chain inputs; 0 to 3 top, ``4 + 4t`` to ``7 + 4t`` tile ``t``
scan_out            out   20     core_clk    chain outputs, as ``scan_in``
=================== ===== ====== =========== ==============================================

``<t>`` is 0 to 3. In ``func`` mode ``scan_en`` and ``test_mode`` are 0.

Pin order
~~~~~~~~~

On the south edge the tiles follow one another from west to east, with
``core_clk`` and ``core_rst_n`` at the west end. Within tile ``t`` the order
from west to east is ``rst_n``, ``credit``, ``valid``, ``data[0]`` to
``data[15]``, ``clk``, ``data[16]`` to ``data[31]``. The output stream and
AXI4-Lite ports lie on the north edge, scan ports and ``test_mode`` on the
west and east edges.

Tile link
---------

The sender holds no credit after reset. After a link reset, once both sides
of the ingress FIFO are out of reset, the tile returns 16 credits, one
``link<t>_credit`` pulse per link cycle, and afterwards one pulse for every
record that the core side has taken from the FIFO. No credit, of these 16 or
any other, is returned while the core reset is asserted. Credits stop within
4 ``core_clk`` cycles and 3 link cycles after ``core_rst_n`` falls, and
resume, one per link cycle, within 5 ``core_clk`` cycles and 3 link cycles
after it rises. The sender may raise ``link<t>_valid`` for one cycle per
credit that it holds. A record sent without a credit is undefined. A core
reset alone leaves the credits that the sender holds valid, and the records
in the FIFO and its output register are kept.

The core side takes the oldest record from the FIFO into an output register
whether or not the writer takes records. While ``ENABLE`` is clear or the
writer waits with a held record, a tile therefore accepts at most 17 records
that the writer has not taken. A sender that holds 16 credits with the FIFO
and its output register empty receives exactly one more, after its first
record, and can place 17 records in all.

Credits stop within 3 link cycles after ``link<t>_rst_n`` is asserted, and
the sender must drop the credits it holds at a link reset. Records still in
the FIFO when a link reset starts are discarded. A record already in the
output register is kept and reaches the writer as usual, so the 16 credits
granted after the reset fill the FIFO behind it. The output register is
emptied only at power-up, when the link reset overlaps a core reset.

While ``core_rst_n`` is asserted no record is taken from the FIFO. Credits
still owed when they stop, among them those of the records taken in the 2
core cycles before the reset reached the writer, are returned after the
reset.

Output stream
-------------

``out_valid``, ``out_data`` and ``out_last`` come from registers. A word is
transferred in each cycle in which ``out_valid`` and ``out_ready`` are both
high. Once raised, ``out_valid`` stays high with ``out_data`` and
``out_last`` unchanged until the transfer. ``out_ready`` may change in any
cycle. The stream format (header word, codes, padding) is given in the
specification under Fraction framer and Rice encoder. The stream restarts
with fraction number 0 after a core reset; words not yet transferred when a
core reset starts are lost.

Registers
---------

The AXI4-Lite slave decodes address bits 11:2 and ignores bits 1:0. Every
register is 32 bits. Fields not listed read 0. Counters are 32 bits, wrap,
and are cleared by the core reset. Register contents follow the core reset,
not ``s_axi_aresetn``.

======= =================== ====== ============== ==========================================================
Offset  Name                Access Reset          Fields
======= =================== ====== ============== ==========================================================
0x000   ID                  RO     0x4E455253     identification
0x004   CONTROL             RW     0              bit 0 ENABLE: writers take records from the FIFOs
0x008   FRAME_ROWS_M1       RW     0x00000FFF     bits 11:0, rows per frame less one
0x00C   FRACTION_FRAMES_M1  RW     0x00000027     bits 7:0, frames per dose fraction less one
0x010   STATUS              RO     0              bit 0 configuration locked; bit 1 merge started;
                                                  bits 15:8 merge frame tag ``F``
0x014   SCRATCH             RW     0              bits 31:0
0x018   FRACTIONS           RO     0              fractions whose ``out_last`` word was transferred
0x01C   EVENTS              RO     0              event codes sent to the packer (end-of-frame codes not
                                                  counted)
0x020   OUT_STALLS          RO     0              core cycles with ``out_valid`` high and ``out_ready`` low
0x028   EVENT_FLAGS         W1C    0              bit 0 STALL, bit 1 LATE, bit 2 OVERFLOW (base releases 2.3
                                                  and later only)
0x040   TILE0_STALLS        RO     0              core cycles in which tile 0's writer held a record for want
                                                  of a page
0x044   TILE0_LATE          RO     0              records of tile 0 dropped as late
0x048   TILE0_OVERFLOWS     RO     0              early closes of tile 0's oldest row
0x050   TILE1_STALLS        RO     0              as for tile 0, at 0x050 + 16 * (t - 1)
0x054   TILE1_LATE          RO     0
0x058   TILE1_OVERFLOWS     RO     0
0x060   TILE2_STALLS        RO     0
0x064   TILE2_LATE          RO     0
0x068   TILE2_OVERFLOWS     RO     0
0x070   TILE3_STALLS        RO     0
0x074   TILE3_LATE          RO     0
0x078   TILE3_OVERFLOWS     RO     0
======= =================== ====== ============== ==========================================================

``FRAME_ROWS_M1`` and ``FRACTION_FRAMES_M1`` can be written only until
``ENABLE`` is first set after a core reset; STATUS bit 0 then reads 1, and a
later write to either returns SLVERR and changes nothing. Clearing ``ENABLE``
stops the writers from taking further records; records already taken are
processed and output as usual.

A write to a read-only register or to an unlisted offset returns SLVERR and
changes nothing. A read of an unlisted offset returns SLVERR with data 0.
Write strobes select the bytes written in RW registers.

Event flags
~~~~~~~~~~~

``EVENT_FLAGS`` is present in releases 2.3 and later of the base. Release 2.2
and earlier and the high-dose derivative (releases 3.0 and later) answer a
read or write of 0x028 with SLVERR, as at an unlisted offset.

Each flag is set at the end of a core cycle in which any tile's stall, late
or overflow counter steps (bit 0 STALL for the ``TILEt_STALLS`` counters,
bit 1 LATE for ``TILEt_LATE``, bit 2 OVERFLOW for ``TILEt_OVERFLOWS``), so
that a read accepted in a given cycle returns a flag set exactly when the
counts that a read in the same cycle would return include such an event since
the flag was last cleared. A flag stays set until it is cleared. Bits 31:3
read 0, and writes to them are ignored.

A write to 0x028 returns OKAY. With ``s_axi_wstrb[0]`` high, each of bits
2:0 of ``s_axi_wdata`` that is 1 clears its flag (write 1 to clear); with
``s_axi_wstrb[0]`` low the write changes nothing. The clear takes effect at
the first ``core_clk`` edge after the ``s_axi_aclk`` edge that accepts the
write. Events counted at or before the accepting edge are cleared with the
flag, so an event in the core cycle that ends at the accepting edge is counted
at that edge and cleared. An event in the core cycle that ends at the clearing
edge, or in any later one, leaves the flag set, so that no event after the
accepting edge is lost. Since the slave accepts a write at most every second
``s_axi_aclk`` cycle, clears of one flag in the closest succession act at
core edges four cycles apart.

The core reset clears the flags. ``s_axi_aresetn`` does not change them, and
a write to 0x028 accepted before ``s_axi_aresetn`` falls still takes effect.
Offsets 0x024 and 0x02C stay unlisted.

Handshakes
~~~~~~~~~~

The slave holds at most one write and one read in progress. It raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle, in the cycle
after one in which both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high and
no write response is waiting (a response taken in that cycle does not count),
and answers with ``s_axi_bvalid`` in the cycle after the handshake. It raises
``s_axi_arready`` for one cycle in the cycle after ``s_axi_arvalid`` is seen
high with no read response waiting (a response taken in that cycle does not
count), and answers with ``s_axi_rvalid`` in the cycle after the handshake.
The ready outputs come from registers.

When a read and a write of the same register are accepted in the same cycle,
the read returns the value from before the write. A read of a counter returns
the value that the counter holds in the core cycle that ends at the accepting
``s_axi_aclk`` edge, so an event counted at that edge is not included.

The ready outputs are low from the second ``s_axi_aclk`` edge after
``core_rst_n`` falls to the second edge after it rises. After
``s_axi_aresetn`` rises, a ready output rises at the third ``s_axi_aclk`` edge
at the earliest. A request accepted before the ready outputs drop is answered
in the next cycle, even during the core reset, and a response stays valid
with its data and response code until accepted. A read accepted after
``core_rst_n`` falls returns the value from before the reset or the reset
value; which one is free. ``s_axi_bvalid`` and ``s_axi_rvalid`` fall within
4.0 ns of the assertion of ``s_axi_aresetn`` at the pins (slow corner),
without waiting for an ``s_axi_aclk`` edge, and a waiting response is
dropped. With the 7.8 ns output budget, a host that asserts the reset at most
4.2 ns after an ``s_axi_aclk`` edge (5.6 ns at 115 MHz) therefore sees both
low at the next edge. The rest of the channel state is reset
from the second edge after the assertion to the second edge after the
release.

Partition ports
---------------

``tile_sorter`` is placed four times. Its ``core_rst_n`` is the top's
synchronized core reset, which changes on rising edges of ``core_clk``.

=================== ===== ====== =========== ===================================================
Port                Dir   Width  Clock       Function
=================== ===== ====== =========== ===================================================
core_clk            in    1                  core clock
core_rst_n          in    1      core_clk    synchronized core reset, active low
link_clk            in    1                  link clock
link_rst_n          in    1      async       link reset, active low
link_valid          in    1      link_clk    record valid
link_data           in    32     link_clk    record
link_credit         out   1      link_clk    credit return
cfg_enable          in    1      core_clk    CONTROL.ENABLE
cfg_frame_rows_m1   in    12     core_clk    FRAME_ROWS_M1
row_valid           out   1      core_clk    a completed row, or run of empty rows, is reported
row_tag             out   8      core_clk    its frame tag
row_index           out   12     core_clk    its row
row_words           out   9      core_clk    its occupied words, 0 to 256
row_ack             in    1      core_clk    the top takes the report
row_skip            in    1      core_clk    with ``row_ack``: the row is discarded unread
row_credit          in    1      core_clk    request for the next occupied word
row_data_valid      out   1      core_clk    word response
row_data_addr       out   8      core_clk    word address (pixels ``4a`` to ``4a + 3``)
row_data            out   16     core_clk    four pixels, pixel ``i`` in bits ``4i + 3`` to ``4i``
stat_stall          out   1      core_clk    a record waited for a page in this cycle
stat_late           out   1      core_clk    a record was dropped as late in this cycle
stat_overflow       out   1      core_clk    the oldest row was closed early in this cycle
scan_en             in    1                  scan shift enable
test_mode           in    1                  test mode
scan_in             in    4      core_clk    chain inputs
scan_out            out   4      core_clk    chain outputs
=================== ===== ====== =========== ===================================================

Row reports
~~~~~~~~~~~

``row_valid`` stays high, with ``row_tag``, ``row_index`` and ``row_words``
unchanged, until a cycle with ``row_ack`` high, which takes the report. The
next report may appear from the following cycle. Reports come in row order
within a frame and in frame order, as the rows were closed. A report with 0
words stands for every row of its frame after the tile's previous report
(from row 0 when that report is of an earlier frame) up to ``row_index``, all
of them without records, and a report with words for its own row. A tile thus reports a run of rows without records once.

A report taken with ``row_skip`` frees its row unread. A report taken without
it must be followed by exactly ``row_words`` credits, starting in the cycle
after ``row_ack`` at the earliest, before the first credit of the next taken
report. Each credit in cycle ``c`` gives ``row_data_valid`` high in cycle
``c + 3`` with the next occupied word of that row, in rising address order.
``row_data_valid`` is never raised otherwise. Credits may come in consecutive
cycles.
