.. ===========================================================================
.. finish-01.rst : antenna repair and supply pins in the finish stage
.. ===========================================================================

==================================================================
Run finish-01: finish stage of commit 90e72e2 on signoff-01's data
==================================================================

Run signoff-01 found 14 nets over the antenna ratio and 26 supply pins on no net.
The 14 nets are among those that the postroute stage routed again, which it does
without antenna repair. The 26 pins are the VDD and VSS pins of the eco stage's
13 forwarded-clock delay cells: the stage marks them dont_touch, and
``global_connect`` passes dont_touch cells by (a session on final.odb listed
them, ``dont_touch=1``). The IR check stopped on the same cells.

The finish stage of commit 90e72e2 ran by hand on a copy of the postroute
database of run signoff-01 (build folder fintest, 4 threads)::

  [INFO ANT-0002] Found 14 net violations.
  antenna round 1: 14 nets over the ratio
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  antenna round 2: 0 nets over the ratio
  supply pins joined: 26

The first attempt stopped on ``ODB-0369`` (a dont_touch instance's pin cannot be
connected); the stage now lifts the mark for the connection and sets it again.

Not run: the gds, views and sign-off on this database. Timing after the diodes
and their reroutes was not measured.
