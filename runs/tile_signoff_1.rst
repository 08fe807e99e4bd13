First whole sign-off run of the partition
=========================================

The partition was rebuilt to GDS from commit ``9ce4530`` (``make
signoff-tile_sorter``) and judged by a whole run of the sign-off command. The
drain's pixel-merge change of the next commit was made while the run went
on; its logic is the same.

::

    FAIL  design       13 of 14 items passed
    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL tile_sorter (not signed off): 26 passed; failed: design, mutants, record

============================== ==============
Figure                         Value
============================== ==============
setup slack (slow corner)      +1.167 ns
hold slack (fast corner)       +0.076 ns
clock latency, skew            1.64, 0.21 ns
placed cells                   22,821
cell area                      500,595 um2
utilization                    61.5%
power, workload                12.73 mW
static IR drop                 0.065%
RTL lines, branches covered    99.1%, 99.0%
============================== ==============

Three checks failed. ``design`` found the output buffer macro, which the
top's bench builds around the partition, missing from the partition's design
description; it was added. ``record`` needs a first run with ``--record``.
``mutants`` caught 25 of 30 drawn over all modules, one short of the bar.
The survivors were a lost reset on two data registers (``s2_word``,
``held_slot``), the read-data register enable of a row buffer stuck at 1 and
``row_data_valid`` stuck at 1, both of which only save power, and the test
clock mux's core clock input inverted, which no functional run could see. A
run in test mode (``test_clocks``) was added: the link credits after the
resets must follow ``core_clk``, and it fails with that mux input inverted.
