Release 1.1
===========

Release 1.1 is the build of record area_recovery, made again from a clean
clone. The commit was cloned into a new folder beside the project with
``build`` linked to an empty folder, and ``make signoff`` and then
``make handoff`` were run there with ``THREADS=12`` on a machine of 15 cores.

First clean clone
-----------------

The first clone, of commit ``6f8ea2d``, rebuilt both levels to the same DEFs
as the working build, byte for byte, and both sign-off runs passed, the
``record`` check included. ``make signoff`` then stopped at the twin of the
stricter antenna deck after 56 minutes::

    test_mode: 1000.0 um of Metal3 added at 0.75 47.88
    ! /opt/eda/bin/python3 signoff/antenna_report.py report build/antenna/bad/top.lyrdb
    make[1]: *** [mk/antenna.mk:45: antenna-strict-bad] Error 1

The deck found no violation on the bad input, so the twin failed. The twin
started its 1 mm Metal3 wire at the centre of the ``test_mode`` pin
(x = 0.75 um). In this layout the route's own Metal3 wire ends at
x = 0.96 um and the pin shape is not metal in the GDS, so the added wire,
0.2 um wide, stopped 10 nm short of the route. Started at the route's end
instead, it still passed on the working build: the net reaches its gates (a
buffer of the top and one inside ``u_tile0``) only through Metal4, and the
deck counts a layer's metal only against the gates that it and the layers
below join. In the build on which the twin was first seen to fail, a Metal3
route led to the gate. The twin now adds the wire on the net's highest routed
layer, from the point of that layer nearest the die's edge, and fails with 8
violations (Ant.b on Metal4 to TopMetal2). Every check and twin before it in
that run passed: the comparison of 11 runs, the four-state and scan checks,
flat timing and clock at both corners, electromigration, the supply-pin
bound, the cell map and the stricter deck itself. The fanout and clock gating
reports, which come after it, did not run.

Second clean clone
------------------

Commit ``4a0ccfe``, which carries the new twin, was cloned the same way.

================================= =========== ==============================================
Step                              Wall time   Verdict
================================= =========== ==============================================
``make signoff``                  56 min      both levels from the RTL to GDS, both sign-off
                                              runs and every own check with its twin pass
``make handoff``                  8 s         views of both levels and the cell map in
                                              build/handoff
================================= =========== ==============================================

The sign-off runs ended::

    SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults

Both include the ``record`` check, which compares every main figure with
runs/signoff.csv, and the outline goals. The routed DEFs of both levels are
byte for byte those of the working build on which the figures were recorded:

=========================== ================= ================= =================
Figure                      ``tile_sorter``   ``ers_top``       Release 1.0
=========================== ================= ================= =================
setup slack, func slow      +0.876 ns         +0.697 ns         +0.894, +0.652 ns
hold slack, func fast       +0.103 ns         +0.111 ns         +0.101, +0.124 ns
placed cells                21,040            15,614            21,502, 17,491
standard-cell area          474,074 um2       280,214 um2       485,717, 302,861
die area (goal)             1,511,330 um2     7,453,145 um2     1,515,332,
                            (1,523,000)       (7,495,000)       7,457,289
power                       11.61 mW          60.87 mW          11.91, 63.43 mW
mutants, all / control      90% / 100%        100% / 90%        the same
=========================== ================= ================= =================

The project's own checks in the same run, each with its twin:

==================== ================================================================
Check                Result, and the twin's failure
==================== ================================================================
xcheck               passes; twin: ``link0_credit is x`` at 270.303 ns (RTL and
                     netlist)
scan-check           20 chains pass; twin: chain 2 one flop longer than expected
compare-reference    ``COMPARE PASS: 11 runs, 7211 words and 8 latency lines
                     identical``
flat-timing          ``TIMING PASS``, setup +0.618 ns, hold +0.098 ns; twin: 280
                     unconstrained endpoints
flat-clock,          ``CLOCK PASS`` at both corners, skew 0.242 ns slow; twin: skew
handoff-clock        over 0.1 ns
em-check             ``EM PASS``, worst 0.201 of the limit; twin: 22.7 times the limit
supply-pins          ``SUPPLY PASS``, 2.01% at worst; twin: VDD drop 188.49 mV
cell-map             map equals the wrappers; twin: ``clock_mux`` missing from sky130
cell-classes         report written for both levels, every instance classed
antenna-strict       ``ANTENNA PASS: no violation``; twin: 8 violations
fanout-report,       reports written for both levels, every added buffer attributed
clock-gating
==================== ================================================================

Release bars
------------

``signoff run --release`` ran on the working build, whose DEFs and GDS the
clone reproduced. It passed on both levels:
``SIGNOFF PASS tile_sorter: 30 passed`` (13 minutes) and
``SIGNOFF PASS ers_top: 31 passed`` (19 minutes). As at release 1.0, only the
design's own testbench counts for mutants and coverage, so tile mutant 17
survives and 26 of the partition's 30 mutants are caught (86.7%, against
85%), with 99.1% of lines and 99.0% of branches covered. The kit's extra DRC
rules and density are not checked, and nothing stands open.

Hand-off
--------

``make handoff`` wrote, for each level, the GDS, the LEF abstract, the timing
models at the three corners, the routed netlist, the SPEF at the three corners
and the SDC of the three modes, with doc/cell_map.rst beside them. The
integration notes (doc/integration.rst) describe them. The partition's
outline is 826.08 x 1829.52 um, 0.48 um narrower and 3.78 um lower than at
release 1.0, because it follows the synthesized area, and the top's is
3453.12 x 2158.38 um, 1.92 um narrower.
