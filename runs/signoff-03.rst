.. ===========================================================================
.. signoff-03.rst : full sign-off of the resized chip with the closure fixes
.. ===========================================================================

====================================================
Run signoff-03: full sign-off on the flow of f195db0
====================================================

``make views`` and ``make signoff SIGNOFF_ARGS=--record`` with ``THREADS=8 DRT_THREADS=10`` in the working checkout
at commit 3606c1c (clean working tree), every stage from the floorplan on run again. The flow files of f195db0 are the
same. It is the first run with the RTL of 14a1dd3 (own synchronizers and rising-edge enables in each stage clock
switch), the core of 3,212 sites by 571 rows, the extraction at the sign-off corners in the postroute and eco
stages, the root split and bisected leaf groups of the clock trees, and the launch taps of section 5.6 of the
Pennant-RBC Design Specification.

The verdict::

  SIGNOFF FAIL rbc_chip (not signed off): 23 passed; failed: mutants, drc, slack, electrical; open: routing, clocks;
  not applicable: frozen, rebuilt, levels, faults, record

Mutants and DRC failed only on their pending rows, under which nothing failed any more. The mutant draw catches 26 of
30 (bar 26) and 17 of 20 control mutants. DRC has no marker: the tiled metal fill and the denser Activ and GatPoly
fill of run fill-01 clear the 25 density markers of signoff-02, and no spacing rule fails on the new fill.

Stage times
-----------

The stage times of the run are listed in the following table.

==========  ==========  =============================================================
Stage       Time        Note
==========  ==========  =============================================================
place       122 s       49.9% placed, 53.2% projected with 111,000 um2 to come
cts         79 s        4 receive-clock roots split, launch taps in 4 rounds
repair      118 s       1,953 hold cells over the three modes
grt         152 s       no overflow
drt         1752 s      0 violations
eco         832 s       forwarded-clock cells and 79 port hold changes
postroute   1157 s      func 304 cells, mbist 37, shift 9
finish      12 s
fill        1 min
==========  ==========  =============================================================

Timing
------

The worst slack by mode and corner (setup / hold, ns) is given in the following table.

=====  =====================  =====================  =====================
Mode   Slow                   Typical                Fast
=====  =====================  =====================  =====================
func   -0.398 / +0.058        -0.140 / +0.089        -0.160 / +0.069
mbist  -0.398 / +0.058        -0.140 / +0.168        -0.160 / +0.069
shift  +0.233 / +0.105        +2.405 / +0.089        +2.637 / +0.069
=====  =====================  =====================  =====================

Recovery, shift setup and the port output hold of signoff-02 pass. The slow setup miss is one endpoint,
``u_core.u_cmd_table.scan2_same_pair``, behind ``scan1_index[2]`` driving 0.41 pF with 1.29 ns of slew and a chain
of five ``sg13g2_buf_1`` fanout buffers. The postroute stage reported -0.15 ns after its func repair, and routing
the nets that it changed took the rest. The typical and fast misses are port output setup on the host port, from
``launch_frame_oe`` through a port hold cell (``sg13g2_buf_2``) into the pad enables of ``host_data``. The eco stage
estimated -0.023 to +0.043 ns of fast setup for those pins and kept 0.24 to 0.36 ns of slow hold, so the window of
those pins is narrower than the estimate's error.

The flow's report of the same database (``make slack STAGE_NAME=final``, sign-off extraction, slow corner) gives
-0.548 ns on the same endpoint against sign-off's -0.398 ns. The difference of 0.150 ns is 2.05% of the period,
just outside the 2% asked for. Every stage of the path is 2 to 3% slower in the flow's timing, which points at the
net delays, not at the derates.

Clocks and electrical
---------------------

The io_clk port registers are 1.22 ns from the mean at the slow corner (0.78 ns typical) against 0.5 ns, and were
1.40 ns in signoff-02. Sign-off's mean over the 3,417 io_clk sinks is 2.125 ns at the slow corner, while the clock tree
stage set the launch taps against its own placement estimate of the mean, 2.726 ns. The launch registers landed at
2.85 to 3.35 ns, where the estimate put them, so the estimate of the tree's bulk was 0.6 ns slow. One clock pin,
``u_core.u_port_host.u_rx_fifo.rd_bin[2]``, reaches 291 ps at the typical corner against 150 ps (5 pins at 246 ps in
signoff-02). The fanout of every clock buffer is within 8.

Slew fails on 46 pins at the slow corner, all of them inputs of the map SRAM (worst ``A_BM[38]``, 1.28 ns against
0.60 ns). The macro stands upright with its pins facing west, and the buffers that drive those pins lie east of it, so
each net runs around the macro. Capacitance fails on the 51 pad pins at 10.29 pF, the board's 10 pF and the bond pad,
beyond the 10 pF that the bidirectional pads' tables reach, and on 6 other pins.

Area and power
--------------

The utilization of the finished chip is 53.4% (cells 1,005,943 um2, SRAMs 769,757 um2, core 3,327,704 um2), which
passes the floorplan check (53% within 2 points). The die is 2,302 x 2,919 um (6,719,538 um2, goal 6,730,000 um2).
Static IR drop is 7.03 mV (0.59%). Power is 252.5 mW on the workload, 164.1 mW of it in the pads and 45.6 mW in the
clock trees.

What was not run
----------------

The project's own checks were not run after this sign-off: the make target's loop would have rebuilt the finish stage
with the timing ECO stage committed meanwhile, so it was stopped. The floorplan check was run on the final database by
hand and passes. The following run, signoff-04, adds the timing ECO stage for the setup and slew misses.
