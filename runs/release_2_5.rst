Releases 2.5 and 3.2
====================

Both parts were laid out anew from the RTL with the frame's tail and the
derivative's constant ``EVENT_FLAGS`` (record frame_tail), the RTL of commit
``7935046``, and signed off from a clone of the repository in a build folder
of its own. The clone built the layouts at commit ``7935046`` and was
brought forward to ``2e53d41`` before the first sign-off runs, to
``1b41383`` before the runs of the base that count, to ``4f87be3`` before
those of the derivative, and to ``4361c15`` and ``29163e9`` while they ran.
The commits between changed documents, test cases and port tests, the
derivative's partition bench list (``discard_tag`` in place of
``power_up``), a checker fault's context, the pending rows and the hand-off's
release name, and no layout input.

======================================== =========== ==============================================
Run                                      Time        Result
======================================== =========== ==============================================
layouts of both parts, four levels       about 6     every level routed, no DRC error in the router
                                         min         
``make signoff``, first start            stopped     ``SIGNOFF PASS tile_sorter``; stopped in the
                                                     top's run when the mutant draw of the
                                                     release run failed (Mutants)
``signoff run --release``, partition,    29 min      ``SIGNOFF FAIL tile_sorter``: mutants 25 of
first                                                30 (83.3%, at least 85)
``make signoff``, ``--record``           169 min     ``SIGNOFF PASS tile_sorter`` (29 passed),
                                                     ``SIGNOFF PASS ers_top`` (30), ``SIGNOFF
                                                     PASS tile_sorter_115mhz`` (29), the top's
                                                     timing, power and IR drop at 8.70 ns, and
                                                     every own check with its twin
``make signoff-hd``, first start         stopped     ``SIGNOFF PASS tile_sorter_hd``, with
                                                     mutants 18 and 19 surviving the design's
                                                     own bench (83.3%)
``make signoff-hd``, ``--record``        166 min     39 of 39 steps passed, among them
                                                     ``SIGNOFF PASS tile_sorter_hd`` (29) and
                                                     ``SIGNOFF PASS ers_top_hd`` (30)
``signoff run --release``, partition     34 min      ``SIGNOFF PASS tile_sorter``, 30 passed
``signoff run --release``, top           38 min      ``SIGNOFF PASS ers_top``, 31 passed
``--release``, derivative's partition    38 min      ``SIGNOFF PASS tile_sorter_hd``, 30 passed
``--release``, derivative's top          42 min      ``SIGNOFF PASS ers_top_hd``, 31 passed
``make clock-offsets``, both parts       1 min       0.242 and 0.262 ns base, 0.269 and 0.216 ns
                                                     derivative; links covered at 9.99 ns
``make handoff`` (base)                  about 5 min the base's hand-off, manifest naming release
                                                     2.5
CI (``.ci/run``) on a clone of           33.0 min    26 passed, the utilization open from
``4361c15``                                          signoff/pending
CI on a clone of ``0d6b07f``              30.1 min    26 passed, with nothing else running
======================================== =========== ==============================================

``make signoff`` ran at ``THREADS=8`` and ``make signoff-hd`` at
``THREADS=4``, both with ``SIGNOFF_FLAGS=--record``, side by side with the
runs with the release bars, each at ``-j 4``. A first CI run on a clone of
``403a20f`` failed ``rtl-checks-bad``: the checker fault
``flags_clear_both_cycles`` no longer applied to the event flags' registers,
which now sit in their generate branch; its context was renewed (commit
``4361c15``), and the run was stopped to free the machine.

Timing of the writer
--------------------

The partition's worst setup path in the layout's own timing runs from the
held record's slot through the row table's entry multiplexer, the page test
and the stall to the early close and the closed-row queue's clock gates
(+0.328 ns in the router's timer, +0.455 ns in the sign-off run), as in
release 2.4 (+0.373 and +0.483 ns). The tail's slot test lies beside that
path, not on it.

Results
-------

Base, release 2.5, at 8.00 ns, with the same layouts at 8.70 ns:

================================ ====================== ======================
Figure                           8.00 ns                8.70 ns
================================ ====================== ======================
setup, partition and top         +0.455, +0.491 ns      +1.155, +1.191 ns
hold, partition and top          +0.082, +0.114 ns      +0.082, +0.114 ns
flat timing, setup and hold      +0.453, +0.076 ns      +1.153, +0.076 ns
flat insertion delay and skew    3.493, 0.322 ns        same layout
power, partition and chip        12.548, 64.040 mW      12.231, 62.416 mW
static IR drop, partition, top   0.041%, 0.340%         0.038%, 0.316%
supply-pin bound, VDD and VSS    2.07%, 2.46%           1.94%, 2.31%
electromigration, worst          0.276 of the limit     0.257 of the limit
synthesized cells                17,192 and 12,332      same netlists
placed cells                     22,786 and 17,070              same layouts
coverage, lines and branches     99.6%, 99.6% partition partition as at 8.00
                                 99.8%, 99.8% top
mutants, all and control         90%, 95% partition;    partition as at 8.00
                                 100%, 95% top
scan chains                      624 and 625 top, 1,279 same netlists
                                 and 1,280 per
                                 partition chain
streams, sky130 against IHP      13 runs, 8,013 words              13 runs, 8,005 words
================================ ====================== ======================

Derivative, release 3.2, at 8.70 ns:

================================ ==============================================
Figure                           Result
================================ ==============================================
setup, partition and top         +0.654, +0.491 ns
hold, partition and top          +0.099, +0.106 ns
flat timing, setup and hold      +0.386, +0.055 ns
flat insertion delay and skew    3.735, 0.352 ns
power, partition and chip        12.662, 64.179 mW
static IR drop, partition, top   0.037%, 0.335%
supply-pin bound, VDD and VSS    1.91%, 2.16%
electromigration, worst          0.273 of the limit
synthesized cells                21,065 and 12,525
placed cells                     27,619 and 17,534
coverage                         99.6%, 99.6% partition; 98.3%, 97.7% top
mutants, all and control         90%, 95% partition; 100%, 95% top
scan chains                      622, 623, 623, 623 top; 1,657 per partition
                                 chain
streams, sky130 against IHP      13 runs, 10,412 words and 8 latency lines
================================ ==============================================

The derivative's flat hold slack, +0.055 ns in the capture mode at the fast
corner, is 5 ps above the release margin of 0.05 ns; release 3.1 had +0.088
ns. The partition's coverage leaves one branch of the writer unreached by
the design's runs at both parts: a record with a newer tag when no row of
its frame is left to close, which now needs watermarks that close the whole
frame before the tag changes, since an end-of-frame marker or a newer tag
with rows left begins a tail instead. The derivative's top leaves the read of
``EVENT_FLAGS`` unreached as before.

Mutants
-------

The release run of the partition drew its mutants anew from the new RTL and
counts only the design's own runs. Two mutants of the tail survived them on
the first draw (record frame_tail, Mutants of the tail): 18, a lower
watermark lowering ``next_bound``, and 19, a record with a newer tag
advancing the frame in a tail. ``discard_tag`` gained a phase of frame
tails, which catches 18, and both parts' partitions run it in their design
lists. The second draw numbers the mutants alike and reports, with the known
survivors ``s2_word``, ``rd_pending`` and ``row_data_valid``::

    survivor 19 (all): rtl/bucket_writer.v:243: the value after 'end else if (tail) begin' inverted, in the logic of u_writer.advance_frame
    survivor 101 (control): rtl/bucket_writer.v:228: 'rows_left & under_watermark' stuck at 0, in the logic of u_writer.watermark_close

The port test ``tail_newer_tag`` catches mutant 19 and ``watermark_latency``
mutant 101, as in release 2.4; the sign-off does not run the port tests. The
partition's release runs caught 26 of 30 (86.7%) at both parts. The
derivative's top, at a release, also leaves mutant 93, ``raise_next_bound``
inverted in tile 3, which its extra bench ``discard_tag`` catches in the run
without the release bars; its control mutants stand at 90% at the release,
above the bar of 70%.

Not run
-------

The sign-off's mutant check with the port tests, which its run list does not
hold. The base's hand-off was made once, with a manifest naming release 2.5
and commit ``29163e9`` with uncommitted changes (the renewed figures,
committed afterwards); a second hand-off to compare manifests was not made.
The derivative's hand-off and its manifest's twin ran in ``make signoff-hd``.
