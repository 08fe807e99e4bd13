Cell growth through the flow
============================

The build of commit ``dfae260`` places 23,154 cells in the partition and
19,203 at the top, or 4 x 23,154 + 19,203 = 111,819 in all, against 78,234
in the synthesized netlists (16,635 and 11,694) and an estimate of about
81,000. The partition's standard-cell area is 431,426 um2 after the floorplan
and 502,848 um2 routed (+16.6%). The floorplan log gives 359,300 um2 for the
synthesized netlist before the scan swap. The 316,952 um2 of the runs table
belongs to the placement at window 96 (record first_placement), which had a
smaller outline than this build.

Counting
--------

``make cell-classes`` runs the cell classes script in the router on every
stage database of each level and writes ``cell_classes.rpt`` beside them. An
instance is classed by the stage in which it first appears and by the name
that the adding command gives it (``rebuffer``, ``fanout``, ``load_slew``,
``max_cap``, ``max_length``, ``hold``, ``clkbuf``, ``remap``, ``input``,
``output``, ``ANTENNA``, ``partition_diode``, ``FILLER``, and the top's
``clock_trunk``, ``clock_riser``, ``_clock_tap`` and ``_clock_pad``), which
must fit the kind of its master. Instances of the floorplan database are the
synthesized netlist's and are classed by master. Each class is counted at the
area of its first master. Later master changes form the resized rows, and
the scan flops are counted at the area of their plain masters, with the
difference in the scan swap row. These rows carry area only, so the rows add
up exactly to the total.

The totals are those of the sign-off command's placement survey, which counts
every instance but fill (LEF class CORE SPACER, decap included), taps and
macros, and counts antenna diodes. Both levels agree with it in count and
area: 23,154 cells and 502,848 um2 in the partition, 19,203 cells and
310,576 um2 at the top. The script stops on any instance that no rule takes.
It was seen to fail on a copy of the partition's placement with one added
``sg13g2_buf_1`` named ``spare_buffer_0``::

    cell_classes: 1 instances without a class
      spare_buffer_0 (sg13g2_buf_1) in 3_place has no class
    make: *** [mk/cells.mk:13: .../tile_sorter/cell_classes.rpt] Error 1

and left no report. The routing stage adds only fill, so its column is left
out of the tables below. The final database equals the ECO's.

Partition
---------

========================== ========= ====== ====== ============ ======
Class (cells)              Floorplan  Place  Clock Global route  Final
========================== ========= ====== ====== ============ ======
synthesized logic              8,984  8,984  8,880        8,880  8,880
synthesized buffers            2,376  1,461  1,357        1,357  1,357
scan flops                     4,969  4,969  4,969        4,969  4,969
clock gates                      304    304    304          304    304
tie cells, synthesized             2      2      2            2      2
tie cells, added                   -    836    836          836    836
port buffers                       -    117    117          117    117
timing buffers, place              -  3,938  3,333        3,333  3,333
timing buffers, clock              -      -    360          360    360
repair buffers, fanout             -    358    283          551    551
repair buffers, slew               -     18     37           52     52
repair buffers, load               -      9      9            9      9
logic rebuilt by repair            -      -    152          152    152
clock tree buffers                 -      -  1,885        1,885  1,885
hold buffers, clock                -      -     42           42     42
hold buffers, global route         -      -      -           19     19
hold buffers, ECO                  -      -      -            -    285
antenna diodes                     -      -      -            1      1
placed cells                  16,635 20,996 22,566       22,869 23,154
========================== ========= ====== ====== ============ ======

========================== ========= ======= ======= ============ =======
Class (um2)                Floorplan   Place   Clock Global route   Final
========================== ========= ======= ======= ============ =======
synthesized logic             91,439  91,439  90,435       90,435  90,435
synthesized buffers           15,032   8,025   7,448        7,448   7,448
scan flops, plain area       243,438 243,438 243,438      243,438 243,438
scan swap                     72,126  72,126  72,126       72,126  72,126
clock gates                    9,377   9,377   9,377        9,377   9,377
tie cells                         15   6,082   6,082        6,082   6,082
port buffers                       -     873     873          873     873
timing buffers, place              -  27,864  23,607       23,607  23,607
timing buffers, clock              -       -   2,377        2,377   2,377
repair buffers                     -   3,021   2,727        4,877   4,877
logic rebuilt by repair            -       -   1,395        1,395   1,395
clock tree buffers                 -       -  37,504       37,504  37,504
hold buffers                       -       -     570          722   2,798
antenna diodes                     -       -       -            5       5
resized cells                      -     829     441          525     506
placed cells                 431,426 463,073 498,399      500,791 502,848
========================== ========= ======= ======= ============ =======

Of the 71,422 um2 added after the floorplan, the clock tree takes 37,504,
placement's timing buffers less the synthesized buffers that placement took
out 16,023, the added tie cells 6,067, repair buffers 4,877, hold buffers
2,798 and the rebuilt logic and setup repair 2,768.

Top
---

========================== ========= ====== ====== ============ ======
Class (cells)              Floorplan  Place  Clock Global route  Final
========================== ========= ====== ====== ============ ======
synthesized logic              7,311  7,311  7,269        7,268  7,268
synthesized buffers            1,991  1,133  1,118        1,118  1,118
scan flops                     2,344  2,344  2,344        2,344  2,344
clock gates                       46     46     46           46     46
tie cells, synthesized             2      2      2            2      2
tie cells, added                   -    412    412          412    412
port buffers                       -    345    336          335    335
timing buffers, place              -  2,937  1,814        1,781  1,781
timing buffers, clock              -      -  1,331        1,298  1,298
timing buffers, routes             -      -      -           33     33
repair buffers, fanout             -    170     86          473    473
repair buffers, slew               -    112     74          217    217
repair buffers, load               -     25      -            -      -
repair buffers, length             -     16      9        1,862  1,862
logic rebuilt by repair            -      -     46           47     47
clock tree buffers                 -      -    809          809    809
clock trunk, riser, taps           -      -     21           21     21
clock balance pads                 -      -     48           48     54
hold buffers, clock                -      -    355          355    355
hold buffers, global route         -      -      -          100    100
hold buffers, ECO                  -      -      -            -     95
antenna diodes, partitions         -      -      -          533    533
placed cells                  11,694 14,853 16,120       19,102 19,203
========================== ========= ====== ====== ============ ======

========================== ========= ======= ======= ============ =======
Class (um2)                Floorplan   Place   Clock Global route   Final
========================== ========= ======= ======= ============ =======
synthesized logic             71,603  71,603  71,161       71,154  71,154
synthesized buffers           13,906   6,258   6,167        6,167   6,167
scan flops, plain area       114,830 114,830 114,830      114,830 114,830
scan swap                     34,024  34,024  34,024       34,024  34,024
clock gates                    1,419   1,419   1,419        1,419   1,419
tie cells                         15   3,005   3,005        3,005   3,005
port buffers                       -   3,313   3,210        3,201   3,201
timing buffers                     -  28,834  26,835       26,363  26,363
repair buffers, other              -   2,912   1,529        6,737   6,737
repair buffers, length             -     156      82       17,141  17,141
logic rebuilt by repair            -       -     445          454     454
clock tree, trunk and pads         -       -  15,456       15,456  15,511
hold buffers                       -       -   5,648        6,973   7,884
antenna diodes                     -       -       -        2,901   2,901
resized cells                      -     688   2,101         -283    -213
placed cells                 235,796 267,042 285,911      309,540 310,576
========================== ========= ======= ======= ============ =======

Causes
------

**Clock tree of the partition.** The tree builder placed 1,885 buffers
(37,504 um2) for 4,977 sinks, most of them ``buf_4`` driving two to four
loads (CTS-0016: ``1:59, 2:305, 3:608, 4:337``). The 304 clock gates drive
4,595 of the sinks through 1,646 of these buffers, where a fanout of 8 needs
542. A gate of the writer's queue entries drives 38 flops spread over about
500 x 140 um and has 16 to 22 buffers behind it, because leaf clusters may
span only 60 um (``clock_cluster_diameter``). With 250 um the tree has 1,093
buffers and the partition closes with the same slack (trial A below).

**Fanout limit of 8.** The library's ``default_max_fanout`` is 8, and the
sign-off command holds every net of an IHP design to it. The synthesized
netlist has 289 nets over 8 loads with 19,449 loads, which need 2,628
buffers at least. The largest are ``scan_en`` (5,273 loads, 1,000 buffers,
25 deep, 753 at least), the synchronized core reset (4,364 loads, 770
buffers, 622 at least), the tie-high net on the ``RESET_B`` pins of the 647
flops without reset (145 buffers), and the writer's ``to_q`` page pointers
(130 loads and about 30 buffers each). Timing-driven placement builds these
trees (``rebuffer``, 3,938 buffers, while it takes out 915 synthesized
buffers), and its worst slack was +0.95 ns, so they serve the limit and not
timing. With the placer's netlist changes turned off
(``-keep_resize_below_overflow 0``), the repair that follows placed 2,522
slew and 638 fanout buffers instead, and the level ended 173 cells smaller.
The count is set by the limit and the nets, not by the command that buffers
them. Synthesis is not given the limit (its constraints set no
``set_max_fanout``), and placement takes synthesized buffers out, so moving
the buffering into synthesis is not expected to save cells.

**Tie cells.** Placement's repair gave each tied macro pin a tie cell of its
own: 836 in the partition (BIST inputs, write masks and unused data bits of
the four memories) and 412 at the top, each driving exactly one pin. The tie
of the 647 ``RESET_B`` pins stays a single cell behind 145 buffers, because
timing-driven placement buffered it before the tie repair ran.

**Hold in the partition's ECO.** The ECO found hold at +0.039 ns at the fast
corner, so every end met hold, and padded all ends under its 0.08 ns margin
with 285 buffers. 205 of the partition's 293 hold chains end at scan data
inputs (``SCD``), against 10 before the ECO: short scan connections between
flops on different clock-gate branches of the tree.

**Wire-length buffers at the top.** The 250 um limit of the top's repair on
global routes added 1,855 buffers (17,077 um2). The final layout has 1,849
of them on 666 nets: 1,363 on nets of the top's own cells, 352 on nets from
partition pins and 134 on nets from ports, and up to 13 on one net. The limit was set when an output buffer's
``A_DOUT`` pin carried 65.5 fF against 64 fF (record first_route). The slew
bound of 0.75 ns and the 25% load margin have been added since.

**Hold at the top.** 355 hold cells went in behind the tree, mostly
``dlygate4sd3_1``. 132 of the top's 383 hold chains end at the partitions'
link inputs (``link_data``, ``link_valid``), 151 chains are two cells long.
Why these inputs need about two delay cells each was not looked into.

The scan swap adds 14.5 um2 to each flop (``sdfrbpq_1`` against
``dfrbpq_1``), 72,126 um2 in the partition and 34,024 um2 at the top, as full
scan requires.

Trials
------

The partition's stages were run again from the stage databases of this build
with 4 threads, on a copy of the flow. The stages before the changed one
reproduced the build's counts exactly. Timing is the flow's own, on extracted
wires at the sign-off corners (``final.rpt``). The sign-off command was not
run on them.

===== ============================================ ====== ======== ======== ======== ===============
Trial Change                                       Cells  Area     Setup    Hold     Clock latest,
                                                          (um2)    (ns)     (ns)     spread (ns)
===== ============================================ ====== ======== ======== ======== ===============
none  build of ``dfae260``                         23,154 502,848  +1.128   +0.123   1.841, 0.167
A     clock cluster diameter 60 to 250 um          22,300 491,978  +1.145   +0.125   1.815, 0.195
B     ECO hold margin 0.08 to 0.04 ns              22,907 501,057  +1.128   +0.095   1.841, 0.167
A+B   both                                         22,145 490,850  +1.145   +0.096   1.815, 0.195
C     placer keeps the netlist                     22,981 501,736  +1.141   +0.127   1.894, 0.172
D     ``set_opt_config -spend_slack 1``            23,086 499,985  +0.929   +0.124   1.774, 0.161
===== ============================================ ====== ======== ======== ======== ===============

Trial A leaves the partition's insertion delay within its 2.0 ns budget and
its spread within 0.35 ns. A cluster diameter of 120 um gave 1,151 buffers
but 2.044 ns of latest arrival at the clock stage. In trial B the ECO placed
38 hold buffers for 1 end under the margin. A+B saves 1,009 cells and
11,998 um2 in each partition, or 4,036 cells on the chip.

Proposed changes
----------------

============================================ ============================= ==========================
Change                                       Gain in cells (chip)          State
============================================ ============================= ==========================
partition clock cluster diameter 250 um      -3,416, -43,480 um2           measured, trial A
partition ECO hold margin 0.04 ns            -988, -7,164 um2              measured, trial B
one tie cell for up to 8 neighbouring pins   about -3,200 in the           estimate
of one value on one macro edge, and ties     partitions, -360 at the top
before the timing-driven placement
top wire limit 250 um raised or kept to      about -900, -8,000 um2        estimate; top setup is
the memories' nets                                                         +0.027 ns at sign-off
============================================ ============================= ==========================

The hold margin of the ECO was chosen against flat timing across the levels,
whose hold was +0.028 ns (record flat_closure), so trial B needs the flat
checks again before it is taken. The tie estimate takes 836 tie cells down to
about 105 and the 145 cells of the reset tie to 81 ties at a fanout of 8.
The top could not be run again, because the partition's views were not kept
with this build's databases; its two changes are estimates until a top run
shows its setup slack.

The changes that the flow took from these findings, and the counts after
them, are in record outline_closure.
