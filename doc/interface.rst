======================
Capraia-LDPC interface
======================

ldpc_top takes hard-read frames on 16 ingress streams, one for each flash
channel, and returns the decoded data with a status on 16 egress streams.
Software sets the decoder's thresholds and iteration limit, enables the engines
and reads the frame counters through an AXI4-Lite slave, which also raises one
interrupt. The streams run on clk and the AXI4-Lite slave on axi_clk. What the
decoder computes is specified in the Capraia-LDPC specification, Decoder
semantics.


Top ports
=========

Channel k of a packed stream port uses bit k of the one-bit signals and bits
128k+127:128k of the data.

=================  ===  =====  =======  =============================================
port               dir  width  clock    description
=================  ===  =====  =======  =============================================
clk                in   1               core clock, 850 MHz
axi_clk            in   1               clk divided by two, rising edges aligned
                                        with every other rising edge of clk
rst_n              in   1      clk      core reset, synchronous, active low
axi_rst_n          in   1      axi_clk  AXI reset, synchronous, active low
ing_valid          in   16     clk      ingress beat valid
ing_ready          out  16     clk      ingress beat taken
ing_data           in   2048   clk      ingress beats
egr_valid          out  16     clk      egress beat valid
egr_ready          in   16     clk      egress beat taken
egr_data           out  2048   clk      egress beats
egr_last           out  16     clk      last beat of a frame
egr_status         out  144    clk      frame status, channel k in bits 9k+8:9k
s_axi_awvalid      in   1      axi_clk  write address valid
s_axi_awready      out  1      axi_clk  write address taken
s_axi_awaddr       in   8      axi_clk  write byte address
s_axi_wvalid       in   1      axi_clk  write data valid
s_axi_wready       out  1      axi_clk  write data taken
s_axi_wdata        in   32     axi_clk  write data
s_axi_wstrb        in   4      axi_clk  write byte strobes
s_axi_bvalid       out  1      axi_clk  write response valid
s_axi_bready       in   1      axi_clk  write response taken
s_axi_bresp        out  2      axi_clk  write response
s_axi_arvalid      in   1      axi_clk  read address valid
s_axi_arready      out  1      axi_clk  read address taken
s_axi_araddr       in   8      axi_clk  read byte address
s_axi_rvalid       out  1      axi_clk  read data valid
s_axi_rready       in   1      axi_clk  read data taken
s_axi_rdata        out  32     axi_clk  read data
s_axi_rresp        out  2      axi_clk  read response
irq                out  1      axi_clk  interrupt, level, active high
scan_en            in   1               scan shift enable, held at 0 in func
scan_in            in   17              scan chain inputs
scan_out           out  17              scan chain outputs
=================  ===  =====  =======  =============================================

The AXI4-Lite slave has no PROT signals. Chain k of scan_in and scan_out (0 to
15) runs through engine k and its buffers, and chain 16 through the register
file. scan_out is tied low in the RTL until the scan chains are inserted.


Streams
=======

Handshake
---------

A beat is transferred at a rising edge of clk at which valid and ready are both
high. The sender holds valid and data from the cycle it raises valid until the
beat is transferred, and it may not withdraw a beat. The receiver may hold
ready low for any number of cycles. These rules hold for ingress, where the
outside is the sender, and for egress, where ldpc_top is the sender.

ing_ready, egr_valid, egr_data, egr_last and egr_status are driven from
registers in the top, and ing_ready does not depend on ing_valid in the same
cycle. While egr_valid is low, egr_data, egr_last and egr_status keep the
values of the last beat sent on that channel. Before the first beat they are
undefined.

Ingress frame
-------------

An ingress frame is 72 beats of channel bits, beat i carrying block columns 4i
to 4i+3. Column 4i+j is in bits 32j+31:32j of the channel's 128 bits, and bit j
of the column word is bit j of the column. Put simply, beat i carries codeword
bits 128i to 128i+127 in order. There is no first or last marker. The engine
counts beats from the first beat after reset and takes every 72 beats as a
frame. A sender must send every frame whole. A partial frame can be abandoned
only by rst_n, which aborts the frames in progress on every channel.

For example, codeword bit 711 is bit 7 of column 22. Column 22 is column 2 of
beat 5, so the bit travels in bit 64 + 7 = 71 of beat 5, which on channel 3 is
ing_data[3 x 128 + 71] = ing_data[455].

Egress frame
------------

An egress frame is 64 beats of hard decisions, for columns 0 to 255 in the same
layout as ingress (codeword bits 128i to 128i+127 in beat i). egr_last is high
on beat 63 and low on the others. egr_status carries the frame's status on all
64 beats.

===========  =========  ================================================
egr_status   bits       meaning
===========  =========  ================================================
converged    8          1 when the frame's syndrome reached zero
iterations   7:0        iterations used, 0 when the frame ended at the load
===========  =========  ================================================

=======  ===============================================================
value    example
=======  ===============================================================
0x100    converged at the load (a clean codeword), data equal to the input
0x103    converged in three iterations
0x008    failed after 8 iterations (the reset iteration limit)
0x000    failed at the load, because the iteration limit is 0
=======  ===============================================================

Frames leave each channel in the order in which they arrived.

Flow and throughput
-------------------

Ingress and egress of one channel are independent. Egress holds only on
egr_ready, so a frame with nothing behind it is still sent. The load of a frame
waits while the previous frame's egress has not read the rows it would
overwrite, so a long stall on egr_ready soon holds the next frame's load and
then brings ing_ready of the same channel low. With ing_valid and egr_ready held
high and frames that converge in three iterations, each engine completes one
frame every 288 clk cycles in steady state.


Register map
============

The registers are 32 bits wide at byte offsets on the AXI4-Lite slave. Unused
bits read 0 and ignore writes.

======  ===============  ===========  ============  =================================================
offset  name             access       reset         fields
======  ===============  ===========  ============  =================================================
0x00    ID               RO           0x4C445043    constant ("LDPC" in ASCII)
0x04    ENGINE_ENABLE    RW           0x0000FFFF    [15:0] engine k takes new frames while bit k is 1
0x08    ITERATION_LIMIT  RW, staged   0x00000008    [7:0] iteration limit
0x0C    FIRST_THRESHOLD  RW, staged   0x00000004    [2:0] threshold of groups 0 to 5 of iteration 1
0x10    THRESHOLD_0      RW, staged   0x00030020    [10:0] weight limit, [18:16] threshold
0x14    THRESHOLD_1      RW, staged   0x000407FF    as THRESHOLD_0
0x18    THRESHOLD_2      RW, staged   0x000407FF    as THRESHOLD_0
0x1C    THRESHOLD_3      RW, staged   0x000407FF    as THRESHOLD_0
0x20    THRESHOLD_4      RW, staged   0x000407FF    as THRESHOLD_0
0x24    THRESHOLD_5      RW, staged   0x000407FF    as THRESHOLD_0
0x28    THRESHOLD_6      RW, staged   0x000407FF    as THRESHOLD_0
0x2C    THRESHOLD_7      RW, staged   0x000407FF    as THRESHOLD_0
0x30    COMMIT           WO, reads 0  0x00000000    [0] write 1 to commit the staged registers
0x34    IRQ_STATUS       RW1C         0x00000000    [0] DONE, [1] FAILED
0x38    IRQ_ENABLE       RW           0x00000000    [1:0] enables of DONE and FAILED
0x3C    FRAMES_DECODED   RO, write    0x00000000    [31:0] frames that converged
                         clears
0x40    FRAMES_FAILED    RO, write    0x00000000    [31:0] frames that ended at the limit without
                         clears                     converging
======  ===============  ===========  ============  =================================================

Offsets 0x44 to 0xFF, and every offset whose bits 1:0 are not zero, are not in
the map.

Staged configuration
--------------------

ITERATION_LIMIT, FIRST_THRESHOLD and THRESHOLD_0 to THRESHOLD_7 are staged.
A write changes the staged value, and reads return the staged value, not the
committed one. A write with bit 0 set to COMMIT copies all ten staged registers
into the committed set at once. A write to COMMIT with bit 0 clear does
nothing. The committed set can't be read, and its reset values are those of the
staged registers. The table entries are searched in order 0 to 7 for the first
whose limit is at least the syndrome weight, as given in the Capraia-LDPC
specification, Decoder semantics.

Every engine samples the whole committed set at the start of each frame's load
and keeps it for that frame. A frame whose beat 0 is offered at the ingress
port at a clk edge 16 or more cycles after the first clk edge that samples the
COMMIT write's s_axi_bvalid high uses the new set. A frame whose beat 3 was
taken before both the address and the data of the COMMIT write had been taken
uses the old set. A frame whose load starts in the cycles around the commit uses
either set, wholly.

ENGINE_ENABLE is not staged and reaches the engines in the same way. When bit k
is 0, engine k starts no new frame, and the next frame's beats wait in the
channel's ingress buffer, with ing_ready low once it is full. A frame whose beat
0 engine k has taken completes, egress included. Setting the bit again lets
the waiting frame start.

Counters
--------

FRAMES_DECODED counts frames that converged and FRAMES_FAILED frames that ended
at the iteration limit without converging, over all 16 engines. A frame is
counted when its engine ends its decoding, before its egress, and frames that
end in the same cycle on several engines are all counted. The counters wrap
from 0xFFFFFFFF to 0. Any write with all four strobes set clears the written
counter, whatever its data. A read whose address is taken after the egr_last
beat of a frame has been transferred includes that frame.

The counters are in the core domain. rst_n clears them, and they read 0 after
the reset until a frame sent after it ends. axi_rst_n does not clear them.

Interrupt
---------

IRQ_STATUS bit 0 (DONE) is set when any engine ends a frame, and bit 1 (FAILED)
is set as well when that frame did not converge. The bits are set when the
counters count the frame. Software clears a bit by writing 1 to it, and writing
0 leaves it alone. irq is high while IRQ_STATUS AND IRQ_ENABLE is not zero. It
changes only at axi_clk edges and follows a change of either register within
one axi_clk cycle. So setting an enable bit while its status bit is set raises
irq, and clearing the last enabled status bit lowers it.


AXI4-Lite transactions
======================

The write address and write data may arrive in either order or together, and
the slave takes each when it is offered. A write completes when both have been
taken, and its response is then given on the B channel. The slave handles one
write and one read at a time. Once it has taken the address or the data of a
write, it takes no address or data of another write until the B response has
been accepted. Once it has taken a read address, it takes no other until the R
response has been accepted. A write and a read are handled independently of
each other. Responses may come any number of cycles after the request, and
s_axi_bvalid and s_axi_rvalid, with their data and response, are held until
s_axi_bready or s_axi_rready takes them.

========  ======  ===============================================================
bresp or  value   when
rresp
========  ======  ===============================================================
OKAY      2'b00   any access to an offset in the map, including writes to ID
                  (ignored), reads of COMMIT (0) and writes that clear a counter
SLVERR    2'b10   a read or write of an offset not in the map (read data 0, the
                  write changes nothing), and a write whose s_axi_wstrb is not
                  4'b1111 (the write changes nothing, at any offset, ID
                  included)
========  ======  ===============================================================

A write with partial strobes to COMMIT commits nothing, and one to a counter
clears nothing.


Requests that meet
==================

Wherever two requests can reach one register or resource in the same cycle,
the outcome is fixed as below, or the order is free.

========================================  ===================================================
case                                      outcome
========================================  ===================================================
AXI read and write of one register in     The read returns the value from before the write.
the same cycle (AR, AW and W taken at     This holds for every register, COMMIT and the
the same axi_clk edge)                    counters included.
COMMIT write in the cycle an engine       The order is free. The frame gets the old or the
samples its configuration                 new committed set, wholly, never a mix.
Counter increment in the cycle of a       The counter ends at the increments of that cycle.
write that clears it                      The clear takes the old count away and the new
                                          frame is counted.
Two or more engines ending frames in      Every frame is counted. DONE (and FAILED) are
the same cycle                            set once.
IRQ_STATUS bit set by a frame and         The set wins, and the bit stays 1.
cleared by a W1C write in the same cycle
One SRAM row read and written             Never happens. A load writes a row only at a
                                          later edge than the egress read of that row,
                                          and inside an iteration a row is written four
                                          cycles after its read. The project's SRAM model
                                          stops the simulation with an assertion if a
                                          read and a write of one row meet at an edge.
ENGINE_ENABLE bit cleared while the       The frame completes, egress included. No new
engine holds a frame                      frame starts while the bit is 0.
rst_n during an ingress or egress         The frames are aborted, as in Resets at the
transfer                                  ports below.
axi_rst_n during an AXI transaction       The transaction is dropped without a response.
rst_n in the last few cycles after a      The order is free. IRQ_STATUS may or may not
frame ends                                take the frame. The counters are cleared either
                                          way.
========================================  ===================================================


Resets at the ports
===================

The minimum reset lengths are given in the Capraia-LDPC specification,
Resets. rst_n aborts every frame in progress on both streams:

* A partial ingress frame is discarded. The sender must drop its pending beat
  and restart at beat 0 once ing_ready rises after the reset. A sender that
  resumes the interrupted frame would leave the channel misaligned for good,
  because ingress has no frame marker.
* A partial egress frame is cut off, and the receiver discards a frame that had
  no egr_last beat before the reset.
* With rst_n first sampled low at clk edge n, ing_ready and egr_valid are low
  from edge n+3 until the core logic is out of reset. Ingress beats taken at
  edges n to n+2 are discarded with their frame, and an egress frame whose
  egr_last beat is transferred by edge n+2 is complete.
* With rst_n first sampled high at edge m, ing_ready rises after edge m+3, so
  the first beat can be taken at edge m+4. A beat offered in the first cycle
  after the reset is taken when ing_ready rises, and its frame uses the
  committed configuration.
* The frame counters are cleared. The registers, the committed configuration
  and IRQ_STATUS are not affected, and AXI transactions go on.

axi_rst_n returns every register to its reset value, the committed set
included, and clears IRQ_STATUS and IRQ_ENABLE, so irq falls. An AXI transaction
in progress is dropped without a response, and the master must not wait for
one. With axi_rst_n first sampled low at axi_clk edge n, s_axi_bvalid and
s_axi_rvalid are low from edge n+1, and s_axi_awready, s_axi_wready and
s_axi_arready from edge n+3, until the AXI logic is out of reset. An address or
data taken at edges n to n+2 belongs to a dropped transaction. With axi_rst_n
first sampled high at edge m, the readies rise after edge m+3, so the first
address or data can be taken at edge m+4. The streams go on, frames whose load
starts after the reset use the reset configuration, and the frame counters keep
counting. A frame that ends while the AXI logic is in reset sets no IRQ_STATUS
bit.


Engine ports
============

The engine's ports are listed for integration. Every output of the engine comes
from a register or is constant.

=====================  ===  =====  ======================================================
port                   dir  width  description
=====================  ===  =====  ======================================================
clk                    in   1      core clock
rst_n                  in   1      reset from the top's reset tree, synchronous, active low
scan_en                in   1      scan shift enable
scan_in                in   1      scan chain input
scan_out               out  1      scan chain output, tied low in the RTL
ing_valid              in   1      from a top buffer register
ing_ready              out  1      does not depend on ing_valid in the same cycle
ing_data               in   128    from a top buffer register
egr_valid              out  1      egress beat valid
egr_ready              in   1      from a top buffer register, does not depend on
                                   egr_valid in the same cycle
egr_data               out  128    egress beat
egr_last               out  1      last beat of a frame
egr_status             out  9      frame status, as at the top
mem_raddr              out  7      read row, common to the four SRAMs
mem_ren                out  1      read enable
mem_rdata              in   256    SRAM j in bits 64j+63:64j, hard decisions in bits 31:0
                                   and channel bits in bits 63:32 of each word
mem_waddr              out  7      write row
mem_wen                out  1      write enable
mem_wdata              out  128    new hard decisions of SRAM j in bits 32j+31:32j
mem_wch                out  1      write the channel half too (loads only)
cfg_enable             in   1      this engine's ENGINE_ENABLE bit
cfg_iteration_limit    in   8      committed iteration limit
cfg_first_threshold    in   3      committed first threshold
cfg_threshold_table    in   112    entry i in bits 14i+13:14i, limit in 14i+10:14i,
                                   threshold in 14i+13:14i+11
sts_busy               out  1      the engine holds a frame (from its first accepted beat)
                                   or has egress left to send
sts_frame_done         out  1      one-cycle pulse when a frame's decoding ends
sts_frame_failed       out  1      with sts_frame_done, when the frame did not converge
=====================  ===  =====  ======================================================

Note that the table entry on cfg_threshold_table is 14 bits wide, with the
threshold in bits 13:11, while the THRESHOLD_i register keeps it in bits 18:16.

A read address and enable presented in cycle t are captured at the end of t,
and mem_rdata is valid throughout cycle t+1 and until the next read. A write
presented in cycle t is written at the end of t. The top connects SRAM j of
engine k through the wrapper ldpc_frame_ram as below, with both SRAM clocks on
the engine's branch clock.

===============  ===================================================
SRAM pin         driven by
===============  ===================================================
raddr_in         mem_raddr
ren_in           mem_ren
rdata_out        mem_rdata[64j+63:64j]
waddr_in         mem_waddr
wen_in           mem_wen
wdata_in         {mem_wdata[32j+31:32j], mem_wdata[32j+31:32j]}
wmask_in         {32 copies of mem_wch, 32 ones}
rclk, wclk       the engine's branch clock
===============  ===================================================
