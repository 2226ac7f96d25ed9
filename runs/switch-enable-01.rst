.. ===========================================================================
.. switch-enable-01.rst : stage clock switch enables timed in every mode
.. ===========================================================================

=========================================================
Run switch-enable-01: stage clock switch enables timed
=========================================================

The func and mbist constraints held the ``GATE`` pins of ``u_io_gate`` and ``u_core_gate`` of every stage clock
switch at the mode's value, so that exactly one clock reached port B. The constants also removed every check of the
two enables: ``io_enable`` into ``u_io_gate`` (``io_clk``) and ``core_enable`` through the test-mode AND into
``u_core_gate`` (``core_clk``) had no setup, hold or clock-gating check in either mode. In shift mode ``test_mode``
holds the core gate's enable at 0, and the io enable was timed only against the 50 ns scan clock. These enables
change at every MBIST start and end.

Each mode now holds low only the input of the switch's output OR (``u_merge``) that comes from the gate the mode
keeps closed: ``B`` in func and ``A`` in mbist. A closed gate's output is low, so the constant is true in the mode,
and it stops the second clock at the OR while both ``GATE`` pins stay free. The constraint lines before and after are
listed below.

::

  before  func   set_case_analysis 1 [get_pins {u_core.u_stage_*.u_clock_switch.u_io_gate.u_cell/GATE}]
                 set_case_analysis 0 [get_pins {u_core.u_stage_*.u_clock_switch.u_core_gate.u_cell/GATE}]
          mbist  set_case_analysis 0 [get_pins {u_core.u_stage_*.u_clock_switch.u_io_gate.u_cell/GATE}]
                 set_case_analysis 1 [get_pins {u_core.u_stage_*.u_clock_switch.u_core_gate.u_cell/GATE}]
  after   func   set_case_analysis 0 [get_pins {u_core.u_stage_*.u_clock_switch.u_merge/B}]
          mbist  set_case_analysis 0 [get_pins {u_core.u_stage_*.u_clock_switch.u_merge/A}]

A first form, ``set_disable_timing`` on the unused arc of ``u_merge``, timed the same checks, but sign-off's crossings
group traces clocks through disabled arcs. On the placed database it saw ``core_clk+io_clk`` on every port-B pin and failed
with 558 unlisted crossings in func and 198 in mbist. With the case analysis only ``io_enable`` into
``u_io_on_sync.stage1`` remained unlisted (6 in each of func and mbist). That crossing is real once the io enable is
free, so it joins the synchroniser entry of ``core_enable`` in the sign-off configuration, whose reason no longer says
that the io enable is held by the mode.

Results
-------

The enable paths were reported in each mode and corner by ``report_checks -to`` the ``GATE`` pins of all six
switches, in one session for each corner with the kit's Liberty of that corner as ``flow/report.tcl`` loads it, on
the placed database (ideal clocks, placement parasitics). The timer reports each check as a clock gating-check end
point of the clock gate. With the timer's inferred gating checks enabled, ``report_check_types -clock_gating_setup
-clock_gating_hold`` found none in func or mbist with either set of constraints (database after repair). Lines from the
reports are shown below (slow corner unless marked).

::

  before  func  report_checks -to .../u_io_gate.u_cell/GATE      No paths found.
  before  mbist report_checks -to .../u_core_gate.u_cell/GATE    No paths found.
  after   func  u_stage_host_rd.u_clock_switch.core_enable -> u_core_gate.u_cell   +6.320 (setup, core_clk)
  after   func  u_stage_host_wr.u_clock_switch.io_enable   -> u_io_gate.u_cell     +9.192 (setup, io_clk)
  after   func  u_stage_m2.u_clock_switch.io_enable        -> u_io_gate.u_cell     +0.078 (hold, io_clk, fast)

The worst slack of the six switches at placement, before and after, is listed in the following table (ns, "-" for
no check). The shift rows did not change and are given once.

=====  =======  ================  ================  ================  ================
Mode   Corner   io gate setup     io gate hold      core gate setup   core gate hold
=====  =======  ================  ================  ================  ================
func   slow     - / +9.192        - / +0.258        - / +6.320        - / +0.484
func   typical  - / +9.384        - / +0.141        - / +6.614        - / +0.280
func   fast     - / +9.497        - / +0.078        - / +6.779        - / +0.169
mbist  slow     - / +9.192        - / +0.258        - / +6.320        - / +0.484
mbist  typical  - / +9.384        - / +0.141        - / +6.614        - / +0.280
mbist  fast     - / +9.497        - / +0.078        - / +6.779        - / +0.169
shift  slow     +49.272           +0.258            -                 -
shift  typical  +49.464           +0.141            -                 -
shift  fast     +49.577           +0.078            -                 -
=====  =======  ================  ================  ================  ================

The func and mbist rows are alike because the launch flop, the gate and the clock period are the same in both modes.
After the clock tree and repair stages (``make repair``, propagated clocks, placement parasitics) the worst slack in
func and mbist was +8.363 (io setup, slow), +0.113 (io hold, fast), +5.527 (core setup, slow) and +0.215 (core hold,
fast). Every check is met.

The placed database and the flow's own summaries by clock were identical before and after. ``make place`` passed, and
the early sign-off run passed lock, sdc (38 items), constrained (26) and exceptions (3) in all three modes, before and
after. Its figures went from 78,454 timed endpoints and 20 exceptions to 78,478 and 18. The crossings group alone
passed 17 of 17 items on the placed database (given as the final one by ``-D flow``), before and after. ``make
check-switch`` and ``make check-switch-case`` passed, since the RTL is unchanged.

Not checked: routed and extracted timing, the full sign-off run, and the crossings group on a final database.
