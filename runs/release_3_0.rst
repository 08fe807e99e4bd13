Release 3.0
===========

Release 3.0 is the high-dose derivative closed at its frozen outline
(record hd_closure), beside the base of release 2.1. Commit ``28b17bb`` was
cloned into a new folder with ``build`` linked to an empty folder. In it,
``make signoff`` (the base, ``THREADS=4``) and ``make signoff-hd`` (the
derivative, ``THREADS=6``) ran side by side on a machine of 15 cores, then
``make PART=_hd handoff`` with both derivative GDS files deleted first, and
``make handoff``. The layout stages ran at their fixed count of 8 threads.
CI ran at the same time on a second clean clone (section CI).

=================================== =========== ==============================================
Step                                Wall time   Verdict
=================================== =========== ==============================================
``make signoff`` (base)             82.2 min    both levels from the RTL to GDS, the sign-off
                                                runs at 8.00 ns and at 8.70 ns, every own check
                                                with its twin, and the guard pass
``make signoff-hd`` (derivative)    64.2 min    35 passed, 0 failed: both sign-off runs, every
                                                own check with its twin, the guard and the
                                                hand-off
``make PART=_hd handoff``, GDS      10 s        both GDS files streamed again; the same
streamed again                                  manifest, byte for byte
``make handoff`` (base)             8 s         views, DEFs, spare inventories, cell map and
                                                manifest in build/handoff
=================================== =========== ==============================================

The derivative's sign-off runs ended::

    SIGNOFF PASS tile_sorter_hd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ers_top_hd: 32 passed; not applicable: frozen, rebuilt

Both include ``goals`` (die areas of 1,723,263 and 8,389,386 um² against
1,730,000 and 8,420,000 um², and the bench's throughput), ``faults`` (2 of
2 caught at each level) and ``record`` against runs/signoff.csv. Their
figures equal the working build's: setup +0.692 and +0.687 ns, hold +0.101
and +0.112 ns, power 11.84 mW and 60.75 mW, the same placed cells and die
areas. The partition's mutants came out at 93.3% (28 of 30; ``s2_word``
caught), where the working build's run gave 90%. The release bars
(``--release``) were run on the working build, on the same DEFs and GDS
files:

::

    SIGNOFF PASS tile_sorter_hd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ers_top_hd: 32 passed; not applicable: frozen, rebuilt

The guard read::

    eco: the base layouts in build/pnr match eco/base_hd.sha256

=================== ====== ==================================================================
Level               File   sha256
=================== ====== ==================================================================
``tile_sorter_hd``  DEF    ``7888fd7b8eba7d27c55a1b2344d1cd1d92741fc9ffcb10663e0e9409be670ace``
``tile_sorter_hd``  GDS    ``eea808f7be6290144b674ae6bfeed6293a1deebfc84941139fb78f74275279c7``
``ers_top_hd``      DEF    ``39712e94098e361080dd5b6a33df5af26b9afd25aa69d1bd10ea845b52028883``
``ers_top_hd``      GDS    ``16d226f2b7d82b77462f58ad9c27430f4eef2e57c83740add58d9530448d85dc``
=================== ====== ==================================================================

The derivative's own checks in that run gave the figures of record
hd_closure: flat timing setup +0.525 ns and hold +0.089 ns, insertion
3.748 ns and skew 0.362 ns, supply-pin bound ``VDD`` 1.71% and ``VSS``
2.01%, 20 scan chains flushed, no unknown control output, 13 runs at
8.70 ns with 10,357 words and 8 latency lines identical to the sky130
reference, no antenna violation in the strict deck, every output port's
driver within 50 um of its pin. Every twin failed as it must.

Both derivative manifests had sha256 ``742cde86`` and began::

    commit 28b17bb34e5f25ae331b3ed3e80dcd33cd7a1d8c
    part hd
    grade 115mhz designs/ers_top_hd.json: core_clk 8.70 ns s_axi_aclk 17.40 ns link0_clk 10.00 ns ...
    signoff tile_sorter_hd: SIGNOFF PASS tile_sorter_hd: 31 passed; not applicable: frozen, rebuilt, levels
    signoff ers_top_hd: SIGNOFF PASS ers_top_hd: 32 passed; not applicable: frozen, rebuilt

Its 29 file lines (GDS, DEF, LEF, Liberty, netlist, SPEF and SDC of each
level, the spare-cell inventories and the memory and clock-cell map) equal
those of the working build's manifest.

The base
--------

The base's runs in the same clone ended::

    SIGNOFF PASS tile_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ers_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tile_sorter_115mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL ers_top_115mhz (not signed off): 10 passed; not run: ...

and its guard read ``eco: the base layouts in build/pnr match
eco/base.sha256``, so the base's DEFs and GDS files are release 2.1's byte
for byte. Its figures are release 2.1's, with the twelfth testbench run
(``discard_tag``) added: lines and branches covered 100% at both levels
(99.1%, 99.0% and 99.6%, 99.6% before), mutants as before (90% and 100%
partition, 96.7% and 85% top), and the reference comparison on 12 runs,
7,425 words at 8.00 ns and 7,431 words at 8.70 ns, with 8 latency lines
each, identical. The base's hand-off manifest has the same file lines as
release 2.1's but for the memory and clock-cell map, which gained the
derivative's bank in the first pass of the derivative.

CI
--

``.ci/run`` on a second clean clone of ``28b17bb``, with an empty home
folder, passed 21 steps in 20 min 3 s, while both sign-off runs above
shared the machine. The derivative's driver-distance step, which lays the
partition out to its views and places the top, took 55 s; the bench groups
of the derivative took 401 s (partition) and 954 s (top, the longest).

Not checked
-----------

- The release bars were run on the working build, not in the clean clone;
  the layouts are the same bytes (eco/base_hd.sha256).
- The sign-off's extra DRC rules and density are left out at a release, as
  for the base, and the GDS holds no metal fill.
