Runs of empty rows
==================

Releases 2.7 and 3.4 (RTL of commit ``3933fc1``) ran below one record per
link cycle wherever rows held few records, a record lay far above the
window, or the next frame waited for a frame's tail. Every row, with records
or without, passed the writer's closes, the closed-row queue, the drain's
report and the merge's registered acknowledge one at a time, about two core
cycles a row. A frame's tail closed its rows one a cycle behind the 16-entry
queue, and an end-of-frame marker, a newer tag or a record of the next frame
above its first window waited for the tail's end. A record more than one row
above the window closed one row a cycle behind the full queue.

Fix
---

RTL of commits ``422cb6d`` to ``616edac`` (specification, Bucket writer,
Drain and row buffers, Row merge and Throughput):

- The writer closes rows in runs, the row at ``base`` if it holds records,
  or else the empty rows up to the next row with records or the close's
  limit, found by a search of the row table from ``base``. An empty run is
  one queue entry for its last row and joins the queue's last entry while
  that is an empty run of the same frame behind the queue's front.
- A tail copies the row table into the tail table and queues one tail
  entry, and the frame advances in that cycle. The drain reads the tail's
  runs at the queue's front, from pending slots of the tail table searched
  in two fixed halves. A record more than one row above the window takes a
  tail for the rows below its window when they hold records, and is filed in
  the cycle of its closes.
- The drain joins an empty run that follows another in its report order.
  The merge takes a report without words at once, keeps each tile's known
  empty rows, decides at the lowest row in which a tile may still have
  words, and joins a decision into the last job of its row.

The empty rows of a frame then cost no cycle of the writer, the queue, the
drain or the merge. Before and after, per 1,000 link cycles on links 0 to 3
(before: RTL of ``3933fc1``; after: RTL of ``616edac``; the derivative's
runs at 8.70 ns gave the base's figures in both):

=========================== ======= ============================== ==============================
Run                         Period  Before                         After
=========================== ======= ============================== ==============================
eof_rate_one_in_8           8.00 ns 315.7, 316.3, 314.6, 314.6     1,000 on every link
eof_rate_one_in_8           8.70 ns 289.2, 288.7, 287.8, 287.3     1,000 on every link
eof_rate_one_in_5           8.00 ns 580.2, 581.1, 578.4, 578.4     1,000 on every link
eof_rate_one_in_5           8.70 ns 536.3, 536.3, 534.0, 534.0     1,000 on every link
eof_rate_one_in_4_w2        8.00 ns 911.6, 911.6, 908.4, 908.4     1,000 on every link
eof_rate_one_in_4_w2        8.70 ns 854.0, 853.3, 850.5, 850.5     1,000 on every link
eof_rate_high_start         8.00 ns 633.9, 633.8, 631.3, 631.2     1,000 on every link
eof_rate_high_start         8.70 ns 613.6, 613.4, 611.1, 610.9     1,000 on every link
eof_rate_empty_window       8.00 ns 634.9, 634.8, 632.3, 632.2     1,000 on every link
eof_rate_empty_window       8.70 ns 614.6, 614.4, 612.0, 611.8     1,000 on every link
eof_rate_rows512_sparse     8.00 ns 80.9, 80.9, 80.6, 80.6         1,000 on every link
eof_rate_rows512_sparse     8.70 ns 74.4, 74.4, 74.1, 74.1         1,000 on every link
eof_rate_alternating        8.00 ns 714.3, 714.3, 710.7, 710.7     1,000 on every link
eof_rate_alternating        8.70 ns 693.9, 692.5, 689.8, 689.1     1,000 on every link
eof_rate_far_row            8.00 ns 625.7, 625.6, 623.1, 623.1     1,000 on every link
eof_rate_far_row            8.70 ns 604.7, 604.6, 602.3, 602.1     1,000 on every link
eof_rate_far_window         8.00 ns 612.8, 630.0, 617.4, 619.7     982.4, 999.9, 981.3, 989.5
eof_rate_far_window         8.70 ns 586.7, 603.2, 591.3, 593.4     953.0, 977.6, 954.8, 960.5
=========================== ======= ============================== ==============================

``eof_rate_far_window`` draws each row's one or two words for each link on
its own. The tile with the most words in a row sets the pace of that row,
because a tile scatters at most one row ahead of the one that the merge
reads from it, and each tail of 96 rows was still being read when the next
was due: a monitor for scratch runs, not kept, saw the tails run back to
back, about 690 core cycles each against about 660 of input, with tile 0's
drain issuing in 553 of 712 cycles of a tail and waiting for a row buffer in
158. The case with the words drawn once a row for every link,
``eof_rate_far_window_shared``, takes 994.1 to 998.1 at 8.70 ns and 1,000 at
8.00 ns. ``eof_rate_long_short`` (frames of 96 full rows alternating with
frames of rows 0 to 19) takes 700.0 to 703.5 at 8.70 ns and 723.7 to 727.0
at 8.00 ns: the short frame ends while the full frame's tail is read, and
its runs fill the queue behind the tail entry. Both are listed misses
(specification, Throughput).

The way there
-------------

- A first merge jumped its row only after a row was done and acknowledged
  the empty reports that the jump passed. ``eof_rate_one_in_8`` ran at 881
  to 988 per 1,000 at 8.70 ns: each row with records cost two report round
  trips, and a tile whose rows held records where the others' did not
  waited for the others' round trips (scratch case of offset rows, 690).
  Taking empty reports at once as known empty rows, deciding at the lowest
  row, deciding a part of a row only with a used report and joining a
  decision into the last job of its row brought both to 1,000.
- The first layouts (commit ``422cb6d``) missed setup at the top by 1.24 ns
  at 8.70 ns (derivative), through the merge's lowest-row search from the
  tiles' report pins (``u_tile3/row_tag[2]`` to ``u_row_merge.frame_tag[1]``,
  7.4 ns of logic), and the base partition's global route overflowed beside
  bucket bank 1 (750 nets across 435 tracks). The merge's search was made of
  pairwise differences with no sum before a comparison, and its joins
  limited to rows already begun (-0.42 ns, then +0.805 ns at the
  derivative's top with the next row summed beside the search).
- The base partition's worst paths then ran through the writer's run search
  into the queue's data and the tail's next run (-0.30 ns; -0.545 ns in
  another placement, through a 96-way read of the tail table by a register
  whose cells ended far apart). The queue now holds each run's end, the
  search takes its limit as a distance, a frame end during a tail no longer
  feeds the input's ready, and the tail searches pending slots from
  registers.
- The reviewer's cases of records every second row (about 920 per 1,000)
  and of gaps closed in parts (about 770) were mended by filing a record in
  the cycle of its closes and by the drain's join of empty runs; scratch
  cases of records every second, third and seventh row took 998 to 1,000
  (design review, Runs of empty rows).
- The base partition's crossings between the bucket channel and the scatter
  channel grew with the writer: at a bucket share of 47% and 55% the global
  route found 750 to 795 nets to cross beside bucket bank 1 and row buffer
  0, 227 of them at the row table's own entries, which had spread above the
  stack. A share of 59% (scatter 32%) routed without overflow.
