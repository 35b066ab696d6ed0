Engine clock tree and routing
=============================

The engine was taken from placement to GDS with ``make gds-engine views-engine
picture-route-engine``, on the netlist of ``make synth-engine`` (29,617 cells, 3,444 flops).
The new stages are the clock tree (``clock.tcl``), global route with repair and detailed
route to M6 (``route.tcl``), an ECO round on the extracted routes (``eco.tcl``), fill and
the final database, netlist and parasitics (``finish.tcl``), the GDS merge and the views for
the top. The views are the LEF and the Liberty at SS, TT and FF, each corner written in a
session of its own from the SDC without its driving cells. Every stage saves a database and
a DEF. Timing is with propagated clocks, 5% OCV and the functional SDC, at the slow and the
fast corner.

Clock tree
----------

The first trial of ``clock.tcl`` reported a tidy tree and a timer that disagreed with it::

  [INFO CTS-0901]  Latency 327.2 - 346.4 ps, skew 19.2 ps
    149.4         network latency u_bank.g_row[6].value[30]$_DFF_P_/CLK
            363.7 network latency u_egress.rows_read[0]$_SDFF_PP0_/CLK
            214.3 skew
    352.5 source latency u_sequencer.sts_busy$_SDFF_PP0_/CLK ^
    -72.6 target latency u_root_gate.u_icg/CLK ^

Three things were behind these lines. The latency report ran over both corners at once, so
its minimum (149 ps) was the fast corner's early arrival and its maximum the slow corner's
late one. The latencies are now reported for each corner alone. The tree builder, left without
a skew bound, also spent skew on data paths. At the slow corner the bank rows were clocked about
60 ps before the aligner (290 against 349 ps in the worst path). That moves registers off
the mean arrival that every port budget of the engine counts from, and it costs hold
buffers, so the tree is now bounded to 25 ps of skew (``tree_skew_options`` in the layout
tool's hook file). Finally the hold margin was given as 0.01, which the repair read as
0.01 ps, since the libraries count in ps. It is now 10 ps, for the few ps by which flat
timing of the top reads hold inside an engine worse than the engine alone.

The root gate's enable loses the insertion delay of the tree below the gate, because its
register (``sts_busy``) sits behind the gate at the end of that tree while the gate sits at
its root. That loss is structural. It was 280 ps in the trial and is 350 ps now, because the
gate hangs directly on the root buffer. The clock stage puts the root gate and the one watch
register on the free clock (``ing_ready``) right under the clock pin before the tree is
built, and the enable path keeps 121 ps of slack at the slow corner. Its worst start is
``rst_n``, through the reset's buffer tree, not ``sts_busy``. Clock wires are priced as M5,
as before.

After the tree, the SDC is read again with ``::clock_tree_built`` set, so that the port
budgets take their reference pins from the tree, and timing is repaired. Setup is repaired in
functional mode. Hold is repaired at both corners with ``scan_en`` free, so that the QN to SI
hops of the chain, which the functional case analysis leaves out, are covered too.

Routing
-------

Global routing left no overflow. 25 gcell edges, and 3 after the repair on the routes, went
one track over the 25% reserve, all with free tracks left. The stage stops before detailed
routing on overflow or on a setup slack below -24 ps (2% of the period). Detailed routing to
M6 ended with no violation, and the ECO round found nothing to repair on the extracted wires.
The kit has no antenna rules, so the antenna check finds nothing by construction. Rows are
filled with plain fillers of the three flavours.

=======================  ===============  ==================
Figure                   First trial      Final
=======================  ===============  ==================
Stage reached            clock tree       GDS and views
WNS, slow (ns)           +0.051 (placed)  +0.038 (extracted)
TNS (ns)                 0                0
Worst hold, slow (ns)    +0.003           +0.033
Worst hold, fast (ns)    not reported     +0.011
Skew, slow and fast      214 ps over      78 and 40 ps
                         both corners
Hold buffers             1,921            2,175
Overflow                 not run          0
Router violations        not run          0
Cells (no taps or fill)  32,987           34,223
Cell area (um2)          4,502.9          4,628.0
Utilization              52.6%            53.8%
=======================  ===============  ==================

The skews count the 5% derates on both sides of a tree of about 360 ps. The final figures
are those of ``5_final`` (extracted wires). The die is 72.144 x 122.040 um, since the
outline follows the netlist, which changed once during these runs and was picked up by the
stages with no hand work. The picture ``ldpc_engine_route.png`` is ``final.png`` of
``make picture-route-engine``.

Sign-off
--------

The first whole run (``signoff run signoff/ldpc_engine.toml --out
build/signoff_engine_full``) passed placement, grid, equiv, crossings, lvs, parasitics,
corners, slack (all 30 items), routing, rtl and drc. It failed electrical with::

  fail port_buffers: 239 ports meet logic with no buffer or pad between: cfg_first_threshold[0], ...

so every port now gets a buffer of its own in placement (``buffer_ports``), which added 790
cells. The timing audits behind sdc, constrained, exceptions and clocks did not finish
within the stock hour (``openroad had not finished after 60 minutes``), so the
configuration now sets ``patience = 3``. The testbench checks (design, bench, gatesim,
coverage, power, ir) could not build in that run, because Verilator was killed when the
machine ran out of memory (signal 9). A second run died when the disk filled up.

The third whole run, on the final layout, passed design, bench, coverage, gatesim, equiv,
rtl, crossings, placement, grid, power, ir, parasitics, corners, slack, electrical, routing,
drc and lvs in every item of their own. Each of these checks still shows one failing item,
``pending/*``, because the pending list holds rows written while the engine was only placed
(for example ``ldpc_engine:placement  layout checks not run yet``), under which nothing
fails now. Those rows are the synthesis side's and are left for it to remove. Two checks
fail on their own:

=============  ===================================================================
Check          Miss
=============  ===================================================================
structure      11 unread inputs, ``cfg_threshold_table[108:98]``, the weight limit
               of table entry 7 (RTL or configuration, row in the pending list)
mutants        20 of 30 mutants caught where 85% are needed (testbench, row in the
               pending list)
=============  ===================================================================

The timing audit behind sdc, constrained, exceptions and clocks, one session for each mode
at the slow corner, had not ended when this record was written. The stock hour had been too
short in the first run, and in the third it went through the configuration and egress
ports at about 17 a minute, then through the ``ing_data`` ports at about 3 a minute (304 of
the 790 ports of its first pass after 36 minutes). At that pace it will pass the three hours
that ``patience = 3`` gives it, and the four checks will then fail on the time-out. Their
slack figures, from the slack check, are met in both modes at both corners.

Not checked
-----------

The engine's Liberty views were not compared with flat timing of the routed engine inside
the top, because the top was not routed clean.
