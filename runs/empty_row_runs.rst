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
- The merge holds a report without words 64 or more frames ahead of its
  frame (commit ``46b4455``), so that a tile whose frames hold no records
  stays within half the tag range of a waiting merge (below).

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

Sign-off
--------

The layouts of commit ``681a568``: the partitions' layouts of the RTL of
commit ``616edac`` with the flow of commit ``35d3799``, whose netlists the
later RTL left as they were, and the tops' layouts of the RTL of commit
``46b4455``. Each whole run was made with ``--record``::

  SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS tile_sorter_115mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PARTIAL ers_top_115mhz (not signed off): 10 passed; ...
  SIGNOFF PASS tile_sorter_hd: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS ers_top_hd: 31 passed; not applicable: frozen, rebuilt, record

The partitions' mutant checks, with their extra bench::

  PASS  mutants      2 of 2 items passed, 1007 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release
        note: survivor 2 (all): rtl/drain.v:338: u_drain.s2_word is never reset
        note: survivor 14 (all): rtl/ihp/sram_row.v:55: u_row0.rd_pending stuck at 1
        note: survivor 16 (all): rtl/bucket_writer.v:595: u_writer.emit_slot is never reset

The top's draw catches 30 of 30 and 19 of 20 in control logic, the survivor
being ``~claimed`` of ``u_tile0``'s drain (96.7% and 90% by the design's own
runs; the derivative's 93.3% and 85%). An earlier run of the base's top, on
the RTL before the merge's hold, passed with +0.396 ns of setup slack and
left the two mutants that ``watermark_runs`` now catches.

The project's own checks of ``make signoff`` were run with ``make -k`` after
the runs. All passed with their twins but two, which failed on the base:

::

  SUPPLY ERROR VSS drop 40.44 mV over 36.0 mV: top 4.24, TopMetal2 pins 35.49,
    TopMetal1 pins 0.24, partition 0.46; TopMetal2 ers_top (24.80, 103.78)
  pin_compare tile_sorter: 2 of 124 pins differ from the reference (2 moved, ...)
  pin_compare ers_top: 0 of 365 pins differ from the reference (0 moved, ...)

The southmost ``VSS`` strap of the top carries 5.49 mA. A partition's rows
within 77 um of its south edge, where the ingress FIFO's 360 flops stand
beside the link pins, draw 10.6% of its ``VSS`` current, against about 4%
in other bands of that height, and their current reaches the top only
through that strap. Fed at both ends, the bound gives 13.58 mV (1.13%), and
the derivative passes at 2.56% fed from one end. Release 2.7 gave 2.63%.
The partition's pins that differ are one piece each of the ``VDD`` and
``VSS`` TopMetal1 straps at its east edge, which the memories' grid cuts
and which moved 121 um north with bucket bank 1 when the bucket channel took
59% of the logic height. The pins' twin then failed for those pieces as well
as for its own moved pin, so ``pin-check-bad`` reported a failure for
another reason, and CI failed on the placed partition too. The two pins are
now listed with their new shapes (signoff/pin_changes.txt, commit
``0cf5fdc``), and ``make pin-check`` and its twin pass on these layouts::

  changed tile_sorter VDD: as listed in signoff/pin_changes.txt
  changed tile_sorter VSS: as listed in signoff/pin_changes.txt
  pin_compare tile_sorter: 0 of 124 pins differ from the reference (...), 2 changed as listed
  pin-check-bad: the moved pin was found, and no other, as it must

The supply bound stays open (README, signoff/pending). The derivative's 37
steps after its two runs all pass.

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
- The protocol model of the link, window and merge found that nothing held
  back a tile whose frames hold no records once its reports without words
  were taken at once: with the merge waiting for another tile, tile 0 ran
  128 frames ahead, its reports then looked older than the merge's frame and
  were skipped, and the words of its next row with records were lost. The
  port test ``lead_frames`` repeats it on the RTL. Before the hold its stream
  stopped after 102 of 161 words and the run ended on the watchdog, and it
  passes with the hold on both parts at both periods. The rate runs gave the
  same figures with the hold as without.
- The top's sign-off draw on the RTL before the hold left top mutants 26
  (empty rows below a watermark closed one a cycle) and 105 (the wrapped run
  search blind to slot 67), which no port run caught. The port test
  ``watermark_runs`` catches both (verification manual, Mutants), and each
  level's extra bench runs it, with ``lead_frames``, since commit
  ``46b4455``.
- The derivative's simulation list found no rule for the extra bench's
  cases that both parts share, and the locked testbench was given the port
  tests' runs of the partitions' extra bench, which it has no test for; both
  lists were mended (commits ``fdda91d`` and ``4597f2d``) before the final
  runs.
