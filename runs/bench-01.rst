.. ===========================================================================
.. bench-01.rst : six pin-level tests on the present RTL
.. ===========================================================================

====================================================
Run bench-01: six pin-level tests on the present RTL
====================================================

Six tests were added to existing runs of the bench, each for a behaviour at the pins that the present RTL (that of
c5c2b07) gets wrong. Every test checks what the Pennant-RBC Interface Specification and the Design Specification
require, and each fails on the present RTL. Sign-off's bench check was run three times on the bench before the tests
and three times after them, in pairs back to back on the same RTL, under a machine load of 10 to 19. The new tests are
listed in the following table with the first failing line of each.

==============  =============================  ======================================================================
Run             Task                           First failing line on the present RTL
==============  =============================  ======================================================================
rw_normal       ``config_holds``               CFG_RESP for address 0x14 after 5 requests without an answer, the
                                               first for address 0x09
degraded        ``map_after_failure_change``   RDATA tag 0 LBA 0x7fffc differs from the model (the read is served by
                                               m2, the spare slot, instead of m3 and m1)
member_errors   ``absent_spare``               write with its data member failed and no link chip on m3: no STATUS
                                               within 60 us
member_errors   ``resume_after_bad_window``    RDATA tag 0 LBA 0x7ff77 differs from the model (one read of m3, the
                                               spare, instead of m0 and m1)
resets          ``core_stopped_reset``         m1: chip drives the port (frame 0, data 00) with core_clk stopped
                                               after rst_n
sweep_share     ``rebuild_pace``               rebuild windows follow each other every 24973 ns on average, at most
                                               20000 ns expected
==============  =============================  ======================================================================

Each run reports only the new tests' failures, so every earlier check of the five runs still passes. In
``config_holds`` the chip answers the first hold and three packets of the second, then one packet of the third, so 12
of the 24 packets are answered and ``ALERT_FLAGS`` shows the protocol error (0x40). ``map_after_failure_change`` fails for the failure
set by ``MEMBER_MAP`` and again for the one marked after a write error. In ``core_stopped_reset`` every port is driven
and the ``CFG_RD`` that the host sent with ``core_clk`` stopped is answered once the core runs::

  check failed: CFG_RESP for address 0x0b without a request

A rebuild window takes 25.0 us (``FIGURE rebuild_window_ns 24973``): survivor reads 11.0 us, 2.5 us to the spare's
``MCMD``, the spare write 11.0 us and 0.5 us to the next reads. ``absent_spare`` starts ``m3_rx_clk`` after its limit,
and both held writes then complete, so the rest of member_errors runs as before.

The effect on the bench is listed in the following table.

======================================  ================  ================
Quantity                                Before            After
======================================  ================  ================
Runs passing                            12 of 12          7 of 12
Simulated time, all runs                6.07 ms           6.86 ms
Simulation CPU time (rtl_simulation_s)  19.6 to 20.8 s    22.3 to 25.7 s
Bench check, wall time                  34.8 to 40.8 s    35.5 to 38.3 s
======================================  ================  ================

The CPU time of the simulations grows by about 15%, as the simulated time does. The wall time of the check includes
the build of the bench and varies with the load more than with the bench.

The map writes of the bench (and the chip's own marking of a failed member) now wait until ``STATUS`` bit 1 is low,
which costs one ``CFG_RD`` each. A copy of the RTL outside the tree, with crude mends of five of the defects
(configuration packets held in the token hold, the map cleared with BUSY on a ``MEMBER_MAP`` change, the spare left out
of a degraded write while its port is in reset, ``reset_hold`` reset to 1, ``region_clean`` kept across a resumed
start), passed every run but sweep_share, for which no ping-pong mend was tried. Before the wait was added, the map
clear of that copy made existing tests of degraded, member_errors and resets fail on BUSY.

The coverage check could not run, because it needs every run to pass::

  ERROR coverage     1 of 2 items passed, 30 s
          error run: run test=rw_normal of rbc_tb does not pass: BENCH FAIL (2 checks failed)

Gate-level simulation and the mutant check were not run. Both need every run to pass on the present RTL. The random
host traffic of workload and sweep_share differs between builds of the same sources (workload ran 489 us in one build
of the old bench and 397 us in another), so their figures move between runs without a change of the design.
