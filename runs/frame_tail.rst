Frame tails
===========

Two faults of the RTL of releases 2.4 and 3.1 (commit ``8eba39d``, unchanged
at ``732ee0e``) were mended in the RTL that both parts share: frames closed
by their end-of-frame markers alone held the input far below the full rate,
and the derivative's RTL answered a read of ``EVENT_FLAGS`` with unknown
data. Each has a test that fails on the RTL before the mend and passes after
it, and the runs below compare the RTL of ``732ee0e`` with that of commit
``7935046``.

Causes and mends
----------------

An end-of-frame marker with rows of its frame left to close stayed in the
writer's input stage until its closes had entered the closed-row queue, one
a cycle, and a close waits while the queue's 16 rows are full. A frame with
no watermark leaves all its rows open until the marker, so the marker held
the input for the drain's time of every row beyond 16: each link got no
credit for 163 to 341 link cycles a frame. A record with a newer tag, which
closes the rest of its frame in the same way, held the input by the same
path. Such a marker or record is now taken at once: ``frame_tag`` advances,
the cycle that takes it closes the row at ``base`` as before, and the old
frame's other rows, the frame's tail, close one a cycle under the old tag
while the next frame's records are filed into window slots that hold no row
of the tail (specification, Bucket writer). Rows closed by a marker keep
their latency: the locked runs at 8.00 and 8.70 ns gave the same latency
lines and stream hashes as on the RTL of ``732ee0e``. The stall counts moved
where the page store fills: in the locked ``pages`` run tiles 0 and 3
counted 1,297 and 1,309 stalls instead of 20 each, because the next frame's
records now wait for pages where they used to wait behind the marker, and
the longest wait for a credit fell from 687 to 30 link cycles (commits
``42591fb`` and ``7935046``).

In the derivative, a generate branch set ``EVENT_FLAGS`` and its clear
signals to constants in an ``always @(*)`` block that reads no signal. Such
a block never runs in simulation, so the read multiplexer returned unknown
bits 2:0 at 0x028, while synthesis tied them to 0. The constants are now
continuous assignments, and the base's registers sit in its own branch
(commit ``42591fb``).

Results
-------

Port tests, ``row_rate`` on the cases of tests/cases/generate_ports.py, run
in the simulator with ``THREADS=2``; rates are records per 1,000 link
cycles, the least of the four links, with the longest run of link cycles
without a credit. The derivative at 8.70 ns gave the base's figures in every
run.

================= ======= =============================== ===============================
Run               Period  RTL of ``732ee0e``              RTL of ``7935046``
================= ======= =============================== ===============================
eof_rate_w1       8.00 ns FAIL, 643.6, wait 163           PASS, 1,000, no wait
eof_rate_w1       8.70 ns FAIL, 623.1, wait 178           PASS, 1,000, no wait
eof_rate_w2       8.00 ns FAIL, 659.8, wait 312           PASS, 1,000, no wait
eof_rate_w2       8.70 ns FAIL, 640.1, wait 341           PASS, 1,000, no wait
eof_rate_rows96   8.00 ns FAIL, 619.7, wait 274           PASS, 1,000, no wait
eof_rate_rows96   8.70 ns FAIL, 598.9, wait 300           PASS, 1,000, no wait
watermark_random  8.00 ns FAIL, 974.6, wait 44            PASS, 1,000, no wait
watermark_random  8.70 ns FAIL, 969.7, wait 50            PASS, 1,000, no wait
eof_rate_rows128  8.00 ns FAIL, 688.4, wait 269           FAIL, 688.8, wait 269
eof_rate_rows128  8.70 ns FAIL, 660.6, wait 301           FAIL, 660.8, wait 301
================= ======= =============================== ===============================

``eof_rate_rows128`` has frames of 128 rows, longer than the window, with no
watermark. Every record above the window holds the input while it closes a
row, and in a tail of such a frame the next frame's rows 0 to 31 share
their slots with rows of the tail and wait for its end, so the tail does not
help there. The specification now states this as the fourth condition of
the full rate (Throughput), and the run is a listed miss outside ``make
bench-ports`` (verification manual, Port tests). Frames of 128 and 200 rows
with a watermark about every 20 records ran at 1,000 in scratch runs of the
same test on the mended RTL; no kept test holds them.

The four-state check's RTL runs (``make xcheck``, RTL log only) read
``EVENT_FLAGS`` at the end of the window. The derivative's RTL of
``732ee0e`` failed with ``0000000X`` and SLVERR in 3,649 samples; that of
``7935046`` read ``00000000`` with SLVERR and passed, and the base read
``00000000`` with OKAY on both. The netlist runs on the layouts of releases
2.5 and 3.2 read the same, in 3,243 samples each (record release_2_5).

The derivative's synthesized top netlist of the mended RTL (the synthesis of
``ers_top_hd``, in which each partition is a block) is byte for byte the
netlist of release 3.1, so the mend leaves its layout's function as it was.
The derivative's sky130 reference netlist is synthesized flat and holds the
writer, so it differs and was not compared.

The locked runs (``make sim`` at 8.00 and 8.70 ns, ``make PART=_hd sim``),
every port test of both parts and the partition's testbench pass on the
mended RTL.

Mutants of the tail
-------------------

The first run of the partition with the release bars, on the new layout
from a clone at commit ``2e53d41``, failed only its mutant check: 25 of 30
caught (83.3%, at least 85% needed). Besides the base's known survivors
(``s2_word`` never reset, ``rd_pending`` stuck at 1, ``row_data_valid``
stuck at 1), two mutants of the tail survived every run of the design's
bench list:

* mutant 18, bit 10 of the row inverted in the watermark's compare with
  ``next_bound``, so that a lower watermark in a tail lowers the new frame's
  bound;
* mutant 19, a record with a newer tag that meets a tail advancing the frame
  instead of waiting.

The derivative's partition run counted the same two, 83.3% by the design's
own bench. None of the design's runs sent two watermarks, or a marker or a
newer tag, while a tail closed. The case ``discard_tag`` now ends with a
phase of frame tails on every tile (verification manual, Tests): an
end-of-frame marker that waits behind the tail before it, and watermarks 3
then 1 within a tail. Mutant 18, made by hand in a copy of the writer, fails
its run at 8.00 ns on the stream, and so does a mutant of the marker's
branch that no draw held (an end-of-frame marker advancing the frame in a
tail, which also trips the watchdog). The derivative's partition runs the
case in its design list in place of ``power_up``, which moves to an extra
bench, as the base's top did for ``event_flags``.

Mutant 19 survives the new phase too: with a queue that has room it only
leaves the skipped frame's empty rows unqueued, and the merge skips them
alike, so the stream is the same. It shows when the tail's closes wait for
the queue. The port test ``tail_newer_tag`` makes that case, a record two
frames ahead behind the last rows of a 64-row tail, and fails with the
mutant made by hand, while the RTL passes it at both periods and on the
derivative. The sign-off does not run the port tests, so its draws still
list mutant 19 (record release_2_5).
