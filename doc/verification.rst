Verification
============

The self-checking testbench (tb/ers_tb.sv) drives ``ers_top`` from its ports
only. It was written from the specification and the interface manual, and
it runs unchanged in the simulator (``make sim``), in Verilator
(``make sim-verilator``) and under the sign-off command. Each run reads its
stimulus and the expected output stream from tests/cases, which the
reference model (model/ers_model.py) generates through
tests/cases/generate.py. ``make model-check`` regenerates them and fails if
any file differs.

All four links run their own clocks (10.02 ns for tiles 0 and 1, 9.98 ns for
tiles 2 and 3, each pair in antiphase), ``core_clk`` at 8.70 ns and
``s_axi_aclk`` at exactly half of it, in phase. The bench obeys the credit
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
               handshake rules, a read and a write of one register in one cycle, the
               configuration lock, counters in mid-traffic, ``s_axi_aresetn`` alone, tags
               across the wrap
dense          a row of 1,100 records and two rows of 860 interleaved at full rate, with
               nothing dropped
pages          583 records in 128 pages with no loss (the reserved page); one overflow for
               one necessary early close, then two for two
sparse         one record a word: no loss, stall counters non-zero exactly on the tiles
               whose links waited for credits
latency        port latency per row, sparse and dense, and per fraction, against bounds
               built from the stage table of the specification
core_reset     core reset with the tiles in frames 3 and 4 while a read response is held;
               a write raised during the reset; full FIFOs with ``ENABLE`` clear; a tile
               that sends only markers after the reset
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
============== ==========================================================================

``make sim-random`` repeats ``power_up`` in the simulator from random
two-state start states (seeds 1 to 3).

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

The simulator and Verilator agree on every output word and every verdict,
but differ by one or two cycles in some port timing (latency lines, stall
counts, words sent before a reset). The cause has not been found. Logs are
therefore compared only between runs of one simulator.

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
400 core cycles. ``make scan-check`` shifts the routed netlists of both
levels with ``test_mode`` and ``scan_en`` high, the resets inactive and
``core_clk`` at 50 ns. A single 1 in a background of 0 measures each chain,
the chains of each level must hold exactly the scan flops of its netlist,
and a random pattern 64 bits longer than the longest chain must come out of
every ``scan_out`` after the measured length. ``make compare-reference``
runs the ten testbench runs with ``+dump`` on the sky130 reference netlist
and on the routed IHP netlists, and compares the lines that the testbench
prints (words, latencies, stream hashes, counters, rates and figures) line
by line. The sky130 reference is rebuilt from the current RTL first,
because an older reference netlist failed the ``stream`` run at its 23rd
word. Each target has a twin ending in ``-bad`` that passes only if the
check fails: the resets are never asserted, one chain is expected one flop
longer, and one word of one log is changed.

================== ==================================================================
Target             Last result
================== ==================================================================
xcheck             no unknown value in 3,591 samples (RTL) and 3,191 (netlist); the
                   bad run shows ``link0_credit`` at X from the first sample
scan-check         partition chains of 1,242, 1,242, 1,242 and 1,243 flops (4,969);
                   top chains of 586 flops each (2,344) and the 16 partition chains,
                   all as in the netlists, with no mismatch in any pattern
compare-reference  10 runs, 6,895 words and 8 latency lines identical
================== ==================================================================
