AXI responses at axi_rst_n, and scan_en
=======================================

Two faults of the frozen design needed a change and a new layout of the top. Both went
into one layout, so that the top was laid out and signed off once.

Response valids in reset
------------------------

The AXI protocol wants BVALID and RVALID low during reset, and the interface says that a
transaction cut off by axi_rst_n is dropped without a response. s_axi_bvalid and
s_axi_rvalid were cleared by the leaf and group stages of the AXI reset tree only, so with
axi_rst_n first sampled low at axi_clk edge n they stayed high at edges n+1 and n+2, and a
master that raised s_axi_bready or s_axi_rready there took a response for a dropped
transaction.

The two registers now also clear whenever the axi_rst_n port itself is low (commit
ba90857), so both valids are low from edge n+1. The readies, the requests and the register
file keep the reset tree's timing, which the interface now gives edge by edge. The change
adds one timed path, from the axi_rst_n port to the two registers, under the port's
AXI4-Lite budget.

The testbench's +test=reset_axi now holds a write and a read response waiting, applies
axi_rst_n for the minimum 4 cycles and checks both valids low at every edge from n+1, and
its AXI monitor checks the same at every AXI reset of every run (commit 4f56655). On the
design before the change, +test=reset_axi failed::

  ERROR 4031328: responses waiting at the AXI reset: s_axi_bvalid 1 s_axi_rvalid 1 at axi_clk edge n+1
  ERROR 4033680: responses waiting at the AXI reset: s_axi_bvalid 1 s_axi_rvalid 1 at axi_clk edge n+2
  BENCH FAIL (6 errors)

and the monitor failed +test=reset_both the same way. After it, all 12 runs passed.

Weaknesses of the test, found by reading the RTL and not simulated:

* Every AXI reset of the testbench lasts exactly the minimum 4 cycles. A pulse of one cycle,
  below the minimum, leaves a gap: the port is high again at edge n+1 before the reset tree
  reaches the registers, so a response to a transfer taken at edge n-1 or n can rise at
  edge n+2. Resets of 2 or 3 cycles leave no gap.
* The new check covers one timing, with both valids high for some edges before edge n. It
  does not sweep the reset across a response that rises at edge n-1, n or n+1; the older
  sections of the run cover a few such timings by chance.

scan_en
-------

Both modes of both levels hold scan_en constant by case analysis (0 in func, 1 in shift),
so no path from the scan_en port is timed and the 530 ps budget that the integration notes
gave it constrained nothing. The constraints now say so (commit acaee31), the budget table
lists scan_en as not timed, and ``make scan-en-settle`` reports how long before and after a
clock edge at the port a change of scan_en must come, with scan_en freed in mode shift on
the top's final netlist, the engines' views (which carry the engines' own scan_en arcs) and
the sign-off run's parasitics.

The settling time at the top's port, on the layout of commit ba90857 with the parasitics of
the top's whole run of commit 9fb7608 (ps)::

  scan_en settling at SS (ps):
  check  clock    endpoints     slack    needed  endpoint
  setup  clk          11480    7835.7    2164.3  g_channel[0].u_engine/scan_en
  setup  axi_clk        365    8582.0    1418.0  u_axi_slave.u_r_gate.u_icg/SE
  hold   clk          11480    -754.8     754.8  g_channel[8].reset_released$_DFF_P_/SE
  hold   axi_clk        365    -754.0     754.0  u_axi_slave.s_axi_rdata[2]$_DFF_P_/SE
  scan_en settling at FF (ps):
  setup  clk          11480    8959.6    1040.4  g_channel[0].u_engine/scan_en
  hold   clk          11480    -432.0     432.0  u_core_reset.leaf_reset_n[8]$_DFF_P_/SE

So a change of scan_en must come at least 0.76 ns after a clock edge at the ports and
2.17 ns before the next at SS. The deepest setup endpoint is an engine's scan_en pin, whose
setup arc in the engine's view carries the engine's own scan enable tree. The hold figure
is the clock's latency to the top's scan flops, since the port's own path is short.

Layout and sign-off
-------------------

Both changes went into one layout of the top, built from RTL on commit ba90857 with the
engine rebuilt from an empty build folder (same netlist and figures as before). Both levels
then passed their whole runs (runs/signoff_whole.rst, "Both levels on the layouts of commit
ba90857"), and every own check passed on these layouts, flat timing after its ports were
given the top's own origin (runs/flat_timing.rst, "The layout of commit ba90857").

=============================  =============================  ==============================
Figure                         Layout of fb4965c              Layout of ba90857
=============================  =============================  ==============================
Top setup, SS                  +23.3 ps                       +12.0 ps
Top hold, FF                   +8.1 ps                        +9.7 ps
Top cell area                  8,974.6 um2                    9,385.0 um2
Power                          551.0 mW                       552.0 mW
Clock arrival, clk, SS         781 ps                         861 ps
Whole run                      FAIL (record only)             SIGNOFF PASS
=============================  =============================  ==============================

The layout of fb4965c was not laid out again before the change, so the table compares two
layouts of different RTL and its differences are not all due to the change.
