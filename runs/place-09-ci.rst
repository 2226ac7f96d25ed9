.. ===========================================================================
.. place-09-ci.rst : placement of commit 3af48cd in a clean clone
.. ===========================================================================

==================================
Run place-09: CI placement, 3af48cd
==================================

``make ci`` ran on a fresh clone of commit 3af48cd with an empty ``HOME``, as CI runs
it. All five checks passed in about 18 minutes: lock, design, bench and mutants (the
mutants check open on its pending row), the flow through placement, the early
sign-off run in all three modes, and the floorplan check with its seven bad-input
cases.

The RTL is that of commit 590defa, which rewrote the counters, the issue path and
the BIST wrapper registers for the 7.299 ns period. Synthesis gave 37,168 cells with
pads and SRAMs (ABC buffers removed).

The placed slack at the slow corner with 5% derates and ideal clocks is listed in the
following table (WNS in ns).

=====  ========  ======  ===========================  ==================
Mode   core_clk  io_clk  Forwarded clocks (outputs)   core_clk hold
=====  ========  ======  ===========================  ==================
func   +0.223    +1.847  -7.307                       -0.578
mbist  +0.223    +1.847  -7.307                       -0.578
shift  -1.411    n/a     -2.006                       -0.578
=====  ========  ======  ===========================  ==================

Against place-08 (+0.357 ns in func, +0.247 ns in mbist, -1.275 ns in shift) the
changed RTL lost 0.13 ns in func and 0.14 ns in shift, and both func and mbist stay
above the -0.36 ns bound that this stage aims at. The shift misses start at ``rst_n``, ``scan_en``
and the ``m0_data`` scan inputs, which the tester changes up to 20 ns after the scan
clock edge, and end on the falling-edge port launch flops that capture at 25 ns and
head the chains. The output figures leave out the forwarded clocks' delay cells and
pads, which only a built clock tree counts, so they are no measure of the port budget.
Hold is not repaired before the tree.

Not checked in this run: anything after placement.

The worst path of each path group that limits a mode is listed below, as reported by
``flow/timing.tcl`` (slack in ns, slow corner).

::

  func   asynchronous   +0.223  u_stage_m3.u_clock_switch.u_core_reset.stage2 -> u_stage_host_wr.check_b_p1 (recovery)
  func   core_clk       +0.661  u_stage_m3.u_sram -> u_stage_m3.a_dout_q[24]
  func   io_clk         +1.847  u_member_link3.u_token.byte_q[6] -> u_port_m3.launch_byte[6]
  func   m3_rx_clk      +1.017  m3_frame -> u_port_m3.capture_frame
  func   m2_tx_clk      -7.307  u_port_m2.launch_frame_oe -> m2_data[7]   (forwarded clock ideal)
  mbist  core_clk       +0.253  u_stage_m3.u_sram -> u_stage_m3.b_dout_q[31]
  shift  asynchronous   -1.411  rst_n -> u_port_m1.launch_byte[5] (recovery, falling edge)
  shift  core_clk       -1.224  scan_en -> u_port_m0.u_launch_reset.stage1 (falling edge)
  shift  m2_tx_clk      -2.006  u_port_m2.launch_frame_oe -> m2_frame   (forwarded clock ideal)

The func recovery path shows that synthesis merged the equal core-side reset
synchronizers of the stage clock switches, so one of them now releases flops in other
wrappers. That costs nothing in function but is to be kept in mind for the tree.
