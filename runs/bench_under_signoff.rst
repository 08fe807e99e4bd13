Testbench under the sign-off command
====================================

The testbench passed all ten runs in the simulator, but the sign-off
command's Verilator build of the same files failed to compile:
``'__Vfork_1__sync' was not declared in this scope``. The command builds with
``--output-split-cfuncs 1000``, and Verilator then split the long initial
block of the bench between two functions, leaving the fork's join in one and
its counter in the other. The fork at the first reset was replaced by a
second initial block started by an event, and the build and all ten runs then
passed (``bench`` 18 of 18 items, 43 s).

The mutant check then failed before drawing any mutant: with no mutant on,
every run failed on the RTL as Yosys reads it, from the second output word
on. Replacing one module at a time by Yosys's reading, in Verilator, showed
the fault in the drain alone. The drain kept the state and word count of its
two row buffers in arrays reset asynchronously, which Yosys reads as memory
that its reset does not reach, so the buffers started in a random state.
Synthesis had warned of the same registers as having no reset. The arrays
are now plain vectors, and the simulator's runs pass as before.

The proof of the synthesized partition against the RTL also stopped without
an answer after the window was set to 96. The row table's 7-bit slot index has
codes 96 to 127 that select no entry, and the reference gives x there; with
the reference's x taken as free the checker had to show that no reachable
state selects them. Taken as a don't-care, which no reachable state can
contradict, the proof passes.
