Release 2.0
===========

Release 2.0 is the 125 MHz grade of record speed_grade, made again from a
clean clone. Commit ``dc004b8`` was cloned into a new folder beside the
project with ``build`` linked to an empty folder, and ``make signoff`` and
then ``make handoff`` were run there with ``THREADS=11`` on a machine of 15
cores. The layout stages ran at their fixed count of 8 threads.

================================= =========== ==============================================
Step                              Wall time   Verdict
================================= =========== ==============================================
``make signoff``                  51 min      both levels from the RTL to GDS, the sign-off
                                              runs of both levels at 8.00 ns, their timing
                                              at 8.70 ns, and every own check with its twin
                                              pass
``make handoff``                  6 s         views of both levels at 125 MHz, the spare
                                              inventories and the cell map in build/handoff
================================= =========== ==============================================

The sign-off runs ended::

    SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PARTIAL tile_sorter_115mhz (not signed off): 8 passed; not run: ...
    SIGNOFF PARTIAL ers_top_115mhz (not signed off): 8 passed; not run: ...

Both whole runs include the ``record`` check against runs/signoff.csv. The
115 MHz runs are the timing group alone (``--only timing`` at 8.70 ns), which
is why they end partial; every check of that group passed. The guard read::

    eco: the base layouts in build/pnr match eco/base.sha256

so the routed DEFs are byte for byte those of the working build on which the
figures were recorded:

=============== ==================================================================
Layout          sha256 of final.def
=============== ==================================================================
``tile_sorter`` ``56a72a170497706cea91f26053240ba661d15203113ac8974b4c75d78abe028c``
``ers_top``     ``0fc95ddfe371da039e29aab8cc73f9be4949dac127bf12f134766fabcff4325f``
=============== ==================================================================

The own checks in that run:

============================== ==========================================================
Check                          Result
============================== ==========================================================
compare-reference              11 runs identical at each period: 7,215 words and 8
                               latency lines at 8.00 ns, 7,211 words and 8 latency
                               lines at 8.70 ns; twin finds the changed word
xcheck (8.70 ns), scan-check   pass (3,591 and 3,191 samples; 20 chains); twins fail as
                               they must
flat-timing at 8.00 ns         setup +0.429 ns, hold +0.089 ns, with the margins
flat-timing at 8.70 ns         setup +0.836 ns, hold +0.089 ns
flat-clock, handoff-clock      insertion 3.550 ns, skew 0.322 ns; fast corner 1.502 and
                               0.095 ns; twin fails on its 0.1 ns limit
em-check, supply-pins          worst 0.295 of the limit; VDD 1.70%, VSS 2.01%; twins fail
antenna-strict                 no violation in 31 rules; twin 18 violations of Ant.b
                               on Metal5 to TopMetal2
cell-map                       matches the wrappers; twin fails on the missing mux
sim-periods                    11 runs and the partition's testbench pass at 8.00 and at
                               8.70 ns
rtl-checks-bad                 both faults caught by the checkers beside the RTL
eco-guard, eco-guard-bad       the base matches; the guard stopped on the changed base
spare-inventory-bad            fails on the unplaced spare
============================== ==========================================================

A first clone, of commit ``300b50f``, was stopped in the partition's sign-off:
the antenna twin had just passed on the working build, because its planted
wire crossed other nets' pin wires on the way off the die (record
speed_grade). The twin was mended in ``dc004b8`` and the clone made again
from an empty folder.

The release bars were run on the working build (``signoff run --release``),
and both passed::

    SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults

The release counts the partition's own testbench for neither mutants nor
coverage, so tile mutant 17 survives there too: 26 of 30 partition mutants
are caught (86.7%, against the bar of 85%). The top's mutants were caught at
96.7%, 85% in control logic, with survivors 11, 93, 95 and 98; the checker
beside the RTL that catches 11 is not part of the command's mutant runs. The
release leaves out the kit's extra DRC rules (over 10,000 cells) and checks
no density.

Figures against runs/signoff.csv, from the clean clone's reports, which the
``record`` check compared:

=============== ================== ============= ============= =============
Level           Figure             Recorded      Clean clone   Difference
=============== ================== ============= ============= =============
``tile_sorter`` setup slack        +0.621 ns     +0.621 ns     0
``tile_sorter`` hold slack         +0.097 ns     +0.097 ns     0
``tile_sorter`` power              12.12 mW      12.12 mW      0
``tile_sorter`` cell area          488,992 um2   488,992 um2   0
``ers_top``     setup slack        +0.553 ns     +0.553 ns     0
``ers_top``     hold slack         +0.111 ns     +0.111 ns     0
``ers_top``     power              62.31 mW      62.31 mW      0
``ers_top``     cell area          295,843 um2   295,843 um2   0
=============== ================== ============= ============= =============

At 8.70 ns the clone's runs read setup +1.321 ns in the partition and +0.838
ns at the top, hold +0.097 and +0.111 ns, as in the working build.

CI
--

``.ci/run`` on a clean clone of ``b1b0949``, with an empty home folder and an
empty build folder, passed its 11 steps in 15 min 53 s at ``THREADS=4``:
synthesis, the partition through global placement with the flow and
floorplan checks and the floorplan check's twin, equivalence of the placed
partition, the early sign-off checks of both levels, the testbench, coverage
and mutants under the sign-off command at both levels, and the checkers'
bad twins (``rtl-checks-bad``). The step of release 1.2 that ran the ECO's
patched RTL is gone, since that RTL is now ``rtl/``.
