Runs
====

Each run that decided something has a record beside this table. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty, hold at the fast corner
where one was timed. Figures of the top rest on the engine's abstract and on the SRAM's
typical-only view, so they are estimates.

==================  ======  ======================  =========  =======  ============  ========  ==========  ==========
Record              Level   Stage reached           WNS (ns)   TNS      Hold (ns)     Overflow  Router DRC  Area (um2)
==================  ======  ======================  =========  =======  ============  ========  ==========  ==========
synth_first         engine  synthesis               +0.062     0        not timed     not run   not run     3,870.7
synth_first         top     synthesis               -0.046     not run  not timed     not run   not run     4,746.5
ldpc_engine_place   engine  detailed placement      +0.112     0        -0.007 (1)    not run   not run     4,296.4
ldpc_top_place      top     detailed placement (2)  -0.058     -0.135   -0.008 (1)    not run   not run     not given
ldpc_engine_route   engine  GDS and views           +0.038     0        +0.011        0         0           4,628.0
ldpc_top_route      top     GDS                     +0.021     0        +0.005        0         0           not given
==================  ======  ======================  =========  =======  ============  ========  ==========  ==========

(1) Ideal clocks, before the clock tree; hold is not repaired at placement.
(2) On a trial netlist of the top, before the top's own synthesis had run.

Areas are standard-cell area without taps, fill and macros. Synthesis slack is timing with
ideal clocks and no wires. The top's figures are the flow's own, after its ECO, in a rebuild of commit
6816e37 from an empty build folder. The whole sign-off runs of both levels, the engine's SIGNOFF PASS (commits c0d0d88 and,
on the rebuilt layout, 3bcd703) and the top's (commit 2ae0544, on the layout with that
commit's ECO), are in signoff_whole.rst; runs/signoff.csv holds the figures that the sign-off
command's --record option wrote, the engine's from its passing run of commit c0d0d88 and the
top's from its passing run of commit 2ae0544.

Flat timing of the whole hierarchy, the own check beside the sign-off command, is in
flat_timing.rst.

The mutants that survived the whole runs' draws, and the engine testbench that now catches
four of them, are in mutant_survivors.rst.
