.. ===========================================================================
.. integration.rst : Pennant-RBC pinout, board, test and hand-off notes
.. ===========================================================================

====================================
Pennant-RBC Integration Notes
====================================

Pennant-RBC is the scrub and rebuild engine of a stand-alone SATA RAID-5 bridge. On the board it sits between the
host-side SATA link chip and four drive-side SATA link chips, three members and a spare, each connected to one of its
five 8-bit half-duplex ports. Behaviour at the pins is specified in the Pennant-RBC Interface Specification, and the
design in the Pennant-RBC Design Specification. These notes give what board design, chip integration and production test
need beyond them. Figures marked with a run name were measured in that run. The design is not signed off, and section 9
lists what is still missed.

1. Package and Supplies
=======================

1.1 Package and die
-------------------

The die is 2,291 by 2,904 um and carries 73 bonded pads, 61 for signals and 12 for supplies, in a 100-lead QFP. The
27 leads without a pad are left unconnected. The core is 1,530.72 by 2,143.26 um (3,189 sites of 0.48 um by 567 rows
of 3.78 um), and its lower left corner lies at (379.68, 378.00) um from the die's lower left corner. Every pad cell is
80 um wide and 180 um deep, stands 140 um inside the die edge and sits on its side in the order given in section 2.
The bond pads are 70 um square on TopMetal2, between the pad cells and the 70 um seal ring.

1.2 Supplies
------------

The supply nets and their pads are listed in the following table. All pads of one net must be connected, since each
feeds its own part of the ring.

=======  ===========  =====================================  =============================================
Net      Nominal      Pads                                   Feeds
=======  ===========  =====================================  =============================================
VDD      1.2 V        North 8, south 1, south 7              Core ring, core logic, SRAM macros and the
                                                             core side of the pad cells
VSS      0 V          North 12, south 2, south 6             As VDD
IOVDD    3.3 V        North 1, east 13, west 13              Pad drivers and input buffers
IOVSS    0 V          North 18, east 12, west 12             As IOVDD
=======  ===========  =====================================  =============================================

The supply rails on the die are listed in the following table. Only the pad ring carries IOVDD and IOVSS.

==============  ==========================  ===========================================  ======================
Rail            Layers                      Size and placement                           Nets
==============  ==========================  ===========================================  ======================
Pad ring        Rails of the pad cells,     Joined by abutment all round the die         VDD, VSS, IOVDD, IOVSS
                fillers and corners
Core ring       TopMetal1, TopMetal2        10 um per net, 5 um apart, 5 um outside      VDD, VSS
                                            the core, joined to every VDD and VSS pad
Core stripes    TopMetal1 (north-south),    4 um wide at a 50.4 um pitch over the        VDD, VSS
                TopMetal2 (east-west)       whole core
Cell rails      Metal1                      0.44 um along every placement row            VDD, VSS
Macro straps    Metal5                      2 um at a 20 um pitch on the unturned host   VDD, VSS
                                            staging macros, and on every fourth supply
                                            bar of the turned macros
==============  ==========================  ===========================================  ======================

The timing corners are 1.08 V and 3.0 V at 125 C (slow), 1.2 V and 3.3 V at 25 C (typical) and 1.32 V and 3.6 V at
-40 C (fast), so each supply must stay within the slow and fast values at the pads.

1.3 Power and IR drop
---------------------

Sign-off measures the power on the testbench's sustained workload with extracted parasitics, and the static drop of
the core grid fed at the three VDD and three VSS pads, one feed point on the core ring in front of each pad. The limit
is a static drop of 3% on each rail, 36 mV on VDD and on VSS. Release 1.2 (run signoff-09) drops 7.49 mV (0.62%,
VSS) and draws 256.7 mW on the workload, 164.1 mW of it in the pads and 49.7 mW in the clock trees (release 1.1, run
signoff-06: 7.04 mV, 252.4 mW).

Most of the power is drawn from IOVDD, because every port output drives 10 pF at 3.3 V (about 115 mW on IOVDD
against about 50 mW on VDD at full load, estimate of the Pennant-RBC Design Specification, section 9.1). The current
of the pads on IOVDD and IOVSS does not flow through the core grid and is not part of the drop.

2. Pinout
=========

2.1 Pad cells
-------------

Positions count along each side, west to east on the north and south sides and south to north on the east and west
sides. The order is fixed by the floorplan stage of the flow. Each port keeps its pads together, with its clocks and
``P_frame`` between its data pins. In the tables the pad cell names omit the common prefix ``sg13g2_IOPad``. The pad
cells of the kit are listed in the following table.

===========  =============  ========  ======================================================================
Pad cell     Direction      Drive     Notes
===========  =============  ========  ======================================================================
In           Input          none      No pull-up or pull-down
Out16mA      Output         16 mA     Used for the forwarded clocks and ``alert``
InOut16mA    Bidirectional  16 mA     No pull. Used for every ``P_data`` and ``P_frame`` pin
Vdd, Vss     Supply         none      Core supply
IOVdd        Supply         none      Pad ring supply
IOVss        Supply         none      Pad ring ground
===========  =============  ========  ======================================================================

The Liberty views of the kit at the slow corner limit the pad pin of ``InOut16mA`` to 2.19 pF and that of
``Out16mA`` to 2.10 pF. Their delay tables reach 10 pF (``InOut16mA``) and 15 pF (``Out16mA``). Every output is
timed into the board's 10 pF from those tables.

2.2 North side
--------------

The north side holds the host port, the clock and reset inputs, and one pair each of core and I/O supply pads. Its
pads are listed from west to east in the following table.

====  ================  ======  =========  =====  ======================
Pos.  Signal            Type    Pad cell   Drive  Instance
====  ================  ======  =========  =====  ======================
1     IOVDD             Supply  IOVdd      none   ``u_pad_iovdd_north0``
2     ``host_data[0]``  Inout   InOut16mA  16 mA  ``u_pad_host_data0``
3     ``host_data[1]``  Inout   InOut16mA  16 mA  ``u_pad_host_data1``
4     ``host_data[2]``  Inout   InOut16mA  16 mA  ``u_pad_host_data2``
5     ``host_data[3]``  Inout   InOut16mA  16 mA  ``u_pad_host_data3``
6     ``host_rx_clk``   Input   In         none   ``u_pad_host_rx_clk``
7     ``host_frame``    Inout   InOut16mA  16 mA  ``u_pad_host_frame``
8     VDD               Supply  Vdd        none   ``u_pad_vdd_north0``
9     ``core_clk``      Input   In         none   ``u_pad_core_clk``
10    ``io_clk``        Input   In         none   ``u_pad_io_clk``
11    ``rst_n``         Input   In         none   ``u_pad_rst_n``
12    VSS               Supply  Vss        none   ``u_pad_vss_north0``
13    ``host_tx_clk``   Output  Out16mA    16 mA  ``u_pad_host_tx_clk``
14    ``host_data[4]``  Inout   InOut16mA  16 mA  ``u_pad_host_data4``
15    ``host_data[5]``  Inout   InOut16mA  16 mA  ``u_pad_host_data5``
16    ``host_data[6]``  Inout   InOut16mA  16 mA  ``u_pad_host_data6``
17    ``host_data[7]``  Inout   InOut16mA  16 mA  ``u_pad_host_data7``
18    IOVSS             Supply  IOVss      none   ``u_pad_iovss_north0``
====  ================  ======  =========  =====  ======================

2.3 East side
-------------

The east side holds member ports m0 and m1 and one pair of I/O supply pads. Its pads are listed from south to north in
the following table.

====  ==============  ======  =========  =====  =====================  ============
Pos.  Signal          Type    Pad cell   Drive  Instance               In test mode
====  ==============  ======  =========  =====  =====================  ============
1     ``m0_data[0]``  Inout   InOut16mA  16 mA  ``u_pad_m0_data0``     scan_in[0]
2     ``m0_data[1]``  Inout   InOut16mA  16 mA  ``u_pad_m0_data1``     scan_in[1]
3     ``m0_data[2]``  Inout   InOut16mA  16 mA  ``u_pad_m0_data2``     scan_in[2]
4     ``m0_data[3]``  Inout   InOut16mA  16 mA  ``u_pad_m0_data3``     scan_in[3]
5     ``m0_rx_clk``   Input   In         none   ``u_pad_m0_rx_clk``
6     ``m0_frame``    Inout   InOut16mA  16 mA  ``u_pad_m0_frame``
7     ``m0_tx_clk``   Output  Out16mA    16 mA  ``u_pad_m0_tx_clk``
8     ``m0_data[4]``  Inout   InOut16mA  16 mA  ``u_pad_m0_data4``     scan_in[4]
9     ``m0_data[5]``  Inout   InOut16mA  16 mA  ``u_pad_m0_data5``     scan_in[5]
10    ``m0_data[6]``  Inout   InOut16mA  16 mA  ``u_pad_m0_data6``     scan_in[6]
11    ``m0_data[7]``  Inout   InOut16mA  16 mA  ``u_pad_m0_data7``     scan_in[7]
12    IOVSS           Supply  IOVss      none   ``u_pad_iovss_east0``
13    IOVDD           Supply  IOVdd      none   ``u_pad_iovdd_east0``
14    ``m1_data[0]``  Inout   InOut16mA  16 mA  ``u_pad_m1_data0``
15    ``m1_data[1]``  Inout   InOut16mA  16 mA  ``u_pad_m1_data1``
16    ``m1_data[2]``  Inout   InOut16mA  16 mA  ``u_pad_m1_data2``
17    ``m1_data[3]``  Inout   InOut16mA  16 mA  ``u_pad_m1_data3``
18    ``m1_rx_clk``   Input   In         none   ``u_pad_m1_rx_clk``
19    ``m1_frame``    Inout   InOut16mA  16 mA  ``u_pad_m1_frame``
20    ``m1_tx_clk``   Output  Out16mA    16 mA  ``u_pad_m1_tx_clk``
21    ``m1_data[4]``  Inout   InOut16mA  16 mA  ``u_pad_m1_data4``
22    ``m1_data[5]``  Inout   InOut16mA  16 mA  ``u_pad_m1_data5``
23    ``m1_data[6]``  Inout   InOut16mA  16 mA  ``u_pad_m1_data6``
24    ``m1_data[7]``  Inout   InOut16mA  16 mA  ``u_pad_m1_data7``
====  ==============  ======  =========  =====  =====================  ============

2.4 South side
--------------

The south side holds the test and alert pins and two pairs of core supply pads. Its pads are listed from west to east
in the following table.

====  =============  ======  ========  =====  ====================
Pos.  Signal         Type    Pad cell  Drive  Instance
====  =============  ======  ========  =====  ====================
1     VDD            Supply  Vdd       none   ``u_pad_vdd_south0``
2     VSS            Supply  Vss       none   ``u_pad_vss_south0``
3     ``test_mode``  Input   In        none   ``u_pad_test_mode``
4     ``scan_en``    Input   In        none   ``u_pad_scan_en``
5     ``alert``      Output  Out16mA   16 mA  ``u_pad_alert``
6     VSS            Supply  Vss       none   ``u_pad_vss_south1``
7     VDD            Supply  Vdd       none   ``u_pad_vdd_south1``
====  =============  ======  ========  =====  ====================

2.5 West side
-------------

The west side holds member port m2, the spare slot m3 and one pair of I/O supply pads. Its pads are listed from south
to north in the following table.

====  ==============  ======  =========  =====  =====================  ============
Pos.  Signal          Type    Pad cell   Drive  Instance               In test mode
====  ==============  ======  =========  =====  =====================  ============
1     ``m2_data[0]``  Inout   InOut16mA  16 mA  ``u_pad_m2_data0``     scan_out[0]
2     ``m2_data[1]``  Inout   InOut16mA  16 mA  ``u_pad_m2_data1``     scan_out[1]
3     ``m2_data[2]``  Inout   InOut16mA  16 mA  ``u_pad_m2_data2``     scan_out[2]
4     ``m2_data[3]``  Inout   InOut16mA  16 mA  ``u_pad_m2_data3``     scan_out[3]
5     ``m2_rx_clk``   Input   In         none   ``u_pad_m2_rx_clk``
6     ``m2_frame``    Inout   InOut16mA  16 mA  ``u_pad_m2_frame``
7     ``m2_tx_clk``   Output  Out16mA    16 mA  ``u_pad_m2_tx_clk``
8     ``m2_data[4]``  Inout   InOut16mA  16 mA  ``u_pad_m2_data4``     scan_out[4]
9     ``m2_data[5]``  Inout   InOut16mA  16 mA  ``u_pad_m2_data5``     scan_out[5]
10    ``m2_data[6]``  Inout   InOut16mA  16 mA  ``u_pad_m2_data6``     scan_out[6]
11    ``m2_data[7]``  Inout   InOut16mA  16 mA  ``u_pad_m2_data7``     scan_out[7]
12    IOVSS           Supply  IOVss      none   ``u_pad_iovss_west0``
13    IOVDD           Supply  IOVdd      none   ``u_pad_iovdd_west0``
14    ``m3_data[0]``  Inout   InOut16mA  16 mA  ``u_pad_m3_data0``
15    ``m3_data[1]``  Inout   InOut16mA  16 mA  ``u_pad_m3_data1``
16    ``m3_data[2]``  Inout   InOut16mA  16 mA  ``u_pad_m3_data2``
17    ``m3_data[3]``  Inout   InOut16mA  16 mA  ``u_pad_m3_data3``
18    ``m3_rx_clk``   Input   In         none   ``u_pad_m3_rx_clk``
19    ``m3_frame``    Inout   InOut16mA  16 mA  ``u_pad_m3_frame``
20    ``m3_tx_clk``   Output  Out16mA    16 mA  ``u_pad_m3_tx_clk``
21    ``m3_data[4]``  Inout   InOut16mA  16 mA  ``u_pad_m3_data4``
22    ``m3_data[5]``  Inout   InOut16mA  16 mA  ``u_pad_m3_data5``
23    ``m3_data[6]``  Inout   InOut16mA  16 mA  ``u_pad_m3_data6``
24    ``m3_data[7]``  Inout   InOut16mA  16 mA  ``u_pad_m3_data7``
====  ==============  ======  =========  =====  =====================  ============

3. Board Requirements
=====================

3.1 Port wiring and load
------------------------

Each port's data, ``P_frame`` and forwarded clocks run point to point to one link chip. The port timing of the
Pennant-RBC Interface Specification, section 2, holds at the chip's pins, and the output delays of 4.5 ns and -1.0 ns
include the far end's setup and hold and the flight time of data against the forwarded clock. The board must therefore
match the lengths of each port's data, ``P_frame`` and clock traces.

Every output and inout pin is timed into 10 pF, which the trace and the far end's pin together must not exceed. The
bidirectional pad's own pin adds 0.28 to 0.29 pF by corner inside the chip (its receiver and clamps; the bond pad and
the wire add nothing in the timer, record ``pad-cap-01``), so a full 10 pF board load lies just beyond the delay tables
of the bidirectional pads (section 9). The inputs of the port buses are timed with an edge of 1.6 ns (fast corner) to 3.5 ns
(slow corner) at the pin, the edge of the kit's 16 mA pad into 10 pF, so a far end must not deliver a slower edge.
The clock, reset and test inputs are timed as driven by a strong buffer (``sg13g2_buf_8``).

3.2 Pull-downs and static pins
------------------------------

Every ``P_frame`` (``host_frame`` and ``m0_frame`` to ``m3_frame``) needs a pull-down on the board, as the
Pennant-RBC Interface Specification requires in section 1. The bus floats for up to ten cycles at each turnaround
(section 3.2 there), and the pull-down keeps ``P_frame`` from starting a false packet. The old holder drives
``P_frame`` low before it releases the bus, so the resistor only holds a low level against leakage. A value of
10 kOhm serves and costs a driver 0.33 mA while it drives high.

``test_mode`` and ``scan_en`` have no pull inside their pads and must be tied low on the board for operation, or
driven low by the tester outside test. ``alert`` is an active-high output with a 16 mA driver. It changes at no
particular clock edge, and the board reads it as a level.

3.3 Absent link chips
---------------------

A port whose link chip is not fitted (usually the spare slot m3) still needs its ``P_frame`` pull-down. While its
``P_rx_clk`` does not run, its receive domain stays in reset and the port drives nothing (Pennant-RBC Interface
Specification, section 8). ``STATUS`` shows the port busy (bits 12 to 8), and the chip hands no operation to it until
it leaves reset, so a rebuild must not be started onto a spare slot that is not fitted. A step that needs member 0,
1 or 2 while its port is in reset waits for the port, so a member whose link chip is not fitted must be marked failed
in ``MEMBER_MAP``.

4. Clocking Requirements
========================

The setup uncertainties of the timing (0.22 ns on ``core_clk`` and 0.30 ns on the port clocks) must cover each
source's cycle-to-cycle jitter. The clock inputs are listed in the following table.

================  ===============  ==================  ===================================================
Clock             Frequency        Duty cycle          Requirement
================  ===============  ==================  ===================================================
``core_clk``      137 MHz          50%, as timed       Free-running, asynchronous to every other clock
                  (7.299 ns)
``io_clk``        100 MHz          45 to 55%           Free-running, asynchronous to ``core_clk``. Both ends
                  (10 ns)                              of the duty-cycle range are timed.
``P_rx_clk`` (5)  100 MHz          Set by the far end  Forwarded by the far end with its data,
                                                       free-running, within 1,000 ppm of ``io_clk``
================  ===============  ==================  ===================================================

``core_clk`` and ``io_clk`` need no phase or frequency relation, since every path between them passes a
synchronizer, a Gray-coded FIFO or a handshake. The same holds for the timing between each ``P_rx_clk`` and both,
although its frequency must stay within 1,000 ppm of ``io_clk`` (Pennant-RBC Interface Specification, section 2).

``io_clk`` sets the rate of every port. Its falling edge launches the port outputs, so a duty cycle outside 45 to
55% moves the output window of the Pennant-RBC Interface Specification, section 2. The five ``P_tx_clk`` outputs
carry ``io_clk`` after a fixed delay of about 1.5 ns at the typical corner, at its frequency, and run whenever
``io_clk`` runs. In test mode they carry ``core_clk`` instead (section 6.1).

5. Reset
========

5.1 Reset sequence
------------------

The chip is reset as follows:

#. Bring up VDD and IOVDD with ``rst_n``, ``test_mode`` and ``scan_en`` low.
#. Start ``core_clk`` and ``io_clk``, and let each link chip start its forwarded clock.
#. Hold ``rst_n`` low for at least 100 ns with the clocks running, then release it. ``rst_n`` asserts
   asynchronously and may change at any time, since each domain releases its reset through its own synchronizer.
   Reset every link chip with ``rst_n`` as well, because the operation ids restart at 0.
#. Each domain leaves reset within three cycles of its own clock. The chip then clears the region map in 256 core
   cycles (about 1.9 us) and answers commands that arrive before that with BUSY.
#. On each member port the chip takes the bus token after ``P_frame`` has been low for 600 cycles (6 us). On the host
   port the host reclaims the token by leaving the bus quiet for at least 700 cycles and then sending any packet
   (Pennant-RBC Interface Specification, section 3.3).
#. The host may read the ``ID`` register (0x52424301) to confirm that the chip is up.

``rst_n`` and a port reset release the pad drivers at once, without waiting for ``io_clk``, so the output window does
not apply to that release.

5.2 Reset of one domain
-----------------------

Every clock domain releases ``rst_n`` through its own two-flop synchronizer (Pennant-RBC Design Specification,
section 5.5), so a domain whose clock does not run stays in reset after ``rst_n`` is released while the others leave
reset and run normally. When its clock starts, the domain leaves reset within three of its cycles. No port accepts a
transfer while any logic behind it is in reset, and such a port drives nothing and ignores ``P_frame``. What each
domain does while it alone stays in reset is listed in the following table.

=====================  ==============================================================================================
Domain in reset        Effect
=====================  ==============================================================================================
``core_clk``           The core logic stays in reset, with the port A side of every staging macro and the map and
                       window macros. Every port has the core behind it and stays in reset with it, so no port
                       drives or accepts a packet. The core side of each stage clock switch keeps its gate closed, so
                       port B of the staging macros stays on ``io_clk``.
``io_clk``             The links and the launch flops of every port stay in reset, so no port drives or accepts a
                       packet, and the forwarded clocks do not run. The core leaves reset and clears the region map.
                       The io side of each stage clock switch keeps its gate open and its copy of the MBIST mode
                       low, so port B stays on the stopped ``io_clk``.
One ``P_rx_clk``       That port's capture domain stays in reset, and the port drives nothing and ignores
                       ``P_frame``. ``STATUS`` shows the port busy (bits 12 to 8), and the core hands it no
                       operation. The other ports, the core and the sweep run normally.
=====================  ==============================================================================================

Each stage clock switch has one reset synchronizer for each of its two clocks, beside it (Pennant-RBC Design
Specification, section 5.2). Its io enable resets open and its core enable closed, so after ``rst_n`` port B runs on
``io_clk``. The switch moves port B to ``core_clk`` only when both sides run, because each side opens its gate only
after the other side's synchronized enable shows closed. ``io_clk`` must therefore run during MBIST, which the host
port needs in any case.

One port can be reset alone by writing its bit of ``CONTROL`` (bit 8 for the host port, bits 9 to 12 for m0 to m3).
The reset takes effect after the ``CFG_RESP`` of that write has been sent. It resets the port's receive, transmit and
link logic in the ``io_clk`` and ``P_rx_clk`` domains together with the port's handshake in the core, and ``STATUS``
bits 12 to 8 show the port busy until both sides are released. The core, the other ports, the sweep and the stage
clock switches keep running. What a port reset does to work in flight is listed in the following table (Pennant-RBC
Interface Specification, section 8).

===========  ====================================================================================================
Port         Effect
===========  ====================================================================================================
Member port  The core stops granting the port. An operation in flight is aborted with ``MABORT`` and completes as
             failed once the link chip confirms the abort or the member is lost. The operation id counter and
             the timer are kept. A sweep window that the reset affects is retried. After release the chip
             takes the token again after 600 cycles of ``P_frame`` low.
Host port    Every outstanding command ends without data or status, and the host must issue it again. Steps
             already in flight complete on the members, and a write step writes only if all its ``WDATA`` had
             arrived. The host reclaims the token as after ``rst_n``.
===========  ====================================================================================================

6. Test Access
==============

6.1 Scan
--------

Scan uses eight chains, entered on ``m0_data[7:0]`` and left on ``m2_data[7:0]`` while ``test_mode`` is high. In that
state every clock domain runs on ``core_clk``, the chip never drives ``m0_data`` and always drives ``m2_data``, and
``m2_tx_clk`` carries the scan clock. The link chips on m0 and m2 must therefore not drive their data pins during scan.
``io_clk`` and the five ``P_rx_clk`` inputs reach no register in test mode. Each ``reset_sync`` passes ``rst_n``
straight to its flops, so ``rst_n`` resets every flop directly and must stay high while shifting. The procedure is as
follows:

#. Power up and reset as in section 5.1, steps 1 to 3, then set ``test_mode`` high with ``rst_n`` high.
#. Drive ``core_clk`` at 20 MHz (50 ns, 50% duty cycle).
#. Set ``scan_en`` high, 5 to 20 ns after a rising edge of ``core_clk``.
#. Shift. Drive each ``scan_in[k]`` on ``m0_data[k]`` 5 to 20 ns after each rising edge of ``core_clk``, and sample
   each ``scan_out[k]`` on ``m2_data[k]`` with the rising edge of ``m2_tx_clk``.
#. Set ``scan_en`` low, again 5 to 20 ns after a rising edge, for the capture cycles, then set it high and shift
   again.

The tester timing is listed in the following table, as the shift constraints time it (Pennant-RBC Timing
Constraints, section 2.4).

=================================================  ============================  ==========  ==========
Signal                                             Reference                     Min (ns)    Max (ns)
=================================================  ============================  ==========  ==========
``scan_en``, ``rst_n``, driven after               Rising ``core_clk`` at pin    5.0         20.0
Scan inputs and other port inputs, driven after    Rising ``core_clk`` at pin    5.0         20.0
Scan outputs, change after                         Rising ``m2_tx_clk`` at pin   5.05        29.70
=================================================  ============================  ==========  ==========

The head of every chain captures on the falling edge of the scan clock, 25 ns after the rising edge, so ``scan_en``
and the scan inputs must not be driven later than 20 ns. Because the head takes the bit driven in the same cycle, a
chain of N flops is loaded in N - 1 shift cycles. Every chain ends on a lockup latch (``sg13g2_dllrq_1``), which moves
the output change half a period after the last flop's edge.

The chains are stitched by location after global placement, in horizontal bands, chain 0 the southernmost, each
running from the m0 pads in the east to the m2 pads in the west. The current build replaced 8,068 flops with
``sg13g2_sdfrbp_1``. Its chains, from the flow's chain report (``scan_chains.txt`` in the build folder, written by the
placement stage), are listed in the following table. The release run's report gives the release figures, and the scan
shift simulation checks the final netlist against it.

=====  ==============  ===============  =======  =====================  ===================
Chain  Scan in         Scan out         Flops    Falling-edge flops     Loaded in (cycles)
=====  ==============  ===============  =======  =====================  ===================
0      ``m0_data[0]``  ``m2_data[0]``   1,009    8                      1,008
1      ``m0_data[1]``  ``m2_data[1]``   1,009    8                      1,008
2      ``m0_data[2]``  ``m2_data[2]``   1,009    3                      1,008
3      ``m0_data[3]``  ``m2_data[3]``   1,009    5                      1,008
4      ``m0_data[4]``  ``m2_data[4]``   1,008    4                      1,007
5      ``m0_data[5]``  ``m2_data[5]``   1,008    5                      1,007
6      ``m0_data[6]``  ``m2_data[6]``   1,008    6                      1,007
7      ``m0_data[7]``  ``m2_data[7]``   1,008    21                     1,007
=====  ==============  ===============  =======  =====================  ===================

One load of the longest chain takes 1,008 x 50 ns, about 50 us. Chains 3, 4, 5 and 7 end on registers without a reset
(receive FIFO, command FIFO and staging read registers), and the m2 capture registers sample the scan outputs while
``scan_en`` is low, so a scan output can be unknown until its chain has been loaded once. The tester must not compare
the scan outputs before the first pattern has been shifted in. The scan shift simulation passed every chain on the
final netlist of release 1.0 (run signoff-04, 1,881 shift cycles without an unknown value). Capture is timed but not
simulated.

6.2 Memory BIST
---------------

Memory BIST runs March C- on all nine SRAM macros in operation (``test_mode`` low, ``core_clk`` at 137 MHz and
``io_clk`` running) and is controlled over the host port with configuration packets (Pennant-RBC Interface
Specification, sections 4.2, 7 and 10). The host must hold the host port's bus token, and it may send at most eight
configuration packets in one hold. The registers involved are listed in the following table.

=======  ================  ======  ==============================================================================
Addr     Register          Access  Bits used
=======  ================  ======  ==============================================================================
0x01     ``CONTROL``       W       [2] MBIST start, [1] sweep stop
0x07     ``STATUS``        RO      [0] sweep busy, [2] MBIST busy, [3] MBIST done, [4] fence, [16] MBIST refused
0x08     ``ALERT_FLAGS``   RW1C    [2] MBIST done
0x09     ``ALERT_MASK``    RW      [2] lets MBIST done drive ``alert`` (set after reset)
0x10     ``MBIST_CYCLES``  RO      Core cycles of the March test, after the drain
0x11     ``MBIST_RESULT``  RO      [8:0] failing macros: [0] host write, [1] host read, [5:2] m0 to m3 staging,
                                   [6] window 0, [7] window 1, [8] map
=======  ================  ======  ==============================================================================

The test is run as follows:

#. Reset the chip as in section 5.1 and let the host reclaim the token.
#. Start MBIST by writing 4 to ``CONTROL``. The request is refused while the sweep is busy (``STATUS`` bit 0), and
   ``STATUS`` bit 16 then shows the refusal until the next accepted request. A refused request can be repeated once
   a sweep stop (``CONTROL`` bit 1) has ended the sweep.
#. Wait for ``alert``, then poll ``STATUS`` until bit 3 (MBIST done) is set and bit 4 (fence) is clear. New commands
   get BUSY meanwhile, and configuration packets are served.
#. Read ``MBIST_RESULT``, which is 0 on a passing part, and ``MBIST_CYCLES``.
#. Clear the done flag by writing 4 to ``ALERT_FLAGS``.

The packets of each step are listed in the following table.

=========================  ================================  ===========================================
Step                       Packet                            Bytes on ``host_data``, first byte first
=========================  ================================  ===========================================
Start                      ``CFG_WR`` to ``CONTROL``         0x20 0x01 0x00 0x00 0x00 0x04
Poll                       ``CFG_RD`` of ``STATUS``          0x21 0x07
Result                     ``CFG_RD`` of ``MBIST_RESULT``    0x21 0x11
Cycle count                ``CFG_RD`` of ``MBIST_CYCLES``    0x21 0x10
Clear                      ``CFG_WR`` to ``ALERT_FLAGS``     0x20 0x08 0x00 0x00 0x00 0x04
=========================  ================================  ===========================================

Each packet is answered by one ``CFG_RESP`` (0x22, the address, then the register's 32 bits, most significant byte
first). ``MBIST_CYCLES`` must not exceed 30,000 core cycles (219 us at 137 MHz). The testbench measured 5,130 cycles
(run signoff-04, bench figure, on the RTL and the final netlist), so the test ends after about 37 us at 137 MHz. MBIST destroys the staging contents and
leaves the region map clear. The testbench checks ``MBIST_RESULT`` to be 0 on fault-free SRAM models, and planted
stuck-at and coupling faults in the SRAM models check that each failing macro sets its bit
(``make check-mbist-faults``).

7. Keep-Out for the Monitor
===========================

A square at the south-west corner of the core is reserved for a process and temperature monitor at the next mask
set. It is 15% of the core width on a side, rounded up to whole placement sites (0.48 um) across and to whole rows
(3.78 um) up, and its lower left corner is the core's. The floorplan stage derives it from the core outline, so it
moves with any change of the core, and prints the core origin and the keep-out size in its log. The figures for the
die of 2,291 by 2,904 um, read back from the floorplan stage's database, are listed in the following table in um from the die's
lower left corner.

=========================  =====================  ==========================================================
Quantity                   Value                  Derivation
=========================  =====================  ==========================================================
Core width                 1,530.72 um            3,189 sites of 0.48 um
Core origin                (379.68, 378.00)       Floorplan stage
Keep-out width (x)         229.92 um              0.15 x 1,530.72 = 229.61 um, up to 479 sites
Keep-out height (y)        230.58 um              229.61 um up to 61 rows of 3.78 um
x range                    379.68 to 609.60 um    Core origin plus width
y range                    378.00 to 608.58 um    Core origin plus height
=========================  =====================  ==========================================================

The keep-out holds no cells, macros, rows or signal wiring on Metal1 to Metal5 in this mask set. The row directly
above it starts at its east edge as well, so that its lower rail does not meet the keep-out's Metal1 blockage. The
supply stripes on TopMetal1 and TopMetal2 cross the keep-out, and fill is not kept out of it. The m2 staging macro
stands on the west wall just above it. The nearest pads are the first VDD pad of the south side (x from 456 to
536 um), which lies below it, and ``m2_data[0]`` at the south end of the west side.

8. Hand-Off Views
=================

8.1 Views
---------

``make views`` builds the hand-off views from the final database of the flow (``final.odb``) into the ``views``
folder of the build folder (``FLOW_DIR``), one OpenROAD process for each step and corner. ``make signoff`` builds them
before it runs the sign-off command. The GDS is the one that the fill stage wrote, linked and not rebuilt. The
parasitics are extracted once as sign-off extracts them, with the kit's pattern rules and sign-off's via resistances,
and each corner's copy carries the capacitance unit scaled by 1.12 (slow), 1.0 (typical) or 0.88 (fast). The views,
the command that builds each and what each is checked against are listed in the following table.

========================  ==========================================  ================  ================================
File                      Content                                     Built by          Checked against
========================  ==========================================  ================  ================================
``rbc_chip.gds``          The whole die on the IHP SG13G2 layers,     ``make views``    The same file (``final.gds``) is
                          with pad ring, bond pads, seal ring and     (fill stage)      the one that sign-off's DRC and
                          fill                                                          LVS checks read
``rbc_chip.lef``          Abstract of the die: outline, pins and an   ``make views``    No check in the flow
                          obstruction over every occupied layer
``rbc_chip.v``            Flat gate-level Verilog with pads, macros   ``make views``    ``make views-check`` compares it
                          and physical cells as instances, without                      with the finish stage's netlist
                          supply pins                                                   (``final.v``), written from the
                                                                                        final database that sign-off's
                                                                                        equivalence and LVS checks read
``rbc_chip_supply.v``     The same netlist with supply pins           ``make views``    No check in the flow
``rbc_chip_CORNER.spef``  Parasitics of the routed chip at the slow,  ``make views``    ``make views-check`` compares
                          typical and fast corners                                      each with sign-off's extraction
                                                                                        of the same corner, the date
                                                                                        line aside and the capacitance
                                                                                        unit taken as a number
``rbc_chip_MODE.sdc``     Constraints of func, shift and mbist,       ``make views``    ``make views-check`` times each
                          flattened from the committed constraints,                     mode at the slow corner with the
                          with propagated clocks added                                  written SDC, and the summary
                                                                                        must equal the one timed with
                                                                                        the committed constraints
``rbc_chip_CORNER.lib``   Timing model of the chip's pins at the      ``make views``    ``make views-check`` times the
                          slow, typical and fast corners, written                       chip at the same corner in a
                          against the func constraints without the                      session of its own, and each
                          board's driving cells, with propagated                        output delay and clock insertion
                          clocks and that corner's SPEF                                 must agree with the model within
                                                                                        5 ps
Timing reports            Section 8.2                                 ``make reports``  Sign-off's figures of the same
                                                                                        run, compared by hand
========================  ==========================================  ================  ================================

``make views-check`` runs after ``make signoff`` and runs every comparison before a failing one fails the target.
In release 1.2 (run signoff-09) the netlist view passed sign-off's equivalence, gate simulation and LVS checks, and
the GDS view its DRC and LVS checks. ``make views-check`` passed: the netlist equals the finish stage's, each SPEF view
equals sign-off's extraction of its corner, each timing model agrees with the chip's own timing of its corner (24
items at each corner, none beyond 5 ps), and each written SDC times the slow corner as the committed one does
(record ``release-1.2``).

The timing model holds arcs only for the pure inputs and outputs (clocks, ``rst_n``, ``alert`` and the forwarded
clocks). The timing model writer of the installed OpenROAD skips bidirectional pins, so the 45 ``P_data`` and
``P_frame`` pins carry their capacitance and no arc. Their budgets are in the port reports of section 8.2. The pinout
of section 2 is part of the hand-off.

The model is read as follows:

* Output arcs are indexed by the load outside the pin (1 to 15 pF), so the board's 10 pF is read at 10 pF; the
  output-only pads' pad pins carry no capacitance of their own in the kit's Liberty, and the bond pad has no model
  (record ``pad-cap-01``).
* A forwarded clock ``P_tx_clk`` has a ``rising_edge`` and a ``falling_edge`` arc from ``io_clk``: the delay from the
  ``io_clk`` pin to the ``P_tx_clk`` pin for the edge of the same direction. The constraints define each forwarded
  clock on its own pin, where the writer would relate the pin to itself, so the model session removes those generated
  clocks before it writes the model (releases 1.0 and 1.1 carry the self-related arcs).
* ``min_clock_tree_path`` and ``max_clock_tree_path`` give each clock's earliest and latest insertion at its
  registers, from the clock pin, without the source latency of the constraints.
* The arcs carry no on-chip variation derate: the user's timing applies its own.

``make views-check`` measures, for each corner in a session that loads that corner alone, the delay from each clock's
pin to ``alert`` (from ``core_clk``) and to each forwarded clock (from ``io_clk``) at 10 pF, and the earliest and latest
rising arrival at the registers that ``core_clk`` or one receive clock alone reaches, with the constraints' derates
removed. Each figure must agree with the model within 5 ps (``scripts/liberty_compare.py``, which fails on a missing
file, an unread line, an item without an arc, or no item). It is meant to catch, among others, a model written with
several corners loaded, whose fast view takes the slow corner's delays; that case was not tried. On the fast model of a trial database (the postroute stage of the
rebuild after release 1.1), all 24 items agreed within 0.01 ps, and a copy of that model with one value of ``alert``
raised by 0.1 ns failed on that item.

8.2 Timing reports
------------------

``make reports`` times each mode (func, shift, mbist) at each corner (slow, typical, fast) in a process of its own,
on the final database and the SPEF view of that corner, and writes the files listed in the following table into the
``reports`` folder of the build folder.

==================================  ======================================================================
File                                Content
==================================  ======================================================================
``MODE_CORNER_summary.txt``         Worst and total negative slack and failing endpoints by path group,
                                    for setup, hold, recovery, removal and the maximum-delay bounds, and
                                    the count of slew, capacitance and fanout violators
``MODE_CORNER_setup.rpt``           Three worst setup paths of each clock group, worst group first, then
                                    the bounded paths
``MODE_CORNER_hold.rpt``            The same for hold
``MODE_CORNER_recovery.rpt``        Five worst recovery paths
``MODE_CORNER_removal.rpt``         Five worst removal paths
``MODE_CORNER_ports.rpt``           Worst setup and hold slack of every input and output port with its
                                    clock, then the worst input and output paths
``MODE_CORNER_electrical.rpt``      Slew, capacitance and fanout violators against the Liberty and SDC
                                    limits
==================================  ======================================================================

The electrical report holds the pad pins to their Liberty limits, whereas sign-off holds them to the range of their
delay tables, so it lists more pins than sign-off does. From commit 97bdb89 on, the flow reads the same
standard-cell Liberty as sign-off, the flow platform's (revision 0.1.3), in every stage and in the views. Up to
release 1.1 it read the kit's revision 0.1.4, which gives each input pin a capacitance range, whose upper end loads
late paths and lower end early ones, so those reports were pessimistic by up to 0.15 ns of setup slack at the slow
corner (record ``flow-signoff-01``). Sign-off's own timing remains the reference for the verdict.

``make timing-excerpts EXCERPTS_DIR=runs/timing-release`` cuts one short file for each mode and corner from the
reports, holding the summary and the worst setup and hold path.

9. Limitations
==============

The design is not signed off. Release 1.2 is run signoff-09 (run signoff-10 built the same flow again from an empty
build folder, with the same figures), and its misses stand in the sign-off pending list. Those that bear on the chip's
use are listed in the following table.

======================================================  ==================================================  ==========
Limitation                                              Figure                                              Run
======================================================  ==================================================  ==========
Capacitance of the pad pins                             10.29 pF against the 10 pF of the bidirectional     signoff-09
                                                        pads' tables (board load 10 pF plus the pad's own   pad-cap-01
                                                        pin, 0.28 to 0.29 pF)
Output setup of the host port at the fast corner        +0.030 ns on ``host_data[4]`` (met, narrow)         signoff-09
Output hold at the slow corner                          +0.103 ns on ``m2_data[1]`` (met)                   signoff-09
Port register skew (io_clk), m0                         0.393 ns from the mean at the slow corner against    signoff-09
                                                        0.5 ns (met)
Mutants caught by the testbench                         25 of 30 against 26 (26 of 30 in signoff-06)         signoff-09
Simultaneous switching of a port's outputs into 10 pF   Not measured                                        none
IR drop of the pad ring (IOVDD, IOVSS)                  Not measured                                        none
Scan capture simulation                                 Not measured                                        none
======================================================  ==================================================  ==========

Sign-off's ``top_layer`` item counts the port of every signal pad, whose pin is the bond pad on TopMetal2, as a
signal net above Metal5. The project's own check of the final database of run signoff-09 found no routed signal wire
above Metal5. The following hold by design or by the tools:

* The timing model has no arcs on the 45 bidirectional pins (section 8.1).
* The SRAM macros are timed and powered from the kit's Liberty views of the macros alone.
* The keep-out holds no monitor in this mask set.
* There is no boundary scan. Scan access takes the data pins of member ports m0 and m2.
* Memory BIST destroys the staging contents and clears the region map, and is refused while the sweep is busy.
* The chip holds at most 8 outstanding commands (``CMD_DEPTH``).
