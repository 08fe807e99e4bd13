Neches-ERS integration notes
============================

The chip places ``ers_top`` as one hard block. It holds the four partitions
``u_tile0`` to ``u_tile3`` (``tile_sorter``, hardened once), the merge, the
encoder, the two output buffers and the AXI4-Lite registers, so the chip sees
only the top's pins and supply straps. The function at the ports is in the
interface manual, and the clocking and floorplan behind them in the
specification.

Measured figures stand in tables, each with the run that it comes from, and
change with every rebuild of the layout. The rules and budgets do not.

Release 2.8
-----------

Release 2.8 is laid out anew from the RTL, with release 2.7's register map,
top pins, outline, macro places and supply straps and its antenna diodes.
Rows without records close, queue and report as runs, a frame's tail is
read from the tail table at the queue's front, and the merge passes the
rows in which no tile has words (specification, Bucket writer, Drain and
row buffers, Row merge). The partition's own ``VDD`` and ``VSS`` pins each
have one strap piece at its east edge 121 um further north, beside bucket
bank 1; the top's pins are release 2.1's, which ``make pin-check`` confirms.
The scan
chains hold 1,752 or 1,753 flops in each partition and 645 or 646 in the
top. The hand-off names release 2.8.

The mean clock arrival at the block's registers (``make flat-clock``, record
empty_row_runs):

================================ ========= ========= ========= =========
Clock mean arrival               2.7 slow  2.8 slow  2.7 fast  2.8 fast
================================ ========= ========= ========= =========
``core_clk``                     3.227 ns  3.426 ns  1.388 ns  1.422 ns
``axi_clk``                      3.009 ns  3.199 ns  1.266 ns  1.358 ns
================================ ========= ========= ========= =========

Both means are later than release 2.7's, ``core_clk``'s by 0.199 ns at the
slow corner and 0.034 ns at the fast one, ``axi_clk``'s by 0.190 and 0.092
ns. Against release 2.5's means (3.212 and 1.377 ns, 3.039 and 1.275 ns),
``core_clk``'s are 0.214 and 0.045 ns later and ``axi_clk``'s 0.160 and
0.083 ns later, so the budgets become, counted from release 2.5's means as
those of releases 2.6 and 2.7 are:

======================= ==================================== ====================================
Ports                   Maximum (slow corner)                Minimum (fast corner)
======================= ==================================== ====================================
``s_axi_*`` inputs      7.8 ns and 0.160 ns, 7.960 ns        0.0 ns and 0.083 ns, +0.083 ns
``s_axi_*`` outputs     7.8 ns less 0.160 ns, 7.640 ns       0.0 ns less 0.083 ns, -0.083 ns
``out_*`` outputs       3.5 ns less 0.214 ns, 3.286 ns       -0.25 ns less 0.045 ns, -0.295 ns
======================= ==================================== ====================================

The clock tree reaches 28,187 registers, with an insertion delay of 3.734 ns
and a skew of 0.347 ns (27,503, 3.669 and 0.474 ns in release 2.7).
``s_axi_aclk`` may arrive at most 0.245 ns after and 0.235 ns before
``core_clk`` at the pins (``make clock-offsets``). The sustained workload's
power is 68.15 mW at 8.00 ns and 66.30 mW at 8.70 ns (67.56 and 65.66 mW in
release 2.7).

Release 2.7
-----------

Release 2.7 is release 2.6 laid out again from the same netlists with
antenna diodes at every macro pin and a 45% margin on the antenna ratios
(specification, Timing closure; record pin_diodes). Function, register map,
pins, outline, macro places, supply straps and scan chains are release
2.6's, which ``make pin-check`` confirms. The hand-off names release 2.7.

The mean clock arrival at the block's registers (``make flat-clock``, record
pin_diodes):

================================ ========= ========= ========= =========
Clock mean arrival               2.6 slow  2.7 slow  2.6 fast  2.7 fast
================================ ========= ========= ========= =========
``core_clk``                     3.277 ns  3.227 ns  1.409 ns  1.388 ns
``axi_clk``                      3.083 ns  3.009 ns  1.300 ns  1.266 ns
================================ ========= ========= ========= =========

Both means are earlier than release 2.6's, ``core_clk``'s by 0.050 ns at the
slow corner and 0.021 ns at the fast one, ``axi_clk``'s by 0.074 and 0.034
ns. Against release 2.5's means (3.212 and 1.377 ns, 3.039 and 1.275 ns),
``core_clk``'s are 0.015 and 0.011 ns later and ``axi_clk``'s 0.030 and
0.009 ns earlier, so the budgets become, counted from release 2.5's means as
those of release 2.6 are:

======================= ==================================== ====================================
Ports                   Maximum (slow corner)                Minimum (fast corner)
======================= ==================================== ====================================
``s_axi_*`` inputs      7.8 ns less 0.030 ns, 7.770 ns       0.0 ns less 0.009 ns, -0.009 ns
``s_axi_*`` outputs     7.8 ns and 0.030 ns, 7.830 ns        0.0 ns and 0.009 ns, +0.009 ns
``out_*`` outputs       3.5 ns less 0.015 ns, 3.485 ns       -0.25 ns less 0.011 ns, -0.261 ns
======================= ==================================== ====================================

The clock tree reaches 27,503 registers, with an insertion delay of 3.669 ns
and a skew of 0.474 ns (3.665 and 0.452 ns in release 2.6).
``s_axi_aclk`` may arrive at most 0.221 ns after and 0.255 ns before
``core_clk`` at the pins (``make clock-offsets``). The sustained workload's
power is 67.56 mW at 8.00 ns and 65.66 mW at 8.70 ns (67.27 and 65.40 mW in
release 2.6).

Release 2.6
-----------

Release 2.6 is laid out anew from the RTL, with release 2.5's function,
register map and pins: the bucket writer closes a frame's tail from a tail
table while the next frame's first window fills the row table, and a record
one row above the window is filed in its close's cycle (specification,
Bucket writer). The outline, macro places, supply straps, scan ports and
pins are release 2.1's, which ``make pin-check`` confirms. The hand-off
carries both levels and names release 2.6. The tail table's 1,728 registers
lengthen each partition chain from 1,279 or 1,280 flops to 1,714 or 1,715;
the top's chains keep 624 and 625.

The mean clock arrival at the block's registers (``make flat-clock``, record
release_2_6):

================================ ========= ========= ========= =========
Clock mean arrival               2.5 slow  2.6 slow  2.5 fast  2.6 fast
================================ ========= ========= ========= =========
``core_clk``                     3.212 ns  3.277 ns  1.377 ns  1.409 ns
``axi_clk``                      3.039 ns  3.083 ns  1.275 ns  1.300 ns
================================ ========= ========= ========= =========

Both means are later than release 2.5's, ``core_clk``'s by 0.065 ns at the
slow corner and 0.032 ns at the fast one, ``axi_clk``'s by 0.044 and 0.025
ns. Against a chip balanced to release 2.5's means, the block's registers
take and launch data that much later, so the budgets become, counted from
release 2.5's means:

======================= ==================================== ====================================
Ports                   Maximum (slow corner)                Minimum (fast corner)
======================= ==================================== ====================================
``s_axi_*`` inputs      7.8 ns and 0.044 ns, 7.844 ns        0.0 ns and 0.025 ns, +0.025 ns
``s_axi_*`` outputs     7.8 ns less 0.044 ns, 7.756 ns       0.0 ns less 0.025 ns, -0.025 ns
``out_*`` outputs       3.5 ns less 0.065 ns, 3.435 ns       -0.25 ns less 0.032 ns, -0.282 ns
======================= ==================================== ====================================

The clock tree reaches 27,503 registers instead of 20,539, with an insertion
delay of 3.665 ns and a skew of 0.452 ns (3.493 and 0.322 ns in release 2.5).
``s_axi_aclk`` may arrive at most 0.237 ns after and 0.208 ns before
``core_clk`` at the pins (``make clock-offsets``). The sustained workload's
power rises from 64.04 to 67.27 mW at 8.00 ns and from 62.42 to 65.40 mW at
8.70 ns.

Release 2.5
-----------

Release 2.5 is laid out anew from the RTL, with release 2.4's function,
register map and pins: the bucket writer now closes a frame's last rows
behind the next frame's records (specification, Bucket writer), so the
input no longer waits at an end-of-frame marker, and the four-state read of
``EVENT_FLAGS`` on the derivative's RTL is mended. The outline, macro places,
supply straps, scan ports and pins are release 2.1's, which ``make
pin-check`` confirms. The hand-off carries both levels and names release
2.5. The writer's new registers lengthen each partition chain from 1,274 to
1,279 or 1,280 flops; the top's chains keep 624 and 625.

The mean clock arrival at the block's registers (``make flat-clock``, record
release_2_5):

================================ ========= ========= ========= =========
Clock mean arrival               2.4 slow  2.5 slow  2.4 fast  2.5 fast
================================ ========= ========= ========= =========
``core_clk``                     3.221 ns  3.212 ns  1.407 ns  1.377 ns
``axi_clk``                      3.056 ns  3.039 ns  1.282 ns  1.275 ns
================================ ========= ========= ========= =========

Both means are earlier than release 2.4's, ``core_clk``'s by 0.009 ns at the
slow corner and 0.030 ns at the fast one, ``axi_clk``'s by 0.017 and 0.007
ns. Against a chip balanced to release 2.4's means, the block's registers
take and launch data that much earlier, so the budgets become, counted from
release 2.4's means:

======================= ==================================== ====================================
Ports                   Maximum (slow corner)                Minimum (fast corner)
======================= ==================================== ====================================
``s_axi_*`` inputs      7.8 ns less 0.017 ns, 7.783 ns       0.0 ns less 0.007 ns, -0.007 ns
``s_axi_*`` outputs     7.8 ns and 0.017 ns, 7.817 ns        0.0 ns and 0.007 ns, +0.007 ns
``out_*`` outputs       3.5 ns and 0.009 ns, 3.509 ns        -0.25 ns and 0.030 ns, -0.220 ns
======================= ==================================== ====================================

The sustained workload's power rises from 63.75 to 64.04 mW at 8.00 ns and
from 62.15 to 62.42 mW at 8.70 ns.

Release 2.4
-----------

Release 2.4 is laid out anew from the RTL, with release 2.3's function and
register map and four changes at the ports (interface manual): a link reset
alone keeps the record in the ingress FIFO's output register, ``out_valid``
stays high while words are queued, rows of few occupied words reach the full
input rate, and ``s_axi_bvalid`` and ``s_axi_rvalid`` fall within 4.0 ns of
the assertion of ``s_axi_aresetn``. The outline, macro places, supply straps,
scan ports and pins are release 2.1's, which ``make pin-check`` confirms, and
every layer of the GDS is drawn anew. The hand-off carries both levels and
names release 2.4.

The new registers lengthen the scan chains:

============= ================ ================
Chain         Release 2.3      Release 2.4
============= ================ ================
0             586              624
1 to 3        587, 589, 590    625 each
4 to 19       1,242 or 1,243   1,274
============= ================ ================

The mean clock arrival at the block's registers, from which every port
budget counts (``make flat-clock`` and ``make handoff-clock``, record
release_2_4):

================================ ========= ========= ========= =========
Clock mean arrival               2.3 slow  2.4 slow  2.3 fast  2.4 fast
================================ ========= ========= ========= =========
``core_clk``                     3.191 ns  3.221 ns  1.364 ns  1.407 ns
``axi_clk``                      3.022 ns  3.056 ns  1.258 ns  1.282 ns
================================ ========= ========= ========= =========

Both means are later than release 2.3's, ``core_clk``'s by 0.030 ns at the
slow corner and 0.043 ns at the fast one, ``axi_clk``'s by 0.034 and 0.024
ns. Against a chip balanced to release 2.3's means, the block's registers
take and launch data that much later, so the budgets become, counted from
release 2.3's means:

======================= ==================================== ====================================
Ports                   Maximum (slow corner)                Minimum (fast corner)
======================= ==================================== ====================================
``s_axi_*`` inputs      7.8 ns and 0.034 ns, 7.834 ns        0.0 ns and 0.024 ns, +0.024 ns
``s_axi_*`` outputs     7.8 ns less 0.034 ns, 7.766 ns       0.0 ns less 0.024 ns, -0.024 ns
``out_*`` outputs       3.5 ns less 0.030 ns, 3.470 ns       -0.25 ns less 0.043 ns, -0.293 ns
======================= ==================================== ====================================

The sustained workload's power rises from 62.14 to 63.75 mW at 8.00 ns and
from 60.17 to 62.15 mW at 8.70 ns.

The firmware tells the base's releases apart by reading 0x028: releases 2.3
and later of the base answer OKAY, release 2.2 and earlier SLVERR with data
0. The derivative answers SLVERR too. ``ID`` is the same in every release.

Release 2.3 (record event_flags_eco) was release 2.2's layout with the
event flags made in its metal layers on spare cells, with 586, 587, 589 and
590 flops on chains 0 to 3 and the ``axi_clk`` mean 0.013 ns later than
release 2.2's.

Release 2.2
-----------

Release 2.2 is a drop-in for a chip that holds release 2.1. Its RTL,
netlists, constraints, outline, macro places, supply straps, scan ports and
pins are release 2.1's. Every pin keeps its place, layer and size at both
levels, which ``make pin-check`` confirms against release 2.1's routed
layouts. The cells were placed again with the clock gates at their registers
and each output port's last buffer at its pin (specification, Placement
rules), which changes the trees, the power and the clock means.

The chip must allow for the clocks' new mean arrival at the block's
registers, from which every port budget counts:

================================ ============ ============ ============ ============
Clock mean arrival               2.1, slow    2.2, slow    2.1, fast    2.2, fast
================================ ============ ============ ============ ============
``core_clk``, 19,794 registers   3.239 ns     3.191 ns     1.390 ns     1.364 ns
``axi_clk``, 98 registers        3.066 ns     3.009 ns     1.283 ns     1.254 ns
================================ ============ ============ ============ ============

The ``core_clk`` mean moved by less than the 0.05 ns that the chip is
promised. The ``axi_clk`` mean moved 0.057 ns earlier at the slow corner and
0.029 ns at the fast one. Against a chip whose AXI4-Lite master is balanced
to release 2.1's mean, the block's registers take and launch data that much
earlier, so the ``s_axi_*`` budgets become, counted from release 2.1's
mean:

======================= ==================================== ====================================
``s_axi_*`` ports       Maximum (slow corner)                Minimum (fast corner)
======================= ==================================== ====================================
inputs                  7.8 ns less 0.057 ns, 7.743 ns       0.0 ns less 0.029 ns, -0.029 ns
outputs                 7.8 ns and 0.057 ns, 7.857 ns        0.0 ns and 0.029 ns, +0.029 ns
======================= ==================================== ====================================

Counted from release 2.2's own mean, the budgets are unchanged. The ``out_*``
and ``scan_*`` budgets move in the same way by the ``core_clk`` shift (0.048
and 0.026 ns), within the promise.

The sustained workload's power falls from 62.31 to 62.08 mW at 8.00 ns and
from 60.35 to 60.11 mW at 8.70 ns, all of it in the top's own clock tree
and logic. The partition's power is unchanged within 0.004 mW (Power). The
figures below are release 2.2's unless a table names another run.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff``, one
folder per level, with the memory and clock-cell map and a manifest beside
them. It first checks that the committed map matches the wrappers (``make
cell-map``).

===================================== =================================================
File                                  Content
===================================== =================================================
``<level>.gds``                       layout, with the kit's cell and memory layouts
                                      merged in. The top's holds the four partitions.
``<level>.def``                       routed layout, as the sign-off runs read it
``<level>.lef``                       abstract with the outline, the signal and supply
                                      pins and the obstructions
``<level>_slow.lib``, ``_typ``,       timing model at each corner, written from the
``_fast``                             routed level with its extracted wires
``<level>.v``                         routed netlist, without fill cells. The top's
                                      instantiates ``tile_sorter``, whose netlist is in
                                      the partition's folder.
``<level>_slow.spef``, ``_typ``,      parasitics of the routed level at each corner
``_fast``
``func.sdc``, ``shift.sdc``,          constraints of the three modes
``capture.sdc``
``<level>_spare_cells.txt``           spare cells of the level: instance, cell, lower
                                      left place in um, DEF orientation, cluster and
                                      state (free, or used with its output net)
``cell_map.rst``                      memory and clock-cell map of both kits
``manifest.txt``                      commit, grades, sign-off verdicts, and the size
                                      and sha256 of every other file
===================================== =================================================

The manifest is written by ``flow/handoff_manifest.py``. Its lines are:

============ ==================================================================
Line         Content
============ ==================================================================
``commit``   the commit that the hand-off was built from, marked when the
             working tree had uncommitted changes
``release``  the release, 2.5 for the base and 3.2 for the derivative
``part``     ``hd``, in the derivative's manifest only
``grade``    each speed grade with its design description and clock periods
``signoff``  the verdict line of each sign-off run of the part: both levels
             at each grade of the part
``file``     size in bytes, sha256 and path, relative to ``build/handoff``,
             of every file beside the manifest
============ ==================================================================

``make handoff`` stops without a manifest unless each level's DEF and GDS in
the hand-off is the file that the sign-off runs read, as recorded in their
reports, and a whole run passed on it. The GDS writer leaves the time stamps
of the file at zero, so the same DEF always gives the same GDS bytes and a
hand-off rebuilt from the same layout gives the same manifest.

A receiver checks a hand-off by comparing each ``file`` line with the files
received, for example with::

    awk '$1 == "file" {print $3 "  " $4}' manifest.txt | sha256sum -c

run in the hand-off folder, and by reading the ``signoff`` lines. Every run
must end in ``SIGNOFF PASS`` but the base top's run at 8.70 ns, which is
partial by design (timing, power and IR drop only) and ends in ``SIGNOFF
PARTIAL``, which a failed check would have turned into ``SIGNOFF FAIL``.

The base's views are those of release 2.4, written from the constraints of
the 125 MHz grade. The 115 MHz part is the same layout, and its constraints
are the same files with ``CORE_PERIOD_NS`` set to 8.70 in the environment of
the tool that reads them (see Clocks and resets).

For timing across the boundary, the top's netlist is read with the
partition's netlist, and the partition's parasitics are read once for each
instance (``read_spef -path u_tile<t>``). The top's timing model already
contains the partitions through their own models.

Every view was written from the platform's copies of the kit's views in
``$FLOW_HOME/platforms/ihp-sg13g2`` and the kit's memories in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``.

================================= ========================================================
Kit view                          Source and revision
================================= ========================================================
standard-cell Liberty             platform's ``sg13g2_stdcell_<corner>.lib``, revision 0.1.3
technology and cell LEF           platform's ``sg13g2_tech.lef`` and ``sg13g2_stdcell.lef``
memory Liberty                    kit's ``RM_IHPSG13_*_<corner>.lib``, revision 1.0.0 for the
                                  two-port macros and 1.0.4 for the single-port one
memory LEF                        platform's copy where it has one, else the kit's
cell and memory GDS               kit's ``sg13g2_stdcell.gds`` and ``RM_IHPSG13_*.gds``
extraction rules                  platform's ``rcx_patterns.rules``, with the cut
                                  resistances of the technology LEF
================================= ========================================================

The platform's copy of a memory's Liberty gives the output pins' capacitance
limit in the wrong unit, which is why the memories' Liberty comes from the
kit.

========= ======================= =========================== ====================
Corner    Cells                   Memories                    Wire capacitance
========= ======================= =========================== ====================
slow      1.08 V, 125 C           1.08 V, 125 C               1.12 of the rules
typ       1.20 V, 25 C            1.20 V, 25 C                1.00
fast      1.32 V, -40 C           1.32 V, -55 C               0.88
========= ======================= =========================== ====================

The constraints source the helper file of the sign-off command for
``at_mean_arrival``, which sets each port budget against the mean arrival of
its clock at the registers. A chip flow without that file must give the
same reference, for example with ``-clock`` and the clock's measured mean
arrival as a latency.

Outline and pins
----------------

Both levels are rectangles with the origin at the southwest corner. The
partitions stand in a row along the south edge in tile order, each in
orientation R0, at x = 29.76 + 855.84 ``t`` um and y = 26.46 um. The output
buffers and the top's logic fill a strip along the north edge.

======================= ====================== ================ ==================
Level                   Outline                Aspect           Run
======================= ====================== ================ ==================
``ers_top``             3453.12 x 2158.38 um   1.600:1          speed_grade
``tile_sorter``         826.08 x 1829.52 um                     speed_grade
======================= ====================== ================ ==================

Signal pins on the north and south edges are Metal4 rectangles of
0.30 x 1.50 um at a pitch of 4.80 um. Those on the west and east edges are
Metal3 rectangles of 1.50 x 0.30 um at a pitch of 4.20 um. The x and y
positions below are the centres of the first and last pin of each group.

============================ ====== ============================================= ====================== ============
Pins of ``ers_top``          Edge   Order, west to east or south to north         Span (um)              Run
============================ ====== ============================================= ====================== ============
``core_clk``, ``core_rst_n`` south  in that order, at the southwest corner        x 19.20 to 24.00       release_1_1
``link<t>_``                 south  tiles 0 to 3, and within a tile ``rst_n``,    x 154.56 to 2890.08    release_1_1
                                    ``credit``, ``valid``, ``data[0]`` to
                                    ``data[15]``, ``clk``, ``data[16]`` to
                                    ``data[31]``, each directly under the
                                    partition's own pin
``s_axi_``                   north  ``aclk``, ``aresetn``, then the AW, W, B, AR  x 1310.40 to 1824.00   release_1_1
                                    and R channels, buses from bit 0
``out_``                     north  ``data[0]`` to ``data[63]``, ``valid``,       x 1828.80 to 2145.60   release_1_1
                                    ``last``, ``ready``
``scan_en``, ``test_mode``,  west   ``scan_en``, ``test_mode``, then              y 43.68 to 148.68      release_1_1
scan chains 0 to 11                 ``scan_in[c]`` and ``scan_out[c]`` in pairs
                                    by chain
scan chains 12 to 19         east   ``scan_in[c]`` and ``scan_out[c]`` in pairs   y 43.68 to 106.68      release_1_1
                                    by chain
============================ ====== ============================================= ====================== ============

The stream and AXI4-Lite pins lie between the two output buffers. Each scan
chain's pins are on the edge nearer its flops: the top's own chains and
those of tiles 0 and 1 on the west edge, those of tiles 2 and 3 on the east
edge.

Layers
~~~~~~

SG13G2 has five thin metals and TopMetal1 and TopMetal2 above them. The
abstract of each level obstructs every layer that the level uses over its
whole outline, so the chip can route nothing over the block. Connections are
made at the pins only.

=============== ===================== ========================================== =======================
Level           Signal routing        Supply                                     Obstructed in the LEF
=============== ===================== ========================================== =======================
``ers_top``     Metal2 to TopMetal2   Metal1 rails, Metal5 over the output       Metal1 to TopMetal2
                                      buffers, TopMetal1 and TopMetal2 straps
``tile_sorter`` Metal2 to TopMetal1   Metal1 rails, Metal5 over the memories,    Metal1 to TopMetal1
                                      TopMetal1 straps
=============== ===================== ========================================== =======================

The memories block Metal1 to Metal4 over their own area. Inside the top,
TopMetal2 passes over the partitions, which leave it free, and carries the
supply straps and a few long signal routes.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal, and no power
domains. It holds no decoupling cells, because the kit's decap cells break
the Metal1 rule M1.b. The memories' array supply (``VDDARRAY!``) is tied to
``VDD`` inside the block.

The supply pins of ``ers_top`` are its TopMetal2 straps. They are 4.0 um wide
on an 80 um pitch per net, with 4.0 um between a ``VDD`` and a ``VSS`` strap,
and run east to west across the whole outline, from x = 4.80 um to
x = 3450.24 um. Below them, TopMetal1 straps (3.2 um wide, 80 um pitch, north
to south) join the Metal1 rails of the top's rows, and the TopMetal2 straps
join the TopMetal1 straps of each partition, which are the partition's own
supply pins. Metal5 straps cross the memories' Metal4 supply pins in both
levels.

=============== ========== ============ ========= ========== ============
Pin shapes      Layer      Direction    ``VDD``   ``VSS``    Run
=============== ========== ============ ========= ========== ============
``ers_top``     TopMetal2  east-west    28        27         outline_closure
``tile_sorter`` TopMetal1  north-south  12        12         outline_closure
=============== ========== ============ ========= ========== ============

No layer lies above TopMetal2, so the chip joins the straps of both nets on
TopMetal2, at their west and east ends. The sign-off analysis fed each net
evenly over the whole length of its pins, which a connection at the ends
only approaches. The bound below allows for a connection at one end only.

The static IR drop limit of 3% per rail is shared equally between the two
levels, because their drops add. Each level is analysed with its own supply
pins held ideal.

=============== ======== ==================== ==================== =====================
Level           Share    Static IR drop,      Static IR drop,      Run
                         8.00 ns              8.70 ns
=============== ======== ==================== ==================== =====================
``tile_sorter`` 1.5%     0.045% (0.545 mV)    0.042% (0.505 mV)    empty_row_runs
``ers_top``     1.5%     0.353% (4.239 mV)    0.328% (3.939 mV)    empty_row_runs
=============== ======== ==================== ==================== =====================

The drop along the supply-pin layers themselves, TopMetal2 at the top from
the chip's connections at the strap ends and TopMetal1 in each partition
from the top's straps, lies outside both analyses. It is bounded as
follows.

``make supply-pins`` solves each pin strap as a chain of resistors from the
layouts and the two analyses' current maps, adds the drop along the pin
layers to both levels' own drops, and judges the straps and their vias
against the current limits of the technology LEF. Each TopMetal2 strap is
taken as fed from one end only, the worse of the two. The method and its
simplifications are in the verification manual (Supply pin straps).

===== ======= ============ ================ ================ ============ ================ =====================
Rail  Grade   Top (mV)     TopMetal2 pins   TopMetal1 pins   Partition    Sum              Run
                           (mV)             (mV)             (mV)
===== ======= ============ ================ ================ ============ ================ =====================
VDD   8.00 ns 0.683        23.437           0.256            0.545        24.921 (2.08%)   empty_row_runs
VSS   8.00 ns 4.239        35.492           0.241            0.464        40.437 (3.37%)   empty_row_runs
VDD   8.70 ns 0.669        22.849           0.252            0.505        24.275 (2.02%)   empty_row_runs
VSS   8.70 ns 3.939        35.630           0.241            0.428        40.239 (3.35%)   empty_row_runs
===== ======= ============ ================ ================ ============ ================ =====================

With the top's straps fed from one end, the ``VSS`` sum exceeds the 3%
limit (36 mV), and most of it lies on the southmost ``VSS`` strap, which
carries 5.49 mA: the partitions' rows beside their link pins, where the
ingress FIFOs stand, reach the top only through it. The chip must therefore
join every strap at both ends, which brings the ``VSS`` sum to 13.58 mV
(1.13%) at 8.00 ns. The worst current density on the pin layers is 0.086 of
the limit, on that TopMetal2 strap. The derivative's sum is 2.56% on ``VSS``
with one end fed.

DC electromigration is checked by the project's own script on the static
currents of both levels' analyses, at the workload's power, against the
current density limits of the technology LEF. Every wire and via layer that
carries current in the analysis is judged. The supply-pin layers (TopMetal1
in the partition, TopMetal2 at the top) carry no current there and are
judged by the bound above. No signal net is judged.

=============== ============================================= ========= ========= =====================
Level           Worst layer                                   Ratio to  Ratio to  Run
                                                              limit,    limit,
                                                              8.00 ns   8.70 ns
=============== ============================================= ========= ========= =====================
``tile_sorter`` ``VDD`` Metal1, at the layer's minimum width  0.252     0.232     empty_row_runs
``tile_sorter`` ``VSS`` Metal4                                0.053     0.062     empty_row_runs
``tile_sorter`` vias                                          0.015     0.013     empty_row_runs
``ers_top``     ``VSS`` Metal1, at the layer's minimum width  0.265     0.248     empty_row_runs
``ers_top``     ``VSS`` Metal4                                0.052     0.053     empty_row_runs
``ers_top``     vias                                          0.055     0.051     empty_row_runs
``ers_top``     TopMetal1                                     0.021     0.020     empty_row_runs
=============== ============================================= ========= ========= =====================

Power
-----

Power is the sign-off analysis on the testbench's sustained workload (one
record per link cycle on each tile) at the typical corner, in the functional
mode, with extracted wires and no glitches, at the core period of each grade.
The top counts each partition with the power of the partition's own passing
run at the same grade.

=============== ======= ========== ========== ============== ========== ========== =====================
Level           Grade   Total      Clock      Registers      Logic      Memories   Run
=============== ======= ========== ========== ============== ========== ========== =====================
``tile_sorter`` 8.00 ns 13.15 mW   4.36 mW    4.57 mW        1.11 mW    3.10 mW    empty_row_runs
``ers_top``     8.00 ns 68.15 mW   3.93 mW    6.04 mW        3.13 mW    55.05 mW   empty_row_runs
``tile_sorter`` 8.70 ns 12.80 mW   4.07 mW    4.43 mW        1.06 mW    3.24 mW    empty_row_runs
``ers_top``     8.70 ns 66.30 mW   3.70 mW    5.81 mW        3.07 mW    53.72 mW   empty_row_runs
=============== ======= ========== ========== ============== ========== ========== =====================

The top's memories include its four partitions (52.58 mW at 8.00 ns, 51.18 mW
at 8.70 ns) and the two output buffers. Leakage is under 0.01 mW at each
level. The workload's data activity follows the link rate, so mainly the
clock networks' power follows the core clock.

Clocks and resets
-----------------

================ ============ ============================ ================================================
Clock port       Period       Relation                     Entry
================ ============ ============================ ================================================
``core_clk``     8.00 ns      from the chip's clock pad    south edge at the southwest corner
``s_axi_aclk``   16.00 ns     ``core_clk`` divided by two  north edge, first of the AXI4-Lite pins
                              outside the block, in phase
``link<t>_clk``  10.0 ns      asynchronous to all others   south edge, in the middle of tile ``t``'s data
================ ============ ============================ ================================================

The periods are those of the 125 MHz part. The 115 MHz part is the same
layout at 8.70 and 17.40 ns: its ports keep the same budgets in nanoseconds,
and every crossing and reset bound stays at 8.00 ns. Both grades are signed
off from the one layout (record speed_grade).

``core_clk`` runs from its pin east along the south margin in a trunk of
buffers, which feeds each partition's clock pin at the middle of its south
edge and rises through the centre channel to the top's strip. Taps near the
entry are delayed to match the far tile. The AXI clock's tree is balanced to
the core clock's, and each link clock has its own tree in its partition.

The chip must balance the registers that exchange data with the block,
above all the host-link formatter that takes the output stream, to the
block's tree. Every port budget counts from the mean arrival of the port's
clock at the block's registers, so the chip's registers should see the
clock at the block's mean arrival. The core and AXI clock figures below are
measured flat, over both levels with their extracted wires, in the
functional mode. The link clock's are from the partition's own sign-off of
release 2.1 and were not measured again for release 2.2.

================================================ ============== ============== ==============================
Figure                                           Slow corner    Fast corner    Run
================================================ ============== ============== ==============================
``core_clk`` insertion, pin to latest register   3.734 ns       1.605 ns       empty_row_runs
``core_clk`` earliest and latest register        3.209 to       1.358 to       empty_row_runs
                                                 3.556 ns       1.528 ns
``core_clk`` skew over 28,187 registers          0.347 ns       0.170 ns       empty_row_runs
``core_clk`` mean arrival, all registers         3.426 ns       1.422 ns       empty_row_runs
``core_clk`` mean arrival, top's registers       3.283 ns       1.472 ns       empty_row_runs
``core_clk`` mean arrival, ``u_tile0`` to        3.408 to       1.408 to       empty_row_runs
``u_tile3``                                      3.470 ns       1.436 ns
``axi_clk`` mean arrival, 104 registers          3.199 ns       1.358 ns       empty_row_runs
``axi_clk`` mean less ``core_clk`` mean          -0.227 ns      -0.064 ns      empty_row_runs
spread over both trees                           0.425 ns       0.202 ns       empty_row_runs
``link_clk`` mean arrival in a partition, from   1.081 ns       0.454 ns       speed_grade
its pin
================================================ ============== ============== ==============================

The limits are 5.1 ns of insertion delay and 0.7 ns of skew at the slow
corner, where the arrivals are taken midway between early and late so that
the on-chip variation derate does not count as skew. The slow-corner
figures come from ``make flat-clock`` and the fast-corner ones from
``make handoff-clock``, which runs the same measure on a flat session at the
fast corner. ``make signoff`` runs both.

The chip divides its ``core_clk`` by two for the AXI4-Lite master and for
``s_axi_aclk``, so that the master and the block share one phase. At the
block's pins every rising edge of ``s_axi_aclk`` must coincide with every
second rising edge of ``core_clk``, within the offsets in the table below.
The constraints define ``axi_clk`` on ``s_axi_aclk`` with twice the core
period and a rising edge at 0, and time it together with ``core_clk`` at no
offset. Registers cross between the two domains without synchronizers: the
configuration registers into the writers, the merge, the encoder, the framer
and the packer, the event-flag clear, and the core-clock counters and flags
into ``s_axi_rdata``. The hand-off Liberty is a boundary model and shows
none of these paths, so a chip that makes ``s_axi_aclk`` with its own divider
must hold the offset at the pins within these figures.

An offset comes off the slack of those paths. ``s_axi_aclk`` arriving later
than ``core_clk`` takes it from the hold slack of the core-to-AXI paths and
the setup slack of the AXI-to-core paths, and arriving earlier from the other
two, so each limit is the smaller of its two slacks. The slacks are the worst
of the functional timing of the top over the partition's timing views, on
the hand-off's parasitics of the corner. Scan data inputs are left out,
because they are read only in ``shift``, where both domains run on the test
clock. ``make clock-offsets`` prints the table for the routed top that
``RELEASE_TOP`` names.

================================================ ============== ============== ============== ==============
Figure                                           2.8, slow      2.8, fast      3.5, slow      3.5, fast
================================================ ============== ============== ============== ==============
``core_clk`` to ``axi_clk``, worst setup slack   +4.454 ns      +6.330 ns      +5.230 ns      +7.105 ns
``core_clk`` to ``axi_clk``, worst hold slack    +0.490 ns      +0.245 ns      +0.519 ns      +0.257 ns
``axi_clk`` to ``core_clk``, worst setup slack   +0.634 ns      +4.959 ns      +1.110 ns      +5.600 ns
``axi_clk`` to ``core_clk``, worst hold slack    +0.880 ns      +0.235 ns      +0.901 ns      +0.207 ns
``s_axi_aclk`` after ``core_clk``, at most       0.490 ns       0.245 ns       0.519 ns       0.257 ns
``s_axi_aclk`` before ``core_clk``, at most      0.880 ns       0.235 ns       0.901 ns       0.207 ns
================================================ ============== ============== ============== ==============

The base (release 2.8) is timed at 8.00 ns and the derivative (release 3.5)
at 8.70 ns, on the layouts of record empty_row_runs. Hold at the fast corner
sets every limit, and hold does not depend on the period, so the base's
limits stand at 8.70 ns too: ``s_axi_aclk`` may arrive at most 0.245 ns
after and 0.235 ns before ``core_clk`` on the base, and 0.257 ns after and
0.207 ns before on the derivative. Releases 2.7 and 3.4 allowed 0.221 and
0.255 ns, and 0.276 and 0.213 ns (record pin_diodes); releases 2.6 and 3.3
allowed 0.237 and 0.208 ns, and 0.343 and 0.189 ns (record release_2_6);
releases 2.5 and 3.2 allowed 0.242 and 0.262 ns, and 0.269 and 0.216 ns
(record release_2_5); releases 2.4 and 3.1 allowed 0.252 and 0.274 ns, and
0.280 and 0.226 ns (record release_2_4); release 2.3's top allowed 0.270 ns
and 0.227 ns (record clock_offsets).

The link clocks are asynchronous to the core clock and to one another. The
link ports are timed against their own link clock only, and the records
cross into the core domain through each tile's ingress FIFO. The constraints
time each link clock at 10.0 ns. At the slow corner the worst setup slack of
a link domain is 2.443 ns at the base's top link ports and 3.105 ns in its
partition, 2.543 ns and 3.341 ns on the derivative, and the link crossings
are bounded by 8.00 ns whatever the link period, so the shortest link period
that the interface manual allows, 9.99 ns, is covered (record
empty_row_runs).

Resets
~~~~~~

Every reset is active low and asynchronous at its port, and is synchronized
inside the block with two flops on assertion and on release. Each reset
therefore needs its clocks running for its whole length. The one exception
is ``s_axi_bvalid`` and ``s_axi_rvalid``, which fall as soon as
``s_axi_aresetn`` is asserted. The reset ports are bounded by a maximum delay
of 8.00 ns from the pin to the first synchronizer flop, without a hold check.

================= ============================ ==============================================================
Reset             Minimum length               Effect of this reset alone
================= ============================ ==============================================================
``core_rst_n``    16 ``core_clk`` cycles       Writers, drains, merge, encoder, packer, output buffer and
                                               register contents return to reset. Each writer keeps its frame
                                               tag and waits for the next frame. Ingress FIFOs with their
                                               output registers, credits and the AXI channel state are kept,
                                               and the AXI ready outputs are low.
``link<t>_rst_n`` 16 ``link<t>_clk`` cycles    Tile ``t``'s ingress FIFO is emptied and its 16 credits
                  and 16 ``core_clk`` cycles   restart. Records in the FIFO are lost, but not the one in its
                                               output register. The writer is not reset.
``s_axi_aresetn`` 16 ``s_axi_aclk`` cycles     AXI channel state returns to reset. Register contents are kept.
================= ============================ ==============================================================

A link reset and a core reset must either overlap by at least 4 core cycles
or lie at least 4 core cycles apart. At power-up all resets are asserted
together, and the sender of each link holds no credit until the block
grants 16.

Test modes
~~~~~~~~~~

In both test modes ``test_mode`` is 1 and ``core_clk`` runs at 50 ns from the
tester. Clock muxes then put the AXI domain and every link domain on
``core_clk``, and each reset synchronizer passes its port straight through,
so that every register runs on the one test clock whatever ``s_axi_aclk`` and
``link<t>_clk`` do. ``scan_en`` opens every clock gate through its test input
in ``shift`` and leaves the gates to their functional enables in ``capture``.

================= ============= ============ ============================================
Mode              ``test_mode`` ``scan_en``  Resets
================= ============= ============ ============================================
``func``          0             0            functional, asynchronous
``shift``         1             1            held inactive (1) by the tester
``capture``       1             0            ports act directly on the registers
================= ============= ============ ============================================

Port budgets
------------

The budgets below are the constraints that the block was signed off with.
Each is the part of the period that the chip takes, outside the block,
counted from the mean arrival of the named clock at the block's registers.
For an input the chip's data must arrive at the pin no later than the
maximum and change no earlier than the minimum. For an output the chip's path
from the pin to its capturing register, with that register's setup, must
fit in the maximum, and its shortest path less that register's hold must be
at least the minimum.

============================================ ======== ================= ============= ==============
Ports                                        Mode     Clock             Maximum       Minimum
============================================ ======== ================= ============= ==============
``link<t>_valid``, ``link<t>_data``          func     ``link<t>_clk``   5.0 ns in     0.0 ns
``link<t>_credit``                           func     ``link<t>_clk``   5.0 ns out    0.0 ns
``out_data``, ``out_valid``, ``out_last``    func     ``core_clk``      3.5 ns out    -0.25 ns
``out_ready``                                func     ``core_clk``      3.5 ns in     0.0 ns
``s_axi_*`` inputs and outputs               func     ``axi_clk``       7.8 ns        0.0 ns
``scan_in``, ``scan_out``                    func     ``core_clk``      3.5 ns        0.0 ns
``link<t>_valid``, ``link<t>_data``,         shift,   ``link<t>_clk``   5.0 ns        0.0 ns
``link<t>_credit``                           capture  at 50 ns
``out_data``, ``out_valid``, ``out_last``    shift,   ``core_clk``      3.5 ns out    -0.25 ns
                                             capture  at 50 ns
``out_ready``, and the reset ports in        shift,   ``core_clk``      3.5 ns in     0.0 ns
``capture``                                  capture  at 50 ns
``s_axi_*`` inputs and outputs               shift,   ``core_clk``      7.8 ns        0.0 ns
                                             capture  at 50 ns
``scan_in``, ``scan_out``                    shift,   ``core_clk``      10.0 ns       0.0 ns
                                             capture  at 50 ns
``core_rst_n``, ``s_axi_aresetn``,           func     none              8.00 ns pin   no hold
``link<t>_rst_n``                                                       to flop
============================================ ======== ================= ============= ==============

In the test modes the link registers run on ``core_clk`` through the tiles'
clock muxes. The constraints time the link ports against 50 ns clocks on the
link clock ports, as the partition's timing view has them, and flat timing
times them against ``core_clk``, so the tester must hold the 5.0 ns against
the test clock.

The minimum of -0.25 ns on the stream outputs means that the block holds
``out_data``, ``out_valid`` and ``out_last`` until 0.25 ns after the mean
clock arrival, so the chip's capturing register may need up to 0.25 ns more
hold than its shortest path gives. It is wider than the others because the
stream's output registers are clocked up to 0.2 ns before the mean arrival
over all registers.

The block was timed with every input driven by ``sg13g2_buf_2``, the clock
ports by ``sg13g2_buf_8``, and 20 fF on every output. The chip must drive its
inputs at least that strongly and load the outputs with no more. Uncertainty
is 0.26 ns for setup and 0.05 ns for hold in every mode, with a derate of 5%
early and late on cells and wires.

================= =========== =========== =========== =========== =========== =========== ===============
Worst slack (ns)  func setup  func hold   shift setup shift hold  capture     capture     Run
                  slow        fast        slow        fast        setup slow  hold fast
================= =========== =========== =========== =========== =========== =========== ===============
``tile_sorter``   +0.403      +0.100      +32.838     +0.100      +32.838     +0.100      empty_row_runs
``ers_top``       +0.501      +0.108      +37.116     +0.108      +29.563     +0.108      empty_row_runs
flat, both levels +0.393      +0.100      +36.840     +0.094      +29.220     +0.094      empty_row_runs
================= =========== =========== =========== =========== =========== =========== ===============

At 8.70 ns the same layouts give setup slack of +1.103 ns in the partition,
+1.201 ns at the top and +1.093 ns flat, and the same hold (record
empty_row_runs).

The top's worst setup path runs from an output buffer's memory to its read
register, and the partition's from the writer's ``base_slot`` through the
run search to a row entry's clock gate, beside the report's ``row_valid``
output at +0.408 ns. The link credit outputs meet their 5.0 ns budget with 2.45 ns to
spare at the sign-off. The address bits ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` drive nothing inside the block, because the slave
decodes bits 11:2 only.

Scan
----

The block has 20 scan chains of full scan, with every register in a chain
and every clock gate open in ``shift``. Chains 0 to 3 are the top's own,
and chains ``4 + 4t`` to ``7 + 4t`` run through tile ``t`` straight from the
top's scan pins. Within each level the flops are taken in serpentine order
over bands of rows 30 um high, from south to north, and the order is cut into
chains of equal length. Every chain begins and ends on a ``core_clk`` flop,
and none ends in a synchronizer stage.

=================== ============================== =========== ============
Chains              Ports                          Flops       Run
=================== ============================== =========== ============
0 to 3              ``scan_in[3:0]``,              624, 625,   release_2_6
                    ``scan_out[3:0]``              625 and 625
``4 + 4t`` to       ``scan_in[7+4t:4+4t]``,        1,714 or    release_2_6
``7 + 4t``          ``scan_out[7+4t:4+4t]``        1,715
=================== ============================== =========== ============

Shift runs at 20 MHz, and one load takes as many cycles as the longest chain
has flops. The scan check shifts the routed netlists of both levels at 50 ns with the
resets inactive, measures each chain with a single 1, and passes a random
pattern through every chain. Capture is timed on the 50 ns test clock with
the functional paths, the clock muxes on ``core_clk`` and the reset
synchronizers bypassed, so the reset ports reach the registers directly.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells in their base layers, so that a later logic
change can be made in the metal layers alone. Clusters stand over the whole
standard-cell area, so that no point of a row lies more than 100 um from one.
Each cluster holds an inverter, a NAND2, a NOR2, an OAI21, a scan register
with reset (``sg13g2_sdfrbpq_1``), a clock gate (``sg13g2_slgcp_1``) and one
of AND2, OR2, AOI21, MUX2 and XOR2 in turn.

=============== ======== ====== ============ ==================== ===============
Level           Clusters Spares Spare area   Tie cells for spares Run
=============== ======== ====== ============ ==================== ===============
``tile_sorter`` 68       476    9,195 um2    195                  speed_grade
``ers_top``     60       420    8,121 um2    185                  speed_grade
=============== ======== ====== ============ ==================== ===============

A free spare has every input on a tie-low cell, shared by up to eight pins,
and its output open. The spare registers are clocked by the tie as well, so
they are on no clock tree and no scan chain. The inventory of each level
(``<level>_spare_cells.txt`` in the hand-off) gives every spare's instance,
cell, place, cluster and state, free or used with its output net.

Releases 2.5 and 3.2 carry spare cells by the same rules as releases 1.2
to 3.1. A metal-only change starts from the routed databases of the
release that it changes. The procedure's make includes, spare procedures and
checksum guard are kept in ``eco/`` outside the build, as its notes there
describe (Metal-only changes), and they run at commit ``91db957``. A change on
release 2.5 or 3.2 would first restore them to the build and record that
release's checksums of both levels' routed DEF and GDS files (``make
base-checksums``). The layout runs at a fixed thread count, so a rebuild from
the committed files repeats the release byte for byte, and ``make
eco-layout`` stops before a change when a level differs from its recorded
checksum. A change consists of the following.

#. The RTL change, as a patch in ``eco/`` that make applies to a copy of
   ``rtl/``, synthesized with the base's script. That netlist is the
   equivalence reference of the change.
#. A layout script in ``eco/``, named by ``ECO_SCRIPT``, that reads the
   base's routed database, takes the nearest free spares (``take_spare`` in
   ``eco/spares.tcl``), connects them (``connect_spare``, ``move_load``),
   removes the wires of every net whose pins changed, and routes those nets
   incrementally. Antenna violations are cured with metal bridges, since a
   diode would be a new cell. The stage fails if any cell was added, moved,
   resized or removed.
#. A sign-off configuration of its own with the locked limits, a ``[frozen]``
   table that keeps the base layers, placement, clock tree, ports, pins, pin
   order and outline of the base, and goals of no added, removed, resized or
   moved cell.

Release 1.2 made the narrowed clock enables in this way (commit
``b336d1c``), and release 2.3 the event flags (record event_flags_eco).
Releases 2.0 and 2.4 have those changes in their RTL.

Memories and clock cells
------------------------

Every memory, clock gate, clock mux and synchronizer flop sits behind a
wrapper, with one set for IHP and one for the sky130 reference. The memory
and clock-cell map, generated from both sets of wrappers, lists the cells
and macros of each wrapper on each kit and every pin that is tied or left
open, with its value and the reason. It is handed off with the views, and
``make cell-map`` fails when the committed map differs from the wrappers.

High-dose derivative
--------------------

The high-dose derivative (release 3.4) is a separate part with the same
cells, ``ers_top`` and ``tile_sorter``, the same pins in the same order, one
supply and the same clocks, at 115 MHz only. Its hand-off cells keep the
base's names, so a chip holds one part or the other, never both. ``make
PART=_hd handoff`` writes its views to build/handoff_hd in the base's layout
of folders, and the manifest's ``part hd`` and ``grade 115mhz`` lines name
the part and its grade. Its constraints are the base's files, read with
``CORE_PERIOD_NS`` set to 8.70.

The derivative runs only at 8.70 ns (``s_axi_aclk`` at 17.40 ns), because
its 1024x16 bucket banks take 7.45 to 7.7 ns from the clock to the read data
at the slow corner with the late derate, against a budget of 7.44 ns at
8.00 ns that no clock offset can make up without failing the macro's input
setup (specification, High-dose derivative, Speed grade). The crossing and
reset bounds stay at 8.00 ns.

Its outline is larger, so a chip takes its own placement of the block:

======================= ====================== ================ ==================
Level                   Outline                Aspect           Run
======================= ====================== ================ ==================
``ers_top``             3662.40 x 2290.68 um   1.599:1          hd_closure
``tile_sorter``         878.40 x 1961.82 um                     hd_closure
======================= ====================== ================ ==================

The partitions stand at x = 29.76 + 908.16 ``t`` um and y = 26.46 um. The
pin shapes are the base's. The link, stream and AXI4-Lite pins keep their
edges and order at positions that follow from the wider outline. The side
scan pins are packed at the south end of the side edges, at a pitch of
1.26 um, so that their port buffers stand within 50 um of them:

============================ ====== ============================================= ====================== ============
Pins of ``ers_top``          Edge   Order, west to east or south to north         Span (um)              Run
============================ ====== ============================================= ====================== ============
``core_clk``, ``core_rst_n`` south  in that order, at the southwest corner        x 19.20 to 24.00       hd_closure
``link<t>_``                 south  as in the base, each directly under the       x 164.16 to 3056.64    hd_closure
                                    partition's own pin
``s_axi_``                   north  as in the base                                x 1416.00 to 1929.60   hd_closure
``out_``                     north  as in the base                                x 1934.40 to 2251.20   hd_closure
``scan_en``, ``test_mode``,  west   as in the base                                y 5.88 to 37.38        hd_closure
scan chains 0 to 11
scan chains 12 to 19         east   as in the base                                y 5.88 to 24.78        hd_closure
============================ ====== ============================================= ====================== ============

The supply pins are the top's TopMetal2 straps as in the base, 4.0 um wide
on an 80 um pitch per net, from x = 4.80 um to x = 3657.60 um: 30 for
``VDD`` and 29 for ``VSS``. Each partition has 11 TopMetal1 straps of each
net. ``core_clk`` enters at the southwest corner as in the base. Measured
flat over both levels in the functional mode:

================================================ ============== ============== ==============================
Figure                                           Slow corner    Fast corner    Run
================================================ ============== ============== ==============================
``core_clk`` insertion, pin to latest register   3.988 ns       1.778 ns       empty_row_runs
``core_clk`` skew over 34,991 registers          0.433 ns       0.228 ns       empty_row_runs
``core_clk`` mean arrival, all registers         3.569 ns       1.542 ns       empty_row_runs
``core_clk`` mean arrival, top's registers       3.482 ns       1.582 ns       empty_row_runs
``core_clk`` insertion, ``u_tile0`` to           3.903 to       1.743 to       empty_row_runs
``u_tile3``                                      3.988 ns       1.778 ns
``axi_clk`` mean less ``core_clk`` mean          -0.200 ns      -0.107 ns      empty_row_runs
================================================ ============== ============== ==============================

Against release 3.4 the mean arrival at all registers is 0.145 ns later at
the slow corner and 0.073 ns later at the fast one (3.424 and 1.469 ns).
The offsets that ``s_axi_aclk`` may have against ``core_clk`` at the pins
and the link domains' setup slack of the derivative stand beside the base's
(Clocks and resets); ``make PART=_hd clock-offsets`` measures them.

Open items
----------

================================================== ===========================================================
Item                                               Reason
================================================== ===========================================================
IR drop and current density in the supply-pin      Bounded by the project's own check, not by the sign-off
layers                                             analysis, which feeds each level's pins as ideal. The bound
                                                   is given under Supply.
dynamic IR drop, signal electromigration,          Not analysed. The requirements ask for static IR drop and
crosstalk                                          DC electromigration only.
metal fill                                         The GDS holds filler cells but no metal fill. Density fill
                                                   is left to the chip.
cell count                                         The locked limits plan 34,000 cells for the partition and
                                                   26,000 for the top, twice the requirements' estimates.
                                                   The block places 105,421 cells, 102,132 of them the
                                                   design's and the rest spare cells and their tie cells,
                                                   against an estimate of about 81,000 (specification,
                                                   Planned size).
sky130 reference                                   Synthesized only, at 80 MHz, with typical-only memory
                                                   models. It serves the bit-identical comparison of output
                                                   streams, not timing.
surviving mutants                                  Three in the partition and four at the top, each argued
                                                   in the verification manual (Mutants). Top mutant 10 is
                                                   caught by a checker beside the RTL, which the sign-off
                                                   command's mutant runs leave out. At a release, tile
                                                   mutant 17, which only the partition's own testbench
                                                   catches, survives too.
hold buffers on the link inputs                    The partition's link capture registers see the clock
                                                   0.47 ns after the link clock pin at the fast corner, and
                                                   the top's input budget counts from the pin, so the top
                                                   pads each of its 132 link inputs with two cells for hold
                                                   (record area_recovery, Link domain).
simulation model of the synchronizer flop          Verilator reads the kit's flop primitive as a latch. The
                                                   project's own Verilator build models it as an
                                                   edge-triggered flop. The sign-off command's build was not
                                                   examined for this.
================================================== ===========================================================
