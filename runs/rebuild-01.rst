.. ===========================================================================
.. rebuild-01.rst : release 1.1 rebuilt on the present machine
.. ===========================================================================

==========================================================
Run rebuild-01: release 1.1 rebuilt on the present machine
==========================================================

A fresh clone of commit e91a627, whose flow, constraints and RTL equal those of 5edbb38 (release 1.1), ran
``make views THREADS=8 DRT_THREADS=10`` from an empty build folder on the present machine (15 cores). The views stage
ran with the timing model change of 4e8a3ba, which was pulled into the clone before it; no other stage reads that
file. Other jobs shared the machine for part of the run (the CI runs and the mutants-only runs of record
``mutants-01``), so the times are upper bounds.

=============  ========  ==============================================================
Stage          Time (s)  Result
=============  ========  ==============================================================
synth          83
place          286       func setup +0.474 ns, hold -0.430 ns (ideal clocks), as place-10
cts, repair    400
grt            249
drt            2,992
eco            1,688
postroute      2,386
port_eco       1,964
timing_eco     4,842
final_eco      440       buffered the slew violator on ``_23978_`` and moved m2's launch
                         inverter to 579.2, 880.7 um, as in signoff-06
finish, gds    40        design area 1,783,399 um2 (cells 1,013,642 and SRAMs 769,757), as
                         in signoff-06
fill           447
views          125
=============  ========  ==============================================================

The run took about 4.3 hours to the views. Every figure that the logs share with signoff-06 is the same, so the
rebuild is taken to be the release 1.1 database; the two were not compared file by file, since signoff-06's build
folder did not survive the change of machine.

On the rebuild's views, the comparison of ``make views-check`` with the chip's own timing (record ``views-01``) ran
at all three corners::

  slow:     24 items, 0 beyond 0.005 ns
  typical:  24 items, 0 beyond 0.005 ns
  fast:     24 items, 0 beyond 0.005 ns

The fast corner's measurements against the slow model failed on all 24 items. No new layout picture was drawn: the
rebuild's figures equal signoff-06's, whose picture is ``release-1.1.png``. The rest of ``make views-check`` (the
netlist, SPEF and SDC comparisons) and ``make signoff`` were not run on this build.
