Top sign-off runs
=================

The first whole run of the top, on the partition signed off in run
tile_signoff_2, failed two checks. ``structure`` found AXI address bits 1:0
unread, which the slave ignores by design; they are now allowed with that
reason. ``crossings`` found, in capture, the link ports timed on
``core_clk`` against the tiles' view pins on their link clocks, and the link
resets entering the tiles' pins rather than synchronizers. The capture
constraints now time each tile's link ports on its own link clock, and the
link resets are listed for the tiles' own crossings check, which passed.

The second run, on commit ``f42cfd9``, passed::

    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ers_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================== ====================== ======================
Figure                               run 2 (``f42cfd9``)    run 4 (``fbcff34``)
==================================== ====================== ======================
setup slack, slow corner             +0.054 ns              +0.029 ns
hold slack, fast corner              +0.080 ns              +0.096 ns
cell area                            306,900 um2            309,040 um2
power, workload                      66.4 mW                66.5 mW
synthesized cells                    11,692                 11,694
==================================== ====================== ======================

Flat timing then changed the merge and the output budgets (record
flat_checks). Run 4, after the merge change and the wider output hold,
passed every check but ``levels``: the partition's passing report covered
the RTL before the merge change, because the check holds a level to all
the design's RTL. The partition was signed off again on the current RTL, and
the top's run 6 on commit ``c3ab29a`` (the frozen RTL and the final
constraints) then passed::

    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ers_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup slack +0.050 ns at the slow corner, hold +0.097 ns at the fast corner,
3.081e+05 um2 of cells and 66.491 mW on the workload.
