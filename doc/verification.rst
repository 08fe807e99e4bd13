Verification
============

The self-checking testbench (tb/ers_tb.sv) drives ``ers_top`` from its ports
only. It was written from the specification and the interface manual, and
it is locked. Later tests are patches in tests/bench, which ``make
testbench`` applies in order to a copy in build/bench: the event flags' test
(``event_flags_tb.patch``), then the port tests (``ers_tb_ports.patch``). The
copy is the top-level testbench of both parts in the simulator (``make
sim``), in Verilator (``make sim-verilator``) and under the sign-off command.
``make sim-locked`` runs the locked file on the part's locked runs, which
must pass and print exactly the lines of the copy's runs. Each run reads its
stimulus and the expected output stream from tests/cases, which the
reference model (model/ers_model.py) generates through
tests/cases/generate.py, the ``discard_tag`` case through
tests/cases/generate_discard.py and the ``event_flags`` case through
tests/cases/generate_event_flags.py. ``make model-check`` regenerates them
and fails if any file differs. A second, shorter testbench (tb/tile_tb.sv)
drives the partition ``tile_sorter`` at its own pins.

All four links run their own clocks (10.02 ns for tiles 0 and 1, 9.98 ns for
tiles 2 and 3, each pair in antiphase). ``core_clk`` runs at the period given
by the ``+period_ns`` option, 8.70 ns without it, and ``s_axi_aclk`` at
exactly half its rate, in phase. The bench obeys the credit
protocol, checks every output word against the expected stream and the
stability of ``out_valid``, ``out_data`` and ``out_last`` under
back-pressure, checks the counters over AXI4-Lite, and prints every word and
the measured latencies in a fixed format, so that two netlists can be
compared line by line. Every run has a watchdog.

Runs
----

============== ==========================================================================
Run            What it checks
============== ==========================================================================
workload       four tiles at full rate, rows of 512 records in full words, 64 records of
               each row interleaved with the next; exact stream; both figures
stream         disorder within the window; late records below the window, beyond the
               frame, after a watermark and with an older tag; marker bits that are
               ignored; skipped tags; an empty frame; runs of 0, 31, 32, 511, 512 and
               543; trailing empty pixels; eight ``out_ready`` patterns; last words held
               under back-pressure
axi            reset values, SLVERR on unlisted and read-only offsets, write strobes,
               handshake rules, a held read response that keeps its data and code while
               the next request names a register of the other outcome, a read and a write
               of one register in one cycle, the configuration lock, counters in
               mid-traffic, ``s_axi_aresetn`` alone, tags across the wrap
dense          a row of 1,100 records and two rows of 860 interleaved at full rate, with
               nothing dropped
pages          tiles 0 and 3 each put 583 records in 128 pages with no loss (the reserved
               page), so that every page of both is linked to a successor; one overflow
               for one necessary early close, then two for two
sparse         one record a word: no loss, stall counters non-zero exactly on the tiles
               whose links waited for credits
latency        port latency per row, sparse and dense, and per fraction, against bounds
               built from the stage table of the specification
core_reset     core reset with the tiles in frames 3 and 4 while a read response is held;
               a write raised during the reset; full FIFOs with ``ENABLE`` clear, into
               which every link must place exactly 17 records; a tile that sends only
               markers after the reset
discard_tag    run as ``core_reset``: after each core reset every writer discards until
               a record of a newer tag comes, 1 or 2 frames ahead in mid-traffic after
               the rest of the frame, a watermark or a record of an older tag, and 127
               frames ahead as the first record out of a full FIFO; a record 128 frames
               ahead is older and is dropped as late. The case ends with frame
               tails: an end-of-frame marker that reaches each writer while the frame
               before closes its rows, and watermarks 3 then 1 within a tail, followed by
               two late records of row 2
link_reset     link resets alone in mid-traffic; the reset swept in 24 steps across one
               record's crossing; both pointers at 9 with the FIFO empty; a sender that
               resumes three frames later; 16 credits after each reset; AXI accesses
               during and right after each
power_up       all resets together at their minimum lengths, at the start and in
               mid-run; each reset alone at its minimum length with an access in the
               first cycle after it; a tile that sends only markers
test_clocks    ``test_mode`` high with the link clocks running at their own rate: the
               16 credits of every link after the resets must change only on
               ``core_clk``, which shows the link domains on the test clock mux
event_flags    the base's ``EVENT_FLAGS``: every bit, each tile's events, each flag
               cleared alone, events placed around the accepting edge of a clear,
               back-to-back clears, a read and a write accepted together, SLVERR at
               0x024 and 0x02C, both resets idle and during a transfer (Event flags)
tile_tb,       the partition alone: exactly 17 records taken with ``ENABLE`` clear after
seeds 1 and 2  the resets; the row bus checked in every cycle, with ``row_data_valid``
               high exactly 3 cycles after each credit and never otherwise; every word
               and address against the records sent; report order, fields and
               stability; one skipped report; one late record; 16 credits at the end
============== ==========================================================================

``make sim-random`` repeats ``power_up`` in the simulator from random
two-state start states (seeds 1 to 3).

The sign-off command takes twelve runs of a design's bench, and the base's
list holds ``event_flags`` in place of ``power_up``, which its top-level
configuration runs as an extra bench of the same copy. The command counts an
extra bench for coverage and mutants, but runs it neither in its bench and
gate-level checks nor at a release. ``power_up`` runs in ``make sim``, ``make
sim-locked`` and, on both netlists, ``make compare-reference``. The
derivative's partition list holds ``discard_tag`` in place of ``power_up``,
which its partition configuration runs as an extra bench, so that a release
run of the partition drives the frame's tail; the derivative's top list is
unchanged. Neither runs ``event_flags``.

The partition testbench drives one link by the credit protocol and plays the
merge's side of the row bus. It sends three frames of 4 rows (162 records):
every row of frame 0 in random order, with both end words of a row and one
pixel hit four times; in frame 1 a dense row and an empty row closed by a
watermark, a late record after it, and two rows closed by the first record of
frame 2; two empty rows in frame 2. It takes each report after 0 to 5 cycles
and gives a row's credits back to back, in every other cycle or at random, so
that a report is often taken while credits of the row before are still due.
The seed sets the columns, the link gaps and this timing. A run ends at about
5.7 us. ``make sim-tile`` and ``make sim-tile-verilator`` run it, ``make sim``
and ``make sim-verilator`` include it, and the sign-off command runs it as a
second bench of ``tile_sorter``, so CI's bench step runs it too.

Periods
-------

Every run must pass at both core periods of the block, 8.00 ns (125 MHz) and
8.70 ns (115 MHz). The testbench counts latency in real time over the core
period, so the latency lines and the words sent around a core reset depend on
the period. The first row of the ``latency`` run, for example, is reported at
40 cycles at 8.00 ns and at 44 cycles at 8.70 ns.

The make targets take the period from ``SIM_PERIOD_NS`` (8.00 by default) and
keep the logs of each period in a folder of its own under build/sim (one for
8.00 and one for 8.70 for each simulator).
``make sim-periods`` and ``make sim-verilator-periods`` run both testbenches
at 8.00 ns and then at 8.70 ns. The sign-off command runs the bench at the
period of the first clock of the design description, 8.00 ns.

======================= ===============================================================
Target                  Last result
======================= ===============================================================
sim-periods             all 12 runs and both ``tile_tb`` seeds pass at 8.00 ns and at
                        8.70 ns (record hd_closure)
sim-verilator-periods   the same in Verilator, and at each period the simulator and
                        Verilator print identical lines, in the 11 runs before
                        ``discard_tag`` (record release_2_1); ``discard_tag`` was
                        run in Verilator on the derivative only
======================= ===============================================================

Port tests
----------

Six tests beside the locked runs check behaviour at the ports that the
locked testbench leaves unexamined. They are the patch
tests/bench/ers_tb_ports.patch, which ``make testbench`` applies after the
event flags' test. They drive and observe the ports only, with the bench's
link senders and their credits, its AXI4-Lite tasks and its stream check,
and use no register that the derivative lacks. tests/cases/generate_ports.py
writes their cases from the reference model. ``link_reset_head`` and ``refile_stall`` have a
case for each page count (``link_reset_head_hd`` and ``refile_stall_hd`` at
256 pages), and the other cases give the same results at 128 and 256 pages,
which the generator asserts. It also asserts that every case of ``row_rate`` meets the three
conditions of the full input rate (Throughput): the occupied words hold 3.5
records or more on average, the open rows' peak in pages from the model plus
a full queue of 16 closed rows stays within 126, and the codes stay within the
bound at 8.70 ns. The model counts the pages of open rows only, and frees a
frame's rows at its end-of-frame marker, where the writer closes them behind
the next frame's first rows (the frame's tail). The drain issues a record a
core cycle and the merge takes one occupied word of all tiles a core cycle,
while a link brings a record a link cycle. Closed rows, a tail's among them,
are therefore issued faster than new rows are opened, and the pages in use
stay near the open rows' peak. The queue's 16 rows are the margin for that.

=================== =============================================== =============================================== ===================
Test                Drives                                          Checks                                          Pass bar
=================== =============================================== =============================================== ===================
link_reset_head     ``FRAME_ROWS_M1`` = 3 and ``ENABLE`` clear,     frame 0 holds link 0's first record and none of exact stream and
                    17 records of tag 0 on every link, then         the 16 after it; frame 2 holds the held record  counts
                    ``link0_rst_n`` alone for 30 core cycles, 300   and the one in the output register and none of
                    core cycles later; a record of tag 1 and an     the 16 in the FIFO. Each fraction is compared
                    end-of-frame marker on every link, and          with the model's on its own, ``EVENTS`` after
                    ``ENABLE``. Once ``EVENTS`` has been read after frames 0 and 1 and its rise over frame 2, 17
                    frame 1, link 0 fills its page store in frame 2 records placed with ``ENABLE`` clear, 16
                    while the other links wait, until a record      credits after each reset and none held by
                    waits for a page with one more in the output    link 0 before the second, ``TILE0_STALLS``
                    register and 16 in the FIFO, and                climbing before and after the second reset
                    ``link0_rst_n`` is asserted alone again
out_retry           ``FRAME_ROWS_M1`` = 15, one frame a fraction,   ``out_valid`` in every cycle until 512 words    no cycle without
                    six frames of rows with 20 to 40 occupied       have left after ``out_ready`` rose; the stream  ``out_valid``
                    words of 1 to 4 hit pixels on every link;       and counters
                    ``out_ready`` low until every sender has
                    waited 1,000 link cycles without a credit,
                    then high
row_rate            ``FRAME_ROWS_M1`` = 95, six frames at one       records taken per 1,000 link cycles on every    990 per 1,000
                    record a link cycle, every row with ``w``       link, from 100 link cycles after the first
                    occupied words of 4 records on every link       record taken with ``ENABLE`` set to the last
                    (cases ``row_rate_w1`` to ``row_rate_w4``),     record; the stream and counters
                    records at most one row behind, a watermark
                    about every 20 records, ``out_ready`` high
row_rate_empty      ``row_rate`` on its case ``row_rate_empty``:    as ``row_rate``                                 990 per 1,000
                    the even rows with one occupied word of 4
                    records and the odd rows empty, alike on every
                    link, so that each watermark closes about five
                    rows without records
eof_rate            ``row_rate`` on the cases ``eof_rate_w1`` and   as ``row_rate``                                 990 per 1,000
                    ``eof_rate_w2``: ``FRAME_ROWS_M1`` = 63, six
                    frames, rows in order, each with one word or
                    two adjacent words of 4 records among the four
                    at the tile's edge (the last four on links 0
                    and 2, the first four on links 1 and 3), no
                    watermark, an end-of-frame marker after row 63;
                    and ``eof_rate_rows96``, with 96 rows of one
                    word
eof_rate_rows       ``eof_rate`` on frames longer than the window:  as ``row_rate``                                 990 per 1,000
                    ``eof_rate_rows128`` and ``eof_rate_rows152``
                    with one word a row, ``eof_rate_rows104_w2``
                    and ``eof_rate_rows192_w2`` with two, so that
                    the records above the window close the rows
                    that fall out of it and 96 rows are left open
                    at each frame's end
eof_rate_descending ``eof_rate`` with each frame's rows sent from   as ``row_rate``                                 990 per 1,000
                    its last row down: ``eof_rate_descending`` (64
                    rows, one word), ``eof_rate_descending_w2``
                    (64 rows, two words) and
                    ``eof_rate_descending_rows96`` (96 rows, one
                    word), so that the next frame's first record
                    is of the row that the tail closes last
watermark_random    ``row_rate`` on its case: as ``row_rate_w1``,   as ``row_rate``                                 990 per 1,000
                    with an exponentially distributed number of
                    records before each watermark, 20 on average
long_frame_rate     ``row_rate`` on its case: frames of 128 rows,   as ``row_rate``                                 990 per 1,000
                    longer than the window, one word of 4 records
                    a row, a watermark about every 20 records up
                    to row 120, so that 8 rows are left open at
                    each frame's end
tail_rows4096       ``row_rate`` on its case: ``FRAME_ROWS_M1`` =   as ``row_rate``                                 990 per 1,000
                    4095, one frame, the even rows with one word of
                    4 records and the odd rows empty, a watermark
                    about every 20 records up to row 4000, so that
                    the end-of-frame marker finds rows 4000 to 4095
                    open
eof_rate_sparse     ``eof_rate`` on rows with few records:          as ``row_rate``                                 990 per 1,000
                    ``eof_rate_one_in_8`` and ``eof_rate_one_in_5``
                    (96 rows, one word in every 8th or 5th row),
                    ``eof_rate_one_in_4_w2`` (two words in every
                    4th row) and ``eof_rate_rows512_sparse`` (512
                    rows, one word in rows 0 to 15), the other rows
                    empty on every link
eof_rate_gaps       ``eof_rate`` on frames with long gaps:          as ``row_rate``                                 990 per 1,000
                    ``eof_rate_high_start`` (184 rows, rows 0 to 95
                    empty, two words in the others),
                    ``eof_rate_empty_window`` (192 rows, rows 0 to
                    95 empty), ``eof_rate_far_row`` (192 rows, rows
                    0 to 95 and 191 with one word) and
                    ``eof_rate_far_window_shared`` (384 rows, rows
                    96 to 287 empty, one or two words a row, alike
                    on every link)
eof_rate_mixed      ``eof_rate`` on ``eof_rate_alternating`` (64    as ``row_rate``                                 990 per 1,000
                    rows, full frames alternating with frames of
                    rows 0 to 3) and ``eof_rate_offset_rows`` (96
                    rows, link ``t`` with two words in rows
                    ``2t``, ``2t + 8`` and so on, so that no two
                    links hold records in the same row)
axi_reset_response  light traffic; a write and a read of            ``s_axi_bvalid`` and ``s_axi_rvalid`` low 0.1   no response valid
                    ``SCRATCH`` accepted at one edge with both      ns after the assertion, after every edge of the from the assertion
                    ready inputs high, and ``s_axi_aresetn``        reset and between edges, and no response taken;
                    asserted 0.3 ns after that edge for 16          after the release no response before a request,
                    ``s_axi_aclk`` cycles; then the same reset      the read in the first cycle returns the value
                    after a write and a read whose responses wait   of the write accepted before the assertion, and
                    with their ready inputs low                     the configuration is kept; the stream and
                                                                    counters
watermark_latency   ``FRAME_ROWS_M1`` = 15, three frames in one     for each of the 44 rows after the first, the    core edge 28 on
                    fraction; in each row three records in one      first word that holds its events transferred at every row
                    word on link 0, a watermark on links 1 to 3,    the 28th core edge after the link edge that
                    then after 40 to 47 idle link cycles the        follows link 0's marker (Latency); the stream
                    watermark on link 0; each row starts once the   and counters
                    row before has its first word out
tag_wrap            ``FRAME_ROWS_M1`` = 1, six frames a fraction;   the stream, with each fraction also compared    exact stream and
                    on every link six records of frame 0, then six  with the model's on its own, among them         counts
                    of tag 127 and six of tag 254, each tag newer   fraction 42 with frames 252 to 254 and 0 to 2;
                    by 127, so that the writer closes the frames    no late record on any tile, ``EVENTS``,
                    between; the end of frame 254, then frames 0,   ``FRACTIONS`` and the merge's tag 3 in
                    1 and 2 with six records and an end-of-frame    ``STATUS`` at the end
                    marker each
tail_newer_tag      the locked ``stream`` test on its case:         the stream, with the locked test's              exact stream
                    ``FRAME_ROWS_M1`` = 63, frame 0 with 4 records  ``out_ready`` patterns
                    in every row and no watermark, its end-of-frame
                    marker, four records of frame 1 in row 62, then
                    records of frame 3, which reach the writer
                    while frame 0's last rows wait for room in the
                    closed-row queue
refile_stall        the locked ``stream`` test on the case of the   the stream, with the locked test's              exact stream
                    part: ``FRAME_ROWS_M1`` = 127, two frames. Row  ``out_ready`` patterns
                    0 holds one record and rows 1 to 95 fill all
                    pages but one, then three records of row 96,
                    200 idle link cycles, three records of row 97
                    and two of row 127
watermark_runs      the locked ``latency`` test on its case:        the stream, and each of the 54 rows above a     48 core cycles
                    ``FRAME_ROWS_M1`` = 4095, three frames; on      gap of 40 rows or more out within the row       (row budget)
                    every link, 94 times, a row A in slot 94 with   budget of the locked testbench from its
                    one word, a watermark at A, a row B in slot k   watermark, since the closes below it take one
                    (each of 0 to 93) k + 2 rows above A, and after run a cycle
                    20 idle link cycles a watermark at B + 1, so
                    that the run of empty rows between A and B
                    wraps round the row table; each scenario starts
                    once B's first word is out
lead_frames         the locked ``stream`` test on its case:         the stream, with the locked test's              exact stream
                    ``FRAME_ROWS_M1`` = 1, 40 frames a fraction;    ``out_ready`` patterns
                    frame 0 with records on every link, then link 0
                    sends frames 1 to 198 without records and
                    frame 199 with records while links 1 to 3 wait
                    1,500 link cycles before they do the same, so
                    that link 0's reports without words run ahead
                    of the merge until the merge holds them
=================== =============================================== =============================================== ===================

The ports do not show how many words the output FIFO holds, so
``out_retry`` derives it. A sender gets no credit for 1,000 link cycles only
while its writer, its drain and the merge stand still. Every tile sends every
row, so the merge stands still only behind the packer, which stops only for a
full output FIFO or for four fraction ends in it, and every fraction of the
case is longer than 170 words. When every sender has waited 1,000 link cycles,
the FIFO therefore holds 512 words, and one is queued in each cycle until 512
have left. After that the
ports cannot tell a word still to be packed from one that waits, so the test
judges those 512 words only.

A tile that keeps up never waits for a credit once its first 17 records are
taken, and scores 1,000 per 1,000 link cycles. The bar of 990 leaves about one
link cycle in a hundred for the ends of frames, where the merge's end-of-frame
request and the next fraction's header each cost a cycle, should the FIFO's
16 entries not hide them. Every run below the bar is a loss
of input rate that the specification does not allow. A row without records
holds no word, so the occupied words of ``row_rate_empty`` hold 4 records on
average, and the full rate applies to it as to ``row_rate_w1``.

``make bench-ports`` runs the 37 runs of the part at ``SIM_PERIOD_NS``
into build/sim/ports (build/sim_hd/ports for ``PART=_hd``), and
``make bench-ports-periods`` at each period of the part. ``make
model-check`` regenerates the cases. The results of the port tests on the RTL
before and after the mends are in record port_defects.

The ``eof_rate`` cases send no watermark. A frame of at most 96 rows keeps
every row open until its end-of-frame marker, which leaves 64 or 96 rows to
close behind the next frame's records. In a longer frame the records above
the window close the rows that fall out of it, and 96 rows are left open at
the frame's end. The next frame's first rows are filed into the row table
while those rows close from the tail table (specification, Bucket writer).
The first
row of a descending frame shares its entry number with the last row of the
frame before, which the tail closes last. The cases meet the conditions of
the full rate with 4 records in every occupied word, one page a row (at most
96 pages of open rows), and about 14.4 code bits a record with one word a row
and 12.2 with two. ``watermark_random`` has up to 117 records between two
watermarks and up to 59 after the last one of a frame, with at most 30 rows
open. Gaps drawn evenly from 10 to 30 records leave about eight rows open, and
a case drawn that way ran at 1,000 per 1,000 on the RTL below, so the case
draws longer gaps. The shortfall depends on the draw, and one of nine draws of
the exponential case passed at both periods on that RTL.

On the RTL of commit 732ee0e the four runs fail on every link, as the table
below gives. The derivative's runs at 8.70 ns gave the base's figures
exactly. On the RTL of commit 7935046, which closes a frame's tail behind the
next frame's records (specification, Bucket writer), each of the four took
1,000 per 1,000 on every link at both periods and on the derivative, with no
link cycle without a credit after the first 100 (record frame_tail).

================= ======= ============================= =====================
Run               Period  Per 1,000 link cycles,        Longest wait for a
                          links 0 to 3                  credit (link cycles)
================= ======= ============================= =====================
eof_rate_w1       8.00 ns 646.6, 646.6, 643.6, 643.6    163
eof_rate_w1       8.70 ns 626.1, 625.8, 623.4, 623.1    178
eof_rate_w2       8.00 ns 662.9, 662.7, 659.9, 659.8    312
eof_rate_w2       8.70 ns 643.3, 642.9, 640.4, 640.1    341
eof_rate_rows96   8.00 ns 622.3, 622.3, 619.7, 619.7    274
eof_rate_rows96   8.70 ns 601.6, 601.3, 599.0, 598.9    300
watermark_random  8.00 ns 978.9, 978.4, 974.6, 976.3    44
watermark_random  8.70 ns 973.9, 973.0, 969.7, 971.0    50
================= ======= ============================= =====================

``long_frame_rate`` took 1,000 per 1,000 on every link at both periods and
on the derivative on the RTL of commit 7935046.

``tail_rows4096`` drives the writer's tail at the top of the row range. The
end-of-frame marker comes with ``base`` at 4000, so the window and the tail
end at row 4096, which needs the 13th bit of the writer's row count. Rows
4000 to 4095 move to the tail table with the marker, 48 of them with records.
The frame takes about 88 us at one record a link cycle, and the stream test
stops at 80 us, so the case is run by ``row_rate``, whose limit is 300 us and
which checks the same stream with ``out_ready`` held high. The case has 8,192
records and 400 watermarks a link and 7,519 output words. On the RTL of the
releases it takes 1,000 per 1,000 on every link at 8.00 ns, at 8.70 ns and on
the derivative.

On the RTL of commit 79e50e2, which is that of 7935046, the runs of frames
longer than the window and of descending frames fail on every link, as the
table below gives, and the derivative's runs at 8.70 ns gave the base's
figures exactly. On the RTL of commit 980b28f, which adds the second set of
row entries and files a record one row above the window in the cycle that
closes the row at ``base``, each of them took 1,000 per 1,000 on every link
at both periods and on the derivative, with no link cycle without a credit
after the first 100. The RTL of commit 3933fc1 holds the tail's rows in a
tail table in place of the second set, with the same function at the ports
(record tail_table). On it the 25 runs of ``make bench-ports-periods`` pass
at each period, and those of ``make PART=_hd bench-ports`` on the derivative,
every ``row_rate`` run at 1,000 per 1,000 on every link (record
release_2_6).

========================== ======= ============================= ============ =============
Run                        Period  79e50e2, per 1,000 link       Longest wait 980b28f, per
                                   cycles, links 0 to 3          (link        1,000, every
                                                                 cycles)      link
========================== ======= ============================= ============ =============
eof_rate_rows128           8.00 ns 691.5, 691.5, 688.8, 688.8    269          1,000
eof_rate_rows128           8.70 ns 663.9, 663.5, 661.1, 660.8    301          1,000
eof_rate_rows152           8.00 ns 727.9, 727.8, 725.1, 724.9    271          1,000
eof_rate_rows152           8.70 ns 695.4, 695.2, 692.6, 692.2    302          1,000
eof_rate_rows104_w2        8.00 ns 654.4, 654.3, 651.7, 651.6    525          1,000
eof_rate_rows104_w2        8.70 ns 634.6, 634.4, 631.9, 631.8    573          1,000
eof_rate_rows192_w2        8.00 ns 780.7, 780.6, 777.7, 777.7    524          1,000
eof_rate_rows192_w2        8.70 ns 765.1, 765.0, 762.2, 762.1    573          1,000
eof_rate_descending        8.00 ns 647.7, 647.7, 644.8, 644.8    162          1,000
eof_rate_descending        8.70 ns 627.5, 626.9, 624.5, 624.2    177          1,000
eof_rate_descending_w2     8.00 ns 663.6, 663.5, 660.6, 660.5    311          1,000
eof_rate_descending_w2     8.70 ns 644.0, 643.7, 641.2, 640.8    340          1,000
eof_rate_descending_rows96 8.00 ns 623.4, 623.2, 620.7, 620.7    273          1,000
eof_rate_descending_rows96 8.70 ns 602.5, 602.3, 600.0, 599.7    299          1,000
========================== ======= ============================= ============ =============

The ``eof_rate`` cases of rows with few records and of long gaps meet the
three conditions of the full rate with 4 records in every occupied word,
which the generator asserts, at 12 to 96 pages of open rows and 12.2 to 15.0
code bits a record. Their empty rows cost the drain and the merge no cycle
(specification, Throughput). ``eof_rate_one_in_8`` holds 0.5 records a row,
``eof_rate_rows512_sparse`` 0.125. In ``eof_rate_high_start`` and
``eof_rate_empty_window`` the next frame's first record lies above its first
window, which holds none, while the frame before it ends with 88 or 96 full
rows in the tail table. In ``eof_rate_far_row`` and
``eof_rate_far_window_shared`` a record lies 96 and 192 rows above a window
of rows with records, which move to the tail table in the record's cycle.
``eof_rate_alternating`` ends each short frame while the tail of the full
frame before it is still being read. In ``eof_rate_offset_rows`` each link's
runs of empty rows end where another link's rows with records lie, so the
merge passes every row on what one link reports while the others are known
to be empty. On the RTL of commit 3933fc1 all of these runs failed on every
link, between 74.1 and 911.6 per 1,000 (record empty_row_runs). On the RTL
of the releases they take 1,000 per 1,000 on every link at both periods and
on the derivative, except ``eof_rate_far_window_shared``, which takes 994.1
to 998.1 at 8.70 ns and 1,000 at 8.00 ns.

Two runs are listed misses and stay out of ``make bench-ports``. Each case
meets the three conditions of the full rate, which the generator asserts,
and each is one of the cases in which the specification's Throughput
section says that the input waits. ``make bench-ports-misses`` runs the two
and fails.

* ``eof_rate_far_window``: as ``eof_rate_far_window_shared``, but with the
  number of words of each row drawn for each link on its own. The tile with
  the most words in a row sets the pace of that row, and each tail of 96
  rows is still being read when the next one is due.
* ``eof_rate_long_short``: frames of 96 rows, the even ones with one word in
  every row and the odd ones with one word in rows 0 to 19. The short frame
  ends while the full frame's tail is still being read, so its 20 rows with
  records and its gap close one run a cycle into the queue, which fills.

On the RTL of the releases the two runs give the table's figures, and the
derivative's runs at 8.70 ns give the base's exactly. Their streams and
counters match the model, and their only errors are those of the rate check.

=================== ======= ============================= =====================
Run                 Period  Per 1,000 link cycles,        Longest wait for a
                            links 0 to 3                  credit (link cycles)
=================== ======= ============================= =====================
eof_rate_far_window 8.00 ns 982.4, 999.9, 981.3, 989.5    84
eof_rate_far_window 8.70 ns 953.0, 977.6, 954.8, 960.5    101
eof_rate_long_short 8.00 ns 727.0, 726.6, 723.7, 723.7    248
eof_rate_long_short 8.70 ns 703.5, 703.1, 700.8, 700.0    278
=================== ======= ============================= =====================

``link_reset_head`` reads ``EVENTS`` once fraction 1 has ended, while link 0
waits to start frame 2 and the other links have sent the end of frame 1, so
the reading holds frames 0 and 1 exactly and rests on no rule of the merge.

The second part of ``link_reset_head`` holds a record for want of a page
whatever order the drain claims buffers and the merge reads rows in. Link 0's
row 0 of frame 2 is empty, and its rows 1 and 2 hold records. Links 1 to 3
send nothing of frame 2 until after the second link reset. The merge uses a
report only for its current row and needs a report from every tile for that
row (Row merge), so it stays at row 0 and never reads link 0's rows 1 and 2.
These two rows take both row buffers and keep them, and their pages are freed
as their records are issued. Row 3, the oldest open row, then never gets a
buffer. The drain issues at most three records of a row ahead of its claim and
frees a page only with the page's last record (Drain and row buffers), so no
page of row 3 is freed. Row 3 may take the reserved page, and its full pages
still to read rule out an early close (Page store), so it takes all 128 pages
(256 in the derivative) before its next record waits for a page.

``watermark_latency`` counts the core edges in real time from the link edge
after the marker's, since the count of core cycles from the marker itself
moves with the phase of the two clocks. The idle link cycles before each
marker vary, and the rows meet the core clock at phases across the whole
core period (226.0 to 233.9 ns at 8.00 ns and 245.0 to 253.4 ns at 8.70 ns).
The simulator samples the synchronizer at the edge, so the run has no
setup window.

``tag_wrap`` reaches frame 254 through 254 frames that close without
records, rather than through 254 frames sent one by one. A record whose tag
is newer than the writer's by 1 to 127 closes the rest of the frame and then
each frame between, one run for each frame without records (Bucket writer),
and frame 0 to 127 and 127 to 254 are two such steps. The writer then passes through every tag from 0
to 254 in order, and the generator asserts that each tile's reports do so and
go on from 254 to 0 with no tag 255. It also asserts that the fraction that
holds the wrap decodes as frames 252 to 2, with records of all four links in
frames 254, 0, 1 and 2. The specification lets a sender skip tags (Records and
frames). The case has 160 records and 303 output words.

``refile_stall`` reaches a record one row above the window that finds no page
in the cycle that closes the row at ``base`` (Bucket writer). Row 0 holds one
page, its tail, which the drain does not read while the row is open, and rows
1 to 95 hold 126 pages (254 in ``refile_stall_hd``). One page is then free,
and a record of a row other than the oldest open row needs two (Page store).
The record of row 96 closes row 0 and waits for a page until the drain has
issued row 0. After 200 idle link cycles the drain has read row 1's full
pages, so the record of row 97 closes row 1 and takes a page for row 97 in the
same cycle. The record of row 127 does the same as it closes row 31, whose
pages are all still in use. The second frame repeats this behind the first
frame's tail. The rows that fill the pages hit the four pixels of one word, so
that the case, 3,203 records and 658 output words (11,368 and 861 at 256
pages), ends within the stream test's time limit.

A monitor bound into the writer for scratch runs, and not kept in the tree,
counted each cycle of a record one row above the window that closes the row
at ``base``. On the RTL of commit 9130aee it saw the record of row 96 close
row 0 with no page in both frames on every link, at 8.00 and 8.70 ns and on
the derivative, and the records of rows 97 and 127 close rows that held pages
and take a page in the same cycle. The stream test compares the stream and
leaves the stall counts unchecked. Three broken copies of the writer were run
on the case at 8.70 ns, on both parts unless noted:

======================================================= ==============================================
Broken copy                                             Result
======================================================= ==============================================
the close of such a record waits until it has a page    fails: no record taken and no word sent for
                                                        5,000 core cycles, with no word out
the new row's entry keeps the closed row's head page    fails: row 127 starts at row 31's head page,
(``file_head`` from ``held_has_page``)                  and no word is sent for 5,000 core cycles
                                                        after 326 of the first fraction's 331 words
                                                        (425 of 430 at 256 pages)
the closed row's tail page is linked to the new page    passes, on both parts
(``link`` from ``held_has_page``)
======================================================= ==============================================

The extra link cannot be seen at the ports. The drain stops at a closed row's
tail page and last slot, taken from the queue, and never follows that page's
link. A page's link is written again whenever the page gains a successor,
which is possible only after the drain has freed the page and the writer has
taken it again. With no page free the refile takes none, so the last two
copies differ from the RTL only where a page is taken in the close's cycle.
On the RTL of commit 9130aee ``refile_stall`` passes at both periods and on the
derivative, and so do the other 23 runs of ``make bench-ports-periods`` and of
``make PART=_hd bench-ports``.

``axi_reset_response`` samples 0.1 ns after the assertion. A netlist run
without timing resolves the clear at the assertion as the RTL does, and no
run with cell delays was made.

Checkers in the RTL
-------------------

The folder rtl/checks holds checkers that are bound into the RTL's modules
(rtl/checks/binds.sv, and event_flags_check.sv with its own bind) and fail a
run with ``$error``. The design description
lists them among the design files, so every bench run of the sign-off command
carries them, and ``make sim`` and ``make sim-verilator`` include them.
Synthesis reads rtl/\*.v and rtl/ihp/\*.v only. Runs on a netlist carry no
checker, because the modules they are bound to do not exist there, and
neither does the four-state check. A failed check leaves the testbench's own
verdict as it is, so a run of ``make sim`` also fails when the simulator
exits with an error, as the sign-off command's bench does.

================= ============================== ==================================================
Checker           Bound to                       Fails the run when
================= ============================== ==================================================
gated_bank_check  every bank behind the narrowed a bank is read while it differs from a copy that
                  gates ``u_run_gate``,          loads under the wider enable of release 1.1. The
                  ``u_out_gate``,                valid registers, ``last_event`` and the output
                  ``u_job0_gate``,               register are read in every cycle, the data banks
                  ``u_job1_gate`` and            while their valid bit is set
                  ``u_merge_gate``
reset_value_check ``job0_valid`` and             either bit is not 0 at a clock edge while the core
                  ``job1_valid`` of              reset is held
                  ``u_row_merge``
event_flags_check ``axil_regs``, in a part with  the flags differ from the interface manual's rule
                  ``EVENT_FLAGS``                at a core edge, a read of 0x028 returns other
                                                 data, or a run that clears the flags misses a
                                                 placement (Event flags)
================= ============================== ==================================================

The checkers start only once they have seen their reset asserted, because a
two-state simulator starts the synchronized reset low without an edge. The
reasons why the narrowed enables keep the function are given in the
specification (Clock enables).

``make rtl-checks-bad`` applies each patch in rtl/checks/faults to a copy of
rtl/ and runs one testbench run on it in the simulator at 8.00 ns, with the
design started from random two-state values (seed 1), so that an unknown
value alone is never taken for a catch. Each passes only if its checker
reports the fault.

========================== ===================================== =================================================
Fault                      Change                                Last result
========================== ===================================== =================================================
merge_gate_without_valid   ``u_merge_gate`` enabled by           ``stream`` fails with 58 reads while stale, the
                           ``~stall & load``                     first ``u_merge_gate merge_valid read while
                                                                 stale: 1 where release 1.1 holds 0``
job0_valid_without_reset   ``job0_valid`` without its reset      ``core_reset`` reports ``job1_valid, job0_valid
                           (top mutant 10)                       at 1 in reset`` at 2,661 ns, the first edge of
                                                                 the second core reset, while the testbench
                                                                 itself passes
flags_clear_both_cycles    the flags' clear acts in both core    ``event_flags`` reports 212 errors, the first
                           cycles of its AXI cycle               ``EVENT_FLAGS 101 where the manual's rule gives
                                                                 111`` two core edges after the accepting one,
                                                                 while the testbench itself passes
========================== ===================================== =================================================

Figures
-------

``link_records_per_kcycle`` is the number of records that the slowest
tile's link took per 1000 cycles of its own link clock, counted from 1000
cycles after its first record to 200 cycles before its last; 1000 means that
the sender never waited for a credit. ``peak_events_per_cycle`` is the
highest event rate in the output stream: for every run of 40 consecutive
output words, the event codes that end in those words are divided by the core
cycles from the transfer of the word before the run to the transfer of the
run's last word, and the largest quotient is reported. ``out_ready`` is high
throughout the workload, so words leave at the rate at which events are
coded.

Known differences
-----------------

Verilator compiles the kit's sequential primitive behind ``sg13g2_dfrbpq_1``,
the flop of the ``sync_2ff`` and ``reset_sync`` wrappers, into logic that
follows its data input for as long as the clock is high, where the primitive
samples it at the rising edge. An input that changes while the clock is high
then passes through both flops of a synchronizer early. In the ``latency``
run the synchronized core reset fell and rose one core cycle earlier than in
the simulator, and latencies, stall counts and credit waits that include a
crossing came out one or two cycles apart. The simulator samples at the
edge, as the silicon does, so the difference lies in the simulation model
alone. The Verilator build of ``make sim-verilator`` therefore replaces that
one cell in its copy of the cell models with an edge-triggered flop with an
asynchronous clear. With it, the simulator and Verilator print identical
lines in every run of both testbenches, and every run passes in both. The
sign-off command builds the testbench in Verilator with models of its own,
which were not examined for this fault.

Mutants
-------

The sign-off command draws mutants from the RTL and runs every testbench run on
each. A partition mutant replaces the partition in all four tiles of the whole
top testbench, where it is seen only through the top's ports, and is run in the
partition testbench, which sees the partition's own pins. A
mutant that no run catches gets a better test. Where no port can ever show it,
the reason is recorded here. Each survivor of the earlier draws below was first
applied by hand to a copy of the RTL and seen to pass every run in Verilator.

The numbers and outcomes are those of the command's draws made before the
mends of the port defects (record port_defects), but for tile mutants 29, 97
and 103, which come from the partition's release run on the RTL of commit
3933fc1 (below). The notes below on the mutants of the drain, the writer and
the merge are argued on the current RTL. Mutant 98, a survivor of those
draws, stops the drain on it.

===== ======= ============================================ ==============================
Level Number  Mutation                                     Outcome
===== ======= ============================================ ==============================
tile  0       ``u_drain.s2_word`` not reset                equivalent
tile  13      ``u_row0.rd_pending`` stuck at 1             equivalent
tile  17      ``u_drain.row_data_valid`` stuck at 1        caught by ``tile_tb``
tile  26      ``u_writer.held_slot`` not reset             equivalent
tile  29      bit 12 of ``u_writer.tail_end_row``          caught by ``tail_rows4096``
              stuck at 0 where the tail begins
tile  97      ``close`` inverted in ``close & ~tail`` of   caught by ``row_rate_w1`` and
              ``u_writer.g_row[50].close_here``            six more rate runs
tile  101     ``rows_left & under_watermark`` stuck at 0   caught by
              in ``u_writer.watermark_close``              ``watermark_latency``
tile  103     ``rows_left & under_watermark`` stuck at 0   caught by
              in ``u_writer.watermark_close``              ``watermark_latency``
tile  104     ``~head_valid`` stuck at 0 in                caught by ``core_reset`` and
              ``u_fifo.load``                              ``tile_tb``
top   0       ``from_q == p`` inverted for page 122 of     caught by ``pages``
              ``u_tile3``
top   10      ``u_row_merge.job0_valid`` not reset         equivalent at the ports,
                                                           caught by a checker
top   93      ``row_valid`` stuck at 1 in                  equivalent
              ``row_valid & row_ack`` of
              ``u_tile3.u_drain.row_valid``
top   95      ``~claimed`` stuck at 1 in                   equivalent
              ``u_tile0.u_drain.claim``
top   98      ``u_tile2.u_drain.claimed`` stuck at 0       survived its draw, caught on
                                                           the current RTL
top   106     ``read_accept`` inverted as the condition    caught by ``axi``
              that loads ``s_axi_rresp``
top   110     ``frame_tag == 8'd254`` stuck at 0 in the    caught by ``tag_wrap``
              logic of ``u_tile2.u_writer.frame_tag``
===== ======= ============================================ ==============================

With the runs above, the partition's sign-off run reports tile mutants 17 and
104 as caught, by ``tile_tb`` and ``core_reset``, and tile mutants 0, 13 and
26 as survivors (47 of 50 caught). A release run counts only the design's
own testbench, so tile mutant 17 survives there too, and 26 of the 30
mutants over all modules are caught (86.7%, against the bar of 85%).

The partition's run with the release bars on the RTL of release 2.5 (record
release_2_5) drew anew and caught 26 of the 30 mutants over all modules
(86.7%). Its survivors are mutants 0 (``s2_word``) and 13 (``rd_pending``)
as above, 24 (``u_drain.row_data_valid`` stuck at 1, caught by ``tile_tb``,
which a release does not count) and 19, a record with a newer tag that meets
a frame's tail and advances the frame instead of waiting, which the port
test ``tail_newer_tag`` catches: a copy of the writer with the mutation made
by hand fails it on the stream at 8.00 ns. In control logic the survivor is
the watermark's first close (101), caught by ``watermark_latency``. A first
draw, before ``discard_tag`` gained its frame tails, also left mutant 18, a
lower watermark in a tail lowering the new frame's bound, which that phase
now catches (record frame_tail).

The partition's release run on the RTL of commit 3933fc1 drew anew and left
five survivors: ``s2_word`` (1) and ``rd_pending`` (13) as above, and three
of the writer, tile mutants 29, 97 and 103 of the table. The release run
counts the design's own bench list only, and each of the three is caught by a
port test. Each was applied by hand to a copy of the writer, and the port
tests were run on it in the simulator at 8.70 ns.

* Mutant 29 clears bit 12 of ``tail_end_row`` as the tail begins. The bit is
  set only where ``base`` is 4000 or more at the tail's start, in a frame of
  more than 4000 rows. ``tail_copied`` is then false for every row that
  closes from the tail table, so those rows close without their pages and
  their records are lost. The row at ``base`` closes from the row table in
  the marker's own cycle and keeps its records. None of the 24 earlier port
  runs has a frame of more than 512 rows, and all 24 pass on the mutant.
  ``tail_rows4096`` fails on it at 8.70 ns on both parts with ``segment 0
  word 7345: expected ff00179c60100401 last 0, got ff05f3c400000000 last
  1``. That word holds the escape code of row 4002's first record, the first
  record lost, and the mutant's stream ends in it, because no later row keeps
  its records. Row 4000 is intact. The run then stops on the watchdog.
* Mutant 97 rewrites the entry of slot 50 in every cycle with ``base`` in
  that slot and no close outside a tail, and leaves it as it was at the
  slot's close. Records of a row at ``base`` in slot 50 are lost while the
  row waits to close. At the slot's close the entry keeps its page bit,
  which the next row of the slot then takes for its own. It needs ``base``
  at slot 50 outside a tail. It fails ``row_rate_w1`` on the stream
  (``segment 0 word 185: expected 1d3180601006fc46 last 0, got
  5ca140701c05f41c last 0``), and also ``row_rate_empty``,
  ``eof_rate_rows152``, ``eof_rate_rows192_w2``, ``watermark_random``,
  ``long_frame_rate`` and ``tail_rows4096``. The other 18 of the 25 runs
  pass.
* Mutant 103 is the mutation of mutant 101 of release 2.5's draw, drawn
  again under another number, with the same effect. ``watermark_latency``
  fails on all 44 rows at core edge 29 (``row 1 of frame 0: first word
  transferred 262.057 ns after its watermark on link 0, at core edge 29``),
  and the other 24 runs pass.

The top's run on the RTL of release 2.0, at 8.00 ns, catches 29 of the 30
mutants over all modules (96.7%) and 17 of the 20 in control logic (85%).
Three more were proved equivalent by the command. Top mutants 0 and 106 are
caught, by ``pages`` and ``axi``, and 11, 93, 95 and 98 survive, as in the
run of release 1.2's ECO, whose RTL is the RTL of release 2.0. The command's
proof did not decide any of the four. The partition's RTL did not change, so
its mutants were not drawn again.

Top mutant 106 loads ``s_axi_rresp`` in every cycle without a read
handshake, from the address then on ``s_axi_araddr``. A held read response
therefore changes its code when the master presents its next address while
``s_axi_rready`` is low, which the interface manual forbids. The ``axi`` run
now holds an SLVERR response while the next request reads ID, and an OKAY
response while the next request reads an unlisted offset. The mutant fails
the run with ``read of 024 held as 1/00000000/00 while the next request reads
000``. The unchanged RTL passes.

Top mutant 0 writes the link of page 122 of tile 3 on every link from another
page, and never on a link from page 122. Free pages are taken lowest first, so
page 122 is linked only when a tile holds more than 122 pages at once. Only
tile 0 did so before. The ``pages`` run now gives tile 3 the same rows as tile
0, and the drain then follows page 122 of row 62 to a page of another row.
With the mutant
the run stops at 63.6 us on the watchdog (no record taken and no word sent for
5000 core cycles). It passes on the unchanged RTL, at 49 us instead of 42 us.

Tile mutant 0 leaves ``s2_word`` of the scatter pipeline at its old value
through a core reset. The register is written from ``s1_word`` at every clock
edge outside reset, at the same edges as ``s2_valid``, which is reset. The
first edge after a reset therefore overwrites it while ``s2_valid`` is still
0, because ``s1_valid`` is reset too. Every use of ``s2_word`` is qualified by
``s2_valid``: the row buffer write address through the write enables
``row0_wr_en`` and ``row1_wr_en``, the occupancy maps through the same
enables as their set enables, the compare ``s2_same`` of the word count
directly, and the forwarding compares ``w1_hit`` and ``w2_hit``, whose
result reaches only the written word and the forwarding register ``w1``,
whose clock gate ``s2_valid`` enables.

Tile mutant 26 leaves ``held_slot`` of the bucket writer at its old value
through a core reset. It is loaded with every record taken, through the
clock gate that ``take`` enables, at the same edge that sets ``held_valid``,
which is reset. Every decision on the held record is made under ``if
(held_valid)``, so the row table entry that ``held_slot`` selects reaches
filing, closing and page allocation only through ``want_file``, and the row
table's clock gates use ``held_slot`` only with ``file``. A close also writes
the table data, which that entry feeds, into the closed row's entry, but with
its page bit clear, and the other fields of an entry without a page are
never used. A record held when a core reset starts is lost, as the
specification states, because ``held_valid`` is cleared.

Tile mutant 13 loads the read data register of row buffer 0 at every edge
instead of the edge after a read. The memory's ``A_DOUT`` changes only at an
edge where ``A_MEN`` and ``A_REN`` are high, because its write and BIST inputs
on port A are tied inactive (sram_row.v lines 19 to 34), so at every other
edge the register reloads the value that it already holds from the last read.
Before the first read after power-up both the register and ``A_DOUT`` are
unset, and no output uses them: the scatter takes a stored word only when its
occupancy bit is set, after a read of that word, and the merge takes
``row_data`` only at a word response. The argument rests on the memory model
holding its output between reads. The sign-off command's proof cuts the memory
out and takes its output as free, so it cannot settle this mutant. An assertion
that the register equals ``A_DOUT`` in every cycle without a pending read,
added to a copy of the RTL, held in every run.

Tile mutant 17 raises ``row_data_valid`` in every cycle. This is visible at
the partition's pins, but not at the top's. The merge uses the signal only to
enable the clock of the tile's input register, and takes that register only
when the word lands (``land_valid``, the last stage of ``issue_valid``), five
cycles after the credit was issued and one cycle after its word response. At
that edge the register is loaded in both cases, from the same
``row_data_addr`` and ``row_data``. An assertion that every landed word had
``row_data_valid`` high in the cycle before, added to a copy of the current
RTL, held in the runs listed below. The top testbench can therefore never
catch it. The partition testbench checks ``row_data_valid`` against the
credits in every cycle, and the mutant, applied by hand to the current RTL,
fails both of its seeds in the simulator in the first cycle after the resets
with ``row_data_valid high in cycle 1 without a credit 3 cycles before``. The
unchanged RTL passes.

Top mutant 95 sets ``~claimed`` to 1 in the drain's ``claim`` of tile 0. While
``claimed`` is set, the buffer named by ``fill_sel`` is FILLING. The claim
sets it to FILLING, and it leaves that state only when the last record of
its row is counted in s0, after the row's last issue (``row_end``), which
clears ``claimed``. The last record of the row that used the buffer before
has passed s0 by the claim, because a buffer is claimed only once it is free
or freeing, and it frees only after that row's report. A FILLING buffer is
neither read nor acknowledged, so it is never freeing, and
``buffer_available[fill_sel]`` is 0 whenever ``claimed`` is 1. ``claim`` is
therefore 0 whenever ``claimed`` is 1, whatever value the mutant gives
``~claimed``. An assertion of the invariant, added to a copy of the current
RTL, held in the runs listed below, and the mutant itself passed each run
that the unchanged RTL passes.

Top mutant 98 holds ``claimed`` of tile 2 at 0. The drain fetches up to three
records of a row before its buffer is claimed, as early records that wait in
the hold ahead of s0 until the claim. With ``claimed`` at 0, every record
issued after the claim is taken for an early one and waits for a second
claim, which the FILLING buffer never allows. Applied by hand to the current
RTL, the mutant stops ``power_up`` and every run of the base's bench list
but ``test_clocks`` on the watchdog (no record taken and no word sent for
5000 core cycles).

The runs of these assertions and of mutant 95 are the base's bench list and
``power_up`` at 8.00 ns, from the simulator's start state and, for the
assertions, from random two-state start states (seeds 1 and 2), and the port
tests at 8.00 ns from the simulator's start state.

Top mutant 93 clears the report's ``row_valid`` of tile 3 on every
``row_ack``, where the RTL clears it on ``row_valid & row_ack``. At the top
``row_ack`` is never high while ``row_valid`` is low. The merge raises
``row_ack`` of a tile only for a report, ``row_valid & ~row_ack``, in the
cycle before (``report``, through ``stale`` and ``taken``). In the drain only
``row_ack`` clears ``row_valid``, and a report loaded in the cycle of an
acknowledge keeps it set, so it is still 1 when ``row_ack`` rises. Both
registers reset to 0. Outside test mode the merge's reset starts two core
cycles before the drain's and ends two cycles before it, and while the drain
is in reset ``row_valid`` is 0, so ``row_ack`` is 0 from the cycle after.
The mutant therefore changes no register. An assertion that ``row_ack`` is
never high without ``row_valid`` outside the drain's reset, added to a copy
of the current RTL, held in the runs listed above. The partition testbench
drives ``row_ack`` itself, and the partition's mutants are drawn apart.

Top mutant 10 leaves ``job0_valid`` of the merge without its reset. The
``core_reset`` run has a core reset that finds the first job bank valid: its
second core reset, at 2,661 ns at 8.00 ns and at 2,702 ns at 8.70 ns, starts
with ``job0_valid`` at 1 and ``job1_valid`` at 0, traced in the simulator.
Apart from the first reset of each run, which finds the bit at its start
value, no other run has one. The mutant still changes no port, because
``core_clk`` runs through the reset. The reset reaches the merge through
``reset_sync``, which takes both of its edges at the clock, so the merge is
held in reset over at least one rising edge. At that edge the mutant loads
``job0_valid_next``, and every register that it depends on holds its reset
value: ``reserved`` is 0, so ``issue`` is 1, and ``job0_words`` is 0, so
``issue_end``, ``job_done`` and ``job0_load`` are 1, and
``job0_valid_next = job1_valid | push`` is 0 because ``job1_valid`` is 0
and ``push`` needs a decision, which needs ``started``, also 0. Until
that edge every register that ``job0_valid`` feeds is held in reset, and
every output of the merge is a register. Applied by hand to a copy of the
RTL, the mutant passed all 11 runs in Verilator at both periods, from zero
and from two random start states. The simulator fails it in four states,
because the bit keeps its unknown start value through the first reset while
its next value depends on itself. That is a limit of four-state simulation,
not a difference at a port.

The checker ``reset_value_check`` on both valid bits of the merge catches
it: the mutant holds ``job0_valid`` at 1 at the first edge of the second core
reset of ``core_reset``, in the simulator from two-state start states
(``make rtl-checks-bad``) and in Verilator from zero and from random start
states. The sign-off command's mutants check cannot count it. It simulates a
flattened netlist of the mutated RTL, read without assertions, in which no
checker is bound, so mutant 10 stays a survivor there.

Tile mutant 104 stops the FIFO's read side from loading its output register
while the writer is not ready (``ENABLE`` clear, a record waiting for a page,
or rows being closed). The credit for such a record then returns once the
writer is ready instead of when the record arrives, and the first record after
the wait is taken one core cycle later. The rates and latency bounds of the
specification hold with it (``link_records_per_kcycle`` stays 1000). The
specification states that the output register fills whatever the writer's
state, so that a sender can place exactly 17 records from an empty FIFO while
``ENABLE`` is clear, and the mutant takes 16. The ``core_reset`` run counts
the records that each link places between clearing ``ENABLE`` and the core
reset, and the partition testbench counts those placed after the resets
before ``ENABLE`` is set. The mutant fails ``core_reset`` with ``link 0: 16
records taken with ENABLE clear, expected 17`` and the partition testbench
with ``16 records taken with ENABLE clear, expected 17``, in the simulator and
in Verilator. The unchanged RTL passes both.

Top mutant 110 holds the compare ``frame_tag == 8'd254`` of tile 2's writer at
0, so that the end of frame 254 takes the tag to 255 instead of 0. The records
of the next frame 0 are then neither of the writer's frame nor newer than it,
and are dropped as late. It survived a draw of the top's mutants check,
because no run took a writer past tag 254. It was applied by hand to a copy of
the RTL in two ways, to tile 2 alone through a renamed copy of the writer and
the partition, and to the shared writer, so that every tile has it. Both fail
``tag_wrap`` in the simulator at 8.00 ns and 8.70 ns and on the derivative.
With tile 2 alone the first failing line is ``segment 0 word 279: expected
f8001ce3fe4afea2 last 0, got f80029da6b27fff8 last 0``, and fraction 42 ends
after 36 words instead of 37 (``fraction 42: 36 words, expected 37, first
difference at word 13``). With every tile it is ``segment 0 word 277``, and
fraction 42 has 29 words. The stream then stops short of its last word, and
the run ends on the watchdog. The unchanged RTL passes. The mutant was not run
in Verilator.

Tile mutant 101 keeps a watermark from closing the row at ``base`` in the
cycle that takes it. The watermark still raises ``bound``, and the pending
close takes the row one core cycle later, so the stream and the counters are
unchanged and only the rows closed by a watermark come out later. It
survived a draw of the sign-off command's mutants check of the partition,
which had no test of the row latency. Applied by hand to a copy of the RTL, it fails
``watermark_latency`` on all 44 rows in the simulator, at the 29th core edge
(234.6 to 241.9 ns at 8.00 ns and 253.7 to 262.2 ns at 8.70 ns, base and
derivative). The unchanged RTL passes at core edge 28.

The partitions' draws on the RTL of releases 2.8 and 3.5 hold two mutants of
the window tail's condition (tile mutants 20 and 23, ``at_window_end`` held
at 1 in ``~at_window_end`` and the queue's full bit held at 1 in
``~queue_full``), which both turn the tail of a record above the window off.
The rows below such a record then close one run a cycle, as the
specification allows when the tail table is in use, and the stream and the
counters are unchanged, so no locked run sees them. The first sign-off run of
both partitions left them as survivors. Each level's sign-off configuration
therefore runs, beside the design's twelve runs, the rate runs
``eof_rate_one_in_8`` and ``eof_rate_far_row`` of the port tests' copy of the
testbench as an extra bench; with the tail turned off by hand in a copy of
the RTL, ``eof_rate_far_row`` runs at 623.1 to 625.7 per 1,000 at 8.00 ns and
fails, and the unchanged RTL runs at 1,000. A release run counts the design's
own runs alone, where both stay survivors. Tile mutant 16 drops the reset of
``emit_slot``, the slot of the tail's run at the queue's front. The register
is written in the cycle of every tail before a tail entry can reach the
queue's front, and a core reset empties the queue, so no port can show it;
the command's proof did not decide it within its time. Tile mutants 2
(``s2_word``) and 14 (``rd_pending``) are the earlier draws' equivalent
mutants. The sign-off runs with the extra bench catch 27 of the 30 mutants
over all modules of each partition and all 20 of control, with survivors 2,
14 and 16. The design's own runs alone catch 25 of the 30 (83.3%, against
the release bar of 85%), so a release run of either partition fails on the
mutants.

The top's draws on that RTL left top mutants 26 (``!flush`` held at 0 in the
close limit of ``u_tile3``'s writer, so that the empty rows below a
watermark close one a cycle instead of as one run) and 105 (a node of
``u_tile0``'s wrapped run search held at 0, so that the search misses slot
67 when slot 66 is empty), beside top mutant 96 (``~claimed``), which is
argued above. No port run caught either. Both were run through the sign-off
command's mutant build of the top, which selects a mutant by plusarg, on
every port run and then on the new port test ``watermark_runs``. Mutant 26
fails its row budget (``row 177 of frame 0: 105 cycles, budget 48``) and
mutant 105 its stream (``segment 0 word 334``), while the unchanged RTL
takes 34 cycles at most. Each level's extra bench runs it since. The top's
sign-off runs of releases 2.8 and 3.5 then caught all 30 mutants of the draw
and 19 of the 20 in control logic, the survivor being the ``~claimed``
mutant argued above (by the design's own runs alone 96.7% and 90% on the
base, 93.3% and 85% on the derivative).

Own checks
----------

Three checks of the project's own run in the simulator beside the
testbench (``make checks``). ``make xcheck`` runs ``ers_top`` in four
states, as RTL and as the routed netlist of the top with the routed
partition. Every reset is applied at its minimum length with all inputs at
known values and nothing offered, and the check fails if any of
``link<t>_credit``, ``out_valid``, ``out_last``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid`` or,
in the RTL, where it is tied low, ``scan_out`` is X or Z in any of the next
400 core cycles. It runs a copy of its testbench with
tests/bench/event_flags_xcheck.patch, which then reads ``EVENT_FLAGS`` at
0x028 and fails unless the response and every data bit are known and the data
is 0. The base must answer OKAY. The derivative, whose runs define
``XCHECK_NO_EVENT_FLAGS``, has no such register and must answer SLVERR, as at
an unlisted offset (Event flags). The base's RTL run also watches the flags'
registers by name. The testbench (tb/xcheck_tb.sv)
fixes ``core_clk`` at 8.70 ns and has no option for the period, so the check
runs at 8.70 ns only.
``make scan-check`` shifts the routed netlists of both
levels with ``test_mode`` and ``scan_en`` high, the resets inactive and
``core_clk`` at 50 ns. A single 1 in a background of 0 measures each chain,
the chains of each level must hold exactly the scan flops of its netlist,
and a random pattern 64 bits longer than the longest chain must come out of
every ``scan_out`` after the measured length. ``make compare-reference``
runs every testbench run with ``+dump`` on the sky130 reference netlist
and on the routed IHP netlists, and compares the lines that the testbench
prints (words, latencies, stream hashes, counters, rates and figures) line
by line. It does so at each core period, 8.00 ns and 8.70 ns, with both
netlists at the same period, into build/checks/reference/8.00 and
build/checks/reference/8.70, and both comparisons must find every line
identical. The ``TEST`` line that opens each log states the period, so a
pair of logs at different periods cannot pass. ``CHECKS_TOP_NETLIST`` and
``CHECKS_PARTITION_NETLIST`` name the IHP netlists, with
``CHECKS_TOP_LAYOUT`` and ``CHECKS_PARTITION_LAYOUT`` as the files that the
runs wait for. The sky130 reference is rebuilt from the current RTL first,
because an older reference netlist failed the ``stream`` run at its 23rd
word. Each target has a twin ending in ``-bad`` that passes only if the
check fails: the resets are never asserted, one chain is expected one flop
longer, and one word of the ``power_up`` log at 8.00 ns is changed.

===================== ===============================================================
Target                Last result
===================== ===============================================================
xcheck                at 8.70 ns: no unknown value in 4,867 samples on the RTL with
                      the event flags, which read 00000000 with OKAY, and in 3,191
                      on release 2.2's netlists; the bad run shows
                      ``link0_credit`` at X. The derivative's RTL of commit
                      732ee0e fails the read of ``EVENT_FLAGS``: SLVERR with
                      ``s_axi_rdata`` bits 2:0 at X (0000000X), in 3,649 samples;
                      its bad run also fails first on ``link0_credit`` at X. The
                      RTL of 7935046 and the layouts of releases 2.5 and 3.2 pass
                      (record release_2_5)
scan-check            release 2.2 layout: partition chains of 1,242, 1,242, 1,242 and
                      1,243 flops (4,969); top chains of 586 flops each (2,344) and
                      the 16 partition chains, all as in the netlists, with no
                      mismatch in any pattern
compare-reference     on the routed netlists of both levels of release 2.2: 12 runs
                      identical at each period, with 7,431 words and 8 latency lines
                      at 8.00 ns and 7,425 words and 8 latency lines at 8.70 ns
compare-reference-bad the changed word of ``power_up`` at 8.00 ns is reported
===================== ===============================================================

Flat checks
-----------

The sign-off command times the top with the partition as its timing view,
so paths inside the tiles and across their edges are timed only when both
levels are linked flat. ``make flat-timing`` reads the routed netlists of
both levels, links the top with the partition's netlist in ``u_tile0`` to
``u_tile3``, and reads the extracted parasitics of the sign-off command's
last runs, the partition's once for each instance. One session is run for
each mode (func, shift and capture) at the slow and fast corners, with the
top's constraints of that mode and propagated clocks. The top's functional
constraints hold none of the ingress FIFO's crossing exceptions, which only
the tile's own constraints state, so the flat functional run adds them for
each link clock, as the tile states them. The target fails on setup slack
under the release margin of 0.3 ns or hold slack under 0.05 ns, on an
unconstrained endpoint and on a register clock pin without a clock. It times
the 125 MHz grade; ``FLAT_PERIOD_NS=8.70`` times the same layouts for the
115 MHz part, which ``make signoff`` also runs (into build/flat-115mhz). Inputs that drive nothing (``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]``) are listed apart, as they are no path endpoints.

``make flat-clock`` measures, in the functional session at the slow corner,
the arrival of ``core_clk`` at the clock pin of every register of both
levels. Macros are left out. The insertion delay is the latest late
arrival and must be at most 5.1 ns. The skew is the spread of the arrivals
taken midway between early and late, so that the on-chip variation derate
does not count as skew, and must be within 0.7 ns. The registers of
``axi_clk`` must lie within the same 0.7 ns window as those of ``core_clk``,
and the difference of the two mean arrivals is reported.

``make em-check`` judges the static currents that the sign-off command's
power grid analysis writes for each segment of each supply net, at both
levels, against the DC current density limits of the technology LEF. The
current file holds the two nodes of each record (layer and position) and
its current, but no width and no cut count. These are taken from the
level's DEF: a segment gets the width of the supply wire that covers both
of its nodes, and a via record gets the cut count of the via array that
holds its node, with the currents of every record in one array added. A
record that the DEF does not describe (the cells' own connections to the
rails, and the pins of the memories and of the partitions) is judged at
the layer's minimum width or as a single cut, which can only overstate its
density. The cut layers' limits are taken per cut. Note that the command
feeds each net over its pins on the level's highest layer, so TopMetal1 in
the partition and TopMetal2 at the top carry no current in these files and
are not judged here. The supply pin straps check below judges them.

Each target has a twin ending in ``-bad`` that passes only if the check
fails on a planted fault: the input of one leaf clock buffer of the
partition cut (``clkbuf_leaf_2_core_clk``, every instance), a skew limit of
0.1 ns, and one Metal1 rail segment of the partition given 10 mA.

Flat timing of the release 2.0 layout at 8.00 ns (record speed_grade), slack
in ns, split by where the path starts and ends:

============ ======= ====== ========= ======== ======= ======= ====== =============
Session      Setup   TNS    In tiles  In top   Across  Hold    Hold   Unconstrained
                                                               fails
============ ======= ====== ========= ======== ======= ======= ====== =============
func slow    0.429   0      0.621     0.429    0.652   0.300   0      0
func fast    2.690   0      5.036     2.690    2.918   0.095   0      0
shift slow   35.928  0      42.621    35.928   36.150  0.208   0      0
shift fast   38.188  0      47.036    38.188   38.416  0.095   0      0
capture slow 28.806  0      42.621    28.806   28.980  0.208   0      0
capture fast 34.577  0      47.036    34.577   38.416  0.089   0      0
============ ======= ====== ========= ======== ======= ======= ====== =============

At 8.70 ns the functional session at the slow corner gives setup +0.836 ns
(+1.321 ns in the tiles, +1.352 ns across); hold and the test modes do not
change with the period.

The clock pins of the spare registers (4 x 68 in the partitions and 60 in the
top) are tied low. The check counts them apart when they are constant, and
fails on any other register clock pin without a clock.

The worst setup path runs from the packer's last scan register
(``u_bit_packer.word_data[0]``) to ``scan_out[3]`` in ``func``, and the worst
hold path from a tile's link reset port to its reset synchronizer in
``capture``. Flat timing reads the platform's
standard-cell Liberty (revision 0.1.3), as the flow and the sign-off command
do. The functional run adds the FIFO's crossing exceptions (signoff/flat_func.sdc),
and the shift and capture runs time the link ports against ``core_clk``, on
which the tiles' test clock muxes put the link registers
(signoff/flat_shift.sdc, signoff/flat_capture.sdc). The closure of earlier
misses is recorded in runs/flat_closure.rst and runs/outline_closure.rst.

================== =================================================================
Target             Last result
================== =================================================================
flat-timing        release 2.2 layout, passes with the margins: setup +0.473 ns
                   (func, slow), hold +0.080 ns (shift and capture, fast); at
                   8.70 ns setup +1.173 ns
flat-timing-bad    the cut buffer leaves 408 unconstrained endpoints and 88
                   register clock pins without a clock
flat-clock         19,794 registers on ``core_clk``: insertion 3.452 ns, skew
                   0.335 ns (2.952 to 3.287 ns); 98 on ``axi_clk``, mean 0.182 ns
                   before ``core_clk``'s, 0.335 ns over both trees. Mean arrival
                   3.018 ns in the top and 3.173, 3.230, 3.208 and 3.239 ns in
                   ``u_tile0`` to ``u_tile3``
handoff-clock      the same measure at the fast corner: insertion 1.483 ns, skew
                   0.113 ns, ``axi_clk`` mean 0.110 ns before ``core_clk``'s
flat-clock-bad     the spread of 0.335 ns over both trees reported over the 0.1 ns
                   limit
em-check           worst ratio 0.222 (Metal1 at the top, judged at minimum width)
em-check-bad       22.7 times the limit on the planted segment
================== =================================================================

Supply pin straps
-----------------

The supply pins of each level are the straps on the top layer of its grid.
The partition's are TopMetal1 straps, 3.2 um wide on an 80 um pitch, over
its full height. The top's are TopMetal2 straps, 4 um wide on an 80 um
pitch, across the die, and they join the partitions' TopMetal1 pins through
TopVia2 at every crossing. The sign-off command feeds each net as ideal over
the pins of the level that it checks, and at the top a partition is an
abstract, so the drop along these straps and their current density are in
neither analysis. ``make supply-pins`` bounds both from the layouts.

Each pin strap is taken alone as a chain of resistors along its centre line,
with the sheet resistance of its layer from the platform's technology LEF
(RESISTANCE RPERSQ) and its width from the level's DEF. A partition strap is
fed at every TopVia2 that the top's DEF places on it, and its load is the
current that the partition's own analysis draws through each TopVia1 below
it. The chain gives the drop along the strap and the current of each feed,
and the drop across the feeding via (the cut layer's RESISTANCE over its
cut count) is added to the worst point of the strap. These feed currents,
for each of the four instances, load the top's TopMetal2 straps at the
vias' positions, together with the top's own TopVia2 currents from the
top's map. The partitions' share of the top's map is left out and must
match four times the partition's own current within 10%, or the two
analyses are taken to be of different layouts and the check fails. The chip
may join a TopMetal2 pin strap at one end only, so each strap is solved fed
from its west end alone and from its east end alone, and the worse is kept.

The bound of each rail is the sum of four drops, which must stay within 3%
of 1.2 V (36 mV):

- the worst drop of the top's own analysis,
- the worst drop along the top's TopMetal2 pin straps,
- the worst drop along the partition's TopMetal1 pin straps, with the
  feeding via,
- the worst drop of the partition's own analysis.

The simplifications are the following. A strap is solved without the paths
through the straps and the grid that cross it. Every feed of a partition
strap is taken at one potential, and the top's worst drop is added as if
every feed stood at the worst point of the top. The currents are those of
the two analyses with ideal pins and are held fixed, so they do not move
toward the less loaded straps. The four drops are added although their
worst points lie apart.

Every segment of every pin strap is judged against the DCCURRENTDENSITY
AVERAGE of its layer, in mA per um of width, and every via onto a pin strap
(TopVia2 at the top, from the partitions' feeds and from the top's own grid,
and TopVia1 under the partition's straps) in mA per cut. A via of a current
map that matches no via of the DEF is judged as a single cut.

The check fails when either sum exceeds 36 mV or a density exceeds its
limit. It also fails when it cannot run: an input is missing, a line of a
DEF or of a map cannot be read, a layer has no resistance or no limit, a
partition strap has no feed from the top, a map shows current along its own
pin layer (so its pins were not fed as ideal), or the partitions' currents
of the two maps differ. Its twin ``make supply-pins-bad`` cuts the
northernmost VDD strap of the top, which feeds the top's logic strip, to a
tenth of its width (0.4 um) in a copy of the top's DEF, and passes only if
the check then fails on the VDD drop.

Drops on the release 2.2 layout at 125 MHz (record base_power_recovery), in
mV:

==== ===== ============== ============== ========= ===============
Rail Top   TopMetal2 pins TopMetal1 pins Partition Sum
==== ===== ============== ============== ========= ===============
VDD  0.582 18.703         0.136          0.375     19.795 (1.65%)
VSS  4.052 18.989         0.142          0.381     23.564 (1.96%)
==== ===== ============== ============== ========= ===============

With both ends of every strap fed (``--top-feed both-ends``), the term
was 6.836 mV on VDD and 6.972 mV on VSS on the release 1.1 layout, largest
on the straps over the top's logic strip at the north edge, which carry the
top's own current. It was not run again on releases 1.2 and 2.0.
Most of the TopMetal1 term is the drop across the busiest feeding TopVia2,
because the feeds along a partition strap are 80 um apart.

Worst current densities on the same layout, with items counted over both
rails:

========= ===== ======== ======= ============== ====== =============================
Layer     Items Current  Size    Limit          Ratio  Place (um)
========= ===== ======== ======= ============== ====== =============================
TopVia1   4,008 0.036 mA 3 cuts  1.4 mA per cut 0.009  partition (191.20, 302.40)
TopMetal1 96    0.087 mA 3.2 um  15 mA per um   0.002  ``u_tile0`` (214.56, 97.86)
TopVia2   2,476 0.174 mA 2 cuts  10 mA per cut  0.009  top (1864.80, 2103.78)
TopMetal2 55    2.976 mA 4 um    16 mA per um   0.047  top (3416.56, 2103.78), east
                                                       end of a strap
========= ===== ======== ======= ============== ====== =============================

================== =================================================================
Target             Last result
================== =================================================================
supply-pins        passes: VDD 19.80 mV (1.65%), VSS 23.56 mV (1.96%) against
                   36 mV; worst density 0.046 of the limit (TopMetal2)
supply-pins-bad    the narrowed strap gives a TopMetal2 term of 179.7 mV and a VDD
                   sum of 180.8 mV (15.1%)
================== =================================================================

Antenna check at the partitions' edges
--------------------------------------

The partition's abstract gives each signal pin the antenna data of its routed
layout: the gate area behind each input, the diffusion area of the driver
behind each output and the partition's own metal on the way. The router's
antenna check and repair at the top read them, so a top gate on a partition
output's net is protected by the partition's driver only from the pin's layer
up, as the metals are made. The kit's antenna deck counts a diode or a driver
on any net that a higher metal joins to it, so it would pass a long top wire
below the pin's layer that reaches such a gate. ``make antenna-strict`` runs
a copy of the kit's deck, written at run time, that counts diffusion on a
layer only where that layer and those below join it, on the top's merged
GDS, partitions included, and fails on any violation. Its twin
``make antenna-strict-bad`` adds a 1,000 um wire to the net of the port
``link0_data[0]``, which joins one input buffer and has no diffusion, on the
net's highest routed layer, from the point of that layer nearest the die's
edge and off the die by the nearest way that crosses no shape of another net
on that layer, writes that GDS and must fail. Where no point of that layer
has a free way, the net's lower layers are tried in turn. On the release 2.0
top the south way would have crossed the pin wires of other ports, which
gave the net a driver, so the twin passed until the way was chosen so. Up to
release 2.6 the twin used the ``test_mode`` net; from release 2.7 that net
reaches a partition input with a diode beside it, which protects it, and the
twin passed on it.

On the same layout the deck's ratios equal those of the router's own check
to 0.1, gate by gate, but the router cures antennas at the end of its route
to the limits alone, so a run whose routes differ a little can end above
them. The flow therefore keeps the ratios within a margin and places diodes
at every macro pin (specification, Timing closure); on the layouts of
releases 2.7 and 3.4 the router's repair finds no net above 90% of a limit
at any level (record pin_diodes).

================== =================================================================
Target             Last result
================== =================================================================
antenna-strict     no violation in 31 rules (releases 2.7 and 3.4)
antenna-strict-bad 10 violations on the net of ``link0_data[0]``, with 1,000 um of Metal3
                   added, of rules Ant.b on Metal3 to TopMetal2 (2 each), on both parts
================== =================================================================

Spare cells
-----------

Both levels carry spare cells for a later metal-only change.
``make spare-inventory`` lists each level's spares in its final layout
(instance, cell, place, cluster and state), which the hand-off carries, and
fails on a level without spares, on an unplaced spare and on a used spare
whose output has no load. Release 2.3's metal-only change and its own checks
are kept outside the build (eco/README.rst).

=================== ================================================================
Target              Last result
=================== ================================================================
spare-inventory     476 spares in the partition and 420 at the top of release 2.2,
                    all free
spare-inventory-bad the partition's first spare unplaced in a copy of its DEF fails
                    the inventory
=================== ================================================================

Event flags
-----------

The base's test ``+test=event_flags`` drives and observes the ports only, so
it runs on RTL and on netlists. The check rtl/checks/event_flags_check.sv,
bound to ``axil_regs`` in every RTL run of a part with the register, holds
the flags to the interface manual's rule at every core cycle. The test places
late records around the accepting edge of each clear and requires, through
the tile counters read with the clear, that records counted before the edge
are cleared, records counted after the next read are kept, and the ones
between come cleared and then kept. The bound check requires, in a run that
clears the flags, an event counted at the accepting edge and cleared, one in
each core cycle of the clearing AXI cycle and kept, and two clears back to
back (design review, E1). It computes the flags from what reaches
``axil_regs`` at its inputs (the write handshake, address, strobes and data,
the tiles' counter steps and the core reset) and compares them with the
flags at every core cycle and with the read data of every read of 0x028.

================================================ ============ ==========
Checked                                          Netlist run  RTL run
================================================ ============ ==========
reset value and bits 31:3 read as 0              testbench    both
OKAY at 0x028 and 0x02B, SLVERR at 0x024, 0x02C  testbench    testbench
each flag set by each tile's own events          testbench    both
each flag cleared alone, ``s_axi_wstrb[0]`` low  testbench    both
read and write of 0x028 accepted together        testbench    both
both resets, idle and during a transfer          testbench    both
events counted before a clear, or after it       testbench    both
events near a clear: cleared ones taken first    testbench    testbench
event at E cleared, at E+1 or E+2 kept           not checked  bound check
the same after a pair of clears                  not checked  bound check
flags at every core cycle                        not checked  bound check
================================================ ============ ==========

The testbench cannot see in which core cycle an event falls. Each sweep
trial clears LATE while a read of the tile's ``TILEt_LATE`` is accepted at
the same edge E, followed by a second read at E+4. A record counted by the
first read must be cleared, and one that the second read misses must be kept.
Between the two, only a record counted at E itself is cleared, so the
testbench requires that every cleared record was taken at the link before
every kept one, and that both occur. Sweeps of single clears and of pairs of
clears four core cycles apart are run.

The sign-off command's mutants check draws from the flags' logic with the
rest of the RTL. Release 2.3's 26 changes of the new logic, all caught by
the test or the bound check on that release's patched RTL (record
event_flags_eco), are patches of that copy and stay in eco/mutants. Two
changes cannot be told from the design at any port: clear registers reset by
``s_axi_aresetn`` in place of the core reset, and clear registers with no
reset. The AXI reset reaches the registers through two ``axi_clk`` flops,
after the clear has acted, and a clear register is loaded afresh at every
``axi_clk`` edge.

=========================== ==========================================================
Target                      Last result
=========================== ==========================================================
sim (``event_flags``)       passes at 8.00 ns on the RTL with the flags folded in,
                            before the mends of release 2.4, with the bound check
sim-locked                  the base's 12 locked runs at 8.00 ns and the derivative's
                            13 at 8.70 ns pass with the locked testbench and print
                            exactly the copy's lines; the twin's changed ``TEST``
                            line is found
rtl-checks-bad              the bound check catches ``flags_clear_both_cycles``
                            (Checkers in the RTL)
=========================== ==========================================================

GDS and hand-off
----------------

The GDS writer leaves the file's time stamps at zero, so the same DEF always
streams to the same bytes (record reproducible_handoff). ``make gds-repeat``
streams each level's DEF a second time and compares the two files record by
record with ``flow/gds_records.py``, which fails on any record that differs
and names its type and structure. ``make handoff`` writes the hand-off's
manifest with ``flow/handoff_manifest.py``, which names the release (2.4 for
the base, 3.1 for the derivative) and fails unless each level's handed-off
DEF and GDS equals the file that the sign-off runs read, by the sha256 in
their reports, and a whole run passed on it.

==================== ===============================================================
Target               Last result
==================== ===============================================================
gds-repeat           both levels' second streams equal the first, record for record
gds-repeat-bad       a stream with the writer's time stamps differs in ``BGNLIB`` 1
                     and ``BGNSTR`` 284
handoff-manifest-bad a copy of the hand-off with one byte of the partition's GDS
                     changed stops the manifest
==================== ===============================================================

Placement checks
----------------

``make driver-distance`` measures, on both levels of a layout stage
(``DRIVER_STAGE``, the routed one by default), the distance from each output
port's pin to the centre of the cell that drives it, and fails above 50 um.
It also lists each clock gate's distance to the centre of its registers and
its move in the clock stage, from the placed DEF to the clock stage's. Its
twin ``driver-distance-bad`` moves the driver of the partition's
``stat_stall`` 500 um in a copy of the DEF and must see that port fail.

``make pin-check`` compares every pin of both base levels' routed DEFs,
supply straps included, with release 2.1's (signoff/release_2_1_pins.txt, written by
``make pin-reference`` from release 2.1's routed DEFs after checking them
against that release's checksums). It fails on a pin that moved or changed
layer, size, net or direction, on a missing or extra pin, and on any line of
the DEF or the reference that it cannot read. Pins that differ from release
2.1 by design are listed in signoff/pin_changes.txt (written by ``make
pin-changes``) with the shapes that they must have instead, and the check
takes those in place of the reference's. It fails on a listed pin with other
shapes, and on a listed pin that is as in the reference, so that no listing
outlives its change; a listing of the unchanged ``scan_out[0]`` was seen to
fail so. The partition's ``VDD`` and ``VSS`` pins are listed since release
2.8, whose bucket bank 1 stands 121 um further north with the pieces of
both straps beside it at the east edge. Its twin ``pin-check-bad``
moves the partition's ``scan_out[3]`` by one side pitch (4.2 um) in a copy of
the DEF and must see that pin, and no other, fail. ``PIN_STAGE`` names
another stage's DEFs, such as ``3_place``. The derivative has pins of its own,
so both refuse ``PART=_hd``.

``make driver-distance-tile_sorter`` and ``make pin-check-tile_sorter`` run
the same checks on the partition alone, for a build in which the top has not
been laid out. CI runs both with their twins on the base's placed partition.

``make bank-clocks`` reads, on the partition's routed database with the
sign-off run's parasitics, each bucket bank's clock pin arrival against the
mean arrival of its read registers, the read capture's slack and the worst
slack into the bank's other pins, setup at the slow corner and hold at the
fast one. It has no pass or fail of its own. The sign-off's slack check
judges the same pins.

=================== ================================================================
Target              Last result (record base_power_recovery)
=================== ================================================================
driver-distance     0 of 63 partition and 0 of 131 top output ports with a driver
                    more than 50 um from the pin; no partition gate and 2 of 46 top
                    gates moved more than 100 um in the clock stage
driver-distance-bad the moved driver of ``stat_stall`` fails, as it must
pin-check           0 of 124 partition and 0 of 365 top pins differ from release 2.1,
                    the partition's ``VDD`` and ``VSS`` changed as listed (record
                    empty_row_runs)
pin-check-bad       ``scan_out[3]`` moved by 4.2 um, and no other pin, fails
bank-clocks         offsets 0.408 and 0.363 ns at the slow corner; bank inputs setup
                    +0.829 ns slow, hold +0.101 ns fast
=================== ================================================================

Page-store faults of the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both base configurations carry two faults of the page store (tests/faults),
which the sign-off's ``faults`` check plants in a copy of the project: a
free-list search over the lower 64 of the 128 pages, which must fail
``dense``, and a free count that starts at 127, which closes a row early at
125 pages and must fail ``pages``. Both are caught at both levels at 8.00 ns
and in the partition's run at 8.70 ns (record base_power_recovery). Only
``pages`` fills all 128 pages, so no other case can catch the early close.

High-dose derivative
--------------------

The derivative is verified by the same testbench, checks and twins as the
base, run with ``make PART=_hd``. Its design descriptions name its own file
list, so every run of the derivative reads its page-store package and bank
wrappers and none of the base's.

Its cases lie in tests/cases/hd and are written by tests/cases/hd/generate.py
from the reference model at 256 pages, with the base's generator for the
counterparts. The bench has twelve runs, the command's limit:

============== ==========================================================================
Run            What it checks at 256 pages
============== ==========================================================================
workload,      the base's cases, whose results at 128 and 256 pages are the same, which
stream, axi,   the generator asserts
latency,
core_reset,
link_reset,
power_up,
test_clocks
dense          a row of 2,100 records in order, then two rows of 1,200 records
               interleaved, at full rate, with nothing dropped
pages          tiles 0 and 3 fill 255 pages of younger rows, then the oldest row takes
               the reserved page; one necessary early close with one late record, then
               two early closes with one more late record (3 overflows and 2 late
               records on each of the two tiles)
sparse         20 rows of one record a word: tiles 0 and 1 are back-pressured from about
               row 18, tiles 2 and 3 never wait
full_rate      254 pages of younger rows on every tile while each oldest row takes
               2,048 records at the full rate, with no stall (run as ``+test=workload``,
               which prints the rate)
============== ==========================================================================

tests/cases/hd/generate.py writes ``discard_tag`` at 256 pages and
tests/cases/generate_discard.py the base's copy at 128 pages, and the
generator asserts that both give the same results. The derivative's
partition runs the case in its design list in place of ``power_up``, which
runs there as an extra bench; its top runs the case as an extra bench, and
``make PART=_hd sim`` runs those extra benches too. The sign-off command
counts an extra bench for coverage and mutants, but not at a release, so a
release run of the derivative's top leaves the writer's path for a newer tag
after a core reset unreached, and one of its partition leaves ``power_up``
out.

The generator also asserts that the base's 128 pages give other results on
dense, pages and full_rate. ``make sim-base-on-hd`` runs the base's RTL on
those three cases at 8.70 ns and passes only if each run fails on a word of
the stream, which shows that a derivative run cannot pass on the base's page
store:

============== ===================================================================
Case           First failing line of the base's RTL
============== ===================================================================
full_rate      ``segment 0 word 1: expected 028080280b028080 last 0, got
               ffff001105501815 last 0``
pages          ``segment 0 word 1: expected ffff0003e86ffff0 last 0, got
               ffff0007296ffff0 last 0``
dense          ``segment 0 word 343: expected 998505a9500c0380 last 0, got
               998505a9300c0380 last 0``
============== ===================================================================

The partition's own testbench (``tile_tb``, seeds 1 and 2) runs on the
derivative's partition unchanged. The scan shift check flushes the longest
chain in the layout's own chain report plus 64 shifts, 1,684 for the
derivative's chains of 1,619 and 1,620 flops. The four-state check, the
comparison with the derivative's sky130 reference and the layout checks take
the derivative's netlists, layouts and sign-off folders.

=============================== ==========================================================
Target (``make PART=_hd``)      Last result (record hd_closure)
=============================== ==========================================================
sim                             13 runs and both ``tile_tb`` seeds pass at 8.70 ns
sim-base-on-hd                  the base's RTL fails ``full_rate``, ``pages`` and
                                ``dense``, as it must
model-check                     the base's and the derivative's cases regenerate to the
                                committed files (69 files)
xcheck                          no unknown control output after reset, RTL and netlists,
                                before the check read ``EVENT_FLAGS`` (Own checks)
scan-check                      20 chains, 586 flops in each of the top's own and 1,619 or
                                1,620 in each partition chain, flushed with 1,684 shifts
compare-reference               13 runs at 8.70 ns, 10,357 words and 8 latency lines
                                identical to the derivative's sky130 reference
flat-timing                     setup +0.525 ns, hold +0.089 ns over every mode and corner
flat-clock                      insertion 3.748 ns, skew 0.362 ns
em-check                        worst 0.273 of the LEF limit
supply-pins                     ``VDD`` 1.71%, ``VSS`` 2.01% of the supply
antenna-strict                  no violation in 31 rules on the top's GDS
driver-distance                 0 of 63 partition and 0 of 131 top output ports with a
                                driver more than 50 um from the pin
spare-inventory                 567 spares in each level, all free
gds-repeat                      both levels' second streams equal the first
handoff                         the manifest names the part, its grade and both passing
                                runs
=============================== ==========================================================

``make driver-distance`` (Placement checks) runs on both parts. CI runs it
and its twin on the derivative's placed levels and on the base's placed
partition, and ``make signoff`` on the base's routed levels.

The derivative's sign-off configurations carry two faults of the page store
(tests/faults), which the sign-off's ``faults`` check plants in a copy of
the project: a free-list search over the lower 128 pages only, which must
fail ``workload`` on ``hd/full_rate``, and a free count that starts at the
base's 128 pages, which must fail ``pages`` on ``hd/pages``. Both are caught
at both levels. The partition's own testbench needs about 20 pages and
cannot catch either.

Every twin (``-bad``) failed on its bad input for the derivative as for the
base. The derivative's mutant survivors are among the base's: tile 0, 13 and
27 (``s2_word``, ``rd_pending``, ``held_slot``) and top 11, 95 and 98
(``job0_valid`` and the drain's ``claimed``). Its ``pages`` case catches
the base's ``from_q == p`` mutant of the page links. Since the page-store
package came in, the base's top draw numbers the ``job0_valid`` mutant 10.
