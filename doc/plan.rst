.. ===========================================================================
.. plan.rst : Pennant-RBC design, clocking and floorplan
.. ===========================================================================

====================================
Pennant-RBC Design Specification
====================================

Pennant-RBC is the scrub and rebuild engine of a stand-alone SATA RAID-5 bridge, built as one flat IHP SG13G2 chip
with a pad ring. It sits between a host-side SATA link chip and four drive-side SATA link chips (three members and a
spare), each reached over an 8-bit half-duplex port at 100 MHz. The core runs at 137 MHz (7.299 ns) and holds nine
SRAM macros. The pins, packets and registers are specified in the Pennant-RBC Interface Specification, and the
targets in the Pennant-RBC requirements. Figures in this document marked as estimates rest on typical or
abstract views or on assumed activity. Measured figures are in the README's results table.

1. Design
=========

1.1 Data flow
-------------

Every port byte is captured on the far end's forwarded clock (``P_rx_clk``) by ``port_phy``, which passes it through
an 8-entry Gray-coded FIFO into ``io_clk``. On the host port, ``host_link`` parses the packets. A command goes to
``cmd_table`` in the core domain, write data goes into the host write staging SRAM through its port B, and
configuration packets reach ``cfg_regs`` through a register handshake that never uses a staging SRAM.

``cmd_table`` splits each command at chunk boundaries into pieces and each piece into steps of at most one 1 KiB
window. Each step is compared with the older entries and with the sweep windows on its stripe. ``stripe_map`` turns
the host LBA into stripe, data member, parity member and member LBA, and ``region_map`` gives the map decision
(section 3). The ``arbiter`` grants each step its member ports and staging buffers and starts the member operations
through the four ``member_link`` units, which move sector data through each member's staging SRAM.

``xor_unit`` moves data between staging SRAMs on their port A, one 32-bit word per core cycle. It computes new parity,
reconstructs data of a failed member, and builds each rebuilt window in one of its two window SRAMs. ``sweep_seq``
walks the members window by window for scrub and rebuild and competes for member bandwidth through the ``arbiter``.
Read data leaves through the host read staging SRAM and ``host_link`` as ``RDATA`` packets.

Every staging SRAM is a two-port macro. Port A runs on ``core_clk`` and port B on the port side, so the staging
buffers are the only data path between the two clock families. Control crosses through synchronized handshakes.

1.2 Ownership of the staging buffers
------------------------------------

Each staging buffer is owned by one side at a time, so both ports of a macro never meet on one word. The host write
staging belongs to ``host_link`` from the acceptance of a write request until ``wdata_done``. The host read staging
belongs to ``host_link`` from the acceptance of a read request until ``rdata_done``. A member's staging buffer belongs
to its ``member_link`` from the acceptance of an operation until ``op_done``. At all other times the core owns the
buffer through port A.

2. Units
========

The core is built from the units in the following table, listed in data-flow order. Cell counts are estimates for the
synthesized netlist at ``CMD_DEPTH`` = 16, before scan insertion and repair.

===============  ===========================  ========  ==================================================  ==========
Unit             Instances                    Clock     Function                                            Cells
===============  ===========================  ========  ==================================================  ==========
``port_phy``     ``u_port_host``,             rx, io    Capture, 8-entry Gray FIFO, falling-edge launch,    900 each
                 ``u_port_m0`` to ``m3``                bus turnaround, pad enables, clock muxes
``host_link``    ``u_host_link``              io, core  Host packets, staging port B, configuration         2,500
                                                        handshake, port reset
``member_link``  ``u_member_link0`` to ``3``  io, core  Member packets, operation id, timeout, abort        1,100 each
``stage_buf``    ``u_stage_host_wr``,         core, io  2P 256x32 macro, stage clock switch, read           250 each
                 ``u_stage_host_rd``,                   registers, BIST cut and compare
                 ``u_stage_m0`` to ``m3``
``cmd_table``    ``u_cmd_table``              core      ``CMD_DEPTH`` entries, chunk split, steps,          9,000
                                                        stripe compare with older entries and the sweep
``stripe_map``   ``u_stripe_map``             core      LBA to stripe, members, member LBA and region       1,200
``region_map``   ``u_region_map``             core      1P 256x64 map macro, lookup pipeline, bit updates   1,000
``arbiter``      ``u_arbiter``                core      Per-member queues, foreground first, sweep share,   2,500
                                                        buffer grants
``sweep_seq``    ``u_sweep_seq``              core      Scrub and rebuild walk, retries, region completion  1,500
``xor_unit``     ``u_xor_unit``               core      Data mover, XOR, two 1P 256x32 window macros        1,500
``cfg_regs``     ``u_cfg_regs``               core      Registers, alert, port resets, MBIST fence          1,500
``mbist_ctrl``   ``u_mbist_ctrl``             core      March C- sequencer, BIST bus, result, cycle count   2,500
Total                                                                                                       33,600
===============  ===========================  ========  ==================================================  ==========

The total lies 5% above the requirements' estimate of 32,000 cells. ``cmd_table`` holds over a quarter of it, so
``CMD_DEPTH`` is the sizing parameter (8 to 24 accepted). The first synthesis gave 43,421 cells at a depth of 16 and
36,705 at 8, with about 760 cells for each entry, so the depth is set to 8, the value nearest the planned 32,000 cells
(run synth-depth). SRAMs, clock gates, clock muxes, the stage clock switch, synchronizers and reset synchronizers
stand behind wrapper modules.

3. Data Layout and Map Decision
===============================

The stripe layout, the member LBA and the region of a host LBA are specified in the Pennant-RBC Interface
Specification, section 5.1. The region map holds one bit for each of the 16,384 regions of a member (2^32 sectors in
128 MiB regions). The map macro has 256 rows of 64 bits, so a host LBA ``L`` selects row ``L[32:25]`` and bit
``L[24:19]``. A piece never crosses a region because a chunk (128 sectors) lies inside one.

The map decision takes three core cycles, counted from the edge E0 at which the step is registered in the core domain.
The registers at each edge are listed in the following table.

=====  ===================================================================================================
Edge   Registered
=====  ===================================================================================================
E0     The step (tag, opcode, LBA, sector count). The row ``L[32:25]`` is wired from this register to the map
       macro's address pins.
E1     The map macro samples the row. The stripe arithmetic (stripe, data and parity member, member LBA) is
       registered beside it.
E2     The 64-bit row is registered in the wrapper's read register, beside the macro.
E3     Bit ``L[24:19]`` is selected, compared with the failed member and the step's members, and the decision
       is registered.
E4     The step slot loads its plan (member operations) from the decision and leaves its map state.
=====  ===================================================================================================

No logic can be placed between the macro and its read register. The macro's clock-to-output is 5.3 ns at the slow
corner (macro Liberty, estimate), and with the 5% derate (0.27 ns), the register's setup (0.18 ns) and the setup
uncertainty (0.22 ns) only 1.33 ns of the 7.299 ns period is left, or about 2.0 ns with the clock advance of
section 5.4. A 64:1 select takes three levels of 4:1 multiplexers plus the member compare and the wire from the
central macro, so the select gets a cycle of its own.

A sweep update of a map bit is a single masked write. When it meets a lookup at the macro's single port, the lookup goes
first and the update waits. A bit set by an update that is still waiting or in flight is merged into the decision by a
compare of row and bit (the bypass of the Pennant-RBC Interface Specification, section 9). The step slot therefore loads
its plan at E4 in every case, one cycle inside the specification's five. An RTL assertion holds the fixed latency, and
``make check-map-decision`` measures it from E0 on reads and writes with a healthy array, a failed member and a running
rebuild, over rebuilt and unrebuilt regions (4 cycles on every step).

4. Operation and Ordering
=========================

Commands, steps and their member operations follow the Pennant-RBC Interface Specification, sections 5.2 to 5.4. The
outcome of every pair of requests that meet on one resource is listed there in section 9. The internal rules that
deliver that order are these:

* ``cmd_table`` reserves every stripe of a command's remaining range against younger commands. A step starts only when
  no older entry has unfinished range on its stripe and no sweep window is open or waiting there.
* Each sweep window enters the stripe compare as the youngest entry. It waits for every older piece on its stripe and
  holds every younger step there until the window's member writes have completed. ``cmd_table`` keeps a record for
  each of the two windows that can be under way.
* An operation is granted every buffer that it needs (host staging space and each member's staging buffer) at once or
  not at all, in age order. Write data is requested from the host only into space reserved for a piece that already
  holds its member buffers. This keeps crossed read-modify-writes (data on m0 with parity on m2, and the reverse) from
  deadlocking.
* The ``arbiter`` serves foreground operations first and holds the sweep to the programmed share of each member's bus
  time. A sweep operation that has waited a whole accounting window is granted next, so a rebuild completes under a
  saturated host load.

During a rebuild the data mover reads both survivors' staging buffers on port A in the same cycle and writes their XOR
into one window SRAM. A 1 KiB window is 256 words, so the XOR takes 256 cycles plus the read latency of two cycles and
the XOR register, about 260 cycles against the limit of 512. The full window waits there until the spare's staging
buffer is free, then drains into it, and the next window reads its survivors during the spare write. At most one rebuilt
window waits in a window SRAM, so the other always serves foreground steps. At 548 MB/s (4 bytes a core cycle) the XOR
is more than five times faster than any port.

The ordering between foreground writes, the sweep window and the map bits is the block's main hazard. It is
model-checked in Murphi (``make model``) with one model of the messages and one of the lookup and conflict pipeline,
before the RTL of ``cmd_table``, ``arbiter`` and ``sweep_seq``. Both models hold one sweep window at a time, so the
second window under way is covered by the testbench alone.

5. Clocks and Resets
====================

5.1 Clocks
----------

The clocks and their reach are listed in the following table.

================  ==========  =====================  ================================================================
Clock             Period      Source                 Drives
================  ==========  =====================  ================================================================
``core_clk``      7.299 ns    Pad                    Core units, port A of every staging macro, window and map macros,
                                                     ``mbist_ctrl``, every BIST clock pin
``io_clk``        10 ns       Pad                    ``host_link``, ``member_link``, port B of the staging macros
                                                     through the stage clock switch, launch flops, forwarded clocks
``P_rx_clk`` (5)  10 ns       Pad, asynchronous      Capture flops and the write side of the port's receive FIFO
``P_tx_clk`` (5)  10 ns       ``io_clk``, generated  The far end's capture
                              on the output port
================  ==========  =====================  ================================================================

``core_clk`` and ``io_clk`` are asynchronous to each other, and every ``P_rx_clk`` is asynchronous to both.
``io_clk`` has a duty cycle of 45 to 55%, and the falling-edge launch is timed at both ends.

5.2 Clock structure
-------------------

Every clock that a test mode moves passes a ``clock_mux`` wrapper (one ``sg13g2_mux2_1``). ``u_io_clock_mux`` in
``rbc_core`` selects ``core_clk`` instead of ``io_clk`` while ``test_mode`` is high and drives the net
``io_clk_muxed``, which clocks every io-domain unit. Each ``port_phy`` has its own ``u_rx_clock_mux`` for
``P_rx_clk``. In shift mode every domain therefore runs on ``core_clk``.

Port B of each staging macro is clocked through ``u_clock_switch``, a glitch-free ``stage_clock_switch``. It holds one
``sg13g2_slgcp_1`` clock gate per clock. The two enables are cross-coupled through two-flop synchronizers and change
on the rising edge of their own clock, and the two gated clocks are ORed into ``b_clk``. The switch selects
``core_clk`` when the io-domain copy of ``mbist_active`` (``u_mode_sync``) is high. In test mode the io gate is forced
open and the core gate closed, because both inputs then carry ``core_clk``. The port-B read register is clocked by
``b_clk`` itself, so the switch is common to launch and capture of port-B read data in every mode.

A switch built from plain AND gates needs its enable flops on the falling edge, so that an enable never changes while
its clock is high. The clock gate's latch already holds the enable while the clock is high, so the enable flops use
the rising edge and their inputs get a whole cycle. With falling-edge flops the enables had half a cycle, and 95
setup and 62 recovery endpoints failed by up to 0.447 ns in run signoff-02. Every switch has its own select
synchronizer and its own reset synchronizer in each domain, placed beside it. Synthesis keeps them separate, because
one shared copy sent the synchronized nets across the die. A select must be held for at least 8 ``io_clk`` cycles,
because a shorter pulse can open both gates (Pennant-RBC Design Review, finding W3). ``mbist_active`` changes only on
host packets, which are far longer apart. ``test_mode`` may change only with both clocks stopped low, and test mode is
left under ``rst_n`` (Pennant-RBC Design Review, finding W6).

Port outputs (data, ``P_frame`` and both pad enables) launch on the falling edge of ``io_clk_muxed``, from flops
clocked by ``u_launch_clock_invert`` (one ``sg13g2_inv_1``). Each ``P_tx_clk`` is ``io_clk_muxed`` passed through
``u_tx_delay``, a chain of four ``sg13g2_dlygate4sd3_1`` cells (about 1.5 ns at the typical corner), and an
``sg13g2_IOPadOut16mA`` pad. The derivation of the chain length follows in section 5.3.

5.3 Port output window
----------------------

The far end captures on the rising edge of ``P_tx_clk`` that follows the launch, with 4.5 ns setup and 1.0 ns hold
at the pins. With the setup uncertainty of 0.30 ns and the hold uncertainty of 0.05 ns, an output must change
between 1.05 ns and 5.2 ns after the preceding rising edge of ``P_tx_clk`` at the pins. The pad delays of data and
clock nearly cancel, so the change lies half a period after the forwarded edge, plus the inverter and flop, minus the
delay chain. The following table gives the figures from the kit's Liberty at 10 pF, for a falling edge at 5.0 ns and
without clock-tree skew (estimate).

==============================================  ===========  ===========  ===========
Quantity (ns)                                   Slow         Typical      Fast
==============================================  ===========  ===========  ===========
Inverter and launch flop clock-to-output        0.44..0.52   0.29..0.35   0.20..0.24
Data or enable pad, ``sg13g2_IOPadInOut16mA``   4.15..4.44   2.38..2.74   1.57..1.92
Delay chain, four cells                         2.43..2.46   1.55..1.57   1.07..1.09
Clock pad, ``sg13g2_IOPadOut16mA``, rising      4.36..4.38   2.65..2.67   1.86..1.87
Change after ``P_tx_clk``, 50% duty cycle       2.84..3.17   3.43..3.89   3.82..4.22
Change after ``P_tx_clk``, 45 to 55% duty       2.34..3.67   2.93..4.39   3.32..4.72
Hold margin (1.05 ns), 5% derates               0.71         1.53         2.03
Setup margin (5.2 ns), 5% derates               0.94         0.45         0.23
==============================================  ===========  ===========  ===========

The slow corner with a 45% duty cycle sets the hold side and the fast corner with a 55% duty cycle the setup side,
because the chain scales with the corner while the half period does not. One cell moves the window by 0.56 ns at the
slow corner and 0.24 ns at the fast corner. Three cells leave no setup margin at the fast corner after derates, and
five cells leave 0.13 ns of hold margin at the slow corner, so four cells centre the change best.

On the routed chip the host port's pad enables came out slower than its data, and the host's output setup at the
fast corner missed by 0.17 ns while its slow hold kept 0.77 ns (run signoff-04). The port ECO stage therefore measures
every output pin's window at the three corners on the sign-off extraction and adds delay cells to a port's forwarded
clock where they widen the port's narrowest margin. The host port takes one ``sg13g2_dlygate4sd3_1``, which left
+0.091 ns of fast setup (sign-off, run signoff-06) and +0.118 ns of slow hold (the flow's port report of the same
database). The other ports keep their chains.

The pad-enable release follows its own arc, which is 2.0 to 2.6 ns at the slow corner against 4.3 ns for data. A
release launched with the data would change the pins about 0.9 ns before the hold limit at the slow corner. The
enable is therefore released one cycle after the cycle that follows the turnaround marker, when the far end ignores
the bus (Pennant-RBC Interface Specification, section 3.2), and its hold check is relaxed by one cycle with a written
reason and a testbench assertion.

Inputs change 1.0 to 4.5 ns after the far end's forwarded edge and are captured on the next rising edge of
``P_rx_clk``. The setup side has more than 4 ns to spare. On the hold side the clock mux and the tree from the clock
pad to the capture flops may take about 0.9 ns at the slow corner, so each port's capture and launch flops are placed
beside its pads on a short local tree (estimate).

5.4 SRAM clock advance and hold budget
--------------------------------------

The macros' input hold requirements exceed the clock-to-output of the flop that drives them. The budget for one
address and one data pin driven straight from an ``sg13g2_dfrbp_1`` with an ideal clock is given in the following
table (kit Liberty, estimate at the macro).

==========================================  ============  ============
Quantity (ns)                               Slow          Fast
==========================================  ============  ============
Flop clock-to-output, light load            0.35..0.36    0.16..0.17
Address hold requirement (``A_ADDR``)       0.90          0.42
Data hold requirement (``A_DIN``)           0.90          0.37
Hold uncertainty                            0.05          0.05
Shortfall without advance, address / data   0.59 / 0.60   0.31 / 0.25
==========================================  ============  ============

Without a remedy every register-to-macro input would need hold delay, about 2,300 buffers in the channels (estimate).
Instead the ``core_clk`` pins of every macro (``A_CLK`` and the BIST clock pins) are hung about two buffer levels
higher in the tree after clock tree synthesis, which makes them 0.7 ns early at the slow corner and about 0.3 ns early
at the fast corner, since buffer delays scale by about 2.3 between the corners. That covers the shortfall at the slow
corner and leaves the address pins at the fast corner about even, where the wire across the channel supplies the
margin and hold repair takes any rest. Setup at the macro inputs has over 5 ns to spare, because the macros' setup
requirements are negative. Each read path gains the same 0.7 ns, so the read register after the 5.3 ns clock-to-output
keeps about 2.0 ns at the slow corner.

``B_CLK`` of each staging macro sits behind the stage clock switch, about 0.66 ns of gate and OR delay at the slow
corner, while the requests on port B come from link flops on ``io_clk_muxed``. The advance cannot reach those pins,
and their shortfall grows to about 1.3 ns at the slow corner and 0.6 ns at the fast corner (estimate). These 43 pins
of each staging macro (address, data and the three enables, 258 in all) are repaired with delay cells after clock tree
synthesis, about three ``sg13g2_dlygate4sd3_1`` cells each (about 770 cells, within the repair allowance of
section 8.1), because port B has 10 ns of setup room.

5.5 Resets
----------

``rst_n`` asserts asynchronously in every domain and is released by a ``reset_sync`` wrapper (two flops) in each
domain, as the Pennant-RBC Interface Specification requires in section 8. The reset domains are listed in the
following table.

======================  ============================================  =================================
Domain                  Synchronizer                                  Release
======================  ============================================  =================================
``core_clk``            ``reset_sync`` in the core and each wrapper   Within 3 ``core_clk`` cycles
``io_clk_muxed``        ``reset_sync`` in each link and wrapper       Within 3 ``io_clk`` cycles
``P_rx_clk`` (5)        ``reset_sync`` in each ``port_phy``           Within 3 cycles of that clock
Launch flops (5)        ``reset_sync`` on the inverted ``io_clk``     Within 3 ``io_clk`` cycles
Stage clock switch (6)  One ``reset_sync`` for each input clock       Within 3 cycles of each clock
======================  ============================================  =================================

While ``test_mode`` is high, each ``reset_sync`` passes ``rst_n`` straight through, so every flop's reset is
controlled from the pin during scan. A port reset from ``CONTROL`` resets that port's io and receive logic together
with its core-side handshake, through a handshake between the domains. The pads and the receive side take the hold
at once, and the link's io logic takes it through a synchronizer, so that its reset asserts just after an ``io_clk``
edge. The hold is also set while the core is in reset. The port drives nothing and ignores ``P_frame`` until both
sides are released. ``rst_n`` and ``alert`` are bounded by a maximum delay of 7.0 ns in the constraints, as is every
crossing.

5.6 io_clk distribution
-----------------------

The ``io_clk`` tree is built over every io-domain register and then carries the five ports' launch registers on
branches of their own, as drawn below. The launch registers of a port sit beside its pads behind the launch inverter,
a strong buffer and a leaf buffer, which together take about 0.5 to 0.6 ns at the slow corner. A tap buffer for each
port is hung on the tree's trunk or an upper branch, chosen so that the launch registers reach the mean arrival of the
io registers, and repeaters every 300 um carry the branch to the port. The forwarded clock's delay line hangs on the
same tap buffer, so data and forwarded clock leave the tree at one point and the port window of section 5.3 is kept.
A delay cell between the root buffer and the trunk holds the io registers back by about 0.3 ns at the slow corner, so
that the taps of m0 and m2, which lie farthest from the root, can reach the mean from the root net.

::

    io_clk pad -- u_io_clock_mux -- root buffer -- delay cell -- trunk (balanced tree over all io registers)
                                                                   |
                                   +-------------------+-----------+-----------+-------------------+
                                   |                   |                       |                   |
                                tap (host)          tap (m0, m1)            tap (m2, m3)        leaf branches
                                   |                   |                       |                (link, FIFO and
                             repeaters, 300 um   repeaters, 300 um       repeaters, 300 um       switch registers)
                                   |                   |                       |
                        +----------+----------+        ...                    ...
                        |                     |
                   launch inverter       u_tx_delay
                   buffer, leaves             |
                        |                P_tx_clk pad
                   launch registers

At the clock tree stage of run signoff-03 (placement parasitics), the launch registers of the five ports land 0.09 to
0.66 ns after the io mean (1.40 ns in run signoff-02). On the routed chip sign-off puts the io mean at 2.14 ns, not the
2.73 ns of the placement estimate, so the launch registers land 0.7 to 1.23 ns late (run signoff-04). Two causes add
to the estimate's error. The launch registers take the falling edge, which the ``io_clk`` input pad passes about
0.5 ns later than the rising edge at the slow corner, and the taps of the host, m1 and m3 hang on branches in the
middle of the core, so their clock runs from the root buffer beside the ``io_clk`` pad to the centre and back out.

The taps are therefore set again on the routed chip, in the port ECO stage (``make port-eco``), which runs after
postroute and ahead of the timing ECO, so that the timing ECO repairs the io paths that the moved taps shift.
Each round extracts the chip as sign-off does and measures, one corner to a session, the launch registers' arrival
from the ``io_clk`` pad for the falling edge against the mean of the rising-edge io registers. A port more than
0.25 ns from the mean at the slow corner gets the tree net whose arrival, plus a delay that grows with the distance to
the tap (fitted to the present taps, about 0.2 ns per 300 um repeater stage at the slow corner), puts it on the mean.
Its old repeaters are removed and new ones placed every 300 um. The host, m1 and m3 taps move to the root net, and
the m0 and m2 taps to the trunk below the root's second buffer, which is the earliest net that reaches the south
half of the core. Because the forwarded clock leaves the tree at the same tap, the output windows move by the clock
reconvergence credit of the shorter common path only, about 0.03 ns at the slow corner.

6. Modes
========

Each mode has its own constraint file, and the reason for each exception is given in the Pennant-RBC Timing
Constraints. The chip is timed in the three modes listed in the following table.

=========  ===========  ================  ======================================================================
Mode       test_mode    mbist_active      Clocks and checks
=========  ===========  ================  ======================================================================
func       0            0                 All seven input clocks and five forwarded clocks. Port budgets of the
                                          interface timing. Port B of the staging macros on ``io_clk``.
shift      1            not used          Every domain on ``core_clk`` at 50 ns. ``scan_en`` free, so shift and
                                          capture are both timed. Ports at 10 to 40% of the period.
mbist      0            1                 As func, with port B of all six staging macros on ``core_clk``
                                          through the stage clock switch.
=========  ===========  ================  ======================================================================

In func and mbist the input of each switch's output OR that comes from the gate the mode keeps closed is held low by
case analysis, so that exactly one clock passes each switch while both gate enables are timed. Port B's functional pins are cut at the macro by the synchronized mode in
mbist, and the BIST capture is cut in func, so no path crosses between the two clocks at a macro in any mode.

7. Test
=======

7.1 Scan
--------

Scan replaces every flop with ``sg13g2_sdfrbp_1`` and stitches eight chains by location after global placement, with
lengths within 10% of each other. While ``test_mode`` is high, ``scan_in[7:0]`` enter on the ``m0_data[7:0]`` pads,
which then only receive, and ``scan_out[7:0]`` leave on the ``m2_data[7:0]`` pads, which then always drive. The
muxing sits in ``rbc_chip``. No chain ends on the first stage of a synchronizer.

The scan outputs are timed against ``m2_tx_clk``, which carries the scan clock in shift mode, and must change between
5.05 ns and 29.70 ns after its rising edge at the pin (10% and 40% of 50 ns, with the uncertainties). A chain that
ended on a rising-edge flop would change the pins 1 to 2 ns before the forwarded edge of the same scan clock edge,
because the forwarded clock passes the delay chain and the scan path passes only a flop and a multiplexer before pads
of nearly equal delay. Each chain therefore ends on a lockup latch (``sg13g2_dllrq_1``, transparent while the clock is
low), which moves the change half a period later, to about 24 ns, with about 6 ns left at the slow corner (estimate).

With about 6,000 flops (estimate, section 8.1) a chain is about 750 flops long, and one shift of a pattern takes about
37.5 us at 20 MHz. Measured chain lengths are in the README's results table.

7.2 Memory BIST
---------------

``mbist_ctrl`` runs March C- on all nine macros through their BIST ports. The sequence is w0, then r0 w1 ascending,
r1 w0 ascending, r0 w1 descending, r1 w0 descending and r0, which is ten operations for each of the 256 words. A read
and a write to one word run in consecutive cycles, since the written value never depends on the read. The macros are
tested in parallel through port A first, then the six two-port macros through port B. The BIST bus is registered once
beside each macro, and each macro's read data is compared beside it. The cycle count is derived in the following
table.

=================================================  =============
Phase                                              Core cycles
=================================================  =============
Clear of the fail flags                            1
March C- through port A, nine macros, 10 x 256     2,560
March C- through port B, six macros, 10 x 256      2,560
Drain of the compare pipeline                      8
Start to done, with the start cycle                about 5,130
=================================================  =============

The stage clock switch has moved port B to ``core_clk`` within about ten cycles of ``mbist_active``, long before the
port-B pass starts. The estimate of 5,130 cycles is a sixth of the limit of 30,000. The measured figure
(``FIGURE mbist_cycles``) is in the README's results table.

8. Floorplan
============

8.1 Core and die size
---------------------

The core is sized for 53% utilization (cells and macros over the core area) with a height of 1.4 times its width.
The macro areas come from the kit's LEF views. The cell area is estimated from about 6,000 scan flops
(``sg13g2_sdfrbp_1``, 68.9 um2) and 27,600 other cells at an average of 10 um2 (a two-input gate is 7.3 um2), plus
8% for repair buffers. The derivation is given in the following table.

=====================================  ==================  ================================================
Item                                   Value               Derivation
=====================================  ==================  ================================================
2P 256x32 macros (6)                   0.5776 mm2          702.83 x 136.97 um each
1P 256x32 macros (2)                   0.0990 mm2          416.64 x 118.78 um each
1P 256x64 macro (1)                    0.0932 mm2          784.48 x 118.78 um
Macro area                             0.770 mm2
Cell area (estimate)                   0.75 mm2            0.414 + 0.276 mm2, plus 8%
Core area at 53%                       2.868 mm2           (0.770 + 0.75) / 0.53
Core width                             1,430.40 um         Square root of area / 1.4, 2,980 sites of 0.48 um
Core height                            2,003.40 um         1.4 x width, 530 rows of 3.78 um
Ring depth                             380 um              Seal ring 70, bond pad 70, pad cell 180 and core
                                                           margin 60 um (core ring 30 um, pad nets 30 um)
Die                                    2,191 x 2,764 um    Core plus twice the ring depth, whole microns
=====================================  ==================  ================================================

The core is resized from measured areas, so that the finished chip comes to 53%. Run signoff-02 placed 1,653,322 um2
of cells and macros, and its later stages added 110,969 um2 of tree buffers, hold and slew buffers, port delay cells
and antenna diodes. With 4,569 um2 more for the stage clock switches' own synchronizers, the core needs 3,337,472
um2. The floorplan stage built a core of 1,541.76 x 2,158.38 um (3,212 sites, 571 rows) and a die of 2,302 x 2,919
um (6,719,538 um2, within the die-area goal of 6,730,000 um2) for releases 1.0 to 1.2. Release 1.3 builds its clock
trees to their load, which takes 50,491 um2 out of the global route stage (1,726,019 against 1,776,510 um2, record
cts-04, trial h). With release 1.2's 12,425 um2 from global route to the finished chip, the finished chip is
estimated at 1,738,444 um2, so the core is 1,530.72 x 2,143.26 um (3,189 sites, 567 rows, 3,280,731 um2) and the die
2,291 x 2,904 um (6,653,064 um2). The die is set by the core, not by the pads (section 8.2). The floorplan check judges a placed database with the 111,000 um2 still to come, and a finished one as it is.

8.2 Pad ring
------------

The ring holds 73 pads (61 signal pads and 12 supply pads) for a 100-lead QFP. Every pad cell is 80 um wide and
180 um deep, and the pads abut at an 80 um pitch where a side is full. Corner cells are 180 um square and sit 140 um
inside the die edge, behind the seal ring and the bond pads. The sides are listed in the following table.

=======  ==========  ======  ================================================  ==========  ===========
Side     Signal      Supply  Groups                                            Row need    Row length
=======  ==========  ======  ================================================  ==========  ===========
North    14          4       Host port, ``core_clk``, ``io_clk``, ``rst_n``,   1,440 um    1,551 um
                             VDD, VSS, IOVDD, IOVSS
East     22          2       m0, m1, IOVDD, IOVSS                              1,920 um    2,124 um
South    3           4       ``test_mode``, ``scan_en``, ``alert``, two VDD    560 um      1,551 um
                             and VSS pairs
West     22          2       m2, m3, IOVDD, IOVSS                              1,920 um    2,124 um
=======  ==========  ======  ================================================  ==========  ===========

The row length is the die side less two corner depths of 320 um. East and west are the fullest sides, and would set
the die height only for a core under 1,800 um tall. Within each side the pads keep their port together, with the
port's clocks and ``P_frame`` in the middle of its data pins, so that the capture and launch flops sit in one place.
The pad order is fixed by the floorplan stage of the flow and is listed in the Pennant-RBC Integration Notes,
section 2.

8.3 Macro placement
-------------------

Every macro has all its signal pins on one long edge, on Metal2, and blocks Metal1 to Metal4. The macros follow the
data flow, and each pin edge faces the core centre. Their placement is listed in the following table.

==============================  ====================  ==============  ============  ============================
Instance (``u_sram`` inside)    Macro                 Place           Orientation   Pin edge faces
==============================  ====================  ==============  ============  ============================
``u_stage_m2``, ``u_stage_m3``  2P 256x32             West wall,      R90           East
                                                      m2 below m3
``u_stage_m0``, ``u_stage_m1``  2P 256x32             East wall,      R270          West
                                                      m0 below m1
``u_stage_host_wr``             2P 256x32             North edge,     R0            South
                                                      west
``u_stage_host_rd``             2P 256x32             North edge,     R0            South
                                                      east
``u_map_ram``                   1P 256x64             Centre column,  R270          West
                                                      upper
``u_window0``                   1P 256x32             Centre column,  R270          West
                                                      lower
``u_window1``                   1P 256x32             Centre column,  R90           East
                                                      lower
==============================  ====================  ==============  ============  ============================

The member staging macros stand on the side walls, turned so that their 703 um length runs north to south. The west
wall starts above the keep-out, and the east wall is level with it. The host staging macros sit side by side along
the north edge, pins facing south, since the core is at least 1,450 um wide. At 1,530.7 um it holds two macros of
702.83 um and a gap of 124.7 um for the north pad nets (136 um on the 1,541.8 um core of release 1.2).

The map and the two windows stand upright in one column at the core centre. Lying flat, the map (784 um) and the
window pair (853 um) closed Metal2 and Metal4 over most of the width between the walls, and the global route
overflowed in the two channels beside them (runs grt-01 and fp-trial-01). Upright, they close only Metal3, and
Metal5 crosses them. The map stands in the upper part of the column with its pins facing west, 100 um below the
host macros' pin channel. The windows stand back to back 200 um below it, window 0 facing west and window 1 east. The
two bands carry the east-west nets on Metal3, and the core logic fills the core on both sides of the column.

A channel of at least 40 um is kept free of cells in front of every pin edge, for the functional bus and the BIST bus
of each macro, and 10 um of clearance on the other edges. The channels are never capped by a blockage on the routing
layers.

8.4 Keep-out
------------

A square at the core's south-west corner, 15% of the core width on a side (231.36 by 234.36 um on the site and row
grid), is kept free of cells, macros and signal wiring on Metal1 to Metal5. It is reserved for a process and
temperature monitor at the next mask set. The keep-out crowds the m2 and m3 staging macros, which therefore start
above it.

8.5 Routing layers
------------------

Signals are routed on Metal1 to Metal5, with Metal1 used only for cell pins and short connections. Metal5 is horizontal,
so east and west pad nets cross the turned wall macros on it (137 um each), and east-west nets cross the centre column
on it. The north pad nets reach the core through the gap between the host macros. The power grid uses Metal5, TopMetal1
and TopMetal2, and the core ring uses TopMetal1 and TopMetal2. No signal or clock net runs above Metal5. The GDS carries
the seal ring and fill.

9. Power
========

9.1 Power estimate
------------------

The power of the chip at full load (all five ports at 100 MB/s, a rebuild running) is estimated in the following
table at the typical corner (1.2 V core, 3.3 V I/O).

============================  ========================================================  ==============
Contributor                   Basis                                                     Estimate (mW)
============================  ========================================================  ==============
Register clock pins           6,000 flops at 32 fJ a cycle (data steady), 5,000 on      25
                              ``core_clk`` and 1,000 on ``io_clk``
Clock tree                    7.5 fF for each sink at 1.2 V                             8
Logic                         27,600 cells, 10% toggling                                4
SRAM macros                   26 pJ a read, 33 pJ a write (macro Liberty), every        11
                              staging port and one window at 25 M words/s
Core (VDD)                                                                              about 50
Forwarded clocks              Five pads into 10 pF at 3.3 V and 100 MHz                 55
Port data and frame           45 pads driving half the time, random data, 10 pF         60
I/O (IOVDD)                                                                             about 115
============================  ========================================================  ==============

The I/O supply carries more than twice the core's power because every port output drives 10 pF at 3.3 V. The sign-off
power comes from the testbench's sustained workload on the final netlist with extracted parasitics.

9.2 Power grid and IR drop
--------------------------

The core is fed from three VDD and three VSS pads, one pair on the north side and two on the south side. The core
ring on TopMetal1 and TopMetal2 is connected to those pads. TopMetal1 stripes run north to south and TopMetal2 stripes
east to west over the whole core, and stacked vias take them down to the Metal1 rails of the cells. Metal5 straps
connect the macros' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), which are Metal4 stripes across each macro. On
the unturned macros the Metal5 straps cross the stripes. On the turned macros (the walls and the centre column) both
run east to west, so a Metal5 strap lies along a stripe with vias over its length, and the TopMetal1 stripes cross
the straps. There only every fourth stripe of each net gets a strap (about one strap every 23 um), so that Metal5
keeps tracks for the signals that cross those macros. With a strap on every stripe the global router found no
Metal5 track over them (run fp-col-01). The stripes are joined inside the macro.

The ring is 10 um wide for each net, with 5 um spacing, 5 um from the core. The stripes are 4 um wide at a 50.4 um
pitch on both top metals. The limit is a static drop of 3% on each rail, 36 mV on VDD and 36 mV on VSS at 1.2 V. At
about 42 mA (50 mW, estimate) the drop divides as follows (estimate):

* The north pad feeds the north side of the ring, about 14 mA spread over two arms of about 715 um of TopMetal2
  (1.45 mOhm/um), which drops about 4 mV in the ring.
* The TopMetal1 stripes alone (0.27 Ohm/square as a sheet) drop about 2 mV over the 2,003 um height, and the TopMetal2
  stripes in parallel bring the mesh below 1 mV.
* The Metal1 rails carry current only between neighbouring stripes and drop well under 0.1 mV.

The estimate of about 5 mV leaves most of the limit for the current concentrated at the macros and for the
workload's peaks. The pads' own current does not flow through the core grid. The measured drop is in the README's
results table.
