High-dose derivative, closure
=============================

The derivative's first pass (record hd_first_pass) listed three layout
faults and one coverage gap, and its outline and cases have since become
goals and locked files of its limits. This record covers their causes, the
fixes, the page-store faults of the sign-off and the closure runs. Every
figure comes from the working build with ``make PART=_hd`` at the commit
named in its section. The derivative's RTL is unchanged since its freeze
(``b9dd949``). The base is unchanged too: with the settings added here left
off in its setups, its layouts rebuild to the DEFs and GDS files of
eco/base.sha256 (``make eco-guard`` on the working build).

Clock gates moved by the tree builder
-------------------------------------

The first pass's top had ``u_axil_regs.g_tile[3].u_overflows.u_gate`` placed
2,169 um from the centre of the 32 counter registers that it clocks, at x =
2,906.88 um beside tile 3's ``stat_overflow`` pin, while the registers stood
at x = 736 um near the AXI read multiplexer. A router session that printed
the gate's place after each command of the clock stage found it unchanged up
to ``clock_tree_synthesis`` and at x = 732.48 um after it: the tree builder
moves each gate to its registers. The scan enable's tree had been built in
the placement stage for the old place, so the gate's ``SCE`` pin was left at
the end of a 2.2 mm wire.

The cause is the placement. The placer gives clock nets no weight, so a
gate is pulled only by its enable and its scan enable, and follows the
logic that drives the enable. It is not one gate:

=================== =============== ============================== =================
Level               Gates           Moved more than 100 um by the  Largest move
                                    tree builder
=================== =============== ============================== =================
ers_top_hd          46              35                             2,242 um
tile_sorter_hd      440             133                            409 um
ers_top, base       46              31                             2,037 um
tile_sorter, base   304             125                            290 um
=================== =============== ============================== =================

The base's top has the same cause, with the same gates of the register block
moved 1.5 to 2.0 mm. Its bytes stay as they are (eco/base.sha256), so the
fix is a setting that only the derivative's setups turn on
(``anchor_clock_gates``): after the timing-driven placement every clock
gate is placed at the centre of its registers, before the scan enable's and
the resets' trees are built again and repaired. After the fix (commit
``4419d92``):

========================================= ============== ==============
``u_axil_regs.g_tile[3].u_overflows``     First pass     Now
========================================= ============== ==============
gate to its registers' centre, placed     2,169.4 um     1.4 um
moved by the tree builder                 2,178.0 um     0 um
gate to its registers' centre, routed     10.2 um        1.4 um
``SCE`` edge, slow corner                 0.915 ns       0.160 ns
========================================= ============== ==============

No gate of either level moves more than 52 um in the clock stage now. The
edges were read by ``make pin-slews`` (flow/pin_slews.tcl) on both final
databases with the router's extraction and the scan enable free to switch.
The first pass's record gave 1.02 ns for the same pin from another reading.

Output drivers far from their pins
----------------------------------

``make driver-distance`` (flow/driver_distance.py) measures, for every
output port of both levels, the distance from the port's pin to the centre of
the cell that drives it, and fails on any above 50 um. It also lists each
clock gate's distance to its registers. Its twin moves the driver of the
partition's ``stat_stall`` 500 um south in a copy of the DEF and must see
that port fail. On the first pass's routed layouts:

================ ===================== ===================== =============
Level            Ports                 Driver distance       Ports over
                                                             50 um
================ ===================== ===================== =============
tile_sorter_hd   ``row_index``         227 to 403 um         12
                 ``row_tag``           232 to 381 um         8
                 ``row_words``         214 to 246 um         9
                 ``row_data``          72 to 129 um          16
                 ``row_data_addr``     52 to 96 um           4
                 ``row_data_valid``    76 um                 1
                 ``link_credit``       376 um                1
                 ``stat_stall``,       992, 1,000 and        3
                 ``stat_late``,        1,136 um
                 ``stat_overflow``
                 ``scan_out[1:3]``     236 to 1,674 um       3
ers_top_hd       ``s_axi_rdata``       274 to 615 um         32
                 ``scan_out``          80 to 774 um          20
                 ``out_data[11]``,     51 and 53 um          2
                 ``out_data[15]``
================ ===================== ===================== =============

That is 57 of 63 partition ports and 54 of 131 top ports. Three causes were
found. First, ``buffer_ports`` puts a buffer on each output, and the
placer leaves it anywhere on the line between its driver and the pin, since
every place there has the same wire length; the partition's ``stat_stall``
buffer stood 992 um from its pin, beside the register. Second, the
timing-driven placement and the repairs after it put new buffers
(``rebuffer*``) or hold cells in front of the pin, which then became the
last driver. Third, the top's side margins carry a keep-out at 10% density
for the partitions' wires and the clock trunk, which the legalizer treats as
a hard blockage: a buffer moved to a scan pin on the west edge at y = 140 um
was legalized 129 um away, into the south margin.

The derivative's setups now turn on ``anchor_port_drivers``. After the
timing-driven placement, each output port's last buffer is moved to its pin,
legalized, and then kept from the legalizer and the repairs, with the net
from it to the pin, so that the repair drives the wire up to it. The top's
side scan pins are packed at the south end of the side edges (from y =
5.88 um, pitch 1.26 um, ``side_pin_start`` and ``side_pin_pitch``), where
the south margin's rows are within 40 um of each pin. A first trial that
opened the side keep-out beside the pins instead failed in the spare-cell
placement, since the opened rows are too narrow for a spare cluster and too
far from any other. After the fix, on the routed layouts of commit
``4419d92``: no port of either level has its driver more than 50 um from
its pin (0 of 63 and 0 of 131), the largest being 46.4 um (the top's
``scan_out[11]``). The partition's ``stat_stall`` and ``scan_out[1]``
drivers stand 5.3 um from their pins, and their edges with 20 fF on the pin
fell from 0.856 and 1.029 ns to 0.111 and 0.102 ns.

Congestion east of bank 0
-------------------------

The first pass's partition left 9 global-route edges over the adjusted
capacity, all with free tracks, in the row table east of bank 0 (x 640 to
760 um, y 350 to 505 um). The congestion report, the placement and the
routes there were read:

- Every gcell there with a capacity of 7 or 8 tracks, against 18 elsewhere,
  lies under a pair of TopMetal1 supply straps (VSS at x 663.2 to 666.4 um,
  VDD at 669.6 to 672.8 um, and the pair at 743.2 to 752.8 um). The stacked
  vias from each Metal1 rail up to the strap, one every 3.78 um, block about
  8 tracks each of Metal2 and Metal4. The macro's halo and pin keep-out end
  west of the spot (x 646.7 um).
- The nets are the row table's read side: entry outputs of rows 16 to 23 and
  80 to 87, the first multiplexer stage and its select nets. The cells that
  read a row-table register gather in lumps of 60 to 95 pins per 14.4 um
  bin, against 15 to 20 around them, and about 40% of the vertical routes
  that cross bank 0's north edge in that column are row-table outputs.
- About 406 entry registers (19% of the row table's area) spill east of
  bank 0, because the bucket channel is 383.8 um high against the base's
  477.5 um (the banks are 165 um taller in a frozen outline), and the row
  table and its multiplexers are larger (166,000 against 149,000 um²). Bank
  0's pins face the channel, so the column opens to the channel only at its
  north end, and every read wire from the spilled rows leaves that way.
- The placement density (0.60) and the floorplan's logic shares are not the
  cause: the column is 38% full, the bucket channel 55% and the scatter
  channel 59%.

The count also depends on the placement itself: the same netlist and flow
with two other seeds of the placer gave 39 and 34 edges, all in the same
place. Routability-driven placement, tried in the derivative's setup only,
gave 6, 39 and 64 edges on the three seeds (against 9, 39 and 34), so it was
not taken. Moving the strap pair that stands 22 um east of bank 0 would free
the busiest column, but it changes the power grid and the top's connection
to the partition, and no single strap offset on the 80 um pitch clears both
sides of the 402.6 um bank. No change was made for the congestion. The
layout of commit ``4419d92``, with the clock gates and port buffers placed
as above, has 11 edges over the adjusted capacity (12 tracks), all with free
tracks, and detailed routing ends with no DRC violation. Neither detailed
routing time nor IR drop was studied for a strap change.

Coverage of the writer's DISCARD path
-------------------------------------

Coverage of both parts missed four lines of rtl/bucket_writer.v (the
``adopt_tag`` branch in DISCARD and the ``frame_tag <= held_tag`` branch):
no case sent a record of a newer tag while a writer discarded after a core
reset. The case ``discard_tag`` (run as ``core_reset``) does: after a core
reset in mid-traffic, tile 0 resumes one frame ahead, tile 1 two frames ahead
with the skipped frame left open, tile 2 after a watermark and a record of an
older tag, and tile 3 first sends a record 128 frames ahead, which counts as
older and is dropped, then resumes two frames ahead. A second reset, with
full FIFOs, is followed by a record 127 frames ahead, the most that counts as
newer. tests/cases/hd/generate.py writes it at 256 pages and
tests/cases/generate_discard.py the base's copy at 128 pages; the generator
asserts that both give the same stream. Two faults planted in a scratch copy
of the RTL (a newer tag dropped in DISCARD, and the frame advanced by one
in place of taking the record's tag) fail the new case and pass the old
``core_reset``.

The base's design list had room for a twelfth run. The derivative's list has
the twelve runs that the command takes, so the case runs there as an extra
bench of the same testbench in both sign-off configurations. The case passes
on the RTL in the simulator and in Verilator, and on the synthesized
netlists against the sky130 references (214 words at 8.70 ns in the
derivative, 216 at 8.00 ns and 214 at 8.70 ns in the base).

================ =========================== ===========================
Level            Lines, branches before      Lines, branches after
================ =========================== ===========================
ers_top_hd       99.6%, 99.6%                100%, 100%
tile_sorter_hd   99.1%, 99.0%                100%, 100%
ers_top          99.6%, 99.6%                100%, 100%
tile_sorter      99.1%, 99.0%                100%, 100%
================ =========================== ===========================

The sign-off command counts an extra bench for coverage and mutants but not
at a release, so a release run of the derivative still leaves the path
unreached (its note gives 99.1% for the partition's own bench alone).

Page-store faults
-----------------

The derivative's configurations carry two ``[[fault]]`` entries, each a
patch of rtl/page_free_list.v in tests/faults that the sign-off plants in a
copy of the project:

==================================== =================================== ==============================================
Fault                                Must fail                           First failing line, both levels
==================================== =================================== ==============================================
search of the lower 128 pages only   ``workload`` on ``hd/full_rate``    ``segment 0 word 1: expected 028080280b028080
                                                                         last 0, got e5bffc1429fdd5d5 last 0``
free count starting at 128 pages     ``pages`` on ``hd/pages``           ``segment 0 word 1: expected ffff0003e86ffff0
                                                                         last 0, got ffff0007296ffff0 last 0``
==================================== =================================== ==============================================

The early-close point is not a constant of the RTL: it follows from the
free count and the rule of two free pages. The second fault therefore starts
the count at 128, which puts the stall and the early close at 126 younger
pages, the base's threshold. Both patches leave the base's RTL as it is (the
base has eight groups of 16 pages and starts its count at 128), and the
base's bench passes with either applied. The partition's own testbench
(``tile_tb``) cannot catch either: its stimulus needs about 20 pages.
The partition's bench check runs the top's testbench with the partition
inside it, which catches both.

Closure runs
------------

Both levels were laid out again from synthesis with the placement rules
above (commit ``4419d92``) and judged by whole runs of the sign-off command
with the record check (``--record``, commit ``25250cc``, in which the new
case, the faults and the die-area goals are in place):

::

  SIGNOFF PASS tile_sorter_hd: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS ers_top_hd: 31 passed; not applicable: frozen, rebuilt, record

``goals`` (the die areas of the frozen outline against 1,730,000 and
8,420,000 um², and the bench's throughput) and ``faults`` apply at both
levels now. A run of the partition before ``--record`` failed only
``record``, on its power (11.841 mW against the first pass's 12.362 mW,
outside 2%), which the layout change moves. With the release bars
(``--release``) on the same layouts:

::

  SIGNOFF PASS tile_sorter_hd: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS ers_top_hd: 32 passed; not applicable: frozen, rebuilt

No check failed in these runs, so there was no class of failure to fix and
no ECO stage was needed. Against the first pass:

============================== ======================= ======================= ======================= =======================
Figure                         tile_sorter_hd, first   tile_sorter_hd, now     ers_top_hd, first       ers_top_hd, now
============================== ======================= ======================= ======================= =======================
setup, slow corner             +0.655 ns               +0.692 ns               +0.578 ns               +0.687 ns
hold, fast corner              +0.107 ns               +0.101 ns               +0.110 ns               +0.112 ns
placed cells                   27,082                  26,988                  16,594                  16,572
standard-cell area             622,125 um²             619,081 um²             295,644 um²             296,027 um²
wire length                    2.01 m                  1.99 m                  1.38 m                  1.36 m
edges over capacity            9                       11                      13                      4
DRC violations                 0                       0                       0                       0
power, sustained workload      12.36 mW                11.84 mW                62.69 mW, chip          60.75 mW, chip
static IR drop                 0.039%                  0.041%                  0.340%                  0.375%
lines, branches covered        99.1%, 99.0%            100%, 100%              99.6%, 99.6%            100%, 100%
lines, branches, release       n/a                     99.1%, 99.0%            n/a                     99.6%, 99.6%
mutants caught                 90%, 100% control       90%, 100% control       96.7%, 90% control      96.7%, 90% control
mutants caught, release        n/a                     86.7%, 100% control     n/a                     96.7%, 90% control
============================== ======================= ======================= ======================= =======================

Edges over capacity are global-route edges over the adjusted capacity, all
with free tracks. Placed cells are 124,524 in all (4 x 26,988 + 16,572). The power fell by
0.52 mW in the partition and 1.94 mW on the chip, mostly in the wires that
the port drivers and clock gates no longer span. The mutant survivors are
the base's: ``u_drain.s2_word`` never reset, ``u_row0.rd_pending`` stuck at
1 and ``u_writer.held_slot`` never reset in the partition, where a release
also counts tile mutant 17 (caught only by the partition's own testbench);
``u_row_merge.job0_valid`` never reset and two in the drain's ``claimed``
logic at the top.

Own checks
----------

``make PART=_hd signoff-hd`` without its two sign-off runs (``THREADS=6``,
27 minutes) ran every own check of the derivative on these runs'
parasitics and layouts, each with its twin (commit ``28b17bb``): 33 passed,
0 failed.

====================== ==============================================================
Check                  Result
====================== ==============================================================
flat-timing            every mode at both corners: setup +0.525 ns (``func`` slow),
                       hold +0.089 ns (``shift`` and ``capture`` fast), no failing,
                       unconstrained or unclocked endpoint
flat-clock             insertion 3.748 ns (latest in ``u_tile1``), skew 0.362 ns
                       over 25,830 registers; ``u_tile3``, farthest from the
                       southwest entry, 3.655 ns
em-check               worst 0.273 of the LEF limit (top ``VSS`` Metal1 in the south
                       margin)
supply-pins            ``VDD`` 1.71%, ``VSS`` 2.01% of the supply, limit 3%
scan-check             20 chains (586 flops in each of the top's four, 1,619 and 1,620
                       in the partitions'), flushed with 1,684 shifts
xcheck                 no unknown control output after reset, RTL and netlists
compare-reference      13 runs at 8.70 ns, ``discard_tag`` included, against the
                       derivative's sky130 reference: 10,357 words and 8 latency lines
                       identical
antenna-strict         no violation in 31 rules on the top's GDS
driver-distance        0 of 63 partition and 0 of 131 top output ports with a driver
                       more than 50 um from the pin
spare-inventory        567 spares in 81 clusters in each level, all free
eco-guard              both levels' DEFs and GDS files match eco/base_hd.sha256
gds-repeat             a second stream of each level equals the first
handoff                build/handoff_hd, with ``part hd``, ``grade 115mhz`` and both
                       runs' verdict lines in its manifest
====================== ==============================================================

The skew grew from 0.307 to 0.362 ns against the first pass, within the
0.7 ns limit. Every twin failed on its bad input as it must.
``eco/base_hd.sha256`` records the derivative's base (``make PART=_hd
base-checksums``), so that a later metal-only change can start from it.

Not done
--------

- The congestion east of bank 0 was explained but not changed (section
  above); a strap move was not tried.
- The derivative's ``discard_tag`` case runs as an extra bench, which a
  release does not count, so at a release the writer's path stays unreached
  in the derivative.
- The partition's own testbench cannot catch the page-store faults; the
  partition's bench check catches them through the top's testbench.
