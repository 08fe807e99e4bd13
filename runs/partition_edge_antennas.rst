Antenna diodes at the partitions' edges
=======================================

Release 1.0 placed an antenna diode beside every partition input and beside
every top gate that a partition drives, before the top's global route: 518
``sg13g2_antennanp`` cells (2,820 um2). The step assumed that the router's
antenna check sees no diffusion behind a partition's pins. This record
compares the release 1.0 build (commit ``bbde293``) with a build of the same
commit without that step.

Cause
-----

The partition's abstract does carry antenna data. Every one of its 122
signal pins has it, 59 inputs with ``ANTENNAGATEAREA`` and 63 outputs with
``ANTENNADIFFAREA``, for example::

    PIN row_data[9]
      DIRECTION OUTPUT ;
      ANTENNAPARTIALMETALAREA 2.111000 LAYER Metal4 ;
      ANTENNADIFFAREA 0.708600 LAYER Metal4 ;

    PIN row_ack
      DIRECTION INPUT ;
      ANTENNAPARTIALMETALAREA 12.535000 LAYER Metal5 ;
      ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.180700 LAYER Metal5 ;

The router's check reads them. On the release 1.0 top with the 518 diodes
taken out and the wires left as routed, ``check_antennas`` allowed a ratio of
14,172 on Metal4 for a top gate on a partition output's net, which is the
technology LEF's rule for the output's 0.7086 um2 of diffusion, and it found
4 violations::

    Net: _00188_
      Pin:   hold6884/A (sg13g2_dlygate4sd1_1)
        Layer: Metal3
          Cumulative area ratio:  234.72
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

    [INFO ANT-0002] Found 4 net violations.

These are the gates that the stricter deck had found in that layout (38
markers, Ant.b on Metal3 to TopMetal2). The deck's ratios, taken layer by
layer with the deck's own connectivity, equal the router's:

=========== ===================== ================ =========== ===========
Gate        Net from              Layer            Router      Deck
=========== ===================== ================ =========== ===========
hold6884/A  u_tile2 row_data[9]   Metal3           234.72      234.7
hold6828/A  u_tile2               Metal4           222.63      222.6
            row_data_addr[4]
hold6817/A  u_tile2               Metal3           218.07      218.1
            row_data_addr[7]
rebuffer410 u_tile2 row_index[5]  Metal3           201.24      201.2
=========== ===================== ================ =========== ===========

In each, a top wire on Metal3 runs about 90 to 210 um into a small gate and
reaches the partition's Metal4 pin, and so its driver, only through Via3.
No partition input was exposed. The router's own repair
handles such nets once the blanket diodes are gone.

Fix
---

The top no longer places the partition-edge diodes, and its ECO no longer
replaces them on touched nets. Antennas are left to the router and to
``repair_antennas`` after the global route, as in the partition. In this
build the global route found 27 antenna violations and the detailed route 77,
which the router cleared with jumpers and by routing nets again on other
layers. No diode was placed at either level.

================================ ============== ==============
Top                              Release 1.0    Without
================================ ============== ==============
antenna diodes, partition edges  518            0
antenna diodes, router           0              0
repair buffers, fanout           485            214
repair buffers, slew             251            230
hold buffers, global route       144            142
hold buffers, ECO                106            80
placed cells                     17,491         16,657
standard-cell area (um2)         302,861        296,041
setup slack, slow (flow, ECO)    +0.651 ns      +0.726 ns
hold slack, fast (flow, ECO)     +0.123 ns      +0.113 ns
hold slack, shift and capture    +0.123 ns      +0.105, +0.102 ns
================================ ============== ==============

Each diode is a load pin, so the diodes beside the gates that a partition
drives also took 271 fanout buffers under the library's limit of 8. The
partition was rebuilt to the same DEF and views as release 1.0, so the
design holds 4 x 21,502 + 16,657 = 102,665 placed cells.

Checks
------

============================== =====================================
Check                          Result
============================== =====================================
sign-off antenna, tile_sorter  passes, ``Found 0 net violations``
sign-off antenna, ers_top      passes, ``Found 0 net violations``
``make antenna-strict``        ``ANTENNA PASS: no violation``, 31 rules
``make antenna-strict-bad``    fails as it must: 30 violations at
                               the buffer behind ``u_tile0``'s
                               ``test_mode`` pin, Ant.b on Metal3 to
                               TopMetal2 (6 each)
============================== =====================================

Router check at the top's final layout, highest cumulative ratios against
the limit of 200: 199.77 (``input212/A`` on ``scan_in[19]``, Metal5, the same
as in release 1.0) and 199.41 (``_11079_/A``, Metal4). Twenty-two pins lie
within 10% of the limit, against 20 in release 1.0.

The slack figures above are the flow's own timing after the ECO. The sign-off
command's timing, power and the flat checks were not run on this build.
