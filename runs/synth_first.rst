First synthesis
===============

This is the first synthesis of both levels at full size, made with ``make synth-engine``,
``make synth-top`` and ``make cells``. The sources were the working tree before the RTL's
first commit. The sha256 of the files of ``rtl/engine/files.f``, read in their order, begins
``bfaabdcbc6a01f59``, and that of ``rtl/top/files.f`` begins ``4994ddffa67536c8``.

Both levels were built at the slow corner (SS, 0.63 V, 100 C) from the functional SDC, with
LVT as the main flavour, SLVT free for late paths, and registers kept under their RTL names.
Every module keeps its border, so cells count by the unit that holds them. The top took the
engine's slow timing view from an earlier placement run and the SRAMs' typical-only view, so
its timing is an estimate. No figure below has been through layout.

Engine
------

The engine came out at 29,617 cells, 3,444 of them flops, and 3,870.7 um2. The synthesis
estimate, which counts wires, a clock tree and port buffers, meets 1,176 ps with 5 ps to spare,
and timing by ideal clocks gives +61.5 ps (``results.txt`` of the synthesis folder)::

    cells 29617
    registers 3444
    area 3870.698
    worst slack 61.5232

By the estimate, the latest path runs from ``u_bank/g_row[15].value[17]`` to the enable of
``u_sequencer/u_address_gate``.

=========================  ========  =====  ========  ===========
Unit                       Cells     Flops  um2       Plan, cells
=========================  ========  =====  ========  ===========
Syndrome bank and aligner  11,008    1,536  1,438.8   8,200
Bypass                     3,664     0      444.2     4,400
Bit lanes                  1,503     0      173.9     1,700
Incremental update         4,902     0      598.5     7,000
Threshold unit             2,253     276    359.2     2,500
Sequencer                  3,143     551    378.1     3,500
Other                      3,144     1,081  478.0
All                        29,617    3,444  3,870.7   27,300
=========================  ========  =====  ========  ===========

The bank is 4,605 cells (its 1,024 flops and the row logic) and the aligner 6,403 (the 512-bit
aligned register and its rotators). The sequencer row holds the sequencer itself (224), the
schedule table (2,698) and the configuration register (221). Other holds the SRAM read
register (643), the ingress head register (259), the write-back registers (1,035), the egress
registers (1,202), the root clock gate and four cells of glue. SLVT is 165 cells (0.6%).

Choice of B
-----------

B stays at 4. The datapath (bank and aligner, bypass, lanes and update) is 21,077 of the
29,617 cells. B = 6 multiplies it by 1.5, which gives about 40,200 cells, 55% over the
26,000 of the estimate, while B = 4 is 14% over. The bypass would grow faster than that, as
each column of the next group then chooses among six sources. B = 3 would give about 24,300
cells, but 384 cycles for a three-iteration frame, which misses the 288-cycle target.

Top
---

The top's own logic came out at 29,374 cells, 11,965 of them flops, and 4,746.5 um2, beside
16 engine and 64 SRAM instances. That is 2.1 times the estimate of 14,000 and above the
20,000 that the plan allowed for deeper buffers. It is also above the planned size of 28,000
in the limits, though within the 1.5 times that the size check allows a synthesized netlist.
The stream buffers hold most of it, with 1,645 cells and 676 flops a channel.

========================  =======  =======
Unit                      Cells    Flops
========================  =======  =======
Egress buffers (16)       15,792   6,672
Ingress buffers (16)      10,528   4,144
Configuration pipeline    1,294    647
Register file             887      267
Frame counters            508      112
AXI4-Lite slave           204      81
Reset trees               52       26
Branch clock gates        16       0
Other                     93       16
All                       29,374   11,965
========================  =======  =======

The estimate meets 1,176 ps with 52 ps to spare. By ideal clocks the worst path is the 32-bit
failed-frame counter, at -46 ps, which placement and repair must recover.

Top at RTL freeze
-----------------

The netlist that the top's layouts were built from is a synthesis of the RTL as frozen at
commit 796b0c7, against the routed engine's slow view. ``make cells`` on it (netlists of
``build/ldpc_engine/synth`` and ``build/ldpc_top/synth``, copied before reading) gives::

    u_config_pipeline                 802      401
    u_egress                        15793     6672
    u_ingress                       10528     4144
    all standard cells              28850    11717
    ldpc_engine                        16
    fakeregfile_128x64                 64
    SLVT cells: 48 of 28850 (0.2%, at most 35%)

=======================  ================  ================  ===============
Unit                     First synthesis   At RTL freeze     Flops at freeze
=======================  ================  ================  ===============
Egress buffers (16)      15,792            15,793            6,672
Ingress buffers (16)     10,528            10,528            4,144
Configuration pipeline   1,294             802               401
Register file            887               882               267
Frame counters           508               506               112
AXI4-Lite slave          204               205               81
Reset trees              52                48                24
Branch clock gates       16                16                0
Other                    93                70                16
All                      29,374            28,850            11,717
=======================  ================  ================  ===============

The one real change is the configuration pipeline. Its 647 flops in the first synthesis are
the core copy (139), four group registers of 123 bits and the 16 enables, so the working tree
then had a group register for every four engines. The committed RTL has one for each half of
the band (eight engines), which is 246 flops and 492 cells fewer. The reset tree lost its two extra
group registers in the same way. The engine's count is the same in both.

Cause of the top's size
~~~~~~~~~~~~~~~~~~~~~~~

The plan gave the top's own logic as 14,000 cells with no split by unit, so the cause can only
be found from what the units hold. The stream buffers take 26,321 of the 28,850 cells. A
channel's buffers store 670 bits: two entries of 128 bits at ingress, and two entries of 138
bits plus the register that keeps the last beat sent at egress. The kit's flops have an inverted
output only, and synthesis puts an inverter behind each, as the cell count of one buffer
shows:

=========================  ========  ==========  ===========================  ==================
Buffer (one channel)       Flops     Inverters   Head select                  Cells with gates
=========================  ========  ==========  ===========================  ==================
Ingress (2 x 128 bits)     259       261         128 AO32                     658
Egress (3 x 138 bits)      417       418         138 AO332                    987
=========================  ========  ==========  ===========================  ==================

So a stored bit costs two cells and a bit of a head register three. The buffers' flops and
inverters alone come to about 21,600 cells over 16 channels, more than the whole estimate. The
configuration pipeline (401 flops and 401 inverters, nothing else) shows the same two cells a
bit. The remaining units together take 2,529 cells. The specification (Area budget) now plans
the top's own logic at 29,000 cells synthesized and 76,500 after layout, and keeps the function
as it is.

Cause and fix
-------------

Two settings were changed on the way, both on the engine at an earlier state of its RTL (3,424
flops). With logic optimised across module borders, the lanes, bypass and update, which have
no registers of their own, were merged into the aligner, so no count by unit was possible.
Keeping every border cost nothing. With RVT free, synthesis took RVT for 98% of the cells to
save leakage, and timing by ideal clocks fell to -31 ps. RVT now gives only the clock gate
cell that the RTL instantiates.

================================  ======  ========  ============  ===========
Engine build                      Cells   um2       Estimate, ps  Ideal, ps
================================  ======  ========  ============  ===========
Borders optimised across, all Vt  28,746  3,869.7   +4            -43.7
Borders kept, all Vt              29,530  3,861.1   +9            -32.2
Borders kept, all Vt (this RTL)   29,605  3,868.7   +1            -30.6
Borders kept, LVT and SLVT        29,617  3,870.7   +5            +61.5
================================  ======  ========  ============  ===========

Checked and not checked
-----------------------

The synthesized engine netlist was proved equal to its RTL by the equivalence check of
``make equiv-engine``, and so was a netlist placed from it by ``make gpl-engine`` with the scan
chain stitched, each in under half a minute. A copy of the placed netlist of an earlier build,
with one gate input moved to another net, was found unequal after 40 minutes of search, so a
wrong netlist can take the check's whole time budget (20 minutes in CI) before it fails.
The top's netlist was not checked for equivalence, and the testbench does not pass on the RTL
yet, so neither netlist was simulated. Timing rests on the synthesis estimate alone.
