High-dose derivative, first full pass
=====================================

The high-dose derivative (doc/plan.rst, High-dose derivative) was taken from
its specification through a first full pass of both its levels,
``tile_sorter_hd`` and ``ers_top_hd``, at 8.70 ns. Every figure below comes
from the working build of the commits named in each section, with ``make
PART=_hd``. The base's layouts rebuilt on the same build to the DEFs and GDS
files of eco/base.sha256, and the base's ``make signoff`` (``THREADS=6``) on
commit ``ec1b764`` passed in 75 minutes with the page-store package in its
RTL: ``SIGNOFF PASS tile_sorter`` (30 checks), ``SIGNOFF PASS ers_top``
(31), ``SIGNOFF PASS tile_sorter_115mhz`` (30), the top's timing, power and
IR drop at 8.70 ns, every own check with its twin, and the guard.

First synthesis
---------------

The derivative's first synthesis at 8.70 ns (commit ``ee28d6b``), beside the
base's partition at 8.00 ns:

======================= ================ ================ ================
Figure                  tile_sorter_hd   tile_sorter      ers_top_hd
======================= ================ ================ ================
cells, with macros      20,313           16,839           11,636
registers               6,478            4,969            2,344
standard-cell area      457,265 um²      360,081 um²      202,644 um²
macro area              425,349 um²      416,340 um²      186,361 um²
estimate                21,000           17,000           13,000
======================= ================ ================ ================

The 1,509 added registers match the plan's 1,500: 1,152 link bits, 128 bits
of free list, 192 bits of row table (one more head and tail bit in each of
the 96 entries), 32 in the closed-row queue and 5 in pointers. Both levels
lie within the estimates, so the estimates stand. Synthesis's own slack on
ideal clocks and fan-out wires was -3.30 ns in the partition, on the one net
from the free list's search to the 96 row-table entries (97 pins), which
placement buffers (the base's partition showed -3.51 ns in the same place).

Outline
-------

The outline was derived from this synthesis as doc/plan.rst (Floorplan of
the derivative) gives it: a core of 1,697,630 um² at 52%, a core width of
868.59 um from the top's aspect, snapped to 868.80 x 1954.26 um, a
partition die of 878.40 x 1961.82 um at 51.99%, and a top of 3662.40 x
2290.68 um (1.599:1) with a north strip of 302.40 um, the base's height. The
top's floorplan check passes its aspect, margins, channels, pin edges and
link pins under each partition's own. The outline was frozen at RTL freeze
(commit ``b9dd949``) and the layout rebuilt to the same DEFs and GDS files.

Placement
---------

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
the setup uncertainty, on an ideal clock:

=============== ========= ==============================================================
Level           Slack     Worst paths
=============== ========= ==============================================================
tile_sorter_hd  +0.130 ns read capture of bank 0 (``u_bucket0.u_macro/B_DOUT`` 7.603 ns to
                          ``rd_word[6]``), bank 1 +0.222 ns; worst logic path
                          ``u_writer.base_slot`` to ``u_drain.page[7]``, +0.216 ns
ers_top_hd      +1.005 ns ``scan_out[3]`` against its output budget; worst register path
                          ``u_out_buffer.read_pointer[9]``, +1.232 ns
=============== ========= ==============================================================

Both are well within 5% of the period, so no path called for a change of the
RTL.

Bank clock offsets
------------------

At placement the read capture had 0.13 ns of setup slack, the worst macro
input (``B_MEN``) 2.2 ns, and the macro inputs (``A_ADDR``, ``A_DIN``,
``B_ADDR``) missed hold at the fast corner by 0.30 ns, all on an ideal
clock. An offset larger than the base's 0.35 ns serves all three, so the
derivative plans 0.50 ns. The tree built 0.651 ns for bank 0 and 0.527 ns for
bank 1 at the slow corner. On the final database with the sign-off corners'
extraction:

=============================== =================== ===================
Check                           Bank 0              Bank 1
=============================== =================== ===================
read capture, setup, slow       +0.814 ns           +0.652 ns
``A_ADDR``, ``A_DIN``, setup    +7.382 ns           n/a
``B_MEN``, setup, slow          +1.623 ns           n/a
macro inputs, hold, fast        +0.110 ns           n/a
=============================== =================== ===================

The bank 1 figures other than the read capture were not read separately; the
sign-off's slack check covers every macro input pin of both banks at both
corners. The path of the worst bank input, from the final database:

::

  Startpoint: u_writer.write_valid$_DFF_PN0_
  Endpoint: u_bucket0.u_macro
     1    0.019    0.135    0.290    2.894 ^ rebuffer974/X (sg13g2_buf_1)
                   0.180    0.002    2.896 ^ u_bucket0.u_macro/A_MEN (RM_IHPSG13_2P_1024x16_c2_bm_bist)
     2    0.014    0.034    0.142    9.729 ^ u_bucket0.u_macro_clock/X (sg13g2_buf_8)
                   0.046    0.001    9.730 ^ u_bucket0.u_macro/A_CLK (RM_IHPSG13_2P_1024x16_c2_bm_bist)
                           -0.447    9.116   library setup time
                                     6.221   slack (MET)

Routing
-------

The partition's global route left 9 edges over the adjusted capacity by 11
tracks, all with free tracks, in the row table east of the banks at
y = 432 um (the base's had 26 edges). The top's left 13 (the base's 17).
Detailed routing ended with no DRC violation, antenna or wiring fault at
either level. The partition places 27,082 cells (567 of them spares) and the
top's clock-tree stage moved one clock gate of the register block
(``u_axil_regs.g_tile[3].u_overflows.u_gate``) 2.2 mm after the scan-enable
tree was built, which leaves its ``SCE`` pin with a 1.02 ns edge (below the
library's limit, above the top's own 0.75 ns target).

Sign-off runs
-------------

The partition's first whole run (commit ``c04c2ef``) failed its bench and
gate-level runs with ``case hd/power_up: expected stream missing``, because
the derivative's cases were not yet in the tree; it was stopped there. With
the cases in place (commit ``96dc511``) the next run passed every check but
``record``, because runs/signoff.csv had no row of the derivative yet. The runs of record were then made with
``--record`` on the frozen outline (commit ``b9dd949``):

::

  SIGNOFF PASS tile_sorter_hd: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS ers_top_hd: 30 passed; not applicable: frozen, rebuilt, faults, record

No check failed in these runs, so there is no failing class to list. The top
counts each partition with the power of the partition's passing run.

============================== ========================== ==========================
Figure                         tile_sorter_hd             ers_top_hd
============================== ========================== ==========================
setup, slow corner             +0.655 ns                  +0.578 ns
hold, fast corner              +0.107 ns                  +0.110 ns
placed cells                   27,082                     16,594
standard-cell area             622,125 um²                295,644 um²
wire length                    2.01 m                     1.38 m
DRC violations                 0                          0
power, sustained workload      12.36 mW                   62.69 mW, chip
static IR drop                 0.039%                     0.340%
lines, branches covered        99.1%, 99.0%               99.6%, 99.6%
mutants caught                 90%, 100% control          96.7%, 90% control
============================== ========================== ==========================

The partition's mutant survivors are ``u_drain.s2_word`` never reset,
``u_row0.rd_pending`` stuck at 1 and ``u_writer.held_slot`` never reset, the
base's three. The top's are ``u_row_merge.job0_valid`` never reset and two in
the drain's ``claimed`` logic, also the base's. The base's ``pages``
survivor ``from_q == p`` inverted is caught by the derivative's ``pages``.
Coverage does not reach the writer's lines for a record with a newer tag in
DISCARD after a core reset (rtl/bucket_writer.v), in either part.

Own checks
----------

``make PART=_hd signoff-hd`` ran the derivative's own checks on these runs'
parasitics and layouts (commit ``0c6bf59``), each with its twin:

====================== ==============================================================
Check                  Result
====================== ==============================================================
flat-timing            every mode at both corners: setup +0.576 ns (``func`` slow),
                       hold +0.065 ns (``shift`` and ``capture`` fast), no failing,
                       unconstrained or unclocked endpoint
flat-clock             insertion 3.748 ns (latest in ``u_tile0``), skew 0.307 ns
                       over 25,830 registers; ``u_tile3``, farthest from the
                       southwest entry, 3.709 ns; ``axi_clk`` 0.190 ns ahead
em-check               worst 0.211 of the LEF limit (partition ``VDD`` Metal1)
supply-pins            ``VDD`` 1.80%, ``VSS`` 2.01% of the supply, limit 3%
scan-check             20 chains: 586 flops in each of the top's own four, 1,619 and
                       1,620 in the partitions' (6,478 flops per partition), flushed
                       with 1,684 shifts, each pattern back after its length
xcheck                 no unknown control output after reset, RTL and netlists
compare-reference      12 runs at 8.70 ns against the derivative's sky130 reference:
                       10,143 words and 8 latency lines identical
antenna-strict         no violation in 31 rules on the top's GDS
spare-inventory        567 spares in 81 clusters in each level, all free (2.1% of the
                       partition's placed cells, 3.4% of the top's)
sim-base-on-hd         the base's RTL fails ``full_rate``, ``pages`` and ``dense`` on
                       a word of the stream, as it must
cell-map               the map matches the wrappers of both parts
gds-repeat             a second stream of each level equals the first, record for
                       record
handoff                build/handoff_hd with ``part hd``, the grade at 8.70 ns and
                       both runs' verdict lines in its manifest
====================== ==============================================================

Every twin failed on its bad input as it must.

CI
--

CI (``.ci/run``) on a clean clone of commit ``ec1b764``, with the
derivative's steps, passed 20 steps in 20 min 38 s while a sign-off run of
the derivative shared the machine. On a clean clone of commit ``22c1026``,
while the base's last own checks ran in its first minutes, it passed 20 steps
in 20 min 18 s: the layout
steps of both parts took about 4 minutes, and the four bench groups with
coverage and mutants 5 to 16 minutes side by side (``bench-top-hd`` 960 s,
the longest).

Open
----

- The outline is frozen but not yet a goal of the locked limits, and the
  derivative has no release run, hand-off release record or base checksums
  of its own.
- The top's clock-tree stage moves the clock gate
  ``u_axil_regs.g_tile[3].u_overflows.u_gate`` 2.2 mm after the scan-enable
  tree is built (1.02 ns edge on its ``SCE`` pin). The partition's output
  buffers on ``stat_stall`` and ``scan_out[1]`` stand about 1 mm from their
  pins (0.85 and 1.06 ns edges). All are within the library's limits and the
  sign-off's electrical checks pass; the same stages give the base's layout,
  which must stay as it is, so they were left.
- Placed cells are 124,922 in all, above the requirements' estimate for the
  same reasons as the base's.
