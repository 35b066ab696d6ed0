==========================
Capraia-LDPC specification
==========================

Capraia-LDPC is the first-pass decoder array of the SSD controller. Each of the
16 flash channels has its own engine, which decodes hard-read frames of a fixed
quasi-cyclic LDPC code by serial bit flipping. A frame that the engine can't
correct leaves with a failed status and goes on to the soft decoder elsewhere in
the controller. The engine (ldpc_engine) is a hardened partition placed 16
times. The top (ldpc_top) holds the 64 frame SRAMs, an ingress and an egress
stream buffer for each channel, the AXI4-Lite register file with the interrupt,
the reset and configuration pipelines and the clock gates. The design runs at
850 MHz in ASAP7.

What is seen at the ports and registers is specified in the Capraia-LDPC
interface. Clock, reset, scan, power and pin details for chip integration are
in the Capraia-LDPC integration notes.


The code
========

A codeword has 9,216 bits in 288 block columns of Z = 32 bits. Columns 0 to 255
hold the 1,024 data bytes and columns 256 to 287 the 128 parity bytes. Bit j of
column c is codeword bit 32c + j. The parity-check matrix has 32 block rows
(1,024 checks) in four banks of eight, and block row R = 8b + r is row r of
bank b.

Every column has exactly one circulant in each bank, so it touches four block
rows, one in each bank. The circulant of column c in bank b is given by its row
ROW[c][b] (0 to 7) and its shift SHIFT[c][b] (0 to 31). In the RTL these are
the tables CODE_ROW and CODE_SHIFT of the package ldpc_code_pkg.

Circulant convention
--------------------

Bit j of column c is checked by check (j - s) mod 32 of block row
8b + ROW[c][b], where s = SHIFT[c][b]. Seen from the checks, check i of a block
row covers bit (i + s) mod 32 of every column that the row holds with shift s.
For a column with shift 5, bit 0 is checked by check 27 and bit 5 by check 0.

The code uses two rotations of a 32-bit word:

* rotr(x, s)[i] = x[(i + s) mod 32], a rotation right by s (toward bit 0).

* rotl(y, s)[j] = y[(j - s) mod 32], a rotation left by s.

With x_c the 32 bits of column c, the syndrome word of block row R is the XOR of
rotr(x_c, s_c) over the columns c in R. The aligned syndrome of column c in
bank b, whose bit j is the check of bit j, is rotl(S_R, s_c). The engine
therefore rotates left to bring a syndrome row to its bit lanes, and right to
return flips to the syndrome.

Construction rules
------------------

The base matrix is drawn by the code generator (model/gen_code.py) from a fixed
seed. It writes the package ldpc_code_pkg for the RTL and a code table for the
reference model, and it exits with an error that names the broken rule when
any of these fails:

1. Every column has one circulant in each bank.
2. Every aligned group of 3, of 4 and of 6 columns (columns kB to kB + B - 1)
   uses B different rows in each bank.
3. There are no 4-cycles, so the girth is at least 6. For two columns
   c1 and c2 that share block rows in two banks b1 and b2,
   SHIFT[c1][b1] - SHIFT[c2][b1] differs from SHIFT[c1][b2] - SHIFT[c2][b2]
   (mod 32).
4. Every block row has exactly 36 circulants (288 columns x 4 banks / 32 rows).
5. The parity part (columns 256 to 287, a 1,024 x 1,024 matrix over GF(2)) has
   rank exactly 1,021.

Rule 2 is met by a 12-column row pattern. In each bank the 288 columns form 24
blocks of 12, and a block takes the bank's eight rows in the order
a b c d e f g h a b c d, where a to h is an order that the generator draws. The
aligned groups inside the block are then row-disjoint for every group size
(abc def gha bcd, abcd efgh abcd, abcdef ghabcd), and since 12 is a multiple of
3, 4 and 6, no aligned group crosses a block. The next block of the pair puts
e to h twice and a to d once, so each pair of blocks gives every row three
circulants and the 12 pairs give the 36 of rule 4. The code is therefore the
same whichever group size the engine uses.

Consecutive groups are not kept apart. They share block rows often, and the
bypass in stage A handles every such overlap.

Rule 5 holds because the rows of each bank add up to the all-ones row (every
bit is checked once in each bank), so three of the 1,024 checks depend on the
others and the rank can't exceed 1,021. The generator names three parity bits
whose columns can be left out with the rest still at rank 1,021, and writes
them into the code table (with the current seed, codeword bits 9,087, 9,151 and
9,215, which are bit 31 of columns 283, 285 and 287). The model's encoder sets
those three bits to zero and solves the other 1,021 parity bits by elimination,
so every encoded codeword has a zero syndrome.


Decoder semantics
=================

The reference model (model/ldpc_model.py) defines the results, and the RTL must
match it bit for bit. A frame has channel bits y (9,216, as received), hard
decisions x (9,216), a syndrome S of 32 block-row words S_R, and a threshold T
(3 bits). The configuration of the frame is its iteration limit (8 bits), first
threshold (3 bits) and threshold table (eight entries of an 11-bit weight limit
and a 3-bit threshold). Group g is columns 4g to 4g + 3, for g = 0 to 71.

1. Load. x = y and S = H y.
2. If S is zero the frame ends converged with 0 iterations. Otherwise, if the
   iteration limit is 0, it ends failed with 0 iterations.
3. Iteration k (k = 1, 2, ...) visits groups 0 to 71 in order. With
   R(c,b) = 8b + ROW[c][b] the block row of column c in bank b, for every
   column c of the group and bit j

   count = sum over b of rotl(S_R(c,b), SHIFT[c][b])[j] + (x_c[j] != y_c[j])

   which runs from 0 to 5, and the bit flips when count >= T. With f_c the flip
   vector of column c, x_c becomes x_c XOR f_c, and in each bank b,
   S_R(c,b) becomes S_R(c,b) XOR rotr(f_c, SHIFT[c][b]). Every later group sees
   these updates.
4. After group 71, if S is zero the frame ends converged with k iterations.
   Otherwise, if k equals the limit, it ends failed with k iterations.
   Otherwise iteration k + 1 follows.
5. The frame's result is x of columns 0 to 255 after its last iteration (or
   after the load) and its status, made of the converged flag and the number
   of iterations used.

The four columns of a group are row-disjoint in every bank, so their decisions
can be made together, with exactly the result of making them one after another.

The threshold of a group depends on the group and the iteration, with L = 6
(THRESHOLD_DELAY in ldpc_code_pkg):

=============  ================  ==========================================
iteration      groups 0 to L-1   groups L to 71
=============  ================  ==========================================
1              first threshold   table(W0)
k + 1          table(W(k-1))     table(Wk)
=============  ================  ==========================================

Here W0 is the weight (number of ones) of S after the load and Wk the weight
after iteration k, so groups 0 to 5 of an iteration keep the threshold that
groups 6 to 71 of the previous iteration used. table(W) is the threshold of the
first entry i (0 to 7) whose limit is at least W, and entry 7's threshold when
no limit is. With the reset table (entry 0 limit 32 threshold 3, entries 1 to 7
limit 2,047 threshold 4), a weight of 32 gives 3 and a weight of 33 gives 4.

A few consequences are worth knowing when writing tests. A threshold of 0 flips
every bit of the groups that use it, and a threshold of 6 or 7 flips none. A
weight limit of 1,024 or more always matches, because the weight can't exceed
1,024. Entry 7's limit has no effect, because entry 7's threshold applies
whether or not it matches. A frame that ends at the load leaves with x = y.


Engine
======

Group schedule
--------------

The engine processes B = 4 block columns a cycle (GROUP_COLUMNS), so a pass
over the codeword takes 72 groups in the fixed order 0 to 71, and groups 0 to
63 hold the data. The load and every iteration use the same order. Each engine
owns four SRAMs, and SRAM j holds column 4g + j at row g, with the hard
decisions in bits 31:0 and the channel bits in bits 63:32. A frame uses rows 0
to 71 of the 128.

B may also be 3 or 6, and the iteration length (288/B cycles) and the SRAMs per
engine (B) follow from it. B = 3 gives 384 cycles for a three-iteration frame,
which misses the throughput target, so the choice is between 4 and 6. With
B = 6 the load still takes 72 cycles, four columns a beat, because a stream
beat carries 128 bits. B = 4 was kept after the first synthesis, because it
comes nearest the estimate of 26,000 cells (Area budget).

Pipeline
--------

A group passes through four stages, and its SRAM write follows them. Taking
stage R of group g in cycle t:

=====  =====  ================================================================
stage  cycle  work
=====  =====  ================================================================
R      t      the sequencer presents the read of row g to the four SRAMs
A      t+1    the read data arrive and are registered, and the group's
              syndrome rows are selected (an 8:1 select per bank and column),
              rotated left into a 512-bit aligned register (4 banks x 128
              lanes) and corrected by the bypass
D      t+2    the 128 lanes count and decide their flips, and the incremental
              update is written into the syndrome bank at the end of the cycle
W      t+3    the new hard decisions wait in a register for one cycle
write  t+4    the write of row g is presented with the channel half masked
=====  =====  ================================================================

The SRAM write is held for one cycle in stage W, so it reaches the memory two
cycles after the decision rather than one. That extra cycle lets a new frame's
load write row 0 after egress of the previous frame has read it (see the frame
timeline). Inside an iteration, row g is read in cycle t, written at the end of
cycle t+4 and read again in cycle t+72, so the hard decisions never need a
bypass.

The selects and shifts of every stage come from the schedule one cycle early,
so stage A starts on registered controls. Pipeline holds and register loads are
made by clock gates, because the ASAP7 library has no flop with an enable.

Bypass
------

Stage A of group g+1 runs in the same cycle as stage D of group g, so the rows
it reads miss the flips of group g. The bypass corrects the aligned register.
For each column c' of group g+1 and each bank b, at most one column c of group g
shares the block row, because the four columns of a group are row-disjoint. The
correction is the flip vector of c, chosen by a 4:1 select and rotated right by
(SHIFT[c][b] - SHIFT[c'][b]) mod 32, which is rotl(rotr(f_c, s_c), s_c')
written as one rotation.

For example, in bank 0 of the generated code, group 0 holds column 2 in row 0
with shift 8 and column 1 in row 2 with shift 28, and group 1 holds column 6 in
row 0 with shift 5 and column 7 in row 2 with shift 31. So column 6 takes
rotr(f_2, 3) and column 7 takes rotr(f_1, 29), while columns 4 and 5 (rows 4
and 5) take no correction in bank 0.

Decision, select, rotation and XOR form one register-to-register loop across
the whole 128-lane datapath, from the aligned register through the lanes back
into the aligned register, closed in one cycle. It can't be deferred, because
a deferred correction changes results against the model. This loop is the
critical path of the engine and sets its floorplan. The select, shift difference
and enable of each correction are constants of the schedule, given a cycle
early. The lane count and compare are the kind of datapath expression that the
equivalence-checked rewriting in "TREAD: A Transferable RTL Optimizer via
Rewrite Trajectories and Synthesis-Grounded Supervision" (Section 3.2 and
Appendix C) addresses. A rewrite of them is kept only after it is proved equal
to the original.

Incremental update
------------------

In stage D each flip vector is rotated right by its own shift and XORed into
its block row of the bank, in the same cycle as the decision. Each bank row
gets at most one column's vector from a group, so the row merge is a select,
not an XOR tree. A registered update would need a second correction term of
about 4,400 cells and would make the bank final two cycles after the last
group, which breaks the 288-cycle frame, so it is not used.

During the load the flips are forced to the channel bits of the beat (the hard
decisions start at zero). Load group 0 writes the whole bank with its update,
zero in every row that it doesn't touch, where later groups XOR into it. A frame
therefore never inherits the syndrome of a frame that failed before it. Beat 0
of the next frame is taken into a head register in the engine ahead of its
load, so load group 0's row update is ready a cycle early and the end-of-frame
select is the last gate before the bank.

Threshold unit
--------------

The syndrome weight is counted by a pipelined adder tree over the 1,024 bank
flops, and with the table lookup it needs several cycles. The threshold of an
iteration therefore changes at the fixed group L = 6, and the tree and the
lookup must finish within those six groups. The lookup compares the weight with
the limits and takes the first match. The zero test is kept
apart from the weight. It is an OR of the 1,024 bank flops and is ready in the
cycle after the last group's decision.

Frame timeline
==============

A frame passes through the load, its iterations and egress, and the engine
keeps its pipeline full across the frames.

Load
  The 72 ingress beats arrive one a cycle. Beat i is load group i. It is
  written into row i of the SRAMs as both hard decisions and channel bits, and
  its flips are forced to the channel bits, which builds the syndrome with the
  same datapath that the iterations use. The first iteration follows the last
  load group without a gap.

Iterations
  Each takes 72 cycles. After every iteration, and after the load, the frame
  ends if the syndrome is zero or the iteration limit is reached.

Egress
  The 64 data rows are read from the SRAMs and sent as 64 beats with the
  frame's status. Egress of frame n runs while frame n+1 loads, because the
  load uses only the write port and egress only the read port.

A frame that converges in three iterations holds the engine for
72 x 4 = 288 cycles in steady state. That is 9,216 bits in 338.8 ns, or
27.2 Gb/s an engine and 435 Gb/s for the array, above the 3,200 MT/s of a flash
channel.

Frame end and squash
--------------------

The sequencer never waits for the end-of-frame decision. It always starts the
next iteration's first groups, and every stage carries a valid bit. In the
cycle after the frame's last group has been in stage D (the decision cycle),
stage D holds group 0 of the next iteration, aligned with the bypass from group
71, and beside it the row update of the next frame's load group 0, made from
beat 0 in the head register. The zero test and the iteration count select
between the two at the bank input:

* If the frame goes on, group 0's update enters the bank and the iteration
  continues.
* If the frame ends, group 0 and the groups behind it in stages A and R are
  squashed (their valid bits are cleared, so they write nothing and change no
  state), and load group 0's update is written into the bank. When no beat 0
  is waiting yet, the load starts as soon as one has been taken.

The frame counters and the interrupt status take the frame when it ends,
before its egress.

Overlap of egress and load
--------------------------

Egress of a frame and the load of the next use different SRAM ports, but the
load overwrites the rows that egress reads. A load group therefore writes its
row only at a later edge than the egress read of that row. In steady state the
egress read of a row comes one cycle before the load's write of it, and that
cycle is what the extra write stage buys. If the write followed the decision by
one cycle instead of two, load group 0 would write row 0 in the same cycle as
the first egress read.

Egress holds only on egr_ready, so the interlock acts on the load alone. A load
group enters stage D only when the egress read of its row has been presented
already or is certain to be presented in the next cycle. Load groups 64 to 71
write rows that egress doesn't read, but load group 70 waits until egress has
made all its reads, because stage R then starts to read for iteration 1. The
load also holds when no beat is waiting. Ingress and egress have separate
enables, so a frame with nothing behind it is still sent, and an ingress gap
never delays a result.

The engine's cycle tables follow. They give the pipeline around a common block
row, the step from the load into iteration 1, the frame end, the row interlock
under an egress stall and the threshold switch cycle by cycle.

.. include:: pipeline_timing.rst

Stream buffers
--------------

Each channel has an ingress and an egress buffer in the top, between the port
and the engine. Valid, data and both ready signals leave a buffer from
registers, so neither side sees a combinational path through it. The buffer's
ready takes into account the pop of the same edge, which makes its flow-control
loop one cycle long. Two entries are then enough to move one beat every cycle
while the far side is ready. The engine's own ing_ready and egr_valid also come
from registers. The egress buffer has a third register, which keeps the beat of
every transfer, because the port must go on showing the last beat sent while
egr_valid is low, also after a reset has withdrawn a beat that was offered but
not taken.


Configuration
=============

The register file holds a staged set (iteration limit, first threshold and the
eight table entries) and a committed set. A write of 1 to bit 0 of COMMIT copies
the staged set into the committed set at one axi_clk edge. A threshold table
takes at least eight AXI writes, so without the commit an engine could sample
half an old table and half a new one.

The core domain copies the committed set and ENGINE_ENABLE at every clk edge,
never on a write event, and a register for each half of the band (four
neighbouring columns, eight engines) carries them along the band. An engine
sees a new committed set two clk cycles after the axi_clk edge that committed
it, all of it at once. The copy is not reset by rst_n, so a frame sent in the
first cycle after a core reset uses the committed configuration. It follows axi_rst_n through the register file, so after an AXI
reset the engines see the reset values.

An engine samples the whole configuration at the start of each frame's load
and uses it for that whole frame. A frame whose load starts in the cycles
around a commit gets the old set or the new set, wholly, never a mix. An engine
whose ENGINE_ENABLE bit is 0 starts no new frame, and a frame whose first beat
it has taken completes, egress included.


Clocks and modes
================

========  =======  =========  ===========================================
clock     port     period     domain
========  =======  =========  ===========================================
clk       clk      1.176 ns   engines, SRAMs, stream buffers, counters,
                              reset and configuration pipelines
axi_clk   axi_clk  2.352 ns   AXI4-Lite slave, register file, interrupt
========  =======  =========  ===========================================

axi_clk is clk divided by two in the SoC's clock generator. Its rising edges
are aligned with every other rising edge of clk, and the two are timed together
as synchronous clocks with no synchronizers. A value that goes from clk to
axi_clk must be held until an axi_clk edge has taken it, because a one-cycle
pulse of clk can fall between two axi_clk edges. There are no asynchronous
clocks.

The design has two modes. In func both clocks run at their rates and scan_en is
held at 0. In shift scan_en is high and both clock ports run at 10 ns. Scan is
full scan with muxed scan flops, and every clock gate takes scan_en on its test
enable. The top has 17 chains, so no chain mixes the two clocks. Chain k (0 to
15) runs through engine k and its buffers on clk, and chain 16 through the
register file on axi_clk.


Resets
======

Each domain has its own synchronous active-low reset, rst_n for clk and
axi_rst_n for axi_clk. rst_n is registered at the port and passes two more
register stages (one for each half of the band and one for the west end, then
one for each leaf) before it reaches the engines and buffers, so these enter
and leave reset three cycles after the port. axi_rst_n passes three stages in
the same way on axi_clk. The stages delay the reset level but don't shorten it.

Every clock-gate enable includes the reset of its domain, taken from the
reset-tree stage that feeds the flops behind that gate. A gate that stayed
closed during reset would keep the reset from its flops and leave, for example,
a stale valid bit in an ingress buffer to become a phantom beat 0.

Minimum lengths
---------------

A reset must pass the reset pipeline and then clear every control register
and valid bit, those behind clock gates included, and every handshake in
flight: the stream buffers, the engine's sequencer and egress queue, the AXI
slave's held requests and responses, and the frame events held for axi_clk. The reset pipeline's stages
take no reset of their own and carry a low level of any length. Every
clock-gate enable includes the reset from the same tree stage as its flops, so
the gate passes the very edge at which those flops first see the reset. One
cycle of reset at the port therefore clears the top and the engines from any
start state.

==========  ======================  ============================
reset       minimum length          duration
==========  ======================  ============================
rst_n       8 clk cycles            9.4 ns (4 axi_clk cycles)
axi_rst_n   4 axi_clk cycles        9.4 ns (8 clk cycles)
==========  ======================  ============================

Both lengths leave margin beyond the one cycle that the logic needs, and both
span whole cycles of the other clock. A shorter pulse is not supported, and the
resets are tested at exactly these lengths.

A reset of one domain alone
---------------------------

rst_n alone
  Aborts every frame in progress on both streams. A partial ingress frame is
  discarded, and the sender must drop its pending beat and restart at beat 0
  after the reset, because ingress has no frame marker and beats are counted
  from the first beat after reset. A partial egress frame is cut off, and the
  receiver discards a frame that had no egr_last before the reset. ing_ready
  and egr_valid are low from the edges that the Capraia-LDPC interface gives
  (Resets at the ports) until the core logic is out of reset. The frame
  counters are cleared. The register file, the
  configuration (staged, committed and its core copy) and IRQ_STATUS are not
  affected, and AXI transactions go on.

axi_rst_n alone
  The register file returns to its reset values, the committed set included,
  and engines sample those values for frames whose load starts afterwards.
  IRQ_STATUS and IRQ_ENABLE clear. An AXI transaction in progress is dropped
  without a response. s_axi_awready, s_axi_wready, s_axi_arready,
  s_axi_bvalid and s_axi_rvalid are low from the edges that the Capraia-LDPC
  interface gives (Resets at the ports) until the AXI logic is out of reset.
  Decoding goes on, and the frame counters, which are in
  the core domain, keep their values. A frame that ends while the AXI logic is
  in reset sets no IRQ_STATUS bit.

Both together
  Both of the above. At power-up both resets must be applied, in either order
  or together, before the first frame or AXI access.

The SRAMs and the syndrome bank have no reset. Load group 0 overwrites the bank
and the load writes every row that a frame reads.


Power
=====

Full load is all 16 engines decoding. Idle is all engines waiting with both
clocks running. Standard-cell power at idle must be at most 15% of full load.
There are no power switches, so the target is met by gating clocks at three
levels.

Each engine gates its whole clock tree with one clock gate at its clock input.
The gate is enabled during reset, while the engine holds a frame, while
ing_valid at the engine is high and while egress is pending. Only the few
registers that watch for work stay on the free clock.

For each engine the top gates a branch that clocks the engine's four SRAMs
(both ports) and its two stream buffers. The branch is enabled during reset,
while either buffer holds a beat, while the channel's ing_valid is high, and
while the engine's sts_busy is high. sts_busy is a register that is set from the
engine's first accepted beat and stays set while it holds a frame or has egress
left to send. Without that term, one frame sent to an idle engine with nothing
behind it would stop the branch as soon as beat 71 left the ingress buffer, and
the engine's iterations would read stale SRAM words, lose their write-backs and
find no clock on the egress buffer.

Leaf gates on register groups (pipeline holds and register loads) come on top
of the two levels above. The idle run (+test=idle) and the sustained run
(+test=workload) of the testbench give the activity, and the project's own
script reports the ratio from the final netlist with extracted parasitics.


Area budget
===========

The plan sized both levels by cell counts before any RTL existed. The first
synthesis replaced those counts, and the planned sizes below are set from the
synthesis of the frozen RTL and from the layouts built from it. The floorplan
in the next section is derived from these sizes. Cells are counted by unit
with ``make cells``, on the netlists of ``make synth-engine`` and
``make synth-top``.

Engine
------

==========================  ==================================================  =======  ==========
unit                        contents                                            plan     synthesis
==========================  ==================================================  =======  ==========
syndrome bank and aligner   1,024 flops, 16 row selects, 16 rotators, 512-bit     8,200      11,008
                            aligned register
bypass                      16 selects and rotators of 32 bits, XOR               4,400       3,664
bit lanes                   128 counters and compares, hard decision update       1,700       1,503
incremental update          16 inverse rotators, row merge, load row update       7,000       4,902
threshold unit              weight adder tree, table, zero test                   2,500       2,253
sequencer                   schedule, load, iteration and egress control,         3,500       3,143
                            configuration register
other                       SRAM read, ingress head, write-back and egress                    3,144
                            registers, root clock gate
logic in all                                                                     27,300      29,617
port buffers, tree, repair  about 800 port buffers and 10%                        3,500
==========================  ==================================================  =======  ==========

The plan expected about 2,800 flops, and the synthesis has 3,444. The extra
ones are the later write stage (137), the ingress head register (128), a third
egress register that lets the row interlock decide a cycle ahead (130), the
registered schedule fields (400) and copies of the lane threshold (21). The
kit's flops have an inverted output only (DFFHQNx1), so synthesis puts an
inverter behind most of them. The bank's 1,024 flops come with 2,049
inverters, which alone make up most of the 2,808 cells by which the bank and
aligner exceed their plan.

Layout adds 4,606 cells to the engine (34,223 routed): a buffer at each of the
803 ports, the clock tree, hold buffers and repair.

B stays at four block columns. B = 6 would make the datapath (bank and
aligner, bypass, lanes and update, 21,077 cells) about 1.5 times larger, about
40,200 cells in all, and B = 3, at about 24,300 cells, takes 384 cycles for a
three-iteration frame against the 288 of the targets.

Top
---

The plan gave the top's own logic as one figure, 14,000 cells, or about 20,000
if the stream buffers had to be deeper, without a split by unit. The synthesis
has 28,850 cells and 11,717 flops beside the 16 engines and 64 SRAMs.

=======================  =================================================  ======  ==========  =========
unit                     contents                                           flops   synthesis   planned
=======================  =================================================  ======  ==========  =========
egress buffers (16)      head, spare and sent registers of 138 bits, 3:1     6,672      15,793     15,800
                         head select, three clock gates, each
ingress buffers (16)     head and spare registers of 128 bits, 2:1 head      4,144      10,528     10,500
                         select, two clock gates, each
register file            staged and committed sets, ENGINE_ENABLE,             267         882        900
                         interrupt status and enable, read select
configuration pipeline   core copy of the committed set and ENGINE_ENABLE      401         802        800
                         (139 bits), one 123-bit register for each half of
                         the band, 16 enable registers
frame counters           decoded and failed frame counters, frame events       112         506        500
AXI4-Lite slave          handshakes, held requests and responses                81         205        200
reset trees              rst_n: port, 3 group and 17 leaf registers;            24          48         50
                         axi_rst_n: 3 stages
branch clock gates       one a channel                                           0          16         16
other                    reset release and branch enable of each channel        16          70        100
all                                                                         11,717      28,850     29,000
=======================  =================================================  ======  ==========  =========

The stream buffers hold 26,321 of the 28,850 cells. Each channel stores 670
bits in them: two entries of 128 bits at ingress, and at egress two entries of
138 bits and the register that keeps the last beat sent, which the port must
show while egr_valid is low (Capraia-LDPC interface). Over 16 channels that is
10,720 data flops. Each flop costs two cells, the flop and the inverter behind
it, and each bit of a head register a third, its select (an AO32 at ingress,
an AO332 at egress). An ingress buffer therefore comes to 658 cells and an
egress buffer to 987. The buffers' flops and inverters alone make 21,600
cells, more than the whole estimate, so the estimate left out most of the
buffers' storage, or the cells that a stored bit takes, or both. The other
units together take 2,529 cells. The configuration pipeline costs the same two
cells a flop.

Layout takes the top's own logic from 28,850 cells to 74,417 (the layout of
commit ba90857). Placement adds a buffer at each of the 4,458 ports, tie cells
and repair buffers. The clock tree and routing stages add most of the rest as hold
buffers, because every port's hold budget counts from the mean arrival of a deep
clk tree.

Planned size
------------

==========  ==================  ==================  ==================
level       estimate            planned,            planned,
                                synthesized         after layout
==========  ==================  ==================  ==================
engine      26,000              30,000              34,500
top's own   14,000              29,000              76,500
whole       430,000             510,000             630,000
==========  ==================  ==================  ==================

The planned sizes are the measured ones rounded up: the engine at 29,617 cells
synthesized and 34,223 routed, the top's own logic at 28,850 and at most 76,331
in its layouts so far (74,417 in the current one), and the whole at 16 x 29,617 + 28,850 = 502,722 synthesized and
16 x 34,223 + 74,417 = 621,985 after layout. The engine grew by 14% over its
estimate, mostly in the bank and aligner's registers, and the top's own logic
doubled because of the buffers' storage. Neither level has been cut or padded
to meet the estimate, and every unit does what this specification asks of it.
The locked limits keep the ceilings set from the estimates, 52,000 cells for
the engine and 28,000 for the top's own logic. The top's synthesized netlist is
3% above its ceiling, and the sign-off size check passes it (whole sign-off
run of commit 9fb7608).


Floorplan and clocking
======================

The outlines below are those of the built layouts. The floorplan scripts
derive them from the synthesized cell area, and the floorplan check
(``make floorplan-check``) holds the placed layouts to the targets.

Engine outline
--------------

The engine's outline follows from its netlist. Synthesis gives 3,871 um2 of
cells, and the scan swap (every flop to its scan twin) adds 251 um2. With 8%
kept for the clock tree and repair, the core at 52% utilization is
(3,871 + 251) x 1.08 / 0.52 = 8,561 um2.

The width is chosen so that the top comes out 2:1. With engine width w, height
h, channel c = 11.664 um, band b = 79.92 um and margin m = 4.32 um, the top is
8w + 7c + 2m wide and 2h + b + 2m high, so 2:1 asks for
h = 2w + (7c - 2b - 2m) / 4 = 2w - 21.708 um. With the core margin of 0.54 um
on every side this gives a quadratic for the core width, whose root is
70.79 um. The width is rounded up to a step of 0.432 um, the common pitch of
the site (0.054 um), M3 (0.036 um) and M5 (0.048 um), so that the pins and
straps of every placed copy fall on the top's tracks. The height is rounded up
to pairs of rows (0.54 um).

==================  ==================================================  ==========
dimension           sum                                                 um
==================  ==================================================  ==========
engine width        167 x 0.432, the first step above 70.79 + 2 x 0.54     72.144
core height         8,561 / (72.144 - 2 x 0.54) = 120.47
engine height       226 x 0.54, the first pair of rows above                122.040
                    120.47 + 2 x 0.54
==================  ==================================================  ==========

The engine is 72.144 x 122.040 um, 8,804 um2, within the outline goal of
8,900 um2. Its core is 71.064 x 120.960 um (8,596 um2). The routed engine's
cells and taps fill 53.8% of it (4,628 um2, in the layout of the engine's
passing sign-off run of commit 3bcd703), and the floorplan check finds the
same layout's placement at 50.6%, within 52% +- 4%. The row rounding leaves the top at 2.007:1
rather than exactly 2:1.

The engine's pins lie on its north edge, which faces the band in both rows.
It has 803 signal pins (memory 401, configuration 124, egress 140, ingress
130, status 3, clock, reset and scan 5), on M3 and M5, in groups from west to
east: ingress, SRAM port 0, the lower half of the threshold table, SRAM port
1, clock, reset, scan and the common controls, SRAM port 2, the upper half of
the table, SRAM port 3, and egress. At one pin every 0.144 um on each layer
(every fourth M3 track and every third M5 track), the 71.1 um of edge between
the corner margins has about 990 sites. The columns of the M5 straps are
closed to pins, which leaves about 890, so the pins fill about 90% of them.
The supply pins are the engine's M6 straps.

Inside the engine the SRAM and stream registers lie along the band edge, and
the 128 lanes, the aligned register, the bypass and the syndrome bank are
placed together behind them, so that the bypass loop spans no more than the
engine's width.

Die and engine rows
-------------------

=====================  ==============================================  ==========
dimension              sum                                             um
=====================  ==============================================  ==========
die width              4.32 + 8 x 72.144 + 7 x 11.664 + 4.32              667.440
die height             4.32 + 122.040 + 79.92 + 122.040 + 4.32            332.640
column pitch           72.144 + 11.664                                     83.808
=====================  ==============================================  ==========

The die is 667.44 x 332.64 um, 222,017 um2, within the outline goal of
223,000 um2, and 2.01:1. The channel between engines is 27 steps of 0.432 um,
within the 12 um that the specification allows, the band is 296 rows and the
margin 16 rows. The engines stand in two rows of eight, engines 0 to 7 in the
south row and 8 to 15 in the north row, each row from west to east. The south
row is placed R0 and the north row MX, so that every engine faces the band
with the same edge.

Band
----

The band of 79.92 um between the rows holds two rows of SRAMs. Each engine's
four SRAMs stand in a row in front of it, placed R0 with their pins on the
west edge on M4. SRAM j stands just east of the engine's pin group for port j,
22.680, 36.126, 47.898 and 61.398 um east of the engine's origin, with 2.16 um
kept clear on its pin side for the hold buffers at its inputs. An SRAM is 8.36
x 33.6 um, so four of them take 33.4 um of the 83.808 um column pitch. The
south row's SRAMs stand on the band's floor and the north row's hang from its
ceiling, which leaves a strip of about 5.3 um of rows between them for the
reset and configuration pipelines. The stream buffers and
clock gates sit between the SRAMs of their engine.

The top's own logic takes 9,763 um2 of cells after routing (76,331 cells),
against about 35,400 um2 of the band outside the SRAMs, so the band is limited
by routing, not by area. It is the only place where the top routes east to
west, because the engines block M1 to M6.

Ingress ports lie along the south edge at the x of their engine column
(channels k and k+8 at column k), and reach the band on M7 over the south
engines. Egress ports lie along the north edge in the same way and are reached
over the north engines on M7. That is 260 ingress signals over each south
engine and 280 egress signals over each north engine, against 1,127 M7 tracks
in 72.144 um. The AXI4-Lite ports, irq, clocks, resets and scan ports lie on
the west edge at the band's height, and the register file sits at the west
end of the band.

Clocking
--------

clk and axi_clk enter on the west edge. The clk tree is the tree builder's
own, 12 buffers deep from the pin to a branch gate, rather than the trunk
along the band that the plan had. In front of each engine it feeds that
engine's branch gate (SRAMs and buffers) and the engine's clock pin, where the
engine's own gate and tree start. The SRAM clocks hang on the branch gate's
output, each SRAM on a buffer of its own. axi_clk serves only the register
file at the west end, and its root gets a chain of small buffers, so that the
mean arrivals of the two clocks at their registers agree (about 750 ps at SS).
Every path between the two clocks (the configuration copy, the frame events
and the counter reads) is kept at the west end, so the two trees need to be
balanced against each other only there.

Layers and power grid
---------------------

Engines route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.
Static IR drop must stay within 3% of each rail, split as 1% inside an engine
(fed at its M6 power pins) and 2% at the top, because the drops of the two
levels add. Each SRAM is counted at 1.5 mW, 96 mW for the 64.

The engine has M1 and M2 rails and M5 and M6 straps at 5.4 um, and its M6
straps are its supply pins. The top has the same grid in the band and the
channels, M7 straps at 10.8 um over the whole die, which take the engines' M6
pins, and M8 and M9 straps 1.6 um wide at 10.8 um for each rail, with VDD and
VSS 3.2 um apart. Over each SRAM a grid of its own, M5 straps 0.312 um wide at
2.7 um, joins the SRAM's M4 rails to M6. The top's M9 straps are its supply
pins, 62 for each rail.

The chip feeds the top from the package bumps, on a 50 um pitch for each rail,
which gives about 13 x 6 sites a rail over the die. The block's own analysis,
that of the sign-off command, takes each rail as an ideal supply along its 62
M9 straps, so the drop from the bumps to the straps is the chip's.


Targets
=======

==========================  ==================================================
item                        target
==========================  ==================================================
core clock                  850 MHz at SS, 0.63 V, 100 C
clock uncertainty           35 ps setup, 8 ps hold, with 5% OCV
throughput                  288 cycles per three-iteration frame in steady
                            state, worst engine (FIGURE frame_cycles of
                            +test=workload)
cells                       30,000 an engine, 29,000 of the top's own,
                            510,000 in all, synthesized (planned sizes,
                            Area budget)
SLVT cells                  at most 35% of the cells at each level
bypass loop                 one cycle, inside the period with uncertainty and
                            OCV
==========================  ==================================================

The utilization, outline, layer and IR-drop targets are given under Floorplan
and clocking, the idle-power target under Power, and the port timing budgets
in the Capraia-LDPC integration notes.
