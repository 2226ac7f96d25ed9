.. ===========================================================================
.. scan-1.0.rst : scan shift and four-state reset on the release netlist
.. ===========================================================================

========================================
Scan 1.0: scan shift of the release chip
========================================

``make check-scan-shift`` and ``make check-four-state`` ran on the final netlist and database of run signoff-04
(release 1.0) after ``make signoff``. Every chain shifts markers, 0011 and PRBS-15 patterns from its scan input pad to
its scan output pad with no unknown value, in 1,881 shift cycles of the 20 MHz scan clock (45 s)::

  scan shift PASS: 8 chains of 1008 to 1009 flops (0.1% apart), 1881 shift cycles without X (45 s)

The chains are listed in the following table. Every chain begins on a falling-edge flop (a launch register or the
launch reset synchronizer) and ends on a rising-edge flop followed by a lockup latch (``sg13g2_dllrq_1``), so the
output pins change after the falling edge of the scan clock at the forwarded clock's pin.

=====  ======  ==========  ==========  ====================================================  ========================================================
Chain  Length  Scan in     Scan out    First flop (falling edge)                             Last flop (rising edge), then lockup latch
=====  ======  ==========  ==========  ====================================================  ========================================================
0      1009    m0_data[0]  m2_data[0]  ``u_core.u_port_m0.launch_byte[0]$_DFF_PN0_``         ``u_core.u_port_m2.capture_byte[1]$_DFF_PN0_``
1      1009    m0_data[1]  m2_data[1]  ``u_core.u_port_m0.launch_frame_oe$_DFF_PN0_``        ``u_core.u_port_m2.capture_byte[5]$_DFF_PN0_``
2      1009    m0_data[2]  m2_data[2]  ``u_core.u_port_m0.launch_byte[4]$_DFF_PN0_``         ``u_core.u_member_link3.u_token.count[1]$_DFFE_PN0P_``
3      1009    m0_data[3]  m2_data[3]  ``u_core.u_port_m0.launch_byte[7]$_DFF_PN0_``         ``u_core.u_port_m3.u_rx_fifo.store[1][3]$_DFFE_PP_``
4      1008    m0_data[4]  m2_data[4]  ``u_core.u_port_m3.u_launch_reset.stage1$_DFF_PN0_``  ``u_core.u_port_m3.u_rx_fifo.store[5][3]$_DFFE_PP_``
5      1008    m0_data[5]  m2_data[5]  ``u_core.u_port_m1.launch_byte[1]$_DFF_PN0_``         ``u_core.u_host_link.u_cmd_fifo.store[0][49]$_DFFE_PP_``
6      1008    m0_data[6]  m2_data[6]  ``u_core.u_port_m1.launch_byte[3]$_DFF_PN0_``         ``u_core.u_port_m3.capture_byte[5]$_DFF_PN0_``
7      1008    m0_data[7]  m2_data[7]  ``u_core.u_port_m1.launch_frame_oe$_DFF_PN0_``        ``u_core.u_stage_host_wr.a_dout_q[2]$_DFF_P_``
=====  ======  ==========  ==========  ====================================================  ========================================================

A chain that starts on a falling-edge flop takes the first scan input bit on the falling edge of the same cycle, so
a marker appears at the scan output one cycle early. The tester's effective length of each chain is therefore its
length less one (1,008 cycles for chains 0 to 3, 1,007 for chains 4 to 7), which is what the check shifts.

Four-state reset
----------------

The four-state simulation (Icarus) holds every one of the 64 control outputs known after reset, on the RTL and on
the final netlist, in the functional mode and in test mode::

  netlist functional: samples 10560, failing samples 0, signals 64, notes 0
  netlist test mode: samples 10560, failing samples 0, signals 64, notes 6
  FOUR-STATE PASS

The six notes are scan outputs (``m2_data[0,1,3,4,5,7]``) that are unknown until the first shift, because chains 0,
1, 3, 4, 5 and 7 end on registers without reset. They carry scan data and are not judged.
