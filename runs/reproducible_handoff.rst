Reproducible hand-off
=====================

Release 2.1 keeps the layout of release 2.0 and makes its hand-off
repeatable: the same routed DEF now always streams to the same GDS bytes, the
hand-off carries the routed DEFs and a manifest, and the 115 MHz part has
power, IR drop and electromigration figures of its own. No RTL, constraint,
floorplan, placement or routing changed, and the routed DEFs are still those
of eco/base.sha256 (``56a72a17`` partition, ``0fc95ddf`` top). The runs below
were made on the working build at commit ``92eeebe`` and the changes after
it, with the sign-off command 1.6d.

GDS bytes
---------

Each level's routed DEF was streamed twice, a second apart, with the flow's
GDS writer (``flow/merge_gds.py``), and the two files were compared record by
record with ``flow/gds_records.py``.

=============== ========== ========================= ============================================
Level           Records    Structures that differ    Records that differ
=============== ========== ========================= ============================================
``tile_sorter`` 3,554,180  all 284                   ``BGNLIB`` 1, ``BGNSTR`` 284
``ers_top``     6,100,646  all 389                   ``BGNLIB`` 1, ``BGNSTR`` 389
=============== ========== ========================= ============================================

Both files had the same number of records, and every record other than the
library's and each structure's header was equal, so geometry, names and
order were the same. ``BGNLIB`` and ``BGNSTR`` each hold two dates, the
last modification and the last access, which the writer sets to the time of
writing, to the second (2026-12-25 09:04:21 in one partition stream and
09:04:22 in the other). Every stream therefore differed from the last.

The writer now leaves both dates at zero (commit ``0b0c824``). Two streams of
each DEF are then the same bytes:

=============== ====================================================================
Level           sha256 of both streams
=============== ====================================================================
``tile_sorter`` ``5bf0c5deb1622c82ce28df5c564b3c11d8b9e48ca85110784c8e95f8fdae5b9e``
``ers_top``     ``9e4f33f82a426e8798168f4febc4e0ab5aa4d061cd7eda2813cd54eeac3a815c``
=============== ====================================================================

``make gds-repeat`` streams each level's DEF a second time and compares the
two files record by record. Its twin, ``make gds-repeat-bad``, streams the
partition with the writer's time stamps and must see the records differ; it
reads ``DIFFER (284 structures): BGNLIB 1, BGNSTR 284``. Both are in ``make
signoff``.

Top on a restreamed partition GDS
---------------------------------

The partition was signed off in a whole run on the new GDS (``SIGNOFF PASS
tile_sorter: 30 passed``, 14 min). Both levels' GDS files were then deleted
and streamed again by ``make gds``, to the same sha256 as above, and the top
was signed off in a whole run without a new run of the partition::

    PASS  lvs          11 of 11 items passed, 364 s
            note: black boxes, not checked inside: tile_sorter (passed in build/signoff/tile_sorter/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults

The same question was put to the ``levels`` check alone (``--only levels``)
in a trial folder with a copy of the partition's report. A restream with the
writer's time stamps failed it, and a restream without them passed::

    FAIL  levels       0 of 1 items passed, 3 s
            fail tile_sorter: no run of its own has judged this GDS; see 'signoff help levels'

    PASS  levels       1 of 1 items passed, 3 s

The base's identity in eco/base.sha256 now holds each level's GDS beside its
DEF, and ``make eco-guard`` compares all four files. ``make eco-guard-bad``
stops the guard twice, on a top DEF with one spare cell moved and on a
partition GDS with one byte changed::

    eco: build/pnr/ers_top_eco-bad/def/ers_top/final.def is not the recorded base (0cd3f199... against 0fc95ddf...)
    eco: build/pnr/ers_top_eco-bad/gds/tile_sorter/final.gds is not the recorded base (0d3a15f5... against 5bf0c5de...)

Layout thread count
-------------------

Release 2.0 listed a rebuild at four layout threads that gave one partition
net, ``net2249``, without parasitics in the sign-off's extraction. The flow
now takes ``LAYOUT_THREADS`` for a trial folder of its own, still 8 by
default and still pinned against ``THREADS``. Both levels were built from
synthesis in two such folders, at 4 and at 12 threads, and the partition's
layout group and parasitics check of the sign-off command were run on each
(``--only layout,parasitics``). The row for 8 threads is the working build and
its whole runs.

======= ============================ ======================= ======================= ================================
Threads Build time, partition / top  DEFs                    GDS files               Sign-off, partition
======= ============================ ======================= ======================= ================================
4       77 s / 113 s                 equal to the base's     equal to the base's     placement, grid, antenna,
                                                                                     routing, macros, power, ir and
                                                                                     parasitics pass
8       working build                the base's              the base's              whole run passes
12      76 s / 94 s                  equal to the base's     equal to the base's     placement, grid, antenna,
                                                                                     routing, macros, power, ir and
                                                                                     parasitics pass
======= ============================ ======================= ======================= ================================

Both levels were also built from synthesis at 2 and at 6 threads (266 s and
195 s for both levels), to the same DEFs and GDS files; the sign-off was not
run on those two builds. Every layout step gives the same result at all five
counts, so the fault did not reproduce, and its cause was not found. The
evidence on it:

* The release 2.0 partition netlist has no net named ``net2249`` at any of
  the three counts. The build that showed the fault had another netlist, so
  it was not the release 2.0 flow at another thread count. That build was
  not kept, and its DEF cannot be examined.
* The sign-off's help warns that an extraction can drop the router's patches
  from the database when the DEF is written after it. The flow writes
  ``5_3_eco`` after its own extraction. A session that wrote the routed
  partition's DEF before and after the router's extraction gave the same
  file, with 28,877 patch rectangles in the nets both times, so the router
  used here drops nothing.
* In both final DEFs every net with two or more pins has routed wire, not
  only vias or patches.

The pinned count stays at 8, and the item stays open until a build at any
count shows the fault again.

Hand-off manifest
-----------------

``make handoff`` now copies each level's routed DEF beside its GDS and
writes ``build/handoff/manifest.txt`` with ``flow/handoff_manifest.py``: the
commit, both grades with their clock periods, the verdict line of each
sign-off run of ``make signoff``, and the size and sha256 of the 29 other
files (doc/integration.rst, Hand-off views). It stops unless each level's
handed-off DEF and GDS has the sha256 that the sign-off reports recorded for
the file they read, and a whole run passed on it. The verdict lines of the
working build were::

    signoff tile_sorter: SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff ers_top: SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff tile_sorter_115mhz: SIGNOFF PASS tile_sorter_115mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff ers_top_115mhz: SIGNOFF PARTIAL ers_top_115mhz (not signed off): 10 passed; not run: ...

On the working build ``make handoff`` was run, both levels' GDS files were
deleted, and ``make handoff`` streamed them again and wrote the manifest
anew. The two manifests were the same file (sha256 ``1c90ae8a``). The twin,
``make handoff-manifest-bad``, changes one byte of the partition's GDS in a
copy of the hand-off and must see the manifest stop::

    handoff_manifest: build/handoff-bad/tile_sorter/tile_sorter.gds is not the build/pnr/tile_sorter/final.gds that tile_sorter signed (0d3a15f5b94d against 5bf0c5deb162)

The 115 MHz part
----------------

The 115 MHz part is the release 2.0 layout run at ``core_clk`` 8.70 ns and
``s_axi_aclk`` 17.40 ns. The partition now has a whole sign-off run at that
grade (``-D grade=_115mhz -D core_period=8.70``), because the top counts each
partition with the power of the partition's own passing run, and a run of
the timing group alone is not counted: the first top run at 8.70 ns, made on
such a partition run, reported only the top's own 13.49 mW and said::

    note: the power of tile_sorter is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The top's configuration now names the partition's run of the same grade
(``report`` of its ``tile_sorter`` macro), and the top's run at 8.70 ns
covers timing, power and IR drop (``--only timing,power,ir``)::

    SIGNOFF PASS tile_sorter_115mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
            note: each tile_sorter counts with the 11.72 mW of its own run
    SIGNOFF PARTIAL ers_top_115mhz (not signed off): 10 passed; not run: ...

The partition's figures at 8.70 ns were recorded in runs/signoff.csv with
``--record``. Both grades on the sustained workload, at the typical corner:

=============== ================== ============== ==============
Level           Figure             8.00 ns        8.70 ns
=============== ================== ============== ==============
``tile_sorter`` power              12.12 mW       11.72 mW
``tile_sorter`` clock network      3.77 mW        3.51 mW
``tile_sorter`` memories           3.09 mW        3.22 mW
``tile_sorter`` static IR drop     0.042%         0.038%
``ers_top``     power, chip        62.31 mW       60.35 mW
``ers_top``     clock network      3.67 mW        3.48 mW
``ers_top``     static IR drop     0.352%         0.326%
both            supply-pin bound   2.01% (VSS)    1.94% (VSS)
both            DC EM, worst ratio 0.295          0.275
=============== ================== ============== ==============

The workload took 39,639 ns at 8.00 ns and 40,410 ns at 8.70 ns, for a chip
energy of 2,470 nJ and 2,439 nJ. The partition's memories take more power at
the slower clock on the same workload (bucket bank 0 1.13 and 1.22 mW, each
row buffer 0.54 and 0.56 mW). The workload's activity gives bucket bank 0
the same access rate at both periods: its port A enable is high 32.9% of
125 MHz and 35.8% of 114.9 MHz cycles, 41.2 million writes a second either
way. The difference therefore lies in how the memory's power model weighs
the clock and enable edges, which was not traced further. The EM and supply-pin checks read the current maps of
the runs at 8.70 ns (``GRADE_RUNS=_115mhz``) and pass; their worst points are
those of 8.00 ns. Per level and layer the figures are in doc/integration.rst
(Supply, Power).
