Release 1.0
===========

Release 1.0 is the build of record outline_closure, made again from a clean
clone. Commit ``17ca217`` was cloned into a new folder with ``build`` linked
to an empty folder, and ``make signoff`` and then ``make handoff`` were run
there with ``THREADS=12`` on a machine of 15 cores. The later commits of the
release change documents only.

================================= =========== ==============================================
Step                              Wall time   Verdict
================================= =========== ==============================================
``make signoff``                  53 min      both levels from the RTL to GDS, both sign-off
                                              runs and every own check with its twin pass
``make handoff``                  8 s         views of both levels and the cell map in
                                              build/handoff
``signoff run --release``,        5 min       ``SIGNOFF PASS tile_sorter: 30 passed``
``tile_sorter``
``signoff run --release``,        10 min      ``SIGNOFF PASS ers_top: 31 passed``
``ers_top``
================================= =========== ==============================================

Sign-off
--------

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults

Both include the ``record`` check, which compares every figure with
runs/signoff.csv, and the outline goals. The routed DEFs of both levels are
byte for byte those of the build of record, and the figures equal the
recorded ones:

=========================== ================= =================
Figure                      ``tile_sorter``   ``ers_top``
=========================== ================= =================
setup slack, func slow      +0.894 ns         +0.652 ns
hold slack, func fast       +0.101 ns         +0.124 ns
standard-cell area          485,717 um2       302,861 um2
die area (goal)             1,515,332 um2     7,457,289 um2
                            (1,523,000)       (7,495,000)
power                       11.91 mW          63.43 mW
mutants, all / control      90% / 100%        100% / 90%
=========================== ================= =================

The project's own checks in the same run, each with its bad-input twin:

==================== ================================================================
Check                Result, and the twin's failure
==================== ================================================================
xcheck               passes; twin: ``link0_credit is x`` at 270.303 ns (RTL and
                     netlist)
scan-check           20 chains pass; twin: chain 2 one flop longer than expected
compare-reference    ``COMPARE PASS: 11 runs, 7211 words and 8 latency lines
                     identical``
flat-timing          ``TIMING PASS``, setup +0.651 ns, hold +0.087 ns; twin: 1,064
                     unconstrained endpoints
flat-clock,          ``CLOCK PASS`` at both corners, skew 0.254 ns slow; twin: skew
handoff-clock        over 0.1 ns
em-check             ``EM PASS``, worst 0.339 of the limit; twin: 22.7 times the limit
supply-pins          ``SUPPLY PASS``, 2.22% at worst; twin: VDD drop 203.83 mV
cell-map             map equals the wrappers; twin: ``clock_mux`` missing from sky130
cell-classes         report written for both levels, every instance classed
antenna-strict       ``ANTENNA PASS: no violation``; twin: 38 violations
==================== ================================================================

Release bars
------------

``--release`` applies the bars of a release on top of the ordinary run. On
this build it changes three things, none of which fails:

- Only the design's own testbench counts for mutants and coverage, not the
  partition's testbench. Tile mutant 17, which only that testbench catches,
  survives, so 26 of the partition's 30 mutants are caught (86.7%, against
  85%). Coverage by the design's own testbench is 99.1% of lines and 99.0% of
  branches in the partition.
- The kit's extra DRC rules are not run, since each level has over 10,000
  cells, and density is not checked. The GDS holds filler cells but no metal
  fill.
- Nothing may stand open. signoff/pending does not exist, and nothing is open.

The release runs on the build of record (the working build, before the
clone) gave the same verdicts:
``SIGNOFF PASS tile_sorter: 30 passed`` and ``SIGNOFF PASS ers_top: 31
passed``.

Hand-off
--------

``make handoff`` wrote, for each level, the GDS, the LEF abstract, the
timing models at the three corners, the routed netlist, the SPEF at the
three corners and the SDC of the three modes, with doc/cell_map.rst beside
them. The integration notes (doc/integration.rst) describe them.
