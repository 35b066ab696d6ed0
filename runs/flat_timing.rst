Flat timing of the whole hierarchy
==================================

``make flat-timing`` times the top's final netlist with the 16 engines' final netlist in one
session for each mode and corner, the top's parasitics read once and the engine's once for
each copy at its instance path (scripts/flat_timing.tcl). The layouts are those of commit
6816e37, rebuilt from an empty build folder; the script is that of commit bf80370.

Sessions
--------

A session of the flat top holds about 624,000 cells besides taps and fill, and takes 29 to 36 GB. In its first
form the script calculated delays with parasitics twice, before and after the SDC, and the
first session ran out of its hour just after its setup figure. The script now reads the
parasitics once, after the constraints, and a session may take two hours.

=============  ==========  ============  ==========  ============  ================================
Session        Setup (ns)  Setup misses  Hold (ns)   Hold misses   Ended
=============  ==========  ============  ==========  ============  ================================
func, slow     -0.000      2             +0.019      0             stopped in the boundary search
func, fast     +0.262      0             +0.009      0             stopped in the boundary search
shift, slow    not run                                             open
shift, fast    not run                                             open
=============  ==========  ============  ==========  ============  ================================

The slack figures are read from each session's setup and hold reports (the timer's five
worst paths of each group), since both sessions were stopped before they wrote their figure
files. Boundary figures (the worst path through an engine's pins) were not reached.

func, slow
----------

Reading the parasitics took 4 minutes and the slack step 23, at 8 threads. Every driver with loads was annotated (one driver without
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
``g_channel[15].u_egress.in_ready``). The session was stopped in its last step, the search
for the worst paths through the 12,848 block boundary pins, which had run 12 minutes and
grown to 36 GB, so that the fast corner could run before the top's whole sign-off run; it
therefore wrote no figure file, and the summary marks it failed.

func, fast
----------

Reading the parasitics took 4.5 minutes and the slack step 26. Every driver with loads was
annotated. Setup was met by 262 ps and hold by 8.5 ps, from ``ing_data[1884]`` to
``g_channel[14].u_ingress.spare_data[92]``; the five worst hold paths lie within 0.5 ps of it,
between the top's stream ports and spare registers, none through an engine. The session was
stopped in the boundary search after 25 minutes there, to free the machine for the top's
whole sign-off run. The shift sessions were not started.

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
(``flat-timing-boundary: not the crossings known by hand``), as it must. No flat session of
the top has run with this form yet. A weakness found by reasoning: the ranking uses pin
slack, which the timer need not credit with the same clock reconvergence pessimism as a
path; a crossing whose pin slack lies outside the ten worst but whose path slack is worse
would be missed. Whether the two differ here was not measured.

What follows
------------

- The engine's views need their derates: written with the slow corner's derates in place,
  and the top's constraints then leaving the engine's cells without derate, so that the check
  arcs carry the 5% and the output arcs are not derated twice. The top's timing must then be
  repaired against the new views (a new ECO of the top and a new whole run). Until then the
  top's sign-off slack at the engine's inputs is optimistic by up to about 5% of the
  engine's internal path, and flat timing is the figure that counts there.
- The two setup misses need a top ECO on the routed database (a stronger driver at the
  engine's ingress pin of channel 13, in place of the INVx1 ``g_channel[13].u_ingress._0645_``
  and its slew buffer, or the ingress register's clock earlier).
- Sessions that did not run stand in the table as not run; they are open.
