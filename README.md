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

Both levels are **signed off on their current layouts at the release bars**, each by a
whole run of the sign-off command, but not yet by one `make signoff`. The layouts are those of commit
`ba90857`, built from an empty build folder: the engine unchanged since commit 6816e37, the
top laid out again for the mend of the AXI response valids below. Figures below name their
runs.

* **Engine**: SIGNOFF PASS at the release bars (`--release`, 28 checks, 1 h 52 min) in its
  whole run of commit acaee31, whose engine inputs equal those of ba90857
  ([runs/signoff_whole.rst](runs/signoff_whole.rst)).
* **Top**: SIGNOFF PASS at the release bars (30 checks, levels and the figure record among
  them, 1 h 21 min) in a second whole run of commit 9fb7608, after a first at the normal
  bars (29 checks, 1 h 25 min) had written its figures with `--record`. The pending row of
  the locked SRAM power did not count as an open item.
* **Own checks** on the same layouts, each passed: flat timing of both levels in all four
  sessions, reset from X on RTL, synthesized and final netlists, scan shift of both final
  netlists, the SLVT share, the floorplan check, the IR drop summed per rail, idle power
  (7.23% of full load in standard cells) and the clock gates' check (`make bench-gates`).
  Flat timing now times the ports from the same origin as the top's sign-off (commit
  9fb7608, [runs/flat_timing.rst](runs/flat_timing.rst)).
* `make handoff` built the hand-off set from the databases that the two passing runs judged,
  and `make handoff-check` read every one of its 26 files back.

**RTL freeze** was declared at commit `796b0c7`. Commit `ba90857` changed the RTL once since,
for a failing test: `s_axi_bvalid` and `s_axi_rvalid` stayed high for two `axi_clk` edges
after `axi_rst_n` was first sampled low, where the AXI protocol wants them low in reset
([runs/axi_reset.rst](runs/axi_reset.rst)). From here an RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.

Targets against measured results, on the layouts of commit ba90857. Each row names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | engine: setup +0.056 ns, hold +0.011 ns (whole run at the release bars, acaee31); top: setup +0.0120 ns, hold +0.0097 ns (both whole runs of 9fb7608, the second at the release bars) | [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| AXI4-Lite clock | 425 MHz | axi_clk setup +0.227 ns at SS, hold +0.0097 ns at FF (top's whole run, 9fb7608) | [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| Flat timing | both levels with their parasitics, both modes, both corners | func at SS setup +0.022 ns, hold +0.018 ns; func at FF setup +0.264 ns, hold +0.010 ns; shift at SS +8.098 / +0.026 ns; shift at FF +8.399 / +0.013 ns; worst paths across the engine pins +0.033 ns (setup, SS) and +0.018 ns (hold, FF) | `make flat-timing`, [runs/flat_timing.rst](runs/flat_timing.rst) |
| Placed timing | setup slack at SS after placement of at least -0.059 ns (5% of the period) | engine +0.112 ns; top +0.089 ns (earlier layouts) | [runs/ldpc_engine_place.rst](runs/ldpc_engine_place.rst), [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Throughput | at most 288 cycles per three-iteration frame | 288 (`FIGURE frame_cycles`) | testbench `+test=workload` |
| Results | bit-exact to the reference model | every run passes | bench check of the whole runs |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 100% | coverage check, whole runs and CI |
| Engine size | 26,000 cells (ceiling 52,000); replanned at 30,000 synthesized | 29,617 cells, 3,444 flops; 34,223 routed | [runs/synth_first.rst](runs/synth_first.rst) |
| Top's own size | 14,000 cells (ceiling 28,000); replanned at 29,000 synthesized, 76,500 after layout | 28,850 cells synthesized by the sign-off command's count (28,930 by synthesis); 74,417 placed with taps (whole run, 9fb7608) | [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| Outline | about 2:1; engine at most 8,900 um2, top at most 223,000 um2 (goals) | engine 72.144 x 122.040 um (8,804 um2); top 667.44 x 332.64 um (222,017 um2, 2.01:1), its rows 0.27 um inside the south and north edges | [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst), the goals check of the whole runs |
| SLVT share | at most 35% at each level | engine 0.4% (135 of 34,223); top 3.2% (2,395 of 74,417) | `make slvt` |
| Engine utilization | 52% | 50.2% placed, 53.8% routed | [runs/ldpc_engine_route.rst](runs/ldpc_engine_route.rst) |
| Channels between engines | at most 12 um | 11.664 um | `make floorplan-check` |
| Routing layers | engine M1 to M6, top M1 to M7, M8 and M9 power | engine to M6 and top to M7, both with no router violation; routing check of both whole runs | [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| Static IR drop | 3% per rail (engine 1%, top 2%) | top 0.93% on VDD and 1.00% on VSS (whole run, 9fb7608); engine 0.17% and 0.24% (acaee31); summed 1.10% and 1.24% | ir check of the whole runs, `make ir-sum` |
| Idle power | standard-cell power at idle at most 15% of full load | 7.23% (10.90 mW idle, 150.71 mW full load: the engines and the top's own cells); with the 64 SRAMs 4.24% (19.15 of 451.73 mW), for information only | `make idle-power` |
| Scan | every flop in a chain, no bit lost | engine 1 chain, top 17 chains of 66,821 flops with the engines, flushed without error | `make scan-shift` on the final netlists |
| Reset | no control output unknown after reset | passes on RTL, synthesized and final netlists of both levels | `make reset-x` |
| Clock uncertainty, port budgets | 35 ps setup, 8 ps hold; ingress 530 ps, egress 590 ps, AXI4-Lite 1,290 ps | in the SDC; sdc, constrained and clocks checks pass at both levels. scan_en is held constant in both modes and not timed; `make scan-en-settle` gives the settling time that it needs | whole sign-off runs, [doc/integration.rst](doc/integration.rst) |

Figures that rest on the SRAM's timing view are estimates, because the platform gives that
macro a typical corner only.

### Closed and open

Closed:

* The specification (with the area budget by unit, replanned sizes and the outlines as
  built), the interface, the integration notes and the review table.
* The code generator with its rule check, the reference model and the vector sets.
* The RTL of both levels at full size, bit-exact to the model in every testbench run, at
  288 cycles per three-iteration frame, frozen at `796b0c7` and changed once since, at
  `ba90857`, for the AXI response valids in reset.
* The testbench: 12 runs; mutants and coverage pass in the whole runs and in CI. Its AXI
  monitor and `+test=reset_axi` check the response valids low from the edge after the one
  that first samples `axi_rst_n` low. A second testbench drives one engine at its own ports.
  `make bench-gates` builds the top's bench with a check of every channel's root and branch
  clock gates against the rules of the specification, which catches mutant 20 in RTL runs
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
* Constraints for modes func and shift at both levels, and the outline goals of the locked
  limits copied into `signoff/`. scan_en is held constant in both modes, the constraints say
  so, and `make scan-en-settle` gives the settling time that a tester must allow it
  ([doc/integration.rst](doc/integration.rst), Scan).
* Layout of both levels to GDS with no router violation, the top's rows one row short of
  its south and north edges so that its GDS stays within its outline. The engine's LEF and
  per-corner Liberty views carry the engine's own derates, and the top is laid out against
  them.
* Whole sign-off runs that passed on the current layouts at the release bars, one for each
  level, with their figures in `runs/signoff.csv` (see Status).
* Hold buffers of the top counted by cause (`make hold-buffers`).
* Own checks, each seen failing on its bad inputs, all run by `make signoff`: reset from X at
  both levels, SLVT share, the floorplan check, scan shift of both final netlists, idle
  power, flat timing of the hierarchy, the IR drop summed per rail and the clock gates'
  check.
* The release run's plan and summary (`make signoff`), and the hand-off set with its
  read-back (`make handoff`, `make handoff-check`, `make handoff-check-fails`).
* CI in three lanes side by side (see Building for its time).
* The time of one path search from or to each port (`make port-search-times`), and the
  clock latency at each group of the top's ports for chip integration (`make
  port-latency`).

Open:

* No single `make signoff` has ended, so the design is not yet signed off by one run. The
  whole runs that sign off the current layouts ran separately, the top's first one beside
  the end of the engine's. On the host of these runs the engine's whole run took 1 h 52 min and the
  top's 1 h 25 min, against 3 h 35 min to 3 h 50 min and 2 h 26 min to 3 h on the host of
  the earlier runs, where one path search of the same timing graph took 26.1 s against
  16.1 s here (`make port-search-times-engine`). The top's power check needs the engine's
  report about 20 minutes into its run, so a release run here would take about four hours
  with both builds, within the six that the plan allows, but no release run has shown it
  ([runs/make_signoff.rst](runs/make_signoff.rst)).
* Mutant 20 of the top's draw (engine 3's root clock gate held open) still survives the
  sign-off command's mutants check, which runs the bench without the gate check on a
  flattened copy of the RTL. Mutant 97 of the engine's draw changes no output from any state
  that a reset reaches; `make mutant97-proof` proves that for the sequencer by k-induction,
  under the assumptions listed in
  [runs/mutant_survivors.rst](runs/mutant_survivors.rst), and the sign-off command still
  counts it a survivor. The engine testbench that catches four other survivors counts for
  mutants and coverage but not in a release run.
* `make boundary-compare` (the top's slack on the engine's views against flat timing at the
  worst engine pins) has not run on the current layout.
* scan_en is not timed by the sign-off in either mode, and no capture mode is constrained.
  The settling time from `make scan-en-settle` is a report of the project's, not a check.
* The AXI testbench applies `axi_rst_n` for exactly its minimum of 4 cycles, and covers
  the response valids at one timing of the reset against the responses
  ([runs/axi_reset.rst](runs/axi_reset.rst) lists what it leaves out).
* The router's own option to leave ends that already meet the hold margin alone cut the
  hold buffers at global route from 3,550 to 319 in a trial; it is not in the flow, since
  whether the padding holds sign-off's hold after detailed routing was not checked.
* The locked limits give each SRAM 1.5 mW of power, which the sign-off command adds to the
  SRAM's own Liberty power (4.70 mW each under the workload), so the top's power (552.0 mW)
  and its static IR drop count each SRAM at about 6.2 mW, where the specification counts it
  at 1.5 mW. The drop is therefore judged with more current than specified, and the power
  figure holds 96 mW beyond the views' power. The item stands in `signoff/pending` as a
  limit that misstates the specification.
* The top's own logic is 28,850 cells synthesized by the sign-off command's count, above
  the 28,000 ceiling of the original plan; the area budget in the specification is
  replanned at 29,000 and gives the cause (the stream buffers' flops and their inverters).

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
the parts that passed and failed. A clean-clone dry run of commit 9fb7608 with an empty
HOME passed all 14 parts in 11 minutes 43 seconds, with no process above 14.0 GB, beside
the timing audit of the top's whole run (one or two threads); the longest parts were the
top's function run (492 s) and the engine's (403 s).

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
| `make scan-en-settle` | how long before and after a clock edge at the port a change of scan_en must come, at SS and FF, with scan_en freed in mode shift, on the top's whole run's parasitics |
| `make boundary-compare` | slack at the ten worst engine pins of each check, on the engine's views and flat, side by side |
| `make signoff` | the release run: both levels to GDS, the whole sign-off command on each and every own check, in three lanes planned against memory; it writes `build/signoff/summary.txt` with the commit, both verdicts, each check, every part's time and the figures of the table above; `make signoff SIGNOFF_BARS=--release` gives both whole runs the release bars |
| `make handoff`, `make handoff-check` | the set that chip integration receives, built from the signed-off layouts into `HANDOFF_DIR` (default `build/handoff`), and its read-back |
| `make handoff-check-fails` | the read-back on bad copies of the engine's part, each of which it must turn down |

`build/` holds every product and is never committed. Make it a link to a scratch folder if
the checkout lives on a small disk. A stage is redone when the content of its inputs
changes, not their dates.
