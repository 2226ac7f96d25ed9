.. ===========================================================================
.. grt-01.rst : global route congestion at the central macros
.. ===========================================================================

=====================================================
Run grt-01: global route congestion at central macros
=====================================================

Global routing of the repaired cts-02 database did not converge with the
layer adjustments first chosen (0.65 on Metal2, 0.50 on Metal3 and 0.15 on
Metal4 and Metal5). After 33 of 100 extra iterations, 20 minutes in, it was
stopped. A route with one extra iteration gave the overflow of the first
table below, although the total usage was only 21%. Metal1 shows no
resource because the signal layers are Metal2 to Metal5.

Cause
-----

The SRAMs block Metal1 to Metal4, and Metal5 is horizontal, so no vertical
route can cross a macro. The map (784 um wide) and the two windows (852 um
side by side) form two rows across the middle of the core. The overflowing
gcells lie on and beside them, most with no capacity at all, where the
router cut through the macros for want of room in the channels. Counted on
the placed netlist, 841 nets have pins both below and above the window row
and 772 both below and above the map row. The window row leaves 373 um of
the core width free (the two channels beside the walls and the 20 um gap
between the windows), or 777 tracks on each vertical layer, and the first
adjustments left 932 of the 1,554 for those nets and all the local wiring in
the channels.

Fix
---

The adjustments were lowered to 0.30 on Metal2 and Metal3 and 0.10 on
Metal4 and Metal5, and the router was given 50 extra iterations. It then
converged to 66 overflowing edges. The grt stage now uses these values with
up to 100 iterations.

The following table gives the overflow by layer (edges) for each trial on
this placement.

================================  ======  ======  ======  ======  ======
Trial                             Metal2  Metal3  Metal4  Metal5  Total
================================  ======  ======  ======  ======  ======
0.65 / 0.50 / 0.15, 1 iteration    2,769     696  12,165     141  15,771
0.00 on all, 1 iteration           3,623      58   3,417      15   7,113
0.30 / 0.30 / 0.10, 50 iterations      0      24      19      23      66
================================  ======  ======  ======  ======  ======

Two floorplan trials were run in a scratch folder to see whether the
macros themselves should move. With the map and the windows upright in one
column at the core centre, the vertical overflow fell to 507 edges but the
horizontal one rose to 11,329 (one iteration, first adjustments), because
the column then splits the core into halves that only Metal5 joins. With
the map upright beside the west wall and the windows upright beside the
east wall, the first placement could not legalize the buffers at the
wall SRAMs' pins until 60 um were left free beside the pin channels, and
the global router's estimate stayed in the thousands. Neither was taken
further, as the lower adjustments route the present floorplan.

Not checked: the time that detailed routing takes with the lighter
adjustments. The floorplan trials were not repaired or timed.
