Top clock trees and routing
===========================

The top was taken from its netlist to GDS with ``make gds-top``, on the netlist of
``make synth-top`` (28,850 cells with the 16 engines and 64 SRAMs, 11,717 flops) and the
views of the routed engine (``make views-engine``). The die is 667.44 x 332.64 um, since the
engine's outline follows its netlist. The first detailed route, on commit 1115eaf, left
4,248 violations at the SRAMs' pin edges. With the SRAM pin strips blocked on M5 (commit
65dc59c) the route closed with no violation, and the ECO stage found nothing to repair.
The present layout is from commit 6816e37, which gave the SRAMs a denser power grid (see
Power grid), built from an empty build folder. Every timing figure rests on the engine's
Liberty views and on the SRAM's typical-only view.

.. image:: ldpc_top_route.png
   :alt: The routed top: two rows of eight engines, the SRAM band between them, stream wires on M7 over the engines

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

Routing
-------

The clock and route stages first estimated wires by the average wire of ``set_wire_rc``,
which gives the long M6 and M7 wires of the top two to three times their resistance. Repair
on the global routes then strung about 30 BUFx2 along the 620 um hop from engine 7's scan
output to its west register (1,070 ps, setup missed by 254 ps), and buffered some 5,000
other nets. With the extraction rules behind the estimates in every stage, as in
placement, global routing met setup:

=====================  =========  ==========  ============  ==============  =========
Figure                 Placed     Clock tree  Global route  Detailed route  Final
=====================  =========  ==========  ============  ==============  =========
WNS (ns)               +0.002     +0.031      +0.008        +0.004          +0.004
TNS (ns)               0          0           0             0               0
Worst hold (ns)        +0.008     +0.001      +0.010        +0.005          +0.005
Hold buffers           0          11,045      12,129 more
Router violations      not run    not run     not run       0               0
Cells (no taps, fill)  45,711     60,361      76,710        76,710          76,710
Utilization            75.2%      75.9%       76.4%         76.4%           76.4%
=====================  =========  ==========  ============  ==============  =========

Global route, detailed route and final are from commit 65dc59c (global and detailed route
timing on the estimates and on extracted wires respectively, the worst of both modes and
both corners). Global routing left 111 gcell edges one track over the 25% reserve after
repair, all with free tracks.

The same flow on commit 6816e37, with the denser grid below, gave (stage figure files under
the layout's reports folder, worst of both modes and both corners):

=====================  =========  ==========  ============  ==============  =========
Figure                 Placed     Clock tree  Global route  Detailed route  Final
=====================  =========  ==========  ============  ==============  =========
WNS (ns)               +0.089     +0.037      0.000         +0.002          +0.020
TNS (ns)               0          0           0             0               0
Worst hold (ns)        +0.007     +0.006      +0.010        +0.005          +0.006
Router violations      not run    not run     not run       0               0
Cells (no taps, fill)  45,728     63,027      76,322        76,322          76,331
Utilization            75.2%      75.9%       76.4%         76.4%           76.4%
=====================  =========  ==========  ============  ==============  =========

Global routing left 213 gcell edges over the adjusted capacity (the 25% reserve), by 215
tracks in all, every one with free tracks, so no edge overflows. Detailed routing took nine
rounds; rounds 7 and 8 stood at about 500 violations, and round 9 left 2. The router named
wires over ``g_channel[2].u_engine`` as their cause; the mending step did not clear them,
and one round of rerouting from the guides did (453, 438, then 0 violations). The ECO stage repaired
setup from +0.002 to +0.020 ns with 9 cells, for the margin that the sign-off command's
extraction asks for (runs/signoff_whole.rst).

Hold buffers by cause
---------------------

Hold repair names every buffer it adds ``holdN``. The clock stage's are those that already
stand in its netlist (``3_clock.v``), and the rest come from global route (the ECO added none
to this layout). ``make hold-buffers`` (``scripts/hold_buffers.tcl``) loads a stage of the
top, frees ``scan_en`` as the repair does, and follows each hold buffer to the worst hold path
through its output at the fast corner. The two ends of that path give its class, and the path
gives the clock arrivals and the hold requirement. It writes one line a buffer to
``hold_buffers.tsv`` and a summary by class to ``hold_buffers.txt``. ``HOLD_STAGE=3_clock`` or
``4_1_global_route`` counts an earlier stage on that stage's own estimate. Given a database
without hold buffers, or a missing parasitics file, it fails.

A path counts as a stream port path if it starts at an ``ing_*`` or ``egr_*`` port or ends at
one. Otherwise the end decides: an engine pin, an SRAM pin, or a register of
``u_register_file``, ``u_config_pipeline`` or ``u_axi_slave`` (AXI4-Lite inputs go there too).
The rest are split into scan hops (ending at an SI pin), engine outputs into the top's
registers, paths between the top's own registers, and the reset and scan enable ports.

The counts below are from copies of the current layout (commit 2ae0544's top on the engine
of commit 3bcd703) taken before both levels were rebuilt: ``final.odb`` (sha256 9dd58a07...),
``final.spef`` (93b062fe...), ``3_clock.odb`` (ab6cf82e...) and ``4_1_global_route.odb``
(6695f3c2...), with the engine's views of that layout (``ldpc_engine_FF.lib`` 6f9b2376...).
The hold requirement is the library's hold time plus the 8 ps of uncertainty. The launch
clock is the arrival at the launching register's or block's clock pin, and for a port the
early arrival at the reference register that its input delay counts from. The capture clock
is the late arrival at the capturing pin. The need is the delay that the path would lack
for the flow's 10 ps hold margin without its hold buffers, so a negative need is a path that
would meet without them. All are medians at the fast corner, in ps, on the final layout with
its parasitics.

=========================================  ======  ============  ==========  =====  =========  ======  =======  =====
Class                                      Tree    Global route  Area (um2)  Ends   Hold req.  Launch  Capture  Need
=========================================  ======  ============  ==========  =====  =========  ======  =======  =====
Stream ports                               9,265   187           788.7       2,083  5.6        391     452      32.2
Engine inputs                              0       0             0           0      ..         ..      ..       ..
SRAM pins                                  809     2,968         305.2       1,150  58.0       208     418      11.2
Register file and configuration pipeline   782     427           102.3       363    14.0       376     445      45.7
Others: engine outputs into top registers  382     2,592         249.6       854    14.2       208     455      4.4
Others: scan hops                          1,648   1,051         200.7       2,370  16.7       393     452      2.5
Others: between top registers              142     602           58.8        268    14.7       398     453      -21.3
Others: reset and scan enable ports        14      0             1.4         10     ..         ..      ..       ..
Total                                      13,042  7,827         1,706.7
=========================================  ======  ============  ==========  =====  =========  ======  =======  =====

The clk registers' mean arrival at the fast corner is 423 ps. For the engine and SRAM classes
the launch is the engine's clock pin, and the engine's own tree and clock-to-output add about
235 ps behind it (``mem_wdata[35]`` of ``g_channel[5]`` leaves the engine at 442 ps).

Stream ports are nearly all ``ing_data`` bits into the ingress buffers' spare registers
(9,377 buffers). Each input's minimum delay of 0 counts from the reference register that
``at_mean_arrival`` picks (``g_channel[15].u_egress.out_data[0]``), clocked at 391 ps early,
and the spare register that captures it is clocked at 452 ps late. About 40 ps of that gap is
the 5% derates, early on one branch and late on the other, with no common path credited
between a reference pin and a capturing register. The rest is that the spare registers come
a little after the mean, behind the branch gate and the spare gate. The port's buffer and
the wire over the engine give about 40 ps, so each bit lacked about 30 ps, which the repair
built from four or five BUFx2 and BUFx4 (60 ps on the median path, so 38 ps of slack).

The SRAM pins need 50 ps of hold from a typical view that stands in at both corners. Their
data leaves the engine's own registers, and the SRAM clock, one BUFx12 at the branch gate and
a BUFx6f at each SRAM (40 ps into the 50 fF of its two clock pins), comes 11 ps too late for
the margin. The engine's outputs into the egress registers are short of the margin by about
4 ps in the same way. The register file's writes into the configuration pipeline cross from
axi_clk to clk. The clock stage balances axi_clk's mean arrival with clk's at the slow corner
(741.2 and 740.2 ps), and at the fast corner axi_clk is then 27 ps ahead (392.3 against
419.4 ps). Scan hops join registers of different gated branches, whose clocks are 59 ps apart
before a CRPR credit of 44 ps. No engine input needed a buffer: with
``scan_en`` free, the least hold slack at an engine input is 44 ps (``scan_en``), and 46 ps at
``ing_data``.

Most of the global-route buffers went to ends that met the margin already. Just before the
global-route repair, 672 ends were under the 10 ps margin (worst -2.6 ps, in a session that
reran the stage's steps on the copied ``3_clock.odb``), and the repair added 7,755 buffers.
``g_channel[5].u_ram1.u_macro/wdata_in[3]`` had 21.3 ps of slack before it and 73.4 ps after
it, through four new buffers. On the final layout the SRAM pins and the engine outputs have
77 and 76 ps of hold slack on the median buffered path. The router keeps slack in hand at
ends that meet the margin unless it is told not to, and only an option of its own does that,
which belongs in ``tools/``.

At the clock stage of this layout, hold repair with ``scan_en`` free went on to repair setup
with ``scan_en`` free as well (9,962 ends, the scan enable tree 2.4 ns late), and removed
2,016 buffers, added 4,404 and resized 50,412 cells, which the comment on
``repair_hold_both_modes`` does not intend.

Fixes at the clock tree and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run below started from the copied placement (``2_place.odb``) and ran the clock stage
and global route only, with the copied engine views, in a scratch folder, one run at a time.
The first row is the flow of commit 72ac1ce on that placement, whose tree stage reproduces
the build's figures exactly. Setup and hold are the stage figures at global route, and the
edges are the gcell edges over the adjusted capacity after repair (every one with free
tracks, so none overflows).

====================================================  ===================  ===========================  ======  ==========  =========  =====
Run                                                   Tree: buffers (um2)  Global route: buffers (um2)  Cells   Setup (ns)  Hold (ns)  Edges
====================================================  ===================  ===========================  ======  ==========  =========  =====
Flow of commit 72ac1ce                                13,048 (1,073.0)     20,890 (1,710.1)             76,343  0.034       0.010      214
Delay cells freed (commit 2505958)                    10,128 (795.8)       14,728 (1,095.9)             67,386  0.031       0.010      25
SRAM clocks on BUFx12f (commit c4464b6)               8,806 (696.5)        12,332 (925.9)               65,178  0.018       0.010      23
axi_clk balanced at the fast corner (commit d3d7a96)  8,442 (671.3)        11,791 (884.7)               64,898  0.020       0.010      24
Tried: ingress spare gates moved up                   12,914 (1,001.0)     18,675 (1,373.6)             72,125  0.015       0.010      113
Trial: repair of missed ends only                     7,426 (597.8)        7,745 (616.2)                60,965  0.034       0.010      22
====================================================  ===================  ===========================  ======  ==========  =========  =====

The platform bars the kit's delay cells (HB1xp67 to HB4xp67) along with its other ``*xp*``
cells. With the RVT ones freed, the repair takes them for most of its work (at global route
4,826 HB1xp67, 4,284 HB3xp67, 2,403 HB2xp67 and 1,032 HB4xp67 against 2,180 BUFx2). An
HB4xp67 gives about 40 ps at the fast corner in the area of a BUFx4, where a BUFx2 gives
11 to 15 ps. The stream ports went from 9,448 buffers to 4,161 for about 2,080 ends in both runs.

A BUFx12f drives the SRAM's two clock pins in about 27 ps where the BUFx6f took 40. The
SRAM pins then took 2,103 buffers at global route instead of 4,122. The worst setup path at
global route is ``ing_valid[2]`` into its branch gate in that run (+17.9 ps), a path that the
SRAM clocks do not reach.

Balanced at the slow corner, axi_clk's root buffers left it 27 ps ahead of clk at the fast
corner. Balanced at the fast corner (21 buffers instead of 19), it is 45 ps behind clk at the
slow corner (785.8 against 741.1 ps). The crossing from the register file into the
configuration pipeline then took 318 buffers instead of 388, and ``scan_en`` into the AXI
registers 63 more. The setup of axi_clk's paths into clk at the slow corner rose from +48.4
to +168.7 ps at global route, since fewer hold buffers stand on them. The rest of the
difference in the totals is the spread between runs: the SRAM pins and the engine outputs,
which axi_clk does not reach, moved by about 400 buffers.

Moving each ingress spare gate's clock pin one buffer up its branch clocked the spare
registers earlier, and their ports took 2,685 buffers at the tree instead of 4,134. The
extra load slowed whole branches, though: the SRAMs' capture clock went from 413 to 456 ps
and the egress registers' from 450 to 489 ps, and the total rose. It was not kept.

The last row is a trial only, beside the first two fixes: the same flow with the hold
repair told to keep nothing in hand at ends that already meet the margin, through the
router's option of its own for that. The global-route repair then added 319 buffers instead of 3,550, and
the tree's repair 7,426 instead of 8,806. The option would go into ``tools/`` and
``repair_hold_both_modes``. Whether the slack kept in hand now is what holds sign-off's hold
at +2.5 ps after detailed routing was not checked.

What remains at global route after the three fixes, as counted on the run of commit d3d7a96:

========================================  =======  =====  ==============================================================
Class                                     Buffers  Need   Cause
========================================  =======  =====  ==============================================================
Stream ports                              4,135    18.3   derates between the reference register and the spare registers
Scan hops                                 2,704    2.2    clocks of different branches
Engine outputs into top registers         1,882    0.4    padding at global route (661 at the tree)
SRAM pins                                 1,842    5.1    padding at global route (1,452 at the tree)
Register file and configuration pipeline  780      23.8   the crossing, the AXI4-Lite ports and scan_en
Between top registers                     391      -20.9  padding at global route (223 at the tree)
========================================  =======  =====  ==============================================================

The stream ports stay because their budgets count from the mean arrival, and the one way
tried here to clock the port registers earlier slowed their branches. The padding at global
route stays until the repair is told to leave ends that meet the margin alone.

Not run: detailed route, ECO, extraction and sign-off of a layout with the delay cells, and
the own checks on it (the simulator's models of the HB cells included). Every run here used
the engine's views without derates, and the rewritten views will move the engine classes.


Layouts with the engine's derated views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From commit 7a51b5b the engine's views carry the engine's own derates (flat_timing.rst,
"Views with the engine's derates"), which raise the hold and setup arcs at every engine
input. The top was laid out again from its floorplan in ``build/`` at 4 threads, four times
as the fixes came in. The figures are the flow's own stage reports; the sign-off figures are
from ``signoff run --only corners,parasitics,slack,electrical`` on each final layout (40
minutes, 4 cores), which is no sign-off.

==============================  ===============  ===============  ================  ======  =====  ================================
Layout of commit                Tree (ns)        Global route     Final (ns)        Cells   SLVT   Sign-off timing checks
==============================  ===============  ===============  ================  ======  =====  ================================
7a51b5b, derated views          +0.008 / 0.000   -0.029 (stop)    not reached       80,567  4.2%   not run
72ac1ce, second setup repair    +0.008 / 0.000   +0.021 / +0.010  +0.024 / 0.000    80,603  4.5%   pass, +0.0305 / +0.0027
f879202, hold fixes             -0.012 / +0.001  +0.012 / +0.010  +0.021 / +0.004   67,846  8.1%   slew fails, +0.0158 / +0.0089
118501f, delay cells for hold   +0.005 / +0.010  +0.013 / +0.010  +0.020 / +0.009   68,816  3.5%   slew fails, +0.0298 / +0.0085
498d140, ECO, scan_en free      as 118501f       as 118501f       +0.020 / +0.009   69,217  4.1%   pass, +0.0298 / +0.0084
==============================  ===============  ===============  ================  ======  =====  ================================

Each pair is setup / hold in ns. On 7a51b5b the hold repair at global route put in 15,117
buffers, whose loads took the worst setup path (``egr_ready[2]`` into engine 2's egress head
gate) from +12.7 to -28.7 ps, below the -24 ps that detailed routing starts from. A second
setup repair after the hold repair, on the same routes (commit 72ac1ce), brought it to +21 ps.

On f879202 sign-off found 23 pins over the 320 ps slew limit at its slow corner, the worst
353 ps at the input of ``max_cap275077`` and the scan enables of engine 9's egress
registers. Their driver was an HB1xp67, named ``load_slew236876``: freed for the whole flow,
the delay cells had served slew repair and setup repair as buffers too. The flow's own
extraction saw no pin over. From commit 118501f the cells are freed around each hold repair
and barred again after it, and the SLVT share fell from 8.1% to 3.5%.

That was not the whole cause. On 118501f sign-off found 41 pins over the limit, the worst
334 ps at the scan enables of engine 11's ingress spare registers, behind a BUFx2
(``load_slew201898``) with 40 loads. The layout's slew repair runs in the functional case,
where scan_en is held at 0 and its nets carry no slew: this flow read 20 ps at those pins,
and 342 ps with scan_en free, with 80 pins over 320 ps. Sign-off times slew in both modes
alike. The ECO stage now repairs slew with scan_en free (498d140); the earlier stages
still repair it in the functional case. On that ECO (410 buffers, 510 cells resized) the
sign-off command's timing checks pass, electrical included: setup +29.8 ps, hold +8.4 ps.

``make hold-buffers`` on the final layout of commit 118501f counts 16,054 hold buffers
(1,210.2 um2: 11,485 from the tree's repair and 4,569 from global route's), against 20,869
(1,706.7 um2) on the layout of commit 2ae0544::

  class                                        tree  route    all area_um2   ends   need
  stream ports                                 4039     39   4078    363.8   2081   22.1
  engine inputs                                   0      0      0      0.0      0      -
  SRAM pins                                    4885   1239   6124    470.1   3182   10.4
  register file and configuration pipeline      396     65    461     36.9    272   21.4
  others: engine outputs to top registers       655   1507   2162    144.8   1109   -0.4
  others: scan hops                            1442   1449   2891    171.5   2801    2.2
  others: between top registers                  57    270    327     22.2    158  -19.1
  others: reset, scan_en                         11      0     11      0.8      7      -

The SRAM pins took 6,124 buffers here against the 1,842 that the trial runs above left at
global route (4,885 of them at the tree). Those trials used the views without derates and
the delay cells free for every repair; which of the two moved the SRAM pins was not
established. The stream ports and the scan hops stay for the reasons given above.

Core margin at the south and north edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off read-back found the top's GDS 23 nm past its outline at the south and north
edges: the M1 and M2 rails of the edge rows, their vias, the M5 straps that end on them and
the edge cells' GCut reach past a row's edge, and the rows stood on the die's edge. From this
change the rows stop one row (0.27 um) short of the south and north edges; the die, the
engines, the SRAMs and the grid's pitch stay, and the west and east edges keep their rows on
the die's edge, where nothing reaches past it. The top's read-back of the GDS
(``scripts/handoff_gds.py``, with the outline of the LEF) on the final layout below::

  gds: ldpc_top with 225 cells below it, 667.440 x 332.640 um within the LEF's 667.44 x 332.64 um

against, on the layout of commit 46311ce rebuilt by the release run::

  FAIL: the layout spans (0,-0.023;667.44,332.663) um, past the LEF's 667.44 x 332.64 um on 17 layers

The whole hand-off read-back (``make handoff-check``) has not run on it, since the hand-off
set is built from a release run's databases.

Laid out from the floorplan at 4 threads, in a build folder of its own, with the engine's
views unchanged. Flow figures are setup / hold in ns; sign-off is ``signoff run --only
corners,parasitics,slack,electrical`` at 4 cores (33 to 38 minutes), which is no sign-off.

==========================================  ===============  ===============  ================  ======  =====  ================================
Layout                                      Tree             Global route     Final             Cells   SLVT   Sign-off timing checks
==========================================  ===============  ===============  ================  ======  =====  ================================
core margin, ECO as at 498d140              +0.019 / +0.001  +0.023 / +0.010  +0.021 / +0.010   67,375  5.6%   slew fails, +0.0229 / +0.0082
core margin, crossing drivers by length     as above         as above         +0.021 / +0.010   67,375  5.6%   pass, +0.0233 / +0.0081
trial: nets cut at the band's edge (route)  +0.000 / +0.010  +0.016 / +0.010  -0.028 / -0.010   72,724  4.8%   not run (dropped)
==========================================  ===============  ===============  ================  ======  =====  ================================

On the first layout sign-off found one pin over the 320 ps slew limit, at SS in both modes:
``output220794/A`` at 354.9 ps, the output buffer of ``egr_data[947]`` at the north edge.
Its crossing net runs 200 um from a BUFx4 at the band's south side (engine 7's egress) over
the band and engine 15. This flow read 294 ps there on the final layout, and 182 ps at the
start of the ECO, where crossing drivers are judged against a 250 ps limit: on the same route
the net's capacitance rose from 31 to 48 fF, nearly all of it coupling, once the ECO had
routed its neighbours again, and sign-off read 1.21 times this flow's final figure. The
ECO now gives the strong driver (BUFx8) to every crossing net that slews over 200 ps at its
start or runs further than 170 um (663 drivers, against 177 before); those are the nets that
cross the band as well as an engine row. This flow then read the worst crossing load at 271
ps, and sign-off 308.3 ps at ``output220679/A`` (its flow figure 243 ps, a ratio of 1.27),
with setup +23.3 ps
(``g_channel[5].u_egress.in_ready`` into engine 5's ``egr_ready``) and hold +8.1 ps at FF.

The trial cut every such net at the band's near edge with one more buffer, so that the
crossing net spanned one engine row. Repair then put 8,604 buffers on the band's new nets,
the cells rose by 5,300 and the route stage missed setup by 28.5 ps at
``egr_data[1126]``, behind a clock launch of 872 ps; it was dropped.

``make hold-buffers`` on the final layout counts 13,807 hold buffers (1,012.5 um2: 4,742
from the tree's repair and 9,065 from global route's), against 16,054 on the layout of
118501f.

Power grid
----------

The second whole sign-off run read a static drop of 2.46% on VDD and 2.42% on VSS at an
SRAM at the band's east end, against the top's 2% share. The SRAMs draw about ten times the
current of logic for their area, and took their supply only where the core's M5 straps
(5.4 um pitch, one or two a rail over each SRAM) cross their own M4 rails, with M8 and M9 at
21.6 um above. ``make ir-band-model`` models a slice of the band (eight SRAMs at the
spacing of one engine column, 4.7 mW each, fed over M9, the platform's wire resistances)::

  ir-band-model: grid before: Percentage drop  : 2.19 %
  ir-band-model: grid after: Percentage drop  : 0.67 %

In the grid before, the largest currents ran in the M8 straps between M9 straps and in the
single M5 strap over each SRAM. The grid after has M8 and M9 at 10.8 um, and over each SRAM
a macro grid of wide M5 straps (0.312 um at 2.7 um, clear of the pin edge) joined to the
SRAM's M4 rails and to the M6 straps. M8 and M9 carry no signals, so the denser straps take
no routing tracks; over the SRAMs M5 keeps about three quarters of its tracks, and the route
above still closed. The sign-off command's figure on the whole top was 1.12 times the
model's for the grid before; its figure for the grid after is in runs/signoff_whole.rst.

SRAM pins
---------

The first detailed route left 4,248 violations (2,355 metal spacing, 1,001 shorts and 662
end-of-line keep-outs on M4 among them), 4,021 of them within 0.1 um of an SRAM's west
edge::

  NEW M5 ( 65724 127116 ) ( * 129660 )
  NEW M4 ( 65724 129660 ) VIA45
  + ROUTED M4 ( 65730 129660 ) RECT ( 5 -12 55 12 )

The fakeregfile's pins are 24 nm squares on M4 at x = 0 to 0.024 um, its M4 supply rails
start at x = 0.048 um in line with some of them, and its M4 obstruction starts at 0.1 um.
The router entered the pins from M5. The via's M4 enclosure (46 nm) already reaches 11 nm
past the pin, and the minimum-area patch that the router then adds runs east to 0.067 um,
onto the rail. Extraction refused the layout (``RCX-0577 852 faults of the layout``).

The route stage now puts an M5 blockage over each SRAM's pin strip (x = 0 to 0.1 um, full
height) before global routing, so every pin is entered by an M4 wire from the west, and the
finish stage removes the 64 blockages before the final views. Detailed routing then left
47 markers (27 dead ends where more nets than tracks met, a few end-of-line and minimum-area
markers). The router's mending step cleared all but three shorts between crossing nets on
M7 at the die's east edge, over engine 15, and one round of rerouting those four nets from
their guides cleared those. The route stage does both and fails if any marker is left.

Open items and notes, worst first:

- Hold repair added 20,869 buffers to the present layout (1,706.7 um2), 9,452 of them on
  the ingress data ports, whose budgets count from the mean clock arrival. With the delay
  cells freed, the SRAM clocks on BUFx12f and axi_clk balanced at the fast corner the flow
  adds 11,791 through global route
  (see Hold buffers by cause). Most of the rest is the global-route repair padding ends
  that already meet the margin, and the derates between the reference register and the
  port registers.
- The branch gate's enable takes ``ing_valid`` (and ``egr_ready`` at the buffers' gates)
  straight from the port, with the gate about 300 ps above the registers that the port
  budget counts from. In an earlier run of this flow they missed by 15 to 50 ps. On the last
  global routes all of setup met, and the worst setup path of the final layout is still this
  one (``egr_ready[8]`` to a spare-data gate of channel 8, +4 ps).
- The clk tree is deep: 12 buffers from the pin to a branch gate. A planned trunk along the
  band would shorten every latency above, and with it the derate loss.
- The nets that the engines' scan outputs leave behind kept the ports' names
  (``scan_out[k]``), which the netlist writer changed in the netlist but not in the
  parasitics. The finish stage now renames them (``scan_out_K_unbuffered``) and gives the
  ports' nets the ports' names.
- The router warns (DRT-9999) that at 5 SRAM pins no wire ends half a width inside the pin
  (first: ``g_channel[11].u_ram3.u_macro/wmask_in[57]``), so that a merge of macro and top
  might not join them. The SRAM has no layout of its own in the GDS, so only the sign-off
  run's LVS can judge this.

- The router warned (DRT-9860) that nets leave the layers that they are kept to. On the
  detailed route of commit 6816e37, 200 of the 4,320 crossing nets have wire off M6 and M7:
  144 of them less than 1 um (pin access), 56 more, at most 68 um of a 160 um net, 1,263 um
  of their 31,189 um in all. Their delay is in the extracted timing of the sign-off run;
  these nets were not inspected one by one.

The top's whole sign-off run and the flat timing across the levels have their own records
(runs/README.rst).

Layout of commit ba90857
------------------------

The top was laid out again from RTL, with the mend of the AXI response valids (runs/axi_reset.rst),
by the same flow and settings, against the engine's views rebuilt with it. The flow's own
figures, from its stage reports (setup at SS, hold at FF, cells with taps, areas with taps
and macros):

==================  ========  =========  ======  ===============  ==========
Stage               WNS (ns)  Hold (ns)  Cells   Cell area (um2)  Router DRC
==================  ========  =========  ======  ===============  ==========
detailed placement  +0.125    +0.007     46,371  167,045.5        not run
global route        +0.016    +0.010     74,068  169,194.1        not run
detailed route      +0.010    +0.010     74,068  169,194.1        0
ECO and final       +0.022    +0.010     74,417  169,282.3        0
==================  ========  =========  ======  ===============  ==========

Global routing left 66 gcells over the reserve in its congestion report, and the router
ended with no violation. The sign-off run's own extraction gives setup +12.0 ps and hold
+9.7 ps on this layout (runs/signoff_whole.rst). The clk tree's mean arrival at the top's
registers is 861 ps at SS against 781 ps on the layout of commit fb4965c, and the cause was
not looked into.
