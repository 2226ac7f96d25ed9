.. ===========================================================================
.. constraints.rst : Pennant-RBC clocks, port budgets and exceptions
.. ===========================================================================

====================================
Pennant-RBC Timing Constraints
====================================

Pennant-RBC is timed flat, pads and macros included, in three modes: func, mbist and shift. Each mode has its own
SDC file, and the settings that the modes share are sourced from two Tcl files beside them. The files are listed in
the following table.

=================================  ====================================================================
File                               Content
=================================  ====================================================================
``constraints/common.tcl``         Port groups, derates, board drivers and loads, for every mode
``constraints/operation.tcl``      Clocks, port budgets, asynchronous pins and crossings of func and mbist
``constraints/func.sdc``           Functional mode, with port B of every staging macro on ``io_clk``
``constraints/mbist.sdc``          Memory BIST, with port B of every staging macro on ``core_clk``
``constraints/shift.sdc``          Scan shift and capture on ``core_clk`` at 50 ns
=================================  ====================================================================

The bounds that the constraints must meet are the specification's and stand in the chip's locked limits. The
sign-off configuration names the three modes, the kit's slow, typical and fast corners, each with the pad library of
the same core supply, and the listed crossings.

1. Clocks
=========

1.1 Functional clocks
---------------------

Every clock is created on its input port, so that every path includes its pad. The clocks of func and mbist are
listed in the following table.

==================  ==========  =========================================  ==========  ==========
Clock               Period      Source                                     Setup unc.  Hold unc.
==================  ==========  =========================================  ==========  ==========
``core_clk``        7.299 ns    Port ``core_clk``                          0.22 ns     0.05 ns
``io_clk``          10.0 ns     Port ``io_clk``                            0.30 ns     0.05 ns
``P_rx_clk`` (5)    10.0 ns     Port ``P_rx_clk``                          0.30 ns     0.05 ns
``P_tx_clk`` (5)    10.0 ns     Port ``P_tx_clk``, generated from          0.30 ns     0.05 ns
                                ``io_clk`` and divided by 1
==================  ==========  =========================================  ==========  ==========

The latency of each ``P_tx_clk`` is measured from ``io_clk`` through its pad, ``u_io_clock_mux``, the port's
``u_tx_delay`` chain and the output pad, so the port outputs are timed against the forwarded edge as the far end
receives it. Every cell and net delay is derated by 5% early and late, on clock and data paths alike.

The SDC leaves the clocks ideal. Sign-off propagates them, and the flow does so once the tree is built. No port
budget refers to the mean clock arrival at the registers, because every port is timed against the clock edge at the
pin (section 2), so the SDC needs no update after clock tree synthesis beyond being read again.

1.2 Duty cycle of io_clk
------------------------

``io_clk`` may have a duty cycle from 45 to 55% (Pennant-RBC Interface Specification, section 1), so its falling
edge lies anywhere from 4.5 to 5.5 ns. That edge launches every port output. The falling edge alone is given a source latency of -0.5 ns early and +0.5 ns late. A setup
check then launches from the late falling edge or captures on the early one, and a hold check does the reverse, so
each check sees the worse end of the range at every corner. The rising edge, which every forwarded clock follows, has
no latency. Minimum pulse width is checked against a high phase of 4.5 ns.

1.3 Scan clock
--------------

In shift mode ``test_mode`` is high and every clock mux selects ``core_clk``. Only ``core_clk`` is created, with a
period of 50 ns and the same uncertainties as in function. The five forwarded clocks are generated from it, since
``u_io_clock_mux`` then passes ``core_clk`` to the forwarded-clock chains, and keep their uncertainties of 0.30 and
0.05 ns. ``io_clk`` and the five ``P_rx_clk`` ports reach no register in this mode and carry no clock.

2. Port Timing
==============

2.1 Port buses
--------------

The port budgets of func and mbist follow the interface timing (Pennant-RBC Interface Specification, section 2)
and are taken at the pins against the clock edge at the pin. They are listed in the following table.

=====================================  ==============  ==========  ==========
Ports                                  Clock           Min (ns)    Max (ns)
=====================================  ==============  ==========  ==========
``P_data[7:0]``, ``P_frame``, input    ``P_rx_clk``    1.0         4.5
``P_data[7:0]``, ``P_frame``, output   ``P_tx_clk``    -1.0        4.5
=====================================  ==============  ==========  ==========

An input is valid 1.0 to 4.5 ns after the far end's forwarded edge and is captured on the next rising edge of
``P_rx_clk``. It has 5.2 ns of setup room at the pin, less the insertion delay of the capture clock, and its hold
room is 1.0 ns less that insertion delay.

An output is launched on the falling edge of ``io_clk`` and captured by the far end on the next rising edge of
``P_tx_clk``, with 4.5 ns of setup and 1.0 ns of hold at the pins. With the uncertainties of 0.30 ns (setup) and 0.05 ns
(hold), every output must change between 1.05 ns and 5.2 ns after the preceding forwarded edge, which is the output
window of the Pennant-RBC Interface Specification, section 2. The same budgets hold for the pad enables, since the pads'
enable and disable arcs end on the same port. The length of the ``u_tx_delay`` chain that centres the window is derived
in the Pennant-RBC Design Specification, section 5.3.

2.2 Board drivers and loads
---------------------------

Every output and inout port carries the board load of 10 pF. Every input port without a board load, the clock
ports included, is driven by an ``sg13g2_buf_8``. The port buses are inout, so the board load sits on their input
side as well. A driving cell there would add its own delay into 10 pF, about 5 ns for an ``sg13g2_buf_8`` at the
slow corner, on top of an input delay that already counts to the pin, and its 6.5 ns edge would slow the input pad by
another 2 ns. The far end's edge at the pin is therefore given as an input transition, which sign-off accepts at a
pad. The values are those of the kit's 16 mA output pad into 10 pF, listed in the following table.

=============================  ==============  ==============================================
Port buses, input side         Transition      Source
=============================  ==============  ==============================================
Setup (``-max``)               3.5 ns          ``sg13g2_IOPadOut16mA`` into 10 pF, slow corner,
                                               and the input pad's own limit
Hold (``-min``)                1.6 ns          ``sg13g2_IOPadOut16mA`` into 10 pF, fast corner
=============================  ==============  ==============================================

The Liberty limit of the output pads on their pad pin is about 2.1 pF, below the board load, while their delay tables
reach 15 pF. The pad pins that face the board are therefore listed in the sign-off configuration, where their load is
held to the range of their delay tables and their slew is not judged.

2.3 Asynchronous pins
---------------------

``rst_n`` asserts asynchronously and is released by a synchronizer in each domain (Pennant-RBC Interface
Specification, section 8). ``alert`` is a level that the board reads at no particular clock. In func and mbist both
are bounded by a maximum delay of 7.0 ns with clock latency ignored, and neither has a hold check. ``alert`` is
treated so in shift mode too.

2.4 Ports in shift mode
-----------------------

The tester drives the port inputs, ``scan_en`` and ``rst_n`` between 10 and 40% of the 50 ns period after the rising
edge of ``core_clk`` at the pin. In scan each ``reset_sync`` passes ``rst_n`` straight to its flops, so recovery and
removal of every flop are timed against the scan clock. Port outputs, among them the scan outputs on
``m2_data[7:0]``, launch on the falling edge of the scan clock as in function. They are timed against their own
port's forwarded clock, which carries the scan clock in this mode and which the tester samples with. The shift budgets
are listed in the following table.

=====================================  ==============  ==========  ==========
Ports                                  Clock           Min (ns)    Max (ns)
=====================================  ==============  ==========  ==========
``P_data``, ``P_frame``, input         ``core_clk``    5.0         20.0
``scan_en``, ``rst_n``                 ``core_clk``    5.0         20.0
``P_data``, ``P_frame``, output        ``P_tx_clk``    -5.0        20.0
=====================================  ==============  ==========  ==========

With the uncertainties, a scan output must change between 5.05 ns and 29.7 ns after the rising edge of
``m2_tx_clk`` at its pin. The chains therefore end on lockup latches, which move the change half a period after the
launching edge. A flop that captures on the falling edge of the scan clock, such as a port's launch flop at the head
of a chain, has 5 ns between the latest input change and its edge, so ``scan_en`` and the scan inputs need a short
path to those flops.

3. Modes
========

Each mode holds the test pins and the mode state by case analysis. A constant on ``mbist_active`` alone would stop
at the io-domain synchronizer ``u_mode_sync`` and at the stage clock switch's own enable flops, and both clocks would
then reach port B of every staging macro. Each mode therefore holds the synchronized copies too, and holds low the
input of the switch's output OR (``u_merge``) that comes from the gate the mode keeps closed, so that exactly one clock
passes each switch. The values are listed in the following table.

=========================================================  ======  ======  =======
Pin held                                                   func    mbist   shift
=========================================================  ======  ======  =======
Port ``test_mode``                                         0       0       1
Port ``scan_en``                                           0       0       free
``u_core.u_cfg_regs.mbist_active`` register, Q             0       1       free
``u_core.u_stage_*.u_mode_sync`` second stage, Q           0       1       free
``u_core.u_stage_*.u_clock_switch.u_merge``, A             free    0       free
``u_core.u_stage_*.u_clock_switch.u_merge``, B             0       free    free
=========================================================  ======  ======  =======

A closed gate's output is low, so that constant is the value the pin holds in the mode. Both enables of each switch
stay free, and the enable checks of both clock gates are timed in func and mbist, each against its own clock at full
rate. ``mbist_active`` and the mode copies reset to 0 and are held at Q. Synthesis may merge the six copies of
``u_mode_sync`` into one, so the pattern covers every staging buffer.

In shift mode ``test_mode`` opens the io gate and closes the core gate of every switch, and both switch inputs carry
``core_clk``, so no switch needs a constant of its own. The core gate's enable is then constant, and only the io
gate's enable is timed, against the scan clock. ``scan_en`` is free in shift, so that both shift and capture paths are
timed against the scan clock. In func and mbist it is held at 0, and the scan paths are timed as ordinary paths of
their clock.

With ``mbist_active`` at 1 the synchronized mode cuts the functional pins of port B at every staging macro, and the
port-B read register runs on the switched clock, so no path crosses between ``io_clk`` and ``core_clk`` at a macro.
With ``mbist_active`` at 0 the BIST compare of port B is cut instead.

4. Clock Domain Crossings
=========================

``core_clk``, ``io_clk`` and the five ``P_rx_clk`` are asynchronous to one another. Every path from one of these
seven clocks to another is bounded by ``set_max_delay -ignore_clock_latency 7.0`` and has its hold check removed by
``set_false_path -hold``, one pair of commands for each launching clock. The bound of 7.0 ns is the specification's
for every crossing and asynchronous pin, and it keeps the skew between the bits of a Gray pointer or a held word below
one period of the faster clock. Clock groups and full false paths are not used, because they would remove the bound.
The pairs that carry data are listed in the following table.

==================================  ==================================================================
Launch to capture                   Content
==================================  ==================================================================
``core_clk`` to ``io_clk``          Request toggles and held payloads, Gray pointers and words of the
                                    status FIFO, core enable of each stage clock switch, port-reset
                                    assertion
``io_clk`` to ``core_clk``          Acknowledge and event toggles, Gray pointers and words of the
                                    command and configuration FIFOs, io-alive and port-reset hold
                                    flags, held results, io enable of each stage clock switch
``P_rx_clk`` to ``io_clk`` (5)      Gray write pointer and words of the receive FIFO, capture-alive
                                    flag
``io_clk`` to ``P_rx_clk`` (5)      Gray read pointer and backlog flag of the receive FIFO
``core_clk`` to ``P_rx_clk`` (5)    Port-reset assertion into the capture domain's ``reset_sync``
==================================  ==================================================================

The scan chains are stitched by location, so in func and mbist they add paths between neighbouring flops of any two
domains, and from the ``m0_data`` pads to the first flop of each chain. These paths capture nothing while ``scan_en``
is 0, and they fall under the same bound, which a hop between neighbouring flops meets easily. Covering every pair
of the seven clocks keeps the constraints valid whatever order the stitching chooses. A path from an ``m0_data`` pad
carries the input delay of 4.5 ns and about 3.4 ns of pad delay as well, so it cannot meet the bound, and the scan
inputs must be gated by ``test_mode`` before they reach the chains.

The forwarded clocks are generated from ``io_clk``, so the port outputs are timed paths and no crossing. The sign-off
configuration lists every crossing scheme for the crossing check, which reads the same case analysis. The entries
are listed in the following table.

======================  =================================================  =====================================
Scheme                  Sources                                            Modes
======================  =================================================  =====================================
``reset``               ``rst_n``                                          func, mbist
``other``               ``rst_n``, passed to every flop by the test        shift
                        bypass of each ``reset_sync``
``synchroniser``        ``reset_hold`` of ``host_link`` and each           all
                        ``member_link`` into the link's own io logic
``reset``               ``reset_hold`` and core reset of ``host_link``     all
                        and each ``member_link``, into ``port_phy``
``synchroniser``        Gray pointers of the receive FIFOs and the host    all
                        link's command, configuration and status FIFOs
``synchroniser``        Request and acknowledge toggles of ``host_link``   all
                        and ``member_link``
``synchroniser``        Alive and hold flags, receive FIFO backlog flag,   all
                        both enables of the stage clock switch
``qualified``           FIFO words, read behind the synchronized write     all
                        pointer
``qualified``           Payloads held from a request toggle until its      all
                        acknowledge
``other``               Launch flops to capture flops of the same port,    all
                        through the inout pads
======================  =================================================  =====================================

A port hears its own drive through its inout pads. Its link takes the receive stream only while listening, which
starts 15 cycles after the pads are released, so that path carries no data. In mbist the port-B read data is cut by
the synchronized mode before it reaches the links, so it does not cross either.

5. Exceptions
=============

Every exception in the SDC files carries its reason in a comment right above it. The exceptions are listed in the
following table.

==========================================================  ==========  ==============================================
Exception                                                   Modes       Reason
==========================================================  ==========  ==============================================
``set_case_analysis`` on ``test_mode`` and ``scan_en``      all         The mode of the test pins (section 3)
``set_case_analysis`` on ``mbist_active``, ``u_mode_sync``  func,       Exactly one clock on port B (section 3)
and one input of each switch's ``u_merge``                  mbist
``set_multicycle_path -hold 1 -fall_through`` the pad       func,       Pad release (section 5.1)
``c2p_en`` pins                                             mbist
``set_max_delay 7.0`` and ``set_false_path -hold`` on       func,       Asynchronous pins (section 2.3)
``rst_n``                                                   mbist
``set_max_delay 7.0`` and ``set_false_path -hold`` on       all         Asynchronous pins (section 2.3)
``alert``
``set_max_delay 7.0`` and ``set_false_path -hold`` from     func,       Crossings (section 4)
each of the seven input clocks to the six others            mbist
==========================================================  ==========  ==============================================

The source latency on the falling edge of ``io_clk`` is no exception but models the duty cycle (section 1.2).

5.1 Pad release
---------------

Each port releases its pads one cycle after the frame-low byte that follows its ``TURN`` marker, at T+2 in the
turnaround table (Pennant-RBC Interface Specification, section 3.2). The disable arc of an ``sg13g2_IOPadInOut16mA``
is about 1.9 ns at 10 pF at the slow corner, against 4.6 ns for its enable arc, and both start at the same
``c2p_en`` pin. Hold buffering on that pin would therefore push the enable beyond its setup limit. The hold check of
the falling ``c2p_en`` edges, and only of those, is moved back by one cycle. It then protects the ``TURN`` byte, while
the frame-low byte may see the bus float. The board pull-down keeps ``P_frame`` low once the pads are released, and
``P_data`` is not read while ``P_frame`` is low, so no sampled value changes. The setup check of the release and
both checks of the enable stay as they are. The testbench checks after every ``TURN`` of the chip, on every port,
that the bus floats at T+2.

This exception is the only one inside one clock family. Every other exception bounds a crossing or an asynchronous
pin, or holds a mode.

6. Data Transition Limit
========================

The flow's repairs hold every data pin of the core to a transition of 1.5 ns, set in ``constraints/data_slew.tcl``.
The Liberty limit of the standard cells is 2.507 ns at the slow corner, and a repair that stops there leaves gates
that take a fifth of a cycle or more to switch. In release 1.2 the worst slow setup path passed an ``sg13g2_nand4_1``
with a 2.48 ns edge into 140 fF. The value of 1.5 ns is about a fifth of the 7.299 ns core period. At that edge a
cell's delay is still close to the linear part of its tables, and a buffer placed by the repair costs less delay than
the slow edge it replaces.

The limit is set on the design in every repair stage (placement, post-tree repair, post-route, port ECO, timing ECO
and final ECO). It is not part of the mode constraints, because a design limit also binds the ports and the bond pads,
whose edges are the board's (3.5 ns into the input pads at the slow corner, section 2.2) and which no repair can
change. Sign-off leaves only the pads' own pad pins out of its slew check, so it would judge the ports and bond pads
against the limit. Sign-off therefore does not hold the 1.5 ns limit, and the flow's own report does. The SRAM pins
(0.476 ns and 1 ns) and the clock pins keep their lower limits, and the clock pin target of 150 ps at typical is met by
the clock tree stage and the port ECO.
