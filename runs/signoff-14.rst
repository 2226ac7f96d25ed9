.. ===========================================================================
.. signoff-14.rst : layout with antenna diodes at the SRAM pins
.. ===========================================================================

========================================================================
Run signoff-14: layout with antenna diodes at the SRAM pins
========================================================================

Run signoff-14 is the first layout with a diode beside every SRAM input and every cell input that an SRAM output
drives (b5a526a). A strict reading of the kit's antenna deck on the GDS of signoff-13's flow, in which a driver or
diode counts only from the metal that joins it, had found seven SRAM input nets over the ratio of 200 (up to 264 on
Metal3, at ``u_stage_m2`` address bit 5). The SRAM abstracts hide the macros' own wires and gates from the router's
antenna check, so the diodes stand at every such pin whatever the routes. The RTL is that of signoff-13.

The run has three builds in one build folder's line:

1. The flow of b5a526a from an empty build folder, with ten threads (``make fill views THREADS=10``).
2. The skew ECO stage of 23af74e, run in a copy of that folder: make found every stage up to the final ECO up to date
   and ran the new stage and those after it.
3. The slew ECO stage of 7a6cbbf, run in a copy of the second folder in the same way. Its figures are the run's.

Diodes
------

The global route stage placed 2,492 diodes for 2,950 pins (one diode serves pins of one net within 60 um of a macro
input or 20 um of a cell input), and detailed placement moved cells 1.8 um on average. The global router then needed
41 extra iterations to clear its overflow (567 s against 317 in signoff-13). The repairs on the routed chip split
some of these nets, so the final ECO stage added 947 diodes in its first pass and 539 in its second. The router's
own antenna repair added 241 more. In all, 4,219 diodes stand on the chip (about 23,000 um2).

Stages
------

Stage times in seconds (ten threads, signoff-13 in the last column). The machine also ran two CI runs, a gate-level
simulation of the synthesized netlist and bench simulations beside the early stages, so the figures are not a measure
of the diodes' cost alone.

=============  ===========  ===========
Stage          signoff-14   signoff-13
=============  ===========  ===========
synth          93           53
place          317          339
cts            223          143
repair         263          187
grt            567          317
drt            3,953        1,969
eco            888          990
postroute      2,566        1,205
port_eco       3,258        1,794
timing_eco     3,634        2,974
final_eco      1,416        730
skew_eco       351          -
slew_eco       643          -
finish, gds    42           30
fill           520          313
=============  ===========  ===========

Builds and sign-off
-------------------

The first build's sign-off ended SIGNOFF FAIL on two groups outside the pending list:

- clocks: the host's ``launch_frame_oe`` took io_clk 0.603 ns after the port registers' mean (func, slow; 0.617 ns in
  mbist), against 0.5 ns. The port ECO stage had given its clock pin (0.133 ns of slew at the typical corner, over the
  stage's own 0.12 ns) a ``buf_8`` of its own, which adds 0.194 ns at the slow corner to that one register.
- electrical: 26 SRAM input pins over their slew limit at the slow corner, up to 0.680 ns against 0.595 ns
  (``u_stage_m3`` BIST data bits 18 to 24, driven by one ``buf_1`` fanout buffer for seven pins). The final ECO
  stage's second pass adds its diodes after its own slew reading, and their wires slowed these edges.

Every other group passed, drc included (4,535 s on the loaded machine).

The skew ECO stage (second build) removed that buffer and put the register back on its input net, which the flow's
STA had read 0.128 ns earlier, with the host port's output hold through it at +0.081 ns (slow, ``host_data[6]``).
The clocks group then passed, 45 of 45. Its sign-off was stopped during drc, once the third build was under way.

The slew ECO stage (third build) reads the extracted slews at the slow corner in func and mbist, and each net over the
limit at an SRAM input gets its driver sized up where the pins keep at least 0.15 ns of fast hold, or a buffer halfway
along its wire where they keep 0.40 ns of slow setup::

  slew eco: fanout23594 sg13g2_buf_1 to sg13g2_buf_2 on net23593, fast hold 0.884 ns
  slew eco: _44734_ sg13g2_nor2b_1 to sg13g2_nor2b_2 on u_core.u_stage_host_wr.b_men, fast hold 0.256 ns
  slew eco: fanout23607 sg13g2_buf_1 to sg13g2_buf_2 on net23606, fast hold 0.755 ns
  slew eco: _44690_ sg13g2_nor2_1 to sg13g2_nor2_2 on u_core.u_stage_host_rd.bist_a_access, fast hold 0.328 ns
  slew eco: fanout23595 sg13g2_buf_1 to sg13g2_buf_2 on net23594, fast hold 0.636 ns
  slew eco: net22622 buffered halfway, slow setup 5.172 ns

Its first two attempts stopped: the stage lacked a shared procedure (``microns``), and then the halfway buffer, which
takes a number after its given name, stayed locked through legalization (DPL-0033). Both are mended in 7a6cbbf.

The third build's sign-off (signoff 1.6d) read the finished database, its GDS and the synthesized netlist. Its verdict
was SIGNOFF OPEN, with only the three pending rows open.

===========  ======  ==========================================================================================
Group        Result  Items
===========  ======  ==========================================================================================
lock         PASS    3 of 3
design       PASS    14 of 14
size         PASS    2 of 2
structure    PASS    7 of 7
placement    PASS    3 of 3
antenna      PASS    1 of 1
bench        PASS    21 of 21
grid         PASS    11 of 11
parasitics   PASS    3 of 3
electrical   OPEN    19 of 28, the 45 bidirectional pad pins at 10.28 to 10.29 pF (pending row); no SRAM input over its slew limit
corners      PASS    15 of 15
slack        PASS    63 of 63
equiv        PASS    6 of 6
crossings    PASS    18 of 18
macros       PASS    15 of 15
coverage     PASS    3 of 3, 98.4% lines, 97.0% branches
exceptions   PASS    3 of 3
clocks       PASS    45 of 45
constrained  PASS    26 of 26
sdc          PASS    38 of 38
gatesim      PASS    24 of 24
power        PASS    9 of 9
routing      OPEN    5 of 6, ``top_layer`` on the 61 bond-pad ports (pending row, ``tool:``)
ir           PASS    2 of 2, 0.44% (5.30 mV, VDD); VSS 0.39% (4.68 mV)
mutants      OPEN    1 of 2, 25 of 30 caught (pending row); 17 of 20 in control logic
rtl          PASS    6 of 6
lvs          PASS    27 of 27
drc          PASS    3 of 3, no marker of the kit's decks
goals        PASS    7 of 7, power 231.9 mW (at most 240), clock trees 24.1 mW (35), cells 1,004,065 um2, die 6,653,064 um2
===========  ======  ==========================================================================================

Worst slack by mode and corner (sign-off's ``report.json``; signoff-13 in the last column), in ns:

=====  ===============  ===============  ===============  ============================
Mode   Slow setup,      Typical setup,   Fast setup,      signoff-13 (slow, typ, fast
       hold             hold             hold             setup)
=====  ===============  ===============  ===============  ============================
func   +0.217, +0.120   +0.331, +0.125   +0.150, +0.047   +0.258, +0.209, +0.092
mbist  +0.217, +0.120   +0.331, +0.125   +0.150, +0.047   +0.249, +0.209, +0.092
shift  +0.284, +0.202   +2.162, +0.109   +2.240, +0.047   +0.300, +2.261, +2.398
=====  ===============  ===============  ===============  ============================

Port outputs (from sign-off's timing tables): setup +0.150 ns at worst (fast, ``m0_data[1]``), hold +0.120 ns at
worst (slow, ``host_data[6]``), against +0.092 and +0.083 ns in signoff-13. Clocks: io_clk launch registers within 0.431 ns of the mean (mbist, slow, `u_port_host.launch_frame_oe$_DFF_PN0_`); receive registers within 0.061 ns; shift core_clk 1.355 ns against 1.5 ns, clock pin slew
130 ps at typical. Cells: 38,176 after synthesis, 57,008 placed, 1,004,065 um2, 54.1%.

Own checks
----------

The own checks ran on the third build's database and GDS in its clone, with the build's thread counts, beside the
sign-off run, and all pass.

========================  ======================================================================================
Check                     Result
========================  ======================================================================================
floorplan (final)         PASS: utilization 54.1%, aspect 1.400, keep-out 229.61 um, 73 pads, 9 macros, pin
                          channels 40 um, 8 scan chains of 1,031 to 1,032 flops, signals up to Metal5
routed cases              both fail as expected (lockup on another clock, signal on TopMetal1)
scan shift                PASS: 1,904 shift cycles without X through every chain of the final netlist
scan shift cases          both fail as expected
four-state reset          PASS on the RTL and the final netlist, functional and test mode
map decision              PASS
MBIST faults              PASS: every planted fault found in its macro and port
power feed points         PASS
stage clock switch        PASS, 4 seeds
strict antenna            PASS: 0 markers on the final GDS (1,832 s); 0 on the first build's (1,579 s) and the
                          second build's (2,199 s)
views-check               PASS: netlist equals final.v, each corner's SPEF equals sign-off's, 24 timing model items
                          within 0.005 ns at each corner, and each written SDC times the slow corner as the
                          committed one does
========================  ======================================================================================

The bad-input cases of the four-state, map decision and MBIST fault checks read only the RTL and their benches, which
this run does not change, and were not run again; the switch and strict antenna cases ran in CI. The timing excerpts
of this database are in ``runs/timing-signoff-14/`` (``make timing-excerpts``).
