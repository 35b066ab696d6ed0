Engine placement
================

The engine was placed from the synthesized netlist of ``make synth-engine`` (29,605 cells,
3,444 flops, 3,869 um2) with ``make place-engine``, which runs the floorplan, global
placement with the scan chain, and repair with legal placement. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the functional SDC, 5% OCV, 35 ps of setup uncertainty and ideal
clocks, because the clock tree is not built yet.

Outline
-------

The outline follows from the cell area and the top's frame. The scan swap adds 251 um2, and
8% is kept for the clock tree and repair, so the core at 52% is
(3,869 + 251) x 1.08 / 0.52 = 8,556 um2. The width is chosen so that the top, eight engines
and seven 11.664 um channels across and two engines and the 79.92 um band up, with 4.32 um
margins, comes out 2:1. That gives a die of 72.144 x 121.500 um (core margin 0.54 um), and a
top of 667.44 x 331.56 um (2.01:1).

The 803 signal pins lie on the north edge, on M3 and M5, in this order from west to east:
ingress, SRAM port 0, the lower half of the threshold table, SRAM port 1, clock, reset, scan
and the SRAM controls common to all four, SRAM port 2, the upper half of the table, SRAM port 3, egress.
Each group gets edge length in proportion to its pins. The supply pins are the M6 straps.

Results
-------

The worst paths after placement (``build/ldpc_engine/layout/reports/2_place.setup.rpt``)::

  u_bank.g_row[26].value[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1098.6  986.9  111.6 (MET)
  u_bank.g_row[31].value[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1098.6  983.1  115.5 (MET)

The worst path starts at an aligned register (``u_aligner.aligned[179]``) and ends in the
syndrome bank (``u_bank.g_row[26].value[6]``), 17 cells with the start register. The
inverter and the lane's count and compare take 263 ps (five cells), the flip fans out
through two buffers to the update's rotators (104 ps), and the inverse rotator in
``u_update.g_column[13].u_rotate`` is five levels (an AO22, then four AO32) of 50 to 90 ps
each (329 ps). The row merge and the bank's load select take the rest. The bypass loop
(aligned register, lane, ``u_bypass`` select and rotator, XOR into the aligned register) is
15 cells and 975 ps, with 128 ps of slack. Both are rotator chains, so the
rotators are where later time would be found.

=================  ==========  ==============  ==========
Figure             Floorplan   Global (CI)     Placed
=================  ==========  ==============  ==========
WNS (ns)           +0.153      +0.012          +0.112
TNS (ns)           0           0               0
Worst hold (ns)    -0.007      -0.007          -0.007
Cells (no taps)    29,605      30,851          30,684
Cell area (um2)    4,158.8     4,287.8         4,296.4
Utilization        48.6%       50.1%           50.2%
SLVT cells         0.9%        0.8%            2.0%
=================  ==========  ==============  ==========

The target for this step, a worst setup slack of -0.059 ns or better, is met by 0.171 ns.
Hold is shown with ideal clocks and is not repaired at this stage. No global route was run,
so there is no overflow figure. ``signoff run --early`` on ``2_1_global.def`` gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed. The picture
``ldpc_engine_place.png`` is ``2_place.png`` of ``make picture-engine``.

Faults found on the way
-----------------------

Before the first synthesis, the flow was brought up on a throwaway netlist, and three faults
were found and fixed there.

The scan swap first left 2,874 flops unclocked (``check_setup``: "There are 2874 unclocked
register/latch pins"). The swap makes each flop again, because ``swapMaster`` refuses masters
with different pin counts, and it copied only pins of type SIGNAL, which left out CLK. It now
copies every pin that is not a supply.

With SI open until the chain is stitched, the floorplan had 2,874 unconstrained endpoints.
SI now takes the flop's own QN until the chain is stitched after global placement, which
keeps every endpoint timed and adds no pull between flops.

In the first floorplan 26 pins stood in line with an M5 strap (within its width and one
spacing), so their wires would have had to jog before dropping into the core. The strap
columns, with 0.1 um on each side, are now closed to pins, and no pin stands in line with a
strap.

Not checked yet
---------------

Clock tree, hold repair, the shift mode's timing, routing and congestion, IR drop and the
abstract's accuracy against a routed engine are not covered by this run.
