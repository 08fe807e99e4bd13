Partition signed off
====================

After the drain's pixel merge was rewritten, the partition's design
description completed and the test-mode run added, the partition was rebuilt
to GDS from commit ``663dcbb`` and judged by a whole run of the sign-off
command with ``--record``.

::

    PASS  slack        57 of 57 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile_sorter: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

============================== ==============
Figure                         Value
============================== ==============
setup slack (slow corner)      +1.167 ns
hold slack (fast corner)       +0.076 ns
clock latency, skew            1.64, 0.21 ns
clock slew (typical)           53.5 ps
synthesized cells              16,635
placed cells                   22,821
utilization                    61.5%
power, workload                12.73 mW
static IR drop                 0.065%
RTL lines, branches covered    99.1%, 99.0%
mutants caught                 86.7% of 30, 95% of 20 in control
============================== ==============

Four mutants of the 30 drawn over all modules survive: the lost reset of two
data registers (``s2_word``, ``held_slot``) and two enables that only save
power (a row buffer's read-data register and the top's input register on
``row_data_valid``). One control mutant survives: ``~head_valid`` stuck at 0
in the FIFO head's load, which delays a load behind a waiting record without
changing what is sent. No test was found that can show these at the ports.
