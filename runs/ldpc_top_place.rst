Top placement
=============

The top was placed with ``make place-top`` around the 16 engines, which come from the placed
engine's abstract (``make abstract-engine``), and the 64 frame SRAMs. The netlist of
``make synth-top`` did not exist yet, so these runs used a trial synthesis of the top's RTL
against the engine's slow view (24,024 cells, 9,355 flops, the engines and SRAMs among them).
Timing is at the slow corner with ideal clocks. Every figure rests on the engine's abstract
and on the SRAM's typical-only view, so all of them are estimates.

Floorplan
---------

The die is 667.44 x 331.56 um (2.01:1). The south row of engines is placed R0 and the north
row MX, 11.664 um apart, with the 79.92 um band between the rows and 4.32 um to the die
edge. SRAM j of each engine stands in the band just east of the engine's pin group for port
j, with its pin edge facing those pins across 2.16 um. The slots lie 22.680, 36.126, 47.898
and 61.398 um east of the engine's origin, which leaves 3.4 to 5.1 um between neighbouring
SRAMs. The south row's SRAMs stand on the band's floor at y = 129.60 um and the north row's
hang from its ceiling at y = 168.48 um, so a 5.3 um strip of rows runs the length of the band
between them. Rows stop 1.08 um from every block.

Ingress pins are on the south edge and egress pins on the north edge, under and over their
engine column, on M7. The AXI4-Lite, interrupt, clock, reset and scan pins are on the west
edge within the band, on M4 and M6. The grid has M1 and M2 rails, M5 and M6 straps in the
band and the channels, M7 straps over the whole die, which take the engines' M6 pins, and M8
and M9 above them.

Runs
----

In the first run the placer's timing-driven repair, which works on the half-spread cells,
added 3,354 um2 of cells (``GPL-1013 Total timing-driven delta area: 3354.30 (+75.69%)``),
and the placed top had 62,294 cells. Most buffers sat on the port nets that cross an
engine (4,063 on ``ing_data``, 2,655 behind the egress buffers' outputs, 2,310 behind the
ingress buffers' outputs) and on ``scan_en`` (1,292). The placer's repair was then turned off
(``-keep_resize_below_overflow 0``), so that the buffers are planned once, on the final
placement.

A second run also gave ``repair_design`` a wire length limit of 250 um, to leave the nets over
the engines whole. It found more long wires instead (12,467 against 8,491 without it), and
the limit was dropped.

The fourth run is the current flow. It moved the west pins 1 um inside the band after the
floorplan check found ``scan_in[10]`` 0.012 um above the band's top, and it used the engine's
views from the second synthesis of the engine.

=================  ==========  ==========  ==========  ==========
Figure             Run 1       Run 2       Run 3       Run 4
=================  ==========  ==========  ==========  ==========
Placer repair      on          off         off         off
Wire length limit  none        250 um      none        none
WNS (ns)           +0.022      +0.015      +0.021      -0.058
TNS (ns)           0           0           0           -0.135
Worst hold (ns)    -0.008      -0.008      -0.008      -0.008
Cells (no taps)    62,294      58,280      57,152      57,322
Utilization        75.5%       75.6%       75.5%       75.6%
SLVT cells         5.5%        6.1%        6.4%        6.0%
=================  ==========  ==========  ==========  ==========

Utilization counts the engines and SRAMs (158,225 um2), which leaves 8,969 um2 of the top's
own cells and taps in run 4. No global route was run, so there is no overflow figure.

The miss in run 4 is one path from the west pin ``scan_in[15]`` across the die to engine 15's
``scan_in``: 530 ps of input delay, 14 buffers over about 650 um (439 ps) and 225 ps of setup
inside the engine. The RTL still wires each top scan input straight to its engine. Once the
top's chains are stitched, chain k will enter through a top register at the west edge and
then run through engine k's buffers, and this path goes away. The functional paths have
positive slack.

Open items
----------

The top still has about 33,000 more cells after placement than after synthesis. The repair
counts 8,744 long wires and 1,246 nets "into or over blocks that need sharper edges", and it
adds one buffer behind each of 2,047 copies of the single tie cell that holds the low half of
every SRAM's write mask. Whether these buffers cost power or routing has not been measured.
Hold is not repaired, the 17 scan chains are not stitched, and the clock tree, routing and IR
drop are not covered by these runs. ``ldpc_top_place.png`` is ``2_place.png`` of
``make picture-top`` from run 4; at this size the standard cells do not show.
