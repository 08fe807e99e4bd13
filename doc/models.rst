Protocol models
===============

Two Murphi models check the protocols of the tile sorter and the merge
before their RTL is written. ``model/murphi/link_window.m`` models the
messages between the tile link, the ingress FIFO, the bucket writer's row
window, the row reports and the row merge. ``model/murphi/writer_drain.m``
models the bucket writer and the drain cycle by cycle, with the row table,
the page free list and the closed-row queue. Both are checked with Rumur
(Debian package ``rumur``, version 2025.02.02). The generated C is compiled
with ``cc -O2 -mcx16`` and run on 4 threads.

``make model`` runs the three checks below and fails on an error, on a time
limit of 300 s per check, or when ``rumur`` is not installed. It installs
nothing. ``make model-faults`` plants one fault at a time and passes only if
every fault is caught. Neither target runs in CI. Outputs are written to
``build/model``.

Link and window model
---------------------

Each tile has a sender, the two sides of the ingress FIFO with their pointer
synchronizers, the link reset handshake of the specification (Ingress FIFO),
a writer and a one-entry queue of row reports. The sender holds credits and
sends records, watermarks and end-of-frame markers of any row in any order,
so late records, markers-only frames and rows without records all occur.
After its link reset it continues at its tag or skips up to two tags. The
writer follows the OPEN and DISCARD tables of the specification (Bucket
writer), one row closed per step. The merge follows the specification (Row
merge). Core resets and link resets start and end at any point, alone or
together.

A record is a message. A record reaching a write side in reset, a FIFO entry
read that holds no record, a credit beyond the FIFO depth, and a pop while
the read side or the core is in reset are errors.

=================================== =============================================================
Check                               Condition
=================================== =============================================================
credits within the FIFO depth       credits held, credits owed and entries seen by the write side
                                    never exceed the depth
no credit held through a link reset the sender holds and is owed no credit while its link reset
                                    is asserted
FIFO holds at most its depth        outside a read-side reset
row order                           each tile reports every row of every frame exactly once and
                                    in order; the first report after a core reset is row 0, and
                                    after a power-up row 0 of tag 0
writer ahead of its sender          no record reaches the writer with a tag older than its frame
merge pairing                       the merge never takes a tile as empty for a row
progress                            once every sender has ended the same frame and stops, the
                                    FIFOs, writers and reports drain (liveness), and the merge is
                                    then at row 0 of that frame
deadlock                            some rule is always enabled
=================================== =============================================================

The model runs at two sizes.

================== ===== ========== ======== ====== ==== ============= ========== =======
Run                Tiles FIFO depth Rows     Window Tags Resets        States     Time
================== ===== ========== ======== ====== ==== ============= ========== =======
link_window_merge  2     1          2        1      5    2, link reset 20,515,417 121 s
                                                         on tile 0
link_window_fifo   1     2          3        2      5    unbounded     2,560,610  10 s
================== ===== ========== ======== ====== ==== ============= ========== =======

Tags are compared modulo 5, with 1 to 2 newer and 3 to 4 older, as 1 to 127
and 128 to 254 are modulo 255. The merge run uses two tiles because the merge
treats the tiles alike. In it the pointer synchronizers take effect at once
and the link reset handshake is one step at each end, because
link_window_fifo checks them step by step. Only tile 0 has link resets, and
at most two resets of any kind occur, which covers a core reset alone, a link
reset alone, both together, and a core reset with the tiles in different
frames.

The model leaves out record contents (columns and sub-pixel codes), the page
store, stalls for pages, ``CONTROL.ENABLE``, the row readout and its credits
(a report is read at once when it is taken), the merge's word streaming and
the encoder. The sender never leads its writer by more than half the tag
range, and every link reset lasts long enough for the handshake to complete.

Writer and drain model
----------------------

One rule is one core cycle. In each cycle the writer either closes the
oldest open row, files its held record, closes the oldest open row early, or
stalls, and a new input is taken from the FIFO when the held one completes.
In the same cycle the drain reads one record, frees a page after its last
record, or reports a closed row whose records are all read. Every decision is
taken on the state at the clock edge.

The drain works on the oldest closed row in the queue, or on the oldest open
row when the queue is empty. It reads a page of an open row only when the
page is full, and every page of a closed row. A page that it frees can be
taken by the writer from the next cycle. A record for a row other than the
oldest open row gets a new page only while two pages are free. The early
close happens only when the held record cannot get a page, no closed row is
queued (the row that the drain is reading counts as queued) and the drain has
no page to read, neither a full page of the oldest open row nor a page that
it is part way through. The inputs are a record for any row of the window, a
record one row above it, a watermark that closes the oldest row, or nothing,
and the drain may stall in any cycle.

====================================== ========================================================
Check                                  Condition
====================================== ========================================================
every page has exactly one owner       each page is on the free list or in the list of exactly
                                       one open or closed row
record read out of order               the drain reads the records of a row in arrival order
record lost in its row                 a reported row has had every filed record read
page written and read in one cycle     never the same page
page taken from an empty free list     never
record of the oldest open row lost     an early close never drops the held record
early close while a closed row holds   an early close is necessary: no closed row holds a page
pages
early close inside the envelope        the rows younger than the oldest open row hold at least
                                       all pages but two
the held record is taken               liveness, so neither a deadlock nor a stall without end
stall, early close                     both are reached (cover)
====================================== ========================================================

============= ===== ============== ====== =========== ========= =======
Run           Pages Records a page Window Queue depth States    Time
============= ===== ============== ====== =========== ========= =======
writer_drain  4     2              3      2           1,041,912 42 s
============= ===== ============== ====== =========== ========= =======

Arrival order is checked with numbers modulo 4. The model leaves out the
link and its FIFO, frames and tags, the scatter read-modify-write with its
forwarding, the occupancy maps, the row buffers and the readout. A report is
taken at once, and the drain's stalls stand for a busy row buffer.

Planted faults
--------------

Each fault is a patch in ``model/murphi/faults`` that states the error
expected. All are caught.

=================================== ================== =================================================
Fault                               Run                Caught as
=================================== ================== =================================================
clear_before_acknowledge            link_window_fifo   FIFO holds at most its depth
short_link_reset                    link_window_fifo   FIFO holds at most its depth
core_reset_clears_read_pointer      link_window_fifo   credit returned beyond the FIFO depth
credits_kept_through_link_reset     link_window_fifo   no credit held through a link reset
pop_in_core_reset                   link_window_fifo   record taken from the FIFO in reset
power_up_after_link_reset_ended     link_window_fifo   writer ahead of its sender
skipped_frames_not_closed           link_window_merge  row reported out of order
merge_starts_at_oldest              link_window_merge  tile taken as empty for a row
stale_rows_not_skipped              link_window_merge  tile taken as empty for a row
merge_waits_for_equal_tags          link_window_merge  deadlock
skip_keeps_report                   link_window_merge  progress (liveness)
no_reservation                      writer_drain       record of the oldest open row lost
early_close_ignores_drained_row     writer_drain       early close while a closed row holds pages
drain_reads_partial_page            writer_drain       page taken from an empty free list
page_freed_early                    writer_drain       record lost in its row
=================================== ================== =================================================

Counterexamples
---------------

Each counterexample below failed a model of the rules as the specification
first stated them. The testbench repeats each one as a case.

**Link reset shorter than its handshake.** A link reset ended before the read
side had seen it. The write side granted credits while the read side was still
in reset. The ``acknowledge`` of that reset then stayed high into the next
link reset, so the write side cleared its pointer at once (write pointer 0)
while the read side, out of reset, had read pointer 1 and saw three entries
that did not exist. The model now requires that a link reset lasts until the
read side has acknowledged it. Testbench case: link resets of exactly the
minimum length, back to back with gaps of 1 to 6 link cycles and with records
sent in the first cycle after each granted credit, checking every record and
that exactly 16 credits are granted after each reset.

**Power-up taken from a link reset that had ended.** Tile 0's link reset
ended at the port and its sender went on at tag 3 after skipping two tags. A
core reset started while the read side still showed the link reset, so the
writer took the power-up case, set ``frame_tag`` to 0 and entered OPEN. The
next record, tag 3, was older than 0, and every later record would be dropped
as late. With 255 tags the writer either drops every record or, for a newer
tag, closes every row of up to 127 frames. Testbench cases: (a) the link reset
ending 1 to 4 core cycles before the core reset starts, with the sender going
on at its own tags, which must be handled as after a core reset alone (DISCARD
with the kept ``frame_tag``); (b) a power-up with the link reset ending 16 core
cycles after the core reset and the sender starting at tag 0.

**Early close below the stated page count.** With 3 pages of 2 records, two
records of row 1 filled one page, one record of the oldest row 0 took a
second page, and a third record of row 1 needed a new page while one page was
free and reserved. No row was closed and row 0's page was not full, so row 0
was closed early while the younger rows held one page, not all pages but one.
At full size the early close comes when the younger rows hold 126 pages and
the oldest open row holds its tail page. Testbench case: younger rows holding
126 full pages and the oldest open row 3 records, then one record for a
younger row that needs a new page, which must give exactly one overflow. With
the oldest row holding exactly 8 records the outcome is the same, because the
drain reads the tail page of an open row only once the row is closed, even
when it is full. The reference model had counted that full tail page as free
and predicted stalls without an overflow; it was corrected when the
derivative's cases were written, and the base's cases regenerate unchanged, so none of them reaches that state.

**Markers-only tile behind its sender.** This run used the merge size with
the progress check started whenever the senders had ended a frame. Tile 0's
link reset came in frame 0, and its sender went on at tag 1 and sent only an
end-of-frame marker. The writer took it as the end of frame 0 and moved to
frame 1 while the sender was in frame 2. Tile 1 sent frames 0 and 1. The
merge put out frame 0 and then waited for row 0 of frame 1 from tile 0, which
comes only when tile 0's sender ends another frame. An end-of-frame marker
lost with the FIFO contents at a link reset, or with the writer's held entry
at a core reset, has the same effect. Rows of such a tile carry no events, so
no event is misplaced, but the merge holds the other tiles for one frame per
lost marker or skipped tag, until that tile sends a record. The progress
check therefore starts only when every writer will reach its sender's tag.
Testbench case: a link reset of tile 0 in mid-frame, its sender skipping one
tag and sending markers only for three frames while tiles 1 to 3 send records,
then one record from tile 0; the stream must keep every event in its frame,
and the frames of tiles 1 to 3 must come out only as tile 0's writer reaches
them.

Unreached case
--------------

The merge's case of a tile taken as empty for row ``r`` was never reached in
either run. Within half the tag range a tile's first report after a core
reset is never newer than the merge frame, and later reports follow in order.
The case remains as a guard and cannot be reached from the ports.

Decisions for the specification
-------------------------------

* A link reset must last until the read side has seen it and its
  acknowledge has returned. The write side clears its pointer on that
  acknowledge and grants credits only after the acknowledge has dropped. The
  minimum length of 16 cycles of each clock covers this.
* The power-up case is taken when a tile's link reset, as seen by the core
  side, is asserted at some time during the core reset. The sender then
  starts at tag 0. A link reset and a core reset must either overlap by at
  least 4 core cycles or lie at least 4 core cycles apart. The link and window
  model checks only the narrower case of a link reset that is still asserted
  when the core reset ends.
* After a link reset, a sender's new tag must be newer than the last tag its
  writer took, by at most 127 counting frames whose end-of-frame markers were
  lost.
* Records that the read side takes before a link reset reaches it are
  processed, and the rest are discarded, so the outcome for records sent in
  the last cycles before a link reset is free.
* A record or marker held by the writer when a core reset starts is lost,
  like the writer's other state.
* A markers-only tile that lost an end-of-frame marker or skipped tags stays
  behind its sender until its next record, and the merge waits for it.
* The early close happens when the rows younger than the oldest open row
  need more than 126 pages (254 in the high-dose derivative), so the
  throughput envelope is at most 126 pages (254) in those rows.
* The row that the drain is reading counts as queued for the early close,
  and a page that the drain is part way through counts as a page to read.
* The drain reads a page of an open row only when the page is full, at the
  clock edge, and a freed page can be taken by the writer from the next
  cycle.
* Closing a row waits while the closed-row queue is full. The specification
  must give the queue depth.
