.. ===========================================================================
.. eco-02.rst : forwarded-clock delay and port hold on the routed chip
.. ===========================================================================

========================================================
Run eco-02: eco stage on the routed database of route-01
========================================================

``make eco`` on drt.odb of run route-01 (build folder fp2, 8 threads): the fast
and slow sessions record the extracted slack of the 45 port outputs, and the
edit session adds the forwarded-clock delay cells and the port hold cells and
routes them.

The stage ran twice. The first run measured the ports with
``extract_parasitics`` alone, which in this OpenROAD build leaves the timer
without wire parasitics (run route-01), so its choices rested on figures
without wires. The stage now writes the SPEF and reads it back; the second run
(863 s) chose::

  eco: host forwarded clock adds sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
  eco: m0 forwarded clock adds sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
  eco: m1 forwarded clock adds sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
  eco: m2 forwarded clock adds sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
  eco: m3 forwarded clock adds sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1

and hold cells in four rounds (31, 13 and 7 cells, then none). The incremental
detailed route ended with no violation and the antenna check found none.

Extracted slack of the port outputs against their forwarded clocks (``make
slack STAGE_NAME=eco``, SPEF read back), worst over the five ports, in ns:

======  ======================  ======================
Corner  Setup (drt → eco)       Hold (drt → eco)
======  ======================  ======================
slow    -0.506 → +0.558         +0.849 → -0.006
fast    -0.456 → +0.014         +2.187 → +1.763
======  ======================  ======================

One pin (on the host port) misses hold at the slow corner by 6 ps, and fast
setup keeps 14 ps: the stage's estimate of each cell's effect, taken with
placement parasitics and the offset measured before the edits, is good to
about 0.1 ns. Setup of core_clk is unchanged (-2.564 ns, func and mbist), and
goes with the hold misses to the postroute stage. The figures per mode and
corner are in ``timing-eco-02/``.
