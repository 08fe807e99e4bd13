Closing flat timing
===================

Round 4 of the flat checks left 0.057 ns of setup missing from
``u_tile3`` ``row_tag[3]`` to the merge (record flat_checks). The path showed
that the top's own timing, over the partition's views, read such paths about
0.4 to 0.6 ns faster than flat timing over both levels' extracted wires. Three
causes were found, and each was fixed in the flow.

#. The platform's wire model sets every via to 2 ohm, and the database kept
   that value, so the router's extraction read the vias at a tenth of the
   technology LEF's 20 ohm a cut that the sign-off extraction uses. The flow
   now restores the LEF's cut resistances after reading the model.
#. The kit's extraction rules are nominal, and the sign-off command reads the
   slow corner with 1.12 times their capacitance and the fast one with 0.88
   times. The flow's extraction, the partition's timing views and the final
   reports now scale the capacitance the same way.
#. Long top wires ended in small gates. In the trial below, a ``nand2b_1``
   drove 0.19 pF at a 1.8 ns edge, which the views and the top's timing read
   faster than flat timing does. The top's repairs now keep every slew under
   0.75 ns and aim at 0.5 ns of setup slack. Neither bound is in the
   constraints that the sign-off command reads.

The stream output registers are clocked up to 0.195 ns before the flat mean
arrival at the fast corner, against the 0.15 ns that the constraints allowed
for, so their output hold budget was widened to 0.25 ns in all three modes.
The partition's repair had taken away the port buffer of ``link_valid``, so
that the sign-off command's ``electrical`` check failed once
(``port_buffers: link_valid``). A kept buffer now follows the placement repair
on every data input.

A scripted ECO stage then follows routing at both levels. It times the routed
design at the sign-off corners and pads hold to 0.08 ns in every mode, with
incremental routing of the touched nets. At the top it also places the antenna
diodes again on touched nets at the partitions' edges.

Trial runs
----------

The trials were judged by flat timing alone, on parasitics extracted by the
sign-off command (``--only parasitics``). Flat timing reads the kit's Liberty
files (revision 0.1.4). The flow and the sign-off command read the platform's
copies (revision 0.1.3), with which the same layouts gave 0.1 to 0.18 ns more
setup slack.

========= ============================================== ============ ===========
Trial     Change                                         Flat setup   Flat hold
                                                         (func, slow) (func, fast)
========= ============================================== ============ ===========
round 4   before (commit ``b1f221d``)                    -0.057 ns    +0.026 ns
via       cut resistances from the LEF                   -0.335 ns    +0.020 ns
e1        top setup margin 0.15 to 0.5 ns                -0.057 ns    +0.035 ns
e2        top slew bound 0.75 ns                         +0.393 ns    -0.020 ns
e3        stream output hold 0.25 ns                     +0.055 ns    +0.050 ns
e5        input buffer kept, both levels again           +0.296 ns    +0.022 ns
eco1      ECO stage, views at the sign-off corners       +0.505 ns    +0.069 ns
========= ============================================== ============ ===========

Trial e1 moved the worst path to ``u_tile3`` ``row_valid``, through
``rebuffer4002`` (0.255 pF) and ``_10244_`` (``nand2b_1``, 0.195 pF, 1.96 ns),
which trial e2 removed. The difference between e2 and e3 is the top's run
alone. The top's own setup paths there start at ``u_row_merge.job0_words``
and cross the strip twice through wire buffers. Trial e5 is commit
``37eea93``. Both levels passed whole sign-off runs on it, the partition with
setup +1.131 ns and hold +0.037 ns and the top with setup +0.247 ns and hold
+0.091 ns.

In trial eco1 the partition's ECO inserted 285 hold buffers and resized 16
cells for 10 endpoints under the margin. Its fast-corner hold went from
+0.039 ns to +0.123 ns in the flow's timing. The top's ECO inserted 95 hold
buffers, resized 38 cells and replaced 20 antenna diodes on touched nets. Its
fast-corner hold went from +0.094 ns to +0.106 ns.

Sign-off
--------

Both levels were then built again from commit ``e3db69c`` and passed whole
sign-off runs, the partition first and the top on the partition's passing
report, each with ``--record``::

    PASS  drc          3 of 3 items passed, 777 s
    SIGNOFF PASS tile_sorter: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ers_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================== ====================== ======================
Figure                               tile_sorter            ers_top
==================================== ====================== ======================
setup slack, slow corner             +1.131 ns              +0.027 ns
hold slack, fast corner              +0.123 ns              +0.103 ns
placed cells                         23,154                 19,203
cell area                            502,848 um2            310,576 um2
power, workload                      12.52 mW               65.68 mW
static IR drop                       0.033%                 0.345%
mutants caught (all, control)        90%, 100%              100%, 90%
==================================== ====================== ======================

The top's worst setup path is a link credit output against its port budget,
which the top cannot shorten. The project's own checks passed on the same
build: flat timing (setup +0.505 ns, hold +0.028 ns), flat insertion delay
3.710 ns and skew 0.338 ns, DC electromigration at 0.300 of the limit at
most, the four-state reset check, the scan shift through all 20 chains and
the reference comparison, identical over all 11 runs. Each bad-input twin
failed as it must. The flat timing twin had stopped cutting its clock buffer
once the routed netlist wrote the buffer's input on a line of its own, and
``make flat-timing-bad`` then stopped because the check passed. The cut now
follows the instance to its end.

The stricter antenna deck (``make antenna-strict``) was added after these
runs and run on the same GDS. It found no violation, and with the 533
antenna diodes at the partitions' edges removed it found 8, at two gates
(rules Ant.b on Metal4 to TopMetal2).

A clean clone of commit ``169ca6b`` then ran ``make signoff`` with 8 threads
from an empty build folder in 40 minutes. It rebuilt both levels to the same
DEF files, passed both sign-off runs (the top's ``record`` check included,
within 2% of the recorded figures), and gave the same results in every own
check and its twin.
