place-01: rail left open above the keep-out
===========================================

First placement of the full RTL, with the core at 1,488.96 x 2,086.56 um
(3,102 sites by 552 rows). The place stage stopped at the supply check after
detailed placement::

   [WARNING PSM-0039] Unconnected instance wire23954/VSS at location (562.924um, 605.177um).
   [WARNING PSM-0039] Unconnected instance _59308_/VSS at location (597.825um, 605.063um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

Cause
-----

The keep-out square ends at y = 604.80 um, which is a row boundary. The row
above it runs west to the core edge, but its lower rail (604.58 to 605.02 um)
overlaps the keep-out's Metal1 routing blockage by 0.22 um there, so pdngen
trimmed the rail back to x = 603.58 um. Cells legalized into that row west
of the keep-out's east edge had no rail.

Fix
---

The floorplan now removes the row that sits on top of the keep-out, over the
keep-out's width, along with the rows inside it. The next run (place-02)
passed ``check_power_grid`` on VDD and VSS.

=========================  ==========  ==========
Item                       place-01    place-02
=========================  ==========  ==========
Unconnected VSS instances  2           0
Stage reached              place       place
=========================  ==========  ==========

Not checked: timing, which was not reached in this run.
