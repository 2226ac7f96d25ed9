.. ===========================================================================
.. eco-01.rst : forwarded-clock delay and port hold after routing
.. ===========================================================================

=========================================================
Run eco-01: forwarded-clock delay and port hold cells
=========================================================

The stage ``eco`` was developed on a copy of the repaired cts-02 database with
placement parasitics (``ECO_IN=repair``), at four threads, one corner to a
session. Its incremental global route was tried on the same copy after a short
global route of three iterations (``ECO_IN=grt``), and its sequence of routing
commands on a routed copy of the flow platform's example block ``gcd``. It has
not yet run on a routed database of the chip, because none exists yet.

Cause
-----

In cts-02 all 45 port outputs missed setup against their forwarded clocks by
about 0.5 ns at both corners, while their hold had 1.04 to 1.65 ns to spare at
the slow corner and 2.19 to 2.44 ns at the fast corner. The worst path at the
slow corner launches the host port's pad enable::

     2    0.109    0.091    0.189    8.484 v clock_tap_u_core_u_port_host_launch/X (sg13g2_buf_8)
     1    0.020    0.144    0.193    8.677 ^ u_core.u_port_host.u_launch_clock_invert.u_cell/Y (sg13g2_inv_1)
     2    0.178    0.067    0.189    8.866 ^ clock_inverted20700/X (sg13g2_buf_16)
     6    0.103    0.099    0.191    9.056 ^ clock_leaf20701/X (sg13g2_buf_8)
     3    0.047    0.160    0.531    9.602 ^ u_core.u_port_host.launch_frame_oe$_DFF_PN0_/Q (sg13g2_sdfrbp_2)
     2    0.184    0.084    0.207    9.809 ^ place16129/X (sg13g2_buf_16)
     4    0.215    0.059    0.236   10.045 ^ place16128/X (sg13g2_buf_16)
     2   10.292    3.859    4.827   14.872 ^ u_pad_host_data7/pad (sg13g2_IOPadInOut16mA)
     ...
     2    0.109    0.101    0.168   11.997 ^ clock_tap_u_core_u_port_host_launch/X (sg13g2_buf_8)
     1    0.078    0.505    0.864   14.522 ^ u_core.u_port_host.u_tx_delay.u_delay3/X (sg13g2_dlygate4sd3_1)
     2   10.000    3.749    4.337   18.860 ^ u_pad_host_tx_clk/pad (sg13g2_IOPadOut16mA)
                                    -0.500   slack (VIOLATED)

Data and forwarded clock leave the tree at one buffer, but on opposite edges
of ``io_clk``. The falling edge reaches that buffer 0.99 ns after the rising
edge at the slow corner and 0.45 ns after it at the fast corner, and the clock
input pad alone accounts for 0.61 and 0.25 ns of that (``p2c`` of the
``sg13g2_IOPadIn`` takes 0.72 ns falling and 0.12 ns rising at the slow
corner). The window of the Design Specification, section 5.3, counts neither
this nor the tree's buffer and leaf buffer behind the launch inverter (0.40 and
0.16 ns). Synthesis merged each port's two enable flops into one, which drives
its nine pad enables through two ``sg13g2_buf_16`` (0.44 and 0.23 ns), and the
pad's enable arc is the longest arc into 10 pF. The enable paths therefore set
every port's setup, and the data paths most ports' hold.

The half period does not change with the corner while every delay does, so a
fix on one side of the window costs about 2.5 times as much at the slow
corner as it gains at the fast corner. The following table gives, for each
port, the forwarded-clock delay that would bring the worst output to zero
setup slack at the fast corner, and the slow-corner hold that would then be
left. The ratios come from two ``sg13g2_dlygate4sd3_1`` cells added to every
forwarded clock (slack in ns, placement parasitics).

=====  =================  =================  ==============  ==============
Port   Setup slow / fast  Hold slow / fast   Delay needed,   Slow hold with
                                             fast / slow     that delay
=====  =================  =================  ==============  ==============
host   -0.500 / -0.549    +1.527 / +2.417    0.58 / 1.34     +0.12
m0     -0.507 / -0.495    +1.042 / +2.185    0.52 / 1.21     -0.23
m1     -0.487 / -0.495    +1.645 / +2.441    0.52 / 1.21     +0.38
m2     -0.468 / -0.508    +1.389 / +2.328    0.54 / 1.24     +0.09
m3     -0.494 / -0.516    +1.602 / +2.405    0.54 / 1.26     +0.28
=====  =================  =================  ==============  ==============

A forwarded-clock delay alone leaves m0 short of hold and host and m2 within
0.12 ns, before the enable arcs are counted, whose own windows are the
narrowest. The other remedies were weighed as follows. A faster delay master
swapped into ``u_tx_delay`` goes the wrong way, since all four cells are
already the slowest, ``sg13g2_dlygate4sd3_1``. Hanging the launch inverter
higher in the io tree removes launch delay with a better ratio (about 2.0,
because the tree's wires scale less than cells), but it splits the common
clock path, moves the launch flops against every io-domain path into them and
changes the routed clock tree. Faster enable buffers and flops also have a
better ratio (2.1, because data is derated the other way), but at most about
0.1 ns can be taken out at the fast corner.

Fix
---

The stage ``eco`` runs after detailed routing in three sessions, each with one
corner loaded. The fast and slow steps extract the routed database and record
the setup and hold slack at the data and enable pins of every output pad. The
edit step, at the slow corner, times its changes with placement parasitics
plus each pin's offset between the recorded and the estimated slack before
the changes. It does not extract, because extraction reorders the wires of the
routed nets and the detailed router then stops on them (DRT-1010 on the
example block). The edit step does the following.

* It adds delay cells to each port's forwarded clock after ``u_delay3``, one
  at a time, while a cell widens the narrowest window of the port's pins. A
  pin that would miss hold counts with the hold cells it will need.
* It adds delay cells or buffers beside the driver of each pad pin that has
  less than 0.10 ns of hold at the slow corner, as long as the pin's fast
  setup, estimated from its slow setup change, stays above 0.08 ns. A cell
  that overshoots on such a pin is swapped for the next smaller one.
* It legalizes the new cells with every other cell locked, destroys the wires
  of their nets, completes the incremental global route and routes again.

The forwarded-clock cells are set ``dont_touch`` like ``u_tx_delay``. The
table below lists the cells that each port received.

=====  ============================================================
Port   Cells added after ``u_delay3``
=====  ============================================================
host   three ``sg13g2_dlygate4sd3_1``
m0     two ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd1_1``
m1     three ``sg13g2_dlygate4sd3_1``
m2     three ``sg13g2_dlygate4sd3_1``
m3     three ``sg13g2_dlygate4sd3_1``
=====  ============================================================

Hold took five rounds (88, 28, 22, 8 and 1 changes) and added 144 cells beside
the pad pins' drivers, 160 cells in all on 222 nets. Legalizing them moved no
old cell, and the design area rose to 1,757,542 um2 (57%).

Results
-------

The worst port output slack of each port after the stage is listed in the
following table (ns, slow and fast sessions of ``flow/report.tcl`` on the
stage's database, placement parasitics, data and enable arcs together).

=====  ==========  =========  ==========  =========
Port   Setup slow  Hold slow  Setup fast  Hold fast
=====  ==========  =========  ==========  =========
host   +0.874      +0.104     +0.126      +1.781
m0     +0.765      +0.102     +0.108      +1.781
m1     +0.866      +0.107     +0.134      +1.774
m2     +0.812      +0.111     +0.128      +1.748
m3     +0.888      +0.122     +0.162      +1.758
=====  ==========  =========  ==========  =========

Before the stage every port missed setup by 0.47 to 0.55 ns at both corners.
The rest of the chip is unchanged: core_clk setup stays at -0.045 ns in func and
mbist and -0.066 ns in shift at the slow corner, and hold at +0.050 ns or more
in every mode and corner. Four enable pins are left with an estimated fast
setup of 0.051 to 0.079 ns, under the stage's floor of 0.08 ns, and the fast
session measured +0.108 ns or more on every pin. The stage took 222 s through
``make eco``, most of it in the edit step's rounds of legalizing and timing.

On the globally routed copy the edit step took 162 s. The incremental global
route gave new guides to all 220 nets that the 159 new cells touch. Port m0
took three ``sg13g2_dlygate4sd3_1`` there, since the legal places of the new
cells differ slightly, and the enable pin of ``m0_data[7]`` was left at
+0.063 ns of slow hold because its fast setup estimate had reached the floor.
The worst slacks on that copy were +0.754 ns (setup, slow), +0.063 ns (hold,
slow), +0.099 ns (setup, fast) and +1.749 ns (hold, fast). On the example
block, six delay cells on twelve nets were legalized and routed with the same
commands, and the detailed route ended with no violation and no unrouted
net in about a minute.

Not checked
-----------

Everything here rests on placement parasitics, since the chip was not routed.
The offsets between recorded and estimated slack that the edit step keeps for
each pin were therefore zero. The detailed route inside the stage has not run
on the chip, so its time and its effect on the port windows are unknown. This
build of the detailed router rejects ``-bottom_routing_layer`` and
``-top_routing_layer`` (DRT-0509), so the stage routes in the layers set for
global routing, Metal2 to Metal5. The ``drt`` stage passes both options and
will stop at its first command.

The stage does not time the fast corner after its changes. Its fast setup
figures are estimates, and the fast session of ``make slack STAGE_NAME=eco``
must confirm them. That report extracts only the ``drt`` and ``final``
databases, so it estimates ``eco`` from placement. The stage is not yet part
of the chain that ``make signoff`` builds, since ``finish`` reads the detailed
route's database.
