Releases 2.6 and 3.3
====================

Both parts were laid out anew from the RTL with the tail table (record
tail_table), the RTL of commit ``3933fc1``, and signed off from a clone of
the repository in a build folder of its own. The clone built the layouts at
commit ``3933fc1`` and was brought forward to ``41ecc98`` before the first
sign-off runs, and to ``a9c0e98`` and later commits while they ran. The
commits between changed documents, port-test cases, the pending rows, the
hand-off's release name, the scan check's flush and the derivative's top
layout scripts, and no RTL.

======================================== =========== ==============================================
Run                                      Time        Result
======================================== =========== ==============================================
layouts of both parts, four levels       about 10    every level routed, no DRC error in the router
                                         min
``make signoff``, ``--record``           about 150   ``SIGNOFF PASS tile_sorter`` (29 passed),
                                         min         ``SIGNOFF PASS ers_top`` (30), ``SIGNOFF PASS
                                                     tile_sorter_115mhz`` (29), the top's timing,
                                                     power and IR drop at 8.70 ns; stopped in the
                                                     own checks at the scan shift (below)
own checks of ``make signoff``, again    about 75    every own check passes with its twin failing,
                                         min         among them the scan shift through all 20
                                                     chains and the port tests, 25 runs at each
                                                     period, every rate run 1,000 per 1,000
``make signoff-hd``, ``--record``, first stopped     ``SIGNOFF PASS tile_sorter_hd`` (29);
                                                     ``SIGNOFF FAIL ers_top_hd`` on one antenna
                                                     (below)
derivative's top laid out again          four times  the partition-input diodes (below)
``make signoff-hd`` from the top's run   about 115   ``SIGNOFF PASS ers_top_hd`` (30 passed) and
                                         min         every own check of the derivative with its
                                                     twin, the port tests (25 runs) and the
                                                     hand-off: 38 of 38 steps
``signoff run --release``, partition     36 min      ``SIGNOFF PASS tile_sorter``, 30 passed
``signoff run --release``, top           about 55    ``SIGNOFF PASS ers_top``, 31 passed
                                         min
``--release``, derivative's partition    about 70    ``SIGNOFF PASS tile_sorter_hd``, 30 passed
                                         min
``--release``, derivative's top          about 45    ``SIGNOFF PASS ers_top_hd``, 31 passed
                                         min
``make clock-offsets``, both parts       2 min       0.237 and 0.208 ns base, 0.343 and 0.189 ns
                                                     derivative; links covered at 9.99 ns
CI (``.ci/run``) on a clone of           35.0 min    26 passed, with the sign-off runs beside it
``548390c``
CI on a clone of ``85d7878``              36.6 min    26 passed, with the sign-off runs beside it
======================================== =========== ==============================================

``make signoff`` ran at ``THREADS=8`` and the derivative's steps at
``THREADS=4`` and ``THREADS=5``, both with ``SIGNOFF_FLAGS=--record``, side
by side with the runs with the release bars, each at ``-j 3`` or ``-j 4``.
The derivative's second pass ran the steps after the partition's run, which
had passed on the unchanged partition. While its strict antenna check ran,
the steps after it were built ahead by a second make of the same targets;
``cell-classes`` stopped there on the 104 diodes, which had no class, and
passed once they had one (commits ``45f0723`` and after). The step loop then
found those targets up to date.

Scan shift
----------

The scan check of ``make signoff`` failed on the partition::

    SCAN ERROR 75050.000 ns: chain 0: scan_out is x after 1500 shifts of 0
    SCAN ERROR 75100.000 ns: own chains hold 4 flops, the netlist has 6859 scan flops

The tail table's 1,728 registers took the partition's four chains to 1,714
and 1,715 flops, beyond the base's fixed flush of 1,500 shifts. The base now
flushes the longest chain of the layout's own chain report and a margin of
64, as the derivative did (commit ``e999cfa``), and the own checks of ``make
signoff`` were run again on the same layouts and sign-off runs, the
recipe's two make commands after the three sign-off runs.

Antenna at the derivative's top
-------------------------------

The derivative's top failed the sign-off's antenna check on the scan
enable's net at one partition input::

    fail nets: 1 nets break an antenna rule: fanout_tree_846_net on Metal4
    at u_tile3/scan_en (ratio 1481.96, at most 200.00)

The partition's new abstract gives that pin's gate area on Metal5, with no
diffusion, because the partition now reaches its scan enable's buffer over
Metal5. The router's check reads the layer and found no violation; the
sign-off's check charges the gate from the pin's own Metal3 up, and the
top's long Metal4 wire of the scan enable's tree then breaks the ratio. The
derivative's top now gets an antenna diode beside every partition input
whose gate the abstract gives above the pin's layer with no diffusion,
clocks and shared tie nets aside. It took four layouts to place them on the
final nets:

=============================================== =========== ====================================
Where the diodes were added                     Commit      Sign-off antenna check
=============================================== =========== ====================================
place stage                                     ``43d9bcb`` FAIL, 1841.47: the global route
                                                            stage rebuilt the scan enable's tree
end of the global route stage                   ``68767e8`` FAIL, 1838.71: the ECO's power
                                                            recovery removed a buffer
ECO stage, after its repairs                    ``838cb84`` FAIL, 1481.96: the step passed over the
                                                            tree, a kept net, with the tie nets
ECO stage, kept nets opened for the diode       ``ad81df6`` PASS, 104 diodes
=============================================== =========== ====================================

The base's top passed the same check and is unchanged.

Results
-------

Base, release 2.6, at 8.00 ns, with the same layouts at 8.70 ns:

================================ ====================== ======================
Figure                           8.00 ns                8.70 ns
================================ ====================== ======================
setup, partition and top         +0.451, +0.532 ns      +1.152, +1.105 ns
hold, partition and top          +0.103, +0.101 ns      +0.103, +0.101 ns
flat timing, setup and hold      +0.450, +0.080 ns      +1.103, +0.080 ns
flat insertion delay and skew    3.665, 0.452 ns        same layout
power, partition and chip        13.372, 67.274 mW      12.990, 65.395 mW
static IR drop, partition, top   0.059%, 0.318%         0.054%, 0.294%
supply-pin bound, VDD and VSS    2.32%, 2.67%           2.15%, 2.47%
electromigration, worst          0.250 of the limit     0.230 of the limit
synthesized cells                20,755 and 12,332      same netlists
placed cells                     28,970 and 17,137      same layouts
coverage, lines and branches     99.6%, 99.6% partition partition as at 8.00
                                 99.8%, 99.8% top
mutants, all and control         90%, 90% partition;    partition as at 8.00
                                 100%, 95% top
scan chains                      624 and 625 top, 1,714 same netlists
                                 and 1,715 per
                                 partition chain
streams, sky130 against IHP      13 runs, 8,013 words   13 runs, 8,005 words
================================ ====================== ======================

Derivative, release 3.3, at 8.70 ns:

================================ ==============================================
Figure                           Result
================================ ==============================================
setup, partition and top         +0.663, +0.515 ns
hold, partition and top          +0.091, +0.109 ns
flat timing, setup and hold      +0.434, +0.055 ns
flat insertion delay and skew    3.925, 0.318 ns
power, partition and chip        13.232, 66.571 mW
static IR drop, partition, top   0.045%, 0.341%
supply-pin bound, VDD and VSS    1.98%, 2.58%
electromigration, worst          0.258 of the limit
synthesized cells                24,841 and 12,525
placed cells                     33,134 and 17,926, among them 104 diodes
coverage                         99.6%, 99.6% partition; 98.0%, 97.3% top
mutants, all and control         86.7%, 90% partition; 100%, 90% top
scan chains                      622 and 623 top; 2,140 and 2,141 per
                                 partition chain
streams, sky130 against IHP      13 runs, 10,412 words and 8 latency lines
================================ ==============================================

The derivative's flat hold slack, +0.055 ns in the capture mode at the fast
corner, is 5 ps above the release margin of 0.05 ns, as in release 3.2.

Mutants
-------

The release runs drew the partition's mutants anew from the new RTL. Beside
the known survivors ``s2_word`` and ``rd_pending`` (and ``row_data_valid``
on the derivative), three survived the design's own runs::

    survivor 29 (all): rtl/bucket_writer.v:387: bit 12 of the value after 'if (begin_tail) begin' stuck at 0, in the logic of u_writer.tail_end_row
    survivor 97 (control): rtl/bucket_writer.v:305: u_writer.close inverted in 'close & ~tail', in the logic of u_writer.g_row[50].close_here
    survivor 103 (control): rtl/bucket_writer.v:237: 'rows_left & under_watermark' stuck at 0, in the logic of u_writer.watermark_close

Made by hand in a scratch copy of the RTL and run at 8.70 ns, 97 fails
``row_rate_w1`` and six more port runs on the stream, and 103 fails
``watermark_latency`` (every row one core cycle later). No committed run
caught 29, whose bit is set only for a tail that begins above row 3999; the
port test ``tail_rows4096`` was written for it and fails on it on both parts
(verification manual, Mutants).

What was not run
----------------

The runs with the release bars of the base's levels read the layouts
before the derivative's top changed, which does not touch them. The
hand-off of the base was made once. The review's scratch cases were not run
on the tail table.
