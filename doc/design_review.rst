Design review
=============

The plan was reviewed against the requirements before design work started,
again later from the plan alone, for the 125 MHz speed grade and for the high-dose
derivative. Each finding below gives the failing
case that was shown, its severity, the fix now in the specification (or the
reason for none) and the test or run that covers it. Bench runs are named by
their plusargs. Finding numbers count within each review.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The AXI clock was divided inside the block, with its phase set by the
       release of the core reset. After about half of all resets the
       master's edges fell 8.70 ns after the block's launch, leaving 0.64 ns
       on the AXI outputs, while timing analysis saw only the good phase.
     - serious
     - The AXI clock is the input ``s_axi_aclk``, the chip's ``core_clk``
       divided by two and shared with the master, timed together with
       ``core_clk`` and balanced to its tree.
     - The testbench drives both clocks in phase (every run). Sign-off timing in
       ``func`` at both corners; ``make flat-clock`` reports the AXI tree's
       mean arrival 0.33 ns before the core tree's, with 0.53 ns over both.
   * - R2
     - A row of 1,100 records, or two dense rows of 860 interleaved, filled
       every page while no row was closed, so the early close dropped records
       that the row buffer could still hold.
     - serious
     - The drain scatters the oldest open row's full pages while the row is
       still open and frees them.
     - Bench runs ``test=dense``: 1,100-record row and two interleaved
       860-record rows at full rate, no loss, counters checked.
   * - R3
     - After a needed early close the drain took the row at once, but its
       first page freed only after eight reads, and the rule closed a second
       row in the next cycle.
     - serious
     - Close early only when no page is available to the held record, no
       closed row is queued and the drain has no page to read.
     - Writer and drain model (doc/models.rst); bench run ``test=pages``
       checks one overflow for one necessary close, then two for two.
   * - R4
     - With two frames a fraction, frame 0 with hits at pixels 10 and 31 and
       an empty frame 1 gave the same stream as hits at 10 in frame 0 and 20
       in frame 1.
     - serious
     - An end-of-frame code after the last row of every frame, carrying the
       run to the end of the frame.
     - Bench run ``test=stream``: an empty frame and trailing empty pixels,
       checked against the reference model's stream.
   * - R5
     - Fetching the next tile ahead at row start made its first word wait
       about 209 cycles behind tile 0.
     - serious
     - Each tile reports its occupied words with the row; the merge credits
       tile ``t + 1`` in the cycle after the last credit of tile ``t``.
     - Bench run ``test=latency`` on sparse and dense rows, against bounds
       built from the stage table; ``test=workload`` figures.
   * - R6
     - With isolated events each occupied word holds one record, so the links
       settle at 0.29 records per cycle.
     - serious
     - No architecture change (memories are fixed). The specification states
       the throughput envelope; sparse traffic is back-pressured and counted
       without loss.
     - Bench run ``test=workload`` at the envelope's edge; ``test=sparse``
       checks no loss and the stall counters.
   * - R7
     - With two words held, the write of word 2 and the read of word 0 both
       needed bank 0, every cycle at an even fill.
     - serious
     - The read wins, and a write that meets it waits one cycle in a hold
       register, while the next read takes the other bank. A retried read
       could not be hidden by any prefetch once the backlog drains at one
       word a cycle, so the earlier fix, with the write winning, is gone.
     - Eight ``out_ready`` patterns in ``test=stream`` leave every fill
       parity, checked against the model; the port test ``out_retry``
       (``out_valid`` in every cycle of a 512-word backlog drained while the
       packer writes).
   * - R8
     - A core reset alone with a full FIFO cleared only the read side, which
       then read slots twice and returned 20 credits.
     - serious
     - The FIFO is reset by the link reset alone, both pointers cleared by a
       handshake. A core reset leaves it intact.
     - ``test=core_reset``: core reset alone with full FIFOs;
       ``test=link_reset``: link resets alone in mid-traffic; credit counts
       checked.
   * - R9
     - After a core reset tile 0 resumed in frame 57 and tile 1 in frame 58,
       and the merge paired them for good.
     - serious
     - Writers discard records until the next frame; the merge starts at the
       newest tag of the four tiles and checks tags on every row.
     - ``test=core_reset``: core reset with the tiles in frames 3 and 4;
       link and window model.
   * - R10
     - The sender left reset with 16 credits and sent before the FIFO's write
       side was released, losing the record and its credit.
     - serious
     - The sender starts with no credit; the block grants 16 once both FIFO
       sides are out of reset.
     - ``test=link_reset`` and ``test=power_up``: exactly 16 credits after
       each link reset and a record on the first; link and window model.
   * - R11
     - During a core reset alone the AXI port could complete a handshake
       while the register file was in reset.
     - serious
     - READY outputs stay low during the core reset and its synchronizer
       cycles.
     - ``test=link_reset``, ``test=power_up`` and ``test=core_reset``: AXI
       accesses during and in the first cycle after each reset.
   * - R12
     - A fraction ending while ``out_ready`` was low lost its ``out_last``.
     - minor
     - A queue of fraction-ending word positions beside the output FIFO.
     - ``test=stream``: fraction ends held under back-pressure.
   * - R13
     - Raising ``ROW_WINDOW`` to meet a cell estimate was held to add logic
       to reach a size.
     - minor
     - None. The window is a function within the accepted range (32 to 96),
       set at the first synthesis.
     - Cell counts at the first synthesis (runs/).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset a tile that sends only markers never learned a
       frame tag, because a marker carries none, so the merge never started
       and the other tiles stalled for good. The same held at power-up.
     - serious
     - Each writer keeps ``frame_tag`` through a core reset alone and through
       a link reset alone, and advances it on each end-of-frame marker.
       After power-up (core and link reset together) it is 0, and the
       sender's first frame is 0.
     - ``test=power_up`` and ``test=core_reset``: tile 3 sends only
       markers, after power-up and after a core reset.
   * - S2
     - After a link reset on one tile its sender resumed three frames ahead;
       nothing closed the skipped frames, so that tile's data was merged into
       the wrong frames for good.
     - serious
     - A tag jump closes every skipped frame as empty rows, and every row
       report carries its tag, which the merge checks.
     - ``test=link_reset``: tile 2 resumes three frames later, is empty in
       them and aligned after; link and window model.
   * - S3
     - With 63 younger rows of 9 records and two of 17, 583 records filled all
       128 pages, and the next record of the oldest row forced an early
       close that dropped legal records.
     - serious
     - One page is reserved for the oldest open row. The envelope is stated
       in pages (127 for the younger rows), and the loss beyond it is
       counted.
     - ``test=pages``: 583 records, the reserved page taken with no loss;
       writer and drain model, which also found the envelope one page
       smaller (126).
   * - S4
     - A link reset cleared the write pointer while the read side, reset one
       cycle later through its own synchronizer, popped a stale entry.
     - serious
     - The read side stops popping synchronously first; the write side clears
       its pointer only after the read side's acknowledge. Every reset is
       synchronized on assertion too, except the clear of ``s_axi_bvalid``
       and ``s_axi_rvalid``, which ``s_axi_aresetn`` asserts at once.
     - ``test=link_reset``: link reset with both pointers at 9 and the FIFO
       empty; reset swept in 24 steps over one record's crossing.
   * - S5
     - A core reset alone forced RVALID low while the master held RREADY low,
       withdrawing a valid response.
     - serious
     - Only the READY outputs are held low during a core reset; a valid
       response is held until accepted.
     - ``test=core_reset``: core reset while a read response waits; it is
       delivered once.
   * - S6
     - Capture (``test_mode`` 1, ``scan_en`` 0) was never timed, so hold
       between the core and AXI trees in test went unchecked.
     - serious
     - A capture mode at 50 ns with every domain on ``core_clk`` is timed at
       both corners.
     - Sign-off timing in mode ``capture`` at the slow, typical and fast
       corners at each level (run first_route: hold +0.053 ns in the
       partition, +0.080 ns at the top), and flat across the hierarchy by
       ``make flat-timing``.

Review of the 125 MHz speed grade
---------------------------------

The plan's section on the 125 MHz grade was read for faults at the limits, at
the changed clock ratio and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ingress FIFO's Gray pointers and the reset inputs kept
       ``set_max_delay 8.70``. At 8.00 ns the read pointer can step 0 to 1
       and 1 to 2 one core period apart; with bit 0 arriving after 8.6 ns and
       bit 1 after 0.3 ns, both legal under the old bound, a link edge at
       8.45 ns samples 3 while the pointer is 2.
     - serious
     - Every crossing and asynchronous-input bound is one period of the
       faster grade, 8.00 ns, in the partition's, the top's and the flat
       constraints, and holds for both grades.
     - Sign-off crossings and timing at 8.00 ns at both levels
       (``max_delays_ns`` 8) and at 8.70 ns with the same bound; flat timing
       with ``signoff/flat_func.sdc`` (record speed_grade, Crossing bounds).
   * - S2
     - The 512x32 read takes 6.9 to 7.0 ns to its data with the late derate,
       and the whole path took about 7.5 ns in release 1.2, against 7.44 ns
       with the release margin at 8.00 ns. An earlier macro clock also takes
       time from both ports' inputs.
     - serious
     - Each bucket bank is clocked from an earlier level of the partition's
       tree, at least 0.35 ns ahead of its read registers at the slow
       corner, which stand at the data pins. Setup on every macro input pin
       at the slow corner and hold at the fast one.
     - Path reports of the read capture and of both ports' inputs at both
       corners (record speed_grade, Bucket-bank clock offset); sign-off
       setup and hold of the partition.
   * - S3
     - The reference comparison passed no period, so both netlists ran at
       8.70 ns, and the latency lines, counted in real time over the core
       period, said nothing about 8.00 ns.
     - serious
     - The comparison runs at 8.00 ns and at 8.70 ns, both netlists at the
       same period. The four-state reset check runs at 8.70 ns only, because
       the locked testbench fixes its period.
     - ``make compare-reference`` at both periods in ``make signoff`` (record
       release_2_0).

Review of the high-dose derivative
----------------------------------

The plan's section on the high-dose derivative was read for faults in
ordinary operation, at the page store's limits and mode changes, and against
the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With two-port 1024x32 banks the four macros took 643,376 um², and a
       0.90 x 2.0 mm partition with the base's logic and about 1,500 added
       registers came to about 62% against the 52% of the specification.
       The estimate of 3,000 added cells was low.
     - serious
     - The banks are two-port 1024x16, since a bank word holds 12 bits of a
       record, which brings the macros to 425,349 um². The outline is
       derived from the first synthesis at 52%, and the estimate is 21,000
       cells per partition.
     - The first synthesis's cells and area and the outline derived from
       them (record hd_first_pass, Outline); the floorplan check of
       ``tile_sorter_hd``.
   * - H2
     - The testbench instantiates ``ers_top dut`` and ``tile_sorter dut``,
       so a derivative module named ``ers_top_hd`` fails to elaborate, and
       a file list of ``rtl/*.v`` would quietly pick up the base's 128-page
       RTL.
     - serious
     - The modules and hand-off cells keep the base's names. The level names
       name only configurations, limits and folders, and each design's file
       list names its own page-store package and bank wrappers. A list with
       both packages fails to elaborate.
     - ``make sim-base-on-hd``, which passes only when the base's RTL fails
       the derivative's 256-page cases; the derivative's bench runs; the
       hand-off manifest naming the part.
   * - H3
     - The derivative's page-store cases had no reference netlist, since the
       base's sky130 reference holds 128 pages, and the new bank had no
       sky130 counterpart in the map.
     - serious
     - A sky130 reference of the derivative, whose 1024-word bank is two
       sky130 512x32 1RW+1R macros with address bit 9 selecting the macro,
       registered beside the read so that the read takes one cycle.
     - ``make PART=_hd compare-reference`` on every derivative case at
       8.70 ns; the bank's line in the memory and clock-cell map.
   * - H4
     - The derivative adds about 1,500 flops to the partition, so its four
       chains grow from about 1,242 to about 1,620 flops, and a shift check
       that flushes 1,500 zeros leaves the last flops of each chain unknown.
     - serious
     - The plan states the chain length, and the derivative's shift check
       runs with a length at or above its longest chain.
     - ``make PART=_hd scan-check`` through all 20 chains, with the length
       recorded (record hd_first_pass, Scan chains).

Base power recovery
-------------------

The plan's section on the base's power recovery (release 2.2) was read for
faults in ordinary operation, at limits and mode changes, and against the
budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's side scan pins lie at y 43.68 to 148.68 um (west) and 43.68
       to 106.68 um (east), and the side margins carry a keep-out that the
       legalizer treats as hard, so a buffer moved to such a pin is
       legalized out of the margin. 17 of the 20 ``scan_out`` drivers would
       stay more than 50 um from their pins, and moving the pins would break
       the drop-in promise.
     - serious
     - The buffers of the side pins are placed on the margin's own rows
       beside their pins and fixed before the legalizer runs. The keep-out
       and the spare clusters' exclusion from the margin stay, and no pin
       moves. A driver still over 50 um is a listed miss.
     - ``make driver-distance`` on the base's routed levels, and ``make
       pin-check`` (with its twin ``pin-check-bad``), which compares both
       levels' pins with release 2.1's.
   * - P2
     - Every port budget counts from the block's mean clock arrival, which
       the integration notes publish. A new balance that moves the mean
       would cost a chip timed to release 2.1 the difference, and the
       block's own checks, measured from the moved mean, cannot see it.
     - serious
     - The top's balance stays as released. Both means are kept within
       0.05 ns of release 2.1's at both corners, or the shift is listed for
       the chip with its effect on each port budget.
     - ``make flat-clock`` and ``make handoff-clock`` on release 2.1's and
       release 2.2's layouts (record base_power_recovery).
   * - P3
     - The derivative's setups read the base's setup and stage scripts, so a
       new setting or procedure for the base becomes the derivative's too,
       and its layouts would no longer match eco/base_hd.sha256.
     - serious
     - Each change stands behind a setting that the derivative holds at its
       release 3.0 value, and the derivative's guard runs after each flow
       change.
     - ``make PART=_hd eco-guard`` on the working build after the change,
       and in ``make signoff-hd`` of release 2.2. Release 3.1 lays the
       derivative out anew, so the guard now runs only at commit
       ``91db957``.
   * - P4
     - The plan put the side pins 40 um above the south margin, while the
       floorplan snaps the margin's height plus 40 um, which puts the first
       pin 43.68 um above the die's edge. Built as written, all 42 side pins
       would move.
     - minor
     - The plan gives the released positions.
     - ``make pin-check``.
   * - P5
     - The retry of the flat-measure balance rested on port paths gaining
       margin, but the earlier trial failed on a path to ``scan_out[3]``,
       which P1 concerns, and the anchoring lowered the derivative's flat
       setup slack.
     - minor
     - The retry is dropped (see P2).
     - Not applicable: nothing is built for it.

The review also named the page-store faults' cases from the pages that each
case uses, ``pages`` about 73 and ``dense`` about 126. A probe in the
simulator, run once and not kept in the project, measured a peak of 128
pages in use for ``pages`` and ``sparse`` and 110 for ``dense``, and the
reference model gives 128, 109 and 76 (``stream``). The faults name their
cases from these measurements (Verification, Page-store faults).

Event flags
-----------

The plan's section on the event flags of release 2.3 was read once for faults
in ordinary operation, at limits, errors and mode changes, and against the
budgets. E2, E3 and E5 concern the metal-only change of release 2.3, whose
scripts run at commit ``91db957`` (eco/README.rst). From release 2.4 the
flags are laid out with the rest of the top, and the sign-off's timing and
the scan shift cover those hops as any other.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The clear register on ``s_axi_aclk`` holds for both core cycles of
       the AXI cycle after the accepting edge. Applied in both, it clears a
       late record of the first cycle: the counter counts it, the flag reads
       1 and then 0 with no write between.
     - serious
     - The clear acts in the first core cycle after the accepting edge
       only, while the marker ``clear_seen`` (a ``core_clk`` register that
       samples ``clear_pending``) is still low. Eight registers.
     - ``+test=event_flags`` (events placed around the accepting edge,
       back-to-back clears) and its mutants ``clear_both_cycles`` and
       ``marker_second_cycle`` (Verification, Event flags).
   * - E2
     - The hop from a clear register (``s_axi_aclk``) to its flag
       (``core_clk``) has no common clock path at the fast corner, and
       ``s_axi_aclk`` arrives about 0.11 ns earlier, so a drive-1 register
       and one gate miss the hold margin.
     - serious
     - Each register takes its leaf from the base's fast-corner report (a
       flag the earliest ``core_clk`` leaf within reach, a clear the latest
       ``s_axi_aclk`` one), and the rest of the margin is made with spare
       inverter pairs, timed on placement estimates before routing and again on
       extracted wires. No ``s_axi_aclk`` leaf of the base is later than a
       ``core_clk`` leaf, so the pair with the least difference is taken.
     - The layout stage's hop report and the sign-off's hold at the fast
       corner in every mode (record event_flags_eco, New hops).
   * - E3
     - A register stitched by distance alone joins a chain between two
       registers of the other clock tree, whose test clocks take different
       routes, and the spares hold no lockup latch.
     - serious
     - Each new register is stitched between two neighbours of its own
       tree on a top chain, however near another chain lies.
     - ``make eco-checks`` scan shift through all 20 chains at the new
       lengths, and the new hops' hold in shift and capture.
   * - E4
     - The clock-mean tolerance of 0.05 ns counted from release 2.2, whose
       ``s_axi_aclk`` mean had already moved 0.057 ns, lets the port budgets
       drift by about 0.1 ns unlisted.
     - minor
     - The means stay within 0.01 ns of release 2.2's, or the change is
       listed with its effect on each port budget.
     - The clock means of both clocks at both corners beside releases 2.1
       and 2.2 (record event_flags_eco, Clock means).
   * - E5
     - Rerouting a whole clock leaf that gains a sink changes the arrival at
       every register already on it.
     - minor
     - The stage makes its edits outside an incremental session of the
       global router, so a net that only gains pins, such as a clock leaf,
       keeps its wires and the detailed router adds the new branch; a net
       that loses a pin is routed anew. The record gives the arrival change
       at each existing register of each changed leaf.
     - The sign-off's timing of the changed top, and the arrival table
       (record event_flags_eco, Clock leaves).

Full input rate for short rows
------------------------------

The plan's sections on the bucket writer, the drain, the row merge and the
throughput were read again once the writer closed a watermark's rows behind
its input, the drain issued rows back to back with early records held ahead
of the scatter, and the merge decided each tile as its report arrived. The
review worked cases from the plan alone, and each was then traced in the
RTL. Only F4 and F5 were faults of the design. The others were faults of the
plan's text, which now states what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Watermark 100 with the window's base at 0, then a record of row 100 in
       the next cycle: the text filed it into the slot of row 4, which was
       still waiting to close.
     - text
     - The writer files only from the higher of the base and the watermark
       up to the base plus the window, and a record above that holds the
       input as before.
     - Read in the RTL; no directed run.
   * - F2
     - Two rows' records on one word back to back in different buffers: as
       written, the second row's record would not count its word.
     - text
     - The occupied-word test and the forwarding compare the buffer and the
       word.
     - A scratch partition run of the case passed, and failed with the
       buffer compare removed. No kept test aims at it.
   * - F3
     - A row skipped in the cycle of its report frees its buffer while its
       last record is still written back.
     - text
     - A skip frees the buffer in the cycle after the acknowledge, the map's
       clear wins over the write-back's set, and the next row's first record
       reaches s0 after the forwarding window.
     - A scratch partition run of the case passed, and failed with the
       buffer freed in the acknowledge's own cycle. No kept test aims at it.
   * - F4
     - Rows of one 4-record word alternating with empty rows: each empty row
       took a buffer, so the full rows waited on one buffer, at 603 records
       per 1,000 link cycles at 8.70 ns.
     - serious
     - A row without records takes no buffer, and its report follows in a
       four-entry report order; the merge decides such a tile without
       waiting for a job slot.
     - Port test ``row_rate_empty`` (1,000 on every tile at both periods and
       on the derivative).
   * - F5
     - One word of 4 events with runs of 512 pixels or more per tile and row
       needs 64.35 bits per core cycle at the full rate, more than the
       packer's 64.
     - minor
     - No change: the packer back-pressures and nothing is lost. The
       throughput rule gains its third condition, on the code bits per
       record.
     - Not run. The port tests' generator holds every ``row_rate`` case
       under the limit.
   * - F6
     - The text put a held record into s0 before its data could arrive.
     - text
     - A record enters s0 in the cycle after the claim, three cycles after
       its issue or in the cycle after the record before it, whichever is
       latest.
     - A scratch monitor of the hold in the port tests and locked runs saw
       no record enter s0 early.
   * - F7
     - The page condition of the throughput rule left out closed rows not
       yet drained.
     - text
     - The condition is stated over all pages in use.
     - Read in the RTL; ``test=pages`` passes.
   * - F8
     - Early close while the last page of a held row was on its way back to
       the free list.
     - text
     - The drain frees a page in the cycle in which it issues the page's
       last record.
     - Read in the RTL; ``test=pages`` passes.

Frame tails
-----------

The plan's sections on the bucket writer and the throughput were read again
once the writer closed a frame's last rows behind the next frame's records.
The review worked cases from the plan alone and traced each in the RTL, with
scratch runs of the port tests' rate test and a scratch monitor of the row
table's slots bound into the writer, which was seen to fail on a copy of the
RTL without the upper term of the tail's slot rule. No record was lost,
misfiled, closed twice or out of order, or closed under a wrong tag in any
run, including the tag wrap and eight random cases with lost end-of-frame
markers, skipped tags and stale records at eight frame lengths from 40 to
200 rows. The faults found were of the rate the plan promised and of its
text. No reset was aimed at the middle of a tail.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - 64-row frames without watermarks whose rows are sent from row 63
       down: the next frame's first record, of row 63, waits for the whole
       tail, 645 to 648 records per 1,000 link cycles at 8.00 ns, as before
       the tail.
     - serious
     - Mended in releases 2.6 and 3.3: a second set of row entries takes
       the next frame's first window while the tail closes the old frame's
       rows (Two sets of row entries, below).
     - Port tests ``eof_rate_descending`` and its variants (verification
       manual, Port tests).
   * - T2
     - Frames of 100 rows with 16 rows left open at their end: 987 per 1,000
       at 8.70 ns, below the bar, because the tail's slot rule keeps the
       next frame's rows 0 to 3 out until the tail ends.
     - serious
     - Mended in releases 2.6 and 3.3 by the second set of row entries,
       which leaves no slot rule in the tail.
     - Port tests ``long_frame_rate`` and the frames of 104 to 192 rows
       without watermarks.
   * - T3
     - Frames longer than the window without watermarks: every record
       above the window holds the input while it closes a row, 863 to 867
       at 8.70 ns for 600-row frames and 661 to 664 for 128 rows.
     - serious
     - Mended in releases 2.6 and 3.3: a record one row above the window
       closes the row at ``base`` and takes its entry in the same cycle.
     - Port test ``eof_rate_rows128`` and the frames of 104 to 192 rows;
       the 600-row frames were not run again.
   * - T4
     - The text closed the tail's rows in the cycles after the marker; the
       RTL closes the row at ``base`` in the marker's own cycle.
     - text
     - Stated as the RTL does it.
     - Read in the RTL.
   * - T5
     - The text's slot rule ("no row of the tail shares its slot") is
       looser than the RTL's, which keeps out some free slots.
     - text
     - The rule is stated by its three bounds.
     - Read in the RTL.
   * - T6
     - The cycle after the last close still belongs to the tail.
     - text
     - Stated.
     - Read in the RTL.
   * - T7
     - The table's rows for the end-of-frame marker and the newer tag did
       not point to the tail, and a record that skips frames was said to be
       filed in the last skipped frame.
     - text
     - Both corrected.
     - Read.
   * - T8
     - The protocol models' text still held the marker until its closes.
     - text
     - The writer's model and its text follow the tail (doc/models.rst).
     - ``make model``.
   * - T9
     - The verification manual cited a record not yet written.
     - text
     - Record frame_tail added.
     - Read.
   * - T10
     - Waits for closes are back-pressure that no counter counts, though
       the throughput text said sparser traffic is counted as stalls.
     - minor
     - The text says that only waits for a page are counted.
     - Read in the RTL.

Tail table
----------

The plan's sections on the bucket writer and the throughput were read again
once the next frame's first window was given entries of its own during a
frame's tail and a record one row above the window was filed in its close's
cycle. The review read the plan alone, traced each case in the RTL of commit
``980b28f``, which held the next frame's rows in a second set of row entries,
and ran scratch cases of the port tests' generator at 8.70 ns, with the
generator's checks of the three rate conditions, and some on the RTL before
the change. The tail table of the RTL as released (commit ``3933fc1``)
replaced the second set afterwards, with the same function at the ports; the
review's cases were not run on it, and its one fault of its own was found by
the locked stream test (record tail_table). Every stream of the review's runs
matched the model. No reset was aimed at a tail in simulation, no case
reached an early close, and neither the derivative, the 8.00 ns period nor
the netlists were run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Rows cost about two core cycles each, with records or without: 512-row
       frames with records in rows 0 to 15 only ran at 74.4 records per 1,000
       link cycles (65.2 before the change), and 4096-row frames of the same
       kind stopped the testbench's watchdog.
     - serious
     - Mended in releases 2.8 and 3.5 (Runs of empty rows, below): empty
       rows close, queue and report as runs, and the merge passes them.
     - Port tests ``eof_rate_rows512_sparse`` and ``tail_rows4096``
       (pass).
   * - E2
     - 64-row frames, full frames alternating with frames of rows 0 to 3
       only, no watermarks: the short frame's end-of-frame marker waits for
       the tail of the full frame before it, 694 per 1,000.
     - serious
     - Mended in releases 2.8 and 3.5: the tail is read at the queue's front,
       so a frame end during it closes its runs into the queue. A frame end
       with more runs than the queue's room still waits (Throughput).
     - Port test ``eof_rate_alternating`` (passes); listed miss
       ``eof_rate_long_short`` (fails).
   * - E3
     - A record 96 rows above a window of full rows waits for 95 closes
       beyond the first and for the drain once the queue is full, 604.7 per
       1,000; the plan said a record above the window waits for one row's
       issue at most.
     - serious
     - Mended in releases 2.8 and 3.5: the rows below the record's window
       move to the tail table in one cycle, and the record is filed in it.
     - Port test ``eof_rate_far_row`` (passes).
   * - E4
     - The plan gave the merge an occupied word of every tile a core cycle;
       it takes one word of the four tiles a core cycle.
     - text
     - Corrected; the margin is about 0.6% at 8.70 ns (Runs of empty rows,
       R7).
     - Read.
   * - E5
     - The tail ends when its last row enters the queue, not when the drain
       has issued all but 16 of its rows, and the comparison with the next
       frame must count rows as well as records.
     - text
     - Corrected.
     - Read in the RTL.
   * - E6
     - The second set of entries grew the partition from 17,196 to 22,666
       synthesized cells.
     - minor
     - The tail table replaced it (20,562 cells in the trial synthesis);
       the floorplan's figures follow (record tail_table).
     - Synthesis and layout.
   * - E7
     - The protocol models still held one table and the old slot rule.
     - minor
     - The writer's model follows the tail table and the refile
       (doc/models.rst).
     - ``make model``.
   * - E8
     - The verification manual, this table, the generator's comments and the
       port tests' list still named the removed fourth rate condition and
       called two passing runs misses.
     - text
     - Corrected; both runs are port tests.
     - Read.
   * - E9
     - A record one row above the window that finds no page left the cycle
       of its close out of the stall count.
     - minor
     - The cycle counts as a stall and makes no early close (commit
       ``5b8e6e3``).
     - Port test ``refile_stall`` (verification manual, Port tests).

Runs of empty rows
------------------

The plan's sections on the bucket writer, the page store's early close, the
drain's reports, the row merge, the clock enables and the throughput were
read again once empty rows were made to close, queue and report as runs, a
tail was made one queue entry read at the queue's front, and the merge was
made to pass the rows in which no tile has words (commit ``6d92f49``). The
review read only the requirements, the plan and the interface manual, and
worked each case by hand. The RTL was then checked against each case, and
scratch cases of the port tests' generator were run on it where the case
was one of rate; those that became port tests are named below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tail that moves the oldest open row while the drain is part way
       through it: the plan did not say how the drain goes on with the row.
     - serious
     - Text: such a tail gives that row's close, and the drain goes on from
       its page with the tail page and last slot from the tail. The RTL did
       so already.
     - The design's ``dense``, ``stream``, ``pages`` and ``discard_tag``
       runs, in each of which a monitor for scratch runs, not kept, saw 1
       to 3 such tails on tile 0 at 8.70 ns.
   * - R2
     - A decision that joins the last job of its row: the job banks' enables
       and their checkers, as the plan gave them, did not load it.
     - serious
     - Text: the enables and the release 1.1 column take the join. The RTL
       and its checkers did so already.
     - The job banks' checkers in every run on the RTL.
   * - R3
     - A report without words of a newer frame: one reading kept only "the
       frame before is empty" and hung at the next frame.
     - serious
     - Text: the merge keeps the tag and row of the tile's last report
       without words, which the RTL does.
     - ``eof_rate_offset_rows`` (passes) and the design's runs.
   * - R4
     - The lowest row could be one past the frame's last row, and a last
       row without words had no decision.
     - serious
     - Text: the row is clamped to the last row, and a whole row of pending
       or empty tiles is decided, as in the RTL.
     - Every ``eof_rate`` case with an empty last row (``eof_rate_one_in_8``
       and others).
   * - R5
     - Records in every second row, each two rows above the window: each
       took a tail or a run and was filed in the next cycle, about 920 per
       1,000 at 8.70 ns.
     - serious
     - Mended: the record is filed in the cycle of its closes when they are
       one run without records, or a tail (commit ``4205edf``).
     - Scratch cases with records every second, third and seventh row at
       8.70 ns: 998 to 1,000 per 1,000.
   * - R6
     - A gap of empty rows closed in parts (by successive records, a tail's
       end or watermarks) gave several reports, each a two-cycle
       acknowledge: about 770 per 1,000 with records every seventh row.
     - serious
     - Mended: a run that follows another in the drain's report order joins
       it while that one is not being reported (commit ``4205edf``).
     - The same scratch cases.
   * - R7
     - The margin of 3.5 records a word over 3.48 is 0.6%, not 1%, and each
       frame's end and fraction's header take a cycle of it: 16-row frames of
       128 words wait.
     - serious
     - Not mended: the cycles belong to the merge's end-of-frame request and
       the packer's header. The plan gives 0.6% and lists short frames and
       fractions (Throughput).
     - Not run.
   * - R8
     - The first listed case counted rows with records, but runs take the
       queue's entries, and each close holds the input a cycle.
     - text
     - Corrected (Throughput).
     - ``eof_rate_long_short`` (listed miss, fails).
   * - R9
     - The second rate condition did not cover the reserved page during a
       tail, when every record needs two free pages.
     - text
     - Corrected: the condition holds every record while the tail table is
       in use.
     - Read.
   * - R10
     - The interface manual still said that every row is reported.
     - text
     - Corrected (interface manual, Row reports).
     - Read.
   * - R11
     - Reports without words against the merge's start after a core reset.
     - text
     - Corrected: they count toward the start, and none is taken before it.
     - The design's ``core_reset`` runs.
