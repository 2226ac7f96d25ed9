.. ===========================================================================
.. fp-col-01.rst : map and windows upright in a centre column
.. ===========================================================================

=====================================================
Run fp-col-01: map and windows upright in one column
=====================================================

The floorplan stage placed the map SRAM and both window SRAMs upright in one
column at the core centre: the map (R270, pins west) 100 um below the host
macros' pin channel, the windows back to back (R270 and R90) 200 um below the
map. Everything else was as committed before. The flow ran through placement,
the clock tree and repair in build folder fp2 at 8 threads, and the placed
database was routed globally with three congestion iterations, one session for
each of two sets of layer adjustments, at 3 threads. The macros, as the
floorplan stage printed them::

  macro u_core.u_region_map.u_map_ram.u_sram R270  pins west  (991.20 1383.48) (1109.98 2167.96)
  macro u_core.u_xor_unit.u_window0.u_sram   R270  pins west  (991.20 767.34) (1109.98 1183.98)
  macro u_core.u_xor_unit.u_window1.u_sram   R90   pins east  (1129.92 767.34) (1248.70 1183.98)

Sum of overflow over the gcells of the congestion report, three iterations:

=========================================  ==========  ========
Floorplan, adjustments M2/M3/M4/M5         Horizontal  Vertical
=========================================  ==========  ========
Committed (cts-02), 0.30/0.30/0.10/0.10    267         3,336
fp-trial-01, 0.30/0.30/0.10/0.10           47          1,802
Column, 0.30/0.30/0.10/0.10                947         78
Column, 0.65/0.50/0.15/0.15                2,005       93
=========================================  ==========  ========

The vertical overflow is gone. The horizontal overflow lies over the map (x 990
to 1110 um, y 1400 to 2170 um), in gcells that the report gives a capacity of
zero::

  violation type: Horizontal congestion
        srcs: net:u_core.u_host_link.cfg_fifo_out\[0\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (986.4000, 2109.6000) - (993.6000, 2116.8000) on Layer -

Cause: on a turned macro the power grid laid a 2 um Metal5 strap along every
supply stripe of the macro (a strap every 5.6 um), which left the global router
no Metal5 track over any turned macro, the walls included. Upright, the map
closes Metal3 as well, so east-west nets had no layer over it at all. The same
zero capacity shows over the west wall in the committed floorplan's report.

Timing after the clock tree and repair (placement parasitics, slow corner): func
core_clk +0.065 ns, shift met, mbist core_clk -0.288 ns on one BIST compare
path in a staging macro's wrapper (the repair stage then repaired setup in func
only); port outputs -0.59 ns, which the eco stage closes.

Fix that followed: a Metal5 strap on every fourth stripe of each net on turned
macros (run fp-col-02), and setup repair in every mode.
