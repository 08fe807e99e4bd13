Area and power recovery
=======================

Release 1.1 recovers area and power on the function of release 1.0, whose
build is that of commit ``bbde293`` (record release_1_0). The function,
register map, latencies, pins, clocks, modes, port budgets and the testbench
stay as they were, and no RTL file was changed. Each trial below rebuilt both
levels from synthesis with ``THREADS=4`` (about 3.5 minutes) in a build folder
of its own. Trial figures are the flow's own: the class tables of
``make cell-classes`` and the timing of ``final.rpt``, on extracted wires at
the sign-off corners. Figures of the final build are those of the sign-off
runs of the build of commit ``6f8ea2d``, unless a row names the flow.

The flow does not settle to the same counts when an input changes only a
little. With the partition unchanged, the top moved by up to 400 cells when
the partition's timing views changed, and two partition trials that differed
only in the sizes of the fanout trees placed 104 and 358 hold buffers. A gain
under about 300 cells in the partition or 400 at the top is therefore not
read as a result of its change alone.

Link domain
-----------

In release 1.0 the link registers saw the clock 1.19 ns after the partition's
``link_clk`` pin at the slow corner and 0.52 ns at the fast one, and the top
put 265 delay cells on its 132 link inputs. The record outline_closure gave
the spread of the FIFO's write side as the cause. The path reports of the
clock stage showed two more. The tree builder was given a fixed root buffer,
which it placed with a fanout of one at the start of every clock net: behind
the port, behind the test mux and behind each of the 16 slot gates. And the
tree balances the link capture registers ``data_q`` and ``valid_q`` with the
registers behind the slot gates, so that they wait for a gate and its leaf
buffers that they do not have::

    u_link_clock.u_cell/X (sg13g2_mux2_2)        0.28
    clkbuf_0__00474_/X (sg13g2_buf_16)  fanout 1  0.41
    ...
    u_fifo.g_slot[8].u_gate.u_cell/GCLK           0.85
    clkbuf_0__00461_/X (sg13g2_buf_16)           1.01
    clkbuf_leaf_0__00461_/X (sg13g2_buf_8)       1.14   g_slot[8].record[11]/CLK
    ...
    clkbuf_leaf_11__00474_/X (sg13g2_buf_4)      1.25   data_q[5]/CLK

Four placements of the link domain in a region of its own were tried first.
The region held the registers and clock cells reached from ``link_clk``, the
logic that feeds only them and, from the third trial on, the logic fed mostly
by them (the FIFO's read multiplexer). No other cell could stand in it.

===== =============================================== ============== =================== ========= ========
Trial Region                                          Cells, area    Link clock, mean    Setup     Hold
                                                      (um2)          and spread (ns)     (ns)      (ns)
===== =============================================== ============== =================== ========= ========
none  release 1.0, rebuilt                            (no region)    1.268, 0.067        +0.880    +0.101
R1    432 x 147 um around the link pins               676, 38,242    not reached         -0.656    n/a
R2    the core's width, 79 um high                    676, 38,242    global route failed n/a       n/a
R3    the core's width, 87 um high, read multiplexer  1,031, 42,125  1.712, 0.386        +1.041    +0.098
R4    321 x 219 um around the link pins, multiplexer  1,031, 42,125  1.506, 0.104        +0.140    +0.100
===== =============================================== ============== =================== ========= ========

Setup and hold here are the partition's after the global route, but R1's
setup after placement, and the link clock is taken after the clock stage. In R1 the
FIFO's read side was placed in the strip beside the region, 1.1 mm from the
writer whose ``ready`` it waits for, and placement ended 0.66 ns short on ``u_writer.held_valid``. In
R2 the 512 storage outputs had to leave the strip through 435 tracks
(GRT-1285: ``921 nets must cross the edge``). In R3 and R4 the slot gates'
registers spread over the region, each gate then needed a second level of
leaf buffers, and the capture registers were balanced to it. No region was
taken.

Without the fixed root buffer the tree builder picks its own root cells. In
the final build the partition's link registers see the clock at 1.088 ns
(slow) and 0.474 ns (fast) after the pin, and the partition has 1,003 clock
tree buffers against 1,088. With the partition-edge antenna diodes still in
place, the top then needed one delay cell on each link input (132). Once those
diodes had gone (below), the top's link input paths were faster, and the final
build again pads each of them with two cells (``dlygate4sd3_1`` and
``buf_2``, 264 in all). The hold check behind the partition's pin asks for
0.14 ns at the fast corner, and the repair pads to 0.10 ns beyond it. The
capture registers stay balanced with the gated slot registers: building them a
tree of their own, ahead of the rest, was not tried, and the tree builder's
``-no_insertion_delay``, which ignores the gates' own delay for the whole
design, spread the core clock over 0.81 ns.

High-fanout nets
----------------

``make fanout-report`` (flow/fanout.tcl) counts, for every net of a level's
synthesized netlist with more than 8 loads, the least buffers that the fanout
limit allows, ceil((n - 8) / 7), and attributes every buffer that the flow
added to the net that it serves. Its totals equal the cell classes:

========================== ============== ============== ============== ==============
Floor of the synthesized   Partition      Partition      Top            Top
nets over 8 loads          nets, loads    floor          nets, loads    floor
========================== ============== ============== ============== ==============
data                       106, 13,532    1,877          18, 4,744      669
clock                      178, 4,386     536            46, 2,387      315
constant (tie cells)       2, 1,487       211            2, 553         77
========================== ============== ============== ============== ==============

The scan enable and the synchronized resets are now planned trees
(flow/lib/fanout_trees.tcl). The nets are found by query: inputs held constant
in the functional mode, and nets that drive mostly asynchronous clears. After
the first global placement each net's loads are cut by place into clusters of
at most 8, a buffer stands at each cluster's centre, and the buffers are
clustered again until the driver has 8 loads or fewer. Timing-driven placement
keeps the trees, which are then built again on its places and kept whole. A
buffer gets the smallest size whose drive and load give an edge of 0.75 ns at
the slow corner, and 0.15 ns where it drives other buffers of the tree: with
0.75 ns there, the router warned of 12 to 14 reset nets that coupled switching
could flip (RSZ-9971, ``may move by 0.74 of the supply``), and a spacing rule
of twice the layer's on those nets changed nothing in its estimate. The
release 1.0 tie-high net of the ``RESET_B`` pins needed no change: the shared
tie cells already take it, 8 pins to a cell at most.

========================== ======= ====== ============ =============
Net                        Loads   Floor  Release 1.0  Release 1.1
========================== ======= ====== ============ =============
partition ``scan_en``      5,273   753    1,027        757
partition core reset       4,364   623    798          633
top ``scan_en``            2,394   341    602          361
top core reset             2,118   302    445          313
========================== ======= ====== ============ =============

Synthesis is not given the fanout limit, since placement takes synthesized
buffers out, and the planned trees now serve the largest nets.

In the final build the buffers on the synthesized trees compare with the floor
as follows (``make fanout-report``; a tree is a synthesized net with the nets
behind its synthesized buffers, since placement takes many of these out):

=================================== ============== ==============
Final build                         Partition      Top
=================================== ============== ==============
floor, data trees over 8 loads      2,953          1,508
buffers on them, kept and added     493 + 3,410    226 + 1,806
floor, clock nets over 8 loads      536            315
clock buffers on them               875            456
buffers on trees of 8 loads or      805, 128       2,535, 24
fewer, data and clock
=================================== ============== ==============

Above the floor, the data trees carry placement's timing buffers on paths
with little slack (the writer's page pointers ``to_q`` have 129 loads, a floor
of 18 and 27 to 31 buffers each), and the small trees carry hold, port, slew
and timing buffers. At the top about 1,100 of the buffers on small trees sit
on scan connections and long wires between the partitions and the strip
(``core_rst_n`` has 4 loads over 3.3 mm and 46 buffers).

Repair and resizing
-------------------

In release 1.0 placement's timing buffers numbered 3,351 in the partition and
1,843 at the top. Most of them served the fanout limit on ``scan_en`` and the
reset (901 and 720 in the partition), which the planned trees now take: the
final build has 1,621 and 1,201.

The top's clock stage removed 1,096 buffers and inserted 1,280 with no setup
path failing. The repair's log says why::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-9969] Before detailed routing all cells are sized together, for
    slack and area, whichever ends fail: most of these are on paths that met.

With ``-few_cells`` at the clock stage and on the global routes, which changes
failing paths alone, the partition ended with 142 more cells and the same
area, and the top's setup slack fell to +0.237 ns on ``scan_out[1]``, under
the margin of 0.3 ns, because the sizing that it skips also bought the slack
that the later stages spend. The repair was left as it is.

The top's repair on the global routes cut every wire over 500 um, which put
483 buffers on nets that already met their slew and load limits with the
margins of 10% and 25%. Wires are now cut over 1 mm (50 buffers). Without any
limit the top had 31 cells fewer and 0.1 ns less setup slack.

After routing, the ECO now sizes cells down where slack is to spare, on the
extracted wires, to a setup margin of 0.60 ns in the partition and 0.50 ns at
the top, before hold repair (``repair_timing -recover_power 100``). In the
trial of this step alone (B) the partition lost 1,602 um2 and its setup slack
went from +0.891 to +0.648 ns, and in trial D the top's ECO took 3,638 um2
off. In the final build the partition's ECO sized 299 cells down and 28 up.

===== ============================================== ============== ============== ============== ==============
Trial Change (flow's own figures)                    Partition      Partition      Top            Top
                                                     cells, um2     setup, hold    cells, um2     setup, hold
===== ============================================== ============== ============== ============== ==============
none  release 1.0, rebuilt                           21,502 485,717 +0.891 +0.103  17,491 302,861 +0.651 +0.123
A     ``-few_cells`` and power recovery              21,644 485,664 +0.658 +0.112  17,276 300,938 +0.237 +0.122
B     power recovery                                 21,497 484,115 +0.648 +0.103  17,499 296,932 +0.512 +0.109
C     no fixed root buffer                           21,437 479,208 +0.866 +0.103  17,048 292,322 +1.005 +0.110
D     B and C                                        21,431 477,632 +0.658 +0.103  17,454 296,003 +0.474 +0.110
E     D, top wires cut over 1 mm                     as D           as D           16,646 289,295 +0.605 +0.110
F     E, synthesis reads 0 past a vector's end       21,263 474,832 +0.622 +0.096  16,550 288,123 +0.608 +0.126
G     F, fanout trees at 0.75 ns                     20,780 471,519 +0.661 +0.106  16,409 286,895 +0.588 +0.110
H     G, upper tree levels at 0.15 ns                21,040 474,074 +0.760 +0.106  16,357 287,241 +0.567 +0.114
I     H, top clock clusters of 250 um                as H           as H           16,075 282,491 +0.538 +0.115
final I, no partition-edge antenna diodes            as H           as H           15,614 280,214 +0.628 +0.111
===== ============================================== ============== ============== ============== ==============

Antenna diodes at the partitions' edges
---------------------------------------

The top placed 518 diodes, one beside every partition input and every top
gate that a partition drives, on the assumption that the router sees no
diffusion behind a partition's pins. The partition's abstract carries that
data on every signal pin, and the router's check reads it. The step is gone,
with the 271 fanout buffers that the diodes' own pins had needed (record
partition_edge_antennas). The final top has no antenna diode, and both levels
pass the sign-off command's antenna check and ``make antenna-strict``.

Power
-----

Power is the sign-off command's, on the testbench's sustained workload at the
typical corner (4,644 core cycles). ``make clock-gating`` (flow/clock_gating.tcl)
reads the same activity and parasitics in the router, sorts the clock
network's power by part, and gives each clock gate's open share of the cycles.

============================== ============ ============ ============ ============
mW                             Partition    Partition    Top's own    Top's own
                               1.0          1.1          1.0          1.1
============================== ============ ============ ============ ============
clock                          3.711        3.392        4.746        3.530
sequential                     4.043        4.046        6.294        6.275
combinational                  0.935        0.955        2.218        2.076
macros                         3.222        3.221        2.53         2.53
leakage                        0.007        0.007        0.005        0.004
total                          11.910       11.615       15.79        14.42
============================== ============ ============ ============ ============

The chip draws 60.87 mW against 63.43 mW (top with its partitions). The clock
network saved most: the fixed root buffer, a ``buf_16`` behind 248 of the
partition's 304 gates and 42 of the top's 46, is gone, and the top's tree went
from 720 to 410 buffers with clusters of 250 um. The power recovery after
routing sized cells down on paths with slack to spare.

Registers behind a clock gate, and the gates' open share on the workload
(final build):

=============================== =================== ===================
                                Partition           Top
=============================== =================== ===================
registers gated, direct         4,595, 374 (92.5%)  2,061, 283 (87.9%)
gates open under 1% of cycles   249 (3,411 regs)    31 (934 regs)
gates open 1% to 90%            55 (1,184 regs)     10 (566 regs)
gates open 99% of cycles        none                5 (561 regs, 2.45 mW
or more                                             of branch power)
=============================== =================== ===================

The five gates that are always open stand at the top, and their enables are
valid in the RTL but seldom closed on this workload. Each could be narrowed
by an RTL change, which was not made: the estimates come from the router's
model on this one workload, and together they come to about 1 mW of the
chip's 61 mW.

=============================== ====================== ======================= ===============
Gate                            Enable, open share     Narrower enable          Estimate
=============================== ====================== ======================= ===============
``u_rice_encoder.u_run_gate``   ``~stall``, 0.9994     load on ``in_valid``     0.64 mW; the
(357 registers)                                                                 framer's use of
                                                                                the codes not
                                                                                checked
``u_out_stream.u_out_gate``     ``out_free``, 1.0      ``transfer`` or a take   0.23 mW
(66 registers)
``u_row_merge.u_job1_gate``     ``~job1_valid``, 1.0   with ``job0_valid``      0.10 mW
``u_row_merge.u_merge_gate``    ``~stall``             data on ``load``         0.08 mW
=============================== ====================== ======================= ===============

The sign-off command's sequential group is about 1.65 times the router's
figure on the same activity and parasitics (4.046 mW against 2.448 mW in the
partition). On one full-rate register with only its clock toggling, the
router charges the Liberty's default clock-pin power only for the states that
the conditional groups leave out, and the sign-off figure equals the default
group added at full weight on top of them. This is read from the numbers,
not from either tool's documents. No limit applies to power, so nothing is
open for it, but a saving on register clock pins counts about 1.5 times in
the sign-off figure.

Equivalence
-----------

The sign-off command's ``rtl`` check of release 1.0 noted that 2 of 15,950
compare points (``u_writer.u_free.count[0]``, ``u_writer.waiting_q``) rested
on 20,000 random cycles. The check compares the final netlist and gave the
same note on the synthesized netlist, so synthesis was the cause. The
writer's row table holds 96 entries and is read with a 7-bit slot, and
synthesis warned about it::

    Warning: [SV-276] rtl/bucket_writer.v:144: this read of table_bits can
    pass the end of [1727:0]

Synthesis chose the value past the end for area, so the netlist decoded the
table otherwise than the RTL, and the check's solver ended undecided on the
two registers behind ``base_entry``. Run again with a larger budget on the
leftover problem, they were equal, at about 4,100 conflicts against the
check's 3,000. Synthesis now gives 0 past a vector's end (tools/synth.tcl).
The slots 96 to 127 are never used. All 4,969 registers are now proved, with
no random runs, and the partition is 98 cells smaller in synthesis. The top
had no such note. The sky130 reference uses the same script and went from
67,565 to 66,963 cells.

Result
------

Both levels pass whole sign-off runs on the final build, and every check of
the project's own passes with its bad-input twin failing (record
release_1_1).

=============================== ================= ================= ================= =================
Figure                          Partition 1.0     Partition 1.1     Top 1.0           Top 1.1
=============================== ================= ================= ================= =================
cells, synthesized              16,514            16,416            11,555            11,555
cells, placed                   21,502            21,040            17,491            15,614
standard-cell area (um2)        485,717           474,074           302,861           280,214
die area (um2)                  1,515,332         1,511,330         7,457,289         7,453,145
power (mW)                      11.91             11.61             63.43 (chip)      60.87 (chip)
setup, func slow (ns)           +0.894            +0.876            +0.652            +0.697
hold, fast (ns)                 +0.101            +0.103            +0.124            +0.111
link clock after the pin,       1.192, 0.518      1.088, 0.474      n/a               n/a
slow and fast (ns)
static IR drop                  0.035%            0.035%            0.352%            0.293%
=============================== ================= ================= ================= =================

=================================== ===================== =====================
Across the levels                   Release 1.0           Release 1.1
=================================== ===================== =====================
placed cells, chip                  103,499               99,774
standard-cell area, chip (um2)      2,245,729             2,176,510
flat setup, func slow (ns)          +0.651                +0.618
flat hold, worst mode (ns)          +0.087                +0.098
flat insertion, skew, slow (ns)     3.782, 0.254          3.516, 0.242
flat insertion, skew, fast (ns)     1.633, 0.142          1.525, 0.148
supply-pin bound, VDD and VSS       1.92%, 2.22%          1.79%, 2.01%
DC electromigration, worst ratio    0.339                 0.201
top hold cells on link inputs       265                   264
=================================== ===================== =====================

The partition's outline follows its synthesized area at 52% utilization, so it
is 3.8 um lower (826.08 x 1829.52 um) and the top 1.92 um narrower
(3453.12 x 2158.38 um). Both stay inside the outline goals.

Planned size
~~~~~~~~~~~~

The placed size stays well above the estimate of about 81,000 cells, which is
the synthesized size of four partitions of 17,000 and a top of 13,000 and
matches the synthesized netlists (77,219 cells). A placed netlist adds, at
least, the buffers that the fanout limit of 8 asks of the synthesized nets
(1,877 and 536 on data and clock nets in the partition, 669 and 315 at the
top), the shared tie cells (186 and 70 at 8 pins each) and a buffer at each
switching port (118 and 338). That floor is about 19,100 cells in each
partition and 12,900 at the top, or 89,500 on the chip. The flow places 10,300
cells above it: timing buffers on paths with little slack (1,621 and 1,201
from placement), hold buffers (358 and 699), slew, load and wire-length
repair, and clock trees above their floor (1,003 against 536 in the
partition). The specification now plans about 100,000 placed cells (doc/plan.rst,
Floorplan and budgets).

Not run or not met
~~~~~~~~~~~~~~~~~~

- The link domain was not placed in a region of its own: each region tried
  made the link clock later and cost setup slack. The top's link inputs still
  carry two hold cells each.
- No RTL change was made for the gates that are always open.
- The trials ran once each. Their counts vary by a few hundred cells with
  small changes elsewhere, as said at the start.
