Tail table
==========

Releases 2.5 and 3.2 still held the input at the end of most frames closed
by their end-of-frame markers alone: a next frame that starts at a high row,
and every frame longer than the window. The RTL that both parts share was
changed so that the next frame's first window has row entries of its own
while the old frame's tail closes, and so that a record one row above the
window no longer costs a cycle. The runs below compare the RTL of releases
2.5 and 3.2 (commit ``79e50e2``, that of ``7935046``) with the RTL of
commit ``3933fc1``.

Causes and mends
----------------

During a frame's tail a record of the next frame was filed only while no row
of the tail shared its slot: its row below ``ROW_WINDOW``, below ``base``,
and more than a window above the old frame's last row. In a frame sent from
its last row down, the next frame's first record (row 63 of 64) shares its
slot with the old frame's row 63, which the tail closes last. In a frame
longer than the window the old frame's rows hold every slot at the marker.
The tail's closes run one a cycle only until the 16-row closed-row queue is
full and then at the drain's pace, so the input waited for the drain's time
of all but 16 of the rows left open, 160 to 575 link cycles a frame. In a
frame longer than the window each record above it also held the input for
the cycle of its close, which cost 22 link cycles in six 128-row frames at
8.70 ns once the tails no longer did.

Two designs of the next frame's entries were synthesized for the partition:

=============================================== ============ =========== =============
RTL                                             Cells        Placement   Worst setup,
                                                (synthesis)  utilization placed, 8.00
                                                                         ns
=============================================== ============ =========== =============
release 2.5 (``79e50e2``)                       17,196       60.8%       -0.56 ns
second set of 96 entries, either set filed or   22,666       71.9%       -1.29 ns
closed (``980b28f``)
tail table copied at the tail's start           20,562       70.0%       -0.12 ns
(``f94b4f3``)
=============================================== ============ =========== =============

With two sets, the held record's read and the read at ``base`` each covered
192 entries, and the worst placed path ran from ``base_slot`` through the
wider multiplexer and the drain's page test into the free list. The tail
table needs neither: the cycle that begins a tail copies the row table's 96
entries into it behind one clock gate and empties the row table, the tail's
closes read it at ``base``, and the next frame's records are filed into the
row table as before (commit ``f94b4f3``). A record one row above the window
closes the row at ``base`` and takes over its entry, on a new page with no
link from the closed row's pages, in the same cycle (commit ``980b28f``). If
no page is free the row is closed and the record waits in the window; that
cycle counts as a stall and makes no early close (commit ``5b8e6e3``).

The locked ``stream`` test failed on the RTL of ``f94b4f3`` from word 53 of
its first segment. Its 110-row frames end with ``base`` below row 14, so the
tail holds more than 96 rows, and rows 96 to 109 share their entries with
rows 0 to 13. With two sets the closes of rows 0 to 13 had cleared those
entries; the copied tail table kept the closed rows' pages, and the tail
queued them a second time under rows 96 to 109. No such row can hold a
record, since none is filed above the window, so the tail now closes every
row from ``base + ROW_WINDOW`` at its start without pages (``tail_end_row``,
commit ``3933fc1``). A scratch monitor of the queue's pushes then gave the
same rows, tags and entries as the two-set RTL in the stream test, row for
row, and the test passed.

Results
-------

Port tests, ``row_rate`` on the cases of tests/cases/generate_ports.py;
rates are records per 1,000 link cycles, the least of the four links. The
derivative at 8.70 ns gave the base's figures in every run. The runs on the
new RTL are those of ``make bench-ports-periods`` and ``make PART=_hd
bench-ports`` at commit ``3933fc1`` and after.

========================== ======= ================ ================
Run                        Period  ``79e50e2``      ``3933fc1``
========================== ======= ================ ================
eof_rate_rows128           8.00 ns FAIL, 688.8      PASS, 1,000
eof_rate_rows128           8.70 ns FAIL, 660.8      PASS, 1,000
eof_rate_rows152           8.00 ns FAIL, 724.9      PASS, 1,000
eof_rate_rows152           8.70 ns FAIL, 692.2      PASS, 1,000
eof_rate_rows104_w2        8.00 ns FAIL, 651.6      PASS, 1,000
eof_rate_rows104_w2        8.70 ns FAIL, 631.8      PASS, 1,000
eof_rate_rows192_w2        8.00 ns FAIL, 777.7      PASS, 1,000
eof_rate_rows192_w2        8.70 ns FAIL, 762.1      PASS, 1,000
eof_rate_descending        8.00 ns FAIL, 644.8      PASS, 1,000
eof_rate_descending        8.70 ns FAIL, 624.2      PASS, 1,000
eof_rate_descending_w2     8.00 ns FAIL, 660.5      PASS, 1,000
eof_rate_descending_w2     8.70 ns FAIL, 640.8      PASS, 1,000
eof_rate_descending_rows96 8.00 ns FAIL, 620.7      PASS, 1,000
eof_rate_descending_rows96 8.70 ns FAIL, 599.7      PASS, 1,000
========================== ======= ================ ================

Every other port run passes on both RTLs, and every rate run of the new RTL
takes 1,000 per 1,000 on every link. The locked runs of the design's bench
lists pass on both parts (``signoff run --only lock,design,bench,coverage,
mutants`` at commit ``3933fc1``, outside the release clone).

What still waits
----------------

The tail's closes follow the drain, and a next frame's record above its
first window, its end-of-frame marker and a record with a still newer tag
wait for the tail's end, because their closes queue behind the tail's. The
listed miss ``eof_rate_empty_window`` (192-row frames whose rows 0 to 95 are
empty) runs at 611.8 to 614.6 per 1,000 at 8.70 ns on both parts and 632.2 to
634.9 at 8.00 ns on the RTL of ``980b28f`` and again on that of ``3933fc1``,
with waits of up to 575 link cycles for a credit. The design review's scratch runs
(design review, Tail table) found three more kinds of traffic within the
three rate conditions that run below the rate: frames of many rows with few
records (every row costs about two core cycles in the drain and the merge),
a short frame after a full one without watermarks, and a record that jumps
a window of full rows. None of these was mended, and the specification's
Throughput section names them.

Cost
----

The tail table adds 1,728 registers to the base's writer and 1,920 to the
derivative's. Synthesis of the release gave 20,759 cells in the base's
partition (17,196 in release 2.5) and 24,845 in the derivative's (21,065),
and the start utilization from the synthesized netlists rose to 59.9% and
59.4% of the frozen outlines, against the 52% planned (pending rows).
