The 125 MHz speed grade
=======================

Release 2.0 is the same design at ``core_clk`` 8.00 ns and ``s_axi_aclk``
16.00 ns, with the pins, outlines, function and cycle latencies of release
1.2, and the same layout is timed at 8.70 ns for the 115 MHz part. This
record gives where release 1.2 failed at 8.00 ns, each fix, the bucket banks'
clock offset with its path reports, the crossing bounds, the worst paths after
the fixes and the 8.70 ns timing of the same layout. Figures after the fixes
come from the working build, whose flow and RTL are those of commit
``dc004b8``, unless a line says otherwise.

Release 1.2 at 8.00 ns
----------------------

The release 1.2 layouts (the clean-clone build of ``7f61363``, base top) were
timed at 8.00 and 16.00 ns with the new constraints, on the sign-off's
parasitics: the sign-off command's timing group on each level
(``--only timing``) and a flat session of both levels that listed every
endpoint under +1.5 ns with its start. The endpoints are grouped by the units
at their two ends. No setting was changed for this.

============================================== ========= ========= ==============================================================
Class                                          Under     Worst     Worst path
                                               +0.3 ns   slack
============================================== ========= ========= ==============================================================
ports (``out_ready``, scan ports in ``func``)  9         -0.216 ns ``out_ready`` to the output buffer's ``A_MEN``
bucket writer: window base, row table, queue   72        +0.122 ns ``u_writer.held_slot[0]`` to a queue entry's clock gate
encoder and packer                             5         +0.192 ns ``u_row_merge.merge_addr[0]`` to ``u_rice_encoder.run2[23]``
writer's window base into the drain            12        +0.246 ns ``u_writer.base_slot[1]`` to ``u_drain.page[0]``
AXI4-Lite (event counter)                      1         +0.246 ns ``u_bit_packer.event_step[0]`` to ``u_axil_regs.u_events.count[31]``
bucket-bank read capture                       20        +0.287 ns ``u_bucket1.u_macro/B_DOUT[1]`` to ``u_bucket1.rd_word[1]``
partition to top (the four row buses)          0         +0.323 ns ``u_tile3/u_drain.row_tag[1]`` to ``u_row_merge.frame_tag[2]``
bucket-bank inputs, port B                     0         +0.610 ns ``u_writer.base_slot[1]`` to ``u_bucket0.u_macro/B_MEN``
drain's occupancy search                       0         +0.687 ns ``u_writer.base_slot[1]`` to ``u_drain.u_map0`` words
row-buffer read-modify-write and forwarding    0         +1.326 ns ``u_row0.u_macro/A_DOUT[0]`` to ``u_row0.rd_word[0]``
crossings (link to core, bounded at 8.00 ns)   0         over 1.5  no endpoint under +1.5 ns
============================================== ========= ========= ==============================================================

The counts are flat, so each partition endpoint counts four times. The
sign-off command read the same picture level by level: the partition at
+0.124 ns (``held_slot`` to the queue gates) and the top at -0.049 ns
(``out_ready`` to the output buffer), hold +0.084 and +0.112 ns. Flat timing
is 0.17 ns worse than the top's own on the port path, because it counts the
input delay from the mean over all registers, tiles included, which arrive
later than the top's.

Two causes stand out. The partition's power recovery sizes down every path
with more than 0.60 ns of slack at 8.70 ns, so at 8.00 ns the writer's paths
sit near +0.1 ns, where a flow run at 8.00 ns stops sizing them down. And the
output buffer's macro is clocked 0.65 ns ahead of the registers' mean at the
top, which takes that time from ``out_ready``, whose budget of 3.5 ns is
absolute. The bucket-bank read itself was at +0.29 ns with its macro clocked
0.05 ns after its read registers.

Fixes
-----

The first rebuild at 8.00 ns, with the narrowed clock enables in the RTL and
the bucket banks' clock offset, was judged after routing on the flow's own
extraction and then on the sign-off's. Synthesis, placement and repair at
8.00 ns took every class above +0.3 ns without any other change. The writer's
paths are no longer sized down past what 8.00 ns allows, and the top's repair,
which aims at +0.5 ns, rebuffered the ``out_ready`` path. No RTL change for
timing was needed, so none was made, and the RTL differs from release 1.2's
base only by the five narrowed enables.

Two further builds followed, each for a cause found in the first:

* The row report's pins took up to 6.31 ns at the top behind a budget of
  3.5 ns (see Partition budgets). Their budget became 6.2 ns and then 6.5 ns.
* The partition's outline had followed the 8.00 ns netlist, whose logic area
  is 0.7% larger (360,206 against 357,689 um2), and grown to 827.04 x
  1833.30 um. The floorplan now takes
  the frozen outline of release 1.2 (826.08 x 1829.52 um), and the floorplan
  check still finds the synthesized netlist at 52.2% of its core.

========================================== ============= ============= ==============================================
Class                                      Release 1.2   Release 2.0   Fix
                                           at 8.00 ns    at 8.00 ns
========================================== ============= ============= ==============================================
ports: ``out_ready``, scan ports (flat)    -0.216 ns     +0.429 ns     synthesis and repair at 8.00 ns
bucket writer (partition)                  +0.124 ns     above +0.62   synthesis, repair and recovery at 8.00 ns
bucket-bank read capture (partition)       +0.288 ns     +0.621 ns     clock offset of 0.52 and 0.33 ns
partition to top (flat, across)            +0.323 ns     +0.652 ns     row report budget of 6.5 ns
encoder and packer, AXI4-Lite (flat)       +0.192 ns     above +0.43   synthesis and repair at 8.00 ns
========================================== ============= ============= ==============================================

Bucket-bank clock offset
------------------------

After the partition's tree is built, each bucket bank's clock pins (both
ports share one net) are moved to a buffer of their own at the macro, fed from
one tree level higher at a time until the bank's clock leads the mean of its
read registers (``rd_word`` and ``rd_pending``) by 0.35 ns at the slow corner
(``offset_macro_clock`` in flow/lib/clock_balance.tcl). Tree buffers left
driving nothing are removed. The read registers stand in the first rows
beside the macro's pin edge, within about 25 um of the data pins, behind one
gate and an inverter. On the sign-off's
parasitics of the release layout:

========== ============ ============= ============ ============ =============== ==============
Bank       Clock pin    Read          Offset       Read capture Port A setup    Port B setup
           (slow)       registers     (slow)       setup        (writer)        (drain)
========== ============ ============= ============ ============ =============== ==============
bucket 0   0.993 ns     1.511 ns      0.518 ns     +0.748 ns    +5.861 ns       +0.752 ns
bucket 1   1.133 ns     1.466 ns      0.333 ns     +0.621 ns    +5.488 ns       +1.246 ns
========== ============ ============= ============ ============ =============== ==============

========== ============ ============ =============== ===============
Bank       Offset       Read capture Port A hold     Port B hold
           (fast)       hold         (writer)        (drain)
========== ============ ============ =============== ===============
bucket 0   0.213 ns     +0.312 ns    +0.100 ns       +0.233 ns
bucket 1   0.139 ns     +0.284 ns    +0.109 ns       +0.163 ns
========== ============ ============ =============== ===============

The worst read capture, at the slow corner::

    0.047    0.047 ^ core_clk (in)
    0.161    0.989 ^ clkbuf_leaf_26_core_clk/X (sg13g2_buf_16)
    0.142    1.131 ^ u_bucket1.u_macro_clock/X (sg13g2_buf_8)
    0.002    1.133 ^ u_bucket1.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
    6.908    8.041 ^ u_bucket1.u_macro/B_DOUT[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    0.000    8.215 ^ u_bucket1.rd_word[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
    ...
    0.161    9.324 ^ clkbuf_leaf_107_core_clk/X (sg13g2_buf_4)
    0.002    9.326 ^ u_bucket1.rd_word[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   -0.260    9.066   clock uncertainty
   -0.324    8.837   library setup time
             0.621   slack (MET)

The worst input of port B at the slow corner is the drain's enable
(``u_writer.base_slot[1]`` to ``u_bucket0.u_macro/B_MEN``, +0.752 ns); the
worst hold at the fast corner is the writer's address into port A
(``u_writer.write_addr[2]`` to ``A_ADDR[2]``, +0.100 ns). The offset is
measured on late arrivals at each corner, so it shrinks at the fast corner
with every delay.

Crossing bounds
---------------

Every crossing and asynchronous input is bounded by 8.00 ns, one period of
the faster grade, in the partition's constraints (link to core and core to
link, ``link_rst_n``), in the top's (every reset port) and in the flat
constraints (each tile's link and core crossing). The sign-off reads the
longest bound as ``max_delays_ns`` = 8 at both levels, in both grades. The
worst bounded path is the reset input ``core_rst_n`` into the top's AXI
reset synchronizer, which also sets the flat setup figure at 8.70 ns.

Partition budgets
-----------------

The top's side of each partition pin was measured from the flat run as the
pin's budget plus the partition's own slack at the pin minus the flat slack
through it. The doc/plan.rst section Partition port budgets gives the table
of the release layout. In the first build the row report (``row_valid``,
``row_tag``, ``row_index``, ``row_words``) took up to 6.06 ns, because the
narrowed enables of the job-bank clock gates compare the four tiles' reports
before the gate's clock pin, and at a budget of 6.2 ns it took 6.31 ns
(``u_tile3/u_drain.row_tag[1]`` to ``u_row_merge.u_job1_gate``). The budget
is 6.5 ns, which leaves the partition 1.24 ns for paths that start at
registers; its slack there is +0.60 ns.

Worst paths at 8.00 ns
----------------------

The release layouts, on the sign-off command's reports (setup at the slow
corner, hold at the fast corner, functional mode unless named):

============ ======== ============================================================== =========
Level        Check    Path                                                           Slack
============ ======== ============================================================== =========
partition    setup    ``u_bucket1.u_macro`` read to ``u_bucket1.rd_word[0]``         +0.621 ns
partition    hold     ``u_row1.rd_word[8]`` to ``u_row1.u_macro`` data input         +0.097 ns
top          setup    ``out_ready`` to the output buffer's ``A_MEN``                 +0.553 ns
top          hold     ``link0_valid`` into ``u_tile0``                               +0.111 ns
flat         setup    ``u_bit_packer.word_data[0]`` to ``scan_out[3]``               +0.429 ns
flat         hold     ``link3_rst_n`` to ``u_tile3``'s read reset (``capture``)      +0.089 ns
============ ======== ============================================================== =========

The top's worst path, whose budget of 3.5 ns at ``out_ready`` is absolute, so
8.00 ns leaves it 0.7 ns less than 8.70 ns did::

    3.5000    6.7920 ^ input external delay
    0.0700    6.8620 ^ out_ready (in)
    ...
    0.3870    9.2412 ^ rebuffer2367/X (sg13g2_buf_4)
    0.2469    9.4881 ^ rebuffer2366/X (sg13g2_buf_8)
    0.0363    9.5244 ^ u_out_buffer.g_bank[0].u_sram.u_macro/A_MEN
    ...
    0.0020   10.7567 ^ u_out_buffer.g_bank[0].u_sram.u_macro/A_CLK
   -0.2600   10.4967   clock uncertainty
   -0.4197   10.0770   library setup time
              0.5527   slack (MET)

The output buffer's memory is clocked about 0.5 ns before the registers'
mean at the top, from which the input delay counts. Its read path to its read
register leaves +0.65 ns in flat timing, so a later macro clock could have
shared the time out, but the path meets its margin without one.

.. image:: ../doc/tile_sorter_routed.png
   :width: 200

.. image:: ../doc/ers_top_routed.png
   :width: 500

Clock skew
----------

The flat skew had grown from 0.242 ns in release 1.1 to 0.386 ns in release
1.2. Both releases were rebuilt and measured branch by branch on the
sign-off's parasitics:

============ ========================= =========================
Branch       Release 1.1 mean (range)  Release 1.2 mean (range)
============ ========================= =========================
top          3.168 (3.107 to 3.211)    3.157 (3.076 to 3.221)
AXI          3.069 (3.040 to 3.088)    3.107 (3.078 to 3.123)
``u_tile0``  3.218 (3.138 to 3.286)    3.305 (3.199 to 3.404)
``u_tile1``  3.281 (3.200 to 3.349)    3.356 (3.249 to 3.455)
``u_tile2``  3.240 (3.159 to 3.308)    3.326 (3.220 to 3.425)
``u_tile3``  3.277 (3.197 to 3.345)    3.363 (3.257 to 3.462)
============ ========================= =========================

The spare cells sit on no clock path, and removing them before the tree is
built leaves both trees within 0.05 ns. What they changed is the placement:
they are added before the timing-driven placement, so every register moved
(median 15 um), and the trees were built afresh. Of the 0.144 ns of growth,
0.093 ns is a wider gap between the branch means, which the top's balance set:

* The balance compares the top's registers at their late, derated arrival and
  a tile as its pin's arrival plus the view's mean, which has no derate and
  an ideal edge at the pin. The flat measure, midway between early and late,
  then finds the tiles 0.18 ns (1.1) or 0.215 ns (1.2) later than the top.
* In release 1.2 the last pad before each tile drives a pin net of 0.083 pF
  instead of 0.050 pF, so the edge at the pin is 0.36 ns instead of 0.22 ns,
  which the view does not see (+0.037 ns).
* Each pad moves a branch by about 0.1 ns and the balance stops one-sided,
  within 0.04 ns, so the tiles ended 0.02 to 0.06 ns above the top's
  registers in the balance's own measure (+0.067 ns).
* The partition's late tail grew by 0.031 ns and the top's early tail by
  0.020 ns, outcomes of the new sink placement under the tree's 0.30 ns skew
  bound.

A balance on the flat measure (midway arrivals, the partition's mean at the
edge its pin sees, pads ahead of each tile's tap, the pad count nearest the
target, and the route stage's balance timed with the corner capacitances)
was built as a trial on the release 2.0 flow. It took the flat skew from
0.322 to 0.285 ns and the insertion delay from 3.550 to 3.378 ns, but the
top's registers then arrived 0.07 ns after the mean of all registers instead
of 0.14 ns before it, and every top port budget counts from that mean. The
flat setup slack fell to +0.179 ns (``u_bit_packer.word_data[0]`` to
``scan_out[3]`` in ``func``) and flat hold to +0.059 ns. The trial was not
taken; release 2.0 keeps the release 1.2 balance, at 0.322 ns of skew
against the limit of 0.7 ns.

The 115 MHz part
----------------

The same layouts were timed at 8.70 and 17.40 ns: the sign-off's timing group
with ``-D grade=_115mhz -D core_period=8.70`` at each level, and flat timing
with ``FLAT_PERIOD_NS=8.70``. The crossing and reset bounds stay at 8.00 ns.

================ ============== ============== ================================
Timing           8.00 ns        8.70 ns        Worst path at 8.70 ns
================ ============== ============== ================================
partition setup  +0.621 ns      +1.321 ns      bucket-bank read capture
partition hold   +0.097 ns      +0.097 ns      row buffer 1's data input
top setup        +0.553 ns      +0.838 ns      ``core_rst_n`` to the top's AXI
                                               reset synchronizer
top hold         +0.111 ns      +0.111 ns      ``link0_valid`` into ``u_tile0``
flat setup       +0.429 ns      +0.836 ns      the same path
flat hold        +0.089 ns      +0.089 ns      ``link3_rst_n`` in ``capture``
================ ============== ============== ================================

Every other check of the timing group (constrained, clocks, electrical,
exceptions, corners, sdc) passes at 8.70 ns on both levels. The 115 MHz runs
use their own design descriptions (``designs/*_115mhz.json``, periods 8.70 and
17.40 ns), because the command holds the SDC's period to the description's
target.

Placed cells
------------

Cells by class (``make cell-classes``) of the release 2.0 layout against the
release 1.2 base, as the sign-off command counts them:

======================================= =========== =========== =========== ===========
Class                                   Partition   Partition   Top 1.2     Top 2.0
                                        1.2         2.0
======================================= =========== =========== =========== ===========
synthesized logic and buffers           10,215      10,631      8,258       8,391
flops, clock gates, ties, port buffers  5,680       5,682       2,832       2,845
fanout tree buffers                     1,382       1,381       647         647
timing buffers                          2,195       2,220       2,374       2,008
repair buffers and rebuilt logic        425         480         416         573
clock tree, trunk, pads, offset buffers 996         1,109       529         550
hold buffers                            188         97          610         718
antenna diodes                          3           0           0           0
design, without spares                  21,084      21,600      15,666      15,732
spare cells and their ties              671         671         605         605
placed, as sign-off counts              21,755      22,271      16,271      16,337
======================================= =========== =========== =========== ===========

The chip places 105,421 cells against 103,291, and 102,132 without the spare
cells and their ties against 100,002 (+2.1%). Most of the growth is in the
partition, 516 cells each: synthesis at 8.00 ns maps 473 more logic cells
(9,502 against 9,029), the clock tree has 113 more buffers, two of them the
banks' offset buffers, and the repairs 55 more, while hold repair needs 91 fewer, since the bucket banks' earlier
clocks leave more hold at their inputs. The top grows by 66 cells: more
synthesized logic and buffers (+133), hold buffers (+108) and repair buffers
(+157), and 366 fewer timing buffers. Spare cells are as in release 1.2: 476 in each
partition and 420 at the top, every one free.

Power, IR drop and electromigration
-----------------------------------

Sign-off power on the sustained workload, at the typical corner, against the
release 1.2 layouts at 8.70 ns (base partition, ECO'd top):

================================ ============ ============ ============ ============
Part                             Partition    Partition    Chip 1.2     Chip 2.0
                                 1.2          2.0
================================ ============ ============ ============ ============
clock network                    3.39 mW      3.77 mW      3.25 mW      3.67 mW
registers                        4.04 mW      4.25 mW      5.27 mW      5.46 mW
logic                            0.96 mW      1.01 mW      2.09 mW      2.24 mW
memories (chip: and partitions)  3.22 mW      3.09 mW      49.01 mW     50.93 mW
total                            11.62 mW     12.12 mW     59.62 mW     62.31 mW
================================ ============ ============ ============ ============

The chip draws 4.5% more, against the 8.7% of the clock ratio. The
workload's records arrive at the link rate, which did not change, so the
data's switching per second stays about the same, and the partition's
memories draw 3.09 mW against 3.22 mW. The clock networks follow the core
clock and grow by 11 and 13%, a little more than the clock ratio, because
the partition's tree has 113 more buffers. Power was analysed at 8.00 ns
only.

The static IR drop on the workload is 0.042% in the partition (0.498 mV,
0.038% before) and 0.352% at the top (4.220 mV, 0.324% before), each against
its share of 1.5%. The bound with the supply-pin layers is 20.37 mV (1.70%)
on VDD and 24.11 mV (2.01%) on VSS, against 3% and against 1.92% at release
1.2, with the top's straps fed at one end. DC electromigration peaks at 0.295
of the limit on a Metal1 rail of the top, judged at the layer's minimum
width (0.260 before).

Not run or not met
------------------

* The balance on the flat measure was tried and not taken (Clock skew).
* A rebuild of the release 2.0 flow at four layout threads instead of the
  pinned eight gave one partition net (``net2249``) without parasitics in
  the sign-off's extraction, although the router reported no wiring fault.
  The release runs at eight threads, where the check passes; the cause was
  not found.
* The GDS of a level is not written byte for byte the same by two builds of
  the same DEF, so a sign-off report of the partition names a GDS that a
  later rebuild replaces; the top's sign-off then refuses the partition until
  it is signed off again. ``make signoff`` builds and signs off in one pass.
* Power, IR drop and electromigration were analysed at 8.00 ns only, not at
  8.70 ns.
* The four-state reset check runs at 8.70 ns only, because the locked
  testbench fixes its period.
