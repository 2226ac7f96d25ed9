.. ===========================================================================
.. signoff-10.rst : release 1.2 rebuilt from an empty build folder
.. ===========================================================================

=====================================================================
Run signoff-10: release 1.2 rebuilt from an empty build folder
=====================================================================

Release 1.2 (run signoff-09, record ``release-1.2``) was made by restarting the build folder of signoff-07 at the
final ECO stage, so the flow of release 1.2 had not yet run in one piece. For this run a fresh clone of commit 51a78e7
(the flow files of ee12f0d; later commits changed only records and documents) ran, on a newly provisioned machine of
the same kind (15 cores, 47 GB, Debian 13) and from an empty build folder::

  make signoff THREADS=12 DRT_THREADS=12 SIGNOFF_ARGS=--record

The project's own checks were run by hand in the same clone and build folder while sign-off ran, and again by
``make signoff`` after it, with the same results (below). ``make slack STAGE_NAME=final THREADS=2`` gave the flow's own report.
The CI run of 51a78e7 (``.ci/run`` in a fresh clone, empty HOME) on the new machine, beside the first stages of this
build, passed 7 of 7 checks.

Stages
------

Stage times in seconds, on the new machine beside other work (signoff-07 on the earlier machine in the last column):

=============  ===========  ===========
Stage          signoff-10   signoff-07
=============  ===========  ===========
synth          72           83
place          420          299
cts, repair    372          329
grt            533          454
drt            3,194        2,768
eco            565          589
postroute      2,542        2,262
port_eco       1,313        1,230
timing_eco     4,109        4,097
final_eco      1,209        1,132
finish, gds    48           46
fill           461          485
views          128          91
=============  ===========  ===========

The flow took 4 hours 12 minutes from the empty folder to the views (21:48 to 02:00). Synthesis gave the same cell
area as signoff-07 (674,523 um2), placement the same slack (func core_clk +0.096 ns with ideal clocks, hold
-0.429 ns), and the final ECO stage made the same edits as in signoff-09: the same five core cells resized, the same
three port drivers sized, the same two slew nets and five capacitance nets buffered, and the same output hold cells.
The finished design area is 1,788,935 um2, as in signoff-09. The layout picture made from this run's filled GDS by
``flow/layout_png.py`` and quantized to 256 colours is byte for byte the same file as ``release-1.2.png``.

Verdict
-------

The verdict of ``make signoff`` (sign-off took 68 minutes from 02:00, drc reporting last at 4,089 s)::

  SIGNOFF OPEN rbc_chip (not signed off): 26 passed; open: mutants, routing, electrical; not applicable: frozen,
  rebuilt, levels, faults, record

  PASS  slack        63 of 63 items passed, 187 s
  OPEN  electrical   19 of 28 items passed, 174 s
  OPEN  routing      5 of 6 items passed, 731 s
  OPEN  mutants      1 of 2 items passed, 825 s
  PASS  lvs          27 of 27 items passed, 2183 s
  PASS  drc          3 of 3 items passed, 4089 s

The other checks (lock, design, size, placement, structure, bench 21 of 21, grid, antenna, parasitics, corners,
equiv, macros, crossings, coverage, exceptions, clocks 45 of 45, constrained, sdc, gatesim, power, ir, rtl, goals)
pass. The three open checks are the three rows of ``signoff/pending``: capacitance on 45 pad pins at 10.28 to 10.29 pF
at every corner and on no core pin; ``top_layer`` on the same 61 bond-pad ports, tried again here with signoff 1.6d;
mutants 25 of 30 against 26 (control 17 of 20), with the same survivors as before. ``--record`` rewrote
``runs/signoff.csv`` with the same 22 figures as signoff-09, so the file is unchanged (power 256.657 mW, wire length
4,530,230 um, 78,462 timed endpoints, setup 0.030231 ns, hold 0.052384 ns).

Timing
------

Sign-off's worst slack by mode and corner (setup / hold, ns; the least slack in its ``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``) and the flow's own report of the same database (``flow/report.tcl`` on ``final.odb``, sign-off
extraction scaled to the corner, one mode and corner to a session):

=====  ========  ===================  ===================  ===================
Mode   Corner    Sign-off             Flow                 signoff-09
=====  ========  ===================  ===================  ===================
func   slow      +0.139 / +0.079      +0.139 / +0.079      +0.139 / +0.079
func   typical   +0.248 / +0.071      +0.248 / +0.071      +0.248 / +0.071
func   fast      +0.030 / +0.052      +0.030 / +0.052      +0.030 / +0.052
mbist  slow      +0.139 / +0.086      +0.139 / +0.086      +0.139 / +0.086
mbist  typical   +0.248 / +0.123      +0.248 / +0.123      +0.248 / +0.123
mbist  fast      +0.030 / +0.060      +0.030 / +0.060      +0.030 / +0.060
shift  slow      +0.386 / +0.079      +0.386 / +0.079      +0.386 / +0.079
shift  typical   +2.036 / +0.071      +2.036 / +0.071      +2.036 / +0.071
shift  fast      +2.197 / +0.052      +2.197 / +0.052      +2.197 / +0.052
=====  ========  ===================  ===================  ===================

Own checks
----------

::

  FLOORPLAN CHECK PASS              (utilization 53.8% finished, aspect 1.400, 73 pads, 8 chains)
  routed_lockup_other_clock: failed as expected
  routed_signal_on_topmetal1: failed as expected
  scan shift PASS: 8 chains of 1008 to 1009 flops (0.1% apart), 1881 shift cycles without X (103 s)
  FOUR-STATE PASS
  MAP-DECISION PASS
  MBIST-FAULTS PASS
  POWER SOURCES PASS
  switch check PASS, 4 seeds

Decision
--------

The release flow rebuilds release 1.2 from committed files alone, on a new machine, with the same figures, edits and
picture, and sign-off reads the same verdict. Release 1.2 stays the database of record; its figures are now those of
signoff-09 and of this run alike. ``top_layer`` was tried again on this database with signoff 1.6d and gave the same
61 bond-pad ports, and the mutant check again caught 25 of 30.

Routing retried (2026-12-24)
----------------------------

The ``tool:`` row was tried once more on this run's final database, with the routing group alone
(``signoff run signoff/rbc_chip.toml --only routing -j 4`` with an ``--out`` folder of its own, signoff 1.6d,
447 s): 5 of 6 items passed, and ``top_layer`` again gave the same 61 bond-pad ports, starting with::

  fail top_layer: 61 nets above Metal5: alert on TopMetal2 at 1365.000 105.000 um, core_clk on TopMetal2 at
       1099.000 2814.000 um, host_data[0] on TopMetal2 at 462.000 2814.000 um, ... and 56 more
  figures: wire_length_um=4.5302e+06

It was tried once more in the next session, on the same database with the same command and signoff 1.6d (an
``--out`` folder of its own, 496 s): the same result, 5 of 6 items passed and ``top_layer`` 61 nets above Metal5,
the bond-pad ports listed above.
