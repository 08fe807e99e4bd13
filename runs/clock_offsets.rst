Clock offsets
=============

The integration notes give how far ``s_axi_aclk`` may arrive after and
before ``core_clk`` at the block's pins, and the setup slack of each link
domain against the shortest link period that the interface manual allows
(9.99 ns). Both come from ``make clock-offsets``, which times the routed top
over the partition's timing views in the functional mode at both corners,
and the routed partition at the slow corner, on each level's own extraction
(``final_<corner>.spef``, the hand-off's parasitics).

The layouts were those of the base at commit ``91db957``, read from its own
build folder with ``OFFSET_PNR_DIR``. Their routed DEFs are the ones that
eco/base.sha256 records, so the top is release 2.2's. Release 2.3's changed
top was made from that base by the change's layout stage
(eco/clock_leaves.tcl at the fast corner, then eco/event_flags.tcl), run by
hand into this build's ``ers_top_eco`` folder with the router at 2 threads
instead of the flow's 8. The stage gave the figures of record
event_flags_eco (setup +0.527 ns and hold +0.109 ns in the stage, the
data input of ``clear_seen`` at 0.021 ns before routing), and was timed with
``RELEASE_TOP=ers_top_eco`` and ``OFFSET_TOP_DIR`` on that folder.

=============================================== ========== ========== ========== ==========
Worst slack (ns)                                2.2 slow   2.2 fast   2.3 slow   2.3 fast
=============================================== ========== ========== ========== ==========
``core_clk`` to ``axi_clk``, setup              +4.534     +6.348     +4.401     +6.296
``core_clk`` to ``axi_clk``, hold               +0.467     +0.271     +0.463     +0.270
``axi_clk`` to ``core_clk``, setup              +1.399     +5.394     +1.363     +5.383
``axi_clk`` to ``core_clk``, hold               +0.913     +0.225     +0.920     +0.227
``s_axi_aclk`` after ``core_clk``, at most      0.467      0.271      0.463      0.270
``s_axi_aclk`` before ``core_clk``, at most     0.913      0.225      0.920      0.227
=============================================== ========== ========== ========== ==========

A later ``s_axi_aclk`` takes its offset from the hold of the core-to-AXI
paths and the setup of the AXI-to-core paths, an earlier one from the other
two. The core-to-AXI paths are the 32 bits of ``s_axi_rdata``, whose worst
hold comes from ``u_out_stalls.count[11]`` at the fast corner. The
AXI-to-core paths end at 228 pins in release 2.2 (232 with the event flags),
52 of them the partitions' ``cfg_*`` pins. Their worst hold runs from
``fraction_frames_m1[2]`` to ``u_bit_packer.op_code[86]`` at the fast corner,
and their worst setup from ``fraction_frames_m1[1]`` to
``u_row_merge.reserved[3]``. The reset ports, which are bounded by a maximum
delay, are left out.

The scan data inputs between the two domains, 12 in each direction, are
reported apart and left out of the limits, because they are read only in
``shift``, where both domains run on the test clock. Their worst hold at the
fast corner is 0.245 ns from core to AXI (``s_axi_rdata[27]``) and 0.264 ns
from AXI to core in release 2.3, so a functional sign-off with the offset
applied would see the core-to-AXI scan hop first.

=============================== ======================== ==========================================
Link domain                     Setup slack, slow corner Worst path
=============================== ======================== ==========================================
``link0_clk`` to ``link3_clk``  2.467 to 2.470 ns        ``u_tile<t>/link_credit`` to
at the top, both releases                                ``link<t>_credit``
``link_clk`` in the partition   3.325 ns                 ``link_data[26]`` to ``u_fifo.data_q[26]``
=============================== ======================== ==========================================

Within a link domain every setup check counts from the link period, since
the link ports' budgets are absolute and the crossings are bounded by
8.00 ns, so a period of 9.99 ns takes 0.01 ns from these figures and is
covered. The report line of each top::

    clock-offsets: s_axi_aclk after core_clk at most 0.271 ns, before at most 0.225 ns; least link setup slack +2.467 ns, a link period of 9.99 ns is covered
    clock-offsets: s_axi_aclk after core_clk at most 0.270 ns, before at most 0.227 ns; least link setup slack +2.467 ns, a link period of 9.99 ns is covered

Not run: the derivative, whose routed layouts were not at hand; the 115 MHz
grade, where only setup grows and hold sets every limit; the sign-off
command's own extraction, in place of the layout's. The target fails when a
session cannot read its layout (seen on a build folder without the
partition's views) or when a figure has no path (seen on a report with the
fast corner's AXI-to-core hold removed).
