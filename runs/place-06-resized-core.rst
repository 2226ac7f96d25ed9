place-06: placement on the resized core
=======================================

First run on the core sized from place-05's placed area, 1,480.80 x
2,071.44 um in a die of 2,241 x 2,832 um, with the RTL of 36,713 cells. The
flow reached placement, the floorplan check passed every item, and the
three modes were reported at the slow corner with ideal clocks and
placement parasitics::

   PASS utilization            53.0% (cells 856925 um2, macros 769757 um2, core 3067388 um2)
   PASS scan-chains            8 chains of 959 to 960 flops, 7676 scan flops
   func   core_clk       setup      -1.220       -4.960         8
   shift  core_clk       setup      -2.126      -81.312        96

Results
-------

The following table gives the worst setup slack and total negative slack
by capture clock.

=====  ===========  ==========  ==========  =========
Mode   Clock        WNS (ns)    TNS (ns)    Failing
=====  ===========  ==========  ==========  =========
func   core_clk     -1.220      -4.960      8
func   io_clk       1.490       0.000       0
func   P_rx_clk     1.018       0.000       0
func   P_tx_clk     -7.495      -65.642     9
shift  core_clk     -2.126      -81.312     96
shift  P_tx_clk     -2.115      -12.869     9
mbist  core_clk     -1.220      -4.960      8
mbist  io_clk       1.490       0.000       0
=====  ===========  ==========  ==========  =========

The P_rx_clk and P_tx_clk rows give the worst figure of the five ports. Hold is
-0.566 ns on core_clk and -0.552 ns on io_clk before the clock tree, as
expected with ideal clocks.

Open points
-----------

* The func core_clk misses are the 32-bit increment of
  ``u_sweep_seq.position`` and the paths into ``u_sweep_seq.mismatch_count``.
  The place stage runs no timing repair.
* The forwarded-clock output checks read 6 to 7.5 ns short because, with
  ideal clocks, neither the delay chain of ``tx_clock_delay`` nor the output
  pad appears on the forwarded clock. They are meaningful only after the
  clock tree.
* In shift mode the misses are the reset and scan enable trees into the
  falling-edge launch flops.
* Global routing, detailed routing and DRC were not run.
