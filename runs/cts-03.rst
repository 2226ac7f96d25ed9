.. ===========================================================================
.. cts-03.rst : launch taps of the io_clk tree, clock tree trials
.. ===========================================================================

=================================
Run cts-03: launch taps of io_clk
=================================

Clock tree stage trials on the placed database of run signoff-03 (core 3,212 sites by 571 rows), each a run of
``flow/cts.tcl`` in a scratch build folder with four threads. Signoff-02 had the io_clk launch registers 1.40 ns from
the mean. They sat behind the launch inverter, its buffer and a leaf buffer, while the tap put the inverter's input on
the mean. The launch group's target now takes off the measured delay to the launch registers (``lead_to``), and the
tap is sought farther up the tree. The figures are the launch registers' arrival less the io tree's mean, at the slow
corner on placement parasitics.

The trials are listed in the following table.

=====  ===========================================  ======================  ================================
Trial  Setting                                      Launch registers (ns)   Outcome
=====  ===========================================  ======================  ================================
1      lead_to, reach 700 um                        -0.03 to +0.88          taps beyond reach, 3 ports late
2      reach 1,500 um, long unbuffered tap wires    -0.12 to +0.43          tap nets at 0.55 to 0.65 ns slew
3      repeaters every 300 um while settling        -0.11 to +0.68          m1 stops at its farthest tap
4      buf_16 repeaters every 400 um                -                       OpenROAD crashed (signal 11)
                                                                            while repeaters were removed
5      repeaters (buf_8, 300 um) after settling     +0.09 to +0.66          kept, committed in 3606c1c
=====  ===========================================  ======================  ================================

Trial 5 was taken into runs signoff-03 and signoff-04. On the routed chip sign-off's mean of the io tree is 2.14 ns,
0.6 ns earlier than the placement estimate of 2.73 ns that the taps were set against, so the launch registers land
1.23 ns from the mean at the slow corner (signoff-04). The port ECO stage now sets the taps again on the routed tree
(record port-eco-01).

The same runs split the four receive-clock roots that drove 16 branches into two groups of 8 each, which holds
every clock buffer to the fanout limit in signoff-03 and signoff-04.
