.. ===========================================================================
.. signoff-08.rst : final ECO drive sizes on signoff-07's build, full sign-off
.. ===========================================================================

==============================================================================
Run signoff-08: drive sizes in the final ECO stage, full sign-off run
==============================================================================

Run signoff-07 (flow of 28d4297) missed setup by -0.025 ns at the slow corner on the command table's scan compare
and output setup by -0.022 ns at the fast corner on ``host_data[3]``'s pad enable. This run is the second attempt at
both, made in the final ECO stage on the sign-off extraction.

Cause
-----

Read on the timing ECO stage's database (``timing_eco.odb``) with its sign-off extraction, slow corner, func mode,
one session:

- The core miss was there before the final ECO stage: -0.025 ns, ``scan1_index[0]`` through ``fanout24230``, a
  ``sg13g2_buf_2`` driving 182 fF (0.555 ns), to ``scan2_same_pair``. The launch flop's clock leaf arrives 0.58 ns
  after the capture flop's, because ``clkbuf_7_91__f`` stands about 300 um west of its four leaf buffers.
- The timing ECO stage's repair sessions had reported +0.06 ns after their changes. Their log reads
  ``no estimated parasitics. Using wire load models``: ``repair_timing`` times the nets of a cell that it resizes
  without wire, and its pin swaps leave 27 drivers partly unannotated. A trial of ``repair_timing -setup -sequence
  sizeup,swap`` on this database resized nothing and swapped pins on six cells (its own estimate +0.010 ns).
- ``replace_cell`` keeps a net's extracted parasitics (0 partly unannotated drivers after it), and
  ``fanout24230`` as ``sg13g2_buf_4`` alone gives the endpoint +0.186 ns on the same extraction.
- The host enable pins' fast setup lay between -0.022 and +0.068 ns, their slow hold between 0.30 and 0.53 ns (flow
  report on signoff-07's final database, one corner to a session). Each enable runs from ``launch_frame_oe`` through
  a ``sg13g2_buf_2``, a shared ``sg13g2_buf_16`` and three port hold buffers of drive 2, the last of which drives
  176 fF of wire to its pad (0.159 ns at the fast corner).

Change (de5480b)
----------------

The final ECO stage sizes drive strength, each trial timed on the extracted wires:

- A slow session of its own (``ECO_STEP=size``): the worst core endpoint under 0.15 ns tries the next two larger
  drives of its function for the six slowest logic cells of its path, and takes the smallest that brings it to 0.15
  ns, else the one that raises it most, provided the chip's worst slack does not fall; a cell whose slow hold would
  fall under 0.20 ns keeps its drive.
- The fast session (``ECO_STEP=measure``) keeps each core size whose fast hold stays at 0.06 ns or more, then sizes
  the cells on the paths of output pins under 0.10 ns of fast setup in the same way, port hold buffers included.
- The edit session applies the core sizes, then each port size only if every output pin keeps its slow hold or at
  least 0.15 ns, and routes the nets of every resized cell again.

The rest of the flow is that of signoff-07. The run restarted signoff-07's build folder at the final ECO stage
(``make fill views`` then ``make signoff SIGNOFF_ARGS=--record``, ``THREADS=12 DRT_THREADS=12``, flow of de5480b);
make found every earlier stage up to date.

Stages
------

=============  ========  ===========================================================================================
Stage          Time (s)  Result
=============  ========  ===========================================================================================
final_eco      1,162     5 core cells resized (``fanout24230``, ``_49503_``, ``place15834``, ``place15588``,
                         ``place15827``): slow setup -0.025 to +0.153 ns on the extraction; 9 port sizes chosen at the
                         fast corner, 3 kept for slow hold (``port_hold_8623450`` as ``sg13g2_buf_16``, two as
                         ``sg13g2_buf_4``); the same 2 slew nets and 9 output hold cells as signoff-07; 38 nets routed
finish, gds    37        design area 1,788,895 um2
fill           465
views          about 90  three corners, one session each
=============  ========  ===========================================================================================

Six of the nine port sizes were undone in the edit session: as ``sg13g2_buf_8`` the last hold buffer of
``host_data[4]``'s enable left it 0.097 ns of slow hold for 0.10 ns more fast setup. Slow hold falls by two to three
times the fast setup gained when a drive-2 buffer on a long wire is enlarged, against the ratio of 2.3 that the
output hold cells assume.

Verdict
-------

The verdict of ``make signoff`` (sign-off took 79 minutes beside other work, drc reporting last at 4,732 s; with the own checks, 90 minutes)::

  SIGNOFF FAIL rbc_chip (not signed off): 25 passed; failed: slack; open: mutants, routing, electrical;
  not applicable: frozen, rebuilt, levels, faults, record

  FAIL  slack        63 of 65 items passed, 193 s
    fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row
         rbc_chip:slack:setup/*/slow_1p08V_125C: remove the row
    fail pending/output_setup/*/fast_1p32V_m40C: nothing fails under the pending row
         rbc_chip:slack:output_setup/*/fast_1p32V_m40C: remove the row
  OPEN  electrical   19 of 28 items passed
  OPEN  routing      5 of 6 items passed
  OPEN  mutants      1 of 2 items passed
  PASS  lvs          27 of 27 items passed, 2575 s
  PASS  drc          3 of 3 items passed, 4732 s

Every slack item passed; the check failed only because signoff-07's two pending rows had become stale. With the rows
removed (1f86e95), ``signoff run signoff/rbc_chip.toml --only slack -D flow=... --out ...`` on this run's database
reads ``PASS slack 63 of 63 items passed`` (setup +0.030 ns, hold +0.052 ns). The full run's other failures all
fall under pending rows (mutants, routing and electrical), as in release 1.1.

``--record`` wrote the run's figures to ``runs/signoff.csv``: setup slack +0.030 ns, hold +0.052 ns, cell area
1,019,140 um2, power 256.7 mW.

Timing
------

Worst slack by mode and corner (setup / hold, ns), sign-off's ``setup.rpt`` and ``hold.rpt`` against the flow's
``slack_final_MODE_CORNER.txt`` on the same database:

=====  ========  ===================  ===================  ===================
Mode   Corner    Sign-off             Flow                 signoff-07
=====  ========  ===================  ===================  ===================
func   slow      +0.147 / +0.079      +0.147 / +0.079      -0.025 / +0.079
func   typical   +0.248 / +0.071      +0.248 / +0.071      +0.153 / +0.071
func   fast      +0.030 / +0.052      +0.030 / +0.052      -0.022 / +0.052
mbist  slow      +0.147 / +0.086      +0.147 / +0.086      -0.025 / +0.086
mbist  typical   +0.248 / +0.123      +0.248 / +0.123      +0.153 / +0.123
mbist  fast      +0.030 / +0.059      +0.030 / +0.059      -0.022 / +0.062
shift  slow      +0.367 / +0.079      +0.367 / +0.079      +0.367 / +0.079
shift  typical   +2.036 / +0.071      +2.036 / +0.071      +2.036 / +0.071
shift  fast      +2.197 / +0.052      +2.197 / +0.052      +2.197 / +0.052
=====  ========  ===================  ===================  ===================

Sign-off and the flow agree to the picosecond. The worst slow setup is core_clk (+0.147 ns, against the stage's
estimate of +0.153 ns); core_clk has +2.948 ns at typical and +3.433 ns at fast. The worst fast and typical setup
are port outputs: ``host_data[4]``'s enable at +0.030 ns (fast), whose size the edit session undid, so it kept its
signoff-07 figure (+0.017 ns) and gained 13 ps from the neighbouring sizes and rerouting. Port output hold is +0.103
ns at the slow corner (``m2_data[1]``). The core sizes cost mbist 3 ps of fast hold.

Layout, area and own checks
---------------------------

Die and core as release 1.1. Design area 1,788,895 um2 on the finished chip (53.8%: cells 1,019,138 um2, SRAMs
769,757 um2). Picture ``signoff-08.png`` (GDS with fill, top metals hidden).

Sign-off's other results: lock, design, size, placement, structure, antenna, bench (21 of 21), grid, parasitics,
corners, equiv, crossings, macros, coverage, exceptions, clocks (45 of 45), constrained, sdc, gatesim, power, ir, rtl,
lvs (27 of 27) and drc (3 of 3) pass; electrical is open on capacitance (45 to 50 pins by corner: the pad pins at
10.28 to 10.29 pF, and the same five core pins as signoff-07 at the slow corner, worst ``_49502_/Y`` at 340 fF
against 300 fF, which also stands at 305 fF at typical); routing is open on ``top_layer`` (the same 61 bond-pad ports); mutants caught 25 of 30.

The project's own checks ran after the sign-off run in the same make::

  FLOORPLAN CHECK PASS              (utilization 53.8% finished)
  routed_lockup_other_clock: failed as expected
  routed_signal_on_topmetal1: failed as expected
  scan shift PASS: 8 chains of 1008 to 1009 flops (0.1% apart), 1881 shift cycles without X (138 s)
  FOUR-STATE PASS
  MAP-DECISION PASS
  MBIST-FAULTS PASS
  POWER SOURCES PASS
  switch check PASS, 4 seeds

Decision
--------

Both slack misses of signoff-07 are closed in this run; their pending rows are removed. The five core pins over
their capacitance limit get the final ECO stage's halfway buffer next (ee12f0d; each has at least 0.69 ns of slow
setup through it on this database).
