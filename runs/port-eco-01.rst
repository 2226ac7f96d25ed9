.. ===========================================================================
.. port-eco-01.rst : launch taps and forwarded clocks on the routed chip
.. ===========================================================================

===========================================================
Run port-eco-01: launch taps and forwarded clocks, routed
===========================================================

Trials of the port ECO stage on the timing ECO database of run signoff-04, each a run of the flow's port ECO steps
in a scratch build folder with four threads. Every figure below is the flow's own measurement on the sign-off
extraction (one corner to a session), which read the host port's fast setup within 0.012 ns of sign-off's in
signoff-04.

Run signoff-04 left two misses of the io ports. The io_clk launch registers landed 1.23 ns after the io tree's mean
at the slow corner, because the clock tree stage had set the taps on the placement estimate of the tree, 0.6 ns
slower than the routed one, and because the taps of the host, m1 and m3 hung in the middle of the core, so that their
clock ran from the root buffer beside the ``io_clk`` pad to the centre and back. The host port's pad enables missed
setup at the fast corner by 0.181 ns, while their hold at the slow corner had 0.77 ns to spare. The eco stage had
sized the forwarded clock on placement parasitics.

The stage moves each late port's tap to the tree net whose measured arrival, plus a delay fitted to the present taps
against distance (about 0.2 ns per 300 um repeater stage at the slow corner), puts the launch registers on the mean,
and replaces the repeaters. The forwarded clock and the launch registers share the tap, so the output windows keep
their width. It then adds forwarded-clock delay cells where they widen a port's narrowest margin over the three
corners. The launch registers' lateness from the mean, with the host port's worst output margins, is listed in the
following table.

=====================================  ============  ============  ============  =========  =========  =========
Database                               Late, slow    Late, typ.    Late, fast    Host       Host       Host
                                       (ns)          (ns)          (ns)          setup,     setup,     hold,
                                                                                 fast       typ.       slow
=====================================  ============  ============  ============  =========  =========  =========
signoff-04, timing ECO                 0.82..1.30    0.51..0.83    0.29..0.52    -0.181     -0.171     +0.767
A: taps, sd3 and buf_1 on the          -0.24..0.50   -0.23..0.30   -0.26..0.15   +0.101     +0.247     +0.046
host's forwarded clock
B: taps, three forward cells and       -0.23..0.51   -0.22..0.32   -0.25..0.15   -0.014     +0.088     -0.622
cells beside 24 pad pins
C: taps, sd3 on the host's forwarded   -0.23..0.50   -0.23..0.30   -0.26..0.15   +0.068     +0.199     +0.134
clock (committed)
=====================================  ============  ============  ============  =========  =========  =========

Trial A chose its cells on the kit's light-load delays and left 0.046 ns of slow hold, because the routed chain
took 0.72 ns at the slow corner where the table gave 0.65 ns. Trial B added delay cells beside single pad pins, so
that the enables (setup-bound at the fast corner) and the data pins (hold-bound at the slow corner) could be set
apart. It failed: the cells were legalized into the core rows and drove the long wire to their pads, so each took up
to 0.45 ns more than its table at the fast corner. Trial C, committed, takes 10% more delay at the slow corner for the
wire and adds no pin cells. The m0 port keeps its window (fast setup +0.095 ns, slow hold +0.031 ns), since any
forwarded delay would shorten its hold further.

The m2 tap stays 0.50 ns late at the slow corner on this measurement (m0 0.42 ns), because the earliest net that
reaches the south-west lies below the root's second buffer in the centre. The flow's measure read 0.03 to 0.07 ns
more lateness than sign-off did in signoff-04. The clock pin at 274 ps of typical slew (``rd_bin[2]`` of the host
receive FIFO, on a level-6 net 640 um from its buffer) got a buffer of its own, since every leaf below that net was
full. No register clock pin remains over 120 ps.

Two faults of the first version were found and fixed on the way. The timer crashed (signal 11 in
``Genclks::copyGenClkSrcPaths``) when arrivals were read after the netlist had been edited, so every tap is chosen
before any edit. The tree builder's cells and nets carry ``dont_touch``, which the stage clears on the cells and nets
it changes and sets again. Trial C left +0.008 ns of fast hold at a staging SRAM input of the io domain (from
+0.057 ns), because the moved taps load the root net. The stage therefore runs after postroute and ahead of the timing
ECO, which repairs such paths on the sign-off extraction.
