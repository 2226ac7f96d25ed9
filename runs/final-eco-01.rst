.. ===========================================================================
.. final-eco-01.rst : final ECO with shift sizing and a second pass
.. ===========================================================================

=====================================================================
Run final-eco-01: final ECO with shift sizing and a second pass
=====================================================================

Run signoff-12 ended SIGNOFF FAIL on two slacks that its final ECO stage had not seen. Both were read again with the
flow's own STA (one corner to a session, the flow's extraction scaled to the corner, as the ECO stages read it) on
the timing ECO and final databases of signoff-12. On the final database the flow's figures equal sign-off's.

- ``host_data[6]``: slow output hold +0.151 ns on the timing ECO's database, above the stage's 0.10 ns target, so the
  pin took no hold cell, and -0.038 ns after the stage. The stage's incremental routing had rerouted the net of
  ``u_core.u_port_host.launch_byte[6]/Q``, whose load fell from 163 to 126 fF, and the flop's clock-to-output with
  it (0.871 to 0.745 ns). No cell on the path had been touched.
- Shift setup at ``u_core.u_port_m3.launch_byte[4]/SCE``: +0.012 ns on the timing ECO's database and -0.125 ns at
  sign-off. The stage's size step ran in func alone, so it never saw the ``scan_en`` fanout buffers, one of which
  (a ``buf_1``) drives 217 fF.

The stage now sizes in each of func and shift (the shift session starts from the func sizes), and runs a second pass
on the extraction of the first pass's routed result, which sizes again and gives output pins short of 0.10 ns of
slow hold a delay cell, with no slew buffer or move (commit 5650136). The trial ran the new stage on signoff-12's
timing ECO database with four and six threads, outside the build, first pass and then second pass, and read each
result in every mode and corner.

Results
-------

The first pass chose the same seven func sizes as signoff-12, and the shift session added one::

  final eco: shift wire24557 sg13g2_buf_1 to sg13g2_buf_2, u_core.u_port_m3.launch_byte[4]$_DFF_PN0_/SCE 0.012 to 0.548 ns

After the first pass ``host_data[6]`` again missed slow hold (-0.031 ns, the same reroute), and the second pass gave
it a delay cell::

  final eco: u_pad_host_data6/c2p slow hold -0.031 ns, fast setup 0.384 ns, gets sg13g2_dlygate4sd1_1
  final eco: 4 nets to route

The worst slacks of each result by mode and corner are listed in the following table (ns, the flow's STA on each
database's own extraction; typical was not read).

=================  ============  ============  =================  ============  ============
Database           func slow     func fast     port output hold   shift slow    shift fast
                   setup, hold   setup, hold   (slow)             setup, hold   setup, hold
=================  ============  ============  =================  ============  ============
signoff-12 final   +0.169 [*]_   +0.076 [*]_   -0.038             -0.125 [*]_   +2.217 [*]_
first pass         -             -             -0.031             +0.46         -
second pass        +0.18, +0.11  +0.08, +0.05  +0.111             +0.43, +0.11  +2.22, +0.05
=================  ============  ============  =================  ============  ============

.. [*] sign-off's figures of run signoff-12 (setup).

mbist gave the same figures as func. No check of sign-off was run on the trial's databases, and typical was not read. The figures
rest on the trial's own extraction of each database, which equalled sign-off's on signoff-12's final database.

Decision: the two-pass stage goes into run signoff-13, the layout of the two RTL changes after signoff-12, in place
of an ECO on signoff-12's database, since those changes need a new layout anyway.
