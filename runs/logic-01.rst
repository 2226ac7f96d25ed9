.. ===========================================================================
.. logic-01.rst : sign-off logic checks on the repaired netlist
.. ===========================================================================

==================================================
Run logic-01: logic checks on the repaired netlist
==================================================

The sign-off command ran its logic and gate-simulation checks ahead of routing,
with the repaired database of run cts-02 standing in for the final one and the
synthesized netlist of the same RTL (``-D flow`` on a scratch folder, ``--only
size,equiv,rtl,structure,crossings,gatesim``). The netlist after repair holds the
scan chains, lockup latches, clock trees and repair buffers, so these checks see
everything but the routing's antenna diodes and the fill.

The first attempt stopped in every netlist check::

  ERROR: Cannot add cell `\clock_leaf20701' because a signal with the same name
  was already created

``insert_buffer`` had given five leaf nets of the trees behind the launch
inverters the name of their buffer. The ``finish`` stage now renames every net
that shares a name with an instance (five in this database), and the same
renaming was applied to the scratch copy. The second attempt passed every check,
as listed in the following table.

==========  =======  ========  ========================================================
Check       Result   Time      Notes
==========  =======  ========  ========================================================
size        pass     12 s
structure   pass     30 s      8 listed latches (the scan lockup latches)
equiv       pass     81 s      compared with scan_en = 0 and test_mode = 0
crossings   pass     96 s      17 items; scan paths not searched (scan_en taken as 0)
gatesim     pass     215 s     20 items: every bench run on both netlists
rtl         pass     1,857 s   6 items
==========  =======  ========  ========================================================

The crossings check lists two schemes as given and not verified: the reset bypass
of ``rst_n`` in shift mode and the ports' own drive heard through their pads.

Not checked: the routed netlist. These checks run again in the full sign-off on
the final database.
