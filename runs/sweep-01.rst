=======================================================
sweep-01: rebuild windows in ping-pong, resumed rebuild
=======================================================

Two defects of the rebuild sweep were mended in the RTL of commit b015a5e. The figures below come from the
testbench's models (link chips that answer every operation in their next hold) and from synthesis to placement with
THREADS=4.

Window rate
===========

A rebuild window held both survivors and the spare for its whole step, and ``sweep_seq`` opened the next window only
when that step had its spare write answered. No survivor read ever ran beside a spare write. The sweep slot now passes
each window, still in its window SRAM, to a spare writer, and takes the next window once the writer holds the spare.
``cmd_table`` keeps two window records, and ``sweep_seq`` completes the windows in order.

The case was a rebuild of windows 1,000 to 1,059 with member 2 failed and ``SHARE`` 0x10ff, timed from the first
survivor ``MCMD`` to the last spare ``MSTATUS``. It ran as an extra run of a copy of the testbench, which the bench does
not keep. The results are listed in the following table.

================================================  ==============  ==============
Figure                                            Before          After
================================================  ==============  ==============
60 windows                                        1,494.2 us      818.6 us
Time per window                                   24.90 us        13.64 us
Windows read while the previous spare write ran   0 of 59         59 of 59
``XOR_CYCLES``                                    259             259
================================================  ==============  ==============

Each window after the first starts its survivor reads about 1.8 us before the spare write of the window before it
(window 1,001 read at 20,172 ns, window 1,000 written at 22,012 ns and answered at 33,018 ns).

Region record across a resumed rebuild
======================================

Every sweep start set ``region_clean``, so an unreadable window met before a stop was forgotten, and the region's bit
was set at its end. The case failed m0's reads of window 2^17 - 5 with member 2 failed, ran a resumed rebuild from
2^17 - 6, stopped it at ``SWEEP_POS`` 2^17 - 3 and resumed it to the region's end. The read of LBA 0x7ff77 (window
2^17 - 5, the readable sector) then went to the spare before the mend:

.. code-block:: text

   RESUME traffic m3  read 0x0003fff7
   check failed: RDATA tag 0 LBA 0x7ff77 differs from the model

After the mend both survivors are read and the data matches:

.. code-block:: text

   RESUME traffic m0  read 0x0003fff7
   RESUME traffic m1  read 0x0003fff7

Size and timing
===============

Synthesis grew by 184 flops, 63 in ``cmd_table``, 72 in ``sweep_seq`` and 48 in the sweep slot. The first build kept the
spare writer's registers in the read and write slots too, and a build that left them unloaded there had yosys tie the
read slot's ``idle`` to 0 and remove most of both slots. The kept build loads them with their idle values.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Cells after synthesis           37,093          38,180
Cell area after synthesis       674,523 um2     690,605 um2
==============================  ==============  ==============

Placement of the new RTL reads as follows, with ideal clocks on placement parasitics. The worst core_clk path is a
staging SRAM read, not the new logic.

.. code-block:: text

   func   core_clk       setup       0.661        0.000         0
   func   io_clk         setup       2.054        0.000         0
   Design area 1683807 um^2 51% utilization.

Checks
======

The bench passed all twelve runs (20.3 s of CPU time, 20.7 s before). Coverage reached 98.1% of lines and 97.5% of
branches. ``make check-map-decision``, ``make check-four-state`` on this placement and ``make check-mbist-faults``
passed. The bench does not reach the writer's retry after a spare port reset, a spare release that waits out a release
of the step, or a window result kept while the window before it waits for its map bit. Two more runs of the testbench
copy covered two of these cases. A port reset of the spare during window 300's spare write made the writer send that
write again (at 22,612 and 31,522 ns), with no spare failure, ``BAD_COUNT`` 0 and the disks as the model expects. A
stop written at ``SWEEP_POS`` 403 ended the sweep at 405, with windows 400 to 404 each read and written once and no
operation for window 405.

Sign-off's mutants check, run alone on this RTL, caught 26 of 30 mutants over all modules and 16 of 20 in control
logic, so nothing failed under the pending row for mutants. The Murphi models still hold one sweep window. No clock
tree, routing or sign-off has run on this RTL.
