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
the fault in the drain alone, and the team's simulator passed the same
reading. Running the RTL drain and Yosys's reading side by side gave the
first difference in the scatter's merged word: a hit on pixels 1 to 3 of a
word was lost. The RTL wrote the new pixel with an indexed part-select
(``new_word[4 * s2_pixel +: 4] = ...``), which Yosys rewrites as a mask and a
shift with a negative start, and Verilator cuts that start to two bits. The
merge is now a case over the pixel that builds the word by concatenation,
with the same logic; the Yosys reading then passes all ten runs in the
sign-off command's Verilator build, and the simulator's runs pass as before.
Before that, the drain's two-entry state and count arrays had been made
plain vectors, because synthesis had reported them as registers without a
reset; that change alone did not cure the failure.

The proof of the synthesized partition against the RTL also stopped without
an answer after the window was set to 96. The row table's 7-bit slot index has
codes 96 to 127 that select no entry, and the reference gives x there; with
the reference's x taken as free the checker had to show that no reachable
state selects them. Taken as a don't-care, which no reachable state can
contradict, the proof passes.
