Metal-only changes
==================

This folder holds what a change on the routed base layout needs, so that it
can be made without new base masks: the base's identity, the procedures that
use its spare cells, and the change of release 2.3, the event flags, which is
the only change on the current base.

The base is release 2.2. ``base.sha256`` holds the checksums of both levels'
routed DEFs and GDS files, written by ``make base-checksums``, and
``base_hd.sha256`` those of the derivative (release 3.0). ``make eco-guard``
compares the built base with them and stops on any difference. ``make
eco-guard-bad`` must see the guard stop twice, once on a top whose first
spare cell is moved by a site and once on a partition GDS with one byte
changed. Both run in ``make signoff``, which therefore also shows that the
base rebuilds byte for byte, GDS included. ``base_pins.txt`` holds release
2.1's pins, against which ``make pin-check`` compares every layout.

============================== =================================================
File                           Content
============================== =================================================
``spares.tcl``                 procedures that take, connect and check spare
                               cells
``gates.tcl``                  logic from spares: each function with the spare
                               cells that can make it, the search for a free
                               one, and the evaluation of the design's own
                               nets, by which the change finds signals to share
``event_flags.patch``          the RTL change of release 2.3 (``EVENT_FLAGS``)
``event_flags.tcl``            the layout stage of the change
``clock_leaves.tcl``           each ungated clock leaf with its registers'
                               arrival at one corner
``arrival_changes.py``         arrival change at each existing register of the
                               leaves that the change joined
``hop_timing.tcl``             setup and hold of each new hop in one mode at one
                               corner
``event_flags_tb.patch``       the test ``event_flags``, on a copy of
                               ``tb/ers_tb.sv``
``event_flags_check.sv``       the check bound beside the patched RTL
``event_flags_xcheck.patch``   the four-state check's read of ``EVENT_FLAGS``,
                               on a copy of ``tb/xcheck_tb.sv``
``mutants/``                   changes of the new logic that the test must catch
============================== =================================================

The change of release 2.3
-------------------------

``make eco-rtl`` writes the patched copy of ``rtl/`` to ``build/eco/rtl``,
and ``make eco-synth`` synthesizes it with the base's script into the
equivalence reference, ``build/eco/synth/ers_top/ers_top.v``. ``make
eco-layout`` checks the base against ``base.sha256``, writes the base's
ungated clock leaves at the fast corner (``leaves_fast.txt``), runs
``event_flags.tcl`` on ``build/pnr/ers_top/final.odb`` and writes the changed
top to ``build/pnr/ers_top_eco``, with its GDS. The stage stops if a cell was
added, removed, moved or resized, or if a wiring fault or antenna violation
is left. Its record ``eco_spares.txt`` lists each spare taken, with its
function, net and place, the clock leaf of each new register, and the
existing nets that kept their wires or were routed anew.
``eco_hop_pins.txt`` names the capture pin of every new hop.

The changed top's sign-off configuration is ``signoff/ers_top_eco.toml``
(``make signoff-ers_top_eco``, and ``make signoff-eco-115mhz`` for its timing,
power and IR drop at 8.70 ns). ``make eco-equiv`` proves the changed netlist
equal to the patched RTL and, register by register, to the reference netlist,
with ``make eco-equiv-bad`` as its twin. ``make eco-arrivals`` gives the
arrival change at each existing register of the leaves that the change
joined, and ``make eco-hops`` the setup and hold of every new hop in each
mode at both corners on the sign-off run's parasitics, each with its twin.

Testbench of the event flags
----------------------------

``EVENT_FLAGS`` of release 2.3 is tested by ``+test=event_flags``, which
``event_flags_tb.patch`` adds to a copy of ``tb/ers_tb.sv`` in
``build/eco/tb``, and by the bound check ``event_flags_check.sv``, which make
copies into the patched RTL's ``checks`` folder with its bind to
``axil_regs``. The testbench drives and observes ports only, so the same test
runs on RTL and on netlists. It sees each tile's events through the
``TILEt_STALLS``, ``TILEt_LATE`` and ``TILEt_OVERFLOWS`` counters and each
clear at the write channel.

The bound check computes the flags from the rule in the interface manual,
using only what reaches ``axil_regs`` at its inputs: the write handshake,
address, strobes and data, the tiles' counter steps and the core reset. It
compares the result with the flags at every core cycle and with the read data
of every read of 0x028. It also counts, for each accepted clear at edge E,
the events counted at E, E+1 and E+2. A run that clears the flags must have
an event cleared at E, an event kept at E+1, one kept at E+2 and two clears
back to back, or its final block fails. The locked tests never write 0x028
and are not counted. Netlists do not contain ``axil_regs``, so the bind does
not apply there.

================================================ ============ ==========
Checked                                          Netlist run  RTL run
================================================ ============ ==========
reset value and bits 31:3 read as 0              testbench    both
OKAY at 0x028 and 0x02B, SLVERR at 0x024, 0x02C  testbench    testbench
each flag set by each tile's own events          testbench    both
each flag cleared alone, ``s_axi_wstrb[0]`` low  testbench    both
read and write of 0x028 accepted together        testbench    both
both resets, idle and during a transfer          testbench    both
events counted before a clear, or after it       testbench    both
events near a clear: cleared ones taken first    testbench    testbench
event at E cleared, at E+1 or E+2 kept           not checked  bound check
the same after a pair of clears                  not checked  bound check
flags at every core cycle                        not checked  bound check
================================================ ============ ==========

The testbench cannot see in which core cycle an event falls. Each sweep
trial clears LATE while a read of the tile's ``TILEt_LATE`` is accepted at
the same edge E, followed by a second read at E+4. A record counted by the
first read must be cleared, and one that the second read misses must be kept.
Between the two, only a record counted at E itself is cleared, so the
testbench requires that every cleared record was taken at the link before
every kept one, and that both occur. Sweeps of single clears and of pairs of
clears four core cycles apart are run.

=========================== ====================================================
Target                      Result
=========================== ====================================================
``make eco-sim``            the new test at 8.00 and 8.70 ns on the patched RTL,
                            and every locked run with the locked testbench and
                            with the patched copy, whose output must match
``make eco-sim-verilator``  the new test in Verilator
``make eco-sim-netlist``    the new test on ``ECO_TOP_NETLIST`` (by default the
                            changed layout's ``final.v``) and the partition's
                            netlist
``make eco-mutants``        each patch in ``mutants/`` must fail the new test,
                            by the testbench or by the bound check
``make eco-mutants-bad``    must see a patch that changes nothing survive
``make eco-check-bad``      the new test without its sweeps must fail the bound
                            check's count of placements
``make eco-xcheck``         the flags are known after reset (four-state run);
                            ``make eco-xcheck-bad`` must see it fail
=========================== ====================================================

The mutants ``clear_both_cycles`` and ``marker_second_cycle`` move the edge
at which the clear stops acting, which only the bound check sees, so a
netlist run does not catch them.

Checks of the changed top
-------------------------

``make eco-checks`` repeats on ``build/pnr/ers_top_eco`` every check of the
project's own that ``make signoff`` runs on the base, each with its twin, with
release 2.2's partition. The flat, supply and current checks read the changed
top's sign-off runs ``ers_top_eco`` and ``ers_top_eco_115mhz`` in
``build/signoff`` (``ECO_SIGNOFF_DIR`` names another folder of runs). The
results stand in ``build/eco-checks``, with one verdict per step in
``verdicts.txt``, and the target fails at the end if any step failed. The
steps that the change adds to the base's checks are these:

========================= ====================================================
Step                      Check
========================= ====================================================
``eco-scan-check``        shift through all 20 chains, flushed for the longest
                          chain of the changed netlist; the measured lengths
                          must equal the chains that ``flow/scan_chains.py``
                          traces in that netlist, listed beside release 2.2's
``eco-gds-layers``        layers whose shapes differ from release 2.2's GDS;
                          fails on any layer that the layer map gives no metal
                          or via (``flow/gds_layers.py``)
``eco-driver-distance``   every output port keeps release 2.2's driver, cell
                          and distance
``eco-spare-inventory``   each used spare with its output net, loads and
                          inputs; fails on a used spare without a load and on a
                          change that uses no spare
``eco-abstract``          the abstract written from the changed database is
                          release 2.2's, which the hand-off carries
========================= ====================================================

The four-state check of the changed netlist is ``make eco-xcheck`` above.
