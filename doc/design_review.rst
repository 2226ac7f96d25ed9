.. ===========================================================================
.. design_review.rst : Review findings, fixes and covering runs
.. ===========================================================================

====================================
Pennant-RBC Design Review
====================================

1. Findings
===========

The Pennant-RBC Design Specification was reviewed against the requirements
before design work started, and the ordering and error handling were
reviewed a second time while the protocol was written. Each finding was
shown with a failing case. Cases C1 to C13 are the counterexamples of the
protocol models (Pennant-RBC Protocol Models, section 6).

Rows W1 to W6 review the stage clock switch again after the RTL freeze, when
its enable flops moved to the rising edge and each switch got its own select
and reset synchronizers. Their cases were worked on waveforms and run in the
switch check (``make check-switch``), which simulates the switch alone with
the kit's clock gate and OR models. A row without a fault has the severity
none.

The findings are listed in the following table with their severity, the fix
taken into the design, and the testbench run (``+test=`` name) or the timing
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rebuild window opens on a stripe while an older degraded write is
       between its reads and its writes. The window reads the old parity and
       later writes stale data onto the spare, which a read returns with status
       OK.
     - high
     - The window enters the stripe compare as the youngest entry, waits for
       every older piece on the stripe and holds every later one until its
       member completions.
     - test=ordering (C1, C8, C12), model A
   * - R2
     - Two read-modify-writes with crossed data and parity members each hold
       a buffer the other needs, host write staging included, and neither
       proceeds.
     - high
     - An operation is granted all its buffers at once or none, in age
       order, and host write data is pulled only into space reserved for a
       piece that already holds its member buffers.
     - test=ordering (crossed writes, full table)
   * - R3
     - Ordinary SATA transfers cross a chunk boundary (4 KiB at LBA 124, any
       transfer over 128 sectors) and were refused.
     - high
     - Commands of up to 65,536 sectors are split at chunk boundaries into
       pieces, each with its own conflict check and map decision.
     - test=boundaries
   * - R4
     - Rebuilding a window through one single-port SRAM, survivor after
       survivor, takes over 512 cycles and blocks the next window.
     - medium
     - Both survivors are read in the same cycle into one window SRAM, which
       drains to the spare while the next window fills the other.
     - test=workload (``FIGURE xor_window_cycles``)
   * - R5
     - ``P_frame`` is undriven for several cycles at each bus turnaround, so
       a drift high starts a false packet.
     - medium
     - The new holder drives ``P_frame`` low within a fixed number of
       cycles, the receiver ignores it until then, and the board has a
       pull-down.
     - test=turnaround (random bus values at every turnaround)
   * - R6
     - After a port reset or timeout both sides drive a member port, or both
       wait on the host port.
     - high
     - The chip drives a member port only after a quiet time longer than the
       longest packet, waits for the host to reclaim the host port, and
       applies a port's reset bit after that write's completion is sent.
     - test=resets
   * - R7
     - A reset of only the io side of a port makes its Gray pointer jump, so
       the core reads stale words and the sweep waits for ever.
     - high
     - A port reset aborts in both domains: grants stop, operations in
       flight end as failed, and both pointers and their
       synchronized copies reset together through a handshake.
     - test=resets
   * - R8
     - MBIST started under load lets a map lookup read March data, and it
       clears the map while the sweep keeps its progress.
     - high
     - An MBIST request refuses new commands, stops the sweep at a window
       boundary and drains. MBIST is refused while a rebuild or scrub has
       progress, and the map is clear afterwards.
     - test=mbist
   * - R9
     - A single case-analysed mode register does not stop both clocks at
       the stage clock switch, so port-B read data is timed between
       unrelated clocks.
     - medium
     - Each mode's SDC holds the switch's enable flops and the synchronized
       mode copies, and the mode gates port B's functional pins at the
       macro.
     - ``signoff run --early`` and first routed run, crossings and timing
       in all three modes
   * - R10
     - Port data and forwarded clock launched on the same ``io_clk`` edge
       miss the output hold by about 1.5 ns, and the pad enable arcs cannot
       be closed with delay cells.
     - high
     - Data, ``P_frame`` and pad enables launch on the falling edge, each
       forwarded clock passes a fixed delay of about 1 ns, and the enable is
       released one cycle after the turnaround marker.
     - Output budgets in ``func`` and ``shift`` at both corners, and
       test=turnaround (enable assertion)
   * - R11
     - SRAM address and data hold requirements leave flops at the pins 0.6
       to 0.7 ns short, which would need about 2,300 hold buffers.
     - medium
     - SRAM clock pins are clocked 0.5 to 0.7 ns ahead of their registers.
     - Hold slack and hold buffer count after clock tree synthesis
   * - R12
     - The MBIST port-B read path through the stage clock switch into a
       ``core_clk`` register closes by 0.33 ns before wiring.
     - medium
     - Port-B read data is registered in a bare flop on the switched clock
       and compared after it.
     - ``mbist`` setup at the slow corner
   * - S1
     - A write whose data write succeeded and parity write failed is
       retried from its reads, so the new parity is computed from the new
       data and stays wrong.
     - high
     - A failed or timed-out member write marks that member failed and the
       stripe stays recoverable. A second failure logs the stripe and
       completes with MEDIUM.
     - test=member_errors (C6), model A
   * - S2
     - A long command's later piece is overtaken by a younger write on the
       next stripe, so the older data lands last.
     - high
     - A command reserves every stripe of its remaining range against
       younger commands and later sweep windows.
     - test=ordering (C2, C13), model A with a two-piece command
   * - S3
     - The map holds random bits after power-up, or stale bits after a first
       rebuild, so a read is served by a spare that was never rebuilt.
     - high
     - The map is cleared after reset before the first command, and at a new
       rebuild start with host commands held.
     - test=resets and test=ordering (C3), test=degraded (C7, C9,
       C10), gate-level starts with random and all-ones SRAM
       contents (C3), model B (C10, C11)
   * - S4
     - A late reply to a timed-out member operation is taken as the reply
       of the next operation on that member.
     - high
     - Member operations carry an 8-bit id, echoed in data and status, and
       mismatches are discarded. A timed-out operation is aborted and keeps
       its stripe and id until the link chip's status for it arrives, or a
       second timeout marks the member failed.
     - test=member_errors (C4)
   * - S5
     - An unreadable survivor sector either hangs the rebuild or lets its
       region be marked rebuilt.
     - high
     - After a bounded retry the window is logged and released, the sweep
       goes on, and the region bit is set only if every window of the region
       was rebuilt.
     - test=member_errors (C5)
   * - S6
     - Port output timing depends on the ``io_clk`` duty cycle, because
       outputs launch on the falling edge.
     - medium
     - The Pennant-RBC Interface Specification (section 1) states a duty
       cycle of 45 to 55%, the outputs are timed at both extremes with SDC
       variants, and the forwarded clock delay is centred in the window.
     - Output timing runs at both duty-cycle extremes
   * - W1
     - With the enable flops on the rising edge, ``io_enable`` falls just
       after the io edge that begins a high phase, and ``core_enable`` rises
       just after a core edge. In the worked case the latch of
       ``sg13g2_slgcp_1`` holds the old enable while its clock is high, so
       the last io pulse completes and the first core pulse is whole.
     - none
     - None needed. With plain AND gates in place of the latch the same
       edge gives a pulse of zero width on ``b_clk``.
     - ``make check-switch``, and ``make check-switch-case`` (gate without
       latch)
   * - W2
     - ``mbist_active`` rises and falls while port B is clocked, with the
       select launched at each of 73 phases (0.1 ns apart) of ``core_clk``
       against the io edge, three times each way, at ``io_clk`` duty cycles
       of 45 and 55%. In the worked case no pulse on ``b_clk`` is shorter than
       the 3.64 ns half-period of ``core_clk``, the two enables are never
       high together, and the first pulse of the new clock comes at most
       60.1 ns after the select.
     - none
     - None needed.
     - ``make check-switch``, and test=mbist for port-B traffic up to and
       after both changes
   * - W3
     - ``select_core`` high for only 1 to 4 io cycles. The io side reopens
       its gate one cycle after the select falls, before the core enable
       that the select raised has crossed ``u_core_on_sync``. Both enables
       are then high for up to 10 ns, both gated clocks are high together
       for up to 3.5 ns, and ``b_clk`` has low pulses of 2.7 ns. Pulses of
       the select low, and pulses of 5 cycles or more, switch cleanly.
     - low
     - None in the RTL, provided ``mbist_active`` stays high for the whole
       test. The select must hold each value for at least 8 io cycles,
       which leaves a cycle for late resolution in each synchronizer. The
       Pennant-RBC Design Specification, section 5.2, states this rule.
     - ``make check-switch`` (select pulses of 8 to 12 cycles at every
       phase). The same run with ``+pulse=1`` fails.
   * - W4
     - ``rst_n`` falls while port B runs on ``core_clk``. ``io_enable`` is
       set and ``core_enable`` cleared at once, the core pulse in progress
       completes, and the io gate opens right behind it. Within one io
       period of the fall ``b_clk`` carries low pulses down to 0.007 ns,
       or both gated clocks are high together.
     - low
     - None taken, because port B and its controls enter reset at the same
       moment and the staging contents are void after ``rst_n``. A reset
       value of 0 on ``io_enable``, with the gate opened by the handshake
       after release, removes the pulse and passes the switch check.
     - ``make check-switch`` (``rst_n`` of 0.2 to 60 ns at random phase in
       both modes) counts these pulses and fails on any other
   * - W5
     - One side alone in reset. Both reset synchronizers take ``rst_n``,
       so a side is alone in reset only while its clock is stopped or
       during release. In the worked case, with ``io_clk`` stopped, the io
       side stays in reset and the core gate stays shut. With ``core_clk``
       stopped and the select high the io gate closes and ``b_clk`` waits
       for ``core_clk``. Released in either order, or with the select
       already high, the switch starts on the selected clock without a
       short pulse.
     - none
     - None needed.
     - ``make check-switch``, and test=resets for ``rst_n`` with the port
       clocks stopped
   * - W6
     - ``test_mode`` changes while the clocks run. ``u_io_clock_mux`` cuts
       a pulse of ``io_clk_muxed``, and the io gate's test enable changes
       with its clock, so ``b_clk`` gets pulses of 0.06 to 3.5 ns. With the
       clocks stopped low, entry and exit are clean in both modes, and in
       test mode ``b_clk`` follows ``core_clk`` through the io gate
       whatever scan leaves in the enables.
     - low
     - None in the RTL. The tester changes ``test_mode`` with both clocks
       stopped low and leaves test mode under ``rst_n``. The Pennant-RBC
       Design Specification, section 5.2, states this rule, and the
       Pennant-RBC Interface Specification, section 10, should state it as well.
     - ``make check-switch`` (entry and exit at random phase). The same run
       with ``+test_mode_live`` fails.
