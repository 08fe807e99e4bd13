Flat checks across the hierarchy
================================

``make flat-timing`` links the routed top with the routed partition in all
four places, reads each level's extracted parasitics from the sign-off runs
and times every mode at the slow and fast corners, one session each. The
sign-off command times the top against the partition's Liberty views, so the
flat run is the only one that sees paths across the boundary with both
clock trees. Four rounds were needed.

========= ============ ============ ============ ============================================
Round     func setup   func hold    capture hold Worst path and fix
========= ============ ============ ============ ============================================
1         -0.131 ns    +0.007 ns    -2.148 ns    ``u_tile3`` ``row_tag[4]`` through the report
                                                 decision to the merge's job-bank clock gate
                                                 enable; the bank now opens while empty, so
                                                 the enable waits for no report. Capture hold
                                                 came from timing the link ports against link
                                                 clocks that reach no register flat; the flat
                                                 run now times them on ``core_clk``
2         +0.248 ns    -0.048 ns    -0.015 ns    ``u_out_stream.out_data[38]`` to its port:
                                                 the budgets count from the mean arrival over
                                                 all registers, 0.12 ns after the top's own;
                                                 hold on the stream outputs kept 0.15 ns wider
3         -0.249 ns    +0.213 ns    +0.077 ns    the top's last scan flop to ``scan_out[3]``,
                                                 which the repair had delayed for the wider
                                                 hold; scan outputs went back to the plain
                                                 budget
4         -0.057 ns    +0.213 ns    +0.036 ns    ``u_tile3`` ``row_tag[3]`` to the merge's
                                                 ``job1_valid``, across the boundary; open
========= ============ ============ ============ ============================================

Round 4 is open. Its path is the same report decision as in round 1, now
ending at a register of the merge, and it moved with each rerouting of the
top by about 0.1 ns. Registering the four tiles' reports at the top, or a
scripted ECO on the routed top that upsizes that path, are the next steps;
neither was run. The miss was later closed in the flow, without an RTL change
(record flat_closure).

``make flat-clock`` gave, in round 2, an insertion delay of 3.93 ns and a
skew of 0.37 ns over 19,794 ``core_clk`` registers, and the AXI tree's mean
arrival 0.33 ns before the core tree's. ``make em-check`` found the worst
current at 0.26 of the technology LEF's limit (top VDD on Metal1, judged at
its minimum width); it cannot judge the supply pins' own layer, which the
drop analysis feeds as ideal.
