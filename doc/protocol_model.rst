.. ===========================================================================
.. protocol_model.rst : Murphi models of ordering and map
.. ===========================================================================

====================================
Pennant-RBC Protocol Models
====================================

1. Models
=========

The ordering between foreground steps, sweep windows and region map bits is
the main hazard of ``cmd_table``, ``arbiter`` and ``sweep_seq``. It is checked
in two Murphi models before their RTL is written. Both are explicit-state
models for rumur, sized at one region of two stripes, which is the smallest
size at which host pieces, a sweep window and map updates meet on one stripe.

The models are kept in ``model/murphi``. Run times were measured with four
verifier threads, compiled with ``cc -O2 -mcx16``. The two models are listed
in the following table.

==============  ============================  ===========  ==========  ========
Model           File                          States       Run time    Memory
==============  ============================  ===========  ==========  ========
A, messages     ``rbc_messages.m``            9,812,314    130 s       1.0 GB
B, pipeline     ``rbc_pipeline.m``            210,059      50 s        10 MB
==============  ============================  ===========  ==========  ========

Each model reports no error. The limit for either run is five minutes.
Most of the time of model B goes into its liveness proof.

2. Model A, Messages
====================

2.1 Scope
---------

Model A holds the members as arrays of one-bit data values, one value per
member and stripe, with parity as the XOR of the two data values. Host
writes choose either value, so that a stale value is always seen on some
path. The stripe layout is the chip's. Stripe 0 has data on members 0 and 1
and parity on member 2, stripe 1 has data on members 2 and 0 and parity on
member 1. Member 3 is the spare.

The model contains the actors in the following table.

==================  ========================================================
Actor               Behaviour in the model
==================  ========================================================
Host                Two commands per run, read or write, each one chunk or
                    the two chunks across the stripe boundary (two pieces)
Command table       Two entries in arrival order, one step per piece
Steps               Reads, XOR and writes, with every member operation of a
                    phase issued together
Sweep               One rebuild of both windows of the region, started at
                    any time after a member has failed
Member ports        Request queue of depth four per member, operation ids
                    0 and 1, up to two operations outstanding per member,
                    reply delivered when the member serves it
Members             Serve requests in order, answer every abort
Faults              One per run: a read error that leaves the sector
                    unreadable until written, a write error, a timeout, or
                    a second timeout
Map                 One region bit, random at power-up
==================  ========================================================

The chip keeps one operation outstanding on a member port. The model allows
two, one for each stripe that can own the member, so its runs include every
order of the single-operation port.

The run starts from every combination of a power-up map bit (0 or 1) and a
failed member (none, 0, 1 or 2). The spare and a failed member start with
content that differs from the stripe data.

2.2 Properties
--------------

A message that no operation expects, or a reply of the wrong kind, is an
error. The properties are listed in the following table.

==============  ==========================================================
Property        Check
==============  ==========================================================
Ownership       At most one step or open window owns a stripe
Order           A step starts only after every step of older commands on
                its stripe has started, and a window sits between the
                commands older and younger than itself
Data            A host read returns the last completed write of its chunk,
                in normal, degraded and rebuilt states
Consistency     With no step active and no message in flight, every
                surviving member holds its data or parity, and the spare
                holds the failed member's content wherever the map bit is
                set
Messages        Every reply matches an outstanding operation of its kind,
                or an aborted operation, on the same member
Deadlock        Every state other than the end of the run has an enabled
                rule (rumur ``--deadlock-detection stuck``)
==============  ==========================================================

Every rule of model A consumes a message, moves a command, a step or the
sweep forward, or spends the fault budget, so its state graph has no cycle
apart from the self loop at the end of the run. The deadlock check
therefore also shows that every request completes when the members
respond.

Stripes on which a second member failed are logged, and the data checks
skip them.

2.3 Not modelled
----------------

Model A leaves out the following:

* a third command and a second fault in one run, which take the model past
  the five-minute limit (three commands and three entries ran for 407 s
  without faults, and had not finished after ten minutes and 29 million
  states with one fault, while one fault multiplies the two-command state
  count by about twelve)
* commands of more than two pieces
* windows within a chunk, so that a piece is one step and a stripe has one
  window
* scrub windows, which only read and take the same place in the stripe
  order as rebuild windows
* the second retry of an unreadable survivor window, which cannot change
  the outcome because a read fault in the model is persistent
* port resets by register, resumed rebuilds, and a second rebuild
* staging buffers and the grant of host staging space, and the arbiter's
  sweep share

3. Model B, Pipeline
====================

3.1 Pipeline
------------

Model B advances one core clock edge per rule. It contains three table
slots with an age matrix, the lookup registers, the map SRAM row of the one
region, the pending map update, and the sweep window with its set of older
slots. The inputs of each cycle are free: a new command (stripe 0, stripe 1
or both), the arbiter's start of one eligible step, the member completions
of one running step, a sweep event, and a rebuild request. Four commands
and two rebuilds are allowed per run.

The lookup of a piece passes the stages in the following table.

=====  ===========================================================
Edge   Action
=====  ===========================================================
E0     Piece registered: slot and map row
E1     SRAM samples the row address, one cycle later when a
       pending update takes the port
E2     Map word registered at the macro pins, or the pending update
E3     Bit select and member compare registered into the slot, with
       the pending or incoming update in place of the word
=====  ===========================================================

The next piece of an older command wins E0 over a new command. A pending
update writes the map first, and a lookup waiting at E0 reads one cycle
later. At most one update is pending, so a lookup waits at most once.

A rebuild start holds every registration, waits until the lookup registers
and the pending update are empty, requests the clear, and releases the hold
once the clear is written. The reset clear uses the same path.

3.2 Properties
--------------

The properties are listed in the following table.

=================  ========================================================
Property           Check
=================  ========================================================
Decision           At the start of a step its decision equals the region
                   bit, where the bit changes on the edge at which the
                   update is requested
Latency            The decision is registered no later than five cycles
                   after E0
Order              No step starts on a stripe that an older command still
                   reserves, or on which an older window waits or is open,
                   and no window opens while an older command reserves its
                   stripe (ages from arrival numbers, not from the age
                   matrix)
Ownership          At most one running step or open window per stripe
Progress           From every state the end of the run is reachable
                   (rumur ``liveness``)
=================  ========================================================

3.3 Not modelled
----------------

Model B leaves out data, member operations and faults, which model A
covers. It has one map row, so that every lookup and update meet on the same
row. The arbiter grants at most one step start per cycle.

4. Rules Found or Decided
=========================

The models were written from the Pennant-RBC Design Specification and the
fixes of the Pennant-RBC Design Review. Some rules were added or made exact
while the models were written, and the Pennant-RBC Interface Specification
states each of them. The fault run named with a rule shows the failure that
the rule prevents. These rules are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 80 12

   * - Rule
     - Statement
     - Run
   * - M1
     - A sweep window holds only steps of commands that arrived after it
       entered. A command that arrived earlier is never held by the window,
       and the window waits for it. Holding every step while a window waits
       on the stripe deadlocks the two.
     - A8
   * - M2
     - A command reserves every stripe of its remaining range, including
       pieces that wait for their lookup or are in it.
     - A2, B4
   * - M3
     - The set of commands older than a window is taken when the window
       enters. A command registered on the same edge is younger. A slot
       leaves the set when it is freed.
     - B3
   * - M4
     - Every map update is applied, on the edge at which it is requested, to
       each waiting step of the region and to a decision registered on that
       edge. Without it a step starts with decision 0 after its region was
       set, or with decision 1 after a rebuild cleared the map, and then
       reads the spare before it is rebuilt.
     - B1, B5
   * - M5
     - A lookup takes the pending update in place of the map word at E2 and
       E3. An update written before the lookup's read is seen by the read,
       so the bypass adds no cycle. The decision is registered at E3, or at
       E4 when an update took the map port, and never at E5.
     - B2
   * - M6
     - A failed spare (write error or second timeout on it) clears the map
       and stops the rebuild. The host write completes with OK,
       because the three members still hold the data.
     - A9
   * - M7
     - Marking a member failed ends every operation outstanding on it, from
       any step or window, and disables its port. A read then reconstructs,
       a write in its read phase replans as a degraded write, and a lost
       write to the failed member is ignored.
     - none
   * - M8
     - The targets of a write phase are chosen when the phase starts. A
       target that has failed by then is replaced by the spare.
     - none
   * - M9
     - A read error in the read phase of a write makes it read the other
       data chunk and write data and parity (other data XOR new data). If
       that member has failed, the write ends with MEDIUM and writes
       nothing.
     - none
   * - M10
     - An operation id is not used again on a member while an operation or
       an abort with that id is outstanding there.
     - A4
   * - M11
     - The link chip sends the packets of its operations in request order
       and answers each abort with a status sent after every packet of the
       aborted operation. Nothing with an aborted id can then arrive after
       its abort status, even once the 8-bit id wraps.
     - none
   * - M12
     - An unreadable sector stays unreadable until written, so the bounded
       window retry meets the same error. The window is then logged and
       released, and the region bit stays clear.
     - A5

The runs also confirm the design rules that they break: the window
waits for older steps (A1), a degraded write writes the spare whatever the
map bit says (A7), the map is cleared after reset and at a rebuild start
(A3), a failed write marks its member failed instead of being retried (A6),
and a region bit is set only if every window of the region was rebuilt (A5).

5. Fault Runs
=============

Each model has a constant ``FAULT`` that selects one deliberate protocol
bug. ``make model-faults`` runs every variant and passes only if each of
them reports an error. The variants are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 62 18 12

   * - Run
     - Deliberate bug
     - Fails
     - Case
   * - A1
     - Window counts only as older than later arrivals
     - Order
     - C1
   * - A2
     - Older command reserves only the stripe of its next piece
     - Order
     - C2
   * - A3
     - Map not cleared after reset or at a rebuild start
     - Consistency
     - C3
   * - A4
     - Id freed at a timeout, no abort sent
     - Messages
     - C4
   * - A5
     - Region bit set although a window was unreadable
     - Consistency
     - C5
   * - A6
     - Failed write retried from its read phase
     - Consistency
     - C6
   * - A7
     - Degraded write writes the spare only if the map bit is set
     - Consistency
     - C7
   * - A8
     - Window holds older steps too
     - Deadlock
     - C8
   * - A9
     - Failed spare leaves the map bit set
     - Consistency
     - C9
   * - B1
     - Waiting steps ignore map updates
     - Decision
     - C10
   * - B2
     - No bypass of the pending update
     - Decision
     - C11
   * - B3
     - Older-set bit kept when a slot is freed
     - Order
     - C12
   * - B4
     - Pieces in or before their lookup reserve nothing
     - Order
     - C13
   * - B5
     - Update requested on the decision edge not applied
     - Decision
     - C11

With the order properties removed, variant A1 fails the consistency check
instead. A degraded write to stripe 0 with parity on the failed member
writes the spare while the window reads the survivors, and the window then
writes the old parity over it.

6. Testbench Cases
==================

Each counterexample is turned into a case of the top-level testbench. The
spare content is checked from the member models at the end of each case.
The cases are listed in the following table with the run that holds them
(``+test=`` name).

.. list-table::
   :header-rows: 1
   :widths: 8 76 16

   * - Case
     - Stimulus and expected result
     - Run
   * - C1
     - Member 2 failed. A write to chunk 1 of stripe 0 has its read of
       member 0 delayed when a rebuild starts and window 0 enters. The
       window opens only after the write completes, and the spare then
       holds the parity of the new data.
     - ordering
   * - C2
     - A write of 128 sectors at LBA 192 (stripes 0 and 1) with the member
       replies of stripe 0 delayed, then a write of 8 sectors at LBA 256.
       The younger write starts on stripe 1 only after the older command's
       stripe-1 piece completes, and LBA 256 then reads the younger data.
     - ordering
   * - C3
     - Map SRAM forced to all ones before reset release, member 0 failed,
       no rebuild yet. A read of member-0 data is reconstructed from members
       1 and 2 and returns correct data. The same holds after a finished
       rebuild once a new rebuild is started, until the region's last window
       completes.
     - resets, ordering, gate-level random starts
   * - C4
     - Member 0 failed. Member 1 holds its reply to a read of chunk 1 of
       stripe 0 past the timeout. A write to chunk 1 of stripe 1 (parity on
       member 1) is issued meanwhile. The late reply is discarded, the
       stripe stays locked until the abort status, and the write completes
       with its own status.
     - member_errors
   * - C5
     - Member 0 failed, rebuild running. Member 2 returns a media error for
       every read of stripe 1. The window is logged and released after the
       bounded retry, the rebuild finishes, and the region bit stays clear.
       Reads of member-0 data return MEDIUM on stripe 1 and correct
       data on stripe 0.
     - member_errors
   * - C6
     - No member failed. A write to chunk 0 of stripe 1 gets a write error
       from member 2. Member 2 is marked failed, the command completes with
       OK, a read of the chunk returns the new data, and the parity
       on member 1 matches.
     - member_errors
   * - C7
     - Member 1 failed, rebuild running. A write to chunk 1 of stripe 0
       after window 0 completes and before the region's last window also
       writes the spare. After the rebuild a read of the chunk is served by
       the spare and returns the new data.
     - degraded
   * - C8
     - A write and a read of chunk 0 of stripe 0 are queued when a rebuild
       starts and window 0 enters. Both complete, the window opens after
       them, and the rebuild finishes.
     - ordering
   * - C9
     - Member 0 failed, rebuild ending. The spare returns a write error for
       a write to chunk 0 of stripe 0. The spare is reported failed, the
       region bit is clear, the rebuild stops, the write completes with
       OK, and later reads of member-0 data are reconstructed.
     - degraded
   * - C10
     - Member 0 failed, rebuild running. A read of member-0 data waits
       behind an older long command while the region's last window
       completes, and is then served by the spare. After a finished rebuild,
       a read waiting behind an older command when a new rebuild starts is
       reconstructed.
     - degraded
   * - C11
     - Member 0 failed, rebuild running. Reads of member-0 data are
       registered in each cycle from three cycles before to three cycles
       after the region's last window completion. No read goes to the spare
       before the bit is set, and every read that starts after it does.
     - model B only
   * - C12
     - Window 0 waits for an older command on stripe 0. That command
       completes and a new command for stripe 0 takes its table slot before
       the window opens. The new command waits for the window's member
       completions.
     - ordering
   * - C13
     - A two-piece command on stripes 0 and 1 has its stripe-1 piece waiting
       for its map lookup when a younger command for stripe 1 arrives, and
       when window 1 enters. Both wait for the older piece.
     - ordering

7. Running the Models
=====================

``make model`` needs the Debian package rumur and installs nothing. For
each model it generates the verifier, compiles it with
``cc -O2 -mcx16 -lpthread``, and runs it with four threads under a limit of
300 s. It fails unless every verifier reports no error within the limit. A
missing rumur, a compile error, a crash or a time-out fails the target.

``make model-faults`` builds the fourteen variants of section 5 from the
same sources by setting ``FAULT`` and passes only if every variant reports
an error. It takes about six minutes, mostly compile time. Generated
files and logs are written to ``build/model``. Neither target runs in CI.

Idle fields (operations, messages, free table entries, the idle window)
are undefined, so that states differing only in stale contents are merged.
