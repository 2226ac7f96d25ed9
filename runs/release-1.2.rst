.. ===========================================================================
.. release-1.2.rst : run signoff-09, release 1.2
.. ===========================================================================

===============================================
Release 1.2: run signoff-09, ee12f0d
===============================================

Release 1.2 is the database of run signoff-09. Its build folder is that of run signoff-07 (record ``signoff-07``),
which a fresh clone of commit 28d4297 built from an empty build folder with ``THREADS=12 DRT_THREADS=12``. A clone of
commit ee12f0d, given a copy of that build folder, ran ``make fill views`` and then ``make signoff
SIGNOFF_ARGS=--record`` with the same thread counts. Make found every stage up to the timing ECO up to date, since
their inputs had not changed in content between 28d4297 and ee12f0d, and redid the final ECO stage and every stage
after it. Every stage output of the release database was therefore made by the flow files of ee12f0d, the earlier
ones in the build of signoff-07. Run signoff-08 (record ``signoff-08``) was the first run of the final ECO stage's
drive sizes, on the same build.

Run signoff-09, the release database
------------------------------------

The final ECO stage (1,176 s) resized the same five core cells and kept the same three port sizes as in signoff-08,
and buffered the five core pins that signoff-08 had left over their 300 fF capacitance limit at the slow corner
(``_49502_/Y``, ``place15564/X`` and the ``Q`` pins of ``entry_older[25]``, ``head_data[19]`` and ``head_data[8]``), beside
the same two slew nets; it routed 47 nets. The verdict of ``make signoff SIGNOFF_ARGS=--record`` (sign-off took 79
minutes beside other work, drc reporting last at 4,716 s)::

  SIGNOFF OPEN rbc_chip (not signed off): 26 passed; open: mutants, routing, electrical; not applicable: frozen,
  rebuilt, levels, faults, record

  PASS  slack        63 of 63 items passed
  OPEN  electrical   19 of 28 items passed
  OPEN  routing      5 of 6 items passed
  OPEN  mutants      1 of 2 items passed
  PASS  lvs          27 of 27 items passed, 2773 s
  PASS  drc          3 of 3 items passed, 4716 s

==================  ===============================================================================================
Check               Miss (each under its row in ``signoff/pending``)
==================  ===============================================================================================
electrical          Capacitance on 45 pad pins at every corner (10.28 to 10.29 pF against the 10 pF of the pads'
                    tables). No core pin is over its limit; slew and fanout pass.
routing             ``top_layer`` counts each signal pad's port on its bond pad (a fault of the command; the own
                    check stands in).
mutants             25 of 30 against 26 (survivor 23's set-aside analysis needs more CPU time than the check gives
                    it on the present machine); control mutants 17 of 20.
==================  ===============================================================================================

``signoff run --release`` was not run: its bars allow nothing open.

Timing
------

Worst slack by mode and corner (setup / hold, ns): sign-off's figures (``report.json``) and the flow's own report
of the same database (``make slack STAGE_NAME=final``, sign-off extraction scaled to the corner, one mode and corner
to a session):

=====  ========  ===================  ===================  ===================
Mode   Corner    Sign-off             Flow                 Release 1.1
=====  ========  ===================  ===================  ===================
func   slow      +0.139 / +0.079      +0.139 / +0.079      +0.256 / +0.075
func   typical   +0.248 / +0.071      +0.248 / +0.071      +0.198 / +0.097
func   fast      +0.030 / +0.052      +0.030 / +0.052      +0.091 / +0.073
mbist  slow      +0.139 / +0.086      +0.139 / +0.086      +0.256 / +0.075
mbist  typical   +0.248 / +0.123      +0.248 / +0.123      +0.198 / +0.170
mbist  fast      +0.030 / +0.060      +0.030 / +0.060      +0.091 / +0.073
shift  slow      +0.386 / +0.079      +0.386 / +0.079      +0.412 / +0.118
shift  typical   +2.036 / +0.071      +2.036 / +0.071      +2.152 / +0.097
shift  fast      +2.197 / +0.052      +2.197 / +0.052      +2.295 / +0.073
=====  ========  ===================  ===================  ===================

Sign-off and the flow agree to the picosecond in every mode and corner (release 1.1's flow read up to 0.152 ns less
than sign-off). The worst slow setup is core_clk (+0.139 ns); core_clk has +2.948 ns at typical and +3.433 ns at
fast, and the worst typical and fast setup are the host port's outputs (+0.248 and +0.030 ns, ``host_data[4]``'s pad
enable at fast). Port output hold is +0.103 ns at the slow corner (``m2_data[1]``; +0.075 ns in release 1.1). The io_clk
port registers lie 0.393 ns from the mean at the slow corner in mbist (0.360 ns in func, ``u_port_m0.launch_byte[0]``),
0.256 ns at typical and 0.202 ns at fast (release 1.1: 0.472 ns at slow). The shift mode's core_clk registers lie
within 1.274 ns of their mean (limit 1.5 ns). The worst register clock pin slew is 97 ps at typical.

Release 1.2's timing is narrower than release 1.1's at the fast corner and in slow setup. Release 1.1's flow read the
kit's Liberty, which made it repair against up to 0.15 ns more slow-corner delay than sign-off counts; the present
flow repairs against sign-off's own figures, with the margins that its stages set.

Layout, power and area
----------------------

DRC passes with no marker of the kit's deck, LVS passes, and antenna, grid and IR pass (static drop 7.49 mV, 0.62%,
against 3%). Power is 256.7 mW on the workload, 164.1 mW of it in the pads and 49.7 mW in the clock trees. The die is
2,302 x 2,919 um (6,719,538 um2 against the goal of 6,730,000 um2), and the finished chip uses 53.8% of the core
(cells 1,019,178 um2, SRAMs 769,757 um2; 49.9% at placement). Wire length 4,530,228 um, 416,186 vias. Picture
``release-1.2.png`` (GDS with fill, top metals hidden).

The cells that each stage added are tabulated in ``added-cells-signoff-09.txt`` (generated by
``scripts/added_cells.py``): 128,686 um2 after placement, of which 85,836 um2 are clock tree cells (76,716 in
release 1.1), 29,261 um2 hold cells, 5,792 um2 macro pin buffers (``timing_eco other``), 3,272 um2 antenna diodes,
2,122 um2 slew and capacitance buffers of the earlier stages and 1,132 um2 port delay cells. The final ECO stage added 16 cells (216 um2: 2
slew buffers, 5 capacitance buffers, 9 output hold cells) and resized 8 (71 um2).

Own checks
----------

The project's own checks ran after the sign-off run in the same make, on the release database::

  FLOORPLAN CHECK PASS              (utilization 53.8% finished)
  routed_lockup_other_clock: failed as expected
  routed_signal_on_topmetal1: failed as expected
  scan shift PASS: 8 chains of 1008 to 1009 flops (0.1% apart), 1881 shift cycles without X (136 s)
  FOUR-STATE PASS
  MAP-DECISION PASS
  MBIST-FAULTS PASS
  POWER SOURCES PASS
  switch check PASS, 4 seeds

Views and reports
-----------------

``make views`` built the hand-off views and ``make reports`` the timing reports of each mode and corner, from which
``make timing-excerpts EXCERPTS_DIR=runs/timing-release`` cut ``runs/timing-release/`` (it held release 1.1's
excerpts before). ``make views-check``, after the sign-off run, passed::

  views-check netlist: same as final.v
  views-check spef slow: same as build/signoff/rbc_chip/parasitics/slow_1p08V_125C.spef (C_UNIT 1.12)
  views-check spef typical: same as build/signoff/rbc_chip/parasitics/typ_1p20V_25C.spef (C_UNIT 1)
  views-check spef fast: same as build/signoff/rbc_chip/parasitics/fast_1p32V_m40C.spef (C_UNIT 0.88)
  views-check liberty slow: 24 items, 0 beyond 0.005 ns
  views-check liberty typical: 24 items, 0 beyond 0.005 ns
  views-check liberty fast: 24 items, 0 beyond 0.005 ns
  views-check sdc func: slow corner timed as with the committed SDC
  views-check sdc shift: slow corner timed as with the committed SDC
  views-check sdc mbist: slow corner timed as with the committed SDC

``--record`` renewed ``runs/signoff.csv`` (setup slack +0.030 ns, hold +0.052 ns, power 256.7 mW).

Not done for this release: a build of ee12f0d from an empty build folder (the flow before the final ECO stage is
that of signoff-07, made from an empty folder by 28d4297 with the same thread counts), and ``signoff run
--release``.
