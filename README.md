# Capraia-LDPC

Capraia-LDPC is the first-pass LDPC decoder array of an enterprise SSD controller. Each of
the controller's 16 flash channels has one engine, which decodes hard-read frames of a fixed
quasi-cyclic code (9,216 bits: 1 KB of data and 128 B of parity, 288 block columns of 32-bit
circulants) by serial bit flipping, four block columns a cycle. Frames that fail go to a soft
decoder elsewhere. The engine (`ldpc_engine`) is a hardened partition placed 16 times. The
top (`ldpc_top`) holds 64 two-port 128x64 SRAMs, an ingress and an egress stream buffer per
channel, the AXI4-Lite register file with its interrupt, and the reset, configuration and
clock-gate logic. The target is ASAP7 at 850 MHz.

![Top level after placement: two rows of eight engines, the SRAM band between them](runs/ldpc_top_place.png)

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), chip integration in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL, the reference model, the testbench, the
constraints and the flow exist at full size. The engine has been taken to GDS and through a
whole sign-off run; the top has been placed. Every check that does not pass yet stands in
`signoff/pending` with its reason.

Targets against measured results. Figures come from the runs named, on the sources of
commit `ce98911` unless a run record says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | engine routed: setup slack +0.038 ns at SS, hold +0.011 ns at FF, extracted | [runs/ldpc_engine_route.rst](runs/ldpc_engine_route.rst) |
| AXI4-Lite clock | 425 MHz | top at global route: setup +0.003 ns, hold +0.010 ns (estimates); its detailed route leaves 4,248 violations | [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Placed timing | setup slack at SS after placement of at least -0.059 ns (5% of the period) | engine +0.112 ns; top +0.002 ns on its own netlist (estimate) | [runs/ldpc_engine_place.rst](runs/ldpc_engine_place.rst), [runs/ldpc_top_route.rst](runs/ldpc_top_route.rst) |
| Throughput | at most 288 cycles per three-iteration frame | 288 (`FIGURE frame_cycles`) | testbench `+test=workload` |
| Results | bit-exact to the reference model | all 12 runs pass | `signoff run --only lock,design,bench`, both levels |
| Engine size | 26,000 cells (ceiling 52,000) | 29,617 cells, 3,444 flops | [runs/synth_first.rst](runs/synth_first.rst) |
| Top's own size | 14,000 cells (ceiling 28,000) | 29,374 cells, 11,965 flops | [runs/synth_first.rst](runs/synth_first.rst) |
| SLVT share | at most 35% at each level | engine 0.6%, top 0.1% (synthesis); engine 2.0% placed | `make cells`, [runs/ldpc_engine_place.rst](runs/ldpc_engine_place.rst) |
| Engine utilization | 52% | 50.2% placed, 53.8% routed | [runs/ldpc_engine_route.rst](runs/ldpc_engine_route.rst) |
| Channels between engines | at most 12 um | 11.664 um | `make floorplan-check` |
| Outline | about 2:1 | 667.44 x 331.56 um (2.01:1) | [runs/ldpc_engine_place.rst](runs/ldpc_engine_place.rst) |
| Routing layers | engine M1 to M6, top M1 to M7, M8 and M9 power | engine routed to M6, top to M7 (with violations) | [runs/ldpc_engine_route.rst](runs/ldpc_engine_route.rst) |
| Static IR drop | 3% per rail (engine 1%, top 2%) | engine 0.17% on VDD and 0.23% on VSS at 8.56 mW; top not measured | third whole sign-off run of the engine |
| Idle power | at most 15% of full load | 0.35% for the 16 engines (0.478 mW idle, 137.29 mW full load); the top's own cells and the SRAMs are not counted yet | `make idle-power` on the final engine netlist |
| Clock uncertainty, port budgets | 35 ps setup, 8 ps hold; ingress 530 ps, egress 590 ps, AXI4-Lite 1,290 ps | in the SDC; `signoff run --early` passes at both levels | `make early` |

Figures that rest on the SRAM's timing view are estimates, because the platform gives that
macro a typical corner only.

### Closed and open

Closed:

* The specification, the interface, the integration notes and the review table, with a row
  for each finding of the plan's review and for three later cases (the branch clock gate's
  busy term, SRAM writes one stage later, and the restart rule after a core reset).
* The code generator with its rule check, which rejects seven bad tables, the reference
  model and the vector sets that the testbench reads.
* The RTL of both levels at full size with B = 4, bit-exact to the model in every testbench
  run, at 288 cycles per three-iteration frame.
* The testbench: 12 runs, `signoff run --only lock,design,bench,mutants` passes at both
  levels (mutants 27 of 30 and 18 of 20 at the engine, 29 of 30 and 20 of 20 at the top;
  the remaining survivors change only clock-gate enables or the engine's busy flag, which
  the ports do not show), and coverage reached 100% of lines and branches at the
  top in an earlier run.
* Constraints for modes func and shift at both levels, which `signoff run --early` passes.
* Placement of both levels within the placed-timing target, the engine's clock tree,
  routing, GDS and views, and a whole sign-off run of the engine that passed every check
  but the four behind its timing audit.
* Own checks with their bad-input runs: reset from X at both levels, SLVT share, the
  engine's scan shift, and the engines' share of idle power.

Open, each with its row in `signoff/pending` where the sign-off command judges it:

* The engine's timing audit (sdc, constrained, exceptions, clocks) did not end within the
  time the command allows; its slack check passed in both modes at both corners.
* The top's detailed route leaves 4,248 violations at the SRAMs' pin edges, so the top has
  no GDS and no whole sign-off run. Its own logic is 29,374 cells against a planned 28,000
  (the size check allows 1.5 times); the egress buffers' register that keeps the last beat
  sent costs about 5,000 of them.
* Not run yet: flat timing of the hierarchy, the top's IR drop and the sum of both levels'
  drops, idle power with the top's own cells and the SRAMs, the scan shift of the top's
  final netlist, and coverage in CI. RTL freeze is not declared.

## Building

The build needs the ASAP7 platform of the OpenROAD flow scripts (`$FLOW_HOME`), the machine's
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off),
Verilator, OpenROAD, KLayout, Python 3, and the team's synthesis, layout, simulation and
equivalence tools. [tools/README.rst](tools/README.rst) says which tool runs each step and
which versions were used; everything tool-specific is in `tools/`.

The test command is `make ci`, which `.ci/run` calls on a clean checkout (about 18 minutes on 15 cores). It runs the lock
check, `signoff run --only lock,design,bench,mutants` at both levels, the model's checks,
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
| `make signoff` | the whole sign-off command on both levels |

`build/` holds every product and is never committed. Make it a link to a scratch folder if
the checkout lives on a small disk. A stage is redone when the content of its inputs
changes, not their dates.
