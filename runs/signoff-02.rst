.. ===========================================================================
.. signoff-02.rst : full sign-off after the finish stage's antenna and supply fix
.. ===========================================================================

=====================================================
Run signoff-02: full sign-off on the flow of 988aaa4
=====================================================

``make -j2 signoff FLOW_DIR=build/fp2 THREADS=8 DRT_THREADS=12
SIGNOFF_ARGS=--record`` after commit 988aaa4: the same database as run
signoff-01 up to the postroute stage, then the finish stage of 90e72e2 (antenna
repair of 14 nets with their reroutes, 26 supply pins joined; run finish-01),
gds, views and the full sign-off. The pending list was still that of
signoff-01. Its figures are in ``runs/signoff.csv`` (``--record``), the worst
paths of each mode and corner in ``timing-signoff-02/``.

The verdict::

  SIGNOFF FAIL rbc_chip (not signed off): 20 passed; failed: grid, antenna, ir; open: mutants, routing, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Against signoff-01, antenna (no violation), grid (every supply pin on its net)
and ir now pass: the static drop is 6.34 mV (0.53%) on VDD and 6.67 mV (0.56%)
on VSS against 3%, fed at the three VDD and three VSS pads. Those three checks
failed here only on their pending rows, which no longer had anything under them
and have been removed.

Timing moved with the diodes and their reroutes, which no stage times after
them (ns, slow corner): setup -0.423 to -0.447 (95 endpoints), recovery -0.293
to -0.310, shift setup -0.348 to -0.630 (6 endpoints), output hold -0.060 to
-0.108 (3 of 45 pins). Worst slack by mode and corner (setup / hold):

=====  =====================  =====================  =====================
Mode   Slow                   Typical                Fast
=====  =====================  =====================  =====================
func   -0.447 / -0.108        +0.185 / +0.077        +0.033 / +0.071
mbist  -0.447 / -0.108        +0.185 / +0.134        +0.033 / +0.071
shift  -0.630 / +0.039        +1.847 / +0.077        +2.562 / +0.069
=====  =====================  =====================  =====================

DRC: 25 markers in 5 rules, all of them density (AFil.g 1, GFil.g 1, M2Fil.h 11, M3Fil.h 6, M4Fil.h 6); the fill is unchanged from signoff-01.

Power: 248.6 mW on the workload, 161.3 mW of it in the pads and 44.8 mW in the clock trees.

The project's own checks on this final database: scan shift PASS (8 chains of
996 to 997 flops, 1,869 shift cycles without X), four-state PASS, map decision
PASS (run of signoff-01, RTL unchanged), floorplan check FAIL on utilization
alone (57.5%; cells 994,534 um2).
