Neches-ERS specification
========================

Neches-ERS sorts the electron-event records of the four sensor readout tiles of
a counting cryo-EM camera into raster order and codes them into a stream of
64-bit words. It is the IHP SG13G2 port of a sky130 part and keeps that part's
register map, cycle latencies and pin order. The partition ``tile_sorter`` is
hardened once and placed four times, as ``u_tile0`` to ``u_tile3``. The top
``ers_top`` holds the merge, the Rice encoder, the output buffers and the
AXI4-Lite registers. The sky130 version is synthesized only, at 80 MHz, as the
reference netlist.

What is seen at the ports and registers, fully enough to verify from, is in
the interface manual (doc/interface.rst). This manual gives the function,
the sizes and the implementation plan. The link, window and merge protocol
and the writer and drain pipeline were model-checked before their RTL was
written, as the protocol models manual (doc/models.rst) describes, and the
rules that those models settled are stated here.

Records and frames
------------------

A record is 32 bits.

======= ==========================================
Bits    Field
======= ==========================================
31:24   frame tag, 0 to 254 in order, wrapping
23:12   row, 0 to 4095
11:2    column within the tile, 0 to 1023
1:0     sub-pixel code
======= ==========================================

A record with tag 255 is a marker. Its row field is a watermark and its
column bit 0 (record bit 2) marks the end of the frame. The other column bits
and the sub-pixel code of a marker are ignored.

A frame is ``FRAME_ROWS`` rows of 4096 pixels, tile 0 at the left
(pixels 0 to 1023 of the row), tile 3 at the right. ``FRAME_ROWS`` is the
register field ``FRAME_ROWS_M1`` plus one, 1 to 4096. The pixel index within
a frame is ``row * 4096 + tile * 1024 + column``.

Tags are compared modulo 255. A tag ``a`` is *newer* than ``b`` when
``(a - b) mod 255`` lies in 1 to 127, and *older* when ``(b - a) mod 255``
lies in 1 to 127.

After a reset of both the core and a tile's link (power-up), the sender's
first frame on that link has tag 0. Records of one frame arrive before those
of the next, and within a frame a record may arrive at most
``ROW_WINDOW - 1`` rows behind the highest row seen. Frames follow one another
in tag order. A sender may skip tags, for example after its own reset.

Tile sorter
-----------

Ingress FIFO
~~~~~~~~~~~~

A 16-entry asynchronous FIFO carries records from ``link_clk`` to
``core_clk``. Its pointers cross in Gray code through two-flop synchronizers.

The sender holds no credit after reset. Once both sides of the FIFO are out
of reset, the write side grants 16 credits, one ``link_credit`` pulse per link
cycle, and then one pulse for every entry that the read side frees. The
sender may send one record per credit that it holds, at most one per link
cycle. No credit is granted while either side of the FIFO, or the writer, is
in reset.

The read side holds the oldest record in an output register, from which the
writer takes it. Outside the core reset the register takes the next entry of
the FIFO, if there is one, in every cycle in which it is empty or the writer
takes its record, so it fills whatever the writer's state. Each load frees an
entry and returns its credit. While ``CONTROL.ENABLE`` is clear or the writer
waits with a held record, a tile therefore holds at most 17 records that the
writer has not taken, 16 in the FIFO and one in the output register. From an
empty FIFO and output register the sender can then place exactly 17 records,
because the first of them returns one credit beyond the 16.

The FIFO is reset by the link reset alone. The core reset leaves it, its
contents and the credit count intact, and no entry is popped while the core
reset lasts. A link reset clears both pointers by a handshake, so that the
read side never sees a stale difference of pointers:

#. The link reset reaches the core side through a two-flop synchronizer.
   From that cycle on the read side pops nothing and holds its pointer at 0.
#. The read side's reset state returns to the link side through a second
   synchronizer, as the acknowledge.
#. Only after the acknowledge does the write side clear its pointer, and it
   grants no credit until the link reset has ended and the acknowledge has
   dropped again.

Records still in the FIFO when a link reset starts are discarded. A record
already in the output register has returned its credit and is kept, and the
writer takes it as usual after the reset. Until then the sender's 16 new
credits fill the FIFO behind it. The output register is emptied only when a
link reset and the core reset overlap (power-up). A link reset does not reset
the bucket writer.

Bucket writer
~~~~~~~~~~~~~

The writer files each record under its row in a circular window of
``ROW_WINDOW`` rows. The window covers rows ``base`` to
``base + ROW_WINDOW - 1`` of the current frame ``frame_tag``. The parameter
was set to 96 at the first synthesis, the value within the accepted 32 to 96
that comes nearest the estimate of 17,000 cells for the partition
(12,959 cells at 32, 14,647 at 64 and 16,572 at 96).

The writer takes records from the FIFO only while ``CONTROL.ENABLE`` is set.
Each record and marker is handled in order, as follows.

============================================ ====================================================
Input, in state OPEN                         Action
============================================ ====================================================
record, tag = ``frame_tag``, row below base  dropped, counted as late
record, tag = ``frame_tag``, row at or       dropped, counted as late
above ``FRAME_ROWS``
record, tag = ``frame_tag``, row above the   every row from ``base`` to ``row - ROW_WINDOW`` is
window                                       closed, ``base`` becomes ``row - ROW_WINDOW + 1``,
                                             and the record is filed
record, tag = ``frame_tag``, in the window   filed
record, tag newer than ``frame_tag``         every row from ``base`` to ``FRAME_ROWS - 1`` is
                                             closed, then every row of each skipped frame
                                             (tags ``frame_tag + 1`` up to the record's tag
                                             less one), then ``frame_tag`` becomes the record's
                                             tag, ``base`` becomes 0, and the record is then
                                             handled as a record of ``frame_tag``; the closes
                                             run behind the new frame as the frame's tail
                                             (below)
record, tag older than ``frame_tag``         dropped, counted as late
marker, watermark ``W``                      every row from ``base`` to ``min(W, FRAME_ROWS) - 1``
                                             is closed
marker with end of frame, watermark ignored  every row from ``base`` to ``FRAME_ROWS - 1`` is
                                             closed, ``frame_tag`` advances by one (254 wraps
                                             to 0) and ``base`` becomes 0; the closes run
                                             behind the new frame as the frame's tail (below)
============================================ ====================================================

Rows are closed in runs, one run per core cycle. A run is the row at ``base``
if it holds records, or else the rows from ``base`` up to the next row that
holds records or up to the end of the rows to close, whichever comes first,
none of which holds a record. Closing a run queues it for the drain, so that
every tile delivers every row of every frame: a row with records as itself,
and a run of empty rows as one entry that stands for all of them and carries
its last row. A run of empty rows joins the last entry of the queue instead
when that entry is a run of empty rows of the same frame and is not the
queue's front, so that a full queue still takes empty rows. A watermark is
taken in one cycle, and that cycle also closes the run at ``base`` when
``base`` lies below the watermark. The watermark becomes the writer's
``bound`` if it is above the current one, and the runs from ``base`` up to
``bound - 1`` are then closed one a cycle in the cycles that follow, while
the writer goes on with the input. A lower watermark leaves ``bound`` as it
is. ``bound`` is cleared by a core reset and whenever ``base`` returns to 0
for a new frame. A record below ``bound`` is late even while its row's close
is still pending. ``base`` stays the oldest row not yet closed, so a record is
filed only while its row lies from ``base`` or ``bound``, whichever is
higher, up to ``base + ROW_WINDOW - 1``. A record above that is handled as a
record above the window. The rows below its window, from ``base`` to its row
less ``ROW_WINDOW``, close in the cycle that takes the record when it lies
one row above the window, when those rows hold no records (they are then one
run), or, when they hold records and the tail table is free, as a tail
(below). In that cycle the record is filed into the entry of the last row
that closes, started afresh on a new page, so it costs no cycle while a page
is free for it. Otherwise its runs close one a cycle, the record is filed in
the cycle after the last, and its closes hold the input meanwhile. Without a
free page the rows are closed all the same, and the record waits in the
window, each cycle counted as a stall.

The row table holds ``ROW_WINDOW`` row entries, and row ``r`` lies in entry
``r mod ROW_WINDOW``. A tail table of as many entries holds the rows of a
tail.

A tail moves rows of the row table to the tail table in one cycle and queues
a single tail entry for them. It is taken by an end-of-frame marker, or a
record with a newer tag, that finds rows of ``frame_tag`` left to close
(``base`` at most ``FRAME_ROWS - 1``), for the rows from ``base`` to
``FRAME_ROWS - 1``, and by a record above the window as stated above, for
the rows from ``base`` to its row less ``ROW_WINDOW``. It needs the tail
table free and room in the queue. A tail whose first row is the oldest open
row that the drain is reading gives that row's close: the drain goes on from
its current page with the row's tail page and last slot from the tail
(Drain and row buffers). The cycle of the tail copies the row table
into the tail table and empties the entries of the rows that it moves. For
the marker or the record with a newer tag, ``frame_tag`` advances by one in
that cycle, ``base`` returns to 0 and the marker is taken. For the record
above the window, ``base`` becomes the record's row less
``ROW_WINDOW - 1``. Rows of the tail from ``base + ROW_WINDOW`` at the tail's
start up share their entries with rows below them and hold no records, since
no record is filed above the window. When the tail entry reaches the front
of the queue, the drain reads the tail's rows from it in runs, one run at
each of its takes, as it reads queued entries, under the tag that the rows
were closed with, and the tail entry leaves the queue with its last run. The
tail table is free again from the cycle after that. The writer goes on with
the input meanwhile, and its own closes queue behind the tail entry. While
the tail table is in use, an end-of-frame marker or a record with a newer tag
that finds rows left closes them one run a cycle, and ``frame_tag`` advances
in the cycle after the last run, or takes a tail for the rows still left once
the tail table is free. A record whose tag skips frames thus closes the rows
of each skipped frame in turn, one run for a skipped frame without records.
While the tail table is in use, every record counts as a record of a row
other than the oldest open row for the reserved page, and no early close is
made (Page store).

The queue of closed rows holds 16 entries. While it is full, closes that
cannot join its last entry wait, and the writer goes on filing records
within the window, and a watermark is still taken in one cycle.

After a core reset the writer is in state DISCARD, except after power-up (see
Resets). In DISCARD the writer drops every record of ``frame_tag`` and every
older record, counted as late, and ignores watermarks. An end-of-frame marker
advances ``frame_tag`` and enters OPEN with ``base`` at 0. A record with a
newer tag sets ``frame_tag`` to that tag, enters OPEN with ``base`` at 0, and
is then handled as a record of ``frame_tag``; frames skipped in DISCARD are not
closed. ``frame_tag`` itself is kept through a core reset alone and through a
link reset alone, so that a tile that sends only markers still knows its
frame.

Page store
~~~~~~~~~~

Storage is 128 pages of 8 records. Page ``p`` lies in bucket bank ``p[0]`` at
address ``{p[6:1], slot}``. Each open row keeps a linked list of its pages,
and a free list supplies them. The last page of a row is its tail; a record
goes to the tail's next slot, or to a new page when the tail is full or the
row has none.

One page is reserved for the oldest open row. A record for any other row gets
a new page only while at least two pages are free. When no page is available
to it the writer holds the record, the FIFO fills and the credits stop. The
stall counter counts each core cycle in which the writer holds a record for
want of a page.

If the held record cannot get a page, no closed row is queued for the drain,
and the drain has no full page of the oldest open row left to read, the writer
closes the oldest open row early (``base`` advances by one) and counts one
window overflow. The condition must hold for two consecutive cycles, which
lets the drain's registered state settle, no row below a watermark may be
waiting to close, and the tail table must be free. Records that arrive later
for that row are counted as late,
and a held record whose own row was closed early is dropped and counted as
late. A closed row that the drain has taken off the queue counts as queued
until its last record is issued. An open oldest row that the drain is reading
does not, and a page that the drain is part way through counts as a page to
read. A page is back in the free list in the cycle after the drain issues its
last record, before the condition can hold for two cycles. The reservation
makes an early close happen only when the younger rows hold 126 pages or
more: the oldest row's tail page, full or not, and the reserved page take the
other two, because the drain reads the tail page of an open row only once the
row is closed. Note that the rule asks
for no page available, not an empty free list: with one free page and a
record of a younger row waiting, waiting for the free list to empty would
never end.

The bucket banks store the column and sub-pixel code of each record; the row
and tag are known from the row's list.

Drain and row buffers
~~~~~~~~~~~~~~~~~~~~~

The drain works on the oldest row that has not been delivered, which is either
the oldest closed row in the queue or the oldest open row. While the row is
open it reads only the pages that already have a successor in the row's list,
which are full. It reads the tail page once the row is closed, and frees each
page in the cycle in which it issues the page's last record. Records of a row
are scattered in arrival order.

A closed row is taken off the queue when the drain starts its pages. The open
row is taken only while the queue is empty, and its own close is then the
next queue entry, which the drain takes off as the row's close. The drain
holds a row until its last record is issued. In the cycle in which the last
record of a row is issued, the drain starts the next closed row of the queue,
so the records of consecutive rows are issued back to back. A closed row
without records, or a run of them, takes no row buffer. It leaves the queue
in any cycle in which the drain takes no other row off it, also while the row
before it is still being issued. Rows enter a report order of four entries as they leave the
queue, and a row leaves the queue only while the order has room.

Each row buffer holds 256 words of 4 pixels. Pixel ``c`` of the tile lies in
word ``c[9:2]`` at bits ``4 * c[1:0] + 3`` down to ``4 * c[1:0]``: the upper
two bits are the hit count (0 to 3, saturating at 3) and the lower two the
sub-pixel code of the first hit. The drain fills one buffer while the other is
read out. Rows with records take the two buffers in turn. A row's buffer is
claimed when it is free, or in the cycle that frees it: the cycle in which its
last occupied word is read, or the cycle after the top's acknowledge of a
skipped row. Up to three records of a row are issued before the claim and
wait in a three-entry hold ahead of s0. A record enters s0 in the cycle after
the claim, three cycles after its issue or in the cycle after the record
before it, whichever is latest. The row's last record is issued only once the
row has its buffer, so the
drain never moves on from a row without one. The hold grows only while its
oldest record waits for a claim, and it then holds records of that row alone.

The scatter is a read-modify-write in three stages. A record's word is read on
the read port of the buffer in stage s0, three or more cycles after the record
is issued, and written back on the write port two cycles later, in s2. A record
whose word is still in flight takes the new value from a forwarding path,
because the macro does not resolve a read and a write of one address in one
cycle. A 256-bit occupancy map per buffer marks the words written in the
current row; a word whose bit is clear is taken as zero, so the buffer is
never cleared. The map is looked up in s0, and a record adds an occupied word
to its row's count when the word's bit is clear and neither record in s1 and
s2 holds the same word of the same buffer. Forwarding compares buffer and word
too, because consecutive rows follow each other in the pipeline. The count is
therefore final when the row's last record leaves s0. A word's map bit is set
as it is written back in s2, and a claim's clear of the map wins over a set in
the same cycle. Two rows of one buffer never meet in the pipeline: the skip
that frees a buffer earliest takes effect with the old row's last record in
s2, and the new row's first record reaches s0 a cycle later.

The drain reports a closed row to the top with its tag, row and the number of
occupied words, in the cycle after its last record was in s0, while that
record is still on its way to the write-back. The top may acknowledge a report
in the cycle in which it appears and may give the row's first credit in the
next cycle. A credit reads the buffer in the cycle after it, so the first read
comes at the earliest in the cycle after the last record's write-back, and the
readout's search sees the last word's map bit. The report register holds one
report. The next report is that of the next row in the report order. It is
loaded in the cycle in which the top acknowledges the one before: at once for
a row without records, which is reported with 0 words, and for a row with
records once its last record has been in s0. A run of empty rows is reported
once, with its last row and 0 words, and the rows before it since the tile's
previous report are then reported with it. The register therefore never
shows a report that was taken, and a row's report never overtakes the report
of an older row. The occupancy map of a skipped buffer is cleared when the
buffer is next claimed. During readout the drain finds the next occupied word
at or after its position in one cycle, reads it and clears its bit. The
buffer is free again after its last occupied word has been read, or in the
cycle after the top skips the row.

Top
---

Row merge
~~~~~~~~~

The merge holds the current frame ``F`` and row ``r``. After a core reset it
waits until all four tiles report a row, with words or without, and takes
``F`` as the newest tag of those four reports, with ``r`` at 0. No report is
taken before that.

For each row ``r`` of frame ``F`` it needs to know of every tile whether the
tile has words in it. A tile's oldest report is

* skipped (acknowledged with skip, never read) while its tag is older than
  ``F``, or its tag is ``F`` and its row is below ``r``;
* taken at once, when it has no words, is not skipped and its tag is fewer
  than 64 frames newer than ``F``: the merge keeps the tag and row of each
  tile's last such report, and the tile is known to be empty in row ``r`` of
  ``F`` while that tag is newer than ``F``, or is ``F`` with that row at
  ``r`` or above, since the tile reports its rows in order; it is dropped
  once ``F`` is newer than its tag;
* held, with the tile taken as empty for row ``r``, when it has no words and
  its tag is 64 or more frames newer than ``F``, until ``F`` comes within 64
  frames of it;
* used for row ``r`` when it has words, its tag is ``F`` and its row is
  ``r``;
* left pending, with the tile taken as empty for row ``r``, when it has words
  and its tag is newer than ``F``, or its tag is ``F`` and its row is above
  ``r``.

A tile without a report is empty for row ``r`` when it is known to be empty
there, and is otherwise not yet known. A held report stops the tile's drain,
so a tile whose frames hold no records runs at most 64 frames and the rows
of its closed-row queue ahead of the merge, well within the 127 frames after
which a tag would look older than ``F``. While no tile of a row is decided,
the merge takes as ``r`` the lowest row in which some tile may still have
words: the row of a report with words, the row after a tile's known empty
rows, or the current row for a tile not yet known, and the frame's last row
when no tile may have words in ``F`` before it. The rows before it hold no
words on any tile and cost no cycle.

The tiles of row ``r`` are decided in order, tile 0 first. A tile is decided
as soon as it is used, left pending or known to be empty, and every tile
before it in the row is decided, without waiting for the tiles after it. One
decision takes the longest run of such tiles, so a row whose four tiles are
known is decided in one cycle. A part of a row is decided only with a report
that it uses, and ``r`` is then fixed until the row is done. A whole row is
decided also when every tile is left pending or known to be empty, and the
frame's last row is then done as well. A decision
acknowledges the used reports and queues their words for streaming. The
queue holds two jobs, the one being streamed and one more. A decision that
takes more tiles of the row of the queue's last job adds their words to that
job, in the first bank or the second, whichever holds it. Another decision
that queues words, or the end of the frame, waits while
both jobs are taken, and a decision without either does not wait. The merge
streams the occupied words in raster order, with one credit to the tile for
each word. Once the next tile is decided, its credits start in the cycle
after the last credit of the tile before, within a row and from row to row,
so that neither change costs a cycle. The acknowledge is registered, so a
tile's next report is seen two cycles after the one before. After row
``FRAME_ROWS - 1`` the merge queues the end-of-frame request behind the
frame's last words, which costs one cycle of the credit stream, and then
advances ``F`` by one and sets ``r`` to 0.

Rice encoder
~~~~~~~~~~~~

The encoder has four lanes, one per pixel of a word. Each pixel whose hit
count is not zero is an event, coded in lane order. Its run ``n`` is the
number of pixels between the previous event of the frame and this one
(``p - p_prev - 1``, with ``p`` the pixel index), or before it for the frame's
first event (``p``). With ``RICE_K`` = 5,
``q = n >> 5`` and ``m = n mod 32``:

============== ======================================================= ===========
Case           Code, first bit first                                    Length
============== ======================================================= ===========
``q`` < 16     ``q`` ones, one zero, ``m`` in 5 bits, hit count in 2    ``q`` + 10
               bits, sub-pixel code in 2 bits
``q`` >= 16    16 ones, ``n`` in 24 bits, hit count, sub-pixel code     44
============== ======================================================= ===========

All fields are sent most significant bit first. After the last row of each
frame the encoder emits the end-of-frame code: the same code with ``n`` the
number of pixels from the last event (or the start of an empty frame) to the
end of the frame, that is ``FRAME_ROWS * 4096 - p`` where ``p`` is one past
the last event's pixel index (0 for an empty frame), and hit count and
sub-pixel code 0. The escape field holds ``n`` modulo 2^24. Only the
end-of-frame code of an empty frame of 4096 rows has ``n`` = 2^24, which is
sent as an escape with the field 0; since a run of 0 is never escaped, a
decoder reads it unambiguously. A hit count of 0 therefore marks the end of a frame, and a
decoder can place every event even in empty frames and after the last event.

Fraction framer
~~~~~~~~~~~~~~~

A dose fraction is ``FRACTION_FRAMES`` frames (register field
``FRACTION_FRAMES_M1`` plus one, 1 to 256). Each fraction starts on a word
boundary with one header word:

========= ===============================================
Bits      Header field
========= ===============================================
63:48     sync pattern 0xE5C0
47:32     fraction number, 0 after a core reset, wrapping
31:24     tag of the fraction's first frame
23:16     ``FRACTION_FRAMES_M1``
15:13     ``RICE_K`` (5)
12        0
11:0      ``FRAME_ROWS_M1``
========= ===============================================

The codes of the fraction's frames follow, packed from bit 63 of each word
down. After the end-of-frame code of its last frame the fraction is padded
with zero bits to the end of the word, and that word is sent with
``out_last``. A fraction of empty frames is its header followed by its
end-of-frame codes.

Bit packer and output
~~~~~~~~~~~~~~~~~~~~~

The packer takes up to four codes a cycle and emits at most one 64-bit word a
cycle. It stalls the encoder, and through it the merge, when it cannot take a
cycle's codes. The header passes through the packer as a 44-bit and a 20-bit
code when the fraction's first code arrives, at the cost of one stall cycle;
another follows when a fraction's last end-of-frame code runs past the end of
a word. A cycle of escape codes longer than the space left in two words is
taken over several cycles. The header's tag is the merge's starting frame,
advanced by one at every end-of-frame code.

The merge lands the tiles' words in a buffer of 6 entries and keeps at most 6
credits outstanding, so that the buffer empties after a stall once the
credits pause, and the latency then returns to its minimum.

The output FIFO holds 512 words in two single-port 256x64 banks. Word ``i``
goes to bank ``i mod 2``. When a write and a read need the same bank in one
cycle, the read goes ahead and the word waits in a hold register, from which
it is written in the next cycle. That cycle's read, if any, is of the next
word and needs the other bank, so a held word never waits twice and a read of
a stored word is never refused. A word counts as stored once it is in its
bank. A queue beside the FIFO holds the positions of fraction-ending words,
for ``out_last``; it holds 4 positions, and the packer stalls while it is
full.

The output stage is a registered valid/ready interface with a queue of three
words behind the output register. A read returns its word two cycles after
the fetch. The stage fetches while the output register, the queue and the
reads in flight hold fewer than four words, a count kept in a register, so the
fetch does not depend on ``out_ready``. A packed word reaches ``out_valid`` at
least 4 cycles after the packed word register, because the output FIFO has no
bypass. ``out_valid`` is high in every cycle in which a word that entered the
output FIFO 4 or more cycles earlier has not yet been transferred, whatever
the packer writes meanwhile.

While neither the output nor the packer stalls, a row-buffer read reaches its
packed word register in at most 10 core cycles. The design reaches it in 7,
because the packer's shift and merge write the packed word register
directly; the table gives the budget:

======= ====================================================================
Cycle   Stage
======= ====================================================================
0       row-buffer address at the macro
1       macro access, data registered at the macro edge, driving the row bus
2       top input register
3       merge register
4, 5    encoder (pixel decode and runs, then code words and lengths)
6, 7    packer (bit offsets, then shift and merge)
8       packed word register
9       spare
======= ====================================================================

Throughput
----------

Each tile accepts one record per link cycle while storage is free, 400
million records a second in all, or 3.48 a core cycle at 8.70 ns and 3.20 at
8.00 ns. The merge delivers one occupied word, four pixels, per core cycle, so
the encoder codes up to four events a cycle and the packer emits up to one
word a cycle.

The full input rate is sustained while all of these hold:

* the occupied words of the rows hold 3.5 records or more on average, where
  a row without records holds no word and no row buffer;
* a record of a row other than the oldest open row, and every record while
  the tail table is in use, finds at most 126 pages in use, counting every
  page whose last record has not been issued, of closed and open rows alike,
  where a row of ``n`` records holds ``ceil(n / 8)`` pages;
* the codes average at most 64 bits per core cycle, which is 18.4 bits per
  record at 8.70 ns and 20.0 at 8.00 ns.

Watermarks are not needed for the rate, and the rows of a frame may arrive
in any order that the window allows, with the exceptions below. The drain
issues a record a core cycle and the merge an occupied word of the four tiles
a core cycle. Rows without records cost neither of them a cycle: the writer
closes them in runs, the drain reports a run once, and the merge passes the
rows in which no tile has words. With 3.5 records or more in an occupied
word, closed rows therefore leave the queue as fast as the links open new
ones, with a margin of about 0.6% at 8.70 ns. A frame's rows that are still
open at its end, and the rows below a record far above the window, move to
the tail table in one cycle and are read from there while the writer goes on
with the input (Bucket writer).

The input waits, and the rate falls below one record per link cycle, in
these cases:

* A tail that finds the tail table still in use. The frame's end, or the
  record above the window, then closes its rows one run a cycle into the
  queue behind the tail entry, each run holding the input for a cycle, and
  waits once the queue is full until the tail before it has been read. A
  frame that ends with more runs (each row with records and each gap between
  them) than the queue has room for, while the tail of the frame before it is
  still being read, therefore waits, for example a frame of 20 rows with
  records after one of 96.
* Rows whose occupied words differ in number from tile to tile. The merge
  streams the rows in raster order and each tile has two row buffers, so a
  tile scatters at most the row after the one that the merge reads from it,
  and the tile with the most words in a row sets the pace of that row.
* Short frames and fractions. Each frame's end costs the merge a cycle of
  its credit stream, and each fraction's header costs the packer a cycle
  (Bit packer and output), which the margin above must absorb. At 3.5
  records a word a frame needs about 175 occupied words, and about 350 with
  one frame a fraction, for the input not to wait.

Sparser traffic, and traffic outside these conditions, is back-pressured
through the credits, without loss. The stall counter counts the cycles in
which a record waits for a page. A wait for closes is not counted. Beyond the
page limit the oldest open row is closed early, counted as a window overflow,
and its later records are lost and counted as late.

Latency
-------

A row's latency runs from the link edge that samples the marker closing it to
the transfer of the first output word that holds one of its events. The
marker is written into the ingress FIFO at the next edge of its link. In an
idle design the row's first word is then transferred at the 28th core edge
after that link edge. The figure holds for a row whose events all lie in
tile 0 and fill its first output word with the codes of one occupied word,
closed by a watermark on tile 0 after tiles 1 to 3 have reported the row,
with its records filed, the drain, merge, packer and output FIFO holding
nothing else, and ``out_ready`` high. Because the watermark closes the row in
the cycle that takes it, the latency is one link cycle and 27 to 28 core
cycles, the fraction set by the phase of the two clocks. With links at
10.02 ns that is 226 to 234 ns at 8.00 ns and 245 to 254 ns at 8.70 ns. Every
cycle that the close, the drain or the output waits adds to it. In silicon a
link edge that falls within the synchronizer's setup time before a core edge
can add one core cycle.

Clocks, resets and modes
------------------------

============== ================================ ============ =====================================
Clock          Source                           Period       Domain
============== ================================ ============ =====================================
``core_clk``   top port, southwest corner       8.00 ns      writer, drain, merge, encoder, output
``axi_clk``    port ``s_axi_aclk``              16.00 ns     AXI4-Lite slave and register file
``link_clk``   ports ``link0_clk`` to           10.0 ns      ingress FIFO write side
               ``link3_clk``
============== ================================ ============ =====================================

``s_axi_aclk`` is the chip's ``core_clk`` divided by two, with its rising
edges on every second rising edge of ``core_clk`` at the block's pins. The two
are timed together and their trees balanced, so registers cross between them
without synchronizers. The link clocks are asynchronous to both.

The periods are those of the 125 MHz grade. The 115 MHz part is the same
layout with ``core_clk`` at 8.70 ns and ``s_axi_aclk`` at 17.40 ns (see Speed
grades).

Every reset port is active low and asynchronous at the port. Each is
synchronized in every domain that it resets with two flops, on assertion and
on release, so that every register sees a reset change on a clock edge. Each
reset therefore needs its clocks running.

``s_axi_bvalid`` and ``s_axi_rvalid`` are the exception, because AXI requires
them low throughout the reset. A second synchronizer of ``s_axi_aresetn``,
whose two flops clear as soon as the port is asserted and release on the
second ``s_axi_aclk`` edge, masks the two outputs from the assertion on. It
drives no register, so the channel state behind the outputs is still reset on
clock edges.

================= ===================== =================================================================
Reset             Minimum length        Effect of this reset alone
================= ===================== =================================================================
``core_rst_n``    16 ``core_clk``       Writer, drain, merge, encoder, packer, output and register
                  cycles                contents return to reset; ``frame_tag`` of each writer is kept
                                        and the writers enter DISCARD. Ingress FIFOs with their output
                                        registers, credits and the AXI channel state are kept. AXI
                                        READY outputs are low.
``linkN_rst_n``   16 ``linkN_clk``      Tile N's ingress FIFO is emptied by the handshake above and its
                  cycles and 16         credits restart. Records in it are lost, but not the record in its
                  ``core_clk`` cycles   output register. The writer is not reset.
``s_axi_aresetn`` 16 ``s_axi_aclk``     AXI channel state returns to reset; register contents are kept.
                  cycles
================= ===================== =================================================================

When a tile's link reset, as seen by the core side through its
synchronizer, is asserted at some time during a core reset, that tile's
writer sets ``frame_tag`` to 0 and enters OPEN when the core reset ends, so
that it takes frame 0 as it comes, and its ingress FIFO's output register is
emptied. This is the power-up case. A link reset and a core reset must either
overlap by at least 4 core cycles or lie at least 4 core cycles apart,
because the outcome would otherwise depend on the synchronizers.

A link reset must last until the read side's acknowledge has come back to the
write side; 16 cycles of each clock cover the handshake. Records that the
read side took before the link reset reached it are processed, and the order
in which the last few records before the reset are taken or discarded is
free. The record that the writer holds when a core reset starts is lost.

After a link reset the sender's new tag may lead its writer's ``frame_tag``
by at most 127, counting the end-of-frame markers lost in the reset. A tile
that sends only markers follows its sender by counting end-of-frame markers,
so after a skipped tag or a lost marker it stays one frame behind for each,
until its next record. No event is misplaced, but the merge holds the other
tiles while that tile's frames are closed.

The AXI READY outputs stay low while the core reset or ``s_axi_aresetn`` is
asserted, and in the synchronizer cycles after either ends, so that no request
is accepted while the register file is in reset. A response that is already
valid when the core reset starts is held, with its data, until the master
accepts it. A request accepted before the core reset is answered in the next cycle,
even during the reset.

Speed grades
~~~~~~~~~~~~

One layout serves two parts, 125 MHz and 115 MHz. It is built and signed off
at 8.00 ns and judged again at 8.70 ns with the same constraints, whose core
period is a variable (``CORE_PERIOD_NS``, 8.00 unless set) and whose AXI
period is twice it. At 8.70 ns the partition has a whole sign-off run, and
the top its timing, power and IR drop, with each partition counted at the
power of the partition's run of that grade. Nothing else differs: pins, budgets in nanoseconds,
uncertainties, latencies in cycles and every limit of the specification are
the same for both.

Every crossing and asynchronous input is bounded by one period of the faster
grade, 8.00 ns, in the partition's constraints, the top's and the flat
timing's. The ingress FIFO's Gray pointers must arrive within one core period
of each other, or a link edge can sample a pointer two steps apart, and a
bound of 8.70 ns would allow that at 8.00 ns. The shorter bound holds for the
slower part as well.

The register-to-register budget at the slow corner is 8.00 - 0.26 - 0.30 =
7.44 ns with the release margin. The two-port 512x32 read takes about 6.9 ns
from the clock to its data with the late derate, which leaves too little for
the capture register's setup, the wire and the skew. Each bucket bank's clock
is therefore taken from an earlier level of the partition's tree than its
read registers, at least 0.35 ns ahead of their mean arrival at the slow
corner, and the read registers stand at the macro's data pins. Both ports of
a bank share the clock pin, so the writer's port A inputs and the drain's
port B address and enable give up the same time. They are timed like any
input of the macro, setup at the slow corner and hold at the fast one. The
macros stay out of the register skew figure.

The testbench measures latency in real time over the core period, so its
latency lines depend on the ratio of the core clock to the link clocks. The
sky130 reference comparison therefore runs at 8.00 ns and at 8.70 ns, both
netlists at the same period. The four-state reset check runs at 8.70 ns only,
because the locked testbench fixes its period.

Modes
~~~~~

``func`` runs the clocks above with ``test_mode`` and ``scan_en`` at 0.
``shift`` runs ``core_clk`` at 50 ns with ``test_mode`` and ``scan_en`` at 1.
In ``shift``, clock muxes put every link domain and the AXI domain on
``core_clk``, the clock gates open through their test input, and every reset
synchronizer passes its port directly, so that every register shifts on one
clock. Each partition has 4 scan chains and the top 4 of its own. At the top,
chains 0 to 3 are the top's and chains ``4 + 4t`` to ``7 + 4t`` belong to tile
``t``.

Memories and clock cells
------------------------

Kit content lives only in the wrappers ``sram_bucket``, ``sram_row``,
``sram_out``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``,
with one set for IHP (rtl/ihp) and one for sky130 (rtl/sky130). Every memory
wrapper registers its read data at the macro and reads with the same latency
on both kits: an address sampled at clock edge ``k`` gives data from the
wrapper's output register after edge ``k + 1``.

=========== ================================== ======================== ===================================
Wrapper     IHP macro                           Count                    sky130 reference
=========== ================================== ======================== ===================================
sram_bucket RM_IHPSG13_2P_512x32_c2_bm_bist     2 per partition          sky130_sram_2kbyte_1rw1r_32x512_8
sram_row    RM_IHPSG13_2P_256x16_c2_bm_bist     2 per partition          sky130_sram_1kbyte_1rw1r_32x256_8,
                                                                         upper 16 bits unused
sram_out    RM_IHPSG13_1P_256x64_c2_bm_bist     2 at the top             eight sky130_sram_1kbyte_1rw1r_8x1024_8,
                                                                         address bits 9:8 at 0
=========== ================================== ======================== ===================================

The high-dose derivative has a bucket bank wrapper of its own, in rtl/ihp/hd
and rtl/sky130/hd, with a 10-bit address and 16-bit words. On IHP it holds one
RM_IHPSG13_2P_1024x16_c2_bm_bist, written on port A and read on port B. The
sky130 reference builds it from two sky130_sram_2kbyte_1rw1r_32x512_8 on their
lower 16 bits. Address bit 9 selects the macro, and the wrapper registers that
bit beside the read, so the read still takes one cycle.


The IHP macros have ``A_DLY`` and ``B_DLY`` tied to 1 and their BIST inputs
tied inactive. The clock gate is sg13g2_slgcp_1 on IHP and
sky130_fd_sc_hd__sdlclkp_4 on sky130; the clock mux is sg13g2_mux2_2 and
sky130_fd_sc_hd__mux2_4.

Clock enables
-------------

In release 1.1 five clock gates of the top were open in more than 99% of the
workload's cycles, because their enables opened whenever the bank behind them
was allowed to load. Each of them now opens only in the cycles in which the
bank holds a valid entry or takes one. The enable is the old one ANDed with
the bank's valid register or that register's next value. Release 1.2 made
this change as a metal-only ECO of its routed layout, with the RTL frozen. From
release 2.0 the narrowed enables are part of the RTL, from which the layout is
built.

============ ============ ========= ===================================== ====================================================================
Module       Gate         Registers Release 1.1 enable                    Enable
============ ============ ========= ===================================== ====================================================================
rice_encoder u_run_gate   357       ``~stall``                            ``~stall & (in_valid | run_valid | out_valid)``
out_stream   u_out_gate   66        ``out_free``                          ``out_free & (out_valid | take_queue | take_read)``
row_merge    u_job0_gate  49        ``issue | ~job0_valid | join0``       ``((issue | ~job0_valid) & (job0_valid | job0_valid_next)) | join0``
row_merge    u_job1_gate  49        ``~job1_valid | (join1 & ~job_done)`` ``(~job1_valid & job1_valid_next) | (join1 & ~job_done)``
row_merge    u_merge_gate 40        ``~stall``                            ``~stall & (load | merge_valid)``
============ ============ ========= ===================================== ====================================================================

``job0_valid_next`` is ``job0_load ? (job1_valid | push) : job0_valid``, and
``job1_valid_next`` is 1 for ``push & job0_valid & ~job_done``, else 0 for
``job_done``, else ``job1_valid``. ``join0`` and ``join1`` are a decision
that adds its words to the job in bank 0 (bank 1 empty) or in bank 1 (Row
merge); a join into bank 1 in the cycle in which bank 0's job ends goes into
bank 0 with bank 1's load. The column of release 1.1 gains the same join
terms, as the table gives, so that the checkers compare like with like. In the encoder ``in_valid`` is the next
value of ``run_valid`` and ``run_valid`` that of ``out_valid``. In the output
stream ``take_queue | take_read`` (``out_next``) is the next value of
``out_valid``.

A cycle that the old enable loads and the new one does not is one in which
the bank's valid bit is 0 and stays 0. The values that the bank no longer
takes in such cycles are never read before its next load, for the following
reasons.

* Encoder. ``in_valid``, ``run_valid`` and ``out_valid`` are all 0, so both
  valid bits stay 0, and ``last_event`` keeps its value because it loads only
  with ``in_valid``. The run registers are read only by the second stage,
  whose code registers then take ``out_valid`` at 0. The fraction framer
  changes its state only when it accepts a code (``in_valid`` and ready), and
  the packer takes the code fields only with ``in_valid``. The packer's ready
  depends on ``out_total`` through its fit test, but it reaches the encoder
  only as ``stall = out_valid & ~out_ready``.
* Output stream. ``out_valid`` is 0 and neither ``take_queue`` nor
  ``take_read`` is set, so the old enable loaded the values that the
  registers already held. The output register holds the same value in every
  cycle under both enables, and only clock pulses are removed.
* Job bank 0. ``job0_valid`` is 0 and stays 0, so the old enable loaded the
  current row into an empty bank. The bank is read only through ``issue``,
  which needs ``job0_valid``: the credits, the end of the job and the tile
  number come from ``job0_words`` and ``job0_eof`` with ``issue``, and
  ``issue_row`` takes ``job0_row`` into a slot that lands only if its
  ``issue_valid`` bit, set by ``issue``, is 1. ``words_after`` is loaded only
  while ``job0_load`` is low, which needs ``job0_valid``.
* Job bank 1. The old enable loaded the current row in every cycle in which
  the bank was empty. Bank 1 is read only by bank 0's load, and only while
  ``job1_valid`` is 1, which it becomes in the cycle of its first load;
  joins load it again while it is valid.
* Merge register. ``merge_valid`` is 0 and stays 0, and the data took an
  entry that no word fills. The encoder reads the merge register only into
  its first stage, whose registers are read with ``run_valid``, and into
  ``last_event`` with ``in_valid``.

Note that the enables of both job banks depend on ``push``, and so on the
tiles' row reports, which the old enables left out. The timing must
therefore cover the clock-gating checks of these two gates.

Every testbench run on the RTL carries a checker for each bank (Verification,
Checkers in the RTL). It keeps a copy that loads under the release 1.1
enable, and fails the run when the valid register differs from its copy, or
when the data differ while the bank is read. In the workload run at 8.70 ns
(4,627 core cycles after reset) the gates were open as follows. They were
counted on the patched RTL of release 1.2, which is the RTL of release 2.0.

============== =============== ===============
Gate           Release 1.1     Narrowed
============== =============== ===============
u_run_gate     99.76%          66.67%
u_out_gate     99.83%          66.57%
u_job0_gate    99.76%          66.54%
u_job1_gate    99.83%          0.00%
u_merge_gate   99.76%          66.54%
============== =============== ===============

Floorplan and budgets
---------------------

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is timed on its own, so each of its ports carries the share of
a path that the top completes. As at the top, every budget counts from the
mean arrival of its clock at the registers, and the setup uncertainty of
0.26 ns stays inside the partition.

The link pins of each partition lie directly above the top's pins of its
tile, across the south margin of at most 30 um, and ``link_clk`` reaches the
partition's registers only through its own tree. The top therefore adds its
port buffer and that wire alone, taken as 0.3 ns at the slow corner, to the
5.0 ns of the specification.

The row, configuration and counter pins leave by the north edge and meet
registers in the top's strip. The longest route runs from the middle of
tile 0 or tile 3 to the merge at the middle of the strip, about 1.3 mm across
and 0.2 mm up on a die of 3.44 x 2.15 mm. The top's side of such a path is
budgeted as follows, for a partition input (clock-to-output at the top) and
for an output alike (setup at the top).

================================================== ========
Part of the top's side                             Time
================================================== ========
top register, clock-to-output or setup             0.45 ns
1.5 mm of buffered wire at 0.5 ns/mm, port buffers 0.95 ns
mean clock arrivals of the two levels apart        0.35 ns
top logic ahead of or behind its register          1.75 ns
total                                              3.50 ns
================================================== ========

The 0.35 ns is half the skew allowed over all registers. The total equals the
budget of the top's own core-clock stream ports, and at 8.00 ns it leaves the
partition 8.00 - 0.26 - 3.5 = 4.24 ns between a pin and its registers.
``core_rst_n`` comes from the top's reset synchronizer and is budgeted like
the other core-clock inputs.

The row report (``row_valid``, ``row_tag``, ``row_index``, ``row_words``) is
the exception. Besides the merge's registers it enters the enables of the
top's two job-bank clock gates, which compare the reports of all four tiles
and must settle before the gate's clock pin, ahead of the registers' mean
arrival. Flat timing of the 8.00 ns layouts measured the top's side of every
partition pin as the port budget plus the partition's own slack at the pin
minus the flat slack through it. With a budget of 6.2 ns the report's worst
pin took 6.31 ns at the top (``row_tag`` of tile 3 into the gate of job
bank 1), so its budget is 6.5 ns, and the partition keeps 8.00 - 0.26 - 6.5 =
1.24 ns from the clock to those pins, which it drives straight from
registers. The release layout measures as follows, every pin within its
budget.

============================ ===================== ==========
Pins                         Top's side, measured  Budget
============================ ===================== ==========
row report                   6.16 ns               6.5 ns
``core_rst_n``               3.38 ns               3.5 ns
``stat_*``                   2.88 ns               3.5 ns
``cfg_*``                    2.88 ns               3.5 ns
``row_data*``                1.43 ns               3.5 ns
``row_ack``, ``row_skip``,   1.16 ns               3.5 ns
``row_credit``
============================ ===================== ==========

In the test modes every port is timed on the 50 ns test clock with 3.5 ns,
but for the scan ports. These enter the top on its west and east edges, up
to 3.4 mm from a tile, so the partition takes the top's 10.0 ns plus about
2 ns of wire, rounded up to 15.0 ns.

=========================================== ========= ======== ========
Partition ports                             Clock     Input    Output
=========================================== ========= ======== ========
``link_valid``, ``link_data``               link_clk  5.3 ns
``link_credit``                             link_clk           5.3 ns
``core_rst_n``, ``cfg_*``, ``row_ack``,     core_clk  3.5 ns
``row_skip``, ``row_credit``
``row_valid``, ``row_tag``, ``row_index``,  core_clk           6.5 ns
``row_words`` (func)
``row_data_valid``, ``row_data_addr``,      core_clk           3.5 ns
``row_data``, ``stat_*``
``scan_in``, ``scan_out`` (shift, capture)  core_clk  15.0 ns  15.0 ns
=========================================== ========= ======== ========

Every minimum delay is 0.0 ns. The budgets are absolute, so the 115 MHz part
keeps them. ``link_rst_n`` is asynchronous and is bounded by a maximum delay
of 8.00 ns instead of a budget, as every crossing is (see Speed grades).

Timing closure
~~~~~~~~~~~~~~

The top is timed over the partition's views, so a path that crosses the
boundary is seen whole only by flat timing over both levels. The flow
therefore times as the sign-off command does and keeps margins where the two
views of a path differ.

* Extraction uses the kit's rules with the technology LEF's cut resistances
  (20 ohm a Via1 cut), and reads the slow corner with 1.12 times the rules'
  capacitance and the fast corner with 0.88 times. The partition's timing
  views are written from the same parasitics, one session a corner.
* The top's repairs aim at 0.5 ns of setup slack and keep every slew under
  0.40 ns. Flat timing had read the report paths from the tiles to the merge
  0.4 to 0.6 ns slower than the top's own timing, most of it in slow edges on
  the long wires of the strip, and the merge's decision starts from the
  reports' rows and words as well (record empty_row_runs).
* The stream output registers are clocked up to 0.2 ns before the mean
  arrival over all registers, from which flat timing counts, so their output
  hold budget is 0.25 ns.
* An ECO stage follows routing at each level. It sizes cells down where
  setup slack exceeds 0.60 ns in the partition and 0.50 ns at the top, pads
  hold to 0.05 ns in the partition and 0.08 ns at the top, in every mode at
  the sign-off corners, repairs setup (to 0.40 ns in the partition and 0.35
  ns at the top), and routes the touched nets again. The partition's global
  route repairs setup to 0.40 ns as well.
* The partition's macro stack divides its logic height between the ingress
  strip (5%), the bucket channel (59% in the base, 51% in the derivative),
  the scatter channel (32% and 40%) and the row bus strip (4%). The writer's
  runs and tail reading grew the bucket channel's logic, and at a share of
  47% or 55% its row table spread beside bank 1 and row buffer 0, where the
  global route found 750 to 795 nets to cross 435 tracks. The base's
  timing-driven placement also spreads cells where its route estimate finds
  them crowded.
* In the test modes the tiles' clock muxes put the link registers on
  ``core_clk``, which the partition's view cannot show. The top therefore
  times the link ports against each tile's link clock port in ``shift`` and
  ``capture``, as the view does, and flat timing times them against
  ``core_clk``. Against ``core_clk`` at the top, hold repair had padded the
  credit outputs by 2 ns for a path that the tiles do not have in these
  modes.
* Neighbouring tied pins share a tie cell, up to 8 within 40 um, and the
  clock trees of both levels may cluster sinks up to 250 um apart. The tree
  builder chooses its own root cells, so that no clock gate drives a lone
  root buffer.
* The scan enable and the synchronized resets of each level are planned
  trees of at most 8 loads a buffer, built after the first placement and kept
  whole, at or near the least buffer count that the fanout limit allows.
  Their upper levels are sized for 0.15 ns edges against coupled glitches.
* The top's repair cuts wires over 1 mm.
* The router's antenna check reads a macro, partition or memory, from its
  abstract and sees neither the metal nor the gates inside it, and the
  stricter antenna deck on the top's merged GDS (verification manual,
  Antenna check at the partitions' edges) counts a driver or a diode on a
  layer only where that layer and those below join it. So the ECO stage of
  each level places an antenna diode, after its repairs, beside every
  memory input; at the top beside every partition input and every gate on
  a net that a partition output drives; in the partition beside every gate
  that an input port drives. The base places 1,044 such diodes in the
  partition and 1,081 at the top, the derivative 795 and 1,061 (releases
  2.8 and 3.5).
* The router cures antennas at the end of each detailed route to the
  limits alone. Its repair therefore keeps the ratios 45% below the limits
  after the global route, on the routed wires of the route stage, and on
  the new and moved nets of the ECO stage, both after its incremental global
  route and on the wires that it lays; a later session leaves an earlier
  one's wires as they are. The ECO stage then places a diode beside every
  gate still above 55% of a limit on some layer, legalizing only the new
  diodes, and routes them: 8 in the partition and 18 at the top, 7 and 14
  on the derivative, in releases 2.8 and 3.5. No net of any level was left
  above 90% of a limit in releases 2.7 and 3.4 (record pin_diodes).

Placement rules
~~~~~~~~~~~~~~~

From release 2.2 both levels place two kinds of cell by rule after the
timing-driven placement, before the scan enable's and the resets' trees are
built again and the design is repaired.

* Every clock gate is placed at the centre of the registers that it clocks.
  The placer weighs no clock net, so a gate would follow the logic that drives
  its enable, and the tree builder would move it to its registers after the
  scan enable's tree had been built for the old place.
* Every output port's last buffer is placed at its pin and held there, with
  its net to the pin, so that no repair puts another buffer in front of it.
* The top's side margins are a keep-out that the legalizer treats as hard.
  The buffers of the side scan pins are therefore placed on the margin's own
  rows beside their pins, from the core's edge inwards, and fixed before the
  legalizer runs. The keep-out is then split around their outlines, which is
  all that it loses. Spare clusters stay out of the margins.

The pins keep release 2.1's places, layers and sizes at both levels, and no
output port's last driver may stand more than 50 um from its pin. The top's
clock balance is that of release 2.1, so the mean arrival of each clock at
the block's registers is a result of the new trees. It must stay within
0.05 ns of release 2.1's figures, or the shift is listed for the chip in the
integration notes with its effect on each port budget.

Planned size
~~~~~~~~~~~~

The requirements estimate about 81,000 placed cells, which is the size of the
synthesized netlists (16,416 cells in the partition and 11,555 at the top,
77,219 in all). The placed design is planned at about 100,000 cells: 21,000 in
each partition and 15,600 at the top (99,774 in release 1.1). The difference
has these causes, in cells of the partition and of the top:

============================================ ============ ============
Cause                                        Partition    Top
============================================ ============ ============
fanout limit of 8 on the synthesized nets,   2,413        984
least buffers on data and clock nets
shared tie cells, 8 pins at most, least      186          70
port buffers on switching ports              118          338
repair, timing and hold buffers, and clock   about 1,900  about 2,700
trees above their least count
============================================ ============ ============

The first three rows form a floor of about 89,500 cells for the chip, which
no flow setting can reach below without changing the netlist. The counts are
those of the fanout report and the cell classes (record area_recovery).

From release 1.2 each level also carries spare cells for metal-only changes,
in clusters within 100 um of every point of its rows: 476 spares and 195 tie
cells for them in the partition, 420 and 185 at the top, 3,289 cells in the
chip (record spare_cells_eco). The plan is then about 103,300 placed cells,
of which about 100,000 are the design's.

Release 2.0 synthesizes and repairs for 8.00 ns. Its netlists hold 16,835
cells in the partition and 11,636 at the top (78,976 in all), and it places
105,421 cells, 102,132 of them the design's (record speed_grade, Placed
cells).

RTL freeze
----------

The RTL was frozen at commit ``a61ddbf``, after both levels had been
through whole sign-off runs and the flat checks across the hierarchy. A later
change of the RTL needs a reason from a report, a review or a failing test,
and is recorded in runs/. A change made as a metal-only ECO leaves the RTL as
it is and is a patch in ``eco/`` that make applies to a copy of the RTL. The
narrowed clock enables were such a change in release 1.2 and are part of the
RTL from release 2.0 (Clock enables).

After the freeze the RTL that both parts share changed to mend four defects
at the ports (record port_defects) and to take in the event flags (Event
flags), and then to close a frame's last rows behind the next frame's records
(record frame_tail), and then to hold a frame's tail in a tail table of its
own while the next frame's first window fills the row table (record
tail_table). Release 2.6 of the base and release 3.3 of the derivative are
laid out anew from it, both levels of each. The tail table adds 1,728
registers to the base's partition and 1,920 to the derivative's, which
synthesize to 20,755 and 24,841 cells, so both start at about 60% of their
frozen outlines instead of the 52% planned.

Event flags
-----------

``EVENT_FLAGS`` at 0x028 (interface manual, Event flags) holds three sticky
flags that any tile's stall, late or overflow step sets, which the firmware
polls and clears by writing 1. From release 2.4 the flags are part of the
base's RTL, in ``axil_regs`` behind the parameter ``HAS_EVENT_FLAGS`` of the
``page_store`` package. The base's package sets it. The derivative's package
clears it, so the derivative has no ``EVENT_FLAGS`` and answers a read or
write of 0x028 with SLVERR.

The flags are ``core_clk`` registers, because a stat pulse lasts one core
cycle. The write data reach the block with 7.8 ns of the AXI period spent
outside it, so no AXI input may reach a ``core_clk`` register: each clear bit
is registered on ``s_axi_aclk`` at the accepting edge (``event_clear``), with
a pending bit (``clear_pending``) for the write as a whole. A clear register
holds for both core cycles of the next AXI cycle, so the clear acts only in
the first, while the ``core_clk`` marker ``clear_seen``, which samples
``clear_pending``, is still low. An event in either core cycle of the clearing
AXI cycle therefore keeps its flag. The slave accepts a write at most every
second AXI cycle, so a clear register is never high in two AXI cycles in a
row and the marker is low again before the next clear. The flags are cleared
by the core reset, the clear registers by the core reset as the AXI side sees
it, and neither by ``s_axi_aresetn``. The read goes through the slave's read
multiplexer into ``s_axi_rdata``.

Release 2.3 made the flags as a metal-only change of release 2.2's routed
top, on its spare cells, with every cell's place and every pin unchanged. Its
procedure runs at commit ``91db957`` and is described in eco/ (Metal-only
changes) and in record event_flags_eco.

The base top's sign-off bench runs ``+test=event_flags`` in place of
``+test=power_up``, because a configuration holds twelve runs. ``power_up``
runs as an extra bench of the top's configuration and in ``make sim``.

High-dose derivative
--------------------

The high-dose derivative holds twice as many records per tile as the base, for
cameras run at a higher electron flux. It is a drop-in part for the same
firmware and boards: the record, the links and their 16 credits, the row
window of 96, the drain, merge, encoder, framer and packer, the register map
with its ID value but without ``EVENT_FLAGS`` (Event flags), every cycle
latency, the pins and their order, and every limit of the specification not
named below are those of the base. Its output differs from the base's only in
the stall, late and overflow counts, and in the stream only where the base's
page store would have filled.

Page store
~~~~~~~~~~

The derivative has 256 pages of 8 records per tile. Page ``p`` lies in bucket
bank ``p[0]`` at address ``{p[7:1], slot}``. Page numbers are 8 bits wherever
they are held or compared: the free list has 256 bits and finds the lowest
free page in one cycle, the page links are 256 registers of 8 bits behind
clock gates, and the row table's head and tail pointers are one bit wider.
The reserved page for the oldest open row and the rule of two free pages for
any other row are those of the base, so an early close happens only when the
younger rows hold 254 pages or more (2,032 records), and the sustained-rate
condition of the throughput section reads 254 pages in place of 126.

Pages are taken lowest first, so the derivative takes the same pages in the
same cycles as the base for as long as the base's store does not fill.

The page-store widths come from one package, ``page_store``. The base's is
rtl/page_store.sv and the derivative's rtl/hd/page_store.sv. Each design's
file list names its package and its bank wrappers, and a list that holds both
packages fails to elaborate.

Memories
~~~~~~~~

Each bucket bank is a two-port RM_IHPSG13_2P_1024x16_c2_bm_bist of 402.61 x
385.37 um. A bank word holds the 12 bits of a record that the bank stores
(column and sub-pixel code), so a 16-bit word is enough, and the 1024x16
takes 155,155 um² against 264,167 um² for a 1024x32, reads about 0.2 ns
sooner and leaks less. The four macros of a partition take 425,349 um²
(416,340 um² in the base). The row buffers and output buffers are those of
the base, so the derivative has 18 macros. The wrapper and its sky130
counterpart are described under Memories and clock cells.

Speed grade
~~~~~~~~~~~

The derivative is a 115 MHz part only. It is built and signed off with
``core_clk`` at 8.70 ns and ``s_axi_aclk`` at 17.40 ns, from the base's
constraints with ``CORE_PERIOD_NS`` set to 8.70. The 1024x16 read takes 7.10
to 7.35 ns from the clock to the data at the slow corner, about 7.45 to 7.7 ns
with the 5% late derate. At 8.00 ns the budget is 8.00 - 0.26 - 0.30 = 7.44 ns,
which no clock offset can make up without failing the macro's input setup. At
8.70 ns the budget is 8.14 ns. The read registers stand at the data pins, and
each bank's clock is scheduled ahead of them by a planned offset (see
Floorplan of the derivative). The crossing and reset bounds stay at 8.00 ns.

Levels
~~~~~~

============== ============================ =====================================
Level          Configuration and limits     Module and hand-off cell
============== ============================ =====================================
tile_sorter_hd signoff/tile_sorter_hd.toml  ``tile_sorter``, placed four times
ers_top_hd     signoff/ers_top_hd.toml      ``ers_top``
============== ============================ =====================================

The level names name the sign-off configurations, limits, build folders and
hand-off folders. The modules keep the base's names, because the testbench
instantiates them and a chip holds one part or the other. ``make PART=_hd``
builds the derivative with the base's rules.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's outline follows from its first synthesis at 8.70 ns: 20,313
cells with 457,419 um² of standard cells by their LEF outlines and 425,349
um² of macros, 882,768
um² in all, which at 52% utilization needs a core of 1,697,630 um². The top
holds the four partitions side by side with channels and side margins of
29.76 um, a south margin of 26.46 um and the north strip of about 300 um for
the merge, the encoder and the output buffers, and is 1.6 times as wide as it
is high. With the partition's core margins of 4.80 um and 3.78 um, a core
width ``w`` then gives a core height of ``2.5 w - 217.02`` um, and the core
area fixes both:

================================== ======================= =======================
Figure                             Partition               Top
================================== ======================= =======================
core, solved                       868.59 x 1953.99 um
core, on the site and row grid     868.80 x 1954.26 um
die                                878.40 x 1961.82 um     3662.40 x 2290.68 um
utilization at the start           51.99%
aspect                                                     1.599:1
north strip                                                302.40 um
================================== ======================= =======================

The macro stack is the base's: from south to north, bank 0 with its pins up,
the bucket channel, bank 1 with its pins down, row buffer 0 back to back with
it and row buffer 1 across the scatter channel, each centred, so that each
bank's pin edge faces the writer and the drain. The banks are narrower and
taller than the base's, which leaves rows of about 227 um on each side of
them (about 60 um in the base) for the bucket-read-to-scatter paths and the
row-buffer read-modify-write. Pins keep the base's edges and order. Spare
cells are placed as in the base.

The derivative was the first to place its clock gates and output port
buffers by the rules that the base takes in release 2.2 (Placement rules).
It differs from the base at the top's side scan pins, which it packs at the
south end of the side edges, from 5.88 um above the die's edge at a pitch of
1.26 um, where the south margin's rows lie within 40 um of each pin. Its
buffers of those pins are legalized there, not fixed on the side margin's
rows.

The derivative's levels place antenna diodes at macro pins by the base's
rules (Timing closure).

Each bank's clock is planned 0.50 ns ahead of its read registers at the slow
corner (0.35 ns in the base). At the first placement, on an ideal clock, the
read capture had 0.13 ns of setup slack, the worst macro input 2.2 ns of
setup slack, and the inputs missed hold at the fast corner by 0.3 ns, so a
larger offset serves all three.

The partition's port budgets are the base's. The longest north route grows
from 1.3 mm to 1.36 mm across the wider top, which puts the top's side of it
at 3.53 ns against 3.50 ns, taken from the top's logic allowance. The link
pins keep the south margin, and the scan pins lie within 15 ns.

Scan chains
~~~~~~~~~~~

The partition's registers grow from 6,859 in the base to 8,561, so its four
chains hold 2,140 or 2,141 flops each (release 3.3), and the top's chains
through a partition are as long. The 20 scan ports stay. The scan shift
check runs with a length at or above the longest chain, taken from the
layout, as it does for the base.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench drives the derivative unchanged. Its cases in tests/cases/hd
are generated from the model at 256 pages: a counterpart of every base case,
and cases at the page store's new limits (254 pages of younger rows at the
full rate without a stall, the reserved page taken by the oldest row, the
early close and late records at the new limit). The derivative has a sky130
reference of its own, synthesized at 80 MHz, and its streams and latency
lines must equal that reference's at 8.70 ns on every case. Coverage and
mutants keep the base's bars, each level with its own runs.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL was frozen after the first full pass of both its levels
(record hd_first_pass), which called for no change of the RTL. Its outline
is frozen with it:

============== ======================= ============= =========================
Level          Die                     Area (um²)    Utilization at the start
============== ======================= ============= =========================
tile_sorter_hd 878.40 x 1961.82 um     1,723,262     51.99%
ers_top_hd     3662.40 x 2290.68 um    8,389,386     87.3% with the partitions
============== ======================= ============= =========================

These are the die-area figures for the derivative's limits.
