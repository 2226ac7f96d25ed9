.. ===========================================================================
.. grt-02.rst : global route with timing repair on its estimate
.. ===========================================================================

===================================================
Run grt-02: global route and repair on its estimate
===================================================

The ``grt`` stage ran on the repaired database of run cts-02 (6 threads), with the
adjustments of run grt-01 and 60 congestion iterations. The route ended with 28
overflowing edges in 40 minutes:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal3          783316        249171           31.81%             1 /  0 /  6
  Metal4          823124        130659           15.87%             0 /  1 / 14
  Metal5         1049258         82375            7.85%             1 /  0 /  8
  Total          3286874        685038           20.84%             2 /  1 / 28
  [INFO GRT-0018] Total wirelength: 6194390 um

On the global-route estimate, with both corners loaded, the worst slack was -9.12 ns
for setup and -1.92 ns for hold, against -0.05 ns and +0.05 ns on the placement
estimate of the same database. A trial route with two iterations gave -1.71 ns and
-0.40 ns. The difference lies in the long detours that the later iterations take
around the map and window rows, and in the clock nets, whose latency on the route
estimate rose from 2.3 ns to 3.0 ns at the launch of the worst path against 2.5 ns at
its capture.

Repair of slew and capacitance took 17 minutes. Setup repair then took 35 minutes
from -4.085 ns (1,685 endpoints) to -1.187 ns (94 endpoints, the staging SRAMs' read
registers). Hold repair started at -1.918 ns on 1,070 endpoints, the worst at the
window SRAMs' data inputs, and had not finished its first report after 30 minutes,
when the run was stopped.

Fix
---

The ``grt`` stage now routes and repairs antennas only. Timing is repaired on the
routed database with extracted parasitics, where the detours are measured rather
than estimated. The congestion itself comes from the floorplan (run grt-01), and the
next floorplan should open a vertical channel through the window row.

Not checked: whether the detours survive detailed routing.
