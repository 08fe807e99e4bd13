Release 2.2
===========

Release 2.2 is the base with the placement rules of record
base_power_recovery, a drop-in for a chip that holds release 2.1, beside the
derivative's release 3.0. Commit ``7aee87f`` was cloned into a new folder
with ``build`` linked to an empty folder and HOME empty. In it, ``make
signoff`` (the base, ``THREADS=8``) and ``make signoff-hd`` (the derivative,
``THREADS=6``) ran side by side on a machine of 15 cores. The base's runs
with the release bars (``--release``, ``-j 6`` each) followed, then ``make
handoff``, and ``make handoff`` again after both base GDS files were
deleted, so that they were streamed anew. The layout stages ran at their
fixed count of 8 threads. CI ran on a second clean clone of the same commit
while the own checks ran (section CI).

=================================== =========== ==============================================
Step                                Wall time   Verdict
=================================== =========== ==============================================
``make signoff`` (base)             63.2 min    both levels from the RTL to GDS, the sign-off
                                                runs at 8.00 ns and at 8.70 ns, every own check
                                                with its twin, and the guard pass
``make signoff-hd`` (derivative)    60.6 min    35 passed, 0 failed: both sign-off runs, every
                                                own check with its twin, the guard against
                                                release 3.0's bytes and the hand-off
``signoff run --release``,          11.1 min    ``SIGNOFF PASS tile_sorter``, 31 passed
partition
``signoff run --release``, top      15.4 min    ``SIGNOFF PASS ers_top``, 32 passed
``make handoff``                    7 s         views, DEFs, spare inventories, cell map and
                                                manifest in build/handoff
``make handoff``, GDS streamed      8 s         both GDS files streamed again; the same
again                                           manifest, byte for byte
=================================== =========== ==============================================

The base's sign-off runs in ``make signoff`` ended::

    SIGNOFF PASS tile_sorter: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ers_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tile_sorter_115mhz: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PARTIAL ers_top_115mhz (not signed off): 10 passed; not run: ...

They include ``goals``, ``faults`` (2 of 2 at each level, and in the
partition's run at 8.70 ns) and ``record`` against runs/signoff.csv. The
top's run at 8.70 ns is its timing, power and IR drop, and every check of it
passed. The runs with the release bars, on the same layouts:

::

    SIGNOFF PASS tile_sorter: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ers_top: 32 passed; not applicable: frozen, rebuilt

Every figure of the four reports equals the working build's of record
base_power_recovery but one: the top's control mutants came out at 90% (18
of 20), where the working build's run gave 85%. Mutant 93 (the drain's
``row_valid`` stuck at 1 in ``row_valid & row_ack`` in ``u_tile3``) was
caught in the clone and survived in the working build, on the same inputs;
the cause of the difference was not found. The flat timing, clock, EM and
supply reports and the reference comparisons of the clone equal the working
build's byte for byte.

The base's guard read::

    eco: the base layouts in build/pnr match eco/base.sha256

so the DEFs and GDS files are those of eco/base.sha256 as recorded in
record base_power_recovery. The derivative's guard read the same against
eco/base_hd.sha256, and its hand-off manifest lists the same files, sizes
and checksums as release 3.0's; only its commit and the sign-off verdict
lines (the clone's runs include ``record``) differ.

The manifest of the base's hand-off begins::

    commit 7aee87fd3d23c6b5e3c6b6cc5f93d6887a7ca621
    release 2.2
    grade 125mhz designs/ers_top.json: core_clk 8.00 ns s_axi_aclk 16.00 ns ...
    grade 115mhz designs/ers_top_115mhz.json: core_clk 8.70 ns s_axi_aclk 17.40 ns ...

and both hand-offs gave the same manifest (sha256 ``d0800362...``).

CI
--

``.ci/run`` on a second clean clone of ``7aee87f`` with an empty HOME
passed its 21 steps in 21.7 minutes, while the release clone's own checks
and runs with the release bars shared the machine.

Open
----

The items of record base_power_recovery (Not done) stay open: the
partition's power at 8.00 ns, the ``axi_clk`` mean's shift of 0.057 ns, the
two top gates that the tree builder still moves. The difference in mutant 93
between two runs of the same inputs is new.

Correction, from the reports of both runs read for release 2.3: mutant 93
was not caught in the clone. The clone's run set it aside, because its model
check finished within the 78 s processor-time limit, and the working build's
run, on a machine loaded with other runs, ran out of that time twice and kept
it as a survivor. The cause is recorded in record release_2_3 (Mutant 93).

