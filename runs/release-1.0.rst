.. ===========================================================================
.. release-1.0.rst : release run signoff-04 and the release verdict
.. ===========================================================================

==================================================
Release 1.0: run signoff-04 on the flow of 2b9ece5
==================================================

Release 1.0 is built from run signoff-04. The run was made in a fresh clone of commit 1fee25a (flow files as in
2b9ece5, which adds the timing ECO stage), with ``make views``, ``make reports``, ``make signoff
SIGNOFF_ARGS=--record`` and ``signoff run signoff/rbc_chip.toml --release``, all with ``THREADS=8 DRT_THREADS=10``.
To save four hours, the clone's build folder started as a copy of run signoff-03's stage outputs, whose stage hashes
match, so make redid only the timing ECO stage and the stages after it (finish, gds, fill, views, reports). Stages up
to postroute are those of signoff-03, built by make from the floorplan on in the working checkout at 3606c1c with the
same flow files. A build of the release commit from an empty build folder has not been made.

Verdicts
--------

The two verdicts of the release database are given below. The pending list of the clone was that of 1fee25a, which
had no row for the mutant bar. With the row of the release commit the mutant miss is open, not failed.

The full run (``make signoff``)::

  SIGNOFF FAIL rbc_chip (not signed off): 23 passed; failed: mutants; open: routing, slack, clocks, electrical;
  not applicable: lock, frozen, rebuilt, levels, faults, record

The release bars (``signoff run --release``), which allow nothing open::

  SIGNOFF FAIL rbc_chip (not signed off): 23 passed; failed: mutants, routing, slack, clocks, electrical, record;
  not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no locked limits beside it. It passes in the working
checkout. ``record`` failed in the release run because ``runs/signoff.csv`` still held signoff-03's setup slack
(-0.398 ns). The full run renewed it with ``--record``.

The chip is **not signed off**. The misses are listed in the following table, each with its row in
``signoff/pending``.

==================  ===============================================================================================
Check               Miss
==================  ===============================================================================================
slack               Port output setup -0.169 ns at the fast corner and -0.155 ns at typical on ``host_data[2]`` (8
                    and 5 of 46 pins, func and mbist). Every slow-corner path meets timing.
electrical          Slew on 2 pins at the slow corner (``_58352_/Y``, 2.72 ns against 2.51 ns). Capacitance on the
                    pad pins (10.29 pF against the 10 pF of the pads' tables) and a few others.
clocks              io_clk port registers 1.23 ns from the mean at the slow corner against 0.5 ns. One clock pin at
                    267 ps against 150 ps at the typical corner.
routing             ``top_layer`` counts each bond pad's TopMetal2 pin (a fault of the command, own check stands in).
mutants             25 of 30 against 26 (26 of 30 in signoff-03).
==================  ===============================================================================================

Timing
------

The worst slack of sign-off by mode and corner (setup / hold, ns) is given in the following table.

=====  =====================  =====================  =====================
Mode   Slow                   Typical                Fast
=====  =====================  =====================  =====================
func   +0.060 / +0.071        -0.155 / +0.099        -0.169 / +0.068
mbist  +0.060 / +0.071        -0.155 / +0.170        -0.169 / +0.068
shift  +0.613 / +0.111        +2.582 / +0.099        +2.596 / +0.068
=====  =====================  =====================  =====================

The flow's own report of the same database (``make slack STAGE_NAME=final``, sign-off extraction scaled to the
corner, one corner to a session) is compared in the following table. The difference lies within 0.06 ns everywhere,
under 2% of the core_clk period (0.146 ns).

=====  ========  ===================  ===================  ===================
Mode   Corner    Flow setup / hold    Sign-off             Difference
=====  ========  ===================  ===================  ===================
func   slow      +0.040 / +0.053      +0.060 / +0.071      0.020 / 0.018
func   typical   -0.171 / +0.058      -0.155 / +0.099      0.016 / 0.041
func   fast      -0.181 / +0.054      -0.169 / +0.068      0.012 / 0.014
mbist  slow      +0.040 / +0.053      +0.060 / +0.071      0.020 / 0.018
mbist  typical   -0.171 / +0.149      -0.155 / +0.170      0.016 / 0.021
mbist  fast      -0.181 / +0.054      -0.169 / +0.068      0.012 / 0.014
shift  slow      +0.555 / +0.061      +0.613 / +0.111      0.058 / 0.050
shift  typical   +2.557 / +0.058      +2.582 / +0.099      0.025 / 0.041
shift  fast      +2.575 / +0.054      +2.596 / +0.068      0.021 / 0.014
=====  ========  ===================  ===================  ===================

The timing ECO stage closed the slow setup miss of signoff-03 (-0.398 ns). Its first func round changed 480 cells
and placed 398 buffers beside macro input pins whose drivers lay behind the pin edge. The second round changed 2, 0
and 2 cells in func, mbist and shift. The log lines of the stage are::

  worst slack max -0.55            (func, round 1, before repair)
  timing_eco: func 398 macro pin buffers
  timing_eco: func changed 480 cells, 956 nets to route
  worst slack max 0.01             (mbist, round 1, after routing the func changes)
  worst slack max -0.04            (func, round 2, before repair)
  timing_eco: func changed 2 cells, 4 nets to route

Layout, power and area
----------------------

DRC passes with no marker of the kit's deck, LVS passes, and antenna, grid and IR pass (static drop 7.07 mV, 0.59%,
against 3%). The router left no violation. Power is 252.6 mW on the workload, 164.1 mW of it in the pads and 45.6 mW
in the clock trees. The die is 2,302 x 2,919 um (6,719,538 um2 against the goal of 6,730,000 um2), and the finished
chip uses 53.6% of the core (cells 1,013,072 um2, SRAMs 769,757 um2).

Own checks
----------

The project's own checks ran after the full run, on the release database, and every one passed. Their last lines
are::

  FLOORPLAN CHECK PASS              (utilization 53.6% finished, aspect 1.400, keep-out, pads, macros, chains, layers)
  routed_lockup_other_clock: failed as expected
  routed_signal_on_topmetal1: failed as expected
  scan shift PASS: 8 chains of 1008 to 1009 flops (0.1% apart), 1881 shift cycles without X (45 s)
  FOUR-STATE PASS
  MAP-DECISION PASS
  MBIST-FAULTS PASS
  POWER SOURCES PASS
  switch check PASS, 4 seeds

The scan and MBIST results are set out in the records ``scan-1.0`` and ``mbist-1.0``. The cells that each stage
added are tabulated in ``added-cells-signoff-04.txt`` (generated by ``scripts/added_cells.py``): 122,539 um2 after
placement, of which 76,716 um2 are clock tree cells, 33,701 um2 hold cells, 5,777 um2 macro pin buffers, 2,738 um2
antenna diodes, 1,905 um2 slew and capacitance buffers and 1,036 um2 forwarded-clock and port hold cells.

Views and reports
-----------------

``make views`` built the GDS with seal ring and fill, the LEF abstract, the netlists with and without supply pins,
SPEF at the slow, typical and fast corners, the SDC of each mode and Liberty timing models at the three corners.
``make reports`` wrote the timing reports of each mode and corner, and ``runs/timing-release/`` holds the excerpts
that ``make timing-excerpts`` cut from them. The netlist is the one that sign-off's equivalence, gate simulation and
LVS checks read, and the GDS the one that its DRC and LVS checks read. The Liberty models and the SPEF files were
not compared with anything.
