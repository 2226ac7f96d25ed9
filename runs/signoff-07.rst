.. ===========================================================================
.. signoff-07.rst : the flow on sign-off's Liberty, from an empty build folder
.. ===========================================================================

==============================================================================
Run signoff-07: the flow on sign-off's standard-cell Liberty, full sign-off run
==============================================================================

Commit 97bdb89 switched every stage of the flow, and the views, from the kit's standard-cell Liberty (revision 0.1.4)
to the flow platform's (revision 0.1.3), the one that sign-off reads (record ``flow-signoff-01``). A fresh clone ran
``make signoff THREADS=12 DRT_THREADS=12 SIGNOFF_ARGS=--record`` from an empty build folder on the present machine
(15 cores). Two flow faults stopped or spoiled the first pass and were fixed while the later stages ran; make then
redid only the stages whose inputs had changed:

- The port ECO stage stopped on DPL-0033: its ``repair_design`` had resized ``fanout20150`` from ``sg13g2_buf_1``
  to ``sg13g2_buf_2`` in place, and the stage then locked every cell that it had found, by name, so the wider buffer
  could not move off its neighbour ``ANTENNA_230``. From c332ee8 the port and final ECO stages lock only cells whose
  master is unchanged, as the postroute and timing ECO stages already did.
- The port ECO stage's new io_clk launch taps left ``host_data[6]`` at -0.041 ns of slow hold on its own
  measurement, because the eco stage sizes the port hold cells before the taps move and the timing ECO stage leaves
  the outputs alone. From 28d4297 the final ECO stage gives each output pin short of 0.10 ns of slow hold one more
  delay cell, within the fast setup that a measuring step of the stage reads in a session of its own. It also keeps
  m2's launch inverter in place unless m2 has 0.20 ns of slow hold to spare (it had 0.024 ns here).

The build folder, the clone and its commit are those of this run: the flow of commit 28d4297.

Stages
------

=============  ========  ===========================================================================================
Stage          Time (s)  Result
=============  ========  ===========================================================================================
synth          83        674,523 um2 of cells (674,657 with revision 0.1.4, rebuild-01)
place          299       func core_clk setup +0.096 ns with ideal clocks (+0.474 in rebuild-01), hold -0.429 ns
cts, repair    329
grt            454       no overflow
drt            2,768     no violation
eco            589
postroute      2,262
port_eco       1,230     second pass; io_clk launch registers within -0.179 to +0.388 ns of the mean (slow)
timing_eco     4,097     last func round +0.06 ns before routing its changes, against a margin of 0.20 ns
final_eco      1,132     2 slew nets; hold cells on 9 output pins (``host_data[6]``, m0 and m2 pins); m2's launch
                         inverter stays
finish, gds    46        design area 1,788,824 um2
fill           485
views          91        three corners, one session each
=============  ========  ===========================================================================================

On the final ECO stage's trial on the port ECO database (the same script, before the timing ECO had run), every
output pin then had at least 0.105 ns of slow hold and 0.020 ns of fast setup, measured by the port ECO stage's own
steps. A ``sg13g2_dlygate4sd1_1`` that takes over a pad pin's wire gave ``host_data[2]`` 0.525 ns of slow hold for
0.210 ns of fast setup, against the stage's estimate of 0.28 and 0.12 ns: the cell drives the long wire to its pad.

Verdict
-------

The verdict of ``make signoff`` (the run took about 64 minutes; drc reported last, 3,814 s after the start)::

  SIGNOFF FAIL rbc_chip (not signed off): 25 passed; failed: slack; open: mutants, routing, electrical;
  not applicable: frozen, rebuilt, levels, faults, record

  FAIL  slack        59 of 63 items passed, 211 s
    fail setup/func/slow_1p08V_125C: -0.025294 ns (at least 0), u_core.u_cmd_table.scan1_index[0]$_DFF_PN0_/Q to
         u_core.u_cmd_table.scan2_same_pair$_DFF_PN0_/D; 2 of 17403 endpoints miss, by 0.03092 ns in all
    fail output_setup/func/fast_1p32V_m40C: -0.021901 ns (at least 0), u_core.u_port_host.launch_frame_oe$_DFF_PN0_/Q
         to host_data[3]; 1 of 46 endpoints miss, by 0.0219 ns in all
    (the same two in mbist)
  OPEN  electrical   19 of 28 items passed, 186 s
  OPEN  routing      5 of 6 items passed, 842 s
  OPEN  mutants      1 of 2 items passed, 885 s
  PASS  lvs          27 of 27 items passed, 2603 s
  PASS  drc          3 of 3 items passed, 3814 s

``--record`` wrote the run's figures to ``runs/signoff.csv`` (signoff-06's are in the history of that file): power
256.7 mW (252.4 mW in signoff-06), wire length 4,533,270 um, 78,462 timed endpoints. The bench's share figures came
out as 18.5%, 21.6% and 30.7% of member bandwidth at the three programmed shares (signoff-06: 18.5, 21.6 and 37), with
host latencies of 36.1, 37.4 and 41.6 us; the RTL and bench are those of signoff-06, and why the last share moved was
not looked into.

Timing
------

Sign-off's worst slack by mode and corner (setup / hold, ns) and the flow's own report of the same database
(``flow/report.tcl`` on ``final.odb``, sign-off extraction scaled to the corner, one mode and corner to a session):

=====  ========  ===================  ===================  ===================
Mode   Corner    Sign-off             Flow                 Difference
=====  ========  ===================  ===================  ===================
func   slow      -0.025 / +0.079      -0.025 / +0.079      0.000 / 0.000
func   typical   +0.153 / +0.071      +0.153 / +0.071      0.000 / 0.000
func   fast      -0.022 / +0.052      -0.022 / +0.052      0.000 / 0.000
mbist  slow      -0.025 / +0.086      -0.025 / +0.086      0.000 / 0.000
mbist  typical   +0.153 / +0.123      +0.153 / +0.123      0.000 / 0.000
mbist  fast      -0.022 / +0.062      -0.022 / +0.062      0.000 / 0.000
shift  slow      +0.367 / +0.079      +0.367 / +0.079      0.000 / 0.000
shift  typical   +2.036 / +0.071      +2.036 / +0.071      0.000 / 0.000
shift  fast      +2.197 / +0.052      +2.197 / +0.052      0.000 / 0.000
=====  ========  ===================  ===================  ===================

Sign-off's figures are the worst slack in its ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``; the flow's are the
worst over the clocks of ``slack_final_MODE_CORNER.txt``. They agree to the picosecond in every mode and corner,
against a difference of up to 0.152 ns in signoff-06, when the flow read revision 0.1.4. The worst port output hold
is +0.103 ns at the slow corner (``m2_data[1]``; +0.075 ns in signoff-06), and the worst typical setup is a port
output (+0.153 ns, host port); core_clk has +2.820 ns at typical and +3.433 ns at fast.

The two setup misses are the same in func and mbist:

- Core, slow corner: ``u_cmd_table.scan1_index[0]`` to ``scan2_same_pair`` (5.94 ns of logic), -0.025 ns, 2 of
  17,403 endpoints. It was the worst path of record ``flow-signoff-01`` too (-0.403 ns on the port ECO database of
  the rebuild). The timing ECO's last func round repaired it to +0.06 ns on its own extraction against a margin of
  0.20 ns; routing that round's changes, the mbist and shift rounds after it and the final ECO stage took the rest.
- Port output, fast corner: ``u_port_host.launch_frame_oe`` to ``host_data[3]`` (the enable pin ``c2p_en``),
  -0.022 ns. The port ECO stage measured the same pin at +0.021 ns at the fast corner before the timing ECO stage.
  The host port's enable pins have at least 0.22 ns of slow hold, so the window allows a faster enable tree, which
  no stage builds.

The flow's report now equals sign-off's worst setup at the slow corner (-0.025 ns) and at the fast corner
(-0.022 ns).

Layout, area and own checks
---------------------------

The die and core are those of release 1.1 (die 2,302 x 2,919 um, core 1,541.76 x 2,158.38 um). The design area
was 1,660,248 um2 at placement (49.9% of the core) and 1,788,824 um2 on the finished chip (53.8%: cells 1,019,067 um2,
SRAMs 769,757 um2), against 53.6% in signoff-06. The picture is ``signoff-07.png`` (GDS with fill, top metals
hidden).

Sign-off's other results: lock, design, size, placement, structure, antenna, bench (21 of 21), grid, parasitics,
corners, equiv, crossings, macros, coverage, exceptions, clocks (45 of 45), constrained, sdc, gatesim, power, ir, rtl
and lvs (27 of 27) pass; electrical is open on capacitance (45 to 50 pins by corner: the pad pins at 10.28 to 10.29 pF
against their 10 pF tables, and at the slow corner five core pins, worst ``_49502_/Y`` at 345 fF against 300 fF);
routing is open on ``top_layer`` (the same 61 bond-pad ports); mutants caught 25 of 30.

The project's own checks ran on the same database (``make check-...`` in the run's clone, beside the sign-off run)::

  FLOORPLAN CHECK PASS              (utilization 53.8% finished)
  routed_lockup_other_clock: failed as expected
  routed_signal_on_topmetal1: failed as expected
  scan shift PASS: 8 chains of 1008 to 1009 flops (0.1% apart), 1881 shift cycles without X (100 s)
  FOUR-STATE PASS
  MAP-DECISION PASS
  MBIST-FAULTS PASS
  POWER SOURCES PASS
  switch check PASS, 4 seeds

Decision
--------

The flow now times the chip as sign-off does, so its repairs aim at sign-off's own figures: the cause of the 2%
gap is gone (item 1 of the closure). The build is not a release. Its two setup misses are new against signoff-06,
where the flow read up to 0.15 ns less slow setup than sign-off and so repaired further (the same scan compare
path was the worst of record ``flow-signoff-01``), and the port ECO's new taps changed the host port's window. Release 1.1 stays the database of record.

Next, in the final ECO stage on the sign-off extraction: a setup round on the core paths within 0.10 ns of zero at
the slow corner, and a faster driver or split tree for the host port's pad enables, which keep 0.22 ns of slow hold
to give. Each miss now has a row in ``signoff/pending`` with its figure and cause, after one attempt; with them,
``signoff run --only slack`` on this run's database reads OPEN on the four items (func and mbist).
