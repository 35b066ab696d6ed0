Top clock trees and routing
===========================

The top was taken from its netlist to a detailed route with ``make route-top``, on the
netlist of ``make synth-top`` (28,850 cells with the 16 engines and 64 SRAMs, 11,717 flops)
and the views of the routed engine (``make views-engine``). The die is 667.44 x 332.64 um,
since the engine's outline follows its netlist. Global routing ended with no overflow and
setup met, but detailed routing left 4,248 violations at the SRAMs' pin edges, and the run
stopped there. Every figure rests on the engine's abstract and on the SRAM's typical-only
view, so all of them are estimates.

Placement
---------

The placement record listed about 33,000 buffers between synthesis and placement. Their
causes, and what the flow now does about each, are these.

The constant half of every SRAM's write mask came from one tie cell for all 2,048 pins,
which repair split behind 2,047 buffers. Each load now gets a tie cell of its own beside its
pin (``repair_tie_fanout``) once the cells stand, which adds 2,050 ties and no buffer.

Most long wires came from the stream buffers, whose registers and muxes the placer pulled
towards their ports, out of the band into the channels between engines and into the strips
along the die edge (7,838 egress and 4,196 ingress cells in a trial placement of this flow
without the blockages). Their wires then crossed an
engine, where only M7 is open, and repair strung buffers up the strip beside the engine. The
top's cells are now held to the band during global placement by two blockages, which go
before the port buffers are placed.

Every port now gets a buffer of its own at the die edge, which sign-off asks for. The net
between a stream port's buffer and the band crosses an engine row. Each of these 4,320 nets
has one strong driver (the input port's own buffer, a BUFx4, or a BUFx4 added in the band
for an output), is kept to M6 and M7 and is left whole by repair. Kept to M7 alone, in a
trial, the band overflowed at global route, because the jogs had no horizontal layer.

The scan chains are stitched after global placement. Chain k runs through the clk
registers of channel k and the shared clk registers nearest to engine k, then through the
engine. Every chain enters and leaves through one of the 32 westmost clk registers, matched
to the scan ports by height, and chain 16 takes the 351 axi_clk registers. Chains 0 to 15
hold 666 to 900 top registers each, plus the engine's 3,444.

==========================  ===================  ===================
Figure, after placement     Placement run 4      This run
==========================  ===================  ===================
Cells (no taps)             57,322               45,711
Buffers of repair_design    26,537 in 10,285     8,052 in 2,156
                            nets                 nets
Long wires found            8,744                2,382
Nets over blocks            1,246                33
WNS (ns)                    -0.058               +0.002
Worst hold (ns)             -0.008               +0.008
Utilization                 75.6%                75.2%
==========================  ===================  ===================

Clock trees
-----------

The clk tree reaches the 16 engine clock pins, whose insertion delay (354 ps at SS) it takes
from the engine's view, the branch gates and the top's own registers. Its latency runs from
495 ps at the engine pins to 880 ps at the registers, at the slow corner. The SRAM clock
pins are taken off before the tree is built and come back after it, each SRAM on a BUFx6f
of its own, the four of a channel behind one BUFx12 at the branch gate's output. Hung
lower in the branch, in a trial, they were clocked 115 ps after the engine's registers at
the fast corner (``wdata_in`` hold missed by 82 ps), and hung on the gate itself they slowed
the ICGx1 by 150 ps.

The axi_clk tree came out 485 ps ahead of clk's, because the tree builder balances each
clock on its own and clk's tree is long. Its root now gets small buffers until the mean
register arrivals agree at the slow corner::

  axi_clk: 19 buffers at the root; mean arrivals clk 758.8 and axi_clk 756.2 ps at the slow corner, 410.7 and 395.5 at the fast

Setup is repaired in functional mode, since with ``scan_en`` free its tree from the west
edge missed the 1,176 ps period by 3 ns, which only the shift mode asks it to meet at 10 ns.

Routing and what failed
-----------------------

The clock and route stages first estimated wires by the average wire of ``set_wire_rc``,
which gives the long M6 and M7 wires of the top two to three times their resistance. Repair
on the global routes then strung about 30 BUFx2 along the 620 um hop from engine 7's scan
output to its west register (1,070 ps, setup missed by 254 ps), and buffered some 5,000
other nets. With the extraction rules behind the estimates in every stage, as in
placement, global routing met setup:

=====================  =============  =============  ================  ==============
Figure                 Placed         Clock tree     Global route      Detailed route
=====================  =============  =============  ================  ==============
WNS (ns)               +0.002         +0.031         +0.003            not extracted
TNS (ns)               0              0              0                 not extracted
Worst hold (ns)        +0.008         +0.001         +0.010            not extracted
Hold buffers           0              11,045         11,565 more
Overflow               not run        not run        0                 
Router violations      not run        not run        not run           4,248
Cells (no taps)        45,711         60,361         76,851            76,851
Utilization            75.2%          75.9%          76.5%             76.5%
=====================  =============  =============  ================  ==============

Global routing left 15 gcell edges, and 169 after repair, one track over the 25% reserve,
all with free tracks. The open items, worst first:

- Detailed routing left 4,248 violations (2,355 metal spacing, 1,001 shorts and 662
  end-of-line keep-outs on M4 among them), nearly all where signal wires meet an SRAM's pins
  and its supply rails. The fakeregfile's pins are 24 nm squares at its west edge on M4, and
  its own M4 rails begin 24 nm east of them, in line with some of the pins, so a wire that
  lands on such a pin comes within the rail's spacing or onto it. Extraction then refused
  the layout (``RCX-0577 852 faults of the layout``), so the routed top has no timing yet.
  The cure has to give the pins room, in the macro's placement and grid or in the way the
  router enters them.
- Hold repair added about 22,600 buffers. Each input port has a minimum delay of 0 from the
  mean arrival, and with a clk tree of 760 ps the 5% derates on the reference register and
  on the capturing register, in different branches, cost about 75 ps at each corner, so an
  ingress input needs well over 100 ps of delay at the fast corner. At the fast corner the
  top's branch registers also come after the engine's registers, so every engine-to-top
  path needs hold buffers too.
- The branch gate's enable takes ``ing_valid`` (and ``egr_ready`` at the buffers' gates)
  straight from the port, with the gate about 300 ps above the registers that the port
  budget counts from. In an earlier run of this flow they missed by 15 to 50 ps. On the last
  global routes all of setup met, with 2.5 ps at the worst end.
- The clk tree is deep: 12 buffers from the pin to a branch gate. A planned trunk along the
  band would shorten every latency above, and with it the derate loss.
- The nets that the engines' scan outputs leave behind keep the port's name
  (``scan_out[k]``), which the netlist writer renames with a warning.

The ECO round, fill, GDS and the top's sign-off run were not reached, and the top was not
signed off. The engine's views are from its final layout, but no flat
timing across the levels was run.
