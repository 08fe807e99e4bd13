Closure at the frozen outline
=============================

The locked limits now carry the outline of the frozen netlist as goals on
``die_area_um2``: at most 1,523,000 um2 for ``tile_sorter`` and 7,495,000 um2
for ``ers_top``. This record compares the build of commit ``dfae260``
(layout of ``e3db69c``, record flat_closure) with the build of the flow at
commit ``467ce3e``. No later commit of this round changes the RTL, the
constraints or the flow. Both builds keep the RTL frozen at ``a61ddbf``.

The floorplan still derives the partition's outline from 52% utilization of
the synthesized netlist with its memories, and the top's from four partitions
at 1.6:1. Resynthesis on the platform's Liberty moved the partition's
netlist area from 775,515 to 774,891 um2 and the top's from 388,072 to
388,638 um2, so the outlines are unchanged to the placement grid.

================ ============== ============== ============ ===========
Level            Goal (um2)     Die (um2)      Core (um2)   Verdict
================ ============== ============== ============ ===========
``tile_sorter``  1,523,000      1,515,300      1,491,600    passes
``ers_top``      7,495,000      7,457,300      7,410,500    passes
================ ============== ============== ============ ===========

Link credit margin
------------------

Before, the top's worst setup path was ``link0_credit`` at +0.027 ns
against its 5.0 ns output budget. The path held three ``dlygate4sd3_1``
cells (``hold9886`` to ``hold9888``) and a port buffer resized to
``dlygate4sd1_1``, about 2.0 ns at the slow corner, behind 2.34 ns of the
partition's clock-to-credit arc. The top's clock stage had put them there
for hold in the shift mode: the top's shift constraints timed the link
ports against ``core_clk``, whose budget counts from the core tree's mean
arrival (1.56 ns at the fast corner in the flow), while the partition's view
launches ``link_credit`` from ``link_clk`` at the ideal port (0.05 ns). In
the tiles the test clock mux puts the link registers on ``core_clk`` in the
test modes, and the view cannot show that, so the hold miss of about 0.7 ns
belonged to the model and not to the layout. Flat timing of the old layout in
the shift mode at the fast corner showed the real path: the credit register
is clocked at 1.30 ns through the core trunk, the mux and the link tree. The
reported path arrived at 2.456 ns against a required 1.580 ns, and without
the three delay cells (0.71 ns) and with a plain port buffer it would still
have arrived about 0.15 ns after its requirement. This was estimated from
that path, not timed on a changed layout.

The top's shift constraints now time the link ports against each tile's
link clock port, as its capture constraints already did, and the flat
timing times them against ``core_clk`` in both test modes
(signoff/flat_shift.sdc and signoff/flat_capture.sdc). Hold repair no longer
pads the credit outputs.

The link tree itself is long because the link domain reaches far into the
partition. Of its 582 registers, the write side of the 16-entry ingress FIFO
sits behind 16 clock gates, and the placer spreads these entries from the
south edge up to 710 um north, towards the read side. The tree builder
balances every sink of the mux's output, so the credit register, near the
south edge, gets the latency of the farthest entry: six buffer levels after
the mux. With the wider clock clusters below, the mean arrival that the sign-off
command measures fell from 1.35 to 1.19 ns at the slow corner.

=========================================== =============== ===============
Figure                                      Before          After
=========================================== =============== ===============
top, ``link<t>_credit`` setup (sign-off)    +0.027 ns       +2.301 ns
top, ``link<t>_credit`` hold, worst mode    not recorded    +0.825 ns
(sign-off)
top, worst output port setup, func slow     +0.027 ns       +1.036 ns
(sign-off)                                  (link credit)   (``scan_out[1]``)
top, worst output port hold, func fast      not recorded    +0.197 ns
(sign-off)                                                  (``s_axi_arready``)
partition, ``link_credit`` setup, slow      +3.323 ns       +3.410 ns
(flow's timer, extracted)                                   (+3.522 ns
                                                            sign-off)
partition, ``link_clk`` mean arrival, slow  1.352 ns        1.192 ns
delay cells on the credit outputs at top    4 each          none
=========================================== =============== ===============

The partition still puts one ``buf_1`` hold buffer on its ``link_credit``
output, for its own shift-mode budget against ``core_clk``. The link tree's
latency still costs hold buffers at the top on the link inputs: the input
budget counts from the link clock port, and the capturing registers sit
0.5 ns into the partition's link tree at the fast corner. 264 of the top's
605 hold buffers stand on ``link<t>_data`` and ``link<t>_valid``. A
shorter link tree, with the FIFO's write side placed near the south edge,
would remove most of them. It was not tried in this round.

Placed cells
------------

``make cell-classes`` now counts every instance of every stage database by
the command that added it (record cell_growth, which gives the full tables
of the ``dfae260`` build). Its totals equal the sign-off command's placement
survey. Three classes were out of proportion, and each was recovered in the
flow.

#. Tie cells. Placement's repair gave every tied memory pin a tie cell of
   its own: 836 in the partition and 412 at the top. Tied pins within a
   40 um square now share one tie cell for up to 8 pins, placed at their
   centre after the first global placement, and the shared nets are kept
   whole so that the repair does not split them again (flow/lib/ties.tcl).
#. The partition's clock tree. The 304 clock gates had 1,646 buffers
   behind them, where a fanout of 8 needs about 542, because sink clusters
   were limited to 60 um across and a gate's registers span up to 500 um.
   Clusters may now span 250 um. The tree went from 1,885 to 1,088 buffers,
   with the core clock's spread at 0.18 ns in the partition and 0.25 ns flat.
#. The top's wire-length repair cut every wire over 250 um, which placed
   1,862 buffers on 666 nets. It now cuts wires over 500 um (483 buffers).
   The slew bound of 0.75 ns at the top still applies. The worst top path,
   an output buffer's read data, went from +0.94 to +0.65 ns in the flow.

The partition's hold ECO also pads to 0.05 ns instead of 0.08 ns (285 hold
buffers before, 30 after). Flat hold stays positive at +0.087 ns.

=========================================== ========== ========== ========== ==========
Class, cells                                Partition  Partition  Top        Top
                                            before     after      before     after
=========================================== ========== ========== ========== ==========
synthesized                                 16,635     16,514     11,694     11,555
tie cells                                   838        282        414        115
clock tree buffers                          1,885      1,088      809        758
repair buffers, wire length                 0          0          1,862      483
hold buffers                                346        171        550        605
antenna diodes                              1          0          533        518
placed, as the sign-off command counts      23,154     21,502     19,203     17,491
standard-cell area (um2)                    502,848    485,717    310,576    302,861
=========================================== ========== ========== ========== ==========

In all, 4 x 21,502 + 17,491 = 103,499 placed cells (111,819 before),
against 77,611 synthesized and the requirements' estimate of about 81,000.
What remains above the estimate has these causes, read from the class
tables of ``build/pnr/<level>/cell_classes.rpt``:

- The library's fanout limit of 8, which the sign-off command enforces on
  clocks and data alike. Placement's timing buffers (3,351 in the partition,
  1,843 at the top) carry it on the high-fanout nets: ``scan_en`` has 5,273
  loads in the partition, the core reset 4,364.
- The clock trees: 1,088 buffers in the partition, 758 at the top and 82
  trunk, riser and balance cells.
- The repair before routing at the top's clock stage rebuffers the whole
  design (1,096 removed, 1,280 inserted), and the top's timing buffers at
  that stage number 1,276.
- The partition-edge antenna diodes at the top (518) and the port buffers
  (117 and 334).
- Hold buffers: 171 in the partition and 605 at the top, 264 of them on the
  link inputs (above).

Liberty revision
----------------

Synthesis, its equivalence check and flat timing read the kit's own Liberty
(0.1.4) before, while the flow and the sign-off command read the platform's
copies (0.1.3). Every step now reads the platform's cell Liberty and LEF,
and the memories' Liberty from the kit, whose tables equal the platform's
copy (tools/README.rst gives the one difference).

=========================================== ================= =================
Figure                                      Before            After
=========================================== ================= =================
synthesized cells, partition and top        16,635 and 11,694 16,514 and 11,555
flat timing, setup (func, slow)             +0.505 ns (0.1.4) +0.651 ns (0.1.3)
flat timing, boundary paths, setup          +0.505 ns         +1.402 ns
flat timing, hold (worst mode, fast)        +0.028 ns         +0.087 ns
partition sign-off setup, slow              +1.131 ns         +0.894 ns
=========================================== ================= =================

The flat figures after also include the new layouts and the shift
constraints above, so the Liberty's own share is not separated. On the
old layouts the platform's files had given 0.1 to 0.18 ns more setup slack
than the kit's (record flat_closure). The partition's lower setup slack
after comes from the resynthesized netlist and the layout changes together.

Supply-pin layers
-----------------

``make supply-pins`` bounds the drop along the top's TopMetal2 pin straps and
the partitions' TopMetal1 pin straps, which both sign-off analyses feed as
ideal, and judges their current density (doc/verification.rst, Supply pin
straps). On the final build:

===== ======= ============== ============== ========= ================
Rail  Top     TopMetal2 pins TopMetal1 pins Partition Sum (of 36 mV)
===== ======= ============== ============== ========= ================
VDD   0.720   21.760         0.164          0.424     23.068 (1.92%)
VSS   4.223   21.949         0.162          0.332     26.666 (2.22%)
===== ======= ============== ============== ========= ================

Drops are in mV. The worst density is 0.052 of the limit, on the TopMetal2
strap over the top's north strip. The TopMetal2 term assumes that the chip
feeds each strap at one end only. Fed at both ends, it falls to about 7.5 mV.
The bad twin narrows the northernmost VDD strap of the top to a tenth and
fails on the VDD drop.

Sign-off
--------

Both levels were run whole on this build with ``--record``:
``SIGNOFF PASS tile_sorter`` (29 checks passed) and ``SIGNOFF PASS ers_top``
(30 checks passed, drc, lvs and levels included). The release runs are in
the next record (release_1_0).

=========================================== ================= =================
Figure (sign-off)                           Partition         Top
=========================================== ================= =================
setup, func slow                            +0.894 ns         +0.652 ns
hold, func fast                             +0.101 ns         +0.124 ns
power                                       11.91 mW          63.43 mW
wire length                                 1,516,900 um      1,340,400 um
=========================================== ================= =================
