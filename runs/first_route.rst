First routing of both levels
============================

Both levels were taken through the clock tree, repair, global and detailed
routing, antenna repair and fill to a merged GDS, and checked with the
sign-off command's slack, electrical, layout and timing groups (drc, lvs and
a whole run were not run). The partition's power and drop checks did not run,
because its configuration lacked the output buffer macro that the bench
builds; that entry has been added.

=========================== ================ ================
Figure                      tile_sorter      ers_top
=========================== ================ ================
setup slack slow/typ/fast   +1.097/+3.489/   +0.233/+1.906/
                            +3.961 ns        +2.837 ns
hold slack slow/typ/fast    +0.201/+0.133/   +0.301/+0.161/
                            +0.053 ns        +0.080 ns
router violations           0                0
antenna violations          0                0
placed cells                22,699           18,788
cell area                   498,497 um2      308,248 um2
utilization                 61.3%            88.5% with the partitions
clock latency, skew         1.85, 0.16 ns    3.31, 0.12 ns
power, drop                 not run          15.4 mW, 0.34%
=========================== ================ ================

The top's power and drop are estimates, because the partitions count only
through their Liberty views. The clock enters at the southwest corner; a
trunk of eight buf_16 runs along the south margin with a tap to each
partition's clock pin, and a riser of nine buf_16 climbs the centre channel.
Near branches were padded (11, 8, 5 and 2 buffers, and 22 for the AXI clock)
to match the far tile, and padded again by 1 to 3 on the extracted wires. The
flat arrival report, with the partitions' own trees taken from their pins,
gives an insertion delay of 3.40 ns and a skew of 0.235 ns over all
registers, against 5.1 and 0.7 ns.

Five faults were found and fixed on the way:

#. A clock gate's scan-enable pin reached 2.521 ns of slew against 2.507,
   because repair leaves constant nets alone. The scan-enable tree is now
   repaired with its case lifted.
#. An output buffer's ``A_DOUT`` pin carried 65.5 fF against 64 fF. Repair now
   keeps margins of 10% on slew and 25% on load, with a 250 um wire limit at
   the top.
#. The wire limit then built chains of buf_1 (``u_tile3/stat_late`` to a clock
   gate, -0.080 ns). buf_1 is now barred at the top, with a 0.15 ns setup
   margin.
#. Sign-off timed hold on the scan data input from ``u_row_merge`` to an AXI
   register at -0.125 ns, which the flow had not seen with ``scan_en`` held
   at 0. The functional mode now leaves ``scan_en`` free in the flow.
#. Clock nets named like their buffers broke the reading of the netlist and
   parasitics, and were renamed.

Still open from this run: the link credit budget (the partition's 5.3 ns
counts from its registers' mean clock arrival, while the top's 5.0 ns counts
from the port and includes about 1.4 ns of the partition's link tree), thin
hold at the fast corner in the partition (+0.053 ns), and drc and lvs.
