Release 2.1
===========

Release 2.1 is the layout of release 2.0 with the repeatable hand-off of
record reproducible_handoff, made again from a clean clone. Commit
``8b1a4d6`` was cloned into a new folder beside the project with ``build``
linked to an empty folder. ``make signoff`` was run there with
``THREADS=11`` on a machine of 15 cores, then ``make handoff``, then, with
both levels' GDS files deleted, ``make handoff`` again, and last ``make
handoff-manifest-bad``. The layout stages ran at their fixed count of 8
threads.

=============================== =========== ==============================================
Step                            Wall time   Verdict
=============================== =========== ==============================================
``make signoff``                74.6 min    both levels from the RTL to GDS, the sign-off
                                            runs of both levels at 8.00 ns and at 8.70 ns,
                                            and every own check with its twin pass
``make handoff``                9 s         views, DEFs, spare inventories, cell map and
                                            manifest in build/handoff
``make handoff``, GDS streamed  10 s        both GDS files streamed again; the same
again                                       manifest, byte for byte
``make handoff-manifest-bad``   not timed   the manifest stops on the changed GDS
=============================== =========== ==============================================

The sign-off runs ended::

    SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tile_sorter_115mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL ers_top_115mhz (not signed off): 10 passed; not run: ...

The three whole runs include the ``record`` check against runs/signoff.csv.
The top's run at 8.70 ns is its timing, power and IR drop
(``--only timing,power,ir``), which is why it ends partial; every check of
it passed. The guard read::

    eco: the base layouts in build/pnr match eco/base.sha256

so the routed DEFs and the GDS files are byte for byte those of the base:

=============== ====== ==================================================================
Level           File   sha256
=============== ====== ==================================================================
``tile_sorter`` DEF    ``56a72a170497706cea91f26053240ba661d15203113ac8974b4c75d78abe028c``
``tile_sorter`` GDS    ``5bf0c5deb1622c82ce28df5c564b3c11d8b9e48ca85110784c8e95f8fdae5b9e``
``ers_top``     DEF    ``0fc95ddfe371da039e29aab8cc73f9be4949dac127bf12f134766fabcff4325f``
``ers_top``     GDS    ``9e4f33f82a426e8798168f4febc4e0ab5aa4d061cd7eda2813cd54eeac3a815c``
=============== ====== ==================================================================

Both manifests had sha256 ``0354cb32`` and began::

    commit 8b1a4d6bf7d5a4382806a7b2611974fdd3ff5915
    grade 125mhz designs/ers_top.json: core_clk 8.00 ns s_axi_aclk 16.00 ns link0_clk 10.00 ns ...
    grade 115mhz designs/ers_top_115mhz.json: core_clk 8.70 ns s_axi_aclk 17.40 ns link0_clk 10.00 ns ...
    signoff tile_sorter: SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff ers_top: SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff tile_sorter_115mhz: SIGNOFF PASS tile_sorter_115mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff ers_top_115mhz: SIGNOFF PARTIAL ers_top_115mhz (not signed off): 10 passed; not run: ...

Its 29 file lines equal those of the working build's manifest, so every
handed-off file, views and parasitics included, is the same in both builds.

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
flat-timing at 8.70 ns         setup +0.836 ns, hold +0.089 ns, with the margins
flat-clock, handoff-clock      insertion 3.550 ns, skew 0.322 ns; fast corner 1.502 and
                               0.095 ns; twin fails on its 0.1 ns limit
em-check at 8.00 and 8.70 ns   worst 0.295 and 0.275 of the limit; twin 22.7 times
supply-pins at 8.00 and        VSS 2.01% and 1.94%, VDD 1.70% and 1.66%; twin 183 mV on
8.70 ns                        the cut strap
antenna-strict                 no violation in 31 rules; twin 18 violations of Ant.b
                               on Metal5 to TopMetal2
cell-map                       matches the wrappers; twin fails on the missing mux
sim-periods                    11 runs and the partition's testbench pass at 8.00 and at
                               8.70 ns
rtl-checks-bad                 both faults caught by the checkers beside the RTL
eco-guard, eco-guard-bad       the base matches; the guard stopped on the changed DEF
                               and on the changed GDS
gds-repeat, gds-repeat-bad     both levels' second streams identical record for record;
                               the time-stamped stream differs in BGNLIB 1, BGNSTR 284
spare-inventory-bad            fails on the unplaced spare
============================== ==========================================================

The release bars were run on the working build (``signoff run --release``),
after the partition's whole run and the top's run on the restreamed
partition GDS, and both passed::

    SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults

The release counts the partition's own testbench for neither mutants nor
coverage, so tile mutant 17 survives there, as in release 2.0: 26 of 30
partition mutants are caught (86.7%, against the bar of 85%). The top's
survivors are 11, 93, 95 and 98, as before. The release leaves out the kit's
extra DRC rules (over 10,000 cells) and checks no density.

Figures against runs/signoff.csv, from the clean clone's reports, which the
``record`` check compared:

====================== ================== ============= ============= =============
Run                    Figure             Recorded      Clean clone   Difference
====================== ================== ============= ============= =============
``tile_sorter``        setup slack        +0.621 ns     +0.621 ns     0
``tile_sorter``        hold slack         +0.097 ns     +0.097 ns     0
``tile_sorter``        power              12.12 mW      12.12 mW      0
``tile_sorter``        cell area          488,992 um2   488,992 um2   0
``ers_top``            setup slack        +0.553 ns     +0.553 ns     0
``ers_top``            hold slack         +0.111 ns     +0.111 ns     0
``ers_top``            power              62.31 mW      62.31 mW      0
``ers_top``            cell area          295,843 um2   295,843 um2   0
``tile_sorter_115mhz`` setup slack        +1.321 ns     +1.321 ns     0
``tile_sorter_115mhz`` hold slack         +0.097 ns     +0.097 ns     0
``tile_sorter_115mhz`` power              11.72 mW      11.72 mW      0
====================== ================== ============= ============= =============

The top's run at 8.70 ns read setup +0.838 ns, hold +0.111 ns, 60.35 mW for
the chip and 0.326% of static IR drop, as in the working build; it has no
rows in runs/signoff.csv.

CI
--

``.ci/run`` on a clean clone of ``f14dbc1``, with an empty home folder and an
empty build folder, passed its 11 steps in 18 min 25 s at ``THREADS=4``,
while the release clone was running its own checks beside it.
