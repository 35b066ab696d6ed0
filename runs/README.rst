Runs
====

Each run that decided something has a record beside these tables. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty, hold at the fast corner
where one was timed. Figures of the top rest on the engine's abstract or Liberty views and
on the SRAM's typical-only view, so they are estimates.

Areas are standard-cell area without taps, fill and macros. The flow's stage figures
(``cell_area_um2`` in ``reports/*.figures``) count taps and blocks, so the areas below were
taken from the layouts' DEF files, cell by cell, with the cell sizes of the kit's LEF. For
the top they are the stage figure less 1,050.0 um2 of taps (36,008 cells) and 158,848.6 um2
of engines and SRAMs, and the final figure agrees with the sign-off command's
``cell_area_um2`` of 9,763.2 um2.

Layout runs
-----------

==================  ======  ===========================  =======================  ========  =======  =========  ========  ==========  ==========
Record              Level   Run                          Stage reached            WNS (ns)  TNS      Hold (ns)  Overflow  Router DRC  Area (um2)
==================  ======  ===========================  =======================  ========  =======  =========  ========  ==========  ==========
synth_first         engine  first synthesis              synthesis                +0.062    0        not timed  not run   not run     3,870.7
synth_first         top     first synthesis              synthesis                -0.046    not run  not timed  not run   not run     4,746.5
ldpc_engine_place   engine  first placement              detailed placement       +0.112    0        -0.007     not run   not run     4,257 (1)
                                                                                                     (2)
ldpc_top_place      top     run 4, trial netlist         detailed placement       -0.058    -0.135   -0.008     not run   not run     not kept
                                                                                                     (2)                              (3)
ldpc_engine_route   engine  rebuild on 1a1fab9           GDS and views            +0.038    0        +0.011     0         0           4,588.7
ldpc_top_route      top     rebuild of 6816e37           detailed placement       +0.089    0        +0.007     not run   not run     7,135.6
ldpc_top_route      top     rebuild of 6816e37           detailed route           +0.002    0        +0.005     0 (4)     0           9,762.2
ldpc_top_route      top     ECO of 2ae0544 on it         GDS                      +0.020    0        +0.006     0 (4)     0           9,763.2
ldpc_top_route      top     rebuild of ba90857           GDS                      +0.022    0        +0.010     0 (7)     0           9,385.0
==================  ======  ===========================  =======================  ========  =======  =========  ========  ==========  ==========

(1) The record's 4,296.4 um2 counts the taps. Their 39.1 um2 is taken out here, the
current engine layout's 1,346 taps less the six or so of the two rows by which that run's
outline was lower. The run's database was not kept.

(2) Ideal clocks, before the clock tree; hold is not repaired at placement.

(3) The record gives 8,969 um2 for the top's own cells and taps together. The run's database
was not kept, so the taps can't be taken out.

(4) Global routing left 213 gcell edges over the 25% reserve, each with free tracks, so no
edge overflows.

(7) Global routing listed 66 gcells over the reserve in its congestion report, and the
router ended with no violation (ldpc_top_route.rst, "Layout of commit ba90857"). The area is
the sign-off command's ``cell_area_um2``.

The engine's areas of the current layout come from ``build/ldpc_engine/layout/2_place.def``
and ``final.def`` (the rebuild on commit 1a1fab9, which the engine's passing run of commit
3bcd703 signed off). Its placement there holds 31,602 cells and 4,311.3 um2, with the port
buffers that the first placement did not have. The top's come from
``build/ldpc_top/layout/2_place.def``, ``4_2_route.def`` and ``final.def``: placement and
route of the rebuild of commit 6816e37, and the final layout after the ECO of commit
2ae0544, which swaps one inverter for the SLVT cell of the same footprint. The ECO stage of
that rebuild added 9 cells (+1.0 um2) and took setup from +0.002 to +0.020 ns. The
synthesis areas are the synthesis tool's own.

Whole sign-off runs
-------------------

Every run is ``signoff run`` on the routed database and merged GDS of its level, recorded in
signoff_whole.rst (the engine's two runs before version 1.6d in ldpc_engine_route.rst).
Setup and hold are the command's worst over both modes and all corners.

===========  =======  ===============  ===================  ==========  =========  ==========  ======================================
Level        Commit   Layout           Result               Setup (ns)  Hold (ns)  Area (um2)  What it decided
===========  =======  ===============  ===================  ==========  =========  ==========  ======================================
engine       (5)      first route      FAIL: electrical     met         met        not kept    a buffer at every port, an audit time
                                                                                               limit of three hours
engine       (5)      first route      FAIL: structure,     met         met        4,588.7     entry 7's weight limit listed as
                                       mutants                                                 unread, the engine testbench
engine       (6)      first route      OPEN: record         +0.0557     +0.0110    4,588.7     the audit ends within its time
engine       c0d0d88  first route      PASS, 26 checks      +0.0557     +0.0110    4,588.7     the engine is signed off
engine       1a1fab9  rebuild          FAIL: audit time-    +0.0557     +0.0110    4,588.7     the audit's four checks wait in the
                                       out (4 checks)                                          pending list
engine       c7beba1  rebuild          OPEN: audit time-    +0.0557     +0.0110    4,588.7     four hours a tool
                                       out (4 checks)
engine       3bcd703  rebuild          PASS, 26 checks      +0.0557     +0.0110    4,588.7     the rebuilt engine is signed off
top          25c41af  65dc59c          FAIL, 18 passed      -0.0036     \-         not kept    the SRAM clock buffers renamed, setup
                                                                                               repaired to a 20 ps margin, eight
                                                                                               BUFx8 drivers (ECO of c0d0d88)
top          c0d0d88  65dc59c and its  FAIL, 23 passed      +0.0109     +0.0087    not kept    the structure and scan findings
                      ECO                                                                      listed in the configuration
top          c0d0d88  the same         ir FAIL (power and   \-          \-         not kept    the denser grid of commit 6816e37
                                       ir alone)
top          0845a3e  the same         PASS (rtl,           \-          \-         not kept    the configuration holds
                                       structure, equiv)
top          c7beba1  rebuild of       killed, 24 passed    \-          \-         9,763.2     checks beside a whole run go first
                      6816e37
                                                                                               when memory runs out
top          8e095fb  the same         FAIL: ir, levels,    +0.0117     +0.0025    9,763.2     the drop meets its share, the top's
                                       record                                                  figures are recorded
top          3bcd703  the same         PASS (levels alone)  \-          \-         9,763.2     the pending list is empty
top          2ae0544  ECO of 2ae0544   PASS, 29 checks      +0.0117     +0.0025    9,763.2     the top is signed off
top          014b693  fb4965c          FAIL: record (29     +0.0233     +0.0081    8,974.6     every check of the layout passes at
                                       passed, --release)                                      the release bars; its cell area
                                                                                               recorded anew
engine       acaee31  rebuild of       PASS, 28 checks,     +0.0557     +0.0110    4,588.7     the engine passes at the release bars
                      acaee31          --release
top          9fb7608  ba90857          PASS, 29 checks      +0.0120     +0.0097    9,385.0     the layout with the AXI valids' mend
                                                                                               is signed off; figures recorded
top          9fb7608  ba90857          PASS, 30 checks,     +0.0120     +0.0097    9,385.0     the top passes at the release bars
                                       --release
===========  =======  ===============  ===================  ==========  =========  ==========  ======================================

(5) Before version 1.6d. The commit was not recorded, and the first of these two ran
before the port buffers were added.

(6) The first run of version 1.6d. The commit was not recorded.

A dash stands for a figure that the run did not reach or the record does not give. The
top's third whole run (commit bf80370) was stopped after 21 checks had passed and decided
nothing, so it has no row.

The areas of the engine are the sign-off command's ``cell_area_um2``, which its runs print
(4,588.7 um2) and which equals the count above. The top's first layout (commit 65dc59c,
with the ECO of commit c0d0d88) was replaced by the rebuild of commit 6816e37, and its area
was not recorded. Every top run from commit bf80370 on judged the rebuild of commit 6816e37,
the third to fifth runs before the ECO of commit 2ae0544 and the sixth after it. The ECO
keeps every cell's size, and 9,763.2 um2 is the sixth run's own figure. runs/signoff.csv holds the
figures that ``--record`` wrote, the engine's from its passing run of commit c0d0d88 and the
top's from its passing run of commit 9fb7608 on the layout of commit ba90857.

Flat timing and the ECO it called for
-------------------------------------

``make flat-timing`` times both levels' final netlists together, with both levels'
parasitics (flat_timing.rst). The layouts are those above: the engine at 16 x 4,588.7 um2,
and the top at 9,763.2 um2 of cells up to commit 2ae0544 and 9,385.0 um2 on the layout of
commit ba90857. From commit 9fb7608 the sessions time the ports from the top's own registers,
as the top's sign-off does.

==========  =======  ==================  ==========  =========  ================  ================
Session     Commit   Top layout          Setup (ns)  Hold (ns)  Setup through     Hold through
                                                                engine pins (ns)  engine pins (ns)
==========  =======  ==================  ==========  =========  ================  ================
func, SS    3bcd703  rebuild of 6816e37  -0.000      +0.019     -0.000            +0.024
func, FF    3bcd703  rebuild of 6816e37  +0.262      +0.009     +0.569            +0.010
shift, SS   3bcd703  rebuild of 6816e37  +8.123      +0.029     +8.870            +0.120
shift, FF   3bcd703  rebuild of 6816e37  +8.406      +0.011     +9.403            +0.051
func, SS    2ae0544  ECO of 2ae0544      +0.012      +0.019     +0.012            +0.024
func, FF    2ae0544  ECO of 2ae0544      +0.262      +0.009     +0.569            +0.010
shift, SS   2ae0544  ECO of 2ae0544      +8.123      +0.029     +8.870            +0.120
shift, FF   2ae0544  ECO of 2ae0544      +8.406      +0.011     +9.403            +0.051
func, SS    9fb7608  ba90857             +0.022      +0.018     +0.033            +0.048
func, FF    9fb7608  ba90857             +0.264      +0.010     +0.577            +0.018
shift, SS   9fb7608  ba90857             +8.098      +0.026     +8.865            +0.107
shift, FF   9fb7608  ba90857             +8.399      +0.013     +9.405            +0.044
==========  =======  ==================  ==========  =========  ================  ================

The session of func at SS on commit 3bcd703 missed setup by 0.4 ps at two endpoints, both
through engine 13's ``ing_data[114]``. That miss called for the ECO of commit 2ae0544, which
gives the pin's driver the SLVT inverter of its footprint; the session on the layout with
the ECO meets setup by 12 ps, and the top's sixth whole run signed that layout off.


Layouts with the engine's derated views
---------------------------------------

From commit 7a51b5b the engine's views carry its derates, and the top was laid out again
against them (ldpc_top_route.rst, "Layouts with the engine's derated views"). Each final
layout had the sign-off command's timing checks alone (``--only
corners,parasitics,slack,electrical``, no sign-off), and the layout of commit f879202 the
comparison of views and flat timing at the engine pins (flat_timing.rst).

==========  =========================  ===================  ==========  =========  ======================================
Commit      Top layout                 Result               Setup (ns)  Hold (ns)  What it decided
==========  =========================  ===================  ==========  =========  ======================================
7a51b5b     derated views              stopped at global    -0.029      \-         a second setup repair after the hold
                                       route                                       repair at global route
72ac1ce     second setup repair        timing checks pass   +0.0305     +0.0027    the derated views close at the top
f879202     hold fixes                 electrical fails     +0.0158     +0.0089    delay cells for hold repair alone
                                       (slew, 23 pins)
f879202     hold fixes                 views and flat       \-          \-         views and flat timing agree within
                                       compared                                    0.7 ps at the ten worst engine pins
118501f     delay cells for hold       electrical fails     +0.0298     +0.0085    slew repaired with scan_en free in
                                       (slew, 41 pins)                             the ECO stage
498d140     ECO, scan_en free          timing checks pass   +0.0298     +0.0084    the layout of the first release run
fb4965c     core margin, ECO as at     electrical fails     +0.0229     +0.0082    long crossing nets take the strong
            498d140                    (slew, 1 pin)                               driver in the ECO
fb4965c     core margin, crossing      timing checks pass   +0.0233     +0.0081    the current top layout; its GDS lies
            drivers by length                                                      within the outline
==========  =========================  ===================  ==========  =========  ======================================

Release runs
------------

``make signoff`` from a clean checkout, recorded in make_signoff.rst.

==========  ===========================================  ======================================
Commit      Result                                       What it decided
==========  ===========================================  ======================================
46311ce     stopped after 2 h 21 min; builds, SLVT and   its order takes over six hours; the
            floorplan checks passed; the engine's whole  audits' length comes from the ports'
            run went on alone                            search costs (an earlier reading
                                                         blamed the flat session beside them)
46311ce     the engine's whole run of it: SIGNOFF PASS,  the engine passes on the rebuilt
            27 passed, 13,662 s                          layout; the audit set its length
==========  ===========================================  ======================================

The mutants that survived the whole runs' draws, and the engine testbench that now catches
four of them, are in mutant_survivors.rst.
