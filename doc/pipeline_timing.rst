Engine cycle tables
-------------------

Stage D holds one group slot that moves through the 72 groups of the load and
of every iteration, and stages A and R hold the two groups after it. The slot
moves every cycle in an iteration. In the load it moves when the group's beat
arrives and egress has read the group's row. Each row of the tables below is
one cycle. An entry names the group in a stage, or the SRAM row that the read
or write port presents in that cycle.

SRAM timing
~~~~~~~~~~~

=======================  ==================================================
access                   timing
=======================  ==================================================
read                     mem_raddr and mem_ren presented in cycle t, data on
                         mem_rdata from cycle t+1 until the next read
write                    mem_waddr, mem_wen, mem_wdata and mem_wch presented
                         in cycle t, written at the end of cycle t
iteration, row g         read in cycle t (stage R), written in cycle t+4,
                         read again in cycle t+72
load, row g              written in cycle g+3 after the frame boundary, read
                         by egress of the frame before in cycle g+2 or
                         earlier
=======================  ==================================================

Every write, of a load or an iteration, is presented two cycles after the
group's decision in stage D. One row is never read and written at the same
edge. The SRAM output counts as a place of the egress queue, because a word
stays on mem_rdata until the next read.

Consecutive groups that share a block row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  ==============================  ====================  =====  =======
cycle  R        A                               D                     W      write
=====  =======  ==============================  ====================  =====  =======
0      row g+2  g+1, aligned from the bank,     g decides its flips,  g-1    row g-2
                which lacks g's update, and     and its update goes
                corrected by the bypass from g  into the bank at the
                                                end of the cycle
1      row g+3  g+2, bypass from g+1            g+1                   g      row g-1
2      row g+4  g+3, bypass from g+2            g+2                   g+1    row g
=====  =======  ==============================  ====================  =====  =======

The select, shift difference and enable of each correction are loaded into
registers at the edge where group g+1 enters stage A, so in cycle 0 only the
lanes, the 4:1 select, one rotation and the XOR lie between the aligned
register and itself. For example, in bank 0 group 0 holds column 2 in row 0
with shift 8 and group 1 holds column 6 in row 0 with shift 5. In cycle 0 the
aligned word of column 6 in bank 0 therefore takes f_2 (the flips of column 2)
rotated left by 5 - 8 = 29 (mod 32), which is rotr(f_2, 3).

Last load group into iteration 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which load group 0 writes the bank, and nothing holds
the load.

=====  ==========  ============  ===================  =======  =======  =================================
cycle  beat taken  D             A                    R        write    note
=====  ==========  ============  ===================  =======  =======  =================================
70     70          load 70                            row 0    row 68   first read of the frame
71     71          load 71       group 0, bypass      row 1    row 69   a load group's flips are its
                                 from load 71                           channel bits
72     0 (next     group 0       group 1              row 2    row 70   decision after the load, weight
       frame)                                                           counting starts
73                 group 1       group 2              row 3    row 71
74                 group 2       group 3              row 4    row 0    first write of iteration 1
78                 group 6       group 7              row 8    row 4    first group on table(W0)
=====  ==========  ============  ===================  =======  =======  =================================

Load group 70 enters stage D only when egress has presented all its reads and
its last word has left mem_rdata, because stage R then starts to read for
iteration 1. Egress has presented its last read by then, because load group
63 waited for it, so load group 70 waits only while a stall of egr_ready keeps
four beats in the egress queue.

Beat 0 of the next frame is taken into the engine's head register as soon as
beat 71 has been taken and cfg_enable is high, here in cycle 72. It waits there
through the iterations. Load group 0's row update is fixed wiring from the head
register (group 0's rows and shifts are constants), so the end-of-frame select
is the last gate before the bank.

End of a frame
~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the frame's last group (group 71 of its last
iteration) is in stage D.

=====  =====================  ==============  ===============  =======  ==========  ======================
cycle  D                      A               R                write    ingress     egress
=====  =====================  ==============  ===============  =======  ==========  ======================
-1     group 70               group 71        row 0 (next      row 68
                                              iteration)
0      group 71               group 0         row 1            row 69
1      group 0, squashed.     group 1,        row 2,           row 70
       Load group 0 writes    squashed        squashed
       the bank
2      load group 1                           egress row 0     row 71   beat 1      sts_frame_done
3      load group 2                           egress row 1     row 0    beat 2
4      load group 3                           egress row 2     row 1    beat 3      beat 0 on egr_data
=====  =====================  ==============  ===============  =======  ==========  ======================

In cycle 1 the zero test (the OR of the 1,024 bank flops) and the iteration
count decide. If the frame goes on, group 0's update enters the bank, the
iteration count goes up, and stage R reads row 3 in cycle 2. If it ends, the
squashed groups write nothing and change no state, and load group 0 takes the
bank from the head register. A squashed group's read in stage R is harmless,
since no later stage uses its data. The frame counters see sts_frame_done in
cycle 2. If the head register is still empty in cycle 1, the engine parks
with the slot at load group 0, and load group 0 enters in the cycle after
beat 0 has been taken, under the same egress rule as the other load groups.

In steady state a frame that converges in three iterations takes
72 + 3 x 72 = 288 cycles from one decision cycle to the next. Frames that end
at their load take 73 cycles each when they follow one another at once. Beat 0
of the next frame arrives one cycle after beat 71, in the decision cycle, so
load group 0 enters from the head register one cycle later.

Egress overlapping the next load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted as in the table above. Egress presents the read of row r in
cycle r+2 and beat r is on egr_data in cycle r+4. Load group g is in stage D in
cycle g+1 and writes row g in cycle g+3. In this example egr_ready is low in
cycles 9 to 12.

=====  =====================  ==================  =====  =========  ===================
cycle  D                      egress read         write  egr_ready  egress places held
=====  =====================  ==================  =====  =========  ===================
8      load group 7           row 6               row 5  1          2
9      load group 8           row 7               row 6  0          2
10     load group 9, held     row 8               row 7  0          3
11     load group 9, held     \-                  row 8  0          4
12     load group 9, held     \-                  \-     0          4
13     load group 9, held     \-                  \-     1          4
14     load group 9           row 9               \-     1          3
15     load group 10          row 10              \-     1          3
16     load group 11          row 11              row 9  1          3
=====  =====================  ==================  =====  =========  ===================

Load group g may enter stage D in cycle c only if egress has presented the read
of row g by cycle c, or is certain to present it in cycle c+1. Egress is
certain when the queue, with the read in flight, holds at most three beats,
because it presents a read only while at most three beats will be held in the
next cycle, whatever egr_ready does. The decision is made at the end of cycle
c-1, because ing_ready is a register. Here, at the end of cycle 9 the queue
will hold three beats in cycle 10 with the read of row 8 in flight, so the read
of row 9 in cycle 11 is not certain and load group 9 is held. Load
groups 64 to 71 write rows that egress doesn't read and never wait for it. A
stall of egr_ready during the load therefore delays the load by about as many
cycles, and a stall while the frame iterates costs nothing.

Threshold switch
~~~~~~~~~~~~~~~~

Cycle d is a decision cycle, the cycle after load group 71 or group 71 of an
iteration has been in stage D.

=====  ========================================  =======================
cycle  threshold unit                            stage D
=====  ========================================  =======================
d      row counts of the bank (32 x 6 bits)      group 0, previous
       are registered                            threshold
d+1    four bank counts (9 bits)                 group 1
d+2    weight (11 bits)                          group 2
d+3    table lookup, next threshold registered   group 3
d+5    lane threshold loaded for group 6         group 5
d+6                                              group 6, table(W)
=====  ========================================  =======================

Groups 0 to 5 keep the threshold in force, which in iteration 1 is the frame's
first threshold. The threshold in force takes the table's value when group 6
enters stage D, here in cycle d+6. The lookup is done by cycle d+3, so it is
ready even though group 6 can't arrive earlier. Entry 7's weight limit is not
kept, because entry 7 gives its threshold whether its limit matches or not.

Stop rule
~~~~~~~~~

==========================================  ===========  =========  ==========
in the decision cycle                       frame        converged  iterations
==========================================  ===========  =========  ==========
bank is zero                                ends         1          k
bank not zero, k equals the iteration       ends         0          k
limit
otherwise                                   goes on to   \-         \-
                                            iteration
                                            k+1
==========================================  ===========  =========  ==========

k is the number of iterations done, 0 in the decision cycle after the load.
The limit is the frame's own, sampled with the rest of the configuration in
the cycle after load group 0 enters the bank. egr_status carries
{converged, k} on all 64 beats of the frame.

Reset
~~~~~

The engine uses rst_n as it arrives from the top's reset tree and adds no
register stage, so it enters and leaves reset together with its stream
buffers. Every clock gate is enabled while rst_n is low, and every control
register takes its reset value at the first edge with rst_n low. One cycle of
rst_n low is therefore the minimum that the engine needs. ing_ready, egr_valid,
mem_ren, mem_wen and the sts outputs are low from the cycle after that edge,
and ing_ready can rise again one cycle after rst_n rises. The syndrome bank,
the aligned and operand registers and the data of the write and egress
registers have no reset, because load group 0 overwrites the bank and the
valid bits keep the rest from being used. A beat taken at an edge where rst_n
is low is dropped, as is the partial frame.
