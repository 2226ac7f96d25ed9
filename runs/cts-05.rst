.. ===========================================================================
.. cts-05.rst : launch taps and stage switch roots
.. ===========================================================================

=================================================
Run cts-05: launch taps and stage switch roots
=================================================

Run signoff-11 failed sign-off's clocks group on m0's launch registers (0.887 ns from the io_clk mean at the slow
corner, limit 0.5 ns) and on the shift mode's core_clk spread (1.572 ns at ``u_core.u_stage_m0.b_dout_q[3]``, limit
1.5 ns). Both start at the clock tree stage. The trials below ran that stage on the placed database of the present flow
and RTL (commit c5c2b07, eight threads, build from an empty folder), each a copy of ``flow/cts.tcl`` and
``flow/clock_taps.tcl`` in a scratch folder, and were judged on the stage's own tap report (``clock_taps.txt``) and on
the register clock arrivals in each mode on placement parasitics.

Launch taps
-----------

Every launch tap landed 0.19 to 0.75 ns after its target, on nets one or two levels below the root of the io_clk tree.
The io tree runs from the clock mux (0.78 ns at the slow corner) through its root buffer (1.23 ns) and seven levels to
the leaves (2.6 ns), and the launch registers sit at the pads, 800 to 1,500 um from the levels that could serve them.
The stage settled the taps by measuring each one before its repeaters were added, so a tap high in the tree read the
slow edge of a long unbuffered wire and was moved back down. m1's search also stopped at 1,500 um, two levels above
its leaf.

The taps are now measured with their repeaters in place: a tap that moves keeps its repeaters, which are spread along
the new way, and gets more where a gap exceeds 300 um. Creating or destroying cells on the forwarded clocks' source
paths between two timing updates crashed the timer (``Genclks::copyGenClkSrcPaths``, signal 11), so repeaters are only
ever added. The reach of the launch groups is 2,500 um.

Stage clock switches
--------------------

The merge gate of each stage clock switch (``sg13g2_or2_1``) drove the root wire of its port-B tree, with an edge of
0.29 to 0.96 ns and 0.3 to 0.7 ns from the gate's output to its own. Each merge output now gets a ``sg13g2_buf_16``
beside it, as the core and io roots have. Hanging the io gates on taps up the tree was tried as well (trial b): it put
six long wires on the io root, moved the io mean from 2.63 to 2.78 ns and left B_CLK 0.9 to 1.1 ns late, and it was
dropped.

The figures at the clock tree stage are listed in the following table (slow corner, placement parasitics).

=================================================  ====================  ====================
Figure                                             Before                After
=================================================  ====================  ====================
launch taps, arrival against target                +0.19 to +0.75 ns     -0.04 to +0.26 ns
merge gate output edge                             0.29 to 0.96 ns       0.13 to 0.15 ns
B_CLK of the staging SRAMs, func                   2.9 to 3.6 ns         2.8 to 3.0 ns
shift, core_clk registers, mean and latest         2.616, 4.045 ns       2.620, 3.482 ns
shift, spread of the latest register               1.43 ns               0.86 ns
io_clk register mean, func                         2.633 ns              2.662 ns
=================================================  ====================  ====================

Run route-02 took this stage through routing and the port ECO: m0's launch registers stayed 0.702 ns after the io mean
with their tap on the io root net, because the routed tree gains on its estimate and the tap wire does not. The stage
now puts a delay cell below the io root net, and the shift mode's core delay line grows with it. On the placed database
of the layout run (RTL of the eight changes after release 1.2) the two candidate cells gave the following figures.

=====================================  ===========  ===========  ===========
Figure (slow corner, placement)        No delay     dlygate4sd3  dlygate4sd2
=====================================  ===========  ===========  ===========
io register mean                       -            3.292 ns     2.974 ns
core delay line cells (shift)          -            2            1
core_clk register mean in func         -            3.652 ns     3.059 ns
shift spread of the latest register    0.86 ns (1)  1.32 ns      1.20 ns
latest register in shift               -            m3 capture   m3 capture
=====================================  ===========  ===========  ===========

(1) On the placed database of commit c5c2b07 (the earlier RTL); the other figures of that column were not taken.

The ``dlygate4sd2`` was taken, since the ``dlygate4sd3`` left too little of the 1.5 ns shift limit for the routed
chip (signoff-11 gained 0.14 ns from the clock tree stage to sign-off). With the stage switch gate enables timed in
func and mbist, the hold repair stopped on ``RSZ-3009`` at ``io_enable/Q_N``, whose only load is the fixed gate; each
gate enable now gets a ``sg13g2_buf_1`` of its own beside the gate, and the six repair steps pass.
