================================
Capraia-LDPC integration notes
================================

ldpc_top is delivered as a hard block of about 620 x 320 um, with its ingress
streams on the south edge, its egress streams on the north edge and everything
else on the west edge. The outline is a plan figure and is set again after the
first synthesis. Ports, registers and stream formats are specified in the
Capraia-LDPC interface.


Clocks
======

=========  =========  ==========  ==============================================
clock      func       shift       relation at the ports
=========  =========  ==========  ==============================================
clk        1.176 ns   10 ns       reference
axi_clk    2.352 ns   10 ns       clk divided by two, each rising edge aligned
                                  with a rising edge of clk
=========  =========  ==========  ==============================================

The SoC's clock generator divides clk by two to make axi_clk, and the two must
arrive at the ports with their rising edges aligned. Inside, they are timed as
synchronous clocks, and no path between them has a synchronizer, so the SoC
must balance the two clocks to the block's ports like any pair of related
clocks.

The port budgets are given as external delays, input and output, on the clock
named. Every port is timed with a BUFx2_ASAP7_75t_R driver and a 5 fF load.

=====================  =======  ===========
ports                  clock    delay
=====================  =======  ===========
ing_*                  clk      530 ps
egr_*                  clk      590 ps
s_axi_*, irq           axi_clk  1,290 ps
=====================  =======  ===========

Egress has the larger budget because the buffer manager that receives it sits
farther away.


Resets
======

==========  ========  ===================  ==========================================
reset       clock     minimum length       effect
==========  ========  ===================  ==========================================
rst_n       clk       8 clk cycles         aborts frames on both streams, clears the
                                           frame counters
axi_rst_n   axi_clk   4 axi_clk cycles     returns the registers and the committed
                                           configuration to their reset values, drops
                                           an AXI transaction in progress
==========  ========  ===================  ==========================================

Both are synchronous and active low, and each may be applied alone. At
power-up both must be applied, in either order or together, before the first
frame or AXI access. A sender on an ingress channel must drop its pending beat
after rst_n and restart its frame at beat 0, because ingress frames have no
marker. A receiver on an egress channel discards a frame that had no egr_last
beat before rst_n. An AXI master gets no response for a transaction that
axi_rst_n cut off. The Capraia-LDPC specification, Resets, gives what each
reset does in full.


Scan
====

The block has full scan with muxed scan flops and 17 chains. scan_en must be
held at 0 in functional mode. In shift mode scan_en is high and both clocks run
at 10 ns.

=========  ========  =============================================
chain      clock     contents
=========  ========  =============================================
0 to 15    clk       chain k runs through engine k and its buffers
16         axi_clk   the register file
=========  ========  =============================================

scan_in[k] and scan_out[k] belong to chain k. Until the chains are inserted,
scan_out is tied low in the RTL.


Power
=====

The block has one supply domain and no power switches. M8 and M9 carry only
power. The block is fed from package bumps on a 50 um pitch for each rail,
which gives about 72 bump sites a rail over the die. In the block's own IR-drop
analysis they are source points on the M9 straps under the bump sites. The
static IR drop is limited to 3% of each rail, split as 1% inside an engine and
2% at the top. Each SRAM is counted at 1.5 mW, 96 mW for the 64. This is the
specification's figure for the analysis, not a measured one.


Routing layers
==============

The engines route on M1 to M6 and the top on M1 to M7. M8 and M9 above the
block hold its power grid and no signals.


Pins
====

=====  ==================================================  =====
edge   ports                                               count
=====  ==================================================  =====
south  ing_valid, ing_ready, ing_data (channels k and k+8   2,080
       at the x of engine column k)
north  egr_valid, egr_ready, egr_data, egr_last,            2,240
       egr_status (channels k and k+8 at column k)
west   AXI4-Lite (98), irq, clk, axi_clk, rst_n,             138
       axi_rst_n, scan_en, scan_in, scan_out
=====  ==================================================  =====

The engine columns are 78 um apart, so each column has 260 ingress pins on the
south edge and 280 egress pins on the north edge. The west pins lie at the
height of the band between the two engine rows, where the register file sits.


Estimates
=========

The SRAM (fakeregfile_128x64) has a timing view at the typical corner only. The
block's timing at the slow and fast corners on every path that starts or ends
at an SRAM is therefore an estimate, and so is any slack of the block that such
a path sets. No port reaches an SRAM without a register between them, so the
port budgets above don't depend on that view.
