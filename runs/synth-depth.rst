.. ===========================================================================
.. synth-depth.rst : command-table depth from the first synthesis
.. ===========================================================================

=================================
Run synth-depth: CMD_DEPTH sizing
=================================

The chip was synthesized with the project's synthesis script (``flow/synth.tcl``,
slow-corner Liberty, ABC buffers removed) at four command-table depths, with the
RTL of commit fd74d11 apart from the depth. The count excludes buffers and ties
but includes the 73 pads and 9 SRAM macros.

The results are listed in the following table.

=========  ==========  =================  ==============
CMD_DEPTH  Cells       Cells after ABC    Area (um2)
=========  ==========  =================  ==============
8          36,705      47,422             651,000
12         39,748      51,539             696,000
16         43,421      56,235             746,000
24         51,198      110,977            855,000
=========  ==========  =================  ==============

The command table grows by about 760 cells an entry. The requirements plan about
32,000 cells and accept a depth of 8 to 24 after trial synthesis, so the depth was
set to 8, the value nearest the plan (36,705 cells, 15% above it).

The counts came from ``yosys -c flow/synth.tcl`` with ``CMD_DEPTH`` edited in a copy
of ``rtl/rbc_core.v`` for each depth. Later RTL changes moved the count at depth 8 to
37,343 (place-08).
