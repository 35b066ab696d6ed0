Whole sign-off runs
===================

Both levels were judged by the whole sign-off command (``signoff run``, version 1.6d, every
check, modes func and shift at the slow, typical and fast corners) on their routed
databases and merged GDS. The engine comes first, since the top's levels check needs the
engine's own run to pass on the same GDS.

ldpc_engine
-----------

The engine's layout is the one described in ldpc_engine_route.rst. Its first whole run of
this version (6 cores, 99 minutes) passed all 26 checks that apply::

  SIGNOFF OPEN ldpc_engine (not signed off): 26 passed; open: record
  figures: setup_slack_ns=0.05569 hold_slack_ns=0.011025 power_mw=8.556 cell_area_um2=4588.7

The timing audit behind sdc, constrained, exceptions and clocks, which had not ended within
the time limit under the earlier version, ended here after 99 minutes, so the four ``tool:``
rows left the pending list. Only the figure record was open, because runs/signoff.csv had
no row for the engine. A second whole run with ``--record`` (commit c0d0d88, 98 minutes) wrote
the 17 figures to runs/signoff.csv and ended with::

  SIGNOFF PASS ldpc_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The engine is signed off on that layout and GDS.

The engine was rebuilt from an empty build folder on commit 1a1fab9, with unchanged engine
sources (setup +0.038 ns, hold +0.011 ns, 34,223 cells, no router violation, as before), and
run whole again (6 cores, ``--record``). Every check that ended passed with the same
figures, but the timing audit of both modes at SS, which had ended within the earlier
runs' 98 minutes, had not ended after the 180 minutes that ``patience = 3`` allows::

  SIGNOFF FAIL ldpc_engine (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions
  clocks: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
  figures: setup_slack_ns=0.05569 hold_slack_ns=0.011025 power_mw=8.556 ir_drop_pct=0.235

For about two and a half of those three hours the flat top's timing sessions (29 to 36 GB,
4 to 8 threads) ran beside it. The four checks stand in
the pending list until a run alone has ended them. The option ``--record`` rewrote
runs/signoff.csv without the audit's figures; the committed file keeps the passing run's.
Without a passing engine run on this GDS, the top's levels check cannot pass.

The same layout was run whole once more on commit c7beba1 (5 cores, ``--record``), with no
flat timing beside it, only the top's whole runs and a mutants check. The two audits again
ran on a core each at full speed, and again had not ended when the 180 minutes ran out
(194 minutes in all)::

  SIGNOFF OPEN ldpc_engine (not signed off): 22 passed; open: clocks, sdc, constrained, exceptions
  figures: ... power_mw=8.556 period_ns=1.176 setup_slack_ns=0.05569 hold_slack_ns=0.011025

Every figure equals the passing run's. So the audit ended within 98 minutes in one run and
not within 180 in two, on the same engine sources and the same layout figures. The
audits had a core each at full speed throughout, so a shortage of cores does not explain
it; why the time differs was not found. The four rows now stand in the pending list as ``tool:``
rows, to be tried again; the passing run of commit c0d0d88 is the only evidence that the
engine meets them, and no own check stands in for the audit. As before, ``--record`` rewrote
runs/signoff.csv without the audit's figures, and the committed file keeps the passing run's.

The same layout was run whole a third time on commit 3bcd703, with ``patience = 4`` (four
hours a tool), since in both earlier runs the audit had reached its last part when three
hours ran out. It ran on 8 cores; for most of its time the top's idle power bad inputs and
its flat timing sessions ran beside it. The audit's four checks passed after 206 minutes,
and the run ended::

  PASS  exceptions   3 of 3 items passed, 12357 s
  PASS  constrained  19 of 19 items passed, 12357 s
  PASS  clocks       10 of 10 items passed, 12357 s
  PASS  sdc          20 of 20 items passed, 12358 s
  SIGNOFF PASS ldpc_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  figures: ... power_mw=8.556 period_ns=1.176 setup_slack_ns=0.05569 hold_slack_ns=0.011025

The engine is signed off on the rebuilt layout and GDS, the four ``tool:`` rows are gone,
and runs/signoff.csv was left unchanged by ``--record``, since every figure equals the
passing run's of commit c0d0d88. Why the audit took 98 minutes in one run and 206 in
another on the same inputs was not found.

ldpc_top
--------

The first whole run of the top (commit 25c41af, 6 cores, 59 minutes) read the routed top
with its 16 engines and 64 SRAMs::

  SIGNOFF FAIL ldpc_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, parasitics, slack, electrical; open: levels, record

Its misses had three causes, each mended in the layout or the configuration:

=========================  ================================================  ==================================
Check                      Report line                                       Cure
=========================  ================================================  ==================================
rtl, structure,            ``Cannot add cell \g_channel[0].u_branch_gate.``  The ECO stage renames the 80 SRAM
crossings, equiv,          ``u_icg.sram_clock because a signal with the``    clock buffers that carried their
gatesim, power, ir,        ``same name was already created``; ``80 of``      nets' names (commit c0d0d88)
parasitics                 ``87605 loaded nets have no or partial``
                           ``parasitics``
slack                      ``setup/func/SS: -0.003597 ns, egr_ready[8] to``  The ECO repairs setup to a 20 ps
                           ``g_channel[8].u_egress.u_head_gate.u_icg/ENA``   margin by the flow's extraction
electrical                 ``slew/func/SS: 4 pins over; worst``              Eight crossing drivers take
                           ``output218510/A 0.3456 ns (at most 0.32)``       BUFx8 where the far end slews
                                                                             over 250 ps by the flow's
                                                                             extraction
=========================  ================================================  ==================================

The flow's extraction gives the long M6 and M7 wires about 20% less delay and slew than the
sign-off command's (284 ps at ``output218510/A`` against 346 ps), which is why the ECO aims
at margins rather than at zero.

The second whole run (commit c0d0d88, 6 cores) found the netlist readable, and with it
three findings that the first run could not reach: 13 unread write-data bits and two
constant response bits (structure), and the engines' scan inputs, which stitching feeds
from the top's chains (rtl and equiv). The configuration now lists the first two with their
reasons and holds the engines' scan inputs at 0 in the comparison, as scan_en is held; a
run of those three checks alone then passed (commit 0845a3e). The second run itself ended::

  SIGNOFF FAIL ldpc_top (not signed off): 23 passed; failed: equiv, rtl, structure, power, ir;
    open: levels, record
  figures: setup_slack_ns=0.010943 hold_slack_ns=0.008673 wire_length_um=1.4263e+06

Slack (36 items, both modes at three corners), electrical, parasitics, clocks, sdc,
constrained, exceptions, drc, lvs, routing, grid, macros and the function checks (bench,
coverage, mutants, gatesim) passed. Power and ir did not run, because the simulator was
killed while building the activity bench (``Verilator threw signal 9``): the machine ran
out of memory while a flat timing session of 27 GB ran beside it. A run of those two checks
alone on the same layout then gave::

  PASS  power        4 of 4 items passed, 353 s
  FAIL  ir           0 of 2 items passed, 785 s
          fail drop/VDD: 2.4573 % (at most 2), 17.2 mV at g_channel[15].u_ram2.u_macro (643.054, 185.424)
          fail drop/VSS: 2.4224 % (at most 2), 17 mV at g_channel[15].u_ram2.u_macro (643.054, 185.04)
  figures: power_mw=416.14

The worst node is an SRAM at the band's east end. The SRAMs take their supply only where
the M5 straps of the band (5.4 um pitch) cross their own M4 rails, so denser straps or a
macro grid over them are the likely cure; that needs a new top layout and stands in the
pending list. With the engine's own drop added (``make ir-sum``), both rails stay within
the specification's 3%: 2.63% on VDD and 2.66% on VSS.

The levels check found no passing run of the engine: the engine's earlier whole run was
OPEN for its record, and its passing run ended while the top's run was under way. The next
whole run of the top should find it, so the pending row for levels is gone. The figure
record has no row for the top, which only a passing whole run writes.

Third to fifth whole runs of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was rebuilt from an empty build folder with the denser grid over the SRAM band of
commit 6816e37 (runs/ldpc_top_route.rst, Power grid). Its third whole run (commit bf80370)
had passed 21 checks when it was stopped before its IR drop, routing, timing audit and
levels checks had ended. A first start of it at 10 cores had been stopped after 11
minutes, when three gate-level simulator builds at once (15, 10 and 9 GB) ran the machine
out of memory (``Verilator threw signal 9``). The fourth run (commit c7beba1, 6 cores) had
passed 24 checks, drc among them, when the machine's out-of-memory killer ended the
command itself at 90 minutes: a mutants check beside it had built two coverage benches of
about 14 GB at once. Since then a check run beside a whole run gets the killer's first
turn (``oom_score_adj`` 1000).

The fifth run (commit 8e095fb, 6 cores, ``--record``, 139 minutes) ended every check::

  SIGNOFF FAIL ldpc_top (not signed off): 27 passed; failed: ir, levels, record
  ir: fail pending/*: nothing fails under the pending row ldpc_top:ir: remove the row
  levels: fail ldpc_engine: no run of its own has judged this GDS
  record: fail pending/*: nothing fails under the pending row ldpc_top:record: remove the row
  figures: ... power_mw=416.44 period_ns=1.176 setup_slack_ns=0.011718 hold_slack_ns=0.002451

Two of the three misses are rows of the pending list that nothing fails under any more.
The static drop on the denser grid is within the top's 2% share, so the ir row is gone, and
the run wrote the top's 17 figures to runs/signoff.csv, so the record row is gone too. The
levels check needs a passing run of the engine on the same GDS, and the engine's two runs
on it ended open on their timing audit (above); the levels row follows the engine's
``tool:`` rows. Every other check passed, the timing audit of both modes (sdc, constrained,
exceptions, clocks) included.

===========================  ============================  =================================
Figure                       Second whole run (c0d0d88)    Fifth whole run (8e095fb)
===========================  ============================  =================================
Worst setup, clk             +0.0109 ns                    +0.0117 ns (func, SS, ``ing_valid[2]``
                                                           to ``g_channel[2].u_branch_gate``)
Worst setup, axi_clk                                       +0.3035 ns (func, SS)
Worst hold                   +0.0087 ns                    +0.0025 ns (func and shift, FF,
                                                           ``u_register_file.iteration_limit[0]``
                                                           to ``u_config_pipeline``)
Static drop, VDD             2.46% (17.2 mV)               0.93% (6.48 mV, at ``g_channel[6].u_ram2``)
Static drop, VSS             2.42% (17.0 mV)               1.00% (6.99 mV, at ``g_channel[2].u_ram2``)
Drop with the engine's       2.63% and 2.66%               1.10% and 1.23% (``make ir-sum``)
Power                        416.14 mW                     416.44 mW
Wire length                  1.4263e+06 um                 1.4309e+06 um
===========================  ============================  =================================

The drop figures of the second run come from a run of the ir check alone on that layout.
The engine's share in ``make ir-sum`` is from its whole run of commit c7beba1 (0.17% on VDD,
0.235% on VSS).

Not run or not judged
---------------------

- The top's passing run (commit 2ae0544) is its only whole run on the layout with the ECO
  of that commit; its fifth run ran on the layout before it.
- The second run's power and ir come from a separate run of those two checks on the same
  layout, not from the whole run; the fifth run's come from the whole run itself.
- The top's timing rests on the engine's Liberty views and on the SRAM's typical-only view;
  flat timing of both levels is the own check ``make flat-timing``, recorded in
  flat_timing.rst.
- Port budgets, the engine's Liberty views and flat timing are not compared by the sign-off
  command.

Levels on the engine's passing run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the engine had passed on this GDS (commit 3bcd703, above), a run of the top's levels
check alone (``--only levels``, its own output folder) passed::

  PASS  levels       1 of 1 items passed, 58 s
  SIGNOFF PARTIAL ldpc_top (not signed off): 1 passed; not run: ...

So the levels row is gone, and the pending list is empty. The top's layout and GDS were
those of its fifth whole run, whose every other check passed.

Sixth whole run: the top signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 2ae0544 adds one cell swap to the top's ECO stage: the inverter that drives engine
13's ingress pin ``ing_data[114]`` takes the SLVT cell of its footprint, since flat timing of
the hierarchy missed setup by 0.4 ps through that pin (flat_timing.rst, "ECO of commit
2ae0544"). The top was rebuilt from its ECO stage on (ECO, finish, GDS; no router
violation), and its sixth whole run (commit 2ae0544, 6 cores, ``--record``, 185 minutes)
ended::

  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=553.33 period_ns=1.176 setup_slack_ns=0.011718 hold_slack_ns=0.002451
  SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off on this layout and GDS. Every figure equals the fifth run's but power:
the power check now counts each engine with the 8.556 mW of the engine's own passing run
(``each ldpc_engine counts with the 8.556 mW of its own run``); in the fifth run, with no
passing engine run on its GDS, the engines counted only with what their Liberty views
state, which is no power; 416.44 mW plus 16 times 8.556 mW gives the
553.33 mW that ``--record`` wrote to runs/signoff.csv. The static drop is 0.93% on VDD (6.49
mV) and 1.00% on VSS (7.00 mV), both at ``g_channel[6]``'s SRAMs. The timing audit's checks (sdc,
constrained, exceptions, clocks) passed at 10,511 s into the run, against 7,842 s in the fifth
run.

For its first 20 minutes a flat timing session ran beside it, until the machine's
out-of-memory killer ended that session at 47.5 GB in use; from 20 to 42 minutes the two
shift sessions of flat timing (6.5 GB, 4 threads) ran beside it, and from 93 minutes to its
end the functional session at the slow corner (27 GB, 8 threads). The run held up to about
24 GB in its first half hour and 13 to 18 GB after it.

Seventh whole run: the layout with the core margin, at the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's layout of commit fb4965c (rows one row short of the south and north edges, the
strong driver on long crossing nets; ldpc_top_route.rst) was run whole on commit 014b693,
which changes nothing that the run reads, with ``--release`` on 6 cores (8,760 s, 2 h 26
min). The engine is the one signed off in its run of commit 3bcd703. The run ended::

  PASS  mutants      2 of 2 items passed, 1134 s
          note: survivor 20 (all): rtl/engine/ldpc_engine.sv:95: g_channel[3].u_engine.u_root_gate.enable stuck at 1
  PASS  power        4 of 4 items passed, 3073 s
  PASS  slack        36 of 36 items passed, 3341 s
  PASS  drc          3 of 3 items passed, 6941 s
  PASS  sdc          21 of 21 items passed, 7217 s
  PASS  ir           2 of 2 items passed, 8135 s
  PASS  routing      6 of 6 items passed, 8760 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       18 of 19 items passed, 0 s
          fail cell_area_um2: 8974.6, recorded as 9763.2 (within 195)
  figures: ... cell_area_um2=8974.6 wire_length_um=1.4193e+06 power_mw=550.99 period_ns=1.176 setup_slack_ns=0.023251 hold_slack_ns=0.008137 ...
  SIGNOFF FAIL ldpc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the layout passed at the release bars; the one miss is the figure record,
which still held the cell area of the layout of commit 2ae0544 (9,763.2 um2, before the
hold-buffer work). A run of the placement check alone with ``--record`` (its own output
folder, 3 minutes) then renewed the top's cell area (8,974.6 um2) and core area (221,657
um2) in runs/signoff.csv; the other recorded figures lie within their bars of this run's.
So the top is not signed off by this run, and the next whole run of this layout should pass
its record check.

Its other figures: static drop 1.00% on VSS (7.00 mV), 67,375 placed cells, 76.2%
utilization, mutants 96.7% caught and every control mutant, clock latency (mean arrival at
the top's registers) 0.781 ns for clk and 0.856 ns for axi_clk at SS, 0.440 and 0.441 ns at
FF, clock skew 57 ps, port skew 22 ps. The timing audit of mode func ran from 56 to 90
minutes into the run and that of mode shift from 90 to 120; the drc deck ended at 116
minutes and the router's checker, which checks again in smaller tiles where a tile's edges
show markers, at 146. Beside it ran the functional flat-timing sessions (28 to 30 GB) from
its 19th minute on; the machine held up to 44 GB.

Both levels on the layouts of commit ba90857
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was laid out again from RTL for the mend of the AXI response valids (commit ba90857,
runs/axi_reset.rst), and the engine was rebuilt with it from an empty build folder, to the
same netlist and figures as its earlier layout. The engine's whole run at the release bars
(commit acaee31, whose engine inputs equal ba90857's, 8 cores, 6,698 s) ended::

  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=8.556 period_ns=1.176 setup_slack_ns=0.05569 hold_slack_ns=0.011025 ...
  SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's whole run (commit 9fb7608, 6 cores, ``--record``, 5,110 s) started while the
engine's was in its timing audit. Its power check, 19 minutes in, found the engine's report
already written and counted each engine with its 8.556 mW. It ended::

  PASS  mutants      2 of 2 items passed, 1007 s
          note: survivor 20 (all): rtl/engine/ldpc_engine.sv:95: g_channel[3].u_engine.u_root_gate.enable stuck at 1
  PASS  power        4 of 4 items passed, 1159 s
  PASS  ir           2 of 2 items passed, 1716 s
  PASS  slack        36 of 36 items passed, 2387 s
  PASS  drc          3 of 3 items passed, 3122 s
  PASS  sdc          21 of 21 items passed, 4843 s
  PASS  routing      6 of 6 items passed, 5109 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=9385 wire_length_um=1.4404e+06 power_mw=552 period_ns=1.176 setup_slack_ns=0.011985 hold_slack_ns=0.009673 ...
  SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

So both levels are signed off on these layouts, in two whole runs, the engine's at the
release bars and the top's at the normal bars. The top's figures:

===========================  ==============================================================
Figure                       Whole run of commit 9fb7608
===========================  ==============================================================
Worst setup, clk             +12.0 ps (func, SS, ``ing_valid[0]`` to channel 0's branch gate)
Worst setup, axi_clk         +226.8 ps (func, SS, ``frames_decoded[17]`` to ``s_axi_rdata[17]``)
Worst hold                   +9.7 ps (FF, ``s_axi_wvalid`` to the AXI slave's write-data gate)
Shift                        setup +8.066 ns at SS, hold +9.7 ps at FF
Static drop                  0.93% on VDD (6.53 mV), 1.00% on VSS (7.02 mV), at channels 6
                             and 2's SRAMs
Power                        552.0 mW at TT
Cells                        74,417 placed, 9,385.0 um2 of the top's own cells, 76.4% used
Clock arrival (mean)         clk 861 ps at SS and 473 ps at FF, axi_clk 886 and 461 ps
Mutants                      96.7% caught, every control mutant
===========================  ==============================================================

The cell area rose by 410 um2 over the layout of commit fb4965c and the clk tree's mean
arrival by 80 ps at SS; the reasons were not looked into. Beside the top's run ran, in
turn, the flat shift sessions, the simulator checks and a CI dry run; its peak memory was not
recorded.

The top at the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second whole run of the top on the same layout, at the release bars (``--release``, 6
cores, its own output folder, 4,831 s), ran once the first had written the figures. The
documents and records of the project were edited while it ran; the RTL, testbench,
constraints, configuration and layouts that it judged are those of commit 9fb7608. It
ended::

  PASS  power        4 of 4 items passed, 1227 s
  PASS  mutants      2 of 2 items passed, 1436 s
  PASS  drc          3 of 3 items passed, 2855 s
  PASS  sdc          21 of 21 items passed, 4612 s
  PASS  routing      6 of 6 items passed, 4831 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the first run's. The pending list's row for the locked SRAM power, a row
with a key of the project's own, did not count as an open item at these bars. So both
levels are signed off at the release bars on the layouts of commit ba90857, by two whole
runs, one for each level.
