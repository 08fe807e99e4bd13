Event flags by a metal-only change
==================================

Release 2.3 adds ``EVENT_FLAGS`` at 0x028 (interface manual, Event flags;
specification, Event flags) to release 2.2's routed top, with spare cells
and new metal only. This record covers the layout stage
(eco/event_flags.tcl, ``make eco-layout``), the changed top's sign-off runs
and the project's own checks on it, all on the working build of commits ``11f2bde`` to ``fca6e87``
(the layout stage gave the same DEF and GDS at each), with 8 threads. The partition is release 2.2's and was not built
again.

RTL and reference
-----------------

The patch (eco/event_flags.patch) adds eight registers to ``axil_regs``: the
three flags and the marker ``clear_seen`` on ``core_clk``, the three clear
registers and ``clear_pending`` on ``s_axi_aclk``. A first version with a
marker that held the complement of the pending bit was tried in the layout
and dropped, because the testbench and its mutants had been written for
``clear_seen``. The base's synthesis script gives the reference netlist
(``make eco-synth``):

==================================== ============ ============
Netlist                              Cells        Registers
==================================== ============ ============
release 2.2 (``ers_top``)            11,642       2,344
patched RTL (``eco-synth``)          11,591       2,352
==================================== ============ ============

Layout stage
------------

The stage takes 72 spares: the eight scan registers, 19 inverters (14
``inv_1``, three ``xor2`` with one input on a high tie net, and others made
from NAND2 or NOR2 cells with joined inputs), 25 NAND2, 18 NOR2 (three of
them ``a21oi`` cells), one OAI21 and one ``mux2``, which sets the read data
of flag 0 from the decode, where the old read word is 0. They lie between
x = 779 um and x = 2,047 um in the two spare rows of the top's north strip.
The list with each spare's function, net and place is ``eco_spares.txt`` in
the layout folder and the spare inventory (Own checks).

Two signals come from the slave's own logic, found by evaluating the
functions of its nets over every combination of their inputs: the test of
read address bits 11:6 for zero (``_02219_``) and the complement of the read
accept (``_00732_``). No net of the write side gives bits 11:6 (or 11:7 to
11:9) zero or the write accept, so the write decode is made in full.

The first trials placed each gate in the order of the logic and ran out of
spares near the slave. Setup was -2.85 ns at the slow corner with slews up to
3.7 ns on drive-1 spares wired across 1.8 mm. Sharing the two signals, the
read multiplexer, gates placed at the centre of their inputs and outputs,
NOR2 from OAI21 cells with a high tie and the flags' logic built before the
write decode gave +0.53 ns. Registers are taken only where an ungated leaf
of their clock lies within 200 um (300 um in the trials, which gave arrival
changes up to 0.104 ns at the leaves' registers, against 0.058 ns now).

Each register's leaf, from the base's fast-corner report:

======================== ========== ====================================== ==========
Register                 Clock      Leaf                                   Early, fast
======================== ========== ====================================== ==========
flag 0, flag 1           core_clk   ``clknet_leaf_17_clock_riser_net_8``   1.300 ns
flag 2, ``clear_seen``   core_clk   ``clknet_leaf_23_clock_riser_net_8``   1.298 ns
clear 0                  s_axi_aclk ``clknet_leaf_2__00402_``              1.188 ns
clear 1                  s_axi_aclk ``clknet_leaf_3__00402_``              1.194 ns
clear 2, pending         s_axi_aclk ``clknet_leaf_4__00402_``              1.198 ns
======================== ========== ====================================== ==========

No ``s_axi_aclk`` leaf of the base arrives later than a ``core_clk`` leaf at
the fast corner (1.188 to 1.201 ns against 1.285 to 1.324 ns), so the rule
of the design review (E2) cannot be met by the leaves alone. The hold margin
comes from the logic between the registers and, for ``clear_seen``, whose
data is the pending register's output, from a pair of spare inverters that
the stage added when the hop measured 0.021 ns on placement estimates.

Scan: each register between two registers of its own tree (E3).

======= ============================== =================================================
Chain   Register                       Between
======= ============================== =================================================
1       flag 2 (``spare_c09``)         ``u_row_merge.frame_tag[7]`` and ``frame_tag[5]``
2       flag 0 (``spare_c07``)         ``g_tile[3].u_overflows.count[0]`` and
                                       ``g_tile[1].u_stalls.count[12]``
2       flag 1 (``spare_c08``)         ``u_out_stalls.count[14]`` and ``count[13]``
2       ``clear_seen`` (``spare_c10``) ``fraction_number[3]`` and ``fraction_number[4]``
3       clear 0 (``spare_c29``)        ``scratch[17]`` and ``scratch[21]``
3       clear 1 (``spare_c30``)        ``s_axi_bvalid`` and ``s_axi_bresp[0]``
3       clear 2 (``spare_c31``)        ``s_axi_rresp[0]`` and ``read_ready``
3       pending (``spare_c32``)        ``s_axi_rvalid`` and ``s_axi_rresp[0]``
======= ============================== =================================================

The top's chains grow from 586 registers each to 586, 587, 589 and 590.

Routing. The first versions made the edits inside an incremental session of
the global router, which removes the wires of every net whose pins change in
it (its own warning says so), so no existing net kept its wires and the five
clock leaves were routed anew. A trial on release 2.2's top showed that the
detailed router keeps a net's wires and adds the new branch when the edit is
made outside such a session, and routes a new net without a global route, so
the stage makes its edits outside one: the 56 existing nets that only gained
pins, the five clock leaves among them, kept their wires, and the 47 that
lost a pin (the tie nets that the spares' inputs left, the old data nets of
the changed registers, the scan links) were routed anew with the 72 new ones.
No antenna violation and no wiring fault was left, and no cell was added,
removed, moved or resized.

Clock leaves (E5)
-----------------

``make eco-arrivals``: the arrival at each existing register of the five
leaves that the change joined, before and after, on the layout's own
extraction.

====================================== ========== ================ ================
Leaf                                   Registers  Change, slow     Change, fast
                                                  (late edge)      (early edge)
====================================== ========== ================ ================
``clknet_leaf_17_clock_riser_net_8``   3          +0.038 to 0.039  +0.013 to 0.014
``clknet_leaf_23_clock_riser_net_8``   5          +0.047           +0.016
``clknet_leaf_2__00402_``              2          +0.018           +0.005 to 0.006
``clknet_leaf_3__00402_``              2          +0.041           +0.013
``clknet_leaf_4__00402_``              3          +0.058           +0.018
====================================== ========== ================ ================

Each leaf kept its wires and gained a branch to its new registers, whose
wire and pin load make the whole change.

The registers of leaf 17 include both stages of the core reset's
synchronizer, and those of leaf 2 ``u_axil_regs.s_axi_rresp[1]`` and the AXI
side's core-reset synchronizer. The whole table, per register and edge, is
``arrivals.txt`` in the layout folder.

New hops (E2, E3)
-----------------

``make eco-hops`` times every new hop on the sign-off run's parasitics in
func, shift and capture at both corners: 32 capture pins, 432 checks, with
the worst path into each pin and the path from each crossing hop's own
launch register. The hops that the review names, in release 2.3's clone:

============================================= ======== ======== ======== ========
Hop                                           Hold,    Hold,    Hold,    Setup,
                                              func     shift    capture  func
                                              fast     fast     fast     slow
============================================= ======== ======== ======== ========
clear 0 to flag 0 (``s_axi_aclk`` to core)    +0.295   +0.493   +0.493   +5.182
clear 1 to flag 1                             +0.814   +1.011   +1.011   +3.245
clear 2 to flag 2                             +0.813   +1.010   +1.010   +3.189
pending to ``clear_seen``                     +0.376   +0.573   +0.573   +4.624
flag 0 to ``s_axi_rdata[0]`` (core to AXI)    +0.342   +0.314   +0.314   +6.176
flag 1 to ``s_axi_rdata[1]``                  +0.369   +0.341   +0.341   +5.934
flag 2 to ``s_axi_rdata[2]``                  +0.550   +0.522   +0.522   +5.016
============================================= ======== ======== ======== ========

The worst hold of all 32 pins is +0.149 ns, at ``scratch[21]``'s scan input
from clear 0, the same in every mode, and the worst functional setup is
+0.952 ns, into flag 2 from tile 3's ``stat_overflow``. Before routing, on
placement estimates, only ``clear_seen``'s data input was short (0.021 ns).

Sign-off
--------

The first whole run of ``ers_top_eco`` failed on the testbench alone: the
test observed the tiles' stat outputs inside the design, which the sign-off
refuses (``fail bench/inside: 12 places where the bench reaches inside the
design``), and the configuration held thirteen runs (``fail bench/runs: 13
runs (at most 12)``); the netlist and power runs could not build the bench
(``Can't find definition of 'u_tile3' in dotted scope``). Every layout,
timing, frozen and equivalence check passed. The test was rewritten to
observe the ports only, the exact cycle rule moved into the bound check, and
``+test=event_flags`` took the place of ``+test=power_up`` in the
configuration (specification, Event flags). The next run passed:

::

    SIGNOFF PASS ers_top_eco: 32 passed; not applicable: rebuilt, record
    PASS  frozen       8 of 8 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PARTIAL ers_top_eco_115mhz (not signed off): 10 passed (timing, power, ir)

Release 2.2's top against the changed top, both sign-off runs at 8.00 ns:

=================================== ============ ============
Figure                              2.2          2.3
=================================== ============ ============
setup slack, slow                   +0.587 ns    +0.582 ns
hold slack, fast                    +0.108 ns    +0.108 ns
setup slack at 8.70 ns              +1.287 ns    +1.282 ns
power at 8.00 ns                    62.081 mW    62.139 mW
power at 8.70 ns                    60.11 mW     60.168 mW
clock network power                 3.510 mW     3.532 mW
IR drop                             0.338%       0.338%
clock skew (sign-off)               0.109 ns     0.145 ns
clock slew at registers, typical    54.5 ps      71.7 ps
cells added, removed, resized,      (start)      0, 0, 0, 0
moved
placed cells                        16,387       16,387
registers                           2,344        2,352
=================================== ============ ============

The sign-off's mean clock arrival moved by at most 0.007 ns (``axi_clk``,
slow corner). The project's own measure of the means, over the block's
registers with the partition's paths, is under Own checks.

The stage's repairs keep slews under the flow's 0.75 ns target on the base,
but a drive-1 spare cannot: 37 pins of the new nets have slews above it, up
to 1.66 ns, in the stage's own report at the slow corner. The library's limit of 2.51 ns, which the
sign-off judges, holds.

Own checks
----------

``make eco-checks`` ran 43 steps in ``make signoff`` of release 2.3's clone
(record release_2_3), all passing, each twin failing on its bad input; the
layout there is the working build's, byte for byte:

=============================== ===============================================================
Check                           Result on the changed top
=============================== ===============================================================
scan shift, 20 chains           ``SCAN PASS: 20 chains``; lengths 586, 587, 589, 590 and
                                1,242 or 1,243, equal to the chains traced in the netlist
four-state check                flags read ``00000000`` with a known response after reset,
                                RTL and netlist
reference comparison            12 runs, 7,431 words and 8 latency lines identical to the
                                sky130 reference at 8.00 ns; 7,425 words at 8.70 ns
flat timing, 8.00 ns            setup +0.475 ns, hold +0.101 ns, every mode and corner
flat timing, 8.70 ns            setup +1.175 ns, hold +0.101 ns
clock, flat                     insertion 3.452 ns, skew 0.331 ns; means as in
                                Clock means below
EM                              worst 0.222 of the limit at 8.00 ns, 0.206 at 8.70 ns
supply-pin bound                VSS 1.97% at 8.00 ns, 1.92% at 8.70 ns (release 2.2
                                1.96% and 1.91%)
strict antenna deck             clean on the changed top's GDS
GDS repeat                      a second stream equal record for record
GDS layers                      13 interconnect layers differ (Metal1 to Metal5, Via1 to
                                Via4, TopVia1, TopMetal1, TopVia2, TopMetal2); no base layer
driver distance                 every output port keeps release 2.2's driver
pins                            0 of 365 differ from release 2.1's
spare inventory                 72 spares used, each with its net and loads
abstract                        the LEF from the changed database equals release 2.2's
equivalence                     equal to the patched RTL and, register by register, to its
                                synthesized netlist; the swapped twin is not equivalent
testbench                       the new test on the patched RTL and the changed netlist at
                                both periods, the locked tests identical on the copy, 26
                                mutants of the new logic caught
=============================== ===============================================================

The layout stage routes new nets up to TopMetal2, as the base's router does,
so the top two metal layers hold some of the change's wires; the supply
straps and the pins are unchanged.

Clock means
~~~~~~~~~~~

Mean arrival at the block's registers, flat across the hierarchy
(``eco-handoff-clock``), beside releases 2.1 and 2.2:

=============== ========= ========= ========= ========= ========= =========
Clock           2.1 slow  2.2 slow  2.3 slow  2.1 fast  2.2 fast  2.3 fast
=============== ========= ========= ========= ========= ========= =========
``core_clk``    3.239     3.191     3.191     1.390     1.364     1.364
``axi_clk``     3.066     3.009     3.022     1.283     1.254     1.258
=============== ========= ========= ========= ========= ========= =========

``core_clk``'s mean is release 2.2's. ``axi_clk``'s moved 0.013 ns later at
the slow corner, beyond the 0.01 ns held for the change (E4), and 0.004 ns at
the fast one; the change is listed for the chip with its effect on the
AXI4-Lite budgets (integration notes, Release 2.3). Comparing the arrival at
each of the 98 ``axi_clk`` registers of release 2.2 on the layouts' own
extraction showed every one about 0.009 ns later, gated leaves as well, so
the tree's trunk itself is slower: the change's wires run beside it near the
AXI pins. The layout before the kept wires (the first pass of this record)
gave 0.006 ns. ``axi_clk`` now counts 102 registers and ``core_clk`` 19,798,
each four more than in release 2.2.

Not done
--------

* No ``s_axi_aclk`` leaf is later than a ``core_clk`` leaf, so E2's choice of
  leaves is the least difference (about 0.10 ns); the margin rests on the
  logic and one inverter pair.
* New nets' slews exceed the flow's 0.75 ns repair target (up to 1.66 ns).
* The exact core cycle of a clear is checked by the bound check on RTL only;
  netlist runs check the order of cleared and kept events (eco/README.rst).
