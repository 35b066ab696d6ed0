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

Both levels are **signed off**. Both have been taken to GDS and judged by whole sign-off
runs. The engine passed a whole run on its current layout and GDS (SIGNOFF PASS, commit
3bcd703, with four hours a tool for its timing audit). The top passed a whole run on its
current layout and GDS (SIGNOFF PASS, commit 2ae0544, 29 checks), after an ECO of that commit
that gives the driver of one engine input an SLVT inverter. `signoff/pending` is empty. Flat
timing of the whole hierarchy meets setup and hold in all four sessions on that layout. The runs are in
[runs/signoff_whole.rst](runs/signoff_whole.rst), flat timing in
[runs/flat_timing.rst](runs/flat_timing.rst).

**RTL freeze** is declared at commit `796b0c7`, the last commit that changed `rtl/`. The
whole sign-off runs and the own checks of this pass called for no RTL change (the top's
structure findings are unused write-data bits and constant response bits, listed with
their reasons in its configuration). From here an RTL change needs a reason from a report,
a review or a failing test, recorded in `runs/`.

Targets against measured results. The layouts are those of commit `6816e37`, rebuilt from
an empty build folder, and for the top the ECO of commit `2ae0544` on it (one cell swapped;
the final netlist differs by that cell alone). The whole sign-off runs named ran on commit
`3bcd703` (engine) and `2ae0544` (top), the own checks on `bf80370`, on the layout before the
ECO, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | engine: setup +0.056 ns, hold +0.011 ns; top: setup +0.012 ns, hold +0.003 ns | whole sign-off runs, [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| AXI4-Lite clock | 425 MHz | axi_clk setup +0.304 ns at SS, hold +0.009 ns at FF, in the top's whole run | [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| Flat timing | both levels with their parasitics, both modes, both corners | func at SS: setup +0.012 ns, hold +0.019 ns, through the engines' pins +0.012 ns and +0.024 ns; shift at SS: setup +8.123 ns, hold +0.029 ns; shift at FF: setup +8.406 ns, hold +0.011 ns; func at FF: setup +0.262 ns, hold +0.009 ns, through the engines' pins +0.010 ns (all commit 2ae0544) | `make flat-timing`, [runs/flat_timing.rst](runs/flat_timing.rst) |
| Placed timing | setup slack at SS after placement of at least -0.059 ns (5% of the period) | engine +0.112 ns; top +0.089 ns | [runs/ldpc_engine_place.rst](runs/ldpc_engine_place.rst), [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Throughput | at most 288 cycles per three-iteration frame | 288 (`FIGURE frame_cycles`) | testbench `+test=workload` |
| Results | bit-exact to the reference model | every run passes | bench check of the whole runs |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 100% | coverage check, whole runs and CI |
| Engine size | 26,000 cells (ceiling 52,000) | 29,617 cells, 3,444 flops | [runs/synth_first.rst](runs/synth_first.rst) |
| Top's own size | 14,000 cells (ceiling 28,000) | 28,930 cells synthesized; 76,331 placed and routed, most of the rest hold buffers | [runs/synth_first.rst](runs/synth_first.rst), [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| SLVT share | at most 35% at each level | engine 0.4% (135 of 34,223), top 4.8% (3,636 of 76,331, commit 2ae0544), final netlists | `make slvt` |
| Engine utilization | 52% | 50.2% placed, 53.8% routed | [runs/ldpc_engine_route.rst](runs/ldpc_engine_route.rst) |
| Channels between engines | at most 12 um | 11.664 um | `make floorplan-check` |
| Outline | about 2:1 | 667.44 x 332.64 um (2.01:1) | [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Routing layers | engine M1 to M6, top M1 to M7, M8 and M9 power | engine to M6 and top to M7, both with no router violation | [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Static IR drop | 3% per rail (engine 1%, top 2%) | top 0.93% on VDD and 1.00% on VSS; engine 0.17% and 0.24%; both levels together 1.10% and 1.23% (commit 8e095fb's run; the top's passing run gives the same 0.93% and 1.00%) | ir check of the whole runs, `make ir-sum` |
| Idle power | at most 15% of full load | 4.69% for the whole top (21.2 mW idle, 452.7 mW full load: engines, the top's own cells and the 64 SRAMs) | `make idle-power` |
| Scan | every flop in a chain, no bit lost | engine 1 chain, top 17 chains of 66,821 flops with the engines, flushed without error | `make scan-shift` on the final netlists |
| Reset | no control output unknown after reset | passes on RTL, synthesized and final netlists of both levels | `make reset-x` |
| Clock uncertainty, port budgets | 35 ps setup, 8 ps hold; ingress 530 ps, egress 590 ps, AXI4-Lite 1,290 ps | in the SDC; sdc, constrained and clocks checks pass at both levels | whole sign-off runs |

Figures that rest on the SRAM's timing view are estimates, because the platform gives that
macro a typical corner only.

### Closed and open

Closed:

* The specification, the interface, the integration notes and the review table.
* The code generator with its rule check, the reference model and the vector sets.
* The RTL of both levels at full size, bit-exact to the model in every testbench run, at
  288 cycles per three-iteration frame, and frozen at `796b0c7`.
* The testbench: 12 runs; mutants and coverage pass in both whole runs, and coverage now
  runs in CI. A second testbench drives one engine at its own ports and counts as the
  engine's extra bench for mutants and coverage, though not in a release run. The survivors
  of the draw and what became of them are in [runs/mutant_survivors.rst](runs/mutant_survivors.rst).
* Constraints for modes func and shift at both levels.
* Layout of both levels to GDS with no router violation: scan chains stitched by location
  (one in each engine, 17 at the top), clock trees with the SRAM clocks hung on the branch
  gates, routing, ECO and fill, and the engine's LEF and per-corner Liberty views.
* The engine's whole sign-off runs of commit c0d0d88 and, on the rebuilt layout and GDS,
  of commit 3bcd703: every check passes (SIGNOFF PASS).
* The top's whole sign-off run of commit 2ae0544, on its layout with that commit's ECO:
  every check passes (SIGNOFF PASS, 29 checks, levels among them), and its figures stand in
  `runs/signoff.csv`.
* Flat timing's setup miss of 0.4 ps at two endpoints (func at SS, through engine 13's
  `ing_data[114]`) is mended by the top's ECO of commit 2ae0544; that session now meets setup
  by 12.0 ps, and all four sessions meet setup and hold on that layout.
* Own checks, each seen failing on its bad inputs (the idle power check's last on commit
  3bcd703), all run by `make signoff`: reset from X at
  both levels, SLVT share, the floorplan check, scan shift of both final netlists, idle power
  of the whole top (which now fails on any driver with loads that the parasitics leave
  unannotated or partly annotated), flat timing of the hierarchy and the IR drop summed per
  rail.
* The top's power grid over the SRAM band: M8 and M9 at 10.8 um and wide M5 straps over each
  SRAM (commit 6816e37). The sign-off command reads 0.93% and 1.00% of static drop on it,
  against 2.46% and 2.42% before (`make ir-band-model` had modelled 0.67%).
* Four of the six mutant survivors of the whole runs are caught by an engine testbench at
  the engine's own ports ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).

Open:

* The cause of flat timing's miss stays: the engine's views are written without derates,
  and the top's cell and net derates leave a view's setup and hold arcs alone, so the view
  drops the 5% on the engine's internal data and capture clock paths (about 40 ps at the
  pin that missed). The top's sign-off slack at the engine's inputs is optimistic by that
  much, and flat timing is the figure that counts there. The cure is views with their
  derates and a top timing repair against them ([runs/flat_timing.rst](runs/flat_timing.rst)).
* The engine's timing audit took 206 minutes in its passing run of commit 3bcd703 and 98 in
  that of commit c0d0d88, on the same inputs; why was not found.
* The own checks reset-x, scan-shift and idle-power last ran on the top's layout before the
  ECO of commit 2ae0544 (the final netlist differs by one inverter's threshold flavor).
* Two mutant survivors have no test that can catch them: mutant 97 of the engine's draw
  changes no output from any state that a reset reaches, and mutant 20 of the top's holds
  engine 3's root clock gate open, which costs only idle power. The engine testbench that
  catches the other four counts for mutants and coverage but not in a release run
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
* The SRAM under load draws about 4.7 mW by its Liberty, against the 1.5 mW that the
  specification's power budget assumes; the power check passes with the Liberty figure.
* The top's own logic is 28,850 cells synthesized against 14,000 planned. Layout takes it
  from 45,728 cells placed to 76,331 routed; in the layout of commit 65dc59c, 23,174 of such
  added cells were hold buffers, since every port's hold budget is 0 from the mean clock
  arrival across a deep clk tree.

## Building

The build needs the ASAP7 platform of the OpenROAD flow scripts (`$FLOW_HOME`), the machine's
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off),
Verilator, OpenROAD, KLayout, Python 3, and the team's synthesis, layout, simulation and
equivalence tools. [tools/README.rst](tools/README.rst) says which tool runs each step and
which versions were used; everything tool-specific is in `tools/`.

The test command is `make ci`, which `.ci/run` calls on a clean checkout (about 14 minutes on 15 cores, in a dry run of commit 0845a3e; a dry run of commit bf80370 passed in 35 minutes at low priority beside the top's whole run). It runs the lock
check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the model's checks,
synthesis of both levels, the engine's flow through global placement, the equivalence check
of that netlist against the RTL, `signoff run --early` at both levels and the floorplan
check.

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
| `make signoff` | both levels to GDS, the whole sign-off command on each, then every own check |

`build/` holds every product and is never committed. Make it a link to a scratch folder if
the checkout lives on a small disk. A stage is redone when the content of its inputs
changes, not their dates.
