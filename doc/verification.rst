.. ===========================================================================
.. verification.rst : Pennant-RBC testbench and test plan
.. ===========================================================================

==========================================
Pennant-RBC Verification
==========================================

The chip is verified at its pins by one self-checking testbench, ``rbc_tb`` (``tb/rbc_tb.sv``), against a reference
model written from the Pennant-RBC Interface Specification (``tb/rbc_model.sv``). The bench drives ``rbc_chip`` with its
pads, its own SRAM models and the kit's cell models, and it plays the host and the four member link chips. It never
looks inside the design. Every run ends with ``BENCH PASS`` only when no check failed.

1. Testbench
============

1.1 Structure
-------------

The bench consists of the parts listed in the following table.

==================  ===================================  ==============================================================
Part                Where                                Function
==================  ===================================  ==============================================================
``rbc_tb``          ``tb/rbc_tb.sv``                     Clocks, reset, the chip as ``dut``, watchdog, weak bus drivers
``rbc_port_end``    ``tb/rbc_tb.sv``                     Far end of one port: bus token, framing, timing checks, and on
                                                         a member port the link chip with its disk
``rbc_bench``       ``tb/rbc_tb.sv``                     Host model (commands, data, configuration) and the twelve runs
``rbc_model``       ``tb/rbc_model.sv``                  Layout, member disks, expected host data, expected member
                                                         traffic, disk consistency
SRAM models         ``tb/rbc_sram_models.sv``            The three macro types, with planted faults and random start
                                                         contents (section 1.6)
``rbc_fault``       ``tb/rbc_fault.sv``                  Faults planted by the runs, start contents of every SRAM model
==================  ===================================  ==============================================================

The host model and the runs are static methods of a class. Verilator inlines module tasks into their callers, and the
runs written as module tasks formed one coroutine that took 25 minutes to compile. Class methods stay separate.

1.2 Clocks and reset
--------------------

The far ends share two clocks at the limits of the specified 1,000 ppm, one fast and one slow, so that every port is
asynchronous to ``io_clk`` and ``core_clk`` while the number of distinct time steps, which sets Verilator's speed,
stays low. A slow far end makes the chip's receive FIFO run empty once in 1,000 cycles, and a fast one makes it drop
idle samples. The clocks are listed in the following table.

=============================  ===========  ===========  ==================================================
Clock                          Period (ns)  Duty         Source
=============================  ===========  ===========  ==================================================
``core_clk``                   7.299        50%          ``+period_ns`` when given
``io_clk``                     10.000       50%, 45/55%  45% and 55% in the turnaround run
``m1_rx_clk``, m3              9.990        50%          far-end clock A, launch 1.0 ns after the edge
``m0_rx_clk``, m2              10.010       50%          far-end clock B, launch 4.5 ns after the edge
``host_rx_clk``                10.010       50%          clock B, launch 4.5 ns after the edge (clock A and
                                                         1.0 ns in the turnaround run)
=============================  ===========  ===========  ==================================================

``rst_n`` starts high and is asserted at 2 ns, so that its first assertion is an edge for every asynchronous reset.
``test_mode`` and ``scan_en`` stay low. In the resets run one ``rst_n`` pulse is applied while the chip sends a data
packet to a member, with ``io_clk`` and both far-end clocks stopped from 30 ns before its assertion until 300 ns after
its release, so that the port domains must enter reset without a clock edge and stay in reset until their clocks
return. A second pulse of 100 ns is applied in the same way in the middle of an ``MWDATA`` packet to m1, with the
clocks returning 400 ns after the release.

Two more clocks can be held. At the end of the resets run ``core_clk`` is stopped across a ``rst_n`` pulse of 250 ns
and started again about 15 us after the release, with ``io_clk`` and the far-end clocks running. The member_errors
run stops ``m3_rx_clk`` during its first ``rst_n``, which stands for a spare slot without its link chip, and starts it
once its degraded writes are done. The gate of ``m3_rx_clk`` changes only while far-end clock A is low.

1.3 Bus model
-------------

Each far end drives its port through a tri-state driver (``assign bus = on ? value : 'z``). The board pull-down on
``P_frame`` and the floating bus between two holders are weak drivers (``assign (weak0, weak1)``) whose values each far
end sets. They sit in ``rbc_tb`` because Verilator resolves drive strengths only within one module. A weak driver inside
the far-end module was combined with the pads' strong drivers by OR. A ``pulldown`` primitive was not used because the
bench must also make the floating bus show other values.

The weak values serve as probes, since a two-state simulator has no Z. While the chip should not drive, the far end
sets random weak data and compares every sample with it. Before the chip's first drive after a ``TURN`` of the far end,
``P_frame`` floats high, so the sample at which it reads low is the chip's first drive. Outside the turnaround gaps the
weak ``P_frame`` is low, as the pull-down keeps it.

While ``core_clk`` is held after ``rst_n``, every far end probes its port in this way, and the host sends a packet
after each 700 quiet cycles, as it does to reclaim its port when the chip does not answer.

1.4 Reference model
-------------------

The model holds the member disks as sparse associative arrays of 512-byte sectors, one per physical port, so that a
drive moves with its port when ``MEMBER_MAP`` swaps ports. A sector never written reads as a pattern derived from its
address. Ports 0 to 2 start as a consistent array in the reset map, and port 3 holds unrelated data.

Every host write is recorded per LBA with its arrival number. A write takes effect when the chip asks for its data
(``XFER_RDY``). A read must return the newest write that arrived before it and whose data the chip has asked for. A
write whose data is asked for after a younger read of the same sector has returned is an ordering fault. Writes refused
before any transfer leave no record, and writes ending in MEDIUM or dropped by a reset leave the sector undefined. A
read of the failed member's data is undefined too where a resumed rebuild has set the region's map bit but neither the
rebuild nor a write has reached the spare's sector, because the chip then serves the spare's old contents.

For each host command the model lists the member sector operations of every step (Pennant-RBC Interface Specification,
section 5.2), and for each sweep window those of a rebuild or a scrub. A run compares these lists with the operations
that the link chips saw, as multisets of (port, read or write, member LBA). The link chips also log the time of every
``MCMD`` and of every answer, so that a run can check that a step started only after an older operation on its stripe
had completed.

At the end of every run the model checks the disks. Every sector written on a healthy member must hold its role's
contents (the host data, or the XOR of the stripe's two data chunks), and every sector written on the spare must hold
the failed member's contents. Sectors that a test corrupts on purpose, or that a reset in mid-write may have left half
written, are excluded.

1.5 Link chip model
-------------------

Each member far end answers the chip's operations from its disk after a latency of 0.4 to 0.7 us, with the read's
``MRDATA`` packets and then ``MSTATUS``, in its next hold. A run can make it misbehave in the ways listed in the
following table, each for a given member LBA or for the next operation.

=====================  ===================================================================================
Behaviour              Effect at the port
=====================  ===================================================================================
Error status           ``MSTATUS`` error without data, for reads or writes of a given sector
Error after data       Wrong ``MRDATA`` for every sector of the read, then ``MSTATUS`` error
Silent operation       No answer, so the chip's timeout sends ``MABORT``. The link chip answers it with
                       an aborted status after 1.5 us
Lost member            No answer to the operation nor to its ``MABORT``
Late reply             ``MABORT`` answered with the operation's own (wrong) data and an OK status
Short read             One ``MRDATA`` and an OK status for a two-sector read
Held reply             The next answer delayed by a given time
Silent token           A ``TURN`` received and never answered, so the chip must take the token back
Unknown packet         A packet of type 0x77
=====================  ===================================================================================

1.6 SRAM models
---------------

The nine SRAMs of the chip are simulated by the bench's own models of the three macro types, which sign-off also uses
for the gate-level runs. Without a planted fault each model behaves as the kit's functional model, against which the
project's MBIST fault check compares it cycle by cycle. A run plants the faults listed in the following table through
the ``rbc_fault`` package, each in one macro, found by its instance name, and on one port.

=====================  ===================================================================================
Fault                  Effect
=====================  ===================================================================================
Stuck-at               One bit of one word reads as the given value through the port
Coupling               A write through the port that raises a bit of the aggressor word from 0 to 1 also
                       sets the same bit of the victim word
=====================  ===================================================================================

Every array starts with random contents, so that no run depends on zeroed memories. Each word is drawn from a
SplitMix64 generator inside the model, which leaves the bench's ``$urandom`` sequence alone. Its seed combines
``+sram_seed`` (1 when absent), the instance name and the simulator's start value of the array, so a run repeats with
the same contents. The models record their start contents in ``rbc_fault``, where a run can find the bits that a
missed clear would leave set.

The gate-level runs of sign-off build the bench on each netlist with Verilator, with the same options as the RTL
runs, and repeat every run from four starts: all ones (``+verilator+rand+reset+1``) and three random starts
(``+verilator+rand+reset+2`` with seeds 1 to 3). Verilator's random start gives every word of an array the same
value, which is why the models draw each word themselves. The start contents in each kind of run are listed in the
following table.

=============================  ==================================================================================
Run                            SRAM start contents
=============================  ==================================================================================
RTL                            Random, from ``+sram_seed``
Gate level, random start       Random, from ``+sram_seed`` and the simulator's start, so each start differs
Gate level, all-ones start     All ones, kept as the worst case of stale contents
=============================  ==================================================================================

1.7 Timed host commands
-----------------------

One test needs a read to register in a given core cycle. The chip's command table offers each entry for issue once in
nine core cycles, and a ``CONTROL`` write reaches the core through its own FIFO, so the cycle in which a command and a
``CONTROL`` write sent back to back take effect depends on the phases of the host clock, ``io_clk`` and ``core_clk``.
A host packet can therefore be held back to a given edge of the host clock, with the token kept meanwhile. The bench
chooses that edge from the clock periods and the counts listed in the following table, which were measured in
simulation. A change of the host link, the configuration path, the sweep start or the issue scan can move them, and the
test then misses the cycle without failing, so the mutant of section 5.1 is to be run again after such a change.

===========================================================  ==========================================
Step                                                         Count
===========================================================  ==========================================
From the command's first byte to the reference clock edge    20 host clock cycles
From the reference edge to the ``io_clk`` edge taken         The 4th ``io_clk`` edge after it
From that ``io_clk`` edge to the start of the map clear      5 core cycles
Issue slot of table entry 1 after the release of ``rst_n``   Core cycle 6, and every 9th cycle after it
===========================================================  ==========================================

2. Checks
=========

The checks made in every run are listed in the following table.

=====================  ========================================================================================
Area                   Check
=====================  ========================================================================================
Framing                Every chip packet has a known type, ``P_frame`` high for exactly its length, and at least
                       one low cycle before the next
Token, chip old        After a chip ``TURN`` in cycle T, ``P_frame`` is driven low at T+1 and the bus is released
holder                 (frame and data read the weak probe) at T+2
Token, chip new        After a far-end ``TURN``, the chip's first drive of ``P_frame`` lies in T+3 to T+13, and
holder                 its first packet starts at T+14 or later
Noise in the gaps      With noise on, data and ``P_frame`` take random values in every gap before the new holder
                       drives. ``ALERT_FLAGS`` bit 6 must stay clear
Output window          Every change of a chip output (data, frame, pad enables) lies 1.05 to 5.2 ns after the
                       port's ``P_tx_clk`` edge, except across ``rst_n`` and a port reset
Reset release          Every pad of every port reads the weak probe 0.1 ns after each assertion of ``rst_n``
                       but the first, with no clock edge needed
Resets                 No data driven during ``rst_n``. A member port taken only after 600 cycles of low
                       ``P_frame``, and within 616 cycles of the release of ``rst_n`` (630 after a ``TURN`` that
                       the link chip never answers). The first drive of a member port after ``rst_n`` holds
                       ``P_frame`` low. The host port never driven after its reset before the host's packet
Member protocol        One operation outstanding per port. Ids 0, 1, 2 and so on from ``rst_n``, kept through
                       port resets. ``MWDATA`` in the hold of its ``MCMD``. Two-sector operations at even LBAs.
                       ``MABORT`` only for the last id
Host protocol          ``XFER_RDY`` of one sector or an aligned pair, never beyond the command. ``RDATA`` in LBA
                       order. ``STATUS`` after the last data packet. No data for refused commands. ``CFG_RESP``
                       for the right address, in arrival order. An answer for a later request fails, and the
                       requests before it are dropped as lost. No packet for a command that a host port reset
                       has ended
Data                   Every ``RDATA`` sector equals the model's, unless MEDIUM was allowed or the sector is
                       undefined
Status                 Every ``STATUS`` code is the expected one
Disks                  Final consistency of every written member sector (section 1.4)
Watchdog               A run that exceeds its time, or waits forever for a packet, fails and names the wait
=====================  ========================================================================================

Turnaround cycles are counted per side, as the Pennant-RBC Interface Specification states in section 3.2. The chip's
events as old holder are sampled on its own forwarded clock, so T+1 and T+2 are exact. As new holder, cycle T is the
chip's ``P_tx_clk`` cycle in which the far end's ``TURN`` byte reaches the pins. That is the earliest choice, so the
lower bounds T+3 and T+14 hold exactly, and the upper bound of the first drive moves by one cycle to T+13. The far-end
models count their own events on their own clocks from the sample of the chip's ``TURN``, which places them at or after
the specified cycle.

The far end adds one cycle of grace to its sampled check of the data bus at the assertion of ``rst_n``, because a
gate-level start leaves flops random until their first clock edge. The first assertion in each run is left out of the
reset release check for the same reason.

The checks made at given points of the runs are listed in the following table.

=====================  ========================================================================================
Area                   Check
=====================  ========================================================================================
Sweep status           ``STATUS`` bit 5 set after a rebuild reaches ``SWEEP_END`` and clear after a scrub, after
                       a stopped sweep and from the next sweep start. Bit 6 set after a spare write fails and
                       clear from the next sweep start. ``ALERT_FLAGS`` bit 0 set only when ``SWEEP_POS``
                       reaches ``SWEEP_END``, never by a sweep stop
MBIST status           ``STATUS`` bit 16 set by a refused request, kept through the stop of the sweep, clear as
                       soon as a later request is accepted. A refused request sets neither ``STATUS`` bit 3 nor
                       ``ALERT_FLAGS`` bit 2
Map clear              A command in the first legal cycle after ``rst_n`` gets BUSY while ``STATUS`` shows the
                       map clearing. Afterwards reads of the failed member in eight regions, one in each of eight
                       map rows from 0 to 255 at a bit that the map SRAM started set, are rebuilt from the
                       survivors, with their data and traffic checked
MBIST faults           ``MBIST_RESULT`` names exactly the macros with a planted fault, ``ALERT_FLAGS`` bit 2 is
                       set and the map clear follows. A pass with no fault reports no macro
Sweep share            In every measured accounting window, each member's sweep time is at most the budget
                       (share/256 of the window) plus the longest sweep operation plus 1 us, and every member
                       starts a sweep operation in the window or the one before. At share 0x80 with no host
                       command the sweep reaches the budget less 1 us. Each window completes a host command
Spare failure          A spare write error, from a host write or from a rebuild window, stops the rebuild before
                       ``SWEEP_END``, sets ``STATUS`` bit 6 and ``ALERT_FLAGS`` bit 3, leaves the host write OK,
                       and clears the map, so reads of the failed member are rebuilt from the survivors
Stripe order           A read of the other chunk of an older write's stripe, which shares no member with it,
                       sends its ``MCMD`` only after the write's member writes have been answered. A command that
                       arrives after a rebuild window has entered its stripe sends its ``MCMD`` only after the
                       window's spare writes have been answered
Map decision           A read waiting behind an older read on its stripe follows the map as it stands when the read
                       starts: rebuilt from the survivors after a rebuild start cleared the map, read from the
                       spare after its region's last window set the bit. A read waiting for a member's port when
                       ``MEMBER_MAP`` marks that member failed is rebuilt from the other two. A read of the failed
                       member's data in a rebuilt region, whose issue slot lies a core cycle before, in or a core
                       cycle after the cycle in which a rebuild start clears the map, is rebuilt from the
                       survivors while a write holds them and the spare (section 1.7)
Host port reset        No packet of a command open at the reset's ``CFG_RESP`` arrives afterwards, and no member
                       write reaches a sector whose ``WDATA`` never left the host
Error after data       A read whose link chip sends data and then an error status returns the sector rebuilt
                       from the other two members
Stopped clocks         With the port clocks stopped, no pad is driven from the rise of ``rst_n`` until the clocks
                       restart, and every pad still reads the weak probe at the restart. After they restart every
                       member port is taken after 600 quiet cycles (m1 once after the pulse in its packet), and
                       operation ids start at 0 again
Core clock stopped     With ``core_clk`` stopped after ``rst_n``, no port drives while the host sends two
                       reclaims, the first with a ``CFG_RD``. That packet is never answered. Once ``core_clk``
                       runs, every member port is taken after 600 to 648 quiet cycles from its start, and a read
                       is served
Absent spare           With ``m3_rx_clk`` held, ``STATUS`` reads 0x00001000, healthy reads and writes complete,
                       and writes with member 1 failed and member 1 as data or as parity member end OK within
                       60 us, two ``TIMEOUT`` periods and a margin. The data reads back from the three members.
                       m3 is not driven until its clock starts, and is taken 600 to 616 quiet cycles after that
Configuration holds    Twenty-four configuration packets at distinct addresses, queued at once, go out as three
                       consecutive holds of eight. All are answered within 40 us in arrival order with the
                       registers' values, and ``ALERT_FLAGS`` bit 6 stays clear
Map after a failure    After region 0 is rebuilt for one member and the spare is swapped in as that member, a
change                 read of another member's data in region 0 is served by the other data member and parity,
                       with that member failed by ``MEMBER_MAP`` or marked failed after a write error
Resumed rebuild        A resumed rebuild meets an unreadable window (three reads, ``BAD_COUNT`` 1, ``BAD_LAST``),
                       is stopped past it and resumed from where it stopped. A read of the failed member's data
                       in that window, at the sector that both survivors can read, is served by the survivors
Spare failure between  Two windows of region 0 are rebuilt with resume, and a host write below them then fails
rebuilds               on the spare with the sweep idle. A rebuild resumed from where the first stopped to the
                       end of region 0 leaves the region's bit clear, so a read of the written sector is served
                       by the other data member and parity and returns the written data
Rebuild pace           A rebuild of seven windows with no host command and a share that never holds it back
                       writes the spare of successive windows every 20 us or less on average
=====================  ========================================================================================

During development the framing, data, traffic and output window checks failed on real faults of the bench, and the
sweep status and spare failure checks failed on the RTL before the spare failure was handled as specified. The checks
were also seen to fail on scratch copies of the bench or the RTL with one deliberate fault each, and on mutants of the
sign-off mutant check, as listed in the following table.

=================================================  =============  ==================================================
Fault in the copy                                  Run            Result
=================================================  =============  ==================================================
Output window limit 4.9 ns instead of 5.2 ns       rw_normal      Fails at the first chip output (5.0 ns)
One bit flipped in m1's read data                  rw_normal      14 failures where ``RDATA`` differs from the model
Parity rotation s mod 3 in the model               degraded       32 failures in traffic and data
Launch flops of ``port_phy`` reset on the clock    resets         Pads of m0, m2 and m3 still driven 0.1 ns after
edge only                                                         ``rst_n`` and while the clocks are stopped
Host commands ended 1.8 us before the host port    resets         ``XFER_RDY`` for tag 0 after the reset ended it
reset is sent
Every write sector counted as without ``WDATA``    resets         Member writes of sectors whose ``WDATA`` was sent
at the host port reset
Link chip answers an error read's wrong data with  member_errors  ``RDATA`` differs from the model, and the traffic
an OK status                                                      shows no rebuild from m1 and m2
Take latency of 4 cycles instead of 16             rw_normal      Every member port taken after 606 or 607 cycles
Step issue ignores older ranges on its stripe      ordering       Read of stripe 15 started at 6,432 ns, before the
(mutant)                                                          older write's member writes completed at 32,579 ns
No map clear at a rebuild start (mutant)           degraded       ``RDATA`` of the read waiting across the rebuild
                                                                  start differs from the model
Host receive FIFO valid when empty (mutant)        mbist          The slow host clock makes the chip miss its first
                                                                  drive after a ``TURN``
Protocol error of m3 never flagged (mutant)        member_errors  No ``ALERT_FLAGS`` bit 6 after the unknown packet
                                                                  from m3
Map clear ending after row 127 instead of 255      resets         The reads in rows 146 to 255 are served by the
                                                                  spare, so ``RDATA`` differs and m3 is read instead
                                                                  of m0 and m2
Second stage of m1's launch reset synchronizer     resets         m1's pads driven (frame 1, data 0x77) 0.1 ns after
not reset                                                         ``rst_n`` falls, 200 ns after it rises and when the
                                                                  clocks restart. The bench passed it before the
                                                                  ``rst_n`` in an m1 packet was added
Region record kept through a spare failure with    degraded       ``RDATA`` of the read after the resumed rebuild
the sweep idle (RTL before the mend)                              differs from the model, and m3 is read instead of
                                                                  m0 and m1
Map clear in the cycle of a read's registration    degraded       The read registered with the clear is served by
lost (mutant)                                                     the spare. m3 is read at 0x0003fffe, and m0 and m1
                                                                  there 4 times instead of 5
=================================================  =============  ==================================================

3. Runs
=======

The runs are the ``plusargs`` entries of ``design.json``, each started with ``+test=NAME``. They are listed in the
following table with their simulated time and the wall time of one run under sign-off on the development machine.

=================  ==========================================================  ===========  ======  =====
Run                Covers                                                      Cases        Sim     Wall
=================  ==========================================================  ===========  ======  =====
``workload``       Resumed rebuild of the last four windows of region 0 and    R4           388 us  2.1 s
                   the first two of region 1 beside host reads and writes,
                   ``FIGURE xor_window_cycles``. Afterwards reads of the
                   failed member in region 0 come from the spare (one read),
                   in region 1 from the survivors (two)
``mbist``          MBIST refused while a scrub runs, the refusal kept until    R8, S3       260 us  1.7 s
                   a request is accepted. MBIST under load: older commands
                   complete, younger ones get BUSY, commands during MBIST
                   get BUSY, configuration is served. ``MBIST_RESULT`` 0,
                   ``FIGURE mbist_cycles`` within 30,000. The map is clear
                   afterwards
``rw_normal``      Reset values and access rules of every register. Reads on   none         363 us  2.0 s
                   all parity rotations. Writes of one sector and of aligned
                   and unaligned pairs with their traffic. Six tags at once.
                   Discarded packets (unknown type, tag 40, too long, cut
                   short, unrequested ``WDATA``, two bad packets back to
                   back). Alert mask. Twenty-four configuration packets in
                   three consecutive holds of eight, answered in order with
                   the registers' values and no protocol error
``degraded``       ``MEMBER_MAP`` port fields held while a command is open.    R3, S3, C7,  1.2 ms  10.4 s
                   Members swapped between ports. A read waiting for m1 when   C9, C10
                   member 1 is marked failed. Every read and write case of
                   section 5.2 with member 1 failed, and D = F with members 0
                   and 2. A write behind a running rebuild also writes the
                   spare, which serves it once the region is complete. Reads
                   waiting behind an older read across a rebuild start and
                   across their region's last window. Reads registering a
                   core cycle before, in and after the cycle of a rebuild
                   start's map clear, behind a write that holds their
                   members. A spare write error from a host write and from a
                   rebuild window stops the rebuild and clears the map while
                   the host write completes. Region 0 rebuilt for one member
                   and the spare swapped in, then another member failed, once
                   by ``MEMBER_MAP`` and once by a write error: its data in
                   region 0 comes from the other data member and parity
``scrub``          Scrub with one corrupted member sector: traffic (three      none         299 us  1.9 s
                   reads a window, no writes), ``MISMATCH_COUNT``, ``_LAST``,
                   flags, alert, mask, no rebuild-complete bit. A scrub
                   beside writes on its stripe finds nothing. Sweep
                   registers held while busy. Share of zero pauses. Stop
                   sets no flag
``boundaries``     Commands across a chunk, a stripe and a region. The last    R3           273 us  1.0 s
                   LBA. RANGE at 2^33 and beyond, with counts of 300 and
                   65,536. INVALID opcodes. A 10-sector command split at a
                   chunk
``member_errors``  With ``m3_rx_clk`` held, m3 busy and writes with their      S1, S4, S5,  917 us  3.5 s
                   data or parity member failed complete on the members        C4, C5, C6
                   within 60 us. Error status rebuilt from two members, also
                   after wrong data. A read error in a write's read phase
                   while an older read holds the member it replans to.
                   Timeout with ``MABORT`` timed against ``TIMEOUT``. An
                   aborted operation answered with its own late data and an
                   OK status still fails. A short read. An unknown packet on
                   every member port, a cut-short ``MSTATUS``, two bad
                   packets back to back. A link chip that keeps the token
                   silent loses it after 600 cycles. Second timeout in a
                   write's read phase, on its data member and on its parity
                   member, and in a read: member lost, marked failed, write
                   OK. A late reply while a write waits on the member. Write
                   error: member marked failed, write OK. Double failures:
                   MEDIUM and bit 5. Unreadable survivor during a rebuild
                   read three times, ``BAD_COUNT``, ``BAD_LAST``, MEDIUM
                   there, region bit not set. A rebuild resumed past an
                   unreadable window leaves that window to the survivors
``resets``         ``rst_n`` then a command (BUSY, map clearing) in the first  R6, R7, S3,  658 us  3.1 s
                   legal cycle. Reads of the failed member where the map SRAM  C3
                   started set, one region in each of eight rows. Port resets
                   of m0 (reads in flight), m1 (link chip sending data), m2
                   (in a rebuild window), m3 (then a write that needs it) and
                   the host (no data or status of the ended commands, no
                   member write without ``WDATA``, reclaim after 700 quiet
                   cycles). ``rst_n`` during a data packet with the port
                   clocks stopped: pads released at once, the region map of a
                   rebuilt region cleared. A second such ``rst_n`` in an
                   ``MWDATA`` packet to m1: m1 floats until ``io_clk``
                   returns, is taken once with ``P_frame`` low, then serves a
                   read. ``rst_n`` with ``core_clk`` stopped: no port driven
                   and the configuration read of the host's reclaims never
                   answered, then every member port taken 600 cycles after
                   ``core_clk`` starts and a read
``ordering``       Overlapping commands in arrival order, a read of the other  R1, R2, S2,  804 us  3.4 s
                   chunk held until an older write's member writes complete.   S3, C1, C2,
                   A command over two stripes with its first stripe held,      C3, C8,
                   against a younger write and a scrub window on its second    C12, C13
                   stripe. Crossed read-modify-writes (data m0 and parity m2,
                   and the reverse) with the table full and a ninth command
                   BUSY. A rebuild window entering behind a held degraded
                   write, with a read and writes queued around it. A command
                   in a reused table slot held until the window's spare
                   writes complete. A rebuild without resume clears the map
                   and the rebuild-complete bit, and its stop sets no flag
``turnaround``     Random bus values in every turnaround gap, random launch    R5, S6       264 us  1.8 s
                   delays, random first drive (T+3 to T+12) and first packet
                   (T+14 to T+20) of the far ends, at ``io_clk`` duty 45% and
                   55%, with the host far end fast
``mbist_faults``   Two MBIST passes with planted faults. The first has         none         194 us  1.0 s
                   stuck-at bits on port A of the host write, m0 and m2
                   staging, window 0 and map SRAMs and coupling faults on
                   port B of the host read, m1 and m3 staging SRAMs. The
                   second has coupling faults on port A of the other four
                   and stuck-at bits on port B of the other three two-port
                   SRAMs. Half of the coupling faults have the aggressor
                   below the victim. Each pass must report exactly its
                   faulty macros in ``MBIST_RESULT``, read over the host
                   port, and a clean pass none. A write and a read follow
``sweep_share``    Scrub in accounting windows of 1,024 units (119.6 us):      none         1.5 ms  5.1 s
                   alone in the first window at share 0x80 (lower bound),
                   then beside two open host commands on stripes 0 to 63 for
                   three windows at each of the shares 0x20, 0x40 and 0x80
                   (upper bound, host latency, figures). ``rst_n`` after the
                   sweep has used twice the budget of share 0x20 in one
                   window, after which a scrub at 0x20 must start an
                   operation within 20 us. A rebuild of seven windows alone,
                   whose spare writes follow each other every 20 us or less
                   on average (``FIGURE rebuild_window_ns``)
=================  ==========================================================  ===========  ======  =====

The runs take 27 s to 43 s together as sign-off counts them, depending on the load of the machine. The degraded row is
the measurement of record bench-02, on a machine shared with other jobs, where the runs took 57 s to 58 s together
before its reads around a rebuild start's clear were added and 61 s to 69 s after. The other rows come from the
development machine. The cases are the findings of the Pennant-RBC Design Review, section 1. The R cases come from the
first review and the S cases from the second, and the C cases are the counterexamples of the Pennant-RBC Protocol
Models, section 6. Cases whose stimulus needs control finer than the pins give are driven in a nearby form. The member
replies that the models delay are held back by the link chip, and long commands are shortened. Each C case is placed
as listed in the following table.

======  ===============  ===================================================================================
Case    Where            Form
======  ===============  ===================================================================================
C1      ordering         Member 2 failed, write to chunk 1 of stripe 0 with its read of m0 held, window 0
                         entering. The final disk check covers the spare
C2      ordering         A four-sector write over stripes 0 and 1 with its stripe-0 replies held, younger
                         commands on stripe 1. Data read back
C3      resets,          A map bit set by a rebuild, then ``rst_n``, and a rebuild start after a finished
        ordering         rebuild. Reads of the failed member are checked to be rebuilt from the survivors.
                         The map SRAM starts random in every run and all ones in the gate-level all-ones
                         start, and the resets run reads regions whose map bits started set
C4      member_errors    As stated, with the late reply sent in answer to ``MABORT``
C5      member_errors    Unreadable survivor window at the end of region 0
C6      member_errors    As stated
C7      degraded         Write behind a running rebuild of region 0's last windows, read back from the spare
C8      ordering         A write and a read of chunk 0 of stripe 0 queued when window 0 enters
C9      degraded         Spare write error from a host write during a rebuild, and from a rebuild window
C10     degraded         A read of the failed member's data held behind an older read on its stripe while a
                         rebuild start clears the map, and while its region's last window sets the bit
C11     model B          The cycle of registration against the cycle of a map bit set cannot be set from the
                         pins. The workload run reads the failed member while region 0 completes and accepts
                         either source, then checks that the spare serves it. The cycle of a rebuild start's
                         clear can be set (section 1.7), and degraded registers a read in it
C12     ordering         Table full, window 0 entering behind an older read of stripe 0, a new command for
                         stripe 0 taking the freed slot while the window waits for m1
C13     ordering         As C2, with a scrub window of stripe 1 entering behind the older command
======  ===============  ===================================================================================

4. Figures
==========

The figures printed by the runs are listed in the following table.

===========================  ===============  ========================================================  ======
Figure                       Run              Source                                                    Limit
===========================  ===============  ========================================================  ======
``xor_window_cycles``        ``workload``     ``XOR_CYCLES`` after the rebuild                          512
``mbist_cycles``             ``mbist``        ``MBIST_CYCLES`` after MBIST                              30,000
``sweep_pct_shareN``         ``sweep_share``  Sweep time of the three members as a share of their        none
                                              time, mean of three windows at share N (32, 64, 128)
``host_latency_ns_shareN``   ``sweep_share``  Mean time from command to ``STATUS`` at share N           none
``rebuild_window_ns``        ``sweep_share``  Mean time between the first spare writes of successive    20,000
                                              windows of a rebuild of seven windows
===========================  ===============  ========================================================  ======

5. Mutants and Coverage
=======================

5.1 Mutants
-----------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and reruns the bench for
each. Its results for the bench of this document are listed in the following table (run signoff-13). In runs signoff-03 and signoff-06 the check also set survivor 23 aside by its rule (a
change that shows only at a RAM's idle pins, in unused reads or in scan mode) and drew one more mutant, which the
bench caught, so 26 of 30 met the bar there. The analysis that sets a survivor aside runs under a CPU limit of 23 s.
Run alone from its command file (``mutants/proofs/spread23.log.cmd``) without that limit, it proved survivor 23
unobservable in 58 s of CPU time on the machine of the CI run of e91a627, where the check caught 25 of 30 in that run
and in three mutants-only runs. The bar is therefore listed as a miss in the sign-off pending list.

==============  ========  ==========  ======  =========
Draw            Caught    Equivalent  Bar     Result
==============  ========  ==========  ======  =========
All modules     25 of 30  1 replaced  26      missed
Control logic   17 of 20  none        14      met
==============  ========  ==========  ======  =========

The survivors of the draw over all modules are listed in the following table with the reason why no run at the pins
sees them.

====================================================  ===============================================================
Mutant                                                Why it survives
====================================================  ===============================================================
``host_link``: ``wreq_active`` kept set after the     The next ``WDATA`` is refused anyway, because the sector count
last requested ``WDATA``                              is reached, and the next request sets the flag again
``arbiter``: ``last_unit`` not reset                  A registered compare that is computed again in the first cycle
                                                      after reset, before it is used
``u_member_link1.u_io_reset``: second stage not       With ``io_clk`` stopped through ``rst_n``, the port's
reset                                                 ``io_clk`` logic is reset only at the first edge after the
                                                      clock returns, one edge before its release. Until then the
                                                      core side can see at most stale done and timeout-acknowledge
                                                      toggles. The first ends an operation of a port that no step
                                                      owns, which the arbiter and the steps ignore; the second only
                                                      delays the timeout copy until the io side is reset. The
                                                      port's pads have their own reset. The stopped-clock ``rst_n``
                                                      in an m1 packet (resets) passes with it
``u_host_link.u_cmd_fifo``: read pointer              Flushed by the first edge of the write clock, two edges before
synchronizer stage not reset                          the write side leaves reset
``u_step_write``: port 2 released by a failed read    The member link keeps one operation per port, so the port
phase that does not hold it                           taken early waits for the operation of its owner. A read that
                                                      holds m2 while a write replans to m2 shows no change
====================================================  ===============================================================

The survivors in control logic are ``u_member_link2.u_reader.word_limit`` loaded outside the start of a transfer (the
sector count does not change during one), a ``wreq_pending`` value in the cycle of a dropped command (masked by the
drop and cleared when the step finishes), and the window-free term of ``xor_unit`` (only one window SRAM in use, which
costs rebuild throughput, and that is not specified).

Survivors found on earlier versions of the bench were answered with the tests listed in the following table.

====================================================  ===============================================================
Mutant                                                Test added
====================================================  ===============================================================
Host receive FIFO valid when empty                    The host far end runs 1,000 ppm slow
Stripe compare ignored at step issue                  A read of the other chunk of an older write's stripe is held
                                                      until the write's member writes are answered (ordering)
Protocol error of m3 never flagged                    An unknown packet on every member port (member_errors)
Quiet count of m2 ending 128 cycles late              The port must be taken within 616 cycles of the release of
                                                      ``rst_n``. Port m2 is now seen taken after 735
Recovery plan of a lost write inverted                Member lost in a write's read phase, once on its data member
                                                      and once on its parity member (member_errors). The second
                                                      now returns wrong data
``u_stage_m3``: port A compare of MBIST stuck off     Faults planted in the SRAM models (mbist_faults)
``arbiter``: usage not reset                          A scrub must start an operation within 20 us in the first
                                                      accounting window after ``rst_n`` (sweep_share)
``u_step_write``: buffer routing of the recompute     A sector written through a replanned write is read again with
plan stuck off                                        its data member failed, so it is rebuilt from the other data
                                                      member and parity (member_errors)
``step_engine``: map update in the cycle of a         A read of the failed member's data in a rebuilt region
step's registration lost (the assignment of           registers in the cycle of a rebuild start's clear, and a core
``update_at_start`` removed)                          cycle before and after it, while a write holds its members. It
                                                      must be rebuilt from the survivors (degraded)
====================================================  ===============================================================

5.2 Coverage
------------

The sign-off coverage check counts the RTL lines and branches reached by all runs together. Its results in a
coverage-only run on the bench of record bench-02 are listed in the following table. The same run on the bench before
that record reached 2,451 lines and 1,074 branches. The reads around a rebuild start's clear reach two places that
the earlier bench missed, a map update during a lookup and a decision taken from an update recorded at registration.

==========  ==================  ==========  ======
Measure     Covered             Share       Bar
==========  ==================  ==========  ======
Lines       2,454 of 2,494      98.4%       90%
Branches    1,076 of 1,109      97.0%       90%
==========  ==================  ==========  ======

The places not reached are listed in the following table with the reason. The first row cannot be reached by a
functional run at the pins, and an exclusion with that reason is proposed for it. The others are reachable in
principle but need a timing that the pins do not set.

=============================================  ===================================================================
Place                                          Reason
=============================================  ===================================================================
``reset_sync``: the ``test_mode`` arm          ``test_mode`` is low in every functional run. Scan is simulated
                                               separately
``cfg_regs``: two engines marking a member in  Two member failures in the same core cycle
one cycle, and the sweep marking first
``cmd_table``: intake, status and drop hold    A host port reset or a full status path in the one cycle that
arms                                           would hold them
``host_link``: port reset against a pending    A host port reset in the cycle of a data request
data request
``member_link``: abort before the ``MCMD``     A member port reset between the operation's handshake and its
left                                           ``MCMD`` on the bus
``step_engine``: dropped or aborted write in   A host port reset while a write step waits in its read phase,
its read phase. Lost operation with no         a member lost while another has failed, a spare port reset
recovery. Sweep mark after a failure. Spare    during a window's spare write, and host read staging still busy
write retried after a port reset. Host read    when a read step ends
staging busy
``step_engine`` line 620: a plan found stale   A ``MEMBER_MAP`` write between a step's plan and its grant. The
at the grant                                   read that waits for m1 while member 1 is marked failed is
                                               rebuilt, but through an earlier path
``sweep_seq``: waiting for the map set         The map write port busy in the cycle the window closes
=============================================  ===================================================================

6. Not Covered
==============

The RTL simulates at about 130 us of chip time per second, and all runs together must stay under 40 s. Long transfers
are therefore left out or shortened, as listed in the following table with the other gaps.

===================================================  ==============================================================
Item                                                 Coverage instead
===================================================  ==============================================================
Commands of more than 10 sectors                     RANGE refusals decode counts of 300 and 65,536. A 10-sector
                                                     command crosses a chunk
Rebuild of a whole region                            Resumed rebuilds of a region's last windows set its map bit
Output window at 55% duty                            The cell models have no delay, so the forwarded clock lacks
                                                     its delay cell and the launch lands 5.5 ns after
                                                     ``P_tx_clk``. At 55% the bench checks the launch against the
                                                     falling edge of ``io_clk``, and static timing covers the window
Contention between two strong drivers                Not visible in a two-state simulation. The weak-probe release
                                                     and first-drive checks bound the overlap instead
X and Z on the bus                                   Random values instead (two-state simulation)
SRAM faults other than stuck-at and coupling         Not modelled. ``mbist_faults`` plants one fault of the two
                                                     kinds in each macro and port
``TIMEOUT`` of zero                                  Not run, because every operation would time out
More than four commands or eight configuration       The outcome is not specified. The host model keeps to the
packets in one hold                                  limits
Map bit set in the cycle of a step's registration    Not reached from the pins (C11), and covered by model B.
                                                     ``workload`` reads the failed member's data while region 0
                                                     completes and accepts either source, then checks the spare
                                                     serves it. ``degraded`` covers steps that wait (C10)
Sweep share of a rebuild, and other window lengths   ``sweep_share`` measures a scrub's share in windows of 1,024
                                                     units. A rebuild completes under host load, and a share of
                                                     zero pauses the sweep
Scan (``test_mode`` high)                            Covered by the scan shift simulation, not by this bench
Far-end clocks between the limits                    Run at the two limits of 1,000 ppm only
Moment at which a port reset takes effect            Not timed. The output window is not checked across it, and the
                                                     far end accepts cut packets until the chip takes the port
A write step with only part of its ``WDATA`` at a    Not forced. The bench checks that sectors whose ``WDATA``
host port reset                                      never left the host reach no member
Alternation of the two window SRAMs                  Seen only through the spacing of rebuild windows, with link
                                                     chips that answer within 0.7 us. ``XOR_CYCLES`` is checked
                                                     against 512
===================================================  ==============================================================

7. Own Checks
=============

Three targets that sign-off does not measure are checked by the project's own scripts, which ``make signoff`` runs
on the finished database. Each has bad-input cases in ``tests/cases/`` that must make it fail. The checks are listed
in the following table.

=======================  ===========================================================  ==============================
Target                   Check                                                        Bad inputs
=======================  ===========================================================  ==============================
Scan chains shift, and   ``make check-scan-shift`` runs Icarus on the chip netlist    One flop taken out of a chain.
lengths within 10%       with ``test_mode`` and ``scan_en`` high. Markers, ``0011``   Two scan outputs crossed
                         and PRBS-15 patterns go through all eight chains, no X is
                         allowed once the first bit is out, and each length must
                         equal the flow's chain report
No control output        ``make check-four-state`` runs Icarus on the RTL and on the  ``alert`` flags without reset
unknown after reset      placed or final netlist, in functional and test mode. The
                         forwarded clocks, ``alert``, frame pins and every pad
                         enable must be 0 or 1 from a few cycles after reset, and
                         the enables 0 during reset
Map decision within 5    ``make check-map-decision`` runs Verilator on ``rbc_core``   Plan loaded two cycles late
core cycles              with host and link-chip models. It measures each step from
                         E0 to the plan load (Pennant-RBC Design Specification,
                         section 3), over reads and writes, a failed member, a
                         running rebuild, and rebuilt and unrebuilt regions
=======================  ===========================================================  ==============================

The floorplan and scan target check (``make check-floorplan`` on the placed database in CI, ``make
check-floorplan-final`` on the finished one) holds utilization, aspect, keep-out, pad sides, macro placement and
orientation, pin channels, chain balance and stitching, and routing layers to their targets. Its bad inputs spoil a
copy of the placed database (a macro in the keep-out, two macros overlapping, wall pins turned outward, a short
keep-out setting) or of the finished one (a signal wire on TopMetal1, a lockup latch clocked from another tree).

The scan check counts one shift cycle less than a chain's length at tester timing, because every chain begins on a
falling-edge flop that takes the bit driven in the same cycle. The scan outputs of chains 2 and 7 are unknown in test
mode until the first shift, because chain 7 ends on a staging read register without reset whose value returns
through the m2 pads. The four-state check reports them as notes. Capture (``scan_en`` low) is not simulated.

8. Running
==========

The bench runs under sign-off::

    signoff run signoff/rbc_chip.toml --only design,bench

which builds it with Verilator (``--binary --timing``) and runs every entry of ``design.json`` from the project root
with ``+period_ns=7.299`` appended. A single run is started with ``+test=NAME``. ``+trace`` prints every packet that a
far end sends or receives, and ``+sram_seed=N`` starts the SRAM models from other contents.
