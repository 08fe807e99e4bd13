Release 1.1
===========

Release 1.1 is the build of record area_recovery, made again from a clean
clone. The commit was cloned into a new folder beside the project with
``build`` linked to an empty folder, and ``make signoff`` and then
``make handoff`` were run there with ``THREADS=12`` on a machine of 15 cores.

First clean clone
-----------------

The first clone, of commit ``6f8ea2d``, rebuilt both levels to the same DEFs
as the working build, byte for byte, and both sign-off runs passed, the
``record`` check included. ``make signoff`` then stopped at the twin of the
stricter antenna deck after 56 minutes::

    test_mode: 1000.0 um of Metal3 added at 0.75 47.88
    ! /opt/eda/bin/python3 signoff/antenna_report.py report build/antenna/bad/top.lyrdb
    make[1]: *** [mk/antenna.mk:45: antenna-strict-bad] Error 1

The deck found no violation on the bad input, so the twin failed. The twin
starts its 1 mm wire at the centre of the ``test_mode`` pin (x = 0.75 um).
In this layout the route's own Metal3 wire ends at x = 0.96 um, and the pin
shape is not written as metal into the GDS, so the added wire, 0.2 um wide,
stopped 10 nm short of the route and joined no gate. In the build on which
the twin was first seen to fail, the route ended at the pin's centre. The
twin now starts the wire at the point of the net's own wire on the pin's
layer nearest the pin (signoff/antenna_report.py). Every other own check and
twin of that run passed.

@SECOND@
