.. ===========================================================================
.. cts-02.rst : clock structure by arrival, repair in every mode
.. ===========================================================================

=================================================
Run cts-02: clock structure by arrival and repair
=================================================

The stages ``cts`` and ``repair`` ran on the placement of the RTL of commit
590defa (37,168 cells), in their own build folder at six threads. Tree
synthesis took 209 s and the four repair sessions 243 s.

Cause
-----

In cts-01 the tree builder left three faults that the repair could not
mend. The clock pads and the io clock mux drove the wire to the tree's root
buffer at the core centre on their own, 0.24 pF at 0.61 ns slew, which added
about 0.7 ns to every register. The builder moved the io clock mux 1 mm away
from its pad, and placement had put three of the six stage clock switches up
to 2.4 mm from their SRAMs, so that B_CLK arrived 2.8 ns after the io
registers. The builder also stops at inverters, so each port's launch
inverter (a wrapper ``sg13g2_inv_1``) drove its ten launch flops alone, at
1.7 ns slew::

    12    0.274    1.717    1.234    9.718 ^ u_core.u_port_host.u_launch_clock_invert.u_cell/Y (sg13g2_inv_1)
    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

The second line is the builder's reply when it is run again on the nets
behind the inverters.

Fix
---

The clock muxes and switch gates are held fixed while the trees are built,
and each switch, with the logic that feeds only it, moves next to its SRAM's
B_CLK pin first. A ``sg13g2_buf_16`` follows each clock pad and the io
clock mux. The nets behind inverters get a ``sg13g2_buf_16`` at the
inverter and one leaf buffer for every six flops. The SRAM clock pins, the
switch gates and the receive clock muxes' scan inputs stay on the builder's
macro branch and get a delay chain towards their target. Each port's launch
inverter and forwarded-clock delay hang on one buffer of their own, placed
by arrival, so that data and forwarded clock leave the tree at one point.
In shift mode every domain runs on the scan clock, and the io tree then
arrives 0.21 ns after the core tree, so no delay line was needed ahead of
the core tree.

The following table gives the arrivals at the slow corner (late, ns) that
the structure reaches.

=====================================  ===========  =============
Pins                                   Target       Reached
=====================================  ===========  =============
core registers (mean)                  -            2.280
io registers (mean)                    -            2.467
SRAM A clock pins, nine macros         1.680        1.702 to 2.086
B_CLK through the io gate              1.867        2.774 to 3.295
launch inverter inputs                 2.317        2.266 to 2.518
=====================================  ===========  =============

The SRAM clock pins lead their registers by 0.19 to 0.58 ns, short of the
0.5 to 0.7 ns of the plan, because the builder's macro branch itself arrives
that late. No delay chain was needed. B_CLK lags the io registers by 0.3 to
0.8 ns through the switch, so the hold repair buffered the port B inputs.

Results
-------

Repair took setup in func at the slow corner, then hold in func, shift and
mbist at both corners. Slack after repair, one corner to a session with
placement parasitics (ns):

=====  ======  ==============  ==============  ==========
Mode   Corner  Setup WNS       Setup TNS       Hold WNS
=====  ======  ==============  ==============  ==========
func   slow    -0.507          -17.095         +0.056
func   fast    -0.549          -19.370         +0.051
shift  slow    -0.066          -0.066          +0.059
shift  fast    +2.384          0               +0.050
mbist  slow    -0.507          -17.095         +0.056
mbist  fast    -0.549          -19.370         +0.051
=====  ======  ==============  ==============  ==========

Apart from one core_clk endpoint at -0.045 ns in func and mbist and one at
-0.066 ns in shift, every negative figure is one of the 45 port outputs
against its forwarded clock, nine for each port. The repair added 24 setup
buffers and 1,054 and 856 hold buffers in func and shift (mbist needed
none). The design area after repair is 1,755,807 um2 (57% of the core).

The buffer behind each launch inverter took the launch flops from 1.31 ns
to 0.58 ns after the shared tap, and the worst output from -1.170 to
-0.507 ns at the slow corner. The rest of the miss is the launch on the
late end of the falling edge (0.5 ns of duty cycle in the constraints),
the clock-to-output of the launch flops and the host port's flops, which
reach their pads only through the gap between the host SRAMs.

Not checked: nothing here is extracted, and the SRAM advance of the plan
is not reached.
