.. ===========================================================================
.. interface.rst : Pennant-RBC ports, packets and registers
.. ===========================================================================

==========================================
Pennant-RBC Interface Specification
==========================================

Pennant-RBC is the scrub and rebuild engine of a RAID-5 bridge. It sits between one host-side SATA link chip and four
drive-side SATA link chips (three members and one spare). It maps host sectors onto a three-member RAID-5 array,
rebuilds a failed member onto the spare, checks parity in the background, and reports through in-band configuration
packets and the ``alert`` pin. This document specifies everything that can be seen at the pins, fully enough to verify
the chip from it.

1. Pins
=======

The chip has five identical ports and six other signal pins. The port pins are listed in the following table for a
port prefix ``P`` (``host``, ``m0``, ``m1``, ``m2``, ``m3``).

============  =====  =================================================================
Pin           Dir    Function
============  =====  =================================================================
P_data[7:0]   inout  Data, driven by the side that holds the bus token
P_frame       inout  High during every byte of a packet
P_rx_clk      in     Clock forwarded by the far end, free-running, 100 MHz
P_tx_clk      out    ``io_clk`` forwarded through a fixed delay, free-running
============  =====  =================================================================

The other signal pins are listed in the following table.

============  =====  =================================================================
Pin           Dir    Function
============  =====  =================================================================
core_clk      in     Core clock, 137 MHz (7.299 ns). No other frequency is specified.
io_clk        in     Port clock, 100 MHz, duty cycle 45 to 55%, asynchronous to core_clk
rst_n         in     Chip reset, active low, asynchronous assertion
test_mode     in     0 in operation, 1 selects scan
scan_en       in     Scan shift enable (test_mode = 1 only)
alert         out    High while any unmasked alert flag is set
============  =====  =================================================================

Member slot ``m3`` holds the spare after reset. The board must pull every ``P_frame`` low (see section 3).

2. Port Timing
==============

Every port is an 8-bit half-duplex SDR bus. Each side launches data and ``P_frame`` from its own 100 MHz clock and
forwards that clock. A far end's clock must lie within 1,000 ppm of ``io_clk``. A byte launched with forwarded edge N
is sampled by the receiver on forwarded edge N+1.

The input and output windows are given in the following table, measured at the chip's pins against the forwarded
clock's rising edge.

=================================  ==========  ==========
Quantity                           Min (ns)    Max (ns)
=================================  ==========  ==========
Input valid after P_rx_clk edge    1.0         4.5
Output change after P_tx_clk edge  1.05        5.2
=================================  ==========  ==========

The output window corresponds to output delays of 4.5 ns (setup at the far end plus flight) and -1.0 ns (hold) into
10 pF. The chip launches data, ``P_frame`` and the pad enables on the falling edge of ``io_clk``. The forwarded clock
passes a fixed delay of about 1.5 ns (typical), so the data change stays inside the window at every corner and at both
ends of the ``io_clk`` duty-cycle range.

3. Bus Token
============

3.1 Normal operation
--------------------

Exactly one side, the token holder, may drive a port's ``P_data`` and ``P_frame``. The initiator holds the token after
reset, which is the host on the host port and the chip on each member port. The holder sends zero or more packets and
then a turnaround marker (``TURN``), which passes the token. A side that receives the token and has nothing to send
passes it back at once, so an idle port exchanges ``TURN`` markers continuously.

``P_frame`` is high on every byte of a packet and low for at least one cycle between two packets. The packet type in the
first byte fixes the packet's length. A packet whose ``P_frame`` falls early, or stays high past its length, is
discarded, and the port's protocol error is flagged (``ALERT_FLAGS`` bit 6). The order of the chip's packets within one
hold is not specified, except that every data packet of a command precedes its ``STATUS``.

3.2 Turnaround
--------------

Cycle numbers below count cycles at the pins, with the ``TURN`` byte in cycle T. The old holder's events count in its
own forwarded clock and the new holder's in its own, so a window edge may move by one cycle between two clocks of
slightly different phase. The events of a turnaround are listed in the following table.

========================================  ====================
Event                                     Cycle
========================================  ====================
Old holder sends ``TURN`` (frame high)    T
Old holder drives frame low               T+1
Old holder stops driving                  T+2
New holder drives frame low, from         T+3 to T+12
New holder may start its first packet     T+14 or later
Old holder ignores ``P_frame``            T+1 to T+13
========================================  ====================

Between T+2 and the new holder's first drive, the bus floats. The receiver ignores it, and the board pull-down keeps
``P_frame`` from starting a false packet.

3.3 After a reset
-----------------

After ``rst_n`` or a port reset (section 8), the chip drives no port until the logic behind it has left reset. On a
member port it then waits until ``P_frame`` has been low for 600 consecutive cycles, which is longer than the longest
packet, and only then takes the token and drives ``P_frame`` low. On the host port it never drives first. It waits for
the host's next packet, and it accepts a packet only after it has seen ``P_frame`` low. The host must reclaim the token
after its own reset or a host port reset by leaving the bus quiet for at least 700 cycles and then sending any packet
(usually ``TURN``).

The chip also takes a member port's token back whenever it is listening and ``P_frame`` has been low for 600
consecutive cycles, so a far end that stops answering cannot hold the port.

4. Host Port Packets
====================

Multi-byte fields are sent most significant byte first. Host packets are listed in the following table.

==========  ======  ======  ================================================================
Packet      Type    Bytes   Fields after the type byte
==========  ======  ======  ================================================================
CMD         0x10    10      tag, opcode, LBA[39:0] (5 bytes), count-1 (2 bytes)
WDATA       0x11    514     tag, 512 data bytes (one sector)
CFG_WR      0x20    6       address, data[31:0]
CFG_RD      0x21    2       address
TURN        0xF0    1       none
==========  ======  ======  ================================================================

Chip packets on the host port are listed in the following table.

==========  ======  ======  ================================================================
Packet      Type    Bytes   Fields after the type byte
==========  ======  ======  ================================================================
XFER_RDY    0x12    3       tag, sector count (1 or 2)
RDATA       0x13    514     tag, 512 data bytes (one sector)
STATUS      0x14    3       tag, status code
CFG_RESP    0x22    6       address, data[31:0]
TURN        0xF0    1       none
==========  ======  ======  ================================================================

A packet with an unknown type or a tag of 32 or more is discarded and flags a protocol error, and so does a ``WDATA``
that was not requested or carries another tag. In one token hold the host must send at most four ``CMD`` packets and at
most eight configuration packets. The chip serves every packet within these limits. Beyond them the outcome is not
specified, and a packet may be served or discarded with a protocol error.

4.1 Commands
------------

A command addresses 1 to 65,536 sectors of 512 bytes (count-1 from 0 to 65,535). Opcode 0x01 is a read and 0x02 a
write. Tags range from 0 to 31, and the host must not reuse a tag before its STATUS has arrived. The chip holds up to
``CMD_DEPTH`` commands (8). Status codes are listed in the following table.

======  ===========  ======================================================================
Code    Name         Meaning
======  ===========  ======================================================================
0x00    OK           Completed, every sector read or written with full redundancy or rebuilt
0x01    MEDIUM       A sector could not be read or written (double failure or unreadable)
0x02    RANGE        LBA + count exceeds 2^33, refused before any transfer
0x03    BUSY         Table full, map clear or MBIST fence, refused before any transfer
0x04    INVALID      Unknown opcode, refused before any transfer
======  ===========  ======================================================================

INVALID takes precedence over RANGE. A command's table entry is free again by the time its ``STATUS`` is sent.

A write's data moves only on request. For each step of a write (section 5.2), the chip sends ``XFER_RDY`` with the tag
and a sector count of 1 or 2, and the host must send that many ``WDATA`` packets with that tag, in LBA order, in its
next token hold. A read's data is sent as ``RDATA`` packets in LBA order within each command. Sectors of different
commands may interleave. ``STATUS`` is sent after the last data packet of the command. On MEDIUM, ``RDATA`` is still
sent for every sector, and the contents of the failed sectors are undefined.

4.2 Configuration
-----------------

``CFG_WR`` writes a register and ``CFG_RD`` reads one. Each is answered by exactly one ``CFG_RESP`` carrying the
register's value after the access, in arrival order. The chip keeps the token, with ``P_frame`` low between its
packets, until it has answered every configuration packet received, so the packets of one host hold are answered in
the chip's next hold. An undefined address reads as zero and ignores writes. Configuration packets are served at all
times, during MBIST too.

5. Array Operation
==================

5.1 Layout
----------

A stripe holds two 64 KiB data chunks and one parity chunk over members 0 to 2, with left-symmetric rotation. For
host LBA L, the stripe is s = L >> 8, the data chunk is d = L[7], the parity member is 2 - (s mod 3), the data member is
(parity + 1 + d) mod 3, and the member LBA is {s, L[6:0]}. Each member holds 2^32 sectors. ``MEMBER_MAP`` assigns a port
to each member and to the spare. A region is 2^18 member sectors (128 MiB), so the region of L is L[32:19].

5.2 Steps
---------

Every command is split at chunk boundaries into pieces, and each piece into steps that each cover at most one 1 KiB
aligned window (two sectors at an even member LBA). A step is one operation of member reads, an XOR and member writes.
The operations for each case are listed in the following table, where D is the data member, P the parity member, O the
other data member, F the failed member and S the spare.

================================  =========================  ======================================
Case                              Reads                      Writes
================================  =========================  ======================================
Read, D healthy                   D                          none
Read, D = F, region rebuilt       S                          none
Read, D = F, region not rebuilt   O, P (data = O ^ P)        none
Write, no failed member           D, P                       D, P (P' = P ^ D ^ new)
Write, D = F                      O                          P (O ^ new), S (new)
Write, P = F                      O                          D (new), S (O ^ new)
Write, O = F                      D, P                       D, P (P' = P ^ D ^ new)
================================  =========================  ======================================

A member read that fails is reconstructed from the other two members when no member has failed. A read error in the
read phase of a write makes the step read the other data chunk instead, and write D (new) and P (O ^ new). If O has
failed, that write completes with MEDIUM and writes nothing. Every step of a write asks for its ``WDATA``, also one
that then ends with MEDIUM. With a member failed, the only read error that is recovered is that of S in a read of F's
data, which is then rebuilt from O and P. Every other read error ends the step with MEDIUM. A read error that is
recovered, and a write error that marks a member failed, set no alert flag.

The targets of a step are chosen when it is granted its members. A member that the chip marks failed during the step's
own read phase makes the step plan again with the spare. A failure that the host declares through ``MEMBER_MAP`` takes
effect for steps granted after the write (section 7), and a step already granted still writes that member. This is
safe because a rebuild starts later and rebuilds that stripe from the survivors. A member whose write fails, or which
is lost after a timeout (section 6), is marked failed in ``MEMBER_MAP`` if no member has failed yet, so the stripe
stays consistent and the write completes with OK. With a member already failed, such an error leaves the stripe
without redundancy. The step then completes with MEDIUM and ``ALERT_FLAGS`` bit 5 is set. Marking a member failed
ends every operation outstanding on it, and a write to it that is lost that way is ignored.

A spare whose write fails, or which is lost after a timeout, stops the rebuild and clears the map, because the bits
set so far may no longer be true of it. ``STATUS`` bit 6 shows the spare failed until the next sweep start, and
``ALERT_FLAGS`` bit 3 is set. A host write that met it completes with OK, since the three members still hold
the data. A host command's step that finds the spare's port in reset (section 8, or a spare slot without its link
chip) when it is granted its members does without S, so a write ends as after a failed spare write and a read of a
rebuilt region reads O and P instead.

5.3 Order
---------

Steps on different stripes may execute in any order. A step may start only when no older command still has an
unfinished part of its range on the step's stripe, and no sweep window that entered before the step's command arrived
is open or waiting there. Each command therefore reserves every stripe of its remaining range against younger
commands, including pieces that wait for their map lookup. Commands that touch one stripe take effect in
arrival order. A read returns the data of the last write that arrived before it, and of two writes to one sector the
later one stays. Their ``STATUS`` packets may still leave in any order.

5.4 Sweep
---------

The sweep walks member windows (1 KiB, window index w = member LBA >> 1) from ``SWEEP_POS`` up to ``SWEEP_END``. A
window is on stripe w >> 6. When the sweep opens a window it enters the stripe order as the youngest entry. It waits for
every older command with range on that stripe, and it holds every step of a later command there until the window's
member writes have completed. The set of older commands is taken when the window enters, and a command registered in the
same cycle counts as younger. Up to two windows are under way, each entering the order on its own. They complete in
window order, and ``SWEEP_POS`` holds the next window to complete.

A scrub reads all three members of the window and XORs them. A non-zero result increments ``MISMATCH_COUNT``, records
the window in ``MISMATCH_LAST``, and sets ``ALERT_FLAGS`` bit 1. A scrub corrects nothing.

A rebuild needs a failed member F (``MEMBER_MAP`` bit 8). It reads both survivors, writes their XOR to S, and advances.
The next window opens once the spare write of the window before it has been granted, so its survivor reads run while
that write does. A survivor read that fails is retried twice. After that the window is counted in ``BAD_COUNT``,
recorded in ``BAD_LAST``, ``ALERT_FLAGS`` bit 4 is set, and the sweep goes on. Only the failing read is retried, and S
is not written for an unreadable window. A scrub read that fails is retried in the same way and then counts in
``BAD_COUNT`` and ``BAD_LAST`` and sets ``ALERT_FLAGS`` bit 4, and no mismatch is counted. A region's map bit is set
after the member writes of its last window complete, and only if no rebuild window was unreadable and the spare did
not fail since ``rst_n`` or since a rebuild last started without ``resume`` or entered a region at its first window.
Every write whose data or parity member is F also writes S while the spare's port is out of reset (section 5.2),
whatever the map bit says, so a stripe behind the sweep never goes stale.

A rebuild started without ``resume`` first holds host commands (BUSY), clears the whole map, then starts at window 0.
With ``resume`` it keeps the map and starts at ``SWEEP_POS``, and the windows of the starting region below ``SWEEP_POS``
are taken as rebuilt, unless the rule above withholds the bit for what an earlier rebuild met. The host must therefore
resume only from a position that an earlier rebuild of the same failure reached. The map is also cleared after ``rst_n``
before the first command is accepted, because the SRAM powers up random, and after MBIST (section 10).

A change of the port assignment or of the failed member in ``MEMBER_MAP`` (bits 10:9 count only while bit 8 is set),
by a host write or by the chip marking a member failed, clears the map too, and a rebuild under way then ends once the
windows under way have completed, without setting another bit or flag. During this clear, as during the one after a
spare failure, commands are accepted and their steps start once the 256 core cycles of the clear have passed
(``STATUS`` bit 1).

The sweep takes each member's bus time only up to ``SHARE.share``/256 of every accounting window, and a sweep operation
that has waited a whole accounting window is granted next. Foreground operations win every tie. A share of zero pauses
the sweep once the windows under way complete. When ``SWEEP_POS`` reaches ``SWEEP_END`` the sweep stops and
``ALERT_FLAGS`` bit 0 is set, and a rebuild also sets ``STATUS`` bit 5 until the next sweep start. A sweep stop
(``CONTROL`` bit 1) ends the sweep once the windows under way have completed, without setting either. A stop that
arrives before the last window completes wins, so neither is set, although ``SWEEP_POS`` then equals ``SWEEP_END``. A
sweep whose start position is at or above ``SWEEP_END`` opens no window and ends at once, as on reaching ``SWEEP_END``.

A member's bus time is counted in the core cycles in which a sweep operation is outstanding on its port. A window ends
when its count of 16-cycle units reaches ``SHARE[23:8]``. The count starts at the release of the core reset and restarts
at every window end, so a new length applies to the window under way. The sweep is granted a member only while that
member's count for the window lies below the budget, and a granted operation runs to its end. In any one window a
member's sweep time may therefore exceed share/256 of the window by at most one sweep operation (two sectors, about 11
us), and this is the tolerance of the share. An operation that spans a window end counts in each window for its cycles
there.

The XOR of a rebuilt window takes at most 512 core cycles, from the first survivor read to the last write into a window
SRAM. ``XOR_CYCLES`` holds that count for the last rebuilt window.

5.5 Map decision
----------------

A step's map decision uses the map bit as it stands when the step starts, including every bit set by a window that
completed before and every clear made by a rebuild start. Every map update is applied to each step already waiting
for that region. The decision is made within five core cycles of the step's registration in the core domain, without
contention.

6. Member Port Packets
======================

Chip packets on a member port are listed in the following table.

==========  ======  ======  ================================================================
Packet      Type    Bytes   Fields after the type byte
==========  ======  ======  ================================================================
MCMD        0x30    8       operation id, opcode (0x01 read, 0x02 write), member LBA (4 bytes),
                            sector count (1 or 2)
MWDATA      0x31    514     operation id, 512 data bytes
MABORT      0x32    2       operation id
TURN        0xF0    1       none
==========  ======  ======  ================================================================

Link-chip packets on a member port are listed in the following table.

==========  ======  ======  ================================================================
Packet      Type    Bytes   Fields after the type byte
==========  ======  ======  ================================================================
MRDATA      0x33    514     operation id, 512 data bytes
MSTATUS     0x34    3       operation id, status (0x00 OK, 0x01 error, 0x02 aborted)
TURN        0xF0    1       none
==========  ======  ======  ================================================================

The chip keeps at most one operation outstanding on each member port. A write's ``MCMD`` is followed by its ``MWDATA``
packets in the same token hold. The link chip answers a read with its ``MRDATA`` packets and then ``MSTATUS``, and a
write with ``MSTATUS``, in one or more later holds. The operation id is 0 for the first operation after ``rst_n`` and increases
by one for every ``MCMD`` sent on the port. The id advances as the chip starts to send an ``MCMD``, so an ``MCMD`` that
a port reset cuts short uses its id, and its operation is aborted with ``MABORT``. The id is cleared only by ``rst_n``. A packet whose id is not that of the
outstanding operation is discarded, without a protocol error, so a late reply is never taken for another operation. A read whose ``MSTATUS``
reports OK after fewer ``MRDATA`` packets than requested counts as failed. The link chip must send the packets of its
operations in request order and answer an ``MABORT`` with an ``MSTATUS`` sent after every packet of the aborted
operation, so nothing with an aborted id arrives after its abort status. An unknown packet type flags a protocol error.

An operation that has not completed within ``TIMEOUT`` x 256 ``io_clk`` cycles of its ``MCMD`` is aborted (a
``TIMEOUT`` of zero acts as one). The chip sends ``MABORT`` in its next hold and keeps the stripe locked until the link
chip's ``MSTATUS`` for that id arrives. The operation then completes as failed, whatever the status code.
Data of a read that ends with an error status is discarded. If no such status arrives within a second ``TIMEOUT``
period, counted from the end of the first, the member is lost. It is treated as a failed write (section 5.2), and ``ALERT_FLAGS`` bit 3 is set.

7. Registers
============

Registers are 32 bits wide at 8-bit addresses, and reserved bits read zero. The registers are listed in the following
table.

=======  ==================  ==========  ============  =====================================================
Addr     Name                Access      Reset         Fields
=======  ==================  ==========  ============  =====================================================
0x00     ID                  RO          0x52424301    Chip identifier
0x01     CONTROL             W, reads 0  0             [0] sweep start, [1] sweep stop, [2] MBIST start,
                                                       [8] host port reset, [12:9] m0 to m3 port reset
0x02     SWEEP_MODE          RW          0             [0] rebuild (1) or scrub (0), [1] resume
0x03     MEMBER_MAP          RW          0x000000E4    [1:0] port of member 0, [3:2] member 1, [5:4] member 2,
                                                       [7:6] spare, [8] failed valid, [10:9] failed member
0x04     SHARE               RW          0x00010040    [7:0] share in 1/256, [23:8] accounting window in units
                                                       of 16 core cycles
0x05     SWEEP_POS           RW          0             Next window to complete (member LBA >> 1)
0x06     SWEEP_END           RW          0x80000000    Window index at which the sweep stops
0x07     STATUS              RO          0             [0] sweep busy, [1] map clearing, [2] MBIST busy,
                                                       [3] MBIST done (until the next accepted MBIST
                                                       request), [4] fence, [5] rebuild complete,
                                                       [6] spare failed, [12:8] port reset busy (host,
                                                       m0 to m3), [16] MBIST refused (until the next
                                                       accepted MBIST request)
0x08     ALERT_FLAGS         RW1C        0             [0] sweep done, [1] scrub mismatch, [2] MBIST done,
                                                       [3] member lost, [4] window unreadable,
                                                       [5] stripe without redundancy, [6] protocol error
0x09     ALERT_MASK          RW          0x0000007F    Unmasked flags drive ``alert``
0x0A     TIMEOUT             RW          0x00001000    [15:0] member timeout in units of 256 io_clk cycles
0x0B     MISMATCH_COUNT      RO          0             Scrub mismatches since sweep start
0x0C     MISMATCH_LAST       RO          0             Window index of the last mismatch
0x0D     BAD_COUNT           RO          0             Unreadable windows since sweep start
0x0E     BAD_LAST            RO          0             Window index of the last unreadable window
0x0F     XOR_CYCLES          RO          0             Core cycles of the last rebuilt window's XOR
0x10     MBIST_CYCLES        RO          0             Core cycles of the March test, after the drain
0x11     MBIST_RESULT        RO          0             [8:0] failing macros: host write, host read, m0 to m3
                                                       staging, window 0, window 1, map
=======  ==================  ==========  ============  =====================================================

The four port fields of ``MEMBER_MAP`` must name four different ports, and ``SWEEP_END`` must not exceed 0x80000000.
A ``CONTROL`` write must not set bits 0 and 2 together. A sweep start is ignored while the MBIST fence (``STATUS`` bit
4) is on. Clearing ``MEMBER_MAP`` bit 8 returns the failed member to service, and its port takes operations again.

A write to ``MEMBER_MAP`` port fields is ignored while a command is outstanding or the sweep is busy. Bits [10:8] may
be written at any time, and take effect for steps that start after the write. ``SWEEP_MODE``, ``SWEEP_POS`` and
``SWEEP_END`` ignore writes while the sweep is busy. A sweep start is ignored while the sweep is busy, and a rebuild
start without a failed member is ignored.

8. Resets
=========

``rst_n`` resets the whole chip. It asserts asynchronously in every domain and is released by a synchronizer in each, so
the core, ``io_clk`` and each ``P_rx_clk`` domain leave reset within three cycles of their own clock. The logic of each
port leaves reset only after the core has, through the port reset handshake. A domain whose clock is stopped stays in
reset. No port accepts a transfer while any logic behind it is in reset, and such a port drives nothing and ignores
``P_frame``. After release the map is cleared (256 core cycles), and commands arriving before that get BUSY.

A port reset (``CONTROL`` bits 8 to 12) takes effect within 8 ``io_clk`` cycles after the last byte of that write's
``CFG_RESP``. It resets the port's receive, transmit and link logic in the ``io_clk`` and ``P_rx_clk`` domains together
with the core-side handshake of that port, and ``STATUS`` shows the port busy until both sides are released.

On a member port reset, the core stops granting the port. An operation in flight there is aborted as in section 6, and
completes as failed once the link chip confirms the abort or the member is lost. The record of that operation, its id
counter and its timer are therefore kept through a member port reset and cleared only by ``rst_n``. An operation whose
``MCMD`` the chip had not started to send when the reset came fails at once, without ``MABORT``. An ``MCMD`` cut off by
the reset counts as started, even if none of its bytes reached the pins. A sweep window affected by the reset is
retried. An aborted write counts as a failed write (section 5.2), except the spare write of a rebuild window, which is
retried.

On a host port reset, every outstanding command ends without data or status. Steps already in flight complete on the
members, and a write step writes the members only if all its ``WDATA`` had arrived. A write step whose ``WDATA`` had
all arrived may or may not write the members. The host must reissue the commands.

A port reset and ``rst_n`` release the port's pad drivers at once, without waiting for ``io_clk``, so the output window
of section 2 does not apply to that release.

9. Shared Resources
===================

The outcome wherever two requests can meet on one address or resource is listed in the following table.

======================================  ==================================================================
Requests                                Outcome
======================================  ==================================================================
Two commands on one stripe              Arrival order (section 5.3)
Command and sweep window on one stripe  Arrival order, with the sweep window the youngest when it opens
Map bit set and lookup in one cycle     The lookup sees the new bit (bypass)
Both ports of a staging SRAM, one word  Cannot occur, because each buffer is owned by one side at a time
Configuration writes to one register    Arrival order
Two STATUS packets                      Order free
======================================  ==================================================================

10. MBIST and Test
==================

``CONTROL`` bit 2 requests MBIST. It is refused (``STATUS`` bit 16) while the sweep is busy. Otherwise the chip fences.
New commands get BUSY and outstanding commands drain. March C- then runs on all nine SRAMs through their A ports in
parallel, and after that on the six two-port SRAMs through their B ports. During MBIST the host port serves only
configuration packets. When the March test ends, ``MBIST_RESULT`` and ``MBIST_CYCLES`` are valid, ``STATUS`` bit 3 and ``ALERT_FLAGS`` bit 2
are set and the staging contents are lost. The map is then cleared in 256 core cycles, and new commands get BUSY until
the fence (``STATUS`` bit 4) drops. The test takes at most 30,000 core
cycles.

With ``test_mode`` high, every clock domain runs on ``core_clk``, ``scan_in[7:0]`` enter on ``m0_data[7:0]`` and
``scan_out[7:0]`` leave on ``m2_data[7:0]``. Each of the eight chains ends on a lockup latch. ``test_mode`` may change only
while ``core_clk`` and ``io_clk`` are stopped low, and test mode is left with ``rst_n`` asserted, because the clock
multiplexers and the stage clock switches can otherwise pass a short clock pulse.
