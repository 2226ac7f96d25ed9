.. ===========================================================================
.. route-02.rst : routed trial of the clock tree changes
.. ===========================================================================

====================================================
Run route-02: routed trial of the clock tree changes
====================================================

Run route-02 took the clock tree stage of record cts-05 through repair, global and detailed routing, the eco stage,
the postroute stage and the port ECO, on the RTL of commit c5c2b07, with eight threads in a build folder of its own. It
was started from the placed database of a build of c5c2b07 from an empty folder. It decided three changes of the
layout run that followed.

The postroute stage stopped in its mbist step::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout23303/X' and net 'net23302'
  at grid (954000, 1400400): found route to 2 pins, expected 8

The setup repair rebuffers a net on its global route, and the routed net had no complete one. Both routed repair
stages now repeat a setup repair that stops on RSZ-0074 without rebuffering, and the stage then passed (``postroute:
setup repair stopped (RSZ-0074), repeated without rebuffering``). The layout run's own postroute stage then crashed in
the same step on buffer removal (``rsz::UnbufferMove::doMove``, signal 11), so the routed repairs also skip buffer
removal.

The clock tree stage had put every launch tap within 0.26 ns of its target on placement parasitics. On the routed
chip the port ECO measured the launch registers 0.72 to 0.99 ns after the io_clk mean at the slow corner:

===========  ===========================  ==============================
Port         After postroute (slow, typ,  After the first port ECO round
             fast, ns)                    (slow, typ, fast, ns)
===========  ===========================  ==============================
host         0.718, 0.465, 0.280          -0.186, -0.146, -0.157
m0           0.824, 0.519, 0.308          0.702, 0.449, 0.263
m1           0.781, 0.510, 0.317          -0.093, -0.083, -0.110
m2           0.991, 0.629, 0.386          0.493, 0.322, 0.183
m3           0.724, 0.466, 0.280          0.106, 0.036, -0.034
===========  ===========================  ==============================

The routed io tree gains on its placement estimate and the long tap wires to the pads do not (the port ECO's fit gave
0.059 ns for every 100 um of tap wire). The ECO moved host, m1 and m3 to the nets above the io root and they landed
within 0.2 ns. m0 and m2 lie 1,000 to 1,200 um from the io root, their taps already hung on the root net, and no
earlier net was near enough: m0 stayed 0.702 ns late, over the 0.5 ns limit. The clock tree stage now puts a delay
cell below the io root net, so that the registers of the io tree come later than the taps on that net. Its slow-corner
delay was chosen against the shift mode's core_clk spread, which the core delay line ahead of the core tree couples
to the io tree (record cts-05).

The port ECO's clock slew repair gave ``launch_byte[3]`` of m0 a buffer of its own and moved m0's ``launch_frame_oe``
10 um, where run signoff-11 had moved four m0 launch registers 705 to 841 um.

Not done: the timing ECO and final ECO stages, finishing and sign-off, which the layout run covers.
