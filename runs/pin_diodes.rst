Antenna diodes at macro pins and the antenna margin
===================================================

Releases 2.7 and 3.4 are releases 2.6 and 3.3 laid out again with antenna
diodes at every macro pin and with a 45% margin on the antenna ratios, from
the same RTL and netlists (RTL of commit ``3933fc1``; flow of commit
``ba6bc07``). The function, pins, outlines, macro places and supply straps
are unchanged.

Cause
-----

The stricter antenna deck (verification manual, Antenna check at the
partitions' edges) found ``hold5340/A`` (net ``net1281``) at 288 against 200
on TopMetal1 in a build of commit ``97672c4`` made apart from these runs.
That commit built again here, in a build folder of its own, gives the same
net, from
``rebuffer1285`` about 600 um east over Metal5 to ``hold5340``, and the
deck passes it: the gate's fragment reaches the driver only through a short
TopMetal2 bridge, and its cumulative ratio up to TopMetal1 is 194.4. The
router's own check gives 194.4 as well. The deck's figures and the router's
agree to 0.1 on every gate compared (``hold5340/A`` 194.4 and 194.4 on the
rebuilt top, ``hold5153/A`` 192.8 and 192.8 on a trial layout of the fix),
so the two read the same wires alike. The
fault lies in how close the routes come to the limit: the router cures
antennas at the end of its detailed route to the limit alone, and a run
whose routes differ slightly can end above it. The 288 was not reproduced
here.

A copy of the stricter deck with the limit set to 100 (the run-time deck of
``make antenna-strict`` with its ``ant_b_ratio`` line set to 100), run on
the rebuilt top of ``97672c4`` and on that of release 2.7, lists the gates
above half of the limit with their ratios layer by layer; the shapes of one
gate, which carry the same figures, are counted once:

============================== ============================ ============================
Gates with a cumulative ratio  top of ``97672c4``, rebuilt  top of release 2.7
============================== ============================ ============================
100 or more                    479                          92
110 or more                    408                          12
150 or more                    163                          4
180 or more                    71                           0
190 or more                    35                           0
highest                        199.97 (Metal4, inside       153.0 (Metal3, inside
                               ``u_tile0``)                 ``u_tile0``)
============================== ============================ ============================

The four highest of release 2.7, 150.3 to 153.0, lie inside the partition
``u_tile0``, on Metal2 and Metal3. The derivative's top was not read this
way.

The router's repair, given a margin and asked to count, finds the nets
above (100 - margin)% of a limit on the routed wires. On the rebuilt
``97672c4``:

=================== ======== ======== ========= =========
Level               1%       5%       10%       45%
=================== ======== ======== ========= =========
``tile_sorter``     4 nets   23       not run   203
``ers_top``         1        12       28        176
=================== ======== ======== ========= =========

Fix
---

Each step was judged by these counts on the routed layouts before the next
was added: on the base's top at every step, on its partition from step 3 on,
and on every level at the last.

1. The ECO stage of each level places an antenna diode, after its repairs,
   beside every memory input; at the top beside every partition input and
   every gate on a net that a partition output drives; in the partition
   beside every gate that an input port drives. The router's check reads a
   macro from its abstract and sees neither the metal nor the gates inside
   it, and the deck counts a partition's driver on a top net only from the
   layer where the partition's own wires join it. The derivative's top,
   which had placed 104 diodes at partition inputs whose gate the abstract
   gives above the pin's layer, now takes the base's ECO script.
2. The global route's antenna repair keeps 45% below the limits instead of
   10%, and the ECO stage repairs the routes of its new and moved nets with
   the same margin after its incremental global route. With these two steps
   alone the top still had 9 nets above 95% of a limit and 91 above 55%:
   the detailed routes depart from the global ones, and the router's own
   cure at the end of each detailed route works to the limit.
3. The route stage repairs its routed wires with the margin and routes
   again, and so does the ECO stage for the wires that it lays. A later
   session leaves the wires of an earlier one as they are, so each stage
   repairs its own. This left 2 nets of the top above 95% and 12 above
   55%, among them ``_14265_/A2`` at 194.3 and ``hold5410/A`` at 193.9 up
   to TopMetal1, long Metal5 wires into a small gate, which the repair
   counted but did not cure, even when asked for diodes alone.
4. The ECO stage then judges every net's routed wires pin by pin and places
   a diode beside each gate whose cumulative ratio on some layer is above
   55% of the limit there, holding every other cell in place while the
   diodes are legalized, and routes them. One of the top's 14 such diodes
   found its nearest free place 53.7 um from its gate.

=================================== ============ ========== ============== ============
Diodes                              tile_sorter  ers_top    tile_sorter_hd ers_top_hd
=================================== ============ ========== ============== ============
memory inputs                       984          564        736            564
partition inputs                                 236                       236
gates driven by partitions                       293                       298
gates driven by input ports         60                      59
beside gates within the margin      11           14         7              6
placed by the router's repair       2            9          6              7
all, ``sg13g2_antennanp``           1,057        1,116      808            1,111
all in release 2.6 or 3.3           0            0          6              104
=================================== ============ ========== ============== ============

The router's repair counts, on the routed layouts of releases 2.7 and 3.4:

=================== ======== ======== ========= =========
Level               1%       5%       10%       45%
=================== ======== ======== ========= =========
``tile_sorter``     0 nets   0        0         8
``ers_top``         0        0        0         2
``tile_sorter_hd``  0        0        0         6
``ers_top_hd``      0        0        0         1
=================== ======== ======== ========= =========

No net of any level is above 90% of a limit by the router's reading. The
repair still counts 1 to 8 nets a level above 55% that the diode pass, which
reads the check's cumulative metal ratios, does not find; they were not
traced further, and the margin is met to 90% of the limits, not to 55%.

The memory-input diodes crowd the base partition's rows beside the banks'
pin edges. Its ECO stage reroutes 4,378 nets (1,746 in release 2.6), and its
incremental global route overflowed by 3,210 tracks at first and gave up the
non-default rule (wider spacing) of four clock nets, ``core_clk`` among
them, to close. The derivative's partition, whose banks leave wider rows,
overflowed by 217 and kept every rule. The router left no DRC violation at
any level.

Layouts
-------

The stage reports of the four levels after the ECO stage, at the flow's
corners (``final.rpt``), against release 2.6 and 3.3 rebuilt here:

==================== ================== ==================== ==================
Level                setup, slow corner hold, fast corner    before (setup/hold)
==================== ================== ==================== ==================
``tile_sorter``      +0.404 ns          +0.091 ns            +0.443 / +0.102
``ers_top``          +0.581 ns          +0.105 ns            +0.534 / +0.104
``tile_sorter_hd``   +0.604 ns          +0.096 ns            +0.605 / +0.097
``ers_top_hd``       +0.626 ns          +0.102 ns            +0.457 / +0.110
==================== ================== ==================== ==================

Sign-off
--------

The layouts of all four levels were built at ``ba6bc07`` in a build folder
of their own and signed off there, the partitions' views and the tops
following from them; the commits after changed the stricter deck's twin and
documents only.

======================================== =========== ==============================================
Run                                      Time        Result
======================================== =========== ==============================================
layouts of both parts, four levels       about 10    every level routed, no DRC error in the router,
                                         min each    no antenna violation by the router's check
``make signoff``, ``--record``           about 90    ``SIGNOFF PASS tile_sorter`` (29 passed),
                                         min         ``SIGNOFF PASS ers_top`` (30), ``SIGNOFF PASS
                                                     tile_sorter_115mhz`` (29), the top's timing,
                                                     power and IR drop at 8.70 ns; stopped in the
                                                     own checks at the stricter deck's twin (below)
own checks of ``make signoff`` after the about 15    every one passes with its twin failing, among
twin                                     min         them the port tests, 25 runs at each period,
                                                     and flat timing, EM and the supply pins at 8.70
                                                     ns
``make signoff-hd``, ``--record``        about 85    ``SIGNOFF PASS tile_sorter_hd`` (29),
                                         min         ``SIGNOFF PASS ers_top_hd`` (30); 38 of 39
                                                     steps, the stricter deck's twin failing to
                                                     fail (below)
the twin on ``link0_data[0]``, both      about 15    10 violations each (Ant.b, Metal3 to
parts                                    min         TopMetal2), as it must
``signoff run --release``, base          about 25    ``SIGNOFF PASS tile_sorter`` (30 passed),
                                         min each    ``SIGNOFF PASS ers_top`` (31)
``--release``, derivative's partition    about 25    ``SIGNOFF PASS tile_sorter_hd``, 30 passed
                                         min
``--release``, derivative's top          about 30    ``SIGNOFF PASS ers_top_hd``, 31 passed
                                         min
======================================== =========== ==============================================

The stricter deck passed both tops (31 rules, no violation). Its twin had
added its 1,000 um wire to the ``test_mode`` net, which now reaches
``u_tile0``'s input with ``partition_diode_58`` beside it; the diode joins
the added Metal4 wire through the layers below, and the twin found no
violation. The twin now adds its wire to the net of ``link0_data[0]``, one
input buffer and no diffusion.

Figures of the sign-off runs and own checks, against release 2.6 and 3.3
(record release_2_6):

=================================== ======================== ========================
Figure                              Release 2.7 (2.6)        Release 3.4 (3.3)
=================================== ======================== ========================
setup, partition, top               +0.418, +0.582 ns        +0.679, +0.634 ns
                                    (+0.451, +0.532)         (+0.663, +0.515)
hold, partition, top                +0.091, +0.105 ns        +0.095, +0.108 ns
                                    (+0.103, +0.101)         (+0.091, +0.109)
flat timing, setup and hold         +0.417, +0.062 ns        +0.591, +0.061 ns
                                    (+0.450, +0.080)         (+0.434, +0.055)
insertion delay and skew, flat      3.669, 0.474 ns          3.783, 0.398 ns
                                    (3.665, 0.452)           (3.925, 0.318)
power, partition and chip           13.41, 67.56 mW          13.26, 66.53 mW
                                    (13.37, 67.27)           (13.23, 66.57)
static IR drop, partition and top   0.059%, 0.294%           0.039%, 0.330%
                                    (0.059%, 0.318%)         (0.045%, 0.341%)
supply-pin bound, VSS               2.63% (2.67%)            2.56% (2.58%)
EM, worst share of the limit        0.25 (0.25)              0.23 (0.26)
placed cells, partition and top     30,054, 18,116           33,935, 18,795
                                    (28,970, 17,137)         (33,134, 17,926)
``s_axi_aclk`` after, before        0.221, 0.255 ns          0.276, 0.213 ns
``core_clk``                        (0.237, 0.208)           (0.343, 0.189)
AXI response valids                 1.632, 1.941 ns          1.798, 1.825 ns
                                    (1.583, 1.849)           (1.811, 1.832)
=================================== ======================== ========================

At 8.70 ns the base's partition has +1.118 ns of setup slack and the top
+1.282 ns; flat timing +1.117 and +0.062 ns; the chip's power is 65.66 mW
(65.40 in release 2.6).

What was not done: the derivative's top was not read with the deck at half
its limit; the rule of 55% is met to 90% by the router's reading (Fix); the
base partition's ECO dropped the non-default rule of four clock nets; the
288 of the other build was not reproduced.
