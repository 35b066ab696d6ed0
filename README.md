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

The design is **not signed off**. Both levels have been taken to GDS and judged by whole
sign-off runs. The engine's last whole run passed every check (SIGNOFF OPEN only for its
figure record, see below); the top's runs and what they left open are in
[runs/signoff_whole.rst](runs/signoff_whole.rst). Every check that does not pass yet stands in
`signoff/pending` with its reason.

**RTL freeze** is declared at commit `796b0c7`, the last commit that changed `rtl/`. The
whole sign-off runs and the own checks of this pass called for no RTL change (the top's
structure findings are unused write-data bits and constant response bits, listed with
their reasons in its configuration). From here an RTL change needs a reason from a report,
a review or a failing test, recorded in `runs/`.

Targets against measured results. Figures come from the runs named, on the sources of
commit `0845a3e` unless a run record says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | engine: setup +0.056 ns, hold +0.011 ns (whole sign-off run); top: setup +0.011 ns, hold +0.009 ns (second whole run) | [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| AXI4-Lite clock | 425 MHz | met in the top's slack check with the core clock | [runs/signoff_whole.rst](runs/signoff_whole.rst) |
| Flat timing | both levels with their parasitics, both modes, both corners | engine alone: setup +0.042 ns and hold +0.010 ns worst over both modes and corners; the top's four sessions (27 GB each) were not run to the end | `make flat-timing` |
| Placed timing | setup slack at SS after placement of at least -0.059 ns (5% of the period) | engine +0.112 ns; top +0.002 ns | [runs/ldpc_engine_place.rst](runs/ldpc_engine_place.rst), [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Throughput | at most 288 cycles per three-iteration frame | 288 (`FIGURE frame_cycles`) | testbench `+test=workload` |
| Results | bit-exact to the reference model | all 12 runs pass | bench check of both whole runs |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 100% | coverage check, both whole runs and CI |
| Engine size | 26,000 cells (ceiling 52,000) | 29,617 cells, 3,444 flops | [runs/synth_first.rst](runs/synth_first.rst) |
| Top's own size | 14,000 cells (ceiling 28,000) | 28,850 cells synthesized; 76,710 placed and routed with 23,200 hold buffers | [runs/synth_first.rst](runs/synth_first.rst), [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| SLVT share | at most 35% at each level | engine 0.4%, top 4.4% (final netlists) | `make slvt` |
| Engine utilization | 52% | 50.2% placed, 53.8% routed | [runs/ldpc_engine_route.rst](runs/ldpc_engine_route.rst) |
| Channels between engines | at most 12 um | 11.664 um | `make floorplan-check` |
| Outline | about 2:1 | 667.44 x 332.64 um (2.01:1) | [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Routing layers | engine M1 to M6, top M1 to M7, M8 and M9 power | engine to M6 and top to M7, both with no router violation | [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Static IR drop | 3% per rail (engine 1%, top 2%) | engine 0.17% on VDD and 0.23% on VSS; top 2.46% on VDD and 2.42% on VSS, over its 2% share; both levels together 2.63% and 2.66%, within 3% | `make ir-sum` |
| Idle power | at most 15% of full load | 4.66% for the whole top (21.1 mW idle, 452.6 mW full load: engines, the top's own cells and the 64 SRAMs) | `make idle-power` on the final netlists of the 09:34 top layout (commit 65dc59c) |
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
  runs in CI.
* Constraints for modes func and shift at both levels.
* Layout of both levels to GDS with no router violation: scan chains stitched by location
  (one in each engine, 17 at the top), clock trees with the SRAM clocks hung on the branch
  gates, routing, ECO and fill, and the engine's LEF and per-corner Liberty views.
* The engine's whole sign-off run: every check passes.
* Own checks, each seen failing on its bad inputs, all run by `make signoff`: reset from X at
  both levels, SLVT share, the floorplan check, scan shift of both final netlists, idle power
  of the whole top, flat timing of the hierarchy and the IR drop summed per rail.

Open:

* The top is not signed off. Its second whole run passed 23 checks, including slack,
  electrical, drc, lvs and the timing audit. Its structure, equiv and rtl misses are
  answered in its configuration, and a run of those three checks alone passes. Power
  passed in a separate run after the whole run's power bench was killed for lack of memory.
* The top's static IR drop is 2.46% on VDD and 2.42% on VSS against its 2% share, at an SRAM
  at the band's east end (row in `signoff/pending`); the cure is a denser grid over the SRAMs
  in a new top layout.
* The top's figure record (`runs/signoff.csv`) waits for a passing whole run of the top.
* Flat timing of the whole hierarchy was run only on the engine. A session of the flat top
  takes about 27 GB and 15 minutes, and the four sessions did not fit beside the sign-off
  runs in this pass.
* Idle power (4.66%) comes from the top's layout before its last ECO (commit 65dc59c); it
  was not run again on the final one. The check does not yet fail on nets whose
  parasitics are only partly read.
* The SRAM under load draws about 4.7 mW by its Liberty, against the 1.5 mW that the
  specification's power budget assumes; the power check passes with the Liberty figure.
* The top's own logic is 28,850 cells synthesized against 14,000 planned (within the
  ceiling), and layout adds about 23,200 hold buffers, since every port's hold budget is 0
  from the mean clock arrival across a deep clk tree.

## Building

The build needs the ASAP7 platform of the OpenROAD flow scripts (`$FLOW_HOME`), the machine's
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off),
Verilator, OpenROAD, KLayout, Python 3, and the team's synthesis, layout, simulation and
equivalence tools. [tools/README.rst](tools/README.rst) says which tool runs each step and
which versions were used; everything tool-specific is in `tools/`.

The test command is `make ci`, which `.ci/run` calls on a clean checkout (about 14 minutes on 15 cores, in a dry run of commit 0845a3e). It runs the lock
check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the model's checks,
synthesis of both levels, the engine's flow through global placement, the equivalence check
of that netlist against the RTL, `signoff run --early` at both levels and the floorplan
check.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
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
