Release runs (``make signoff``)
===============================

Each ``make signoff`` from a clean checkout is recorded here, whether it ended or not.

First release run: commit 46311ce
---------------------------------

``make signoff`` ran from a fresh clone of commit 46311ce in a folder of its own, with an
empty build folder, from 03:03 on the day of this record. It did not end: it was stopped
after 2 hours 21 minutes, with the engine's whole run still in its timing audit, because the
run as planned could no longer end within six hours. The engine's whole run went on alone
and is recorded below. No single run has yet signed the design off.

Parts that ended (minutes from the part's start to its end):

========================  =======  =======  ===============================================
Part                      Result   Minutes  Figures
========================  =======  =======  ===============================================
floorplan-check-fails     pass     0
ir-sum-fails              pass     0
engine-build              pass     4        synthesis, layout, views and GDS of the engine
flat-timing-fails         pass     4
top-build                 pass     27       69,217 cells, setup +0.020 ns, hold +0.009 ns
                                            (the flow's final figures, the same as on the
                                            ECO of 498d140)
slvt                      pass     0        top 4.1% (2,869 of 69,217)
slvt-fails                pass     0
floorplan-check           pass     0        53 passed, 0 failed
flat-timing-func          stopped  80       its slow session was ranking the engine pins'
                                            far-side loads by slack (28.7 GB)
========================  =======  =======  ===============================================

The other parts (the top's whole run, the flat shift sessions, reset from X, scan shift,
idle power with their bad inputs, the clock gates' bench and the IR sum) had not started.

Why it could not end
~~~~~~~~~~~~~~~~~~~~

The laid-out levels came faster than planned (engine 4 minutes, top 27, against 45 and 40),
so the chain is set by the whole runs. The engine's whole run finished all its checks but
the timing audit in 38 minutes (``PASS mutants ... 2291 s`` was its last). Its two audits
(modes func and shift at SS, one thread each, started 11 and 20 minutes into the run) then
ran beside the functional flat-timing session (8 threads, 28.7 GB) and beside layout trials
of the top on 4 more threads.

The functional audit writes one line a port in each of its two passes over the engine's 790
ports. Counted from its output file (written in blocks, so the counts lag):

=======  ====================================================  ==================================
Minute   Beside it                                             Functional audit
=======  ====================================================  ==================================
11       the engine run's other checks, the top's build        started
117      the flat session, a layout trial                      434 of 790 ports of the first pass
120      a layout trial (the flat session stopped)
121      a layout trial                                        518
128      a layout trial                                        790, second pass begun
165      layout trials                                         second pass at port 297
226      a 4-core timing check, from minute 190 a second       ended, 22,958 lines as in the
         flat session                                          engine's earlier whole runs
=======  ====================================================  ==================================

This record first read the difference between the two stretches as the flat session
slowing the audit about tenfold. That reading was wrong: the two stretches hold different
ports, and the ports differ in cost by a factor of about 30 (see "Where the engine's audit
spends its time" below). The audit's output lists the ports in name order, so the first 434
hold the 128 ``ing_data`` ports, the slow ones, and the 356 after them are mostly
``mem_rdata``, which are fast. The second pass, beside layout trials only, took 98 minutes
at the same uneven pace. With the planned order (functional flat sessions during the
engine's audit, and the top's whole run of 140 to 185 minutes after both) the release run
would have taken about 7 to 8 hours.

The functional flat session itself, read from its log (the step lines give the time at each
step's start, and the session's peak memory so far)::

  ---- annotation (457 s, peak 9301060 kB)
  ---- slack (470 s, peak 9301076 kB)
  ---- block boundaries (2414 s, peak 28744764 kB)
  ---- setup: far-side loads by slack (2417 s, peak 28744772 kB)

Its full timing update (report_checks and the worst slacks) took 32 minutes and brought the
session from 9.3 to 28.7 GB; the boundary pins took 3 s; the ranking of the 14,954 far-side
loads by slack had run over 40 minutes when the session was stopped. A trial session on the
same layout (not part of the release run) took 22.5 minutes for the full update, and one
search through all 14,954 loads took 7.4 minutes for setup and raised the peak to 36.9 GB.

The engine's whole run
~~~~~~~~~~~~~~~~~~~~~~

The engine's whole run of that release run went on alone after the run was stopped, on the
engine built from commit 46311ce in the clean clone, and ended in 13,662 s (3 h 48 min)::

  PASS  mutants      2 of 2 items passed, 2291 s
  PASS  exceptions   3 of 3 items passed, 13660 s
  PASS  clocks       10 of 10 items passed, 13661 s
  PASS  constrained  19 of 19 items passed, 13661 s
  PASS  sdc          20 of 20 items passed, 13662 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +55.7 ps at SS, hold +11.0 ps at FF, die 8,804.5 um2 (goal 8,900), 8.55 mW. Lines and
branches are covered 100% and the mutants 90% by the top's bench alone, which tests the
engine in place; that share, without the engine testbench, is what binds at a release. The
lock check was not applicable because the clone stood in a folder without the locked
limits beside it; ``signoff run --only lock`` on the same clone, with them beside it,
passed at both levels (2 of 2 items each). The engine's inputs are unchanged at commit
fb4965c, whose change is the top's alone, but a release run must judge both levels in one
run.

Where the engine's audit spends its time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's checks sdc, constrained, exceptions and clocks rest on one timing
audit in each mode at SS, a single thread each. It searches the paths from every input and
to every output, one port at a time, before and after the SDC's exceptions. ``make
port-search-times`` times one such search (``find_timing_paths -path_delay min_max -from``
an input, or ``-to`` an output) for the first two bits of each bus at SS in mode func, on
the final netlist and parasitics of each level, and multiplies by the width. It ran on the
layouts of commit fb4965c (build of the engine unchanged since commit 6816e37), beside the
top's whole run and its flat session, one thread::

  full timing update: 52.7 s, 6892 clock infos, 15840 tags, 11935220 arrivals
  port                     direction  width   s a search   s all bits
  ing_data                 input     128        26.10       3341.0
  mem_rdata                input     256         1.50        384.8
  cfg_threshold_table      input     112         1.36        152.5
  mem_raddr                output      7        12.56         87.9
  cfg_iteration_limit      input       8         0.85          6.8
  ...                      (20 more buses and ports, under 2 s each in all)
  one pass over every port: 3984 s (66.4 min); full update 52.7 s; session 182 s

So one pass over the engine's ports takes about 66 minutes of searches, 84% of them for the
128 ``ing_data`` ports. Each of those reaches, within the cycle, the lanes' flip decisions
(a load group's flips are its channel bits), the one-cycle bypass loop into the aligner and
the update of the syndrome bank, so a search from it covers much of the engine. With
clock reconvergence removal on, the timer keeps a clock state for each launching flop (6,892
for 3,444 flops), which multiplies the arrivals that each such search carries. Two passes
come to about 2 h 15 min; the audits of the release run took 3 h 35 min, and the rest of
each audit (its search of every clock pair, the unconstrained points and the loops) was not
timed. The sampled two bits may stand for their bus poorly: a search from
``cfg_threshold_table[5]`` took 31 s in a first trial of the same kind, against 1.4 s for
bits 0 and 1.

The same measure at the top, whose engines are timed on their Liberty views::

  full timing update: 27.5 s, 23608 clock infos, 55852 tags, 976788 arrivals
  ing_data                 input    2048         0.70       1431.6
  egr_ready                input      16         1.07         17.1
  ...
  one pass over every port: 1501 s (25.0 min); full update 27.5 s; session 147 s

Two passes there come to under an hour, against the roughly three hours that the top's whole
runs have taken, so at the top the port searches are not the larger part of the run.

What this means for the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The audit's length is set by the design and the command, not by what runs beside it: on
this machine a single-thread loop ran at the same speed with 8 and with 14 other busy
threads (4.7, 4.6 and 4.3 s), and a pointer chase over 800 MB at the same speed beside eight
memory copies (23.3 and 22.7 s); scripts/contention_trial.sh repeats that trial, which ran
while the machine was otherwise idle. The
top's whole run reads the engine's report, which the engine's run writes only at its end,
for its power check (about an hour into the top's run) and its levels check (at its end).
So the release run is the engine's whole run (3 h 35 min to 3 h 50 min) followed by the
top's (2 h 26 min in its run on the layout of commit fb4965c, up to 3 hours in earlier
runs): about six and a half hours, with the builds and every own check fitting beside them
(mk/signoff.mk gives the order). That is over the six hours that a release run may take,
and the RTL, whose load path sets the engine's audit, is frozen. This is the second attempt
at that target; the first was the order of the first release run above.

The plan in mk/signoff.mk now also keeps the shift sessions and the simulator checks off the
top's benches (up to 40 GB of the machine in the top's first half hour), and the functional
flat sessions take about 40 minutes each with the one boundary search (flat_timing.rst,
"Where a functional session spends its time and memory"), at a peak of 36.5 GB beside the
engine's audits (a timing session of the engine with its port searches held 1.4 GB; the
audits' own memory was not measured).


The engine's whole run at the release bars
------------------------------------------

No ``make signoff`` has run since. On another host of the same kind (15 cores, 47 GB, AMD
EPYC), the engine was rebuilt from an empty build folder on commit acaee31 (4 minutes, the
same netlist, layout and figures as before) and run whole with ``--release`` (8 cores). Two
functional flat-timing sessions of the top (8 threads, up to 37.7 GB) and the top's build
ran beside it. It ended in 6,698 s (1 h 52 min)::

  PASS  mutants      2 of 2 items passed, 1142 s
  PASS  exceptions   3 of 3 items passed, 6697 s
  PASS  sdc          20 of 20 items passed, 6698 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=8.556 period_ns=1.176 setup_slack_ns=0.05569 hold_slack_ns=0.011025 ...
  SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

So the engine passes at the release bars, where its own testbench no longer counts (the
top's bench alone gives its mutants and coverage). Its run took half as long as the runs
above. ``make port-search-times-engine`` on this host gives the same timing graph (6,892
clock infos, 11,935,220 arrivals) and 16.1 s a search from an ``ing_data`` bit against 26.1
s above, one pass over the ports in 39 minutes against 66. The difference is the host's
speed, not the design or the run's neighbours.

The top's whole run found the engine's report already written when its power check ran
(19 minutes into it), so on this host the two runs no longer need to follow each other for
power, and only the top's levels check, at its end, needs the engine's run to have ended.
