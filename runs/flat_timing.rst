Flat timing of the whole hierarchy
==================================

``make flat-timing`` times the top's final netlist with the 16 engines' final netlist in one
session for each mode and corner, the top's parasitics read once and the engine's once for
each copy at its instance path (scripts/flat_timing.tcl). The layouts are those of commit
6816e37, rebuilt from an empty build folder; from commit 2ae0544 the top's ECO stage also
gives one inverter the SLVT cell of its footprint (section "ECO of commit 2ae0544" below),
and the final netlist of the top differs from the earlier one by that cell alone.

Sessions
--------

A session of the flat top holds about 624,000 cells besides taps and fill. In its first
form the script calculated delays with parasitics twice, before and after the SDC, and the
first session ran out of its hour just after its setup figure. The script now reads the
parasitics once, after the constraints, and a session may take two hours.

===========  ==========  ======  =========  ======  ==============  =============  ==============================
Session      Setup (ns)  Misses  Hold (ns)  Misses  Boundary setup  Boundary hold  Ended
===========  ==========  ======  =========  ======  ==============  =============  ==============================
func, slow   +0.012      0       +0.019     0       +0.012          +0.024         in 95 min, 27.0 GB (2ae0544)
func, fast   +0.262      0       +0.009     0       +0.569          +0.010         in 79 min, 28.4 GB (2ae0544)
shift, slow  +8.123      0       +0.029     0       +8.870          +0.120         in 12 min, 6.5 GB (2ae0544)
shift, fast  +8.406      0       +0.011     0       +9.403          +0.051         in 10 min, 6.5 GB (2ae0544)
===========  ==========  ======  =========  ======  ==============  =============  ==============================

Every session in the table ran on commit 2ae0544, on the top's layout with the ECO (func at
the fast corner alone, at 12 threads). Func at the fast corner and both shift sessions gave
the same figures and worst paths as on the layout before it (commit 3bcd703; func at the
fast corner then took 80 minutes at 8 threads). Before the ECO (commit 3bcd703), func at the slow corner missed
setup by 0.383 ps at 2 endpoints (-0.000 ns), with hold at +0.019 ns and the boundary figures
-0.000 ns and +0.024 ns, in 93 minutes at 27.0 GB.

A first session of func at the fast corner (commit bf80370) was stopped in the old boundary
search; a second on commit 3bcd703 was stopped after 10 minutes, to let the shift sessions
run first; the third, in the table, ended. A functional session holds 27 to 36 GB, so
those run one at a time; a shift session holds 6.5 GB. On commit 3bcd703 the sessions ran as three calls of the flat-timing target
with their own folders (func at the slow corner, then shift at both corners at 4 threads,
then func at the fast corner), not as one call over all four; the target fails as long as
any session misses. On commit 2ae0544 they ran as two calls (shift at both corners at 4
threads, then func at the slow corner at 8), beside the top's whole sign-off run. A first
session of func at the slow corner, started beside that run's first checks, was ended by the
machine's out-of-memory killer after 20 minutes (it had been set to go first), with 47.5 GB in
use; the top's run holds up to about 24 GB in its first half hour and 13 to 18 GB after it.
The session in the table started 93 minutes into the top's run.

shift
-----

Shift mode holds scan_en at 1 and runs both clocks at the tester's 10 ns, in phase. Every
driver with loads was annotated. Both corners met setup and hold with the same worst paths.
Setup binds on the register file's read address, from ``s_axi_arvalid`` (8.1 ns to spare at
the slow corner). Hold binds on a chain's hop from ``u_core_reset.group_reset_n[0]`` to the
scan input of ``u_config_pipeline.copy_engine_enable[1]``, met by 29 ps at the slow corner
and by 11 ps at the fast one. Across the engines' pins the worst setup path runs from the
top's reset leaves to engine 14's root clock gate enable, and the worst hold path from the
configuration pipeline to engine 2's ``u_sequencer.ing_ready``, met by 51 ps at the fast
corner::

  FIGURE flat_setup_shift_fast_ns 8.406
  FIGURE flat_hold_shift_fast_ns 0.011
  FIGURE flat_crossing_setup_shift_fast_ns 9.403
  FIGURE flat_crossing_hold_shift_fast_ns 0.051
  FIGURE flat_setup_shift_slow_ns 8.123
  FIGURE flat_hold_shift_slow_ns 0.029
  FIGURE flat_crossing_setup_shift_slow_ns 8.870
  FIGURE flat_crossing_hold_shift_slow_ns 0.120

func, slow, before the ECO
--------------------------

In the session of commit 3bcd703 (8 threads, 5,588 s, 27.0 GB at most), reading the
parasitics took 4 minutes, the slack step 25 and the boundary search 60; an earlier session
of commit bf80370 gave the same slack figures and was stopped in the old boundary search. Every driver with loads was annotated (one driver without
load, the unused carry output ``u_frame_counters._0619_/CON``, is listed apart). Setup
missed by less than half a picosecond at two endpoints::

  FAIL: setup slack -0.000 ns, 2 failing endpoints (func, slow)
  worst paths: -0.383 ps and -0.081 ps; the third is +1.432 ps

Both run from ``g_channel[13].u_ingress.out_data[114]`` through the engine's ingress pins
and its lanes and bypass rotators to ``g_channel[13].u_engine/u_aligner.aligned[389]`` and
``aligned[415]``. The launching register's clock arrives at 796 ps, behind the channel's
branch gate and the ingress head gate, and the capturing register's at 666 ps, 296 ps below
the engine's clock pin; the data take 235 ps in the top (an INVx1 drives the engine pin)
and 779 ps in the engine. The top's own timing of this path, on the engine's Liberty view,
was not read; the worst setup slack of clk over the whole top is +0.0117 ns in its third
whole sign-off run (+0.020 ns by the flow's own extraction), so the view gives this arc at
least 12 ps more than flat timing does.

The cause, read from this path's report and the engine's slow view (``ing_data[114]`` of
engine 13): inside the engine the path takes 826.8 ps from the pin to the aligner's flop,
derated late by 1.05, against a capture clock of 336.9 ps from the engine's clock pin,
derated early by 0.95, and a library setup time of 33.6 ps. Flat timing thus asks the pin's
data 523.5 ps ahead of the engine's clock pin. The view's setup arc at this pin asks 475 to
489 ps (its falling-input table over the slews at hand). The views are written without
derates (flow/lib/abstract.tcl), on the reasoning that the top's constraints derate the
model's arcs; but the top derates cell and net delays only, and a setup or hold arc is a
timing check, which those derates leave alone. The view therefore loses the 5% on the
engine's internal data path and on its internal capture clock, about 40 ps here; that is
why the top, timed on the view, keeps 12 ps or more where flat timing misses by 0.4 ps. The
same holds for the hold arcs at the engine's inputs, in the other direction. The engine's
outputs are not affected in the same way, since their clock-to-output arcs are cell delays,
which the top derates.

Hold at the slow corner was met by 19.4 ps (``egr_ready[15]`` to
``g_channel[15].u_egress.in_ready``).

The boundary search took the 13,787 far-side loads of the 12,848 boundary pins. Its worst
setup crossing is the same path as the worst setup path, at -0.383 ps. Its worst hold
crossing leaves engine 10 at ``u_egress.egr_data[86]`` for the top's
``g_channel[10].u_egress.spare_data[86]``, met by 23.7 ps (crossing.rpt)::

  FIGURE flat_crossing_setup_func_slow_ns -0.000
  FIGURE flat_crossing_hold_func_slow_ns 0.024

ECO of commit 2ae0544
---------------------

Both misses above run through one pin, ``ing_data[114]`` of engine 13, which the top drives
from ``g_channel[13].u_ingress._0645_``, an RVT INVx1. The top's ECO stage
(flow/ldpc_top/eco.tcl, "Drivers of engine inputs that flat timing finds short") now gives the
top's driver of each pin on its list the SLVT cell of the same size and footprint; the list
holds that one pin. Nothing moves, the stage reroutes its touched nets as before (59 against
57) with no router violation, and the final netlist differs by that cell alone (SLVT cells
3,636 of 76,331, against 3,635). The stage prints the pin's slack as the views give it::

  eco: g_channel\[13\].u_ingress._0645_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL, driving
  g_channel[13].u_engine/ing_data[114]: setup 55.477 ps, hold 132.009 ps; then setup 68.373 ps,
  hold 128.235 ps

In the session of func at the slow corner on commit 2ae0544 the inverter takes 18.3 ps in
place of 29.5, and the engine's hold buffer behind it 46.6 in place of 48.2, so both paths
gain 13.9 ps: ``aligned[389]`` is met by 13.5 ps and ``aligned[415]`` by 13.8 ps. The worst
setup path is now ``g_channel[7].u_egress.in_ready`` into engine 7's address clock gate, met by
12.0 ps; hold is unchanged at 19.4 ps (``egr_ready[15]``)::

  FIGURE flat_setup_func_slow_ns 0.012
  FIGURE flat_setup_failing_func_slow 0
  FIGURE flat_hold_func_slow_ns 0.019
  FIGURE flat_hold_failing_func_slow 0

The boundary search (13,787 far-side loads, as before) found the same setup path as the
worst crossing, at +12.0 ps, and the same worst hold crossing as before the ECO, engine 10's
``u_egress.egr_data[86]`` to ``g_channel[10].u_egress.spare_data[86]``, at +23.7 ps. The session
took 5,708 s at 8 threads (slack step from 565 s to 2,289 s, boundary search after it), the
top's whole run beside it for all but its last 3 minutes::

  FIGURE flat_crossing_setup_func_slow_ns 0.012
  FIGURE flat_crossing_hold_func_slow_ns 0.024
  flat-timing: every session met setup and hold

At the fast corner the swap makes the paths through this one pin faster, which takes from
their hold slack; the views give that pin 128.2 ps of hold after the swap (worst over both
corners), and the worst hold through any engine pin at the fast corner, 9.5 ps, lies at
engine 10's outputs, away from it. The fast session on the new layout (commit 2ae0544)
gave the same figures and worst paths as before: setup +262.0 ps, hold +8.5 ps, through the
engines' pins +569 ps and +9.5 ps.

func, fast
----------

Reading the parasitics took 5 minutes, the slack step 23 and the boundary search 48 (8
threads, commit 3bcd703); an earlier session of commit bf80370 gave the same slack figures.
Every driver with loads was annotated. Setup was met by 262 ps and hold by 8.5 ps, from
``ing_data[1884]`` to ``g_channel[14].u_ingress.spare_data[92]``; the five worst hold paths
lie within 0.5 ps of it, between the top's stream ports and spare registers, none through
an engine. Through the engines' pins, setup is met by 569 ps (``g_channel[1].u_egress.in_ready``
into engine 1's address clock gate) and hold by 9.5 ps, from engine 10's
``u_egress.egr_status[6]`` to the top's ``g_channel[10].u_egress.spare_data[135]``::

  FIGURE flat_crossing_setup_func_fast_ns 0.569
  FIGURE flat_crossing_hold_func_fast_ns 0.010

Boundary figures
----------------

The search for the worst path through all 12,848 boundary pins at once (``find_timing_paths
-through``) had not ended after 25 minutes at 36 GB. The script now takes, for every boundary
pin, the leaf pins on its far side (the engine's own loads of an input, the top's loads of
an output; clock pins left out), ranks them by the timer's pin slack, and searches paths
only through the ten worst. Every path through a boundary pin passes such a load, and every
path through such a load passed the boundary, so the worst of them is the worst boundary
path. ``make flat-timing-boundary`` runs the script on a hierarchy small enough to know
the answer by hand (tests/cases/flat_boundary: a two-flop block between two flops of its
parent) and passes when it finds the worst setup crossing into the block and the worst hold
crossing out of it; it runs in CI and in ``make flat-timing-fails``. With three buffers
added behind the block's output, which makes those two crossings trade places, it failed
(``flat-timing-boundary: not the crossings known by hand``), as it must. The top's sessions of
commit 3bcd703 ran this form. A weakness found by reasoning: the ranking uses pin
slack, which the timer need not credit with the same clock reconvergence pessimism as a
path; a crossing whose pin slack lies outside the ten worst but whose path slack is worse
would be missed. Whether the two differ here was not measured. On the top (func, slow), the
setup crossing that the search found is the session's worst setup path, so for setup there
it missed nothing; the search took an hour of the session's 93 minutes.

Views with the engine's derates
-------------------------------

From commit 7a51b5b the engine's Liberty views keep the 5% derates of the engine's own
constraints (flow/lib/abstract.tcl). The timing model then carries them in its setup and
hold arcs, which the top's derates leave alone, while its clock-to-output arcs come out as
before, so the top still derates those once. At ``ing_data[114]`` the slow view's setup arc
(falling input, first slew) rose from 474.5 to 530.2 ps and its hold arc from 219.2 to
243.8 ps, against the 523.5 ps that flat timing asks of that pin. The ECO's SLVT swap of
commit 2ae0544, which mended that one pin, was taken out; the layout's repair now sees the
derated arcs.

``make boundary-compare`` (scripts/boundary_compare.tcl) times the top on the views, takes
the ten engine pins of least setup and of least hold slack, and times the worst path through
each of those pins again flat, with both levels' netlists and parasitics as flat timing reads
them. On the top of commit f879202 (its layout with the new views and the hold fixes) at the
slow corner every pin agrees within 0.7 ps, flat timing giving the more slack (it credits
clock reconvergence inside the engine, which a view cannot)::

  check  pin                                  views ps  flat ps  diff
  setup  g_channel[1].u_engine/egr_ready          20.9     21.5   0.6
  setup  g_channel[9].u_engine/egr_ready          24.4     24.9   0.5
  setup  g_channel[0].u_engine/egr_ready          28.2     28.8   0.6
  setup  g_channel[4].u_engine/egr_ready          33.0     33.6   0.6
  setup  g_channel[14].u_engine/ing_data[11]      33.9     34.5   0.6
  setup  g_channel[3].u_engine/egr_ready          36.3     36.9   0.6
  setup  g_channel[8].u_engine/egr_ready          38.3     38.9   0.6
  setup  g_channel[6].u_engine/egr_ready          39.0     39.6   0.6
  setup  g_channel[2].u_engine/egr_ready          39.5     40.0   0.5
  setup  g_channel[11].u_engine/egr_ready         39.5     40.2   0.7
  hold   g_channel[10].u_engine/egr_data[65]      33.0     33.4   0.4
  hold   g_channel[10].u_engine/egr_data[116]     35.1     35.6   0.5
  hold   g_channel[10].u_engine/egr_data[48]      37.7     38.2   0.5
  hold   g_channel[10].u_engine/egr_data[64]      38.2     38.6   0.4
  hold   g_channel[14].u_engine/egr_data[53]      42.8     43.4   0.6
  hold   g_channel[2].u_engine/egr_data[88]       43.2     43.7   0.5
  hold   g_channel[2].u_engine/egr_data[65]       44.8     45.1   0.3
  hold   g_channel[2].u_engine/egr_data[53]       44.9     45.3   0.4
  hold   g_channel[14].u_engine/egr_data[63]      45.1     45.6   0.5
  hold   g_channel[6].u_engine/egr_data[76]       45.2     45.4   0.2

The setup paths end in each engine's address clock gate (``egr_ready`` from the top's
``u_egress.in_ready``) and, for the one data pin, in the check-node bank; the hold paths
leave the engine's egress register for the top's ``spare_data`` register. The views session
took 119 s and 2.2 GB, the flat one 2,190 s and 29.7 GB (4 threads). That flat session
ended with an error after its table was complete, because the script was edited while it
ran (a switch that limits the fast corner to hold); the edited script was read whole by the
fast corner's session.

At the fast corner the comparison took hold alone, since setup there has over 500 ps in
hand at every engine pin (567 ps at the least, on the views). The ten pins agree within
0.4 ps, flat timing again the more generous::

  check  pin                                  views ps  flat ps  diff
  hold   g_channel[10].u_engine/egr_data[65]      15.6     15.9   0.3
  hold   g_channel[10].u_engine/egr_data[116]     16.1     16.5   0.4
  hold   g_channel[4].u_engine/mem_waddr[5]       18.9     19.1   0.2
  hold   g_channel[10].u_engine/egr_data[64]      19.0     19.4   0.4
  hold   g_channel[9].u_engine/mem_wdata[1]       19.0     19.3   0.3
  hold   g_channel[12].u_engine/mem_wdata[61]     19.2     19.4   0.2
  hold   g_channel[10].u_engine/egr_data[48]      19.4     19.6   0.2
  hold   g_channel[12].u_engine/mem_wdata[126]    19.9     20.0   0.1
  hold   g_channel[15].u_engine/egr_data[110]     20.1     20.3   0.2
  hold   g_channel[10].u_engine/egr_status[8]     20.1     20.4   0.3

These paths leave the engine's egress and write-back registers for the top's egress
registers and the SRAMs' write ports. The flat session took 2,005 s and 29.9 GB. No pin at
either corner differs by more than 0.7 ps, so nothing called for an explanation beyond the
reconvergence credit.

The layout of commit fb4965c
----------------------------

Flat timing ran on the top's layout of commit fb4965c (the core margin) with the engine of
commit 6816e37, each session on its own corner's Liberty, beside the top's whole run
(runs/signoff_whole.rst, "Seventh whole run"). Two versions of the boundary search ran:
the ranked one, which took each far-side load's own slack and searched through the ten of
least slack, and the one search through all far-side loads that replaced it (below).

===========  ===========  ========  =======  ==========  ==========  =======  =======
session      search       setup ns  hold ns  crossing    crossing    time s   peak GB
                                             setup ns    hold ns
===========  ===========  ========  =======  ==========  ==========  =======  =======
func, SS     one search   +0.022    +0.026   +0.022      +0.031      2,395    36.5
func, FF     ranked       +0.275    +0.003   +0.573      +0.010      4,823    30.0
shift, SS    ranked       +8.138    +0.038   +8.919      +0.111      666      6.8
shift, SS    one search   +8.138    +0.038   +8.919      +0.111      709      6.8
shift, FF     ranked       +8.409    +0.014   +9.427      +0.054      579      6.8
shift, FF     one search   +8.409    +0.014   +9.427      +0.054      575      6.8
===========  ===========  ========  =======  ==========  ==========  =======  =======

No session has a failing endpoint. The worst setup path at SS is itself a crossing: from
``g_channel[5].u_egress.in_ready`` into engine 5's address clock gate, so the one search
found the path that the whole design's worst slack names. The worst hold at FF (+3 ps) runs
from the port ``ing_data[1202]`` to a spare register of channel 9's ingress buffer, outside
the engines. The ranked functional session at SS did not end: the script file was edited
while the session ran, and at its boundary step the session read the changed file and
stopped with a Tcl error (``wrong # args``). It was run again with the one search, and no
ranked figure at func, SS exists for this layout.

Where a functional session spends its time and memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the step lines of the sessions' logs: reading the netlists, the SDC and the parasitics
takes about 5 minutes and 7.4 GB, the annotation check 2.5 minutes, and the full timing
update (the report of the worst paths and the worst slacks) 19 to 32 minutes, in which the
session grows from 9.2 to 28 to 30 GB. That growth is the arrivals: with clock reconvergence
removal, the timer keeps each data arrival apart for every launching flop's clock path
(133,784 clock states, 304,300 tags and 487 million arrivals at the end of the session at
SS), which is what the check needs and was left as it is. The ranked boundary search then asked for the slack of
each of the 14,096 far-side loads, which needs a required time at each one and took 36
minutes for setup alone at FF; one search through all the loads at once took 6.7 minutes for
setup and 6.8 for hold at SS and raised the peak from 28.2 to 36.5 GB. The two give the same
path by construction, since every path through a boundary pin passes a far-side load and the
search returns the worst path through any of them, and they gave the same figures and paths
where both ran on one layout (the shift sessions above). A functional session so takes
about 40 minutes in place of 80 to 95.

The layout of commit ba90857
----------------------------

The top was laid out again from RTL for the mend of the AXI response valids (commit
ba90857, runs/axi_reset.rst), with the engine rebuilt from an empty build folder to the
same netlist and figures as before. The first functional session at SS, with the script of
commit 4b22989, failed hold::

  FAIL: hold slack -0.022 ns, 19 failing endpoints (func, slow)
  hold from ing_valid[13] to g_channel[13].u_ingress.spare_valid$_SDFF_PP0_/D

Every failing endpoint was a port path (``ing_valid`` and ``egr_ready`` into the channels'
stream registers behind their branch gates). The SDC gives each port its budget from the
register nearest the mean clock arrival (at_mean_arrival). In the top's own sign-off the
engines and SRAMs are macros and their registers are left out, but the flat session counted
the engines' registers too and took its reference in engine 13 (760.6 ps at SS), where the
top's own timing on the same parasitics took a register of the top at 803.1 ps. So flat
timing held the ports' hold 42 ps too strict and their setup as much too loose. The top's
own timing with the engines' views met the same path by +20.8 ps.

From commit 9fb7608 the flat session reads the SDC with the reference register taken among
the top's own standard cells (11,366 clk and 351 axi_clk registers, every flop of the top),
so the ports are timed from the origin that the integration notes give. The bad inputs of
``make flat-timing-fails`` still failed as they must, and the known boundary case still
gave its crossings. Sessions on the layout of commit ba90857, one search through the
far-side loads:

===========  ========  =======  ==========  ==========  =======  =======
session      setup ns  hold ns  crossing    crossing    time s   peak GB
                                setup ns    hold ns
===========  ========  =======  ==========  ==========  =======  =======
func, SS     +0.022    +0.018   +0.033      +0.048      1,568    37.7
func, FF     +0.264    +0.010   +0.577      +0.018      1,386    38.4
shift, SS    +8.098    +0.026   +8.865      +0.107      310      6.5
shift, FF    +8.399    +0.013   +9.405      +0.044      264      6.5
===========  ========  =======  ==========  ==========  =======  =======

The worst setup path at SS now starts at a port (``ing_valid[5]`` into channel 5's branch
gate), since the ports' setup lost the 42 ps that the engines' registers had lent them. The
worst hold path is still the one that failed before, ``ing_valid[13]`` to channel 13's
spare register.

What follows
------------

- Flat timing of all four sessions with the one search, on the layout that a release run
  builds, which only ``make signoff`` gives.
