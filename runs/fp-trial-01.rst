.. ===========================================================================
.. fp-trial-01.rst : upright window SRAMs, global-route trial
.. ===========================================================================

==============================================
Run fp-trial-01: upright window SRAMs at route
==============================================

A scratch copy of the floorplan stage turned the two window SRAMs upright and
back to back below the map SRAM, with their pins facing the walls (window 0 at
R270, window 1 at R90, 20 um apart, 80 um below the map). Everything else was as
committed. The copy ran through scan, power grid and placement on the netlist of
the back-end folder, and both that placement and the committed one (run cts-02's
placement) were routed globally with three congestion iterations and the grt
adjustments, one session each at 6 threads. The floorplan copy is not committed.

The macros of the trial, as the floorplan stage printed them::

  macro u_core.u_region_map.u_map_ram.u_sram R0    pins south (727.68 1561.14) (1512.16 1679.92)
  macro u_core.u_xor_unit.u_window0.u_sram   R270  pins west  (991.20 1065.96) (1109.98 1482.60)
  macro u_core.u_xor_unit.u_window1.u_sram   R90   pins east  (1129.92 1065.96) (1248.70 1482.60)

The overflow in the congestion reports is listed in the following table (sum of
overflow over gcells, and its share by height of the core).

================  ==========  ========  ====================================
Floorplan         Horizontal  Vertical  Vertical overflow by height (um)
================  ==========  ========  ====================================
Committed         267         3,336     1,000-1,400: 2,148, 1,400-1,800: 1,150
Windows upright   47          1,802     1,400-1,800: 1,783
================  ==========  ========  ====================================

The window row's congestion is gone and the horizontal overflow fell too, since
Metal5 crosses the upright windows. What is left lies at the map row, which still
spans 784 um of the core width. Utilization at placement was 53.0% against 53.1%.

Next step: carry the upright windows into the floorplan stage and its checks, and
give the map row a vertical channel or move the map, judged again at global route.

Not checked: timing with propagated clocks, the clock tree and repair on the trial
placement, and a full global route.
