.. ===========================================================================
.. verification.rst : Pennant-RBC testbench and test plan
.. ===========================================================================

==========================================
Pennant-RBC Verification
==========================================

The chip is verified at its pins by one self-checking testbench, ``rbc_tb`` (``tb/rbc_tb.sv``), against a reference
model written from the Pennant-RBC Interface Specification (``tb/rbc_model.sv``). The bench drives ``rbc_chip`` with its
pads, the kit's SRAM models and the kit's cell models, and it plays the host and the four member link chips. It never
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
``rbc_bench``       ``tb/rbc_tb.sv``                     Host model (commands, data, configuration) and the ten runs
``rbc_model``       ``tb/rbc_model.sv``                  Layout, member disks, expected host data, expected member
                                                         traffic, disk consistency
==================  ===================================  ==============================================================

The host model and the runs are static methods of a class. Verilator inlines module tasks into their callers, and the
runs written as module tasks formed one coroutine that took 25 minutes to compile. Class methods stay separate.

1.2 Clocks and reset
--------------------

The clocks are listed in the following table. The far ends share two clocks 200 ppm apart, so that every port is
asynchronous to ``io_clk`` and ``core_clk`` while the number of distinct time steps, which sets Verilator's speed, stays
low.

=============================  ===========  ===========  =========================================
Clock                          Period (ns)  Duty         Source
=============================  ===========  ===========  =========================================
``core_clk``                   7.299        50%          ``+period_ns`` when given
``io_clk``                     10.000       50%, 45/55%  45% and 55% in the turnaround run
``host_rx_clk``, m1, m3        9.999        50%          far-end clock A, launch 1.0 ns after edge
``m0_rx_clk``, m2              10.001       50%          far-end clock B, launch 4.5 ns after edge
=============================  ===========  ===========  =========================================

``rst_n`` starts high and is asserted at 1 ns, so that its first assertion is an edge for every asynchronous reset.
``test_mode`` and ``scan_en`` stay low.

1.3 Bus model
-------------

Each far end drives its port through a tri-state driver (``assign bus = on ? value : 'z``). The board pull-down on
``P_frame`` and the floating bus between two holders are weak drivers (``assign (weak0, weak1)``) whose values each far
end sets. They sit in ``rbc_tb`` because Verilator resolves drive strengths only within one module: a weak driver inside
the far-end module was combined with the pads' strong drivers by OR. A ``pulldown`` primitive was not used because the
bench must also make the floating bus show other values.

The weak values serve as probes, since a two-state simulator has no Z. While the chip should not drive, the far end
sets random weak data and compares every sample with it. Before the chip's first drive after a ``TURN`` of the far end,
``P_frame`` floats high, so the sample at which it reads low is the chip's first drive. Outside the turnaround gaps the
weak ``P_frame`` is low, as the pull-down keeps it.

1.4 Reference model
-------------------

The model holds the member disks as sparse associative arrays of 512-byte sectors, one per physical port, so that a
drive moves with its port when ``MEMBER_MAP`` swaps ports. A sector never written reads as a pattern derived from its
address: ports 0 to 2 start as a consistent array in the reset map, and port 3 holds unrelated data.

Every host write is recorded per LBA with its arrival number. A write takes effect when the chip asks for its data
(``XFER_RDY``). A read must return the newest write that arrived before it and whose data the chip has asked for. A
write whose data is asked for after a younger read of the same sector has returned is an ordering fault. Writes refused
before any transfer leave no record, and writes ending in MEDIUM or dropped by a reset leave the sector undefined. A
read of the failed member's data is undefined too where a resumed rebuild has set the region's map bit but neither the
rebuild nor a write has reached the spare's sector, because the chip then serves the spare's old contents.

For each host command the model lists the member sector operations of every step (section 5.2 of the Interface
Specification), and for each sweep window those of a rebuild or a scrub. A run compares these lists with the operations
that the link chips saw, as multisets of (port, read or write, member LBA).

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
Silent operation       No answer, so the chip's timeout sends ``MABORT``; the link chip answers it with
                       an aborted status after 1.5 us
Lost member            No answer to the operation nor to its ``MABORT``
Late reply             ``MABORT`` answered with the operation's own (wrong) data and an OK status
Short read             One ``MRDATA`` and an OK status for a two-sector read
Held reply             The next answer delayed by a given time
Silent token           A ``TURN`` received and never answered, so the chip must take the token back
Unknown packet         A packet of type 0x77
=====================  ===================================================================================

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
holder                 its first packet starts at T+14 or later (T+13 allows for the phase between the clocks)
Noise in the gaps      With noise on, data and ``P_frame`` take random values in every gap before the new holder
                       drives; ``ALERT_FLAGS`` bit 6 must stay clear
Output window          Every change of a chip output (data, frame, pad enables) lies 1.05 to 5.2 ns after the
                       port's ``P_tx_clk`` edge, except across rst_n and a port reset
Resets                 No data driven during ``rst_n``; a member port taken only after 600 cycles of low
                       ``P_frame``; the host port never driven after its reset before the host's packet
Member protocol        One operation outstanding per port; ids 0, 1, 2 and so on from ``rst_n``, kept through
                       port resets; ``MWDATA`` in the hold of its ``MCMD``; two-sector operations at even LBAs;
                       ``MABORT`` only for the last id
Host protocol          ``XFER_RDY`` of one sector or an aligned pair, never beyond the command; ``RDATA`` in LBA
                       order; ``STATUS`` after the last data packet; no data for refused commands; ``CFG_RESP``
                       for the right address, in arrival order
Data                   Every ``RDATA`` sector equals the model's, unless MEDIUM was allowed or the sector is
                       undefined
Status                 Every ``STATUS`` code is the expected one
Disks                  Final consistency of every written member sector (section 1.4)
Watchdog               A run that exceeds its time, or waits forever for a packet, fails and names the wait
=====================  ========================================================================================

The far end adds one cycle of grace at the assertion of ``rst_n``, because a gate-level start leaves flops random until
their first clock edge.

The checks were seen to fail on scratch copies of the bench with one deliberate fault each, as listed in the following
table. During development the framing, data, traffic and output window checks also failed on real faults of the bench.

=============================================  =========  ===================================================
Fault in the copy                              Run        Result
=============================================  =========  ===================================================
Output window limit 4.9 ns instead of 5.2 ns   rw_normal  Fails at the first chip output (5.0 ns)
One bit flipped in m1's read data              rw_normal  14 failures: ``RDATA`` differs from the model
Parity rotation s mod 3 in the model           degraded   32 failures: traffic and data differ
=============================================  =========  ===================================================

3. Runs
=======

The runs are the ``plusargs`` entries of ``design.json``, each started with ``+test=NAME``. They are listed in the
following table with their simulated time and the wall time measured on the development machine.

=================  ==========================================================  ===========  ======  =====
Run                Covers                                                      Cases        Sim     Wall
=================  ==========================================================  ===========  ======  =====
``workload``       Resumed rebuild of the last four windows of region 0 and    R4           450 us  3.3 s
                   the first two of region 1 beside host reads and writes,
                   ``FIGURE xor_window_cycles``; afterwards reads of the
                   failed member in region 0 come from the spare (one read),
                   in region 1 from the survivors (two)
``mbist``          MBIST refused while a scrub runs; MBIST under load: older   R8, S3       250 us  1.9 s
                   commands complete, younger ones get BUSY, commands during
                   MBIST get BUSY, configuration is served; ``MBIST_RESULT``
                   0, ``FIGURE mbist_cycles`` within 30,000; the map is clear
                   afterwards
``rw_normal``      Reset values and access rules of every register; reads on   none         320 us  1.6 s
                   all parity rotations; writes of one sector and of aligned
                   and unaligned pairs with their traffic; six tags at once;
                   discarded packets (unknown type, tag 40, too long, cut
                   short, unrequested ``WDATA``); alert mask
``degraded``       ``MEMBER_MAP`` port fields held while a command is open;    R3, S3, C3,  560 us  3.5 s
                   members swapped between ports; every read and write case    C7, C9
                   of section 5.2 with member 1 failed, and D = F with
                   members 0 and 2; a write behind a running rebuild also
                   writes the spare, which serves it once the region is
                   complete; a spare write error stops the rebuild and clears
                   the map while the host write completes
``scrub``          Scrub with one corrupted member sector: traffic (three      none         300 us  1.6 s
                   reads a window, no writes), ``MISMATCH_COUNT``, ``_LAST``,
                   flags, alert, mask; a scrub beside writes on its stripe
                   finds nothing; sweep registers held while busy; share of
                   zero pauses; stop
``boundaries``     Commands across a chunk, a stripe and a region; the last    R3           270 us  1.3 s
                   LBA; RANGE at 2^33 and beyond, with counts of 300 and
                   65,536; INVALID opcodes; a 10-sector command split at a
                   chunk
``member_errors``  Error status rebuilt from two members; a read error in a    S1, S4, S5,  450 us  2.5 s
                   write's read phase; timeout with ``MABORT`` timed against   C4, C5, C6
                   ``TIMEOUT``; an aborted operation answered with its own
                   late data and an OK status still fails; a short read; an
                   unknown member packet; a link chip that keeps the token
                   silent loses it after 600 cycles; second timeout: member
                   lost, marked failed, alert; a late reply while a write
                   waits on the member; write error: member marked failed,
                   write OK; double failures: MEDIUM and bit 5; unreadable
                   survivor during a rebuild read three times, ``BAD_COUNT``,
                   ``BAD_LAST``, MEDIUM there, region bit not set
``resets``         ``rst_n`` then a command (BUSY, map clearing) in the first  R6, R7, S3   470 us  4.4 s
                   legal cycle; port resets of m0 (reads in flight), m1 (link
                   chip sending data), m2 (in a rebuild window), m3 (then a
                   write that needs it) and the host (reclaim after 700 quiet
                   cycles, first packet at once); ``rst_n`` in mid-traffic
                   clears the region map
``ordering``       Overlapping commands in arrival order; a command over two   R1, R2, S2,  660 us  4.7 s
                   stripes with its first stripe held, against a younger       S3, C1, C2,
                   write and a scrub window on its second stripe; crossed      C8, C12,
                   read-modify-writes (data m0 and parity m2, and the          C13
                   reverse) with the table full and a ninth command BUSY; a
                   rebuild window entering behind a held degraded write, with
                   a read and writes queued around it; a rebuild without
                   resume clears the map
``turnaround``     Random bus values in every turnaround gap, random launch    R5, S6       300 us  2.6 s
                   delays, random first drive (T+3 to T+12) and first packet
                   (T+14 to T+20) of the far ends, at ``io_clk`` duty 45% and
                   55%
=================  ==========================================================  ===========  ======  =====

The runs take about 28 s together, one after another on one core. The cases are those of the Pennant-RBC design
review: the R cases of the plan review, the S cases of the second review, and the C cases, which are the counterexamples
of the protocol models. Cases whose stimulus needs control finer than the pins give are driven in a nearby form: the
member replies that the models delay are held back by the link chip, and long commands are shortened.

4. Figures
==========

The figures printed by the runs are listed in the following table.

===========================  ==============  =========================================================  ======
Figure                       Run             Source                                                     Limit
===========================  ==============  =========================================================  ======
``xor_window_cycles``        ``workload``    ``XOR_CYCLES`` after the rebuild                           512
``mbist_cycles``             ``mbist``       ``MBIST_CYCLES`` after MBIST                               30,000
===========================  ==============  =========================================================  ======

5. Not Covered
==============

The RTL simulates at about 140 us of chip time per second, and all runs together must stay under 40 s. Long transfers
are therefore left out or shortened, as listed in the following table with the other gaps.

===================================================  ==============================================================
Item                                                 Coverage instead
===================================================  ==============================================================
Commands of more than 10 sectors                     RANGE refusals decode counts of 300 and 65,536; a 10-sector
                                                     command crosses a chunk
Rebuild of a whole region                            Resumed rebuilds of a region's last windows set its map bit
Output window at 55% duty                            The cell models have no delay, so the forwarded clock lacks
                                                     its delay cell and the launch lands 5.5 ns after
                                                     ``P_tx_clk``; at 55% the bench checks the launch against the
                                                     falling edge of ``io_clk``, and static timing covers the window
Contention between two strong drivers                Not visible in a two-state simulation; the weak-probe release
                                                     and first-drive checks bound the overlap instead
X and Z on the bus                                   Random values instead (two-state simulation)
MBIST with a failing macro                           Not injected; ``MBIST_RESULT`` is checked to be 0
``TIMEOUT`` of zero                                  Not run: every operation would time out
More than four commands or eight configuration       The outcome is not specified; the host model keeps to the
packets in one hold                                  limits
Map bit set in the cycle of a step's registration    Not reached from the pins (C10, C11); ``workload`` reads the
                                                     failed member's data while region 0 completes and accepts
                                                     either source, then checks the spare serves it
Sweep share and accounting window, quantitatively    A share of zero pauses the sweep; the rebuild completes under
                                                     host load; the grant ratio is not measured
Scan (``test_mode`` high)                            Covered by the scan shift simulation, not by this bench
Far-end clocks up to 1,000 ppm                       Run at 100 ppm from ``io_clk``, the two far-end clocks 200 ppm
                                                     apart
===================================================  ==============================================================

6. Running
==========

The bench runs under sign-off::

    signoff run signoff/rbc_chip.toml --only design,bench

which builds it with Verilator (``--binary --timing``) and runs every entry of ``design.json`` from the project root with
``+period_ns=7.299`` appended. A single run is started with ``+test=NAME``. ``+trace`` prints every packet that a far end
sends or receives.
