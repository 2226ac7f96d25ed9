.. ===========================================================================
.. signoff-01.rst : first full sign-off run
.. ===========================================================================

================================
Run signoff-01: full sign-off
================================

``make -j2 signoff FLOW_DIR=build/fp2 THREADS=8 DRT_THREADS=12
SIGNOFF_ARGS=--record`` on the flow of commit 646d6e9 (RTL of 590defa): the
database of runs route-01 and eco-02 through the postroute stage (33 minutes),
finish, gds and views, then ``signoff run signoff/rbc_chip.toml`` with every
check, in the modes func, shift and mbist at the slow, typical and fast
corners. The run took 67 minutes, most of it in drc (3,996 s) and rtl (2,304 s).
Its figures are in ``runs/signoff.csv`` (written by ``--record``), and the
worst setup and hold path of each mode and corner in ``timing-signoff-01/``
(``scripts/timing_excerpts.sh``).

The verdict::

  SIGNOFF FAIL rbc_chip (not signed off): 20 passed; failed: grid, routing,
  antenna, ir, drc, slack, clocks, electrical; open: mutants; not applicable:
  frozen, rebuilt, levels, faults, record

Passed: lock, design, size, placement, structure, bench, parasitics, corners,
equiv, crossings, macros, coverage, exceptions, constrained, sdc, gatesim,
power, lvs, rtl, goals.

Worst slack by mode and corner, in ns (sign-off's own extraction, maximum RC
at the slow corner):

=====  =====================  =====================  =====================
Mode   Slow setup / hold      Typical setup / hold   Fast setup / hold
=====  =====================  =====================  =====================
func   -0.423 / -0.060        +0.158 / +0.074        +0.019 / +0.072
mbist  -0.423 / -0.060        +0.158 / +0.133        +0.019 / +0.072
shift  -0.348 / +0.037        +2.036 / +0.074        +2.564 / +0.068
=====  =====================  =====================  =====================

Recovery at the slow corner: -0.293 ns in func and mbist (62 endpoints). The
hold miss is one port output (host_data[7]); every register-to-register and
SRAM hold path is met at all corners. Counts of the other failing items:

* electrical: 27 of 28 items; at the slow corner in func 138 pins over their
  slew limit, 155 over their capacitance limit (51 of them pad pins) and 6 clock
  buffers over the fanout of 8.
* clocks: 10 of 45 items; io_clk port registers spread 1.40 ns (slow), 0.91 ns
  (typical) and 0.59 ns (fast) against 0.5 ns; shift core_clk 1.67 ns against
  1.5 ns; 5 clock pins at 246 ps of slew at the typical corner.
* antenna: 14 nets. grid: 26 supply pins on no net. ir: could not run (the same
  26 pins).
* drc: 25 markers in 5 rules, all of them density (AFil.g, GFil.g, M2Fil.h 11,
  M3Fil.h 6, M4Fil.h 6). routing: the router's checker found no violation; the
  top_layer item counts the bond pads' TopMetal2 pins (a fault of the command).
* mutants: 24 of 30 caught against 26 (open, as before).

Other figures: core 1,480.80 x 2,071.44 um, die 2,241 x 2,832 um, utilization
57.5% (cells 994,387 um2, SRAMs 769,757 um2), 51,983 placed cells, wire length
4,455,391 um, power 248.8 mW on the workload (161.7 mW of it in the pads,
44.8 mW in the clock trees).

The project's own checks ran by hand on the same final database after the run
(``make signoff`` was stopped after the sign-off command, since the finish stage
had changed in the meantime and would have been run again): scan shift PASS (8
chains of 996 to 997 flops, 1,869 shift cycles without X), four-state PASS (RTL
and netlist, functional and test mode), map decision PASS (4 cycles), and the
floorplan check FAIL on one item, utilization 57.5% against 53% within 2 points.
Its first attempt on a routed database stopped on ``dbWire getGeometry``, which
this OpenROAD build does not have, and its scan-chain item compared the lockup
latch's clock net with the last flop's, which the clock tree splits; both were
corrected, and two cases on a spoiled copy of the final database now fail as
they should (``make check-floorplan-final-cases``).
