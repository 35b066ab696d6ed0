================================
Capraia-LDPC integration notes
================================

ldpc_top is delivered as a hard block of 667.44 x 332.64 um with its 16 engines
(ldpc_engine) and 64 frame SRAMs inside. Its ingress streams enter on the south
edge, its egress streams leave on the north edge, and everything else is on the
west edge. Ports, registers and stream formats are specified in the
Capraia-LDPC interface, and the design in the Capraia-LDPC specification.

The figures below come from the layouts of commit ba90857, which the engine's
whole run of commit acaee31 and the top's whole runs of commit 9fb7608 signed
off, both levels at the release bars, and each names its run. No single release run has
judged both levels yet.


Hand-off set
============

``make handoff`` builds the set at both levels from the databases that the
sign-off runs judged, without running a layout stage. The set of the layouts
of commit ba90857, from the engine's run of commit acaee31 and the top's of
commit 9fb7608, was built and read back whole (26 files). ``make handoff-check``
reads it back: each database, the netlist with supply pins, the LEF and
Liberty of every corner in both modes with the netlist, SDC and SPEF, the GDS,
and every file against the manifest. For each level the set holds:

============================  ============================================================
file                          contents
============================  ============================================================
LEVEL.odb                     final database of the signed-off layout
LEVEL.gds                     merged GDS of the level
LEVEL.lef                     abstract: outline, pins, obstructions (the engine's from its
                              views)
LEVEL_SS.lib, _TT, _FF        timing view of each corner, each written in a session of its
                              own, without the driving cell and with the level's derates
LEVEL.v, LEVEL.pwr.v          final gate-level netlist, without and with supply pins
LEVEL_SS.spef, _TT, _FF       parasitics at each extraction corner, from the sign-off run
LEVEL.func.sdc, .shift.sdc    constraints of the modes func and shift
manifest.txt                  size, sha256, commit, sign-off run and generator of every
                              file
============================  ============================================================

The engine's views carry its derates, and the top is laid out and signed off
against them. The SDC of both levels sources the
sign-off command's helper for the mean clock arrival (at_mean_arrival), which a
reader elsewhere needs as well.
The sign-off command extracts every corner with one set of RC rules, so the
three SPEF files of a level are the same file. The SRAM (fakeregfile_128x64) is not in the
set. Its LEF, Liberty and model come from the platform, which has no layout
for it.


Outline, pins and layers
========================

The die is 667.44 x 332.64 um (222,017 um2). The engines stand in two rows of
eight, 72.144 x 122.040 um each, 11.664 um apart, with a band of 79.92 um
between the rows and 4.32 um to the die edge. Column k (0 to 7) starts at
x = 4.32 + 83.808 k um and holds channels k (south row) and k + 8 (north row).

=====  ================================================  =====  =====  ==========================
edge   ports                                             count  layer  position (um)
=====  ================================================  =====  =====  ==========================
south  ing_valid, ing_ready, ing_data of channels k      2,080  M7     x = 5.32 to 75.46 in
       and k + 8                                                       column 0, 83.808 further
                                                                       for each column
north  egr_valid, egr_ready, egr_data, egr_last,         2,240  M7     the same as south
       egr_status of channels k and k + 8
west   AXI4-Lite (98), irq, clk, axi_clk, rst_n,           138  M4,    y = 127.4 to 205.3, within
       axi_rst_n, scan_en, scan_in, scan_out                    M6     the band
=====  ================================================  =====  =====  ==========================

Each column has 260 ingress pins on the south edge and 280 egress pins on the
north edge, spread over the engine's width less 1 um at each side. The
positions are those of the final DEF of the top's layout of commit ba90857.

The top routes signals on M2 to M7 and the engines on M2 to M6. The top's M7
carries the stream wires over the engines and its straps over the whole die,
so the chip can't route over the block below M8. M8 and M9 hold the block's
power grid and no signals.

======  ==========  ==========  ========  ==================================  ==========
layer   direction   width (um)  pitch     positions (um)                      per rail
======  ==========  ==========  ========  ==================================  ==========
M9      vertical    1.6         10.8 um   VSS at x = 4.0 + 10.8 n, VDD at     62 straps
                                          x = 7.2 + 10.8 n, full height
M8      horizontal  1.6         10.8 um   VSS at y = 4.0 + 10.8 n, VDD at     31 straps
                                          y = 7.2 + 10.8 n, full width
M7      vertical    0.544       10.8 um   over the whole die
======  ==========  ==========  ========  ==================================  ==========

The 62 M9 straps of each rail are the block's supply pins. The chip's grid must
meet them at the bumps' pitch or finer.


Clocks
======

=========  =========  ==========  ==============================================
clock      func       shift       relation at the ports
=========  =========  ==========  ==============================================
clk        1.176 ns   10 ns       reference
axi_clk    2.352 ns   10 ns       clk divided by two, each rising edge aligned
                                  with a rising edge of clk
=========  =========  ==========  ==============================================

The SoC's clock generator divides clk by two to make axi_clk. Inside, the two
are timed as synchronous clocks, and no path between them has a synchronizer.
The block's sign-off times both clock ports from one ideal edge, and the only
allowance for skew and jitter between them is the clock uncertainty that every
path carries (35 ps for setup, 8 ps for hold). So each rising edge of axi_clk
must reach its port within 8 ps of the rising edge of clk at the clk port,
either way, jitter included. In shift mode both clock ports run at 10 ns, in
phase.

Every port budget counts from the mean clock arrival at the block's registers,
so the chip must balance its own registers at the block's ports to that
latency. The table gives the latency at the registers that each group of
ports reaches, in mode func, midway between the early and late arrival (5%
derates), on the top's layout with the parasitics of its whole sign-off run.
``make port-latency`` writes it (``build/signoff/port_latency/SS.table`` and
``FF.table``): for each bus it finds the registers that the bus's paths reach
or start from, and reads the clock arrival at their clock pins. Engines and
SRAMs are not counted as registers.

==============================  ========  ========================  ========================
ports                           clock     SS: least, mean, most     FF: least, mean, most
                                          (ps)                      (ps)
==============================  ========  ========================  ========================
ing_valid                       clk       854, 864, 874             467, 473, 479
ing_data                        clk       854, 860, 871             465, 472, 483
ing_ready                       clk       855, 865, 874             467, 473, 479
egr_ready                       clk       856, 866, 874             467, 474, 480
egr_valid                       clk       858, 867, 874             469, 474, 480
egr_data, egr_last, egr_status  clk       856, 863, 870             465, 473, 481
rst_n                           clk       852                       470
scan_in[0] to [15]              clk       859, 860, 861             473, 473, 474
scan_out[0] to [15]             clk       858, 860, 862             472, 475, 480
s_axi_* inputs, axi_rst_n       axi_clk   889, 891, 892             464, 465, 466
s_axi_* outputs, irq            axi_clk   889, 889, 891             464, 464, 465
scan_in[16], scan_out[16]       axi_clk   883 and 883               460 and 460
all registers (the budgets'     clk       861 (471 to 875)          472 (266 to 483)
origin)                         axi_clk   886 (880 to 892)          461 (457 to 466)
==============================  ========  ========================  ========================

The chip should therefore place the clock edge at its own registers at about
861 ps after the block's clock ports at SS and 472 ps at FF for clk, and 886
and 461 ps for axi_clk. The axi_clk registers see the clock 11 ps before the
clk registers at FF, where hold binds the paths between the two clocks, and
25 ps after them at SS. ing_valid and egr_ready also reach the channel's branch
and buffer clock gates, which are not registers in the table and see the clock
earlier. Those paths are inside the port budgets and met in the sign-off run.
The layout flow's own extraction gives the long wires less delay than the
sign-off command's, so a chip timed with the flow's parasitics sees less
latency.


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

Both are synchronous and active low, timed like data on their clocks (rst_n
with the ingress budget, axi_rst_n with the AXI4-Lite budget), and each may be
applied alone. At power-up both must be applied, in either order or together,
before the first frame or AXI access. The Capraia-LDPC interface, Resets at
the ports, gives the edges at which the stream and AXI handshake outputs go low
after a reset is first sampled and come back after its release.

A sender on an ingress channel must drop its pending beat after rst_n and
restart its frame at beat 0, because ingress frames have no marker. A receiver
on an egress channel discards a frame that had no egr_last beat before rst_n.
An AXI master gets no response for a transaction that axi_rst_n cut off. The
Capraia-LDPC specification, Resets, gives what each reset does in full.

The testbench applies the resets at exactly these lengths (+test=reset_core,
+test=reset_axi, +test=reset_both), and all its runs passed in the top's whole
run of commit 9fb7608. The own check ``make reset-x`` found no control output
unknown after reset on the RTL, synthesized and final netlists of both levels,
on the layouts of commit ba90857.


Scan
====

The block has full scan with muxed scan flops and 17 chains, stitched in
layout. scan_en must be held at 0 in functional mode. In shift mode scan_en is
high and both clocks run at 10 ns. The RTL ties scan_out low, so scan must be
simulated on the final netlist.

=========  ========  ================================================  ==============
chain      clock     contents                                          flops
=========  ========  ================================================  ==============
0 to 15    clk       chain k: channel k's registers, the shared        4,100 to 4,314
                     registers nearest engine k, then engine k
16         axi_clk   the register file, the AXI4-Lite slave and the      351
                     axi_rst_n stages
=========  ========  ================================================  ==============

The chains hold 66,821 flops, every flop of the netlist. Chain 3 is the longest
(4,314 flops), so a full load takes 4,314 shift cycles, 43.1 us at 10 ns.
scan_in[k] and scan_out[k] belong to chain k. Every chain enters and leaves
through a register at the west edge. The chain lengths and a flush of 1,024
bits through each chain without error are from ``make scan-shift`` on the final
netlists of the layouts of commit ba90857.

Shift mode meets setup by 8.066 ns at SS and hold by 9.7 ps at FF in the top's
whole run of commit 9fb7608, and by 8.098 ns and 13 ps in flat timing of both
levels on the same layout. rst_n and scan_in[0] to [15] take the ingress
budget of 530 ps, scan_in[16] and scan_out[16] the AXI4-Lite budget.

scan_en is held constant in both timed modes (0 in func, 1 in shift), so the
block's sign-off times no path from it. A change of scan_en at its port must
come at least 0.76 ns after a rising edge at the clock ports and at least
2.17 ns before the next one (SS; 0.44 and 1.04 ns at FF). A 10 ns shift clock
leaves room for that, and the functional period does not. The figures are the
worst paths from scan_en to the scan flops' scan enables, the clock gates'
test enables and the engines' scan_en pins, whose views carry the engines' own
trees, with scan_en freed in mode shift on the top's layout of commit ba90857
and the parasitics of its whole sign-off run (``make scan-en-settle``).


Port budgets
============

The budgets are external delays, input and output, on the clock named,
counted from the mean clock arrival at the block's registers (Clocks). Every
port is timed with a BUFx2_ASAP7_75t_R driver and a 5 fF load. The minimum
delay is 0 for every port, so the chip must hold each input until at least the
block's mean clock arrival.

=====================================  =======  ===========
ports                                  clock    delay
=====================================  =======  ===========
ing_*, rst_n, scan_in/out [0] to [15]  clk      530 ps
egr_*                                  clk      590 ps
s_axi_*, irq, axi_rst_n,               axi_clk  1,290 ps
scan_in/out[16]
scan_en                                clk      not timed (Scan)
=====================================  =======  ===========

Egress has the larger budget because the buffer manager that receives it sits
farther away. With these budgets the top's whole run of commit 9fb7608 met
setup by 12.0 ps at SS, on ``ing_valid[0]`` to channel 0's branch gate, and
hold by 9.7 ps at FF, and gave axi_clk 227 ps of setup slack at SS.


Power
=====

The block has one supply domain and no power switches. Full load is all 16
engines decoding and idle all engines waiting with both clocks running, with
the activity of the testbench's +test=workload and +test=idle runs. The own
check ``make idle-power`` gives, on the final netlists and parasitics of both
levels (the layouts of commit ba90857). The specification's figure is the
standard cells' (engines and the top's cells): 10.90 mW idle against 150.71 mW
under load, 7.23%, within the 15% limit.

===============  ===============  ===========  ==================
part             full load (mW)   idle (mW)    idle, of full load
===============  ===============  ===========  ==================
engines (16)     137.30           0.48         0.35%
top's cells      13.41            10.42        77.7%
standard cells   150.71           10.90        7.23%
SRAMs (64)       301.02           8.25         2.74%
whole block      451.73           19.15        4.24%
===============  ===============  ===========  ==================

The top's own cells draw most of their load power idle too, since the clk tree
above the branch gates, the hold buffers and leakage keep running. The SRAMs'
figures are those of their Liberty view, about 4.7 mW each under load against
the 1.5 mW that the specification's power budget assumes; the whole block's
ratio with them is for information only.

The sign-off command's figure for the whole block is 552.0 mW at TT, in the
top's whole run of commit 9fb7608. Of it, 18.5 mW are the top's own cells and
533.5 mW the macros: 16 x 8.556 mW for the engines at the figure of the
engine's own run, and 396.6 mW for the SRAMs, which holds 96.0 mW equal to 64
times the 1.5 mW that the locked limits give each SRAM, which the sign-off
command adds to the SRAM's Liberty power. The specification counts each SRAM at 1.5 mW in
all, so that figure and the static drop below are judged with more SRAM current
than specified; the item stands in the sign-off pending list.

Static IR drop
--------------

The drops of the two levels add, and the specification splits the 3% of each
rail as 1% inside an engine and 2% at the top.

=============  =======  =====================  =====================  ==========================
level          share    VDD                    VSS                    run
=============  =======  =====================  =====================  ==========================
engine         1%       0.17% (1.19 mV)        0.24% (1.64 mV)        engine, commit acaee31
top            2%       0.93% (6.53 mV)        1.00% (7.02 mV)        top, commit 9fb7608
both           3%       1.10% (7.72 mV)        1.24% (8.66 mV)        ``make ir-sum`` on those
                                                                      two runs
=============  =======  =====================  =====================  ==========================

Both levels' analyses are static, at a supply of 0.70 V and the power of the
sign-off command's power check (8.56 mW for an engine, 552 mW for the block,
which counts each SRAM at its Liberty power and 1.5 mW more; see Power). Each
takes its supplies as ideal: the engine along its 23 M6 pin shapes a rail, the
top along its 62 M9 straps a rail. The drop from the package bumps to the M9
straps, and any dynamic drop, are the chip's to analyse.


Bypass loop
===========

The engine's critical loop runs from its aligned register through the 128
lanes, the bypass select and rotator and an XOR back into the aligned
register, in one cycle (Capraia-LDPC specification, Bypass). The constraints
have no false or multicycle path. In the engine's whole run of commit 3bcd703
at SS, the worst path into the aligned register comes from ``ing_data[114]``
during the load, at +80 ps, and the worst register whose worst path is the
loop itself, ``u_aligner.aligned[264]`` from ``aligned[251]``, has +94 ps. So
the loop is met by at least 80 ps. A read-only session with the layout flow's
parasitics times the loop alone at +83 ps at SS over 17 cells, and at +613 ps
at FF. The engine's layout is unchanged since, and its run of commit acaee31
gave the same worst setup slack (+55.7 ps). Flat timing of both levels meets
every path of the hierarchy, the loop included.


SRAM view and what was not checked
==================================

The SRAM has a timing view at the typical corner only, which the constraints
derate by 10% at both corners. These rest on it and are estimates:

* every path that starts or ends at an SRAM pin, in the engine's port budgets
  for the memory ports and in the top's timing at SS and FF, with the slack of
  any such path;
* the SRAMs' power (301 mW of the 453 mW at full load) and with it the top's
  IR drop;
* the hold margin at the SRAMs' input pins, which the top repairs on its wires.

No port of the block reaches an SRAM without a register between them, so the
port budgets don't depend on that view. The SRAM has no layout of its own, so
LVS and DRC treat it as a black box with the pins of its LEF. The router
warned that at 5 SRAM pins no wire ends half a width inside the pin, and the
sign-off run's LVS, which passed, is the only check of those joins.

Timing not covered
------------------

The top is timed on the engine's Liberty views, which carry the engine's
derates. On the top's layout of commit f879202 the top's slack on them agreed
with flat timing within 0.7 ps at the ten worst engine pins of each check at
the slow corner (``make boundary-compare``), which has not run on the current
layout. Flat timing times the ports from the mean clock arrival at the top's
own registers, as the top's sign-off does.

Not checked
-----------

* Only scan shift is timed, with scan_en held at 1 (see Scan for the settling
  time that it needs). No capture mode is constrained, and no test pattern was
  generated or simulated.
* The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal and
  vias to the cells' pins, and the DRC deck ran on 456 of the die's 2,278
  windows, with 373,128 markers in 14 rules that stock blocks break too left
  unjudged (top's whole run of commit 9fb7608).
* Power leaves out glitches, because its activity comes from a run without cell
  delays.
* IR drop is static only, with ideal supplies at the block's straps.
* The shift mode was not searched for clock-domain crossings.
