.. ===========================================================================
.. bench-02.rst : reads registered around a rebuild start's map clear
.. ===========================================================================

=================================================================
Run bench-02: reads registered around a rebuild start's map clear
=================================================================

The read slot records a map update that arrives in the very cycle in which its step registers (``update_at_start`` in
``step_engine.v``), so that a clear in that cycle reaches the step's map decision. A copy of the RTL with that
assignment removed passed every run of the bench, because no run registered a read in the cycle of a clear. The
degraded run now has a read of member 2's data in rebuilt region 0 registered a core cycle before, in and a core cycle
after the cycle in which a rebuild start clears the map (``read_at_rebuild_start``). A write with its data on member 2
holds both survivors and the spare meanwhile, so every read must be rebuilt from m0 and m1. The host holds the read's
command back to a host clock edge chosen from measured latencies, as Pennant-RBC Verification, section 1.7, describes.

A probe bound into a copy of the bench outside the tree printed the core_clk edges of the read's issue and of the
clear in the degraded run, as listed in the following table.

====================  ==============  ==============  ========================================
Try                   Clear           Read issued     Outcome on the present RTL
====================  ==============  ==============  ========================================
Clear a cycle before  edge 90412      edge 90674      Held by the clear, rebuilt
Clear in the slot     edge 96965      edge 96965      Clear recorded at registration, rebuilt
Clear a cycle after   edge 103473     edge 103472     Clear taken during the lookup, rebuilt
====================  ==============  ==============  ========================================

Sign-off's bench check passes on the present RTL. On a copy of the project outside the tree with line 489 of
``step_engine.v`` removed, it fails in degraded alone (20 of 21 items), and the run ends with these lines::

  check failed: reads with a rebuild start's map clear around their issue slot: expected 5 x m0  read 0x0003fffe, saw 4
  check failed: reads with a rebuild start's map clear around their issue slot: expected 5 x m1  read 0x0003fffe, saw 4
  check failed: reads with a rebuild start's map clear around their issue slot: unexpected 1 x m3  read 0x0003fffe
  BENCH FAIL (3 checks failed)

Verilator reports the removed assignment only as a lint warning (``%Warning-UNDRIVEN ... Signal is not driven:
'update_at_start'``), which sign-off's build switches off with ``-Wno-lint``. The wire then keeps the simulator's
start value. A probe counted it low in every core cycle of the runs as sign-off starts them, and high in every cycle
with ``+verilator+rand+reset+1`` or ``+2``, so the copy needs no tie to 0. A copy with the wire tied to 0, built the
same way outside sign-off, fails degraded with the same three lines.

The bench check was run three times before the change and four times after it, under a machine load of 6 to 14 except
for the first run before (1 to 5). The first run before was on the tree at 073a68e and the two others on a copy of that
commit outside the tree. The last run after was on the bench as committed, whose comments differ from the bench of the
three runs before it. The effect is listed in the following table.

======================================  ========================  ========================
Quantity                                Before                    After
======================================  ========================  ========================
Runs passing                            12 of 12                  12 of 12
Simulated time, degraded                1,100.6 us                1,226.6 us
Simulated time, all runs                6.83, 6.88, 6.88 ms       7.00, 7.00, 7.00, 6.95 ms
Degraded, CPU time                      11.4, 8.5, 8.9 s          10.4, 10.4, 10.3, 11.7 s
All runs, CPU time (rtl_simulation_s)   57.0, 56.7, 58.0 s        63.9, 61.5, 63.7, 68.6 s
Bench check, wall time                  60, 59, 70 s              83, 82, 78, 82 s
Coverage, lines                         2,451 of 2,494            2,454 of 2,494
Coverage, branches                      1,074 of 1,109            1,076 of 1,109
======================================  ========================  ========================

Only degraded simulates longer, by 126.0 us. The other runs' CPU times moved with the load. Two of them were run under
cachegrind, mbist_faults with 2,799.5 million instructions before and 2,802.6 million after, and rw_normal with
4,951.6 million and 4,957.5 million.

Coverage was measured in one coverage-only run on each bench. The two places reached now are the map update during a
lookup (``if (update_here)`` in ``S_MAP``) and the decision taken from an update recorded at registration.

The workload and sweep_share figures follow the build, as before. The first build before and the last build after
gave ``bench_host_latency_ns_share32`` 40,479, the value in ``runs/signoff.csv``, and every other build gave 32,924.
The simulated time of all runs differs with them, by the same 126.0 us between builds of equal figures. The record check, which compares such figures with that file, was not run, nor were gate-level simulation
and the mutant check. ``make check-map-decision`` was not run, because it reads only the RTL and
``tests/mapdecision``, which this change leaves alone. In a copy of the unchanged bench whose first ``rst_n`` came
3.3 ns later than usual, the first ``CFG_RD`` of the run was never answered, which was not looked into further.
