Base power recovery
===================

Release 3.0 found that the placer leaves clock gates where the logic of
their enables pulls them and output port buffers anywhere on the line to
their pins (record hd_closure), and that the base shares the cause. This
record covers the same placement rules in both base levels (specification,
Placement rules), their effect on release 2.1's layouts and the closure runs
of release 2.2. The RTL, netlists, constraints, outlines, macro places,
power grid, spare-cell rules, scan ports and layout thread count are those
of release 2.1. The "before" figures were measured on release 2.1's routed
layouts (the DEFs and GDS files of release 2.1's eco/base.sha256) with the
project's make targets in a build folder of their own; the "after" figures on
the layouts of commit ``cade754`` in the working build.

Before
------

``make driver-distance`` on release 2.1's routed levels, with each clock
gate's move in the clock stage (the placed DEF against the clock stage's):

=================== ============================= =========================== ================================
Level               Output ports with the driver  Clock gates moved more      Largest move
                    more than 50 um from the pin  than 100 um in the clock
                                                  stage
=================== ============================= =========================== ================================
``tile_sorter``     12 of 63                      125 of 304                  290.3 um (``u_writer.g_row[30]``)
``ers_top``         53 of 131                     31 of 46                    2,037.2 um
                                                                              (``u_axil_regs.g_tile[3].u_stalls``)
=================== ============================= =========================== ================================

The partition's far drivers are those of ``scan_out[0:3]`` (84 to 1,615 um),
``link_credit`` (584 um), ``stat_stall``, ``stat_late`` and
``stat_overflow`` (325 to 400 um), ``row_valid``, ``row_data[3]``,
``row_data[7]`` and ``row_data_addr[3]`` (50 to 70 um). The top's are the 32
``s_axi_rdata`` bits (217 to 717 um), ``s_axi_rresp[1]`` (123 um) and all 20
``scan_out`` ports (56 to 838 um).

Edges at the gates' scan-enable (``SCE``) and enable (``GATE``) pins, read by
``make pin-slews`` at the slow corner with the router's extraction and the
scan enable free to switch, on the gates that moved more than 100 um:

=================== =============== ============================ ============================
Level               Gates           ``SCE``, largest, median,    ``GATE``, largest, median,
                                    mean                         mean
=================== =============== ============================ ============================
``tile_sorter``     125             0.875, 0.518, 0.594 ns       0.955, 0.410, 0.429 ns
``ers_top``         31              0.426, 0.314, 0.289 ns       0.583, 0.303, 0.308 ns
=================== =============== ============================ ============================

The clock means, from ``make flat-clock`` (slow) and ``make handoff-clock``
(fast) on the sign-off parasitics of the same layouts, reproduced the
integration notes' figures exactly: ``core_clk`` 3.239 and 1.390 ns and
``axi_clk`` 3.066 and 1.283 ns, with an insertion delay of 3.550 ns and a
skew of 0.322 ns at the slow corner.

The change
----------

Both base setups now turn on ``anchor_clock_gates`` and
``anchor_port_drivers``, and the top's setup ``margin_port_drivers``. After
the timing-driven placement every clock gate is placed at the centre of its
registers and every output port's last buffer at its pin, where it is held
with its net to the pin. The derivative already held the first two at 1 and
holds the new setting at 0, since its side pins are packed where the south
margin's rows reach them.

The first layout with the top's side buffers placed on the margin's rows
stopped in the placement stage's legality check::

  [WARNING DPL-9532] 20 of them are fixed and lie under a placement blockage, first output335.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The side margins' keep-out (10% density from the core's edge to the
partitions) is a placement blockage, under which no fixed cell may stand.
With ``margin_port_drivers`` the placement now replaces each such blockage
by pieces that cover all of it except the fixed buffers' outlines: 25 pieces
for the 12 buffers on the west margin and 17 for the 8 on the east. The
buffers stand on the row nearest their pin, from the core's edge inwards.
The spare clusters, placed before, stay out of the margins, and the
spare-cell check of every stage passes.

After
-----

On the layouts of commit ``cade754``:

=================== ============================= =========================== ================================
Level               Output ports with the driver  Clock gates moved more      Largest move
                    more than 50 um from the pin  than 100 um in the clock
                                                  stage
=================== ============================= =========================== ================================
``tile_sorter``     0 of 63 (largest 5.3 um)      0 of 304                    24.4 um
``ers_top``         0 of 131 (largest 12.5 um)    2 of 46                     135.4 um
                                                                              (``u_row_merge.u_job0_gate``)
=================== ============================= =========================== ================================

The 20 side ``scan_out`` drivers stand 5.3 to 7.2 um from their pins. The
two top gates that the tree builder still moves are those of the merge's
job registers, whose 49 loads each spread over 536 um. The tree builder
moved them 111 and 135 um, and after routing they stand 107 and 133 um from
their loads' centre. Why the tree builder moves these two was not examined.
No driver is a listed miss.

=================== =============== ============================ ============================
Level               Gates           ``SCE``, largest, median,    ``GATE``, largest, median,
                                    mean                         mean
=================== =============== ============================ ============================
``tile_sorter``     the same 125    0.429, 0.279, 0.283 ns       0.941, 0.394, 0.407 ns
``ers_top``         the same 31     0.234, 0.158, 0.165 ns       0.413, 0.284, 0.276 ns
=================== =============== ============================ ============================

The scan-enable edges halve, since each gate's scan enable is now built for
its final place. The enable edges of the partition's row gates stay near
0.9 ns: the enable logic stands where its own inputs pull it, and the gate at
its registers, as after release 2.1's clock stage.

``make pin-check`` (flow/pin_compare.py) compares every pin of both levels'
routed DEFs with release 2.1's (eco/base_pins.txt, written by ``make
pin-reference`` from release 2.1's DEFs): 0 of 124 partition and 0 of 365
top pins differ in place, layer, size, net or direction. Its twin moves the
partition's ``scan_out[3]`` by 4.2 um and must see that pin and no other.

Global routing leaves 27 edges over the adjusted capacity in the partition
and 18 at the top (26 and 17 in release 2.1), all with free tracks, and
detailed routing ends with no violation at either level.

Clock means
-----------

The top's balance is release 2.1's: each branch is padded to the latest
branch's mean. With the gates at their registers the top's own tree is
shorter and the partition's slightly longer, so the target moved:

============================================== ============== ============== ============== ==============
Figure                                         2.1, slow      2.2, slow      2.1, fast      2.2, fast
============================================== ============== ============== ============== ==============
``core_clk`` mean arrival, all registers       3.239 ns       3.191 ns       1.390 ns       1.364 ns
``core_clk`` mean arrival, top's registers     3.136 ns       3.018 ns       1.404 ns       1.368 ns
``core_clk`` mean arrival, ``u_tile0`` to      3.213 to       3.173 to       1.375 to       1.332 to
``u_tile3``                                    3.294 ns       3.239 ns       1.404 ns       1.392 ns
``axi_clk`` mean arrival, 98 registers         3.066 ns       3.009 ns       1.283 ns       1.254 ns
``core_clk`` insertion delay                   3.550 ns       3.452 ns       1.502 ns       1.483 ns
``core_clk`` skew                              0.322 ns       0.335 ns       0.095 ns       0.113 ns
============================================== ============== ============== ============== ==============

The ``core_clk`` mean moved 0.048 ns earlier at the slow corner and 0.026 ns
at the fast one, within the 0.05 ns of the plan. The ``axi_clk`` mean moved
0.057 ns earlier at the slow corner, 0.007 ns more than that, and 0.029 ns
at the fast one. The AXI branch is padded to within the balance's match of
0.04 ns below the top's own branch, which is itself 0.04 ns earlier than in
release 2.1 at the clock stage (3.012 against 3.053 ns). The shift is
listed for the chip in the integration notes (Release 2.2), with its effect
on the AXI4-Lite budgets. The balance was not changed to hide it.

Timing
------

The closure runs were made with the record check (``--record``, commit
``8989006`` with the layouts of ``cade754``), so that runs/signoff.csv holds
the new layout's figures, and with the page-store faults in place::

  SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PASS tile_sorter_115mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PARTIAL ers_top_115mhz (not signed off): 10 passed; not run: ...

The top's run at 8.70 ns is its timing, power and IR drop (``--only
timing,power,ir``), and every check of it passed. Runs of the same layouts
without ``--record`` and without the faults, made first, gave the same
figures, and their record check passed against release 2.1's rows. No check
failed in any run, so there was no class of failure to fix and no ECO stage
beyond the flow's own was needed.

=================================== ============== ============== ============== ==============
Figure                              2.1, 8.00 ns   2.2, 8.00 ns   2.1, 8.70 ns   2.2, 8.70 ns
=================================== ============== ============== ============== ==============
partition setup, slow corner        +0.621 ns      +0.549 ns      +1.321 ns      +1.249 ns
partition hold, fast corner         +0.097 ns      +0.101 ns      +0.097 ns      +0.101 ns
top setup, slow corner              +0.553 ns      +0.587 ns      +0.838 ns      +1.287 ns
top hold, fast corner               +0.111 ns      +0.108 ns      +0.111 ns      +0.108 ns
flat setup, every mode and corner   +0.429 ns      +0.473 ns      +0.836 ns      +1.173 ns
flat hold, every mode and corner    +0.089 ns      +0.080 ns      +0.089 ns      +0.080 ns
=================================== ============== ============== ============== ==============

Every figure keeps the release margins (0.3 ns of setup and 0.05 ns of
hold). The partition's worst setup path is still a bucket bank's read into
its read registers. Flat timing (``make flat-timing``, and at 8.70 ns with
``FLAT_PERIOD_NS=8.70``) found no failing, unconstrained or unclocked
endpoint. Its worst hold is in ``shift`` and ``capture`` at the fast corner.
The flat insertion delay is 3.452 ns and the skew 0.335 ns at the slow
corner (limits 5.1 and 0.7 ns).

``make bank-clocks`` read the bucket banks on the partition's sign-off
parasitics:

=============================== =================== ===================
Figure                          Bank 0              Bank 1
=============================== =================== ===================
clock ahead of read registers,  0.408 ns            0.363 ns
slow corner (2.1: 0.518, 0.333)
read capture setup, slow        +0.668 ns           +0.549 ns
worst other input, setup, slow  +0.829 ns           +1.227 ns
                                (``B_MEN``)         (``B_MEN``)
read capture hold, fast         +0.319 ns           +0.286 ns
worst input, hold, fast         +0.112 ns           +0.101 ns
                                (``A_DIN[0]``)      (``A_ADDR[2]``)
=============================== =================== ===================

Both banks stay at least 0.3 ns ahead of their read registers. Release
2.1's figures are those of record speed_grade, whose layout it keeps.

Power
-----

The sustained workload's power from the sign-off runs, by the sign-off
command's groups:

================ ======= ========== ========== ========== ========== ========== ==========
Level            Grade   Release    Total      Clock      Registers  Logic      Memories
                                                                                and
                                                                                partitions
================ ======= ========== ========== ========== ========== ========== ==========
``tile_sorter``  8.00 ns 2.1        12.118 mW  3.770 mW   4.250 mW   1.005 mW   3.092 mW
``tile_sorter``  8.00 ns 2.2        12.122 mW  3.779 mW   4.247 mW   1.004 mW   3.092 mW
``ers_top``      8.00 ns 2.1        62.307 mW  3.673 mW   5.464 mW   2.242 mW   50.928 mW
``ers_top``      8.00 ns 2.2        62.081 mW  3.510 mW   5.462 mW   2.164 mW   50.946 mW
``tile_sorter``  8.70 ns 2.1        11.716 mW  3.512 mW   4.029 mW   0.953 mW   3.222 mW
``tile_sorter``  8.70 ns 2.2        11.715 mW  3.516 mW   4.026 mW   0.952 mW   3.222 mW
``ers_top``      8.70 ns 2.1        60.352 mW  3.475 mW   5.283 mW   2.200 mW   49.395 mW
``ers_top``      8.70 ns 2.2        60.114 mW  3.318 mW   5.281 mW   2.122 mW   49.392 mW
================ ======= ========== ========== ========== ========== ========== ==========

The chip's power falls by 0.226 mW at 8.00 ns and 0.238 mW at 8.70 ns
(0.4%), below release 2.1's at both grades. All of the saving is the top's
own: its clock network falls by 0.163 mW and its logic by 0.079 mW at
8.00 ns. By the kind of power, the chip's internal power (the cells) falls
by 0.251 mW and its switching power (wires and pins) rises by 0.009 mW.
The project's clock-gating report (``make clock-gating``, the router's
timer on the same activity and parasitics) splits the top's clock network:
the tree ahead of the gates 1.981 to 1.924 mW, the tree behind them 1.583 to
1.475 mW, gates and register clock pins unchanged. The top's gates of the
register block now stand at their registers, so the trees behind them no
longer span the strip.

The partition's power does not fall: it is 0.004 mW (0.03%) above release
2.1's at 8.00 ns and 0.001 mW below at 8.70 ns, so the target of a lower
figure at both grades is missed for the partition at 8.00 ns. The cause is
that the partition's gates already stood at their registers in release
2.1's routed layout, where the tree builder had moved them, as the plan's
review found. The rules change where the tree builder starts, not where the
gates end. In the clock-gating report the tree behind the gates falls from
0.424 to 0.356 mW (861 buffers against 937), while the tree ahead of them
rises from 2.739 to 2.818 mW (181 buffers against 172). The sign-off's
switching power rises by 0.032 mW although the wire capacitance falls by
4.1 pF; which nets carry the rise was not traced. No setting was changed for
the partition's power, and no margin was traded for it.

The static IR drop is 0.032% (partition) and 0.338% (top) at 8.00 ns and
0.030% and 0.313% at 8.70 ns (release 2.1: 0.042%, 0.352%, 0.038% and
0.326%).

Page-store faults
-----------------

Both base configurations carry two ``[[fault]]`` entries, each a patch of
rtl/page_free_list.v in tests/faults:

==================================== ======================= ==============================================
Fault                                Must fail               First failing line, 8.00 ns
==================================== ======================= ==============================================
search of the lower 64 pages only    ``dense``               ``segment 0 word 619: expected
                                                             62121b709c0601c0 last 0, got 62121b70d8140102
                                                             last 0``
free count from 127, close at 125    ``pages``               ``segment 0 word 1: expected ffff0002005ffff0
                                                             last 0, got ffff0005c37849ff last 0``
==================================== ======================= ==============================================

With the lower 64 pages taken, the first patch's search finds nothing and
gives page 127 over and over while the count still shows free pages. The
second starts the free count one page short, so the writer stalls and closes
the oldest row when the younger rows hold 125 pages instead of 126. Each
patch elaborates, and the bench fails on a stream mismatch, not a crash or a
time-out. ``dense`` was chosen for the first because a simulator probe, run
once in a scratch copy, measured the peak pages in use: 128 for ``pages``
and ``sparse``, 110 for ``dense``, 75 to 81 for ``stream`` and 29 or fewer
for the other cases (the reference model gives 128, 109 and 76). Only
``pages`` reaches the early-close point, so only it can catch the second.
The first also fails ``stream``, ``pages`` and ``sparse``. ``faults``
passes 2 of 2 at both levels at 8.00 ns and in the partition's 8.70 ns run.

Identity
--------

``make base-checksums`` recorded the new base in eco/base.sha256::

  f244a09037071d45f8a09581a9f070381f0658c302c5c52726066e76fc05e954  tile_sorter/final.def
  862271dd878e719a02c3d1d72bb242a9ee001a4c6880d89b66fa3ccc86583e7d  tile_sorter/final.gds
  2279e1f44859f76e59ec6e92f38433d0904332a19c87a37c9a4fd82b94df6e97  ers_top/final.def
  eb2cd10959076d1128d1c4c5e7a7cf6baa82762d46a3b60ec3de5ba42fade5d3  ers_top/final.gds

Release 2.1's were::

  56a72a170497706cea91f26053240ba661d15203113ac8974b4c75d78abe028c  tile_sorter/final.def
  5bf0c5deb1622c82ce28df5c564b3c11d8b9e48ca85110784c8e95f8fdae5b9e  tile_sorter/final.gds
  0fc95ddfe371da039e29aab8cc73f9be4949dac127bf12f134766fabcff4325f  ers_top/final.def
  9e4f33f82a426e8798168f4febc4e0ab5aa4d061cd7eda2813cd54eeac3a815c  ers_top/final.gds

The derivative's layouts, rebuilt with the changed flow library, still match
eco/base_hd.sha256 (``make PART=_hd eco-guard`` after the change).

Own checks
----------

``make signoff``'s own checks, each with its twin, were run on these runs'
parasitics and on the layouts of commit ``cade754`` in the working build,
with the scripts of commit ``fd50509`` (the antenna twin's change below):
every check passed and every twin failed on its bad input.

====================== ==============================================================
Check                  Result
====================== ==============================================================
flat-timing            8.00 ns: setup +0.473 ns (``func`` slow), hold +0.080 ns
                       (``shift`` and ``capture`` fast); 8.70 ns: setup +1.173 ns,
                       the same hold
flat-clock             insertion 3.452 ns, skew 0.335 ns over 19,794 registers
handoff-clock          fast corner: insertion 1.483 ns, skew 0.113 ns
em-check               worst 0.222 of the LEF limit at 8.00 ns and 0.206 at 8.70 ns
                       (top ``VSS`` Metal1 in the south margin)
supply-pins            8.00 ns: ``VDD`` 1.65%, ``VSS`` 1.96%; 8.70 ns: 1.61% and
                       1.91%, limit 3%
scan-check             20 chains flushed, 4 in the partition's own run
xcheck                 no unknown control output after reset, RTL and netlists
compare-reference      12 runs at 8.00 ns (7,431 words) and at 8.70 ns (7,425
                       words), 8 latency lines each, identical to the sky130
                       reference
antenna-strict         no violation in 31 rules on the top's GDS
driver-distance        0 of 63 and 0 of 131 output ports over 50 um
pin-check              0 of 124 and 0 of 365 pins differ from release 2.1
spare-inventory        476 spares in the partition and 420 at the top, all free
eco-guard              both levels match the new eco/base.sha256
gds-repeat             both levels' second streams equal the first
cell-map               doc/cell_map.rst matches the wrappers
sim-periods            every run passes at 8.00 and at 8.70 ns
====================== ==============================================================

The twin of the strict antenna check adds 1,000 um of wire to the
``test_mode`` net and must fail. On the new layout the net's Metal4 wire,
which runs down the west edge from the pin to an input buffer in the south
margin, has no free way off the die, and the twin stopped with::

  test_mode: no free way off the die on Metal4 from 0.96 13.02

The twin's script now tries every point of the net's highest layer and then
the lower layers, and adds the wire to the first that has a free way. On
this layout that is the net's Metal3 wire at (0.96, 13.02) um, which joins
the buffer's gate through Metal2 and Metal1 only, and the deck reports 10
violations (Ant.b on Metal3 to TopMetal2). On release 2.1's layout and on
the derivative's the script still picks the point that it picked before.

Not done
--------

- The partition's power is not below release 2.1's at 8.00 ns (Power).
- The ``axi_clk`` mean moved 0.057 ns at the slow corner, beyond the 0.05 ns
  of the plan; it is listed for the chip (Clock means).
- Why the tree builder still moves the top's two job-register gates by 111
  and 135 um was not examined.
- The scan-enable and enable edges are the router's extraction at the slow
  corner, for comparison between the layouts; they are not sign-off
  figures.
