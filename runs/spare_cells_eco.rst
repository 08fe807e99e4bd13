Spare cells and the metal-only ECO
==================================

Release 1.1 had no spare cells, so any change after tape-out would have
needed new base masks. This run puts spare cells into the base layers of both
levels, rebuilds and signs off that base, and then narrows the enables of the
top's five always-open clock gates as a metal-only ECO on the base's routed
database. The figures below come from the working build of commit
``7f61363`` (base signed off with ``--record``), unless a line says otherwise.

Spare cells
-----------

The mix follows the cells that the design itself uses most and what a small
logic fix needs. Inverters, NAND2, NOR2 and OAI21 cover any function of a few
inputs and can be chained into an enable or a delay; AND2, OR2, AOI21, MUX2
and XOR2 save a stage where a fix needs one of them. Every cluster has a scan
register with asynchronous reset (``sg13g2_sdfrbpq_1``, the register of
every flop of the design) and a clock gate with test enable
(``sg13g2_slgcp_1``, the design's only gate), so that a new state bit or a new
gated bank can be made near any logic. All cells are the drive strength 1 that
the design uses most (``sdfrbpq_1``: 4,941 of 4,969 partition registers;
``inv_1``, ``nand2_1``, ``nor2_1``, ``o21ai_1`` the most used of their
functions). A cluster holds seven cells: the six of the fixed mix and one of
the five extra functions in turn.

Clusters are placed after the first global placement and the scan stitch
(flow/lib/spares.tcl). A square grid of 140 um pitch is laid over the core,
each point moves to the nearest free row area within half a pitch, and a
cluster is added wherever a point of the free rows (sampled every 20 um) would
otherwise lie more than 100 um from every cluster. Of sixteen offsets of the
grid, the one with the fewest clusters is kept. Each cluster stands in one row,
on legal sites, clear of macros and hard blockages, and is firm from then on.
The top needs clusters in its 22 um strip below the partitions as well as in
its logic strip, which is why it has more spares per placed cell than the
partition.

Inputs go to the synthesized tie-low net before the tie cells are shared
out, so each spare input ends on a tie cell of at most 8 pins within 40 um.
Logic spares are ``dont_touch`` from then on. The registers and clock gates
become ``dont_touch`` once the clock tree is built, because the tree builder
stops at a register that may not be touched. Every later stage checks that
each spare stands where it was placed, with its inputs on tie cells and its
output open, so no repair or power recovery changed one.

=============================== ================== ==================
Figure                          ``tile_sorter``    ``ers_top``
=============================== ================== ==================
clusters                        68                 60
spare cells                     476                420
spare area                      9,195 um2          8,121 um2
tie cells serving spares alone  195 (1,415 um2)    185 (1,343 um2)
farthest row point from a       97.7 um            100.0 um
cluster
spares per placed cell          2.2%               2.6%
=============================== ================== ==================

Base
----

The base is both levels rebuilt from synthesis with the spares. The layout
stages run at a fixed count of 8 threads (``PNR_THREADS`` in mk/pnr.mk),
whatever ``THREADS`` says. A second build from synthesis in another folder
with ``THREADS=12`` gave both routed DEFs byte for byte, and so did a rebuild
after the spare procedures for metal-only changes moved out of the flow's
library. The checksums of both routed DEFs are in ``eco/base.sha256``
(written by ``make base-checksums``)::

    19f6a0dbfe255281d17bccd62bbfdb604b87d73090ae2fd90e3d9030c6d03730  tile_sorter
    6c2921e9b1bf03e6ecb4bc9bb6cb4ff858a317f753f2274a50486f25be8dfd99  ers_top

The base is that of commit ``7f61363``. ``make eco-layout`` checks both DEFs against these
sums before it applies the ECO, and stops otherwise. Its twin
``make eco-guard-bad`` moves one spare of a copy of the top's DEF to x = 0
and must see the guard stop::

    eco: build/pnr/ers_top_eco-bad/ers_top/final.def is not the recorded base (b9d32b83... against 6c2921e9...)
    eco-guard-bad: the guard stopped on the changed base, as it must

Both base levels passed whole sign-off runs::

    SIGNOFF PASS tile_sorter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ers_top: 30 passed; not applicable: frozen, rebuilt, faults, record

These runs recorded their figures (``--record``), which is why ``record`` is
not applicable in them. The first whole runs on the base failed only that
check, on the cell area and wire length that the spares add, which is how it
is meant to fail after such a change. The top's first run also failed
``levels`` while the partition's report said FAIL.

Release 1.1, base and ECO'd layout
----------------------------------

================================ ============== ============== ==============
Figure                           Release 1.1    Base           ECO'd layout
================================ ============== ============== ==============
partition setup, slow            +0.876 ns      +0.824 ns      (as base)
partition hold, fast             +0.103 ns      +0.084 ns      (as base)
top setup, slow                  +0.697 ns      +0.651 ns      +0.653 ns
top hold, fast                   +0.111 ns      +0.112 ns      +0.112 ns
flat setup, all modes            +0.618 ns      +0.484 ns      +0.486 ns
flat hold, all modes             +0.098 ns      +0.074 ns      +0.074 ns
flat insertion delay             3.516 ns       3.635 ns       3.635 ns
flat skew                        0.242 ns       0.386 ns       0.385 ns
partition placed cells           21,040         21,755         (as base)
  without spares and their ties  21,040         21,084
top placed cells                 15,614         16,271         16,271
  without spares and their ties  15,614         15,666         15,666
chip placed cells                99,774         103,291        103,291
  without spares and their ties  99,774         100,002        100,002
partition cell area              474,074 um2    485,559 um2    (as base)
top cell area                    280,214 um2    291,197 um2    291,197 um2
partition utilization            59.2%          60.6% (59.3%   (as base)
                                                without)
partition power                  11.61 mW       11.62 mW       (as base)
chip power                       60.87 mW       61.10 mW       59.62 mW
top static IR drop               0.293%         0.324%         0.324%
partition static IR drop         0.035%         0.038%         (as base)
supply-pin bound, worse rail     2.01%          (not run)      1.92%
DC EM, worst ratio to limit      0.201          (not run)      0.260
================================ ============== ============== ==============

Release 1.1's utilization is scaled from its cell area, as the figure without
the spares is. The
flat figures of the base come from ``make flat-timing flat-clock
RELEASE_TOP=ers_top``; EM and the supply-pin bound were run on the release
layout only, whose supply grid and cells are the base's.

The base lost some margin against release 1.1, although every figure stays
inside the margins that the release keeps (setup +0.3 ns, hold +0.05 ns,
insertion 5.1 ns, skew 0.7 ns). The spares and their ties stand where logic
stood in release 1.1, so the placement moved around them. The flat hold slack
of +0.074 ns is in the shift mode at the fast corner.

ECO
---

The RTL change is the patch ``eco/clock_enables.patch``, applied by
``make eco-rtl`` to a copy of ``rtl/`` (the specification, Clock enables of
release 1.2, gives each enable and why the values that are no longer loaded
are never read). Each new enable is the old one ANDed with the valid bits of
the stage that the gate loads, so the layout builds it from the gate's enable
net and the valid registers' Q and D pins. ``eco/clock_enables.tcl`` takes the
nearest free spares for each gate:

================= ========================== ================================= ==========
Gate              New enable from            Spares                            Farthest
================= ========================== ================================= ==========
``u_out_gate``    ``out_valid`` Q, D         ``c35_o21ai_1``, ``c16_inv_1``    117 um
``u_job0_gate``   ``job0_valid`` Q, D        ``c09_o21ai_1``, ``c09_inv_1``    74 um
``u_job1_gate``   ``job1_valid`` D           ``c09_nand2_1``, ``c10_inv_1``    123 um
``u_merge_gate``  ``merge_valid`` Q, D       ``c17_o21ai_1``, ``c17_inv_1``    86 um
``u_run_gate``    ``run_valid`` D, Q,        ``c14_o21ai_1``, ``c14_nand2_1``, 125 um
                  ``out_valid`` Q            ``c15_nand2_1``
================= ========================== ================================= ==========

Distances are from the gate to the spare, x plus y. Eleven spares were used,
and 409 of the top's 420 remain free. The stage moves each gate's enable pin
to the new net, removes the wires of the 34 nets whose pins changed (23 had
wires) and routes them incrementally. The first run let the router cure 13
antenna violations on the rerouted nets with diodes in place of fill cells,
and the sign-off command's ``[frozen]`` check failed on them (``base_layers``:
45 fill changes). The router now cures antennas by routing on other layers or
with metal bridges only (``-bridge_antennas``): the 13 nets were routed again
on other layers, with no diode and no cell added. The stage stops if any cell
was added, removed, moved or resized, and no gate's enable needed spares for
hold. The ECO stage takes about 3 minutes.

Router's timing of the new enables, func mode, on its own extraction:

================= ============= ===================================== ============
Gate              Setup, slow   Start of the setup path               Hold, fast
================= ============= ===================================== ============
``u_out_gate``    +1.386 ns     ``out_ready`` port                    +0.530 ns
``u_job0_gate``   +1.385 ns     ``u_tile3`` row report                +0.573 ns
``u_job1_gate``   +1.099 ns     ``u_tile3`` row report                +0.625 ns
``u_merge_gate``  +2.197 ns     ``u_bit_packer.partial``              +0.590 ns
``u_run_gate``    +2.672 ns     ``u_bit_packer.partial``              +0.751 ns
================= ============= ===================================== ============

The path to ``u_out_gate`` (eco_paths.rpt), the one with the longest new
wires::

    3.500    6.816 ^ input external delay
    0.014    6.830 ^ out_ready (in)
    ...
    0.328    8.312 v rebuffer3957/Y (sg13g2_inv_1)
    0.552    8.864 ^ spare_c35_o21ai_1/Y (sg13g2_o21ai_1)
    0.290    9.154 v spare_c16_inv_1/Y (sg13g2_inv_1)
    0.002    9.156 v u_out_stream.u_out_gate.u_cell/GATE (sg13g2_slgcp_1)
   -0.258   10.542   library setup time
             1.386   slack (MET)

The ECO'd top passed a whole sign-off run with its own configuration
(signoff/ers_top_eco.toml: the locked limits, the patched RTL's copy as the
design, the resynthesized netlist as ``files.synth``, and a ``[frozen]``
table with the base's routed DEF as its start)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS ers_top_eco: 31 passed; not applicable: rebuilt, faults, record

``frozen`` kept base_layers, placement, clock_tree, ports, pins, pin_order and
outline, with cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
and nets_rerouted 35. ``equiv`` and ``rtl`` proved every point, against the
resynthesized netlist (11,546 cells) and the patched RTL. The testbench runs
under the sign-off command carry the enable checkers (eco/enable_checks.sv);
mutants of the patched RTL were caught at 96.7% (85% in control logic).

Power
-----

Power is the sign-off command's, on the testbench's sustained workload at the
typical corner.

=============================== ============ ============ ============
Chip, mW                        Release 1.1  Base         ECO'd layout
=============================== ============ ============ ============
top clock network               3.530        3.716        3.247
top registers                   6.275        6.282        5.267
top logic                       2.076        2.092        2.095
top memories                    2.53         2.53         2.53
chip total                      60.87        61.10        59.62
=============================== ============ ============ ============

The ECO saves 1.48 mW of the chip's 61.10, against an estimate of about
1 mW from the router's model. Most of it is on the register clock pins, which
the sign-off figure counts about 1.5 times as heavily as the router's
(record area_recovery, Power).

``make clock-gating`` on the base and ``make eco-reports`` on the ECO'd top
read each run's own activity and parasitics in the router. The five gates'
open shares and the branch power behind each, and the top's own groups:

========================== ============== ============== ============ ============
Gate                       Open, base     Open, ECO'd    Branch mW,   Branch mW,
                                                         base         ECO'd
========================== ============== ============== ============ ============
``u_run_gate``             0.9994         0.6642         1.562        1.039
``u_out_gate``             1.0000         0.6631         0.314        0.209
``u_job0_gate``            0.9994         0.6629         0.238        0.158
``u_merge_gate``           0.9994         0.6629         0.210        0.140
``u_job1_gate``            1.0000         0.0000         0.237        0.002
========================== ============== ============== ============ ============

============================== ============ ============
Top's own, router's model, mW  Base         ECO'd
============================== ============ ============
clock                          3.715        3.246
sequential                     3.585        3.043
combinational                  2.089        2.091
macros                         2.543        2.543
total                          11.933       10.924
============================== ============ ============

No gate stays open in 99% or more of the cycles now. The router's model
gives 1.01 mW of saving, close to the estimate of about 1 mW that led to the
change. Every gate's saving is seen. ``u_job1_gate`` opens only in the stream
and pages runs, where a second job waits. The other four are open while the merge
register or the stages behind it take or hold a word, about two thirds of the
cycles of this workload.

After the ECO the cell classes count 409 free and 11 used spares at the top,
and 184 tie cells serving spares alone: the tie cell whose only loads were
inputs of used spares now drives nothing and is counted with the design's
cells (15,667).

