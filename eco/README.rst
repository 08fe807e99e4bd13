Metal-only changes
==================

This folder holds what a change on the routed base layout needs, so that it
can be made without new base masks: the base's identity and the procedures
that use its spare cells. The base of release 2.0 carries no such change.

===================== ==========================================================
File                  Content
===================== ==========================================================
``base.sha256``       checksums of both levels' routed DEFs and GDS files of
                      the release 2.0 base, written by ``make base-checksums``
``spares.tcl``        procedures that take, connect and check spare cells
===================== ==========================================================

``make eco-guard`` compares the built base with ``base.sha256`` and stops on
any difference. ``make eco-guard-bad`` must see the guard stop twice, once on
a top whose first spare cell is moved by a site and once on a partition GDS
with one byte changed. Both run in ``make signoff``, which therefore also
shows that the base rebuilds byte for byte, GDS included.

A change is made as in release 1.2 (commit ``b336d1c``, whose ECO narrowed
five clock enables): its RTL change as a patch in this folder that make
applies to a copy of ``rtl/``, a layout script that takes spares with
``spares.tcl`` and is named by ``ECO_SCRIPT``, and a sign-off configuration
``signoff/ers_top_eco.toml`` with the locked limits and a ``[frozen]`` table
that starts from the base's routed DEF. ``make eco-layout ECO_SCRIPT=...``
checks the base against ``base.sha256``, runs the script on
``build/pnr/ers_top/final.odb`` and writes the changed top to
``build/pnr/ers_top_eco``; without a script it stops and says so. The spare
inventory of each level (``make spare-inventory``) lists the spares that are
still free.
