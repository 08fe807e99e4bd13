Port defects
============

Four defects at the ports of releases 2.3 and 3.0 were mended in the RTL
that both parts share. Each has a port test (verification manual, Port
tests) that fails on the RTL before its mend, and the runs below compare that
RTL, commit ``8d7716e``, with the mended RTL of commit ``e01f305``.

Causes and mends
----------------

A link reset alone emptied the ingress FIFO's output register, because
``head_valid`` shared the read side's reset with the pointers, and the
record in it had already returned its credit. ``head_valid`` now takes the
partition's power reset, so only power-up empties it (commit ``f32c41f``).

The output stage fetched only while fewer than three words were held. That
covered the banks' read latency but not a read refused for a packer write to
the same bank, so ``out_valid`` dropped at every refusal. A packer write that
meets a read now waits a cycle in a hold register, so a read of a stored word
is never refused, and the output stage queues three words behind its
register (commit ``cc7196b``).

A row took a core cycle for each record and about five more. The drain claimed a row buffer only once the row two back had been
read out and loaded the report about five cycles after the last issue, and
the merge decided a row only when all four tiles had reported. The drain now
issues rows back to back with up to three early records held ahead of the
scatter, the report loads as the last record enters s0, the merge decides
each tile as its report arrives, and the writer closes a watermark's rows
behind its input (merge ``bb42aca``). Rows without records still took a row
buffer each, so rows of records alternating with empty rows kept about two
thirds of the rate. Such rows now take no buffer, follow the others in a
four-entry report order and are decided without a job slot (commit
``dda4cb6``, merge ``e01f305``).

``s_axi_bvalid`` and ``s_axi_rvalid`` were cleared by the AXI channel reset,
which is synchronized on assertion, so a response stayed valid for two
``s_axi_aclk`` edges into ``s_axi_aresetn``. A second synchronizer of the
port, whose flops clear at once and release on the clock, now masks the two
outputs (commit ``f32c41f``).

Results
-------

Every run below is a port test of the commit that adds this record, run in
the simulator with ``THREADS=1``: the base at 8.00 ns and 8.70 ns, and the
derivative at 8.70 ns. The runs on older RTL used a copy of rtl/ taken from
the named commit, with the same testbench copy and cases. Rates are records
taken per 1,000 link cycles, the least and the greatest of the four tiles,
and the derivative gave the base's figures at 8.70 ns in every rate run.

=================== ================ ===================================== ===================================
Run                 Part, period     Before, RTL of ``8d7716e``            After, RTL of ``e01f305``
=================== ================ ===================================== ===================================
link_reset_head     all three        FAIL, ``EVENTS`` 55 after frames 0    FAIL on its precondition, 16
                                     and 1 (56 expected) and a rise of     credits held after link 0's last
                                     1,083 over frame 2 (1,084 expected)   record, ``TILE0_STALLS`` 0 and 0;
                                                                           PASS on the case of ``6482d58``
out_retry           all three        FAIL, ``out_valid`` low in 151 of     PASS, 512 words in 512 cycles
                                     663 cycles, the first after 13 words
row_rate_w1         base, 8.00 ns    FAIL, 588.4 to 591.1                  PASS, 1,000.0
row_rate_w1         8.70 ns          FAIL, 541.7 to 544.1                  PASS, 1,000.0
row_rate_w2         base, 8.00 ns    FAIL, 825.6 to 829.7                  PASS, 1,000.0
row_rate_w2         8.70 ns          FAIL, 758.2 to 762.0                  PASS, 1,000.0
row_rate_w3         base, 8.00 ns    FAIL, 946.1 to 950.8                  PASS, 1,000.0
row_rate_w3         8.70 ns          FAIL, 869.2 to 873.5                  PASS, 1,000.0
row_rate_w4         base, 8.00 ns    PASS, 1,000.0                         PASS, 1,000.0
row_rate_w4         8.70 ns          FAIL, 939.0 to 943.8                  PASS, 1,000.0
row_rate_empty      base, 8.00 ns    FAIL, 293.8 to 295.1                  PASS, 1,000.0
row_rate_empty      8.70 ns          FAIL, 269.7 to 270.9                  PASS, 1,000.0
axi_reset_response  all three        FAIL, both outputs high 0.1 ns after  PASS
                                     the assertion, one response taken
                                     during the reset
=================== ================ ===================================== ===================================

``row_rate_w4`` passes at 8.00 ns on the old RTL, because a row of four
occupied words and its share of watermarks takes 16.8 link cycles to arrive,
21 core cycles at 125 MHz, and that RTL keeps up with it.

``row_rate_empty`` was also run on the RTL of commit ``dd2a6e8``, main
before the merge of the empty rows' mend, which has every other mend. It
fails there with 686.5 to 689.5 at 8.00 ns and 633.7 to 636.6 at 8.70 ns on
both parts, and every other port run passes, ``link_reset_head`` included.
Tile 0 of the base at 8.00 ns, on ``dd2a6e8`` and on ``e01f305``::

    ROW_RATE tile 0 records 1095 link_cycles 1589 per_kcycle 689.1 longest_wait 105
    ROW_RATE tile 0 records 1095 link_cycles 1095 per_kcycle 1000.0 longest_wait 0

The verification manual gave results of the port tests as first merged
(merge ``71a34ac``) on the RTL of ``8d7716e``: every run failed but
``row_rate_w4`` at 8.00 ns, with 590, 829, 950 and 1,000 at 8.00 ns and 544,
762, 873 and 944 at 8.70 ns on tile 0 of both parts, ``out_valid`` low in
151 of 663 cycles, and ``axi_reset_response`` failing as above. The locked
runs printed the same lines on the patched testbench copy, 12 of the base at
both periods and 13 of the derivative. The reruns above repeat those rates
to within 1.1 per 1,000.

``link_reset_head`` failed at first on the mended RTL on its own
precondition, not on a lost record, as the table shows. Its case relied on an
empty row 2 keeping a row buffer, so that the oldest open row, row 3, would
never be drained and would fill the page store. Row 2 now takes no buffer,
and tile 0's drain, traced in the base at 8.00 ns, took row 3 at 4,701 ns,
claimed the buffer that the merge's read of row 0 freed at 4,717 ns, and had
freed 130 of its pages by 17,000 ns, so no record waited for a page. Its
first part, the record in the output register through a link reset with
``ENABLE`` clear, passed.

Commit ``6482d58`` rebuilt the case's frame 2 on what the merge may not
read. Link 0's row 0 is empty and rows 1 and 2 hold records, and the other
links send nothing of the frame before the second link reset, so the merge
stays at row 0, rows 1 and 2 keep both buffers, and row 3 frees no page.
On the RTL of ``e01f305`` the test then passes at all three, and with
rtl/ingress_fifo.v and rtl/tile_sorter.v of ``8d7716e`` both parts fail at
all three, the second after the record is held. The base at 8.00 ns::

    e01f305              LINK_RESET_HEAD TILE0_STALLS 270 and 378 before the link reset
                         LINK_RESET_HEAD frame 2: EVENTS rose by 1084, expected 1084
    8d7716e FIFO         LINK_RESET_HEAD frames 0 and 1: EVENTS 55, expected 56
                         LINK_RESET_HEAD TILE0_STALLS 270 and 378 before the link reset
                         LINK_RESET_HEAD frame 2: EVENTS rose by 1083, expected 1084

At the same commit the 24 port runs of both parts passed, with the figures
of the table's last column, and ``make sim-locked`` passed on the base at
8.00 ns.

On ``e01f305``, ``make sim-locked`` ran the 12 locked runs of the base at
both periods and the 13 of the derivative, and each passed and printed the
lines of its run on the patched copy.

Not run: the locked runs on the patched copy of the old RTL, which are
quoted from the manual above, and the port tests on netlists and layouts of
the mended RTL.

Mutant runs on another front end
--------------------------------

A sign-off run of the partition on a trial layout of commit ``406660d`` failed
its mutant check before any mutant was switched on::

    ERROR mutants      0 of 1 items passed, 1325 s
            error run: with no mutant on, run test=stream of ers_tb does not pass
            on the RTL as Yosys reads it: BENCH FAIL: 7 errors in test stream

The same RTL passed the bench on RTL and netlists and the equivalence check
in that run. The failing build was rebuilt outside the command, from the
same front end's flat netlist of the partition in the same testbench, and
fails ``test=axi`` alike at word 35 of segment 0. With the drain, writer and
occupancy map of ``91db957`` it passes, with the old writer alone it fails,
and with the old drain and occupancy map it passes. The cause is the write
of the drain's early-record hold at a variable offset,
``hold_next[15 * push_index +: 15] = arriving``, which that front end took
otherwise. Each entry is now written by its own select (commit ``22aa87c``),
the same logic, and the rebuilt test passes. The simulators, synthesis and
equivalence had agreed on the old form.

Layout margins
--------------

A trial layout of the mended RTL gave the partition +0.258 ns of setup on the
row report's port paths at 8.00 ns, against the release margin of 0.3 ns.
Hold repair had put a delay cell of 0.358 ns on ``row_words[3]``, whose hold
slack without it was +0.079 ns against the repair's margin of 0.10 ns. With
the hold repair barred from leaving a path under 0.35 ns of setup slack, the
same RTL gave +0.353 ns. The next RTL moved the report registers' loads, and
the partition was at +0.258 ns again, on ``row_index[7]``, whose register
drove 0.092 pF from a place far from its port, at a setup slack that no
repair reached (margin 0.15 ns). The partition's repair on the routed design
now raises setup to 0.40 ns.

=========================== ============ ============ =========== ==========
Partition, 8.00 ns          Setup, slow  Hold, fast   Commit      Trial
=========================== ============ ============ =========== ==========
mended RTL                  +0.258 ns    +0.089 ns    ``f30a7e4`` 2
hold repair margin          +0.353 ns    +0.093 ns    ``406660d`` 3
empty rows' mend            +0.258 ns    +0.101 ns    ``e01f305`` 4
routed repair to 0.40 ns    +0.373 ns    +0.104 ns    ``db7dadb`` 5
=========================== ============ ============ =========== ==========

The trials are the layout flow's own timing at the end of the flow, not
sign-off runs.
