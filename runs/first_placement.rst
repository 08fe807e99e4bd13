Placement at window 96
======================

Both levels were placed again from the netlists with ``ROW_WINDOW`` at 96,
with scan flops swapped in after the floorplan and the chains stitched by
location after global placement (4 chains of 1,097 or 1,098 flops in the
partition, 4 of 604 at the top).

The partition's outline is 804.96 x 1780.38 um for 52.0% utilization at the
start (316,952 um2 of cells and 416,341 um2 of macros over the core), and
59.0% after placement. The top's die is 3370.56 x 2105.46 um (1.601:1), with
29.76 um channels and a 26.46 um south margin.

============ ========== ===========================================================================
Level        WNS (ns)   Worst paths
============ ========== ===========================================================================
tile_sorter  +0.808     writer ``base_slot`` to the drain's page register: 3.3 ns of logic and 3.5
                        ns of wire across the bucket channel; 512x32 read data into its register
                        (+0.96); writer ``held_slot`` to the page links (+1.25)
ers_top      +0.458     top scan chain's last flop to ``scan_out[3]``, a 2 mm wire; the framer to
                        the EVENTS counter, a 32-bit increment; ``out_ready`` into the counters
============ ========== ===========================================================================

The flow check failed on two endpoints without a launching clock, the first
stages of the link reset's synchronizers, because the reset port had only a
maximum delay. Zero input delays on the reset ports now give those paths a
clock, with the maximum delay still replacing their setup check, and the
check passes.
