.. ===========================================================================
.. grt-03.rst : global route without repair, antenna repair stalls
.. ===========================================================================

============================================================
Run grt-03: global route without repair, antenna repair stalls
============================================================

The ``grt`` stage as committed after run grt-02 (route and antenna repair only) ran
by hand on a copy of the cts-02 repaired database, at 6 threads. The route itself
repeated grt-02 exactly: 28 overflowing edges after 60 iterations, 6,194,390 um of
wire, 52 minutes. The antenna repair then stalled::

  [INFO GRT-0012] Found 551 antenna violations.
  [INFO GRT-0302] Inserted 270 jumpers for 226 nets.
  [INFO GRT-0012] Found 335 antenna violations.
  [INFO GRT-0015] Inserted 524 diodes.
  [INFO GRT-0009] rerouting 1210 nets.

The incremental route of those 1,210 nets ran the congestion iterations again
against the overflowing edges it cannot clear, at about five minutes an
iteration. After 40 minutes it had reached the eighth, and the run was stopped.

Cause and next step
-------------------

Both the length of the route and the stall come from the congestion at the map and
window rows in the core centre (run grt-01), which every later stage pays for again.
The next attempt changes the floorplan first: the window row opened by a vertical
channel, or the windows turned upright beside the map so that only Metal5 needs to
cross them. The stage should also save the routed database before antenna repair,
and give the incremental routes of the antenna repair a small iteration limit.

Not reached: detailed routing, fill, GDS and the full sign-off run.
