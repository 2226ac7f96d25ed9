.. ===========================================================================
.. signoff-13.rst : layout of the region record and slot decode changes
.. ===========================================================================

========================================================================
Run signoff-13: layout of the region record and slot decode changes
========================================================================

Run signoff-13 is the layout of the two RTL changes after signoff-12 (README, section 3): every spare failure
withholds the region record's bit, with the sweep busy or idle (032c8c9), and each step slot decodes only its own
plans (c3f5d6a). Its flow carries two changes of the final ECO stage, which run signoff-12 had missed two slacks
behind (records final-eco-01 and final-eco-02): sizing in shift mode as well as func, a second pass on the extraction
of the first, and hold cells on pad enable pins at their own fast setup cost.

A fresh clone of commit c3f5d6a (both RTL changes) ran, from an empty
build folder, with ten threads::

  make signoff THREADS=10 DRT_THREADS=10 SIGNOFF_ARGS=--record

The clone was pulled to the final ECO commit 5650136 before the final ECO stage started, but the running make still
held the stage's old command, which set no ``FINAL_PASS``, so the stage stopped at once and ``make signoff`` was
started again in the same clone. That first build's sign-off ended SIGNOFF FAIL on one item, fast output setup at
``m2_data[0]`` (-0.031 ns, func and mbist), and passed shift setup and port output hold; its drc was stopped
unfinished (record final-eco-02 gives the cause). The build folder was then copied to a new clone of df5b571, whose
make found every stage up to the timing ECO up to date and ran the final ECO stage again, both passes, and every stage
after it. The stage hashes of that folder are those of the files of df5b571. The figures below are this second
build's.

Stages
------

Stage times in seconds (ten threads, signoff-12 in the last column). The machine also ran the trials of records
final-eco-01 and final-eco-02 and the first build's sign-off beside some stages.

=============  ===========  ===========
Stage          signoff-13   signoff-12
=============  ===========  ===========
synth          53           40
place          339          197
cts            143          83
repair         187          93
grt            317          235
drt            1,969        1,558
eco            990          345
postroute      1,205        1,491
port_eco       1,794        1,510
timing_eco     2,974        2,798
final_eco      730          508
finish, gds    30           28
fill           313          306
=============  ===========  ===========

The port ECO ran three rounds, and its last measurement put the launch registers within 0.337 ns of the io mean at the
slow corner (m3; sign-off: 0.277 ns after the final ECO). The timing ECO's last shift round read +0.28 ns on estimated wires, and the
final ECO's shift session then read -2.186 ns of shift recovery at the host launch registers' reset pins on the
extraction. It sized ten buffers of that reset fanout and of ``scan_en`` (``buf_1`` to ``buf_4`` mostly), which
took the worst shift endpoint to +0.227 ns before routing::

  final eco: shift load_slew24526 sg13g2_buf_1 to sg13g2_buf_4, u_core.u_port_host.launch_byte[0]$_DFF_PN0_/RESET_B -2.186 to -1.775 ns
  final eco: shift place16130 sg13g2_buf_1 to sg13g2_buf_2, u_core.u_port_m3.launch_byte[7]$_DFF_PN0_/RESET_B 0.068 to 0.483 ns

The first pass gave 20 output pins a hold cell (enable pins a ``buf_2`` under the new rule), and the second pass, on
the routed result, gave 13 more, among them ``m2_frame`` (-0.075 ns) and ``m2_data[2]`` and ``m2_data[4]`` (-0.032
and -0.033 ns), whose hold the first pass's rerouting had lowered. The second pass found no core path to size and
no output short of fast setup.

Sign-off
--------

Sign-off 1.6d read the finished database, its GDS and the synthesized netlist. Its verdict was SIGNOFF OPEN, with only
the three pending rows open.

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
electrical   OPEN    19 of 28, the 45 bidirectional pad pins at 10.28 to 10.29 pF (pending row)
corners      PASS    15 of 15
slack        PASS    63 of 63
equiv        PASS    6 of 6
crossings    PASS    18 of 18
macros       PASS    15 of 15
coverage     PASS    3 of 3: 98.3% lines, 96.8% branches
exceptions   PASS    3 of 3
clocks       PASS    45 of 45
constrained  PASS    26 of 26
sdc          PASS    38 of 38
gatesim      PASS    24 of 24
power        PASS    9 of 9
routing      OPEN    5 of 6, ``top_layer`` on the 61 bond-pad ports (pending row, ``tool:``)
ir           PASS    2 of 2: 0.44% (5.27 mV)
mutants      OPEN    1 of 2: 25 of 30 caught (pending row); 17 of 20 in control logic
rtl          PASS    6 of 6
lvs          PASS    27 of 27
drc          PASS    3 of 3, no marker of the kit's decks
goals        PASS    7 of 7: power 231.9 mW (at most 240), clock trees 24.1 mW (35), cells 983,686 um2, die
                     6,653,064 um2
===========  ======  ==========================================================================================

Figures
-------

Worst slack by mode and corner (sign-off's ``report.json``; signoff-12 in the last column), in ns:

=====  ===============  ===============  ===============  ============================
Mode   Slow setup,      Typical setup,   Fast setup,      signoff-12 (slow, typ, fast
       hold             hold             hold             setup)
=====  ===============  ===============  ===============  ============================
func   +0.258, +0.051   +0.209, +0.129   +0.092, +0.053   +0.169, +0.227, +0.076
mbist  +0.249, +0.083   +0.209, +0.129   +0.092, +0.053   the same as func
shift  +0.300, +0.051   +2.261, +0.074   +2.398, +0.039   -0.125, +2.048, +2.217
=====  ===============  ===============  ===============  ============================

Port outputs (from sign-off's timing tables): setup +0.092 ns at worst (fast, ``m2_data[5]``), hold +0.083 ns at
worst (slow, ``m2_frame``). ``host_data[6]``, which missed slow hold by 0.038 ns in signoff-12, and the m3 launch
registers' scan-enable pins, which missed shift setup by 0.125 ns, are met. Clocks: io_clk launch registers within
0.277 ns of their mean (mbist, slow), shift core_clk 1.417 ns against 1.5 ns, clock pin slew 106 ps at typical.
Cells: 38,176 after synthesis (38,628 in signoff-12, the slot decode change), 53,281 placed, 983,686 um2, 53.4%.

Own checks
----------

``make signoff`` ran the own checks after sign-off in the same clone, and all pass. ``make views-check`` and the scan
shift cases ran afterwards in that clone with the build's thread counts, so make found every stage up to date.

========================  ======================================================================================
Check                     Result
========================  ======================================================================================
floorplan (final)         PASS: utilization 53.4%, aspect 1.400, keep-out 229.61 um, 73 pads, 9 macros, pin
                          channels 40 um, 8 scan chains of 1,031 to 1,032 flops, signals up to Metal5
routed cases              both fail as expected (lockup on another clock, signal on TopMetal1)
scan shift                PASS: 1,904 shift cycles without X through every chain of the final netlist
scan shift cases          both fail as expected, after the chain-output case was made to free the held wires
                          (it could not spoil the database before, ODB-0372)
four-state reset          PASS on the RTL and the final netlist, functional and test mode
map decision              PASS: at most 4 cycles on 67 steps, beside a rebuild of 19 windows
MBIST faults              PASS: every planted fault found in its macro and port
power feed points         PASS
stage clock switch        PASS, 4 seeds
views-check               PASS: netlist equals final.v, each corner's SPEF equals sign-off's, 24 timing model items
                          within 0.005 ns at each corner, and each written SDC times the slow corner as the
                          committed one does
========================  ======================================================================================

The bad-input cases of the four-state, map decision, MBIST fault and switch checks ran on the RTL of the two changes
(patched copies, no database) and each failed as it must. The timing excerpts of this database are in
``runs/timing-signoff-13/`` (``make timing-excerpts``).
