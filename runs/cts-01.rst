.. ===========================================================================
.. cts-01.rst : first clock tree, repair and global route
.. ===========================================================================

==================================================
Run cts-01: first clock tree, repair, global route
==================================================

The stages ``cts``, ``repair`` and ``grt`` (``flow/backend.mk``) ran on a placement of
the RTL of commit 590defa in their own build folder, at 8 threads. This record is
work in progress: the run has not reached detailed routing.

Clock tree synthesis took 115 s. The core clock was split into a macro tree (35 SRAM
clock and BIST clock pins) and a register tree (3,807 sinks), and each stage clock
switch output into a macro net and a register net, so that the SRAM clock pins can be
hung ahead of their registers. Each receive clock got its own tree of about 100 sinks.

The repair stage (176 s) repaired setup in func at the slow corner, then hold in func,
shift and mbist at the slow and fast corners, one session each. The tool's own lines:

::

  before setup repair   worst slack max -8.67  min -1.24
  after setup repair    worst slack max -1.55  min -1.24   RSZ-0062 unable to repair all setup violations
  after the hold steps  worst slack max -6.81  min  0.05   tns max -299.56
  design area 1,730,487 um2, 56% utilization

The setup figure after the hold steps comes from the last mode's own constraints and is
not yet broken down by mode and clock. Global routing did not converge. A diagnostic
global route with one extra iteration reported 15,657 overflowing edges, 11,580 of
them on Metal4, while the total usage was only 20%, and Metal1 showed no routing
resource at all. The cause has not been found yet. Detailed routing
was not started, as the flow's rule is to begin it only with no overflow.

Not checked: timing by mode after the tree, IR drop, anything after global routing.

The layout after repair is in ``repair-01.png``.
