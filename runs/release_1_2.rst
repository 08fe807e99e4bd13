Release 1.2
===========

Release 1.2 is the spare-cell base with the metal-only ECO of the clock
enables (record spare_cells_eco), made again from a clean clone. Commit
``7f61363`` was cloned into a new folder beside the project with ``build``
linked to an empty folder, and ``make signoff`` and then ``make handoff`` were
run there with ``THREADS=12`` on a machine of 15 cores. The layout stages ran
at their fixed count of 8 threads.

================================= =========== ==============================================
Step                              Wall time   Verdict
================================= =========== ==============================================
``make signoff``                  82 min      both levels from the RTL to GDS, the guard on
                                              the base, the ECO, the three sign-off runs and
                                              every own check with its twin pass
``make handoff``                  9 s         views of the partition and of the ECO'd top,
                                              the spare inventories and the cell map in
                                              build/handoff
================================= =========== ==============================================

The sign-off runs ended::

    SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ers_top_eco: 32 passed; not applicable: rebuilt, faults

All three include the ``record`` check against runs/signoff.csv, and the
ECO's run its ``[frozen]`` check. Before the ECO the guard read::

    eco: the base layouts in build/pnr match eco/base.sha256

The routed DEFs of the partition, the base top and the ECO'd top are byte for
byte those of the working build on which the figures were recorded:

=============== ==================================================================
Layout          sha256 of final.def
=============== ==================================================================
``tile_sorter`` ``19f6a0dbfe255281d17bccd62bbfdb604b87d73090ae2fd90e3d9030c6d03730``
``ers_top``     ``6c2921e9b1bf03e6ecb4bc9bb6cb4ff858a317f753f2274a50486f25be8dfd99``
ECO'd top       ``13cea14abf431fd4ff39e958a8a7bb5900348f86459c0e4d7f92ec3f3762431d``
=============== ==================================================================

The own checks in that run, on the partition and the ECO'd top:

============================== ==========================================================
Check                          Result
============================== ==========================================================
compare-reference              11 runs, 7,211 words and 8 latency lines identical
xcheck, scan-check             pass; twins fail as they must
flat-timing, flat-clock        pass on the release layout and on the base; twins fail
em-check, supply-pins          pass; twins fail (22.7 times the limit; 174.9 mV)
antenna-strict                 no violation in 31 rules; twin 9 violations
cell-map                       matches the wrappers; twin fails on the missing mux
eco-guard-bad                  the guard stopped on the changed base
eco-checks-bad                 ``u_merge_gate merge_valid read while stale``
spare-inventory-bad            fails on the unplaced spare
============================== ==========================================================

The release bars were run on the working build, on the partition and on the
ECO'd top (``signoff run --release``), and both passed::

    SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ers_top_eco: 32 passed; not applicable: rebuilt, faults

As at release 1.1, the release counts the partition's own testbench for
neither mutants nor coverage, so tile mutant 17 survives there too: 26 of 30
partition mutants are caught (86.7%, against the bar of 85%). The ECO'd top's
mutants from the patched RTL were caught at 96.7%, 85% in control logic, with
survivors 11, 93, 95 and 98. The release leaves out the kit's extra DRC rules
(over 10,000 cells) and checks no density.

Figures against runs/signoff.csv, from the clean clone's reports:

=============== ================== ============= ============= ============= =========
Level           Figure             Recorded      Clean clone   Difference    Allowed
=============== ================== ============= ============= ============= =========
``tile_sorter`` setup slack        +0.824 ns     +0.824 ns     0             2%
``tile_sorter`` hold slack         +0.084 ns     +0.084 ns     0             2%
``tile_sorter`` power              11.62 mW      11.62 mW      0             2%
``ers_top``     setup slack        +0.651 ns     +0.651 ns     0             2%
``ers_top``     power              61.10 mW      61.10 mW      0             2%
``ers_top_eco`` setup slack        +0.653 ns     +0.653 ns     0             2%
``ers_top_eco`` power              59.62 mW      59.62 mW      0             2%
=============== ================== ============= ============= ============= =========

CI (``.ci/run``) on a clean clone of commit ``73c9d4c``, with an empty
``HOME``, passed its 11 steps in 19 minutes, the testbench of the ECO's
patched RTL (``bench-eco``, 51 s) among them.
