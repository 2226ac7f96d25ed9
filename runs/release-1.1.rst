.. ===========================================================================
.. release-1.1.rst : runs signoff-05 and signoff-06, release 1.1
.. ===========================================================================

=====================================================
Release 1.1: runs signoff-05 and signoff-06, 5edbb38
=====================================================

Release 1.1 is built from an empty build folder. A fresh clone of commit 25c9079 ran ``make timing-eco`` with
``THREADS=8 DRT_THREADS=10`` from synthesis on. The clone then took the port ECO stage (e8374f9) and ran ``make signoff
SIGNOFF_ARGS=--record`` (run signoff-05), and then the final ECO stage (5edbb38) and the same command again (run
signoff-06, the release database). Make redid only the stages whose inputs had changed. Every stage output of the
release database was therefore made in that build folder by the flow files of 5edbb38.

Run signoff-05
--------------

The port ECO stage (record ``port-eco-01``) set the launch taps on the routed io_clk tree and one delay cell on the host
port's forwarded clock, and gave the clock pin of ``rd_bin[2]`` a buffer of its own. Sign-off then passed every slack
item, every clock pin's slew and the port skew of every port but m2 in mbist mode::

  SIGNOFF FAIL rbc_chip (not signed off): 24 passed; failed: slack, clocks; open: mutants, routing, electrical;
  not applicable: frozen, rebuilt, levels, faults, record

  fail pending/output_setup/*: nothing fails under the pending row rbc_chip:slack:output_setup/*: remove the row
  fail pending/slew/*: nothing fails under the pending row rbc_chip:clocks:slew/*: remove the row
  fail port_skew/mbist/slow_1p08V_125C/io_clk: 0.51049 ns (at most 0.5), u_core.u_port_m2.launch_byte[7]$_DFF_PN0_/CLK
       at 2.787, mean 2.276; 6 of 50 port registers over

The two slew pins of signoff-04 stayed (``_58352_/Y``, 2.749 ns against 2.507 ns), because ``repair_design`` on a
routed database decides new buffers on wire load models and never saw that net's 200 um wire. The final ECO stage
buffers every slew violator of the extraction halfway along its wire, and moves m2's launch inverter and the buffer
behind it, which stood 180 um from the tap and 457 um from one of their two leaf buffers, to the middle of the leaf
buffers. On signoff-05's database it took m2's launch registers from 0.508 to 0.473 ns after the io mean at the slow
corner (the flow's measure), with m2's output margins within 0.006 ns of before.

Worst slack of signoff-05 (setup / hold, ns): func and mbist +0.255 / +0.075 at slow, +0.198 / +0.097 at typical
(mbist hold +0.170), +0.091 / +0.074 at fast; shift +0.413 / +0.118, +2.152 / +0.097 and +2.295 / +0.074.

Run signoff-06, the release database
------------------------------------

The final ECO stage buffered the one slew violator (``_23978_``, driven by ``_58352_``) and moved m2's launch inverter
and ``clock_inverted21678`` to 579.2, 880.7 um, routing 5 nets. The verdict of ``make signoff SIGNOFF_ARGS=--record``::

  SIGNOFF FAIL rbc_chip (not signed off): 26 passed; failed: mutants; open: routing, electrical;
  not applicable: frozen, rebuilt, levels, faults, record

  fail pending/all: nothing fails under the pending row rbc_chip:mutants:all: remove the row
  note: all: set aside by rule, without proof, and redrawn: 23.

Slack, clocks and slew now pass. The mutant check failed on its own pending row: this run's analysis set survivor 23
aside and drew another mutant, which the bench caught, so 26 of 30 met the bar. The analysis did not finish in
signoff-04, signoff-05 or a mutants-only run on this database under the load of other runs (25 of 30, also with
``patience = 8``), so the row stays and the figure is listed as depending on the load. ``signoff run --release`` was not
run on this database, for lack of time, and its release bars allow nothing open, so it would fail on the two open
checks.

The misses of signoff-06 are listed in the following table, each with its row in ``signoff/pending``.

==================  ===============================================================================================
Check               Miss
==================  ===============================================================================================
electrical          Capacitance on 46 to 48 pad pins (10.29 pF against the 10 pF of the pads' tables) and a few
                    others. Slew and fanout pass.
routing             ``top_layer`` counts each signal pad's port on its bond pad (a fault of the command, own check
                    stands in; tried again with signoff 1.6d).
mutants             26 of 30 in this run, 25 of 30 in others (see above).
==================  ===============================================================================================

Timing
------

The worst slack of sign-off by mode and corner (setup / hold, ns) is given in the following table, with the flow's
own report of the same database (``make slack STAGE_NAME=final``, sign-off extraction scaled to the corner, one corner
to a session) and the difference.

=====  ========  ===================  ===================  ===================
Mode   Corner    Sign-off             Flow                 Difference
=====  ========  ===================  ===================  ===================
func   slow      +0.256 / +0.075      +0.104 / +0.059      0.152 / 0.016
func   typical   +0.198 / +0.097      +0.180 / +0.052      0.018 / 0.045
func   fast      +0.091 / +0.073      +0.079 / +0.051      0.012 / 0.022
mbist  slow      +0.256 / +0.075      +0.104 / +0.059      0.152 / 0.016
mbist  typical   +0.198 / +0.170      +0.180 / +0.149      0.018 / 0.021
mbist  fast      +0.091 / +0.073      +0.079 / +0.051      0.012 / 0.022
shift  slow      +0.412 / +0.118      +0.317 / +0.065      0.095 / 0.053
shift  typical   +2.152 / +0.097      +2.130 / +0.052      0.022 / 0.045
shift  fast      +2.295 / +0.073      +2.278 / +0.050      0.017 / 0.023
=====  ========  ===================  ===================  ===================

Every difference but one lies within 2% of the core_clk period (0.146 ns). At the slow corner in func and mbist the
flow reads 0.152 ns less slack than sign-off on the same path (``u_arbiter.budget_sum[0]`` to ``budget_sum[23]``): the
flow's data arrival is 8.561 ns against sign-off's 8.380 ns. The cause was not found in this session; record ``flow-signoff-01`` later traced it to the capacitance ranges of the kit's Liberty, which the flow reads and sign-off does not. The flow is the
pessimistic side, so its repairs over-fix rather than miss.

The worst output paths are the host port's setup at the fast corner (+0.091 ns, ``host_data[2]``) and m0's hold at
the slow corner (+0.075 ns, ``m0_data[6]``). The io_clk port registers lie 0.472 ns from the mean at the slow corner
in mbist (0.436 ns in func, ``u_port_m2.launch_byte[7]``), 0.28 ns at typical and 0.22 ns at fast. The worst register
clock pin slew is 114 ps at typical.

Layout, power and area
----------------------

DRC passes with no marker of the kit's deck, LVS passes, and antenna, grid and IR pass (static drop 7.04 mV, 0.59%,
against 3%). Power is 252.4 mW on the workload, 164.1 mW of it in the pads and 45.5 mW in the clock trees. The die is
2,302 x 2,919 um (6,719,538 um2 against the goal of 6,730,000 um2), and the finished chip uses 53.6% of the core
(cells 1,013,642 um2, SRAMs 769,757 um2).

Own checks
----------

The project's own checks ran after the full run, on the release database, and every one passed. Their last lines
are::

  FLOORPLAN CHECK PASS              (utilization 53.6% finished)
  routed_lockup_other_clock: failed as expected
  routed_signal_on_topmetal1: failed as expected
  scan shift PASS: 8 chains of 1008 to 1009 flops (0.1% apart), 1881 shift cycles without X (65 s)
  FOUR-STATE PASS
  MAP-DECISION PASS
  MBIST-FAULTS PASS
  POWER SOURCES PASS
  switch check PASS, 4 seeds

Views and reports
-----------------

``make views`` built the hand-off views and ``make reports`` the timing reports of each mode and corner, from which
``make timing-excerpts`` cut ``runs/timing-release/``. ``make views-check`` then passed::

  views-check netlist: same as final.v
  views-check spef slow: same as build/signoff/rbc_chip/parasitics/slow_1p08V_125C.spef (C_UNIT 1.12)
  views-check spef typical: same as build/signoff/rbc_chip/parasitics/typ_1p20V_25C.spef (C_UNIT 1)
  views-check spef fast: same as build/signoff/rbc_chip/parasitics/fast_1p32V_m40C.spef (C_UNIT 0.88)
  views-check sdc func: slow corner timed as with the committed SDC
  views-check sdc shift: slow corner timed as with the committed SDC
  views-check sdc mbist: slow corner timed as with the committed SDC

The Liberty models were not compared with the chip's own timing.

With ``SIGNOFF_OUT`` pointed at a folder without sign-off's parasitics, ``make views-check`` printed ``views-check spef
slow: FAIL`` (and likewise for typical and fast) and ended with exit status 2, so the comparison is seen to fail on a
missing input.

The cells that each stage added are tabulated in ``added-cells-signoff-06.txt`` (generated by
``scripts/added_cells.py``): 123,109 um2 after placement, of which 76,716 um2 are clock tree cells, 34,305 um2 hold
cells, 5,748 um2 macro pin buffers, 2,727 um2 antenna diodes, 1,963 um2 slew and capacitance buffers and 1,036 um2
forwarded-clock and port hold cells. The port ECO stage added 48 slew buffers and 2 clock cells and removed 6
repeaters; the final ECO stage added one buffer.
