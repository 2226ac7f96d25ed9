.. ===========================================================================
.. fp-col-02.rst : sparser Metal5 straps on turned macros
.. ===========================================================================

=======================================================
Run fp-col-02: Metal5 straps on every fourth stripe
=======================================================

As fp-col-01, with the power grid stage laying a Metal5 strap on every fourth
supply stripe of each net on the turned macros (pdn log)::

  grid sram_RM_IHPSG13_1P_256x64_c2_bm_bist_R270: 34 Metal5 straps on 136 bars
  grid sram_RM_IHPSG13_1P_256x32_c2_bm_bist_R270: 18 Metal5 straps on 72 bars
  grid sram_RM_IHPSG13_2P_256x32_c2_bm_bist_R270: 20 Metal5 straps on 80 bars

The placement is unchanged (the grid does not enter it). Global route of the
placed database with three congestion iterations, sum of overflow:

=====================================  ==========  ========
Adjustments M2/M3/M4/M5                Horizontal  Vertical
=====================================  ==========  ========
0.30/0.30/0.10/0.10                    239         152
0.65/0.50/0.15/0.15                    644         93
=====================================  ==========  ========

Against 3,603 for the committed floorplan and 1,849 for fp-trial-01 at the same
point. The rest lies at the map's pin edge (x 1000 to 1200 um) and beside the
host macros (y 2200 to 2450 um). The lighter adjustments stay, and the flow went
on to the full global route from this floorplan (run route-01).
