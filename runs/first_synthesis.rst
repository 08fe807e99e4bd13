First synthesis
===============

The full RTL of both levels was synthesized at 8.70 ns on the slow corner
library, with the technology LEF in place of a wire-load model, registers
kept as written and the instantiated clock gates kept. The partition was
synthesized with ``ROW_WINDOW`` at 32, 64 and 96 to set the window.

============= ============ ============
Level         Window       Cells
============= ============ ============
tile_sorter   32           12,959
tile_sorter   64           14,647
tile_sorter   96           16,572
ers_top       (own logic)  11,838
============= ============ ============

The counts include the SRAM macros. At 96 the partition comes nearest the
estimate of 17,000 cells, so the window was set to 96. The total is then
4 x 16,572 + 11,838 = 78,126 cells against the estimate of 81,000.

Both levels met 8.70 ns in synthesis with little margin (0.02 ns in the
partition, 0.01 ns at the top), because synthesis sizes logic only until the
clock is met. The worst paths were the 256-bit occupancy search with its bit
clear, the closed-row queue's clock-gate enable, and at the top the EVENTS
counter's 32-bit add. The first placement of the partition at window 64 gave
+0.865 ns, with the 512x32 macro's read access (6.92 ns with derate) as the
worst path, and the top +0.578 ns.
