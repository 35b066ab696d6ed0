# Capraia-LDPC

Capraia-LDPC is the first-pass LDPC decoder array of an enterprise SSD controller. Each of
the controller's 16 flash channels has one engine, which decodes hard-read frames of a fixed
quasi-cyclic code (9,216 bits: 1 KB of data and 128 B of parity, 288 block columns of 32-bit
circulants) by serial bit flipping, four block columns a cycle. Frames that fail go to a soft
decoder elsewhere. The engine (`ldpc_engine`) is a hardened partition placed 16 times. The
top (`ldpc_top`) holds 64 two-port 128x64 SRAMs, an ingress and an egress stream buffer per
channel, the AXI4-Lite register file with its interrupt, and the reset, configuration and
clock-gate logic. The target is ASAP7 at 850 MHz.

![Routed top level: two rows of eight engines, the SRAM band between them, stream wires on M7 over the engines](runs/ldpc_top_route.png)

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), chip integration in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst).

## Status

The design is **not yet signed off by one run**. No single `make signoff` from a clean
checkout has yet given SIGNOFF PASS at both levels with every own check, and with the
sign-off command's timing audits it takes about six and a half hours, more than the six
that the plan allows (see Open). Figures below name their runs; those of the current top
layout (commit fb4965c, the core margin) come from runs between commits 014b693 and
3ee9e0f, whose changes touch nothing that those runs read but the boundary search of flat
timing (commit f0d1279).

* **Engine**: SIGNOFF PASS in its whole run of commit 3bcd703 on its current layout and GDS,
  and again on the layout that a clean clone of commit 46311ce rebuilt from RTL (27 checks,
  3 h 48 min) ([runs/signoff_whole.rst](runs/signoff_whole.rst),
  [runs/make_signoff.rst](runs/make_signoff.rst)).
* **Top** on the layout of fb4965c: its whole run at the release bars (`--release`,
  2 h 26 min) passed all 29 checks of the layout, levels and the outline goals among them,
  and failed only the figure record, which still held the cell area of the layout before
  the hold-buffer work (9,763.2 um2 against 8,974.6). A run of the placement check with
  `--record` has renewed that figure in `runs/signoff.csv`, but no whole run has passed on
  this layout since, so the top is not signed off on it. Its last SIGNOFF PASS is that of
  the layout of commit 2ae0544, since replaced.
* **Own checks** on the layout of fb4965c, each passed: flat timing of both levels in all
  four sessions (the functional one at SS with the one boundary search that replaced the
  ranked one), reset from X on RTL, synthesized and final netlists, scan shift of both final
  netlists, the SLVT share, the floorplan check, the IR drop summed per rail,
  idle power (7.24% of full load in standard cells) and the clock gates' check (`make
  bench-gates`, every run).
* `make handoff` turned the top's run down, as it must, since its verdict is FAIL; no
  hand-off set has been built from this layout.

**RTL freeze** is declared at commit `796b0c7`, the last commit that changed `rtl/`. From
here an RTL change needs a reason from a report, a review or a failing test, recorded in
`runs/`. None was needed this pass.

Targets against measured results. Each row names its run. The engine's layout is that of
commit 6816e37 (rebuilt from an empty build folder); the top's rows name the layout they
were measured on.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | engine: setup +0.056 ns, hold +0.011 ns (whole run, 3bcd703); top: setup +0.0233 ns, hold +0.0081 ns, worst slew 308 ps of 320 (whole run at the release bars, layout of fb4965c) | [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| AXI4-Lite clock | 425 MHz | axi_clk setup +0.304 ns at SS, hold +0.009 ns at FF, in the top's whole run of 2ae0544 | [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| Flat timing | both levels with their parasitics, both modes, both corners | on the layout of fb4965c: func at SS setup +0.022 ns, hold +0.026 ns; func at FF setup +0.275 ns, hold +0.003 ns; shift at SS +8.138 / +0.038 ns; shift at FF +8.409 / +0.014 ns; worst paths across the engine pins +0.022 ns (setup, SS) and +0.010 ns (hold, FF). On the layout of f879202 the top's slack on the views agreed with flat timing within 0.7 ps at the ten worst engine pins | `make flat-timing`, `make boundary-compare`, [runs/flat_timing.rst](runs/flat_timing.rst) |
| Placed timing | setup slack at SS after placement of at least -0.059 ns (5% of the period) | engine +0.112 ns; top +0.089 ns | [runs/ldpc_engine_place.rst](runs/ldpc_engine_place.rst), [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Throughput | at most 288 cycles per three-iteration frame | 288 (`FIGURE frame_cycles`) | testbench `+test=workload` |
| Results | bit-exact to the reference model | every run passes | bench check of the whole runs |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 100% | coverage check, whole runs and CI |
| Engine size | 26,000 cells (ceiling 52,000); replanned at 30,000 synthesized | 29,617 cells, 3,444 flops; 34,223 routed | [runs/synth_first.rst](runs/synth_first.rst) |
| Top's own size | 14,000 cells (ceiling 28,000); replanned at 29,000 synthesized, 76,500 after layout | 28,850 cells synthesized; 67,375 routed (layout of fb4965c), of which 13,807 hold buffers | [runs/synth_first.rst](runs/synth_first.rst), [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Outline | about 2:1; engine at most 8,900 um2, top at most 223,000 um2 (goals) | engine 72.144 x 122.040 um (8,804 um2); top 667.44 x 332.64 um (222,017 um2, 2.01:1), its rows 0.27 um inside the south and north edges | [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst), the goals check of the whole runs |
| SLVT share | at most 35% at each level | engine 0.4% (135 of 34,223); top 5.6% (3,788 of 67,375, layout of fb4965c) | `make slvt` |
| Engine utilization | 52% | 50.2% placed, 53.8% routed | [runs/ldpc_engine_route.rst](runs/ldpc_engine_route.rst) |
| Channels between engines | at most 12 um | 11.664 um | `make floorplan-check` (layout of fb4965c) |
| Routing layers | engine M1 to M6, top M1 to M7, M8 and M9 power | engine to M6 and top to M7, both with no router violation (layout of fb4965c) | [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Static IR drop | 3% per rail (engine 1%, top 2%) | top 0.93% on VDD and 1.00% on VSS (whole run, layout of fb4965c); engine 0.17% and 0.24%; summed 1.10% and 1.24% | ir check of the whole runs, `make ir-sum` |
| Idle power | standard-cell power at idle at most 15% of full load | 7.24% (10.90 mW idle, 150.59 mW full load: the engines and the top's own cells); with the 64 SRAMs 4.24% (19.15 of 451.61 mW), for information only (layout of fb4965c) | `make idle-power` |
| Scan | every flop in a chain, no bit lost | engine 1 chain, top 17 chains of 66,821 flops with the engines, flushed without error (layout of fb4965c) | `make scan-shift` on the final netlists |
| Reset | no control output unknown after reset | passes on RTL, synthesized and final netlists of both levels (layout of fb4965c) | `make reset-x` |
| Clock uncertainty, port budgets | 35 ps setup, 8 ps hold; ingress 530 ps, egress 590 ps, AXI4-Lite 1,290 ps | in the SDC; sdc, constrained and clocks checks pass at both levels | whole sign-off runs |

Figures that rest on the SRAM's timing view are estimates, because the platform gives that
macro a typical corner only.

### Closed and open

Closed:

* The specification (with the area budget by unit, replanned sizes and the outlines as
  built), the interface, the integration notes and the review table.
* The code generator with its rule check, the reference model and the vector sets.
* The RTL of both levels at full size, bit-exact to the model in every testbench run, at
  288 cycles per three-iteration frame, and frozen at `796b0c7`.
* The testbench: 12 runs; mutants and coverage pass in the whole runs and in CI. A second
  testbench drives one engine at its own ports. `make bench-gates` builds the top's bench
  with a check of every channel's root and branch clock gates against the rules of the
  specification, which catches mutant 20 in RTL runs
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
* Constraints for modes func and shift at both levels, and the outline goals of the locked
  limits copied into `signoff/`.
* Layout of both levels to GDS with no router violation. The engine's LEF and per-corner
  Liberty views now carry the engine's own derates, and the top is laid out against them.
* Whole sign-off runs that passed: the engine's of commits c0d0d88 and 3bcd703, and the top's
  of commit 2ae0544 on the layout of that time (29 checks, levels among them; its figures
  stand in `runs/signoff.csv`).
* Hold buffers of the top counted by cause (`make hold-buffers`) and cut from 20,869
  (1,706.7 um2) to 16,054 (1,210.2 um2) by the kit's delay cells for hold repair, larger SRAM
  clock buffers and axi_clk balanced at the fast corner; 13,807 (1,012.5 um2) on the layout
  of fb4965c.
* The top's GDS within its outline: its rows stop one row short of the south and north
  edges (commit fb4965c; GDS read-back of that layout).
* Idle power now judges standard-cell power alone, as the specification defines it, with
  the SRAMs' share printed for information.
* Own checks, each seen failing on its bad inputs, all run by `make signoff`: reset from X at
  both levels, SLVT share, the floorplan check, scan shift of both final netlists, idle
  power, flat timing of the hierarchy, the IR drop summed per rail and the clock gates'
  check.
* The release run's plan and summary (`make signoff`), and the hand-off set with its
  read-back (`make handoff`, `make handoff-check`, `make handoff-check-fails`).
* CI in three lanes side by side (see Building for its time).
* The time of one path search from or to each port (`make port-search-times`), which shows
  where the sign-off command's timing audit spends its time, and the clock latency at each
  group of the top's ports for chip integration (`make port-latency`).

Open:

* No single `make signoff` has ended, so the design is not signed off by one run. The first,
  on commit 46311ce, was stopped in its third hour. On the current top layout (commit
  fb4965c) every check and own check has run separately and passed, except the figure
  record of its whole run, which still held the old cell area and has since been renewed
  (see Status); the engine's release run (`--release`, without its own testbench) has not
  run.
* `make signoff` does not fit within six hours; it takes about six and a half. The chain
  is the engine's whole run (3 h 35 min to 3 h 50 min) and then the top's (2 h 26 min on
  the layout of fb4965c, up to 3 hours before). The top's power check (about an hour into
  its run) and its levels check (at its end) read the engine's report, which is written
  when the engine's run ends, so no order of the parts shortens that chain. The engine's
  run spends most of its time in the sign-off command's timing audit, a search of each
  port's paths, twice, on one thread a mode, in which the 128 `ing_data` ports take about
  27 s a search against about 1 s for the others, because each reaches the lanes, the
  bypass loop and the syndrome bank; the RTL is frozen. At the top the port searches come
  to under an hour. The own checks fit beside the two runs, and a functional flat-timing
  session now takes about 40 minutes in place of 80 to 95. An earlier reading, that the
  audit ran ten times slower beside a flat-timing session, was wrong: the ports differ in
  cost, not the audit's speed ([runs/make_signoff.rst](runs/make_signoff.rst)). This is the
  second attempt at the target of six hours that misses it.
* The hand-off set has not been built from the current layouts: `make handoff` takes only
  layouts whose sign-off runs passed, and turned the top's run of fb4965c down.
* Mutant 20 of the top's draw (engine 3's root clock gate held open) still survives the
  sign-off command's mutants check, which runs the bench without the gate check on a
  flattened copy of the RTL. Mutant 97 of the engine's draw changes no output from any state
  that a reset reaches; `make mutant97-proof` proves that for the sequencer by k-induction,
  under the assumptions listed in
  [runs/mutant_survivors.rst](runs/mutant_survivors.rst), and the sign-off command still
  counts it a survivor. The engine testbench that catches four other survivors counts for
  mutants and coverage but not in a release run.
* The router's own option to leave ends that already meet the hold margin alone cut the
  hold buffers at global route from 3,550 to 319 in a trial; it is not in the flow, since
  whether the padding holds sign-off's hold after detailed routing was not checked.
* The locked limits give each SRAM 1.5 mW of power, which the sign-off command adds to the
  SRAM's own Liberty power (4.70 mW each under the workload), so the top's power (551.0 mW)
  and its static IR drop count each SRAM at about 6.2 mW, where the specification counts it
  at 1.5 mW. The drop is therefore judged with more current than specified, and the power
  figure holds 96 mW beyond the views' power. The item stands in `signoff/pending` as a
  limit that misstates the specification.
* The top's own logic is 28,850 cells synthesized, above the 28,000 ceiling of the original
  plan; the area budget in the specification is replanned at 29,000 and gives the cause (the
  stream buffers' flops and their inverters).

## Building

The build needs the ASAP7 platform of the OpenROAD flow scripts (`$FLOW_HOME`), the machine's
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off),
Verilator, OpenROAD, KLayout, Python 3, and the team's synthesis, layout, simulation and
equivalence tools. [tools/README.rst](tools/README.rst) says which tool runs each step and
which versions were used; everything tool-specific is in `tools/`.

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs 14 parts
in three lanes side by side within 15 threads: the lock check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels (the engine's as a coverage run and a run
of the other four checks), the model's checks, synthesis of both levels, the engine's flow
through global placement, the equivalence check of that netlist against the RTL, `signoff
run --early` at both levels, the floorplan checks, the boundary search's known case, the cell counts
and the proof of mutant 97 with its bad inputs. Every part writes its log under `build/ci/`, and the run ends with a count of
the parts that passed and failed. A clean-clone dry run of commit a1c44b7, alone on this
machine (15 cores, 47 GB) with an empty HOME, passed all 14 parts in 16 minutes 20 seconds,
with no process above 14.0 GB; the longest lane was the engine's coverage (263 s) and the
top's function run (709 s). A clean-clone dry run of commit 3ee9e0f passed all 14 parts in
18 minutes 5 seconds, with the idle-power and clock-gate checks (4 threads) running beside it
throughout.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make bench-engine` | the same for the engine's own testbench and its runs |
| `make model-check`, `make code`, `make cases` | the code generator's rules, and the generated package, table and vectors against their generators |
| `make synth-engine`, `make synth-top`, `make cells` | synthesis of each level, and cell counts by unit |
| `make place-engine`, `make gds-engine`, `make views-engine` | the engine's layout to placement, to GDS, and its LEF and Liberty views |
| `make place-top`, `make route-top`, `make gds-top` | the top's layout |
| `make floorplan-check` | holds both layouts to the floorplan and scan targets |
| `make flat-timing`, `make ir-sum` | flat timing of both levels' final netlists, and the IR drop of both levels per rail |
| `make reset-x`, `make slvt`, `make scan-shift`, `make idle-power` | the own checks; each has a `-fails` target that runs its bad inputs |
| `make bench-gates` | the top's testbench built with its check of the engines' clock gates, and every run |
| `make mutant97-proof` | proves that mutant 97 of the engine's draw changes no output of the sequencer after a reset; `make mutant97-proof-fails` gives the proof two bad inputs |
| `make hold-buffers` | the top's hold buffers by the class of hold path that each serves |
| `make port-search-times` | the time of one path search from or to each port of both levels, which sets the length of the sign-off command's timing audit |
| `make boundary-compare` | slack at the ten worst engine pins of each check, on the engine's views and flat, side by side |
| `make signoff` | the release run: both levels to GDS, the whole sign-off command on each and every own check, in three lanes planned against memory; it writes `build/signoff/summary.txt` with the commit, both verdicts, each check, every part's time and the figures of the table above; `make signoff SIGNOFF_BARS=--release` gives both whole runs the release bars |
| `make handoff`, `make handoff-check` | the set that chip integration receives, built from the signed-off layouts into `HANDOFF_DIR` (default `build/handoff`), and its read-back |
| `make handoff-check-fails` | the read-back on bad copies of the engine's part, each of which it must turn down |

`build/` holds every product and is never committed. Make it a link to a scratch folder if
the checkout lives on a small disk. A stage is redone when the content of its inputs
changes, not their dates.
