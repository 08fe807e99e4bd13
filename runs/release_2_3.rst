Release 2.3
===========

Release 2.3 is release 2.2 with ``EVENT_FLAGS`` made in the metal layers of
its top (record event_flags_eco), beside the derivative's release 3.0.
Commit ``c61e6d4`` was cloned into a new folder with ``build`` linked to an
empty folder and HOME empty. In it, ``make signoff`` (the base, its guard,
the change and every own check, ``THREADS=8``) and ``make signoff-hd`` (the
derivative, ``THREADS=6``) ran side by side on a machine of 15 cores. The
runs with the release bars (``--release``) of both base levels and of the
changed top followed, then ``make handoff``, and ``make handoff`` again after
the partition's and the changed top's GDS files were deleted, so that they
were streamed anew. The layout stages ran at their fixed count of 8 threads.
CI ran on a second clean clone of the same commit (section CI).

=================================== =========== ==============================================
Step                                Wall time   Verdict
=================================== =========== ==============================================
``make signoff`` (base and change)  109.0 min   both levels from the RTL to GDS with the guard,
                                                the base's sign-off runs at both grades, the
                                                change's layout stage and its sign-off runs at
                                                both grades, every own check of the base and
                                                the 43 steps of ``make eco-checks``
``make signoff-hd`` (derivative)    63.3 min    35 passed, 0 failed: both sign-off runs, every
                                                own check with its twin, the guard against
                                                release 3.0's bytes and the hand-off
``signoff run --release``,          14.1 min    ``SIGNOFF PASS tile_sorter``, 31 passed
partition (``-j 3``)
``signoff run --release``, top      23.2 min    ``SIGNOFF PASS ers_top``, 32 passed
(``-j 3``)
``signoff run --release``, changed  16.1 min    ``SIGNOFF PASS ers_top_eco``, 33 passed, with
top (``-j 6``)                                  the frozen check, its goals and the faults
``make handoff``                    10 s        the changed top's views, release 2.2's LEF and
                                                partition, manifest naming release 2.3
``make handoff``, GDS streamed      10 s        the partition's and the changed top's GDS
again                                           streamed again; the same manifest, byte for
                                                byte (sha256 ``43b4edd6``)
=================================== =========== ==============================================

``make signoff-hd`` was started 25 minutes after ``make signoff``, because
its first start ran before the clone existed and did nothing; the two then
ran side by side. The runs with the release bars ran while ``make
signoff`` and CI finished, at the thread counts given.

The sign-off runs in ``make signoff`` ended::

    SIGNOFF PASS tile_sorter: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ers_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tile_sorter_115mhz: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PARTIAL ers_top_115mhz (not signed off): 10 passed; not run: ...
    SIGNOFF PASS ers_top_eco: 33 passed; not applicable: rebuilt
    SIGNOFF PARTIAL ers_top_eco_115mhz (not signed off): 10 passed; not run: ...
    eco-checks: 43 passed, 0 failed

The guard found both base levels' DEFs and GDS files equal to
eco/base.sha256, and ``make PART=_hd eco-guard`` the derivative's equal to
eco/base_hd.sha256. ``ers_top_eco``'s record check passed: every figure that
runs/signoff.csv holds for it equals the clone's. The layout stage gave the
working build's changed top byte for byte. The figures of the changed top
are those of record event_flags_eco, whose own-check figures come from this
run:

=================================== ============================== ==============================
Figure                              125 MHz, 8.00 ns               115 MHz, 8.70 ns
=================================== ============================== ==============================
setup, hold (sign-off, changed top) +0.582 ns, +0.108 ns           +1.282 ns, +0.108 ns
flat timing                         +0.475 ns, +0.101 ns           +1.175 ns, +0.101 ns
power, chip                         62.14 mW                       60.17 mW
IR drop, supply-pin bound (VSS)     0.338%, 1.97%                  0.313%, 1.92%
EM, worst                           0.222 of the limit             0.206 of the limit
clock means, ``core_clk``           3.191 ns slow, 1.364 ns fast   same layout
clock means, ``axi_clk``            3.022 ns slow, 1.258 ns fast   same layout
insertion delay, skew               3.452 ns, 0.331 ns             same layout
reference comparison                12 runs, 7,431 words, 8        12 runs, 7,425 words, 8
                                    latency lines identical        latency lines identical
=================================== ============================== ==============================

The base's figures equal release 2.2's (record release_2_2), and the
derivative's release 3.0's.

CI
--

``.ci/run`` on a second clean clone of ``c61e6d4``, with HOME empty, ran
while the changed top's release run finished: 24 steps passed, 0 failed, in
22.3 minutes. The new steps hold the base's placed partition to the driver
distance (0 of 63 output ports farther than 50 um) and to release 2.1's pins
(0 of 124 differ), each with its twin, in a few seconds each, and
``bench-eco`` runs the event flags' test, the locked tests on the patched
RTL and the 26 mutants of the new logic in 115 s beside the sign-off's bench
steps, which set the wall time (``bench-top-hd`` 1,031 s).

Mutant 93
---------

Release 2.2's record said that the top's mutant 93 (the drain's
``row_valid`` stuck at 1 in ``row_valid & row_ack`` in ``u_tile3``) was
caught in that release's clone and survived in the working build. The two
runs' reports (report.json, mutants/mutants.csv and the mutant's proof logs)
were read for this release, and neither run caught it: the clone's
``mutants.csv`` gives ``93,control,set aside`` and the working build's
``93,control,survived``. All twelve bench runs passed with the mutant on in
both, with the same seeds, and every input checksum of the two reports is
the same but the partition's report.

A survivor is replaced ("set aside") when a model check shows that its
difference never reaches an output. The sign-off runs that check under a
processor-time limit of 78 s and gives up after two undecided tries. In the
clone the first try proved it (``Property proved. Time = 57.12 sec``, 71 s
of wall time). In the working build, whose machine was running another
sign-off run and the own checks at the time, both tries were stopped at the
limit, so the mutant stayed a survivor. The proof's trace is the same frame
for frame in both runs, at 15 to 17% more processor time in the working
build (mutant 95's fifth frame at 23.81 against 27.81 s). A run of the
mutants group alone on a quiet machine (``--only mutants -j 4``, 587 s) set
it aside again with the same trace. Its verdict therefore depends on the
machine's load, and the control mutants read 90% or 85% accordingly.
Nothing was changed for it; as doc/verification.rst (Mutants) shows, the
merge never raises ``row_ack`` without ``row_valid``, so no test can reach
the difference.

Not done
--------

* The ``axi_clk`` mean arrival is 0.013 ns later than release 2.2's at the
  slow corner, beyond the 0.01 ns held for the change, and is listed for the
  chip with its effect on the AXI4-Lite budgets (integration notes, Release
  2.3).
* No ``s_axi_aclk`` leaf arrives later than a ``core_clk`` leaf at the fast
  corner, so E2's choice of leaves is the least difference.
* 37 pins of the new nets have slews above the flow's 0.75 ns repair target,
  up to 1.66 ns, within the library's limit.
* The exact core cycle of a clear is checked on RTL by the bound check only.
* The reference model was not patched: it holds no register model, and the
  flags follow from the per-tile counts that the model already gives and
  that the test reads through the counters.
* The changed top's sign-off runs ``+test=event_flags`` in place of
  ``+test=power_up``; ``power_up`` runs in ``make eco-sim`` and in the
  reference comparison.
* The items of record release_2_2 (Not done) stay open, but for mutant 93,
  whose cause is now known.
