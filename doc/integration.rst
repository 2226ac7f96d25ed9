.. ===========================================================================
.. integration.rst : Pennant-RBC pinout, board and hand-off notes
.. ===========================================================================

====================================
Pennant-RBC Integration Notes
====================================

Pennant-RBC is the scrub and rebuild engine of a stand-alone SATA RAID-5 bridge. On the board it sits between the
host-side SATA link chip and four drive-side SATA link chips, three members and a spare, each connected to one of its
five 8-bit half-duplex ports. Behaviour at the pins is specified in the Pennant-RBC Interface Specification, and the
design in the Pennant-RBC Design Specification. These notes give what a board and a chip integrator need beyond them.

1. Package and Supplies
=======================

1.1 Package
-----------

The die is 2,191 by 2,764 um and carries 73 bonded pads, 61 for signals and 12 for supplies, in a 100-lead QFP. The
27 leads without a pad are left unconnected. Every pad is 80 um wide and sits on its side in the order given in
section 2, and the GDS carries the seal ring.

1.2 Supplies
------------

The supply nets and their pads are listed in the following table. All pads of one net must be connected, since each
feeds its own part of the ring.

=======  ===========  =====================================  =============================================
Net      Nominal      Pads                                   Feeds
=======  ===========  =====================================  =============================================
VDD      1.2 V        North 8, south 1, south 7              Core ring, core logic and SRAM macros
VSS      0 V          North 12, south 2, south 6             Core ring, core logic and SRAM macros
IOVDD    3.3 V        North 1, east 13, west 13              Pad ring output drivers
IOVSS    0 V          North 18, east 12, west 12             Pad ring output drivers
=======  ===========  =====================================  =============================================

The timing corners are 1.08 V and 3.0 V at 125 C (slow) and 1.32 V and 3.6 V at -40 C (fast), so each supply must
stay within those limits at the pads. At full load the core draws about 50 mW and the pad ring about 115 mW, most of
it to charge the 10 pF port loads (estimate, Pennant-RBC Design Specification, section 9.1).

2. Pinout
=========

2.1 Pad order
-------------

Positions count along each side, west to east on the north and south sides and south to north on the east and west
sides. The order is fixed by the floorplan stage of the flow. Each port keeps its pads together, with its clocks and
``P_frame`` between its data pins. In the tables the pad cell names omit the common prefix ``sg13g2_IOPad``.

2.2 North side
--------------

The north side holds the host port, the clock and reset inputs, and one pair each of core and I/O supply pads. Its
pads are listed from west to east in the following table.

====  ================  ======  =========  ======================
Pos.  Signal            Type    Pad cell   Instance
====  ================  ======  =========  ======================
1     IOVDD             Supply  IOVdd      ``u_pad_iovdd_north0``
2     ``host_data[0]``  Inout   InOut16mA  ``u_pad_host_data0``
3     ``host_data[1]``  Inout   InOut16mA  ``u_pad_host_data1``
4     ``host_data[2]``  Inout   InOut16mA  ``u_pad_host_data2``
5     ``host_data[3]``  Inout   InOut16mA  ``u_pad_host_data3``
6     ``host_rx_clk``   Input   In         ``u_pad_host_rx_clk``
7     ``host_frame``    Inout   InOut16mA  ``u_pad_host_frame``
8     VDD               Supply  Vdd        ``u_pad_vdd_north0``
9     ``core_clk``      Input   In         ``u_pad_core_clk``
10    ``io_clk``        Input   In         ``u_pad_io_clk``
11    ``rst_n``         Input   In         ``u_pad_rst_n``
12    VSS               Supply  Vss        ``u_pad_vss_north0``
13    ``host_tx_clk``   Output  Out16mA    ``u_pad_host_tx_clk``
14    ``host_data[4]``  Inout   InOut16mA  ``u_pad_host_data4``
15    ``host_data[5]``  Inout   InOut16mA  ``u_pad_host_data5``
16    ``host_data[6]``  Inout   InOut16mA  ``u_pad_host_data6``
17    ``host_data[7]``  Inout   InOut16mA  ``u_pad_host_data7``
18    IOVSS             Supply  IOVss      ``u_pad_iovss_north0``
====  ================  ======  =========  ======================

2.3 East side
-------------

The east side holds member ports m0 and m1 and one pair of I/O supply pads. Its pads are listed from south to north in
the following table.

====  ==============  ======  =========  =====================  ============
Pos.  Signal          Type    Pad cell   Instance               In test mode
====  ==============  ======  =========  =====================  ============
1     ``m0_data[0]``  Inout   InOut16mA  ``u_pad_m0_data0``     scan_in[0]
2     ``m0_data[1]``  Inout   InOut16mA  ``u_pad_m0_data1``     scan_in[1]
3     ``m0_data[2]``  Inout   InOut16mA  ``u_pad_m0_data2``     scan_in[2]
4     ``m0_data[3]``  Inout   InOut16mA  ``u_pad_m0_data3``     scan_in[3]
5     ``m0_rx_clk``   Input   In         ``u_pad_m0_rx_clk``
6     ``m0_frame``    Inout   InOut16mA  ``u_pad_m0_frame``
7     ``m0_tx_clk``   Output  Out16mA    ``u_pad_m0_tx_clk``
8     ``m0_data[4]``  Inout   InOut16mA  ``u_pad_m0_data4``     scan_in[4]
9     ``m0_data[5]``  Inout   InOut16mA  ``u_pad_m0_data5``     scan_in[5]
10    ``m0_data[6]``  Inout   InOut16mA  ``u_pad_m0_data6``     scan_in[6]
11    ``m0_data[7]``  Inout   InOut16mA  ``u_pad_m0_data7``     scan_in[7]
12    IOVSS           Supply  IOVss      ``u_pad_iovss_east0``
13    IOVDD           Supply  IOVdd      ``u_pad_iovdd_east0``
14    ``m1_data[0]``  Inout   InOut16mA  ``u_pad_m1_data0``
15    ``m1_data[1]``  Inout   InOut16mA  ``u_pad_m1_data1``
16    ``m1_data[2]``  Inout   InOut16mA  ``u_pad_m1_data2``
17    ``m1_data[3]``  Inout   InOut16mA  ``u_pad_m1_data3``
18    ``m1_rx_clk``   Input   In         ``u_pad_m1_rx_clk``
19    ``m1_frame``    Inout   InOut16mA  ``u_pad_m1_frame``
20    ``m1_tx_clk``   Output  Out16mA    ``u_pad_m1_tx_clk``
21    ``m1_data[4]``  Inout   InOut16mA  ``u_pad_m1_data4``
22    ``m1_data[5]``  Inout   InOut16mA  ``u_pad_m1_data5``
23    ``m1_data[6]``  Inout   InOut16mA  ``u_pad_m1_data6``
24    ``m1_data[7]``  Inout   InOut16mA  ``u_pad_m1_data7``
====  ==============  ======  =========  =====================  ============

2.4 South side
--------------

The south side holds the test and alert pins and two pairs of core supply pads. Its pads are listed from west to east
in the following table.

====  =============  ======  ========  ====================
Pos.  Signal         Type    Pad cell  Instance
====  =============  ======  ========  ====================
1     VDD            Supply  Vdd       ``u_pad_vdd_south0``
2     VSS            Supply  Vss       ``u_pad_vss_south0``
3     ``test_mode``  Input   In        ``u_pad_test_mode``
4     ``scan_en``    Input   In        ``u_pad_scan_en``
5     ``alert``      Output  Out16mA   ``u_pad_alert``
6     VSS            Supply  Vss       ``u_pad_vss_south1``
7     VDD            Supply  Vdd       ``u_pad_vdd_south1``
====  =============  ======  ========  ====================

2.5 West side
-------------

The west side holds member port m2, the spare slot m3 and one pair of I/O supply pads. Its pads are listed from south
to north in the following table.

====  ==============  ======  =========  =====================  ============
Pos.  Signal          Type    Pad cell   Instance               In test mode
====  ==============  ======  =========  =====================  ============
1     ``m2_data[0]``  Inout   InOut16mA  ``u_pad_m2_data0``     scan_out[0]
2     ``m2_data[1]``  Inout   InOut16mA  ``u_pad_m2_data1``     scan_out[1]
3     ``m2_data[2]``  Inout   InOut16mA  ``u_pad_m2_data2``     scan_out[2]
4     ``m2_data[3]``  Inout   InOut16mA  ``u_pad_m2_data3``     scan_out[3]
5     ``m2_rx_clk``   Input   In         ``u_pad_m2_rx_clk``
6     ``m2_frame``    Inout   InOut16mA  ``u_pad_m2_frame``
7     ``m2_tx_clk``   Output  Out16mA    ``u_pad_m2_tx_clk``
8     ``m2_data[4]``  Inout   InOut16mA  ``u_pad_m2_data4``     scan_out[4]
9     ``m2_data[5]``  Inout   InOut16mA  ``u_pad_m2_data5``     scan_out[5]
10    ``m2_data[6]``  Inout   InOut16mA  ``u_pad_m2_data6``     scan_out[6]
11    ``m2_data[7]``  Inout   InOut16mA  ``u_pad_m2_data7``     scan_out[7]
12    IOVSS           Supply  IOVss      ``u_pad_iovss_west0``
13    IOVDD           Supply  IOVdd      ``u_pad_iovdd_west0``
14    ``m3_data[0]``  Inout   InOut16mA  ``u_pad_m3_data0``
15    ``m3_data[1]``  Inout   InOut16mA  ``u_pad_m3_data1``
16    ``m3_data[2]``  Inout   InOut16mA  ``u_pad_m3_data2``
17    ``m3_data[3]``  Inout   InOut16mA  ``u_pad_m3_data3``
18    ``m3_rx_clk``   Input   In         ``u_pad_m3_rx_clk``
19    ``m3_frame``    Inout   InOut16mA  ``u_pad_m3_frame``
20    ``m3_tx_clk``   Output  Out16mA    ``u_pad_m3_tx_clk``
21    ``m3_data[4]``  Inout   InOut16mA  ``u_pad_m3_data4``
22    ``m3_data[5]``  Inout   InOut16mA  ``u_pad_m3_data5``
23    ``m3_data[6]``  Inout   InOut16mA  ``u_pad_m3_data6``
24    ``m3_data[7]``  Inout   InOut16mA  ``u_pad_m3_data7``
====  ==============  ======  =========  =====================  ============

3. Board Requirements
=====================

3.1 Port wiring
---------------

Each port's data, ``P_frame`` and forwarded clocks run point to point to one link chip. The port timing of the
Pennant-RBC Interface Specification, section 2, holds at the chip's pins, and the output delays of 4.5 ns and -1.0 ns
include the far end's setup and hold and the flight time of data against the forwarded clock. The board must therefore
match the lengths of each port's data, ``P_frame`` and clock traces. Every output is timed into 10 pF, which the trace
and the far end's pin together must not exceed.

3.2 Pull-downs and static pins
------------------------------

Every ``P_frame`` (``host_frame`` and ``m0_frame`` to ``m3_frame``) needs a pull-down on the board. The bus floats for
up to ten cycles at each turnaround (Pennant-RBC Interface Specification, section 3.2), and the pull-down keeps
``P_frame`` from starting a false packet. The old holder drives ``P_frame`` low before it releases the bus, so the
resistor only holds a low level against leakage. A value of 10 kOhm serves and costs a driver 0.33 mA while it drives
high.

``test_mode`` and ``scan_en`` have no pull inside their pads and must be tied low on the board for operation.
``alert`` is an active-high output with a 16 mA driver. It changes at no particular clock edge, and the board reads it
as a level.

3.3 Absent link chips
---------------------

A port whose link chip is not fitted (usually the spare slot m3) still needs its ``P_frame`` pull-down. While its
``P_rx_clk`` does not run, its receive domain stays in reset and the port drives nothing (Pennant-RBC Interface
Specification, section 8).

4. Clocking Requirements
========================

The clock inputs are listed in the following table. The setup uncertainties of the timing (0.22 ns on ``core_clk``
and 0.30 ns on the port clocks) must cover each source's cycle-to-cycle jitter.

================  ===============  ==================  ===================================================
Clock             Frequency        Duty cycle          Requirement
================  ===============  ==================  ===================================================
``core_clk``      137 MHz or less  50%, as timed       Free-running, asynchronous to every other clock
``io_clk``        100 MHz or less  45 to 55%           Free-running, asynchronous to ``core_clk``. Both ends
                                                       of the duty-cycle range are timed.
``P_rx_clk`` (5)  100 MHz          Set by the far end  Forwarded by the far end with its data, free-running
================  ===============  ==================  ===================================================

``io_clk`` sets the rate of every port. Its falling edge launches the port outputs, so a duty cycle outside 45 to
55% moves the output window of the Pennant-RBC Interface Specification, section 2. The five ``P_tx_clk`` outputs
carry ``io_clk`` after a fixed delay of about 1.5 ns at the typical corner and run whenever ``io_clk`` runs.

For scan the tester drives ``core_clk`` at 20 MHz (50 ns) with ``test_mode`` high. It drives ``scan_en`` and the scan
inputs 5 to 20 ns after the rising edge of ``core_clk`` at the pin, and samples the scan outputs on the rising edge of
``m2_tx_clk``, which then carries the scan clock, with up to 20 ns of setup and 5 ns of hold.

5. Reset Sequence
=================

The chip is reset as follows:

#. Bring up VDD and IOVDD with ``rst_n``, ``test_mode`` and ``scan_en`` low.
#. Start ``core_clk`` and ``io_clk``, and let each link chip start its forwarded clock.
#. Hold ``rst_n`` low for at least 100 ns with the clocks running, then release it. ``rst_n`` may change at any time,
   since each domain releases its reset through its own synchronizer.
#. Each domain leaves reset within three cycles of its own clock. The chip then clears the region map in 256 core
   cycles (about 1.9 us) and answers commands that arrive before that with BUSY.
#. On each member port the chip takes the bus token after ``P_frame`` has been low for 600 cycles (6 us). On the host
   port the host reclaims the token by leaving the bus quiet for at least 700 cycles and then sending any packet
   (Pennant-RBC Interface Specification, section 3.3).
#. The host may read the ``ID`` register (0x52424301) to confirm that the chip is up.

A port can also be reset alone through the ``CONTROL`` register, as the Pennant-RBC Interface Specification describes
in section 8. The other ports keep running.

6. Test Access
==============

Scan uses eight chains, entered on ``m0_data[7:0]`` and left on ``m2_data[7:0]`` while ``test_mode`` is high. In that
state the chip never drives ``m0_data`` and always drives ``m2_data``, so the link chips on m0 and m2 must not drive
their data pins during scan. Every flop's reset then follows ``rst_n`` directly.

Memory BIST is started in operation through ``CONTROL`` bit 2 (Pennant-RBC Interface Specification, section 10). It
runs about 5,130 core cycles (37 us at 137 MHz, estimate), and the host port serves only configuration packets
meanwhile. It destroys the staging contents and leaves the region map clear. ``MBIST_RESULT`` names each failing macro.

7. Keep-Out for the Monitor
===========================

A square at the south-west corner of the core is reserved for a process and temperature monitor at the next mask
set. It is 15% of the core width on a side (214.56 by 215.46 um) and spans x = 380.16 to 594.72 um and y = 378.00 to
593.46 um from the die's lower left corner. It holds no cells, macros or signal wiring on Metal1 to Metal5 in this
mask set, and only the supply grid on the top metals crosses it. The nearest pads are the first VDD and VSS pads of
the south side.

8. Hand-Off Views
=================

The Makefile builds the hand-off views from the routed database of one checkout. They are listed in the following
table.

===========  =========================================================================================
View         Content
===========  =========================================================================================
GDS          The whole die on the IHP SG13G2 layers, with pad ring, bond pads, seal ring and fill
LEF          Abstract of the die with its outline, bond pad pins and obstructions
Liberty      Timing model of the chip's pins
Netlist      Flat gate-level Verilog after scan insertion and routing, with pads and macros as instances
SPEF         Parasitics extracted from the routed layout
SDC          Constraints of the three modes (func, shift and mbist), as used in sign-off
===========  =========================================================================================

The pinout of section 2 is part of the hand-off. Timing reports by mode and the MBIST and scan simulation results are
produced with the sign-off run. Measured figures are in the README's results table.

9. Limitations
==============

The following limitations apply to this release:

* The SRAM macros are timed and powered from the kit's Liberty views of the macros alone, so every figure at a macro
  is marked as an estimate.
* The output pads' Liberty capacitance limit (about 2.1 pF) lies below the 10 pF board load. Their delays at 10 pF
  come from the pads' own tables, which reach that load.
* The pad ring has one IOVDD and IOVSS pair on each of the north, east and west sides and none on the south side.
  Simultaneous switching of a port's ten outputs into 10 pF is not analysed, and the static drop check leaves out
  the pads' own current.
* The keep-out holds no monitor in this mask set.
* There is no boundary scan. Scan access takes the data pins of member ports m0 and m2.
* Memory BIST destroys the staging contents and clears the region map, and is refused while the sweep is busy.
* The chip is built with ``CMD_DEPTH`` = 16 outstanding commands.
* Whether the design is signed off, and any target still missed, is stated in the README.
