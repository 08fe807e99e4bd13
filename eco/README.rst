Metal-only ECO of release 1.2
=============================

This folder holds the changes that are made on the routed base layout
without new base masks, and the base's identity.

========================================== ==========================================================
File                                       Content
========================================== ==========================================================
``base.sha256``                            checksums of both levels' routed DEFs of the spare-cell
                                           base, written by ``make base-checksums``
``clock_enables.patch``                    the RTL change, applied by ``make eco-rtl`` to a copy of
                                           ``rtl/`` in ``build/eco/rtl``
``enable_checks.sv``                       checkers bound to every bank behind a changed clock gate,
                                           run with the locked testbench
``enable_shares.sv``                       counters of each changed gate's open cycles, for
                                           ``make eco-sim`` only
``faults/merge_gate_without_valid.patch``  an enable narrowed too far, which ``make eco-checks-bad``
                                           must see fail
``clock_enables.tcl``                      the layout stage on the top's routed base
``spares.tcl``                             procedures that take, connect and check spare cells
========================================== ==========================================================

``make eco-layout`` checks the base against ``base.sha256``, runs
``clock_enables.tcl`` on ``build/pnr/ers_top/final.odb`` and writes the ECO'd
top to ``build/pnr/ers_top_eco`` (database, DEF, netlist, parasitics at the
three corners, GDS, and ``eco_paths.rpt`` with the timing of each new
enable). The stage fails on a changed base, on any cell added, removed, moved
or resized, on an antenna violation or wiring fault, and on a slow edge on a
new net. Its sign-off configuration is signoff/ers_top_eco.toml, whose
``[frozen]`` table starts from the base's routed DEF.

The stage takes about 3 minutes. A new change follows the same pattern: a
patch of its own, a layout script that uses ``spares.tcl``, and a sign-off
configuration with the locked limits and a ``[frozen]`` table. The spares
that this change used are marked used in the top's spare inventory
(``make eco-reports``), so the next change takes others.
