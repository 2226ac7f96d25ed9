.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings, fixes and covering runs
.. ---------------------------------------------------------------------------

=============
Design review
=============

1 Findings
==========

The plan was reviewed against the requirements before design work started,
and the ordering and error handling were reviewed a second time while the
protocol was written. Each finding below was shown with a failing case. The
following table gives its severity, the fix taken into the plan, and the
testbench run (``+test=`` name) or the timing run that covers it. Cases
C1 to C13 are the counterexamples of the protocol models (Protocol models,
section 6).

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
       later writes stale data onto the spare, which a read returns with good
       status.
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
       flight end with member-error, and both pointers and their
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
       completes with member-error.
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
     - The interface specification states a duty cycle of 45 to 55%, the
       outputs are timed at both extremes with SDC variants, and the
       forwarded clock delay is centred in the window.
     - Output timing runs at both duty-cycle extremes
