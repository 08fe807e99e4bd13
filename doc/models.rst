Protocol models
===============

Two Murphi models check the protocols of the tile sorter and the merge.
They were written before the RTL and follow each change of the design that
they cover. ``model/murphi/link_window.m`` models the messages between the
tile link, the ingress FIFO, the bucket writer's row window, the row reports
and the row merge. ``model/murphi/writer_drain.m`` models the bucket writer
and the drain cycle by cycle, with the row table and the tail table, the page
free list and links, the closed-row queue, the drain's fetch stages, hold and
scatter stages, the row buffers, the report order and the reports. Both are
checked with Rumur (Debian package ``rumur``, version 2025.02.02). The
generated C is compiled with ``cc -O2 -mcx16`` and runs on ``THREADS``
threads, 4 unless make is told otherwise. The search runs on every thread,
but the liveness proof that follows it runs on one. The run tables give the
figures of ``make model`` at commit d5cc664 with ``THREADS=4`` on a shared
machine, and times vary with its load.

``make model`` runs the nine checks below and fails on an error, on a cover
that is never reached, on a time limit of 300 s per check, or when ``rumur``
is not installed. It installs nothing. ``make model-faults`` plants one fault
at a time and passes only if every fault is caught. Neither target runs in
CI. Outputs are written to ``build/model``.

Link and window model
---------------------

Each tile has a sender, the two sides of the ingress FIFO with their pointer
synchronizers, the link reset handshake of the specification (Ingress FIFO),
a writer and a one-entry queue of row reports. The sender holds credits and
sends records, watermarks and end-of-frame markers of any row in any order,
so late records, markers-only frames and rows without records all occur.
After its link reset it continues at its tag or skips up to two tags. The
writer follows the OPEN and DISCARD tables of the specification (Bucket
writer) and closes one run a step: the row at ``base`` if it holds records,
or else the empty rows up to the next row with records or the close's limit.
A report carries the tag, the row and whether the row has words, and a run
of empty rows is reported once by its last row. The merge follows the
specification (Row merge). It takes a report without words at once as the
tile's known empty rows, takes as the row the lowest one in which some tile
may still have words while no tile of the row is decided, and decides the
tiles of a row in order, a part of a row only with a report that it uses.
Core resets and link resets start and end at any point, alone or together.

The writer's held input stands for the FIFO's output register and the
writer's input stage together. A link reset alone leaves it, so its record is
taken after the reset, and a core reset empties it. A record's credit
therefore returns when the writer takes the record, which in the RTL can be
one record earlier, and a record that the RTL keeps in the output register
through a core reset alone is still in the FIFO in the model. Records carry no
contents here, so no check would see that held record lost: in an earlier
version of the model a run in which the link reset empties it passed as well
(1,396,430 states at the FIFO size). The port tests check the RTL for it
(Verification, Port tests).

A record is a message. A record reaching a write side in reset, a FIFO entry
read that holds no record, a credit beyond the FIFO depth, and a pop while
the read side or the core is in reset are errors.

Because a report without words is taken at once, a tile whose rows are
empty can run ahead of a merge that waits for another tile or for its
output. A report more than half the tag range ahead of the merge's frame
looks older and is skipped (Counterexamples). The specification therefore
holds a report without words that is 64 or more frames ahead of the merge's
frame (Row merge). The model does not hold reports. It bounds the senders
instead, at a cut of the RTL's lead: a sender never begins a frame more than
``LEAD`` frames ahead of the merge's frame, counted before the merge starts
from the tile's first report, or from its writer while it has none. A tile
behind the frame that the merge started at is bounded by its writer, which
is behind the merge.

=================================== =============================================================
Check                               Condition
=================================== =============================================================
credits within the FIFO depth       credits held, credits owed and entries seen by the write side
                                    never exceed the depth
no credit held through a link reset the sender holds and is owed no credit while its link reset
                                    is asserted
FIFO holds at most its depth        outside a read-side reset
row order                           each tile reports every row of every frame exactly once and
                                    in order, a run of empty rows with the rows since the report
                                    before it; the first report after a core reset starts at row
                                    0, and after a power-up at row 0 of tag 0
writer ahead of its sender          no record reaches the writer with a tag older than its frame
tile taken as empty for a row that  the merge takes a tile as empty for a row only when the tile
it has not reported                 has reported that row since the first report that the merge
                                    took
merge waits for a tile that has     a tile whose reports are all taken and that has reported the
reported the row                    merge's row is known to be empty for it
report of the merge's frames        a report is skipped only while it is older than the merge's
skipped                             frame and its tile has not reached the frame that the merge
                                    started at
row decided without words           every row that the merge decides holds a report with words,
                                    except a frame's last row
progress                            once every sender has ended the same frame and stops, the
                                    FIFOs, writers, reports and known empty rows drain
                                    (liveness), and the merge is then at row 0 of that frame
deadlock                            some rule is always enabled
merge cases                         reached (cover): rows passed without a decision, a part of a
                                    row decided, several tiles decided at once, a report with
                                    words left pending for a newer frame and for a later row, and
                                    a tile known to be empty for a later frame and beyond the row
=================================== =============================================================

The model runs at two sizes.

================== ===== ========== ==== ====== ==== ==== ========== ============= ========== =====
Run                Tiles FIFO depth Rows Window Tags Lead Watermarks Resets        States     Time
================== ===== ========== ==== ====== ==== ==== ========== ============= ========== =====
link_window_merge  2     1          2    1      5    1    no         1, link reset 8,359,737  68 s
                                                                     on tile 0
link_window_fifo   1     2          3    2      5    1    yes        unbounded     11,993,255 62 s
================== ===== ========== ==== ====== ==== ==== ========== ============= ========== =====

Tags are compared modulo 5, with 1 to 2 newer and 3 to 4 older, as 1 to 127
and 128 to 254 are modulo 255. The merge run uses two tiles because the merge
treats the tiles alike. In it the pointer synchronizers take effect at once
and the link reset handshake is one step at each end, because
link_window_fifo checks them step by step. Only tile 0 has link resets, and
at most one reset of either kind occurs, which covers a core reset alone, with
the tiles in the same frame or in different frames, and a link reset alone.
Two resets in one run, and with them a power-up of tile 0 by a link reset
that overlaps a core reset while tile 1 runs on, are left out of the merge
run, and link_window_fifo checks any number of resets on one tile.

The merge run sends no watermarks and lets a sender lead the merge by one
frame. Both cuts keep it within the time limit now that the writers run
ahead of the merge. On drafts of this model that explored the same states,
a lead of two frames took 24,799,729 states and 176 s, and a lead of one
frame with watermarks was stopped after 216 s at 38,210,000 states, both
with another check running beside them. A tag skipped by a record, which
needs a watermark to close a frame's last row before its end-of-frame
marker, is therefore reached only in link_window_fifo.

The model leaves out record contents (columns and sub-pixel codes), the page
store, stalls for pages, ``CONTROL.ENABLE``, the row readout and its credits
(a report is read at once when it is taken), the merge's job queue and the
joining of a decision's words into the last job of its row, the word
streaming and the encoder. The sender never leads its writer by more than
half the tag range, nor the merge by more than ``LEAD`` frames, and every
link reset lasts long enough for the handshake to complete.

Writer and drain model
----------------------

One rule is one core cycle, and every decision is taken on the state at the
clock edge, as in the RTL of the bucket writer and the drain. The writer holds
one input: a record of the current frame for any row, a record of the next
frame, a watermark for any row, an end-of-frame marker, or nothing. A new
input is taken when the held one is done by the end of the cycle, which the
model derives from the writer's decision as the RTL does.

The writer closes rows in runs, one run a cycle: the row at ``base`` if it
holds records, or else the empty rows from ``base`` up to the next row with
records or the close's limit. A row with records is queued as itself, and a
run of empty rows as one entry for its last row. That entry joins the
queue's last entry instead when the last entry is a run of empty rows of the
same frame and not the queue's front. A watermark is taken in one cycle,
raises the bound and closes the run at ``base`` when ``base`` lies below it.
The other runs below the bound close one a cycle while records at or above it
are filed, so a cycle can close a run and file a record of another row. A
record below the base or the bound is dropped as late. A record above the
window holds the input while its rows close. A record one row above the
window is filed in the cycle that closes the run at the base, into that
row's entry, which it starts afresh with a new page and no link from the old
row's tail page (the refile). It counts as a row other than the oldest open
row, so it needs two free pages. Without them the cycle only closes the run,
and the record, now in the window, waits. That cycle counts as a stall and
makes no early close. The early close takes the terms of the RTL: the held
record has stalled for a page in this cycle and the one before, the drain
was waiting in the cycle before, the queue is empty, no close is pending,
the tail table is free and the record lies in the window.

A tail moves rows into the tail table in one cycle and queues one tail entry
for them. An end-of-frame marker, or a record of the next frame, that finds
rows left takes a tail for the rows up to the frame's end, and the frame
advances in that cycle: ``base`` and the bound return to 0, the marker is
taken and a held record of the next frame becomes one of the current frame.
A record more than one row above the window whose rows below the window hold
records takes a tail for those rows, and ``base`` becomes its row less
``ROW_WINDOW - 1``, so that it is filed in the next cycle while the rows
above the tail stay in the row table. A tail needs the tail table free and
room in the queue. The model copies only the rows that the tail moves,
because the RTL never reads the copies of the others. While the tail table is
in use, a frame end closes one run a cycle and the frame advances in the
cycle of its last run, and a record far above the window closes its runs one
a cycle. A frame end that finds the table free but the queue full closes an
empty run by joining, as the RTL does. While the table is in use every record
counts as one of a row other than the oldest open row, and no early close is
made. Each entry carries the row and the frame of its records for the
checks, and frames are told apart by the low bit of their tag.

Pages come from the free list, with one page reserved for the oldest open row,
and are linked behind the row's tail. A record reaches its bucket one cycle
after it is filed, and a page that the drain frees can be taken from the next
cycle.

The drain takes the closed row at the front of the queue when it starts the
row's pages, or the oldest open row when the queue is empty, and holds the
row's tail, last slot and row number. A tail entry at the front shows the
next run of the tail, read from the tail table under the tail's frame, and
leaves the queue with its last run. The tail table is free from the cycle
after. A tail row at or above the tail's first row plus ``ROW_WINDOW`` is read
as empty, and the copy of the row a window below it is kept until then, so
that a read of the copy would be seen. The drain reads a page of an open row
only when the page has a successor, and the tail page once the row is closed.
In the cycle of a row's last issue it starts the next closed row that has
records. An entry without records takes no row buffer and leaves the queue in
any cycle in which the drain takes no other row off it and holds no open
row, also while a row is being issued. Rows enter a report order as they
leave the queue, and a row leaves the queue only while the order has room.
An issued record passes two fetch stages, the three-entry hold and the
scatter stages s0 to s2. Up to three records of a row are issued before the
row's buffer is claimed, and the row's last record only after the claim. A
buffer is claimed when it is free or in the cycle that frees it. The report
is loaded from the report order in the cycle of the previous report's
acknowledge, or when the register is empty: at once for a run of empty rows,
which is reported with its last row, and for a row with records once its last
record is in s0. The acknowledge of a report without words leaves the
buffers alone.

The top acknowledges a report, with or without skip, in any cycle in which it
is shown, and reads a buffer in any cycle in which the buffer is in READING.
Every row in a buffer has records, and the model takes every read as the
row's last, so the first read of a row comes in any cycle from the earliest
on.

=========================================== ==================================================
Check                                       Condition
=========================================== ==================================================
every page has exactly one owner            each page is on the free list or in the list of
                                            exactly one open row, queued row, tail table row
                                            still to be read or row in hand
page taken from an empty free list          never
page written and read in one cycle          the bucket write and the drain's read never meet
                                            on one page
record read out of order                    the drain reads the records of a row in arrival
                                            order
record lost in its row                      a row's last issued record is its last filed one,
                                            and an entry without pages had none filed
close passes a record's row that is then    no run closes the row of a record filed in the
filed                                       same cycle, except a refile's
younger row takes the reserved page         a record of a row other than the oldest open
                                            row, a refile, or any record while the tail table
                                            is in use, takes a new page only while two are
                                            free
record of the oldest open row lost          no close passes the held record's row, except an
                                            early close of a row that holds pages
row table entry outside the window          a row table entry with pages holds the records
                                            of the row that the window gives its slot, in the
                                            current frame, and a tail table entry still to be
                                            read those of its own row of the tail's frame
queue entry holds another row's records     the entry that the drain takes, a tail's run
                                            included, holds the records of its own row
tail table held by one queue entry          one tail entry is queued while the tail table is
                                            in use, and none otherwise
tail ends with a row left to read           the tail entry leaves with no row of the tail
                                            unread
early close while a closed row holds pages  no queued row, tail entry or closed row in hand
                                            holds a page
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
report order overrun                        no row leaves the queue while the report order is
                                            full
row reported out of order                   rows are reported by frame and row in the order in
                                            which they were closed, each once, a run of empty
                                            rows with the rows since the report before it, and
                                            an open row in hand closes as the front of the
                                            queue
the held record is taken                    liveness, so neither a deadlock nor a stall
                                            without end
pending closes are done                     liveness: the closes below a watermark are all
                                            made and the tail table is freed, also after the
                                            queue was full and a record stalled for a page
stall, early close, pending closes with     reached (cover), each in the runs that can reach
a full queue and a stalled record, hold     it
full
run cases: a run of several empty rows      reached (cover), each in the runs that can reach
closed, an empty run joining the queue's    it
last entry, an empty run leaving the queue
while a row is issued, the report order
full
tail cases: a frame's tail, one longer than reached (cover), each in the runs that can reach
the window, a tail of a record far above    it
the window, one below rows with records
that stay in the window, the open row in
hand moved to the tail table, a tail read
in several runs, a tail run of one and of
several empty rows, a frame end closing a
run and advancing the frame while the tail
table is in use, a record far above the
window closing a run then, a record filed
and a watermark taken then
refile cases: a refile, of a row with       reached (cover) in the runs with a row above
pages, of the open row that the drain       the window
holds, and a refile's cycle without a
page that only closes
=========================================== ==================================================

A row's records are kept by these checks together. A run that passes a row
with records leaves that row's entry outside the window. A join onto an
entry with records, a tail table written over while it is read, and a tail
copied from entries already emptied lose pages from their owners. A tail read
at the wrong row or under the wrong frame fails queue entry holds another
row's records or row reported out of order.

With a top that never waits, the model runs at three sizes without the
liveness checks and at two with them. Behind a top that waits it runs at two
more sizes, one of them with the liveness checks.

======================== ===== ======= ====== ===== ===== ===== ============ ======== ========= =====
Run                      Pages Records Window Frame Queue Order Top          Liveness States    Time
                               a page         rows
======================== ===== ======= ====== ===== ===== ===== ============ ======== ========= =====
writer_drain             3     2       2      3     1     2     at once      no       4,564,109 168 s
writer_drain_queue       3     2       1      2     2     2     at once      no       2,155,933 57 s
writer_drain_far         3     1       3      5     1     2     at once      no       1,865,905 58 s
writer_drain_live        3     2       2      2     1     2     at once      yes      1,336,249 120 s
writer_drain_window_live 3     2       1      3     1     2     at once      yes      672,453   51 s
writer_drain_hold        3     2       1      2     1     1     waits, skips no       2,028,349 86 s
writer_drain_hold_live   3     2       1      1     1     2     waits, skips yes      1,256,937 119 s
======================== ===== ======= ====== ===== ===== ===== ============ ======== ========= =====

Every run issues up to three records of a row before its claim, and numbers
the records of each row modulo 4. The specification's report order holds 4
rows. writer_drain has the smallest frame at which a window of 2 rows has a
refile and a frame's tail longer than the window, whose last row is read as
empty. Its queue holds one entry, so no run joins another and no frame end
finds the tail table in use with room in the queue. writer_drain_queue has
the queue of two entries for these cases, on a window of one row.
writer_drain_far has the smallest window and frame at which a record far
above the window takes a tail below a row with records that stays in the
window, with one record a page and no watermarks. writer_drain_live has no
row above the window, so writer_drain_window_live checks the liveness of the
refile and of a record far above the window on a window of one row, without
watermarks. With a window of one row the row that a refile files is the
oldest open row once its cycle ends, and it still needs two free pages, as
in the RTL. The top of these runs acknowledges every report in the cycle in
which it appears, without skip, and reads the buffer in the first cycle that
it may. writer_drain_hold puts the hold behind a top that waits and skips,
with a window of one row and a report order of one row, without watermarks
or records of the next frame, so it has no early close and no pending close
with the queue full. In writer_drain_hold_live every row is row 0.

The cuts keep each run within the time limit. In an early draft of this
model, writer_drain with a queue of two entries took 12,390,793 states and
455 s. In drafts with the same states as this model, writer_drain_hold with
a report order of two rows and records of the next frame was stopped after
259 s at 6,060,000 states, and the same run with a report order of one row
took 3,014,485 states and 143 s. Each of these runs had another check beside
it. writer_drain_window_live with
watermarks had 2,187,052 of its liveness constraints left to prove on one
thread after a search of 94 s. The liveness proof made the full runs too
long before as well: with the tail table of commit 860246e, writer_drain
with the liveness checks reached the time limit of 300 s on 4 threads with
1,713,680 of its 2,560,453 liveness constraints still to be proved.

Pages are a scalarset. The checker therefore takes the first free page in its
own order where the free list gives its lowest, which stands for any free
page, and counts states that differ only in page numbers once.

The model leaves out the link and its FIFO, tags other than the current and
the next frame (a record of an older frame is dropped as late, like one below
the base, and frames are told apart by the low bit of their tag), DISCARD and
the resets, ``CONTROL.ENABLE``, the scatter's data, forwarding and occupancy
maps, the word counts, and the readout's credits. The queue depth, report
order, window and page count of the specification are far above the sizes in
the table. No run has both a queue of two entries and a window of two rows or
more, so joins and frame ends while the tail table is in use are checked only
on a window of one row, where no rows stay in the window above a tail. Taking
the reserved page for a refile loses no record at these sizes, and the check
younger row takes the reserved page catches that fault directly.

Model and RTL
-------------

Where the specification leaves a detail open, the model follows the RTL of
commit 422cb6d. A frame end that finds the tail table free but the queue
full closes a run of empty rows at ``base`` by joining it to the queue's
last entry, and the frame advances if that run reaches the frame's end. A
close below a pending bound runs up to the bound, also in the cycle of a
refile, so the run at ``base`` that a refile closes can be longer than one
row when that row holds no records.

The model differs from the specification and the RTL in one place. While
the tail table is in use, both advance ``frame_tag`` and take the marker in
the cycle after a frame end's last run, when no rows are left. The model
advances the frame in the cycle of the last run, so its input waits one
cycle less. Neither order loses or reorders a row.

Planted faults
--------------

Each fault is a patch in ``model/murphi/faults`` that states the error
expected, on one ``expect:`` line for each error that can catch the fault
first, and the target fails when the model fails with any other. All are
caught. A liveness property is caught only once the whole state space has been
searched. With more than one thread the search order varies, so a fault
reached by two checks at about the same depth is caught by either. In up to
sixteen runs of each fault's compiled model on 4 threads,
core_reset_clears_read_pointer was caught first as entry read that holds no
record in 4, merge_takes_highest_row as report of the merge's frames skipped
in 2, and drain_reads_partial_page as a read of a bucket slot that was never
written, the same fault reached before its write, in 1. One run of ``make
model-faults`` caught early_close_ignores_drained_row first as early close
while the drain has a page to read. These four patches name both errors. In
drafts of commit d5cc664, join_across_frames was caught first once as tail
table held by one queue entry, because a tail's cycle did not yet clear the
join itself, and tail_read_under_current_tag as queue entry holds another
row's records, whose check now compares rows only. A fault that read the
tail's runs from the row table was caught first by two different checks in
three runs, and tail_copies_emptied_table took its place. At commit d5cc664
``make model-faults`` with ``THREADS=4`` caught all 45 faults.

=================================== ======================== =================================================
Fault                               Run                      Caught as
=================================== ======================== =================================================
clear_before_acknowledge            link_window_fifo         FIFO holds at most its depth
short_link_reset                    link_window_fifo         FIFO holds at most its depth
core_reset_clears_read_pointer      link_window_fifo         credit returned beyond the FIFO depth, or entry
                                                             read that holds no record
credits_kept_through_link_reset     link_window_fifo         no credit held through a link reset
pop_in_core_reset                   link_window_fifo         record taken from the FIFO in reset
power_up_after_link_reset_ended     link_window_fifo         writer ahead of its sender
skipped_frames_not_closed           link_window_fifo         row reported out of order
merge_starts_at_oldest              link_window_merge        tile taken as empty for a row that it has not
                                                             reported
stale_rows_not_skipped              link_window_merge        tile taken as empty for a row that it has not
                                                             reported
merge_waits_for_equal_tags          link_window_merge        deadlock
skip_keeps_report                   link_window_merge        progress (liveness)
run_reported_by_first_row           link_window_merge        row reported out of order
known_rows_only_last                link_window_merge        merge waits for a tile that has reported the row
known_newer_frame_ignored           link_window_merge        merge waits for a tile that has reported the row
merge_takes_highest_row             link_window_merge        tile taken as empty for a row that it has not
                                                             reported, or report of the merge's frames
                                                             skipped
partial_decision_without_words      link_window_merge        row decided without words
no_reservation                      writer_drain             record of the oldest open row lost
early_close_ignores_drained_row     writer_drain             early close while a closed row holds pages, or
                                                             early close while the drain has a page to read
drain_reads_partial_page            writer_drain             page written and read in one cycle, or a read of
                                                             a bucket slot never written
page_freed_early                    writer_drain             every page has exactly one owner
late_below_bound_filed              writer_drain             close passes a record's row that is then filed
early_close_without_settling        writer_drain             early close while the drain has a page to read
refile_keeps_head                   writer_drain             every page has exactly one owner
refile_as_oldest                    writer_drain             younger row takes the reserved page
refile_ignores_full_queue           writer_drain             row table entry outside the window
row_table_kept_at_tail_start        writer_drain             row table entry outside the window
empty_run_passes_records            writer_drain             row table entry outside the window
empty_run_queued_by_first_row       writer_drain             row reported out of order
join_at_queue_front                 writer_drain             row reported out of order
tail_copies_emptied_table           writer_drain             every page has exactly one owner
tail_read_under_current_tag         writer_drain             row reported out of order
tail_limit_ignored                  writer_drain             queue entry holds another row's records
tail_leaves_with_first_run          writer_drain             tail ends with a row left to read
oldest_row_in_tail                  writer_drain             younger row takes the reserved page
empty_run_without_order_room        writer_drain             report order overrun
join_across_frames                  writer_drain_queue       row reported out of order
join_onto_records                   writer_drain_queue       every page has exactly one owner
tail_into_busy_table                writer_drain_queue       tail table held by one queue entry
frame_advances_before_last_run      writer_drain_queue       row reported out of order
window_tail_moves_whole_table       writer_drain_far         every page has exactly one owner
closes_wait_for_stalled_record      writer_drain_live        pending closes are done (liveness)
hold_takes_only_when_blocked        writer_drain_hold        record lost or duplicated before s0
early_bypass_to_s0                  writer_drain_hold        early record in s0 before its buffer's claim
four_early_records                  writer_drain_hold        hold overrun
write_back_in_s3                    writer_drain_hold        buffer read before its write-back
=================================== ======================== =================================================

The faults of the runs show these cases. empty_run_passes_records lets a run
of empty rows run on to its limit past a row with records, whose entry is then
left behind ``base``. join_at_queue_front joins an empty run to the queue's
only entry, which the drain takes off in the same cycle, so the joined rows
are never reported. join_across_frames keeps the join open over a frame's end,
so a run of the next frame stands for the last rows of the frame before.
tail_limit_ignored reads a tail row a window above the tail's first row with
the copy of the row below it, the case that the locked stream test found in
the RTL of commit f94b4f3 before the model had the tail table.
frame_advances_before_last_run advances the frame with the first run of a
frame end while the tail table is in use, and the frame's later rows are never
reported. window_tail_moves_whole_table moves the rows that stay in the window
into the tail table as well, and their pages leave every list.

A refile that links its new page behind the old row's tail page but starts a
new head is not an error: the drain stops at a closed row's tail page and
never follows that link. The model of two sets of row entries passed with it
(4,423,357 states), so it is not kept as a fault. Nor is an early close in the
cycle of a refile that finds no page, because the model cannot tell it apart
(Unreached cases).

Six faults were retired with their rules. tail_files_above_first_window,
marker_taken_in_tail and tail_ends_early planted faults in the waits of the
former tail, for a record of the next frame above its first window, for an
end-of-frame marker and for the tail's end, which the frame advancing in the
tail's own cycle removed. tail_closes_from_row_table and tail_end_row_ignored
closed the tail's rows one a cycle, which the drain's reading of the tail
entry replaced. tail_limit_ignored plants the second of them in that reading,
and tail_copies_emptied_table, tail_read_under_current_tag and
tail_leaves_with_first_run plant faults in the copy and the reading of the
tail. empty_row_passes_hand reported a closed row without records while the
drain still held the row before it, which the report order now allows, and
empty_run_without_order_room plants its fault in the report order instead.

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
derivative's cases were written, and the base's cases regenerate unchanged,
so none of them reaches that state.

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

**Tile ahead of the merge by more than half the tag range.** The first model
of the merge that takes reports without words at once had no bound on the
senders beyond their writers, and link_window_fifo failed report of the
merge's frames skipped. Tile 0 sent a watermark for row 3 and an end-of-frame
marker, and its writer reported rows 0 to 2 of frame 0 as one run without
words. A link reset followed, and the sender went on at tag 3 after skipping
two tags. The merge started at frame 0 and took the report at once, but had
not yet decided the frame's last row. The writer closed the skipped frames 1
and 2 as one run each, which the merge also took at once, and then reported
row 0 of frame 3 without words. Tag 3 is older than 0 modulo 5, so the
merge skipped the report. With 255 tags a tile whose frames hold no records can run 128 frames
ahead of a merge that waits, for example for a tile whose link is in reset or
for an output that the host does not read. Its next report then looks older
than the merge's frame and is skipped, and the words of a row with records
are lost. Before the merge took reports without words at once, every report
of a tile waited for the merge, so the writer and then the link were held
within a frame of it. The merge now holds a report without words that is 64
or more frames ahead (specification, Row merge), and the models assume a
bound on the senders in its place (Link and window model). Testbench case
(port test ``lead_frames``): tile 0 sends frames 1 to 198 without records and
frame 199 with records while tiles 1 to 3 wait. Before the hold the stream
stopped after 102 of its 161 words, with tile 0's reports skipped, and the
run ended on the watchdog.

Unreached cases
---------------

In link_window_merge every case of the merge's choice is reached, a report
with words left pending for a newer frame or for a later row and a tile
known to be empty for a later frame among them (covers). Before the merge
took reports without words at once, a tile was never taken as empty for a
row in either run.

The early close's condition that no close is pending never decides in
writer_drain. Closes are pending only after a watermark that closed a run in
its own cycle, and each later close follows in the next cycle or waits for a
full queue, so the queue is never empty while closes are pending. Without
that condition, on a draft of commit d5cc664 with the same states,
writer_drain passed with the same 4,564,109 states as with it.

The early close's condition that the held record lies in the window (the
RTL's ``~want_close``) never decides either. A record that stalled in the
cycle before is still the held one, and a record one row above the window
that stalls closes the run at the base in that cycle, so in the next cycle
it lies in the window. A refile's cycle therefore never follows a stall.
Without the condition, on the same draft, writer_drain passed with the same
4,564,109 states as with it. In the RTL such an early close would close no
further row and only count an overflow, and the model counts neither stalls
nor overflows.

The early close's condition that the tail table is free never decides: the
tail entry stays in the queue while the table is in use, which the check
tail table held by one queue entry confirms, and the early close needs an
empty queue.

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
* A run of empty rows is queued and reported once, by its last row. It joins
  the queue's last entry only when that entry is a run of empty rows of the
  same frame behind the queue's front, because the drain may take the front
  in the cycle of the join, and a run of the next frame must not stand for
  the rows of the frame before.
* The cycle of a tail copies the row table into the tail table, empties the
  entries of the rows that it moves and queues one entry for them. The drain
  reads the tail's runs from the tail table at the queue's front, under the
  tail's frame, and the table is free only from the cycle after its last run
  leaves, so a tail never writes over a table that is still being read.
* A tail row at or above the tail's first row plus ``ROW_WINDOW`` is read as
  empty, because its copied entry belongs to a row that the tail has already
  read.
* While the tail table is in use, every record counts as one of a row other
  than the oldest open row for the reserved page, and no early close is
  made.
* A record one row above the window is filed in the cycle that closes the
  run at the base, into that row's entry as a new list, and counts as a row
  other than the oldest open row for the reserved page. With a window of
  one row it is the oldest open row after that cycle, and the rule then asks
  for one page more than needed. Without a page the run is closed all the
  same, and the cycle counts as a stall and makes no early close.
* A close waits while the closed-row queue is full, unless its run of empty
  rows can join the queue's last entry. So do the closes below a watermark,
  which the writer makes one run a cycle while it files the records at or
  above the watermark. A record below the watermark is late while its row
  waits to close, so no close passes a row that a record is filed into.
* Up to three records of a row may be issued before the row's buffer is
  claimed. They wait in the hold and enter s0 only from the claim, and the
  row's last record is issued only after the claim, so the hold never holds
  records of two rows.
* The report is loaded as the row's last record is in s0. The acknowledge,
  the first credit a cycle later and the read in the cycle after the credit
  put the row's first read after that record's write-back in s2.
* The merge takes a report without words at once as the tile's known empty
  rows, takes as the row the lowest one in which some tile may still have
  words, and decides a part of a row only with a report that it uses, so
  that every row it decides but a frame's last holds words.
* The merge holds a report without words that is 64 or more frames ahead of
  its frame, so that a tile whose frames hold no records stays within 64
  frames and its queue of the merge, well short of the 128 at which its
  reports would look older (Counterexamples). The models do not hold reports
  and assume instead that the senders stay within ``LEAD`` frames of the
  merge, so the hold itself is checked only by the port test ``lead_frames``.
