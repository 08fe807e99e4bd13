Metal-only changes
==================

This folder keeps release 2.3's metal-only change, the event flags, with the
procedures that made it from the spare cells of release 2.2's routed top and
the checks that judged it. Since release 2.4 the flags are part of the RTL
(``rtl/axil_regs.v``, behind ``HAS_EVENT_FLAGS`` of each part's page-store
package) and both parts are laid out anew, so nothing here is in the build
or in CI. The change runs at commit ``91db957``, where its make includes
stood in mk/ and tools/ and its sign-off configuration in signoff/. Each make
include here names its place at that commit in its first line.

=============================== ============================================ ==============================
File                            Content                                      Place at ``91db957``
=============================== ============================================ ==============================
``spares.tcl``                  procedures that take, connect and check      same
                                spare cells
``gates.tcl``                   logic from spares: each function with the    same
                                spare cells that can make it, the search
                                for a free one, and the evaluation of the
                                design's own nets
``event_flags.patch``           the RTL change of release 2.3 on a copy of   same
                                ``rtl/``
``event_flags.tcl``             the layout stage of the change               same
``clock_leaves.tcl``            each ungated clock leaf with its registers'  same
                                arrival at one corner
``arrival_changes.py``          arrival change at each existing register     same
                                of the leaves that the change joined
``hop_timing.tcl``              setup and hold of each new hop in one mode   same
                                at one corner
``mutants/``                    changes of the new logic that the test must  same
                                catch
``base.sha256``,                checksums of release 2.2's and release       same
``base_hd.sha256``              3.0's routed DEFs and GDS files
``eco.mk``                      base guard, layout stage, views, arrivals    ``mk/eco.mk``
                                and hops
``eco_rtl.mk``                  the patched copy of the RTL                  ``mk/eco_rtl.mk``
``eco_bench.mk``                the change's testbench runs and mutants      ``mk/eco_bench.mk``
``eco_checks.mk``               the project's own checks repeated on the     ``mk/eco_checks.mk``
                                changed top, and its comparisons with
                                release 2.2
``eco_signoff.mk``              the changed top's sign-off runs and          ``mk/signoff.mk``,
                                pictures                                     ``mk/pnr.mk``
``ers_top_eco.toml``            the changed top's sign-off configuration     ``signoff/``
``ers_top_eco.json``,           its design descriptions at both grades       ``designs/``
``ers_top_eco_115mhz.json``
=============================== ============================================ ==============================

The simulator, equivalence and synthesis recipes of the change, its
equivalence jobs and the router's metal-only options lie in tools/eco, and
stood in tools/ at that commit. The scripts flow/scan_chains.py,
flow/gds_layers.py and flow/def_nets.py serve only the change's checks and
pictures.

What moved into the base
------------------------

The event flags' test and the four-state check's read of ``EVENT_FLAGS`` are
patches of the base's testbench copies in tests/bench (Verification, Event
flags), and the flags' bound check is rtl/checks/event_flags_check.sv.
Release 2.1's pins, against which ``make pin-check`` holds both base levels,
are in signoff/release_2_1_pins.txt.

The change of release 2.3
-------------------------

At commit ``91db957``, ``make eco-layout`` checks release 2.2's routed levels
against ``base.sha256``, writes the base's ungated clock leaves at the fast
corner, runs ``event_flags.tcl`` on ``build/pnr/ers_top/final.odb`` and
writes the changed top to ``build/pnr/ers_top_eco``, with its GDS. The stage
stops if a cell was added, removed, moved or resized, or if a wiring fault or
antenna violation is left. Its record ``eco_spares.txt`` lists each spare
taken, with its function, net and place, the clock leaf of each new register,
and the existing nets that kept their wires or were routed anew.

``make signoff-ers_top_eco`` and ``make signoff-eco-115mhz`` run the changed
top's sign-off at both grades, with the [frozen] table against release 2.2's
routed DEF and the goals of no cell added, removed, resized or moved. ``make
eco-checks`` repeats on the changed top every own check of that commit's
``make signoff``, each with its twin, and adds the change's equivalence,
testbench, netlist, mutant, arrival and hop checks, the GDS layers that differ
from release 2.2's, and the abstract, drivers and spares against release
2.2's. The results are recorded in runs/event_flags_eco.rst and
runs/release_2_3.rst.
