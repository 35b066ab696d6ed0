Mutant survivors
================

The whole sign-off runs of both levels passed the mutants check with six survivors, five
in the engine's draw and one in the top's. Each one was read against the RTL to find
what it changes at the ports of its level, in any cycle. Four of them change an output of
the engine that the top never passes on, so the top's testbench could not see them. They
are now caught by a testbench of the engine alone, ``tb/engine/ldpc_engine_tb.sv`` (run
``test=ports``), which the engine's sign-off configuration lists as an extra bench. The
other two change no output in any state that a reset leads to, and they stay survivors.

Cause
-----

The top takes the engine's outputs through parts that read them only under a strobe. The
egress buffer loads ``egr_last`` with a beat only on a transfer, the SRAMs ignore
``mem_waddr``, ``mem_wdata`` and ``mem_wch`` while ``mem_wen`` is low, and ``sts_busy``
drives only clock gates (the engine's root gate and the channel's branch gate). The sign-off command's own check of
the bench fails a bench that reaches inside the design, so the top's testbench cannot
watch the engine's pins either.

==========  ======  =================================================  ==================================================
Draw        Mutant  Change                                             Effect at the ports
==========  ======  =================================================  ==================================================
engine      2       ``issue`` stuck at 1 in egress ``pending``         ``sts_busy`` stays high once a frame has woken the
                                                                       engine, so both clock gates of the channel stay open
engine      9       ``~reset_n`` inverted in the write gate's enable   ``mem_waddr`` and ``mem_wch`` keep their values
                                                                       through a reset, and ``mem_wch`` is 1 from the
                                                                       first cycle after it, while ``mem_wen`` is low
engine      29      ``busy_next`` stuck at 1 in ``sts_busy``'s         as mutant 2
                    register
engine      94      ``~reset_n`` inverted in the egress tag gate's     a reset that comes while egress stands at or issues
                    enable                                             row 63 leaves ``egr_last`` high until the next frame's
                                                                       first beat, while ``egr_valid`` is low
engine      97      ``active_next`` stuck at 1 in ``align_group``      none from a reset (below)
top         20      engine 3's root gate enable stuck at 1             none; the engine's clock runs while it is idle
==========  ======  =================================================  ==================================================

Fix
---

The engine testbench drives one engine with its four frame SRAMs on the free clock and the
register file's reset configuration. It sends a frame to the idle engine, then a frame
whose egress is held after 59 beats (the queue is then full and egress stands at row 63)
while an 8-cycle reset comes, then a third frame with egr_ready low three cycles in ten.
Every beat is compared with ``sustained.hex``. The rules it adds to the top's checks are
these:

* ``sts_busy`` is high from the first accepted beat of a frame until its last egress beat
  is taken, and low from the next cycle while no frame is held.
* From a reset until the first write, ``mem_waddr`` is 0 and ``mem_wch`` is 0.
* From a reset until the first egress beat, ``egr_last`` is low.

Its run takes 0.1 s (1,337 cycles). It passed from zeros, from all ones and from random
starts with seeds 1, 2, 3 and 7, and at a period of 2 ns. On the engine's mutated netlist of
the last draw it failed on mutants 2, 9, 29 and 94 and passed on 97 and with no mutant on:

=======  ============================================  ===========================================================
Mutant   Top testbench (last whole run)                Engine testbench
=======  ============================================  ===========================================================
2        passes all 12 runs                            sts_busy high with no frame held, from cycle 414
9        passes all 12 runs                            mem_wch 1 after the first reset, mem_waddr 71 after the second
29       passes all 12 runs                            sts_busy high with no frame held, from cycle 414
94       passes all 12 runs                            egr_last high after the reset during egress (cycle 846)
97       passes all 12 runs                            passes
=======  ============================================  ===========================================================

The sign-off command's mutants check of the engine on commit 57283b0 (``signoff run
signoff/ldpc_engine.toml --only mutants``, same draw) reports:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1622 s
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
   survivor 97 (control): rtl/engine/ldpc_engine_sequencer.sv:155: u_sequencer.active_next stuck at 1 ...

=========  ==================  ==================
Draw       Last whole run      With the new bench
=========  ==================  ==================
all        27 of 30 (90%)      30 of 30 (100%)
control    18 of 20 (90%)      19 of 20 (95%)
=========  ==================  ==================

Each of mutants 2, 9, 29 and 94 was caught by run ``ldpc_engine_tb.test=ports``. In a run
of commit da8f793 with ``--only mutants,bench,coverage``, the bench check (the top's 12
runs, 22.2 s together) and the coverage check passed, and the machine's out-of-memory
killer then ended the run during its mutants check, which was run again alone. The engine bench adds 0.1 s. By hand it also passed on the
engine's synthesized and final netlists from the sign-off command's gatesim folder, from
three random starts and from all ones (0.3 to 0.4 s a run); the gatesim check itself was
not run.

Note that the sign-off command does not count an extra bench in a release run, so there the
four are survivors again. The engine's bars are met without them.

Clock gate check in the top testbench
-------------------------------------

The specification states when each clock gate of a channel is enabled, so the top's
testbench can hold the gates to it. A check in ``tb/ldpc_top_tb.sv`` watches
every channel's gated clocks (the engine's ``engine_clk`` behind its root gate, and the
channel's ``branch_clk``) in the high phase of each clk cycle, where a gated clock is high
exactly when its gate passed the edge. What the gates must do is worked out from the ports
alone:

==============================================  ============================================
At a clk edge, for channel k                    The gates must
==============================================  ============================================
core logic in reset, or the engine holds a      pass the edge, both of them
frame (from the edge after the frame's first
beat was taken at the port until its egress
begins at the port)
``ing_valid[k]`` or ``egr_valid[k]`` high       pass the edge, the branch gate
more than one edge after the channel's last     not pass the edge, neither of them
work (reset, a frame held or in egress, either
valid high)
==============================================  ============================================

The specification gives no figure for how soon a gate closes, so the check allows one edge. Every
enable term is a port or a register, so a gate can close at the first edge after the last
work, and after a reset the flops behind a gate need one edge more to leave it. In the RTL
that edge is the branch gate's ``reset_released`` term. No run showed a gate open later than
one edge after the last work, though the runs did not log at which event that edge fell.

The check reads signals inside the design. Netlists have other names there, and the
sign-off command's bench may not reach inside the design, so the check is built only with
``+define+GATE_CHECK`` (``verilator ... +define+GATE_CHECK`` with the sources of ``make
bench``). ``make bench`` does not set it yet. The sign-off command reads the bench without
the define: its design check passed on this bench (``--only design``, item ``bench/inside``,
0 places where the bench reaches inside the design).

The runs, all 12 of ``design.json`` built with the check, on commit afd9108:

=====================================================  ==================================================
Source                                                 Result
=====================================================  ==================================================
RTL of the repository                                  12 of 12 pass; the gates stay open at most 1 edge
                                                       after a channel's last work
copy of the RTL with engine 3's root gate held open    12 of 12 fail on the closing rule, on channel 3
(enable ORed with a parameter set for k == 3)          alone
copy with channel 3's ing_valid taken out of its       11 of 12 fail on the branch gate's opening rule,
branch gate's enable                                   on channel 3 alone; the idle run, which offers no
                                                       frame, passes
=====================================================  ==================================================

The first message of the first copy's idle run and of the second copy's workload run:

.. code-block:: text

   ERROR 42042: channel 3: engine's root clock gate open at edge 36, 2 edges after the channel's last work (at most 1)
   ERROR 47922: channel 3: branch clock gate closed at edge 41 with work on the channel or in reset

The copies were built outside the repository and are not committed. The closing rule and the
branch gate's opening rule were seen to fail on a bad input. The root gate's opening rule
was not, because no copy with that gate held shut was run.

The sign-off command's checks were then run on commit afd9108 (``signoff run
signoff/ldpc_top.toml -j 4 --only bench,coverage,mutants --out <folder>``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 684 s
   PASS  coverage     3 of 3 items passed, 699 s
   PASS  mutants      2 of 2 items passed, 1365 s
           note: survivor 20 (all): rtl/engine/ldpc_engine.sv:95: g_channel[3].u_engine.u_root_gate.enable stuck at 1
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Mutant 20 survives there, as before, because the sign-off bench is built without the define.
No test in the sign-off bench can catch it. The command simulates its mutants on a flattened
copy of the RTL, in which the path ``dut.g_channel[3].u_engine`` does not exist, and the
bench may not reach inside the design at all. The mutant changes no port of the top.

What stays open
---------------

Mutant 97 is equivalent from reset. While ``active`` is low, ``loading`` is high and
``group`` is 0: reset sets them so, a frame leaves ``active`` only at the decision cycle,
where ``group`` has just wrapped to 0 and ``frame_end`` raises ``loading``, and an idle
engine does not advance. So whenever ``active_next`` is low, ``loading_next`` is high and
``group_next`` is 0, and the mutated term is 0 as before. The sign-off command's proof
starts from all zeros, where ``loading`` is low, and that state is where it found its
difference. No test can catch this mutant, and it stays a survivor.

How it was shown
~~~~~~~~~~~~~~~~

``make mutant97-proof`` proves it. It makes the mutated copy of the sequencer from the RTL
(the one line of the draw, checked to be the only change), puts it beside the sequencer in
``tb/formal/sequencer_m97_miter.sv`` with the same inputs, and proves by k-induction (SymbiYosys
with Yices, depth 10 steps, both clock edges modelled) that after two rising edges with reset
low every output of the two copies agrees at every later step. The proof carries, as
assertions that it also proves, that every register of the two copies agrees, that an idle
sequencer is loading at group 0 and that the decision cycle is group 0 of an iteration.

What the proof assumes:

* Every input of the sequencer changes only at a rising edge of ``clk`` (each comes from a
  register in the engine), and otherwise takes any value at any cycle: no frame, egress or
  configuration order is assumed.
* ``scan_en`` is 0 (mode func) and the engine's root gate is open (``gated_clk`` is
  ``clk``). A closed root gate holds every gated register of both copies alike.
* The sequencer's three clock gates are the kit's ICG cell, modelled by
  ``tb/formal/icg_model.sv`` as a latch open while the clock is low, ANDed with the clock. The
  cell's own model was not read by the proof.
* The proof covers the sequencer alone. The rest of the engine reads ``align_group`` only
  through the sequencer's outputs, which the proof compares.

``make mutant97-proof-fails`` gives it two bad inputs, and both end in FAIL with a
counterexample: the same miter with the reset condition taken out (the copies may then start
apart, as in a check from all zeros), and a mutant that does change the outputs
(``~loading_next`` stuck at 1), which the output comparison catches at step 9. Both targets
run in CI. Run on commit 46311ce's RTL (the RTL of the freeze): the proof passed in about
1 s, and both bad inputs failed.

Mutant 20 holds a clock gate open. Each of the engine's registers that the root gate stops
either holds its own next value while the engine is idle or sits behind a leaf gate whose
enable is low, so the extra edges change no output. This was read for the sequencer's
registers only, and the rest is supported by runs alone: every run of the top's testbench
passes with the mutant, and the engine testbench passes on a copy of the engine with the
gate tied open. It costs idle power alone, which the sign-off power check and the project's
idle power check measure on netlists, not on the mutated RTL. The top's testbench built with
``GATE_CHECK`` catches a copy of the RTL with that gate held open (above), but the sign-off
command's mutants check cannot, so there it stays a survivor.
