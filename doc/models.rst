Protocol models
===============

Two Murphi models check the protocols of the tile sorter and the merge.
They were written before the RTL and follow each change of the design that
they cover. ``model/murphi/link_window.m`` models the messages between the
tile link, the ingress FIFO, the bucket writer's row window, the row reports
and the row merge. ``model/murphi/writer_drain.m`` models the bucket writer
and the drain cycle by cycle, with the row table and the tail table, the page
free list and links, the closed-row queue, the drain's fetch stages, hold and
scatter stages, and the row buffers with their reports. Both are checked with Rumur
(Debian package ``rumur``, version 2025.02.02). The generated C is compiled
with ``cc -O2 -mcx16`` and runs on ``THREADS`` threads, 4 unless make is
told otherwise. The search runs on every thread, but the liveness proof that
follows it runs on one. The run tables give the figures of ``make model`` at
commit 860246e with ``THREADS=4`` on a shared machine, and times vary with its
load.

``make model`` runs the seven checks below and fails on an error, on a time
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
merge) and decides the tiles of a row in order, each as soon as its own
report is in. Core resets and link resets start and end at any point, alone
or together.

The writer's held input stands for the FIFO's output register and the
writer's input stage together. A link reset alone leaves it, so its record is
taken after the reset, and a core reset empties it. A record's credit
therefore returns when the writer takes the record, which in the RTL can be
one record earlier, and a record that the RTL keeps in the output register
through a core reset alone is still in the FIFO in the model. Records carry no
contents here, so no check would see that held record lost: a run in which
the link reset empties it passes as well (1,396,430 states at the FIFO size).
The port tests check the RTL for it (Verification, Port tests).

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
link_window_merge  2     1          2        1      5    1, link reset 14,109,188 116 s
                                                         on tile 0
link_window_fifo   1     2          3        2      5    unbounded     2,560,610  16 s
================== ===== ========== ======== ====== ==== ============= ========== =======

Tags are compared modulo 5, with 1 to 2 newer and 3 to 4 older, as 1 to 127
and 128 to 254 are modulo 255. The merge run uses two tiles because the merge
treats the tiles alike. In it the pointer synchronizers take effect at once
and the link reset handshake is one step at each end, because
link_window_fifo checks them step by step. Only tile 0 has link resets, and
at most one reset of either kind occurs, which covers a core reset alone, with
the tiles in the same frame or in different frames, and a link reset alone.
Two resets in one run, and with them a power-up of tile 0 by a link reset
that overlaps a core reset while tile 1 runs on, are left out of the merge
run. With the merge deciding tile by tile they took 38,071,685 states and
597 s, and link_window_fifo checks any number of resets on one tile.

The model leaves out record contents (columns and sub-pixel codes), the page
store, stalls for pages, ``CONTROL.ENABLE``, the row readout and its credits
(a report is read at once when it is taken), the merge's word streaming and
the encoder. The sender never leads its writer by more than half the tag
range, and every link reset lasts long enough for the handshake to complete.

Writer and drain model
----------------------

One rule is one core cycle, and every decision is taken on the state at the
clock edge, as in the RTL of the bucket writer and the drain. The writer holds
one input: a record of the current frame for any row, a record of the next
frame, a watermark for any row, an end-of-frame marker, or nothing. A new
input is taken when the held one is done by the end of the cycle.

The writer follows the RTL of the bucket writer. A watermark is taken in one
cycle, raises the bound and closes the oldest open row below it in that cycle.
The other rows below the bound close one a cycle while records at or above it
are filed, so a cycle can close one row and file a record of another. A record
below the base or the bound is dropped as late. A record above the window
holds the input while it closes rows. A record one row above the window is
filed in the cycle that closes the row at the base, into that row's entry,
which it starts afresh with a new page and no link from the old row's tail
page (the refile). It counts as a row other than the oldest open row, so it
needs two free pages. Without them the cycle only closes the row, and the
record, now in the window, waits. That cycle counts as a stall and makes no
early close. Every close waits while the closed-row queue is full, a
refile's too. The early close takes the terms of the RTL: the held record
has stalled for a page in this cycle and the one before, the drain was
waiting in the cycle before, the queue is empty, no close is pending and the
record lies in the window.

An end-of-frame marker, or a record of the next frame, with rows left to close
is taken in one cycle and starts the frame's tail, and a held record of the
next frame is then one of the current frame. That cycle closes the row at the
base unless the queue is full, and it copies the row table into the tail
table and empties the row table. It files no record. The row
``ROW_WINDOW`` above the base is kept as ``tail_end_row``. In the tail the
old frame's other rows close one a cycle from the tail table, where the
drain also finds the oldest open row, and the records of
the next frame's rows below ``ROW_WINDOW`` are filed meanwhile into the row
table, which the tail's closes leave as it is. A tail row at or above
``tail_end_row`` shares its entry with a row that the tail has closed, and
closes without pages. A record of the next frame above its first window
waits for the tail's end. A watermark in the tail raises ``next_bound``,
below which records of the next frame are late, and an end-of-frame marker
or a record of a newer frame waits. In the tail a record of the next frame
never counts as one of the oldest open row, so it needs two free pages, and
the early close is off. The tail ends in the cycle after its last close,
when the base returns to 0 and the bound takes ``next_bound``. Nothing else
changes then, and the tail table is unused until the next tail. Each entry
carries the row and the frame of its records for the checks. A tail table
entry that no later row reads is cleared to keep the state count down.

Pages come from the free list, with one page reserved for the oldest open row,
and are linked behind the row's tail. A record reaches its bucket one cycle
after it is filed, and a page that the drain frees can be taken from the next
cycle.

The drain takes the closed row at the front of the queue when it starts the
row's pages, or the oldest open row when the queue is empty, and holds the
row's tail, last slot and row number. It reads a page of an open row only when
the page has a successor, and the tail page once the row is closed. In the
cycle of a row's last issue it starts the next closed row that has records. A
closed row without records is taken in a cycle of its own. An issued record
passes two fetch stages, the three-entry hold and the scatter stages s0 to s2.
Up to three records of a row are issued before the row's buffer is claimed,
and the row's last record only after the claim. A buffer is claimed when it
is free or in the cycle that frees it. The report is loaded as the row's last
record is in s0, or later in the cycle of the previous report's acknowledge.

The top acknowledges a report, with or without skip, in any cycle in which it
is shown, and reads a buffer in any cycle in which the buffer is in READING.
The model reduces a row's word count to none or some and takes every read as
the row's last, so the first read of a row comes in any cycle from the
earliest on.

=========================================== ==================================================
Check                                       Condition
=========================================== ==================================================
every page has exactly one owner            each page is on the free list or in the list of
                                            exactly one open row, queued row or row in hand
page taken from an empty free list          never
page written and read in one cycle          the bucket write and the drain's read never meet
                                            on one page
record read out of order                    the drain reads the records of a row in arrival
                                            order
record lost in its row                      a row's last issued record is its last filed one,
                                            and a row without pages had none filed
close passes a record's row that is then    outside the tail, no row is closed in the cycle
filed                                       in which a record is filed into its entry,
                                            except by a refile
younger row takes the reserved page         a record of a row other than the oldest open
                                            row, a refile or a record of the next frame in
                                            the tail, takes a new page only while two are
                                            free
record of the oldest open row lost          outside the tail, no close passes the held
                                            record's row, except an early close of a row
                                            that holds pages
tail close takes another row's entry        no close in the tail takes an entry that holds
                                            a record of the next frame, or leaves pages in
                                            the tail table's entry of its row
row table entry outside the window          a row table entry with pages holds the records
                                            of the row that the window gives its slot, and
                                            in the tail those of the next frame's row of
                                            that slot number. A tail table entry below
                                            ``tail_end_row`` with pages holds its old row,
                                            and none is left when the tail ends
input stage ready while the held input      a new input is taken only in a cycle that ends
stays                                       the held one
early close while a closed row holds pages  no queued row and no closed row in hand holds a
                                            page
early close while the drain has a page to   the drain has no page of the oldest open row left
read                                        to read
early close inside the envelope             the rows younger than the oldest open row hold at
                                            least all pages but two
hold overrun                                the hold never takes a fourth record
early record in s0 before its buffer's      a record in s0 finds its buffer in FILLING
claim
record lost or duplicated before s0         the records of a row reach s0 once each, in
                                            arrival order
buffer read before its write-back           no record of a buffer is in s0 to s2 when the
                                            buffer is read
row reported out of order                   rows are reported in the order in which they were
                                            closed, each once, and an open row in hand closes
                                            as the front of the queue
the held record is taken                    liveness, so neither a deadlock nor a stall
                                            without end
pending closes are done                     liveness: the closes below a watermark and those
                                            of the tail are all made, also after the queue
                                            was full and a record stalled for a page
stall, early close, pending closes with     reached (cover), each in the runs that can reach
a full queue and a stalled record, hold     it
full
tail cases: a close and a filing of the     reached (cover), each in the runs that can
same slot number in one cycle, the tail     reach it
ending with pages of the next frame, also
of its row 0, a tail row at or above
``tail_end_row`` whose copied entry holds
pages, a watermark of the next frame, a
marker and a record above the next frame's
first window waiting in the tail
refile cases: a refile, of a row with       reached (cover) in the runs with a row above
pages, of the open row that the drain       the window
holds, and a refile's cycle without a
page that only closes
=========================================== ==================================================

A record of the next frame is kept by these checks together. A tail close
that takes it with its slot fails tail close takes another row's entry, a
record left in an entry that the window gives to another row fails row table
entry outside the window, and a record lost from its row's pages fails
record lost in its row or every page has exactly one owner. A tail row
closed with the pages of a row that the tail has already closed fails every
page has exactly one owner.

The model runs at two sizes, each once without the liveness checks and once
with them at one frame row fewer, and once more with the liveness checks and
a window of one row for the refile.

======================== ===== ======= ====== ===== ===== ============ ======== ========= =====
Run                      Pages Records Window Frame Queue Top          Liveness States    Time
                               a page         rows
======================== ===== ======= ====== ===== ===== ============ ======== ========= =====
writer_drain             3     2       2      3     1     at once      no       2,703,077 111 s
writer_drain_live        3     2       2      2     1     at once      yes      406,264   40 s
writer_drain_refile_live 3     2       1      2     1     at once      yes      253,525   24 s
writer_drain_hold        3     2       1      2     1     waits, skips no       753,989   27 s
writer_drain_hold_live   3     2       1      1     1     waits, skips yes      460,757   32 s
======================== ===== ======= ====== ===== ===== ============ ======== ========= =====

Every run issues up to three records of a row before its claim, and numbers
the records of each row modulo 4. writer_drain has the smallest frame at
which a window of 2 rows has a refile, a record of the next frame above its
first window, which waits for the tail, and a tail longer than the window,
whose last row closes without pages. writer_drain_live has no row above the
window, so writer_drain_refile_live checks the liveness of these cases with
a window of one row, and writer_drain_hold reaches the tail longer than the
window behind the waiting top. With a window of one row the row that a
refile files is the oldest open row once its cycle ends, and it still needs
two free pages, as in the RTL. The top of these runs acknowledges every
report in the cycle in which it appears, without skip, and reads the buffer
in the first cycle that it may, and their hold was not seen full.
writer_drain_hold puts the hold behind a top that waits and skips, with a
window of one row, so it has no early close and no pending close with the
queue full. In writer_drain_hold_live every row is row 0, so the order of
its reports is not checked. Each cover applies to the runs that can reach
it.

The hold runs send no watermarks. With them, in the model of two sets of
row entries, writer_drain_hold took 4,510,375 states and
291 s and writer_drain_hold_live 1,805,613 states and 204 s on a loaded
machine, too near the time limit. They were not run again with the tail
table. Watermarks are checked at the writer's
sizes, and their closes reach the drain as any other close does.

writer_drain is the run nearest the limit. With two sets of row entries it
took 4,406,553 states and up to 248 s, and the tail table brings it down to
2,703,077 states and 111 s. The two sets held each state once for either
value of ``close_set``, which the tail table does not have. A smaller cut
would drop the refile, the next frame's wait above its first window or the
tail longer than the window at a window of 2 rows.

The liveness proof made the full runs too long. With one set of row entries
and no tail table, writer_drain with the liveness checks passed in 219 to
286 s on 4 threads, and writer_drain_hold with them took 401 s on 2 threads.
Two larger runs were stopped earlier on one thread: the writer's size with 4
pages, a window of 3 rows and 4 frame rows after 561 s with 3,110,000
states, and the waiting top with a window of 2 rows, 3 frame rows and
records numbered modulo 2 after 505 s with 2,670,000 states. With the tail
table, writer_drain with the liveness checks reached the time limit of 300 s
on 4 threads. Its search had ended, and 1,713,680 of its 2,560,453 liveness
constraints were still to be proved on one thread.

Pages are a scalarset. The checker therefore takes the first free page in its
own order where the free list gives its lowest, which stands for any free
page, and counts states that differ only in page numbers once.

The model leaves out the link and its FIFO, tags other than the current and
the next frame (a record of an older frame is dropped as late, like one below
the base), the tags of the closed rows in the queue, DISCARD and the resets,
``CONTROL.ENABLE``, the scatter's data, forwarding and occupancy maps, word
counts beyond none or some, and the readout's credits. The queue depth,
window and page count of the specification are far above the sizes in the
table. No run has a window of three rows or more, so a refile never leaves a
younger row with pages beside it. Taking the reserved page for a refile loses
no record at these sizes, and the check younger row takes the reserved page
catches that fault directly.

Planted faults
--------------

Each fault is a patch in ``model/murphi/faults`` that states the error
expected. All are caught. A liveness property is caught only once the whole
state space has been searched. With more than one thread the search order
varies, and a fault can be caught first by another check than the one that
its patch names, which the target counts as a failure. At commit fefd4bc
core_reset_clears_read_pointer was caught first as entry read that holds no
record. At commit fb159ae refile_ignores_full_queue was caught first as row
table entry outside the window, whose check now comes before the page
owners' check. At commit df576c6 drain_reads_partial_page was caught first
as a read of a bucket slot that was never written, the same fault reached
before its write. In a draft of commit 860246e whose tail close check looked
only for records of the next frame, tail_closes_from_row_table was caught as
every page has exactly one owner in 2 runs of 10. The check now also fails a
close that leaves its row's pages in the tail table, and caught the fault in
8 runs of 8. At commit 218b983 the first run of ``make model-faults`` with
``THREADS=4`` stopped at core_reset_clears_read_pointer, caught first as
entry read that holds no record, and the second caught all 32 faults, each
as its patch expects.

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
drain_reads_partial_page            writer_drain       page written and read in one cycle
page_freed_early                    writer_drain       every page has exactly one owner
late_below_bound_filed              writer_drain       close passes a record's row that is then filed
empty_row_passes_hand               writer_drain       row reported out of order
closes_wait_for_stalled_record      writer_drain_live  pending closes are done (liveness)
early_close_without_settling        writer_drain       early close while the drain has a page to read
tail_closes_from_row_table          writer_drain       tail close takes another row's entry
row_table_kept_at_tail_start        writer_drain       row table entry outside the window
tail_end_row_ignored                writer_drain       every page has exactly one owner
tail_files_above_first_window       writer_drain       row table entry outside the window
tail_ends_early                     writer_drain       row table entry outside the window
marker_taken_in_tail                writer_drain       input stage ready while the held input stays
refile_keeps_head                   writer_drain       every page has exactly one owner
refile_as_oldest                    writer_drain       younger row takes the reserved page
refile_ignores_full_queue           writer_drain       row table entry outside the window
hold_takes_only_when_blocked        writer_drain_hold  record lost or duplicated before s0
early_bypass_to_s0                  writer_drain_hold  early record in s0 before its buffer's claim
four_early_records                  writer_drain_hold  hold overrun
write_back_in_s3                    writer_drain_hold  buffer read before its write-back
=================================== ================== =================================================

The tail's faults show these cases. tail_closes_from_row_table closes the
tail's rows from the row table, so a close either queues the next frame's
records of its slot number or leaves its own row's pages in the tail table.
row_table_kept_at_tail_start copies the row table without emptying it, so
the old frame's rows stay in the row table beside the next frame's.
tail_end_row_ignored closes a tail row at or above ``tail_end_row`` with its
copied entry. In its shortest trace, at a window of 2 rows and 3 frame rows,
row 0 takes one page, and a record of the next frame begins the tail at
base 0, which closes row 0 and sets ``tail_end_row`` to 2. The tail closes
row 1 without pages, the drain reads row 0 and frees its page, and row 2
then closes with the copy of row 0's entry, so the free page is queued a
second time. The locked stream test found this case in the RTL of commit
f94b4f3, before the model had the tail table. tail_files_above_first_window
files row 2 of the next frame in the tail, into row table entry 0, where it
stands for row 0. tail_ends_early ends the tail while the old frame's last
row, which holds a page, waits behind a full queue. marker_taken_in_tail
lets the input stage take the next input while an end-of-frame marker waits
for the tail. close_set_kept_at_tail_end and tail_files_into_close_set were
dropped with the second set of row entries, since neither a set to toggle
nor a set to file into is left. tail_closes_from_row_table is the nearest
case to the second, a tail close that meets the next frame's records.

The refile's faults show these cases. refile_keeps_head keeps the head of
the closed row, so its pages are in two lists. refile_as_oldest takes the
reserved page for a refile. At a window of 2 rows the closed row is the only
other one with pages, and the drain frees them, so no record is lost and only
the page rule's own check catches it. refile_ignores_full_queue files the
refile while its close waits, which overwrites an entry that still holds its
row. A refile that links its new page behind the old row's tail page but
starts a new head is not an error: the drain stops at a closed row's tail
page and never follows that link. The model of two sets of row entries
passed with it (4,423,357 states), so it is not kept as a fault. Nor is an
early close in the cycle of a refile that finds no page, because the model
cannot tell it apart (Unreached cases).

Counterexamples
---------------

The first four counterexamples below failed a model of the rules as the
specification first stated them, and the testbench repeats each one as a
case.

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

**Early close of the oldest row's own record.** The first writer and drain
model let its drain read a full tail page of an open row, which the RTL never
did, and checked that an early close never drops the held record. The model
of the watermark's pending closes and the drain's hold reads an open row's
pages as the RTL does, and at 4 pages of 2 records, a window of 3 rows and a
queue of 2 rows it found this case. Row 2 took one page, row 1 two, and the
oldest open row 0 the last free page, which the reservation keeps for it.
Row 0's third record then found no page, and the drain had nothing to read,
because it reads row 0's tail page only after the close. The writer closed
row 0 early, and the held record was dropped as late. The younger rows held
all pages but one, beyond the envelope, so the specification allows the loss
and counts it. At full size the younger rows hold 127 pages and the oldest
open row's ninth record is dropped. The check now lets an early close drop a
held record of the oldest row only when that row holds a page. No testbench
case repeats it yet.

Unreached cases
---------------

The merge's case of a tile taken as empty for row ``r`` was never reached in
either link and window run. Within half the tag range a tile's first report
after a core reset is never newer than the merge frame, and later reports
follow in order. The case remains as a guard and cannot be reached from the
ports.

The early close's condition that no close is pending never decides in
writer_drain or writer_drain_live. The early close is off in the tail.
Outside it, closes are pending only after a watermark that closed a row in its
own cycle, and each later close follows in the next cycle or waits for a full
queue, so the queue is never empty while closes are pending. At commit
fefd4bc, before the tail's first close moved into the marker's cycle, runs
without the condition passed with the same 1,874,123 and 347,475 states as
with it; they were not repeated at db7783f or later.

The early close's condition that the held record lies in the window (the
RTL's ``~want_close``) never decides either. A record that stalled in the
cycle before is still the held one, and a record one row above the window
that stalls closes the row at the base in that cycle, so in the next cycle
it lies in the window. A refile's cycle therefore never follows a stall.
Without the condition writer_drain passed with the same 2,703,077 states as
with it, and writer_drain_refile_live's size without the liveness checks
with the same 253,525 states. In the RTL such an early close would close no
further row and only count an overflow, and the model counts neither stalls
nor overflows.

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
* The drain reads a page of an open row only when the page has a successor
  in the row's list, at the clock edge, and a freed page can be taken by the
  writer from the next cycle.
* The cycle that begins a frame's tail copies the row table into the tail
  table, empties the row table and files no record. The tail's closes read
  the tail table and leave the row table as it is, and nothing changes at
  the tail's end but the base and the bound.
* In a frame's tail a record of the next frame is filed into the row table
  only when its row is below ``ROW_WINDOW``, and any other record of it
  waits for the tail's end. It needs two free pages, and the early close is
  off.
* A tail row at or above the tail's first row plus ``ROW_WINDOW`` closes
  without pages, because its copied entry belongs to a row that the tail
  has already closed.
* A record one row above the window is filed in the cycle that closes the
  row at the base, into that row's entry as a new list, and counts as a row
  other than the oldest open row for the reserved page. With a window of
  one row it is the oldest open row after that cycle, and the rule then asks
  for one page more than needed. Without a page the row is closed all the
  same, and the cycle counts as a stall and makes no early close.
* Closing a row waits while the closed-row queue is full. So do the closes
  below a watermark, which the writer makes one a cycle while it files the
  records at or above the watermark. A record below the watermark is late
  while its row waits to close, so no close passes a row that a record is
  filed into.
* Up to three records of a row may be issued before the row's buffer is
  claimed. They wait in the hold and enter s0 only from the claim, and the
  row's last record is issued only after the claim, so the hold never holds
  records of two rows.
* The report is loaded as the row's last record is in s0. The acknowledge,
  the first credit a cycle later and the read in the cycle after the credit
  put the row's first read after that record's write-back in s2.
* The merge decides the tiles of a row in order, each as soon as its own
  report is in.
