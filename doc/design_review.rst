==========================
Capraia-LDPC design review
==========================

Before design work began, the plan was reviewed against the requirements by
working concrete cases through it: ordinary traffic, limits, errors and mode
changes, and the area, pin and timing budgets. R1 to R10 are the faults found
then. R11 to R13 came from a second review of the plan, and the design settles
them as their rows say. Every fix is part of the Capraia-LDPC specification.

The last column names the testbench run (+test=NAME) or other check that shows
each case. Whether it passes is recorded with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A frame ends with nothing behind it. With one pipeline enable the load
       holds on the missing ingress beat, so egress of the finished frame never
       starts and the last frame on a channel is never sent.
     - critical
     - Ingress and egress have separate enables. Egress holds only on
       egr_ready, and the load only on a missing beat or an unread row.
     - +test=single, +test=idle
   * - R2
     - Clock gates are closed during reset, so the synchronous reset never
       reaches the gated flops. A stale valid bit in an ingress buffer becomes
       a phantom beat 0.
     - critical
     - Every gate enable includes its domain's reset from the stage that feeds
       its flops, so the gate opens at the edge where those flops first see
       the reset.
     - +test=reset_core, +test=reset_axi, +test=reset_both from a random start
       state, and the four-state reset simulation
   * - R3
     - A frame fails at the iteration limit (or with limit 0) and leaves a
       nonzero syndrome, which the next frame's load XORs onto. The next frame
       then decodes toward the old syndrome.
     - critical
     - Load group 0 writes the whole bank with its update instead of XORing
       into it.
     - +test=failing (failing and clean frames interleaved, also with limit 0)
   * - R4
     - A registered syndrome update makes the bank final two cycles after the
       last group, so each frame takes 290 to 300 cycles, and it needs a second
       correction term of about 4,400 cells.
     - major
     - The update is written in the decision cycle. The sequencer never waits,
       every stage has a valid bit, the zero test selects at the bank input,
       and speculative groups of an ended frame are squashed.
     - +test=workload (frame_cycles 288), the engine's cycle tables
   * - R5
     - The engine sees the buffers only through registered state a cycle
       ahead. With two-entry buffers of that kind the load moves two beats in
       three cycles and egress three in four, so a frame takes 309 to 359
       cycles.
     - major
     - Each buffer is sized to its flow-control loop. Its ready counts the pop
       of the same edge, so the loop is one cycle long and two entries move
       one beat a cycle.
     - +test=workload (beats per cycle on both streams, frame_cycles)
   * - R6
     - The rows of each bank add up to the all-ones row, so the parity part
       has rank at most 1,021 and a generator that demands full rank never
       finishes.
     - major
     - Rank 1,021 is required. Three named parity bits are always zero and the
       rest are solved by elimination.
     - The code generator's rule check, and the model's check that every test
       frame it encodes has a zero syndrome
   * - R7
     - The budgets left out the weight adder, about 800 port buffers an engine,
       clock tree, repair, the configuration register and the buffers. The
       engine grows to 7,900 to 8,500 um2, and a 64 um engine in a 600 um die
       leaves no margin in x.
     - major
     - Budget lines added, holds and loads made by clock gates, engine planned
       at 66 x 116 um in a die of about 620 x 320 um, cell counts corrected
       after the first synthesis.
     - The first synthesis and placement runs
   * - R8
     - A code drawn for four columns a group puts two columns of one group in
       one block row when the group size is 6, which breaks the bypass select
       and the row merge.
     - minor
     - The generator keeps aligned groups of 3, 4 and 6 row-disjoint at once
       with a 12-column row pattern.
     - The code generator's rule check for all three group sizes
   * - R9
     - The threshold table takes several AXI writes, so an engine can sample
       half an old and half a new table. A configuration copy reset by rst_n
       gives defaults to a frame sent right after a core reset.
     - minor
     - A COMMIT register applies the staged set at once. The core copy is
       continuous and not reset by rst_n.
     - +test=commit (table rewritten during traffic), +test=reset_core
       (a frame in the first cycle after reset), +test=axi
   * - R10
     - One scan_in and one scan_out can't carry separate chains for clk and
       axi_clk, so the register file is left out or a chain mixes clocks.
     - minor
     - 17 chains, one through each engine and its buffers, and one through the
       register file on axi_clk.
     - The scan shift simulation through every chain
   * - R11
     - One frame is sent to an idle engine with nothing after it. Once beat 71
       leaves the ingress buffer, every term of the branch gate is false, so
       the SRAMs and the egress buffer lose their clock while the engine still
       decodes. Reads return stale words, write-backs are lost and the frame
       is lost or hangs.
     - critical
     - The branch gate also takes the engine's sts_busy, which is high from
       the first accepted beat until the last egress beat has left the engine.
     - +test=single (one frame to an idle engine), +test=idle
   * - R12
     - The next frame's load group 0 writes row 0 in the same cycle as egress
       makes its first read of row 0. Holding the load costs a cycle a frame
       (289 against 288), and not holding it leaves the result to the SRAM's
       read-during-write behaviour, which the simulation model hides.
     - critical
     - Every SRAM write is delayed one stage, so the load writes row 0 one
       cycle after egress reads it. A load group enters only when egress is
       certain to read its row first.
     - +test=workload (frame_cycles 288), +test=random (egress stalls), and the
       SRAM model's row-collision assertion in every run
   * - R13
     - rst_n alone is asserted after 30 beats of a frame. A sender that keeps
       offering beat 30 has it taken as beat 0, and every later frame is built
       from parts of two frames.
     - major
     - rst_n aborts partial frames on both streams. The sender must drop its
       pending beat and restart at beat 0 after the reset.
     - +test=reset_core, +test=reset_both (reset in mid-frame, sender restarts)
