.. ===========================================================================
.. signoff-12.rst : layout of the eight changes after release 1.2
.. ===========================================================================

=====================================================================
Run signoff-12: layout of the eight changes after release 1.2
=====================================================================

Run signoff-12 is the layout pass of the eight RTL and constraint changes after release 1.2 (README, section 3): the
host port answers every configuration packet of a hold, the region map follows the current failure, host steps do
without a spare in reset, the ports stay in reset with the core, the rebuild windows run in ping-pong, a resumed
rebuild keeps its record of unreadable windows, the port reset reaches the links' io logic through a synchronizer,
and the stage clock switch enables are timed at speed. It is a new run of the release 1.3 flow from an empty build
folder, not an ECO on the release database. The flow carries the clock tree changes of records cts-05 and route-02.

A fresh clone of commit 222bdd2 ran, from an empty build folder, on a newly provisioned machine with ten threads::

  make signoff THREADS=10 DRT_THREADS=10 SIGNOFF_ARGS=--record

It was started again three times in the same clone, each time pulled to the commit that mended the stop, and make
redid every stage whose inputs had changed:

==========  ==============================================================  ===========================
Stop        Cause                                                           Mended by, restart stage
==========  ==============================================================  ===========================
repair      ``RSZ-3009`` at ``io_enable/Q_N`` of a stage switch: the        ec08e5b, clock tree
            enable is now timed in func and mbist, and its only load is
            the fixed gate
postroute   signal 11 in ``rsz::UnbufferMove::doMove`` (mbist step)         972af17, clock tree
            (the clock tree stage changed in the same commit: delay cell
            below the io root, record route-02)
port_eco    ``ODB-0372`` in the second round: the first round's repeater    e636dc8, port ECO
            nets of m0's tap were still dont_touch
==========  ==============================================================  ===========================

Commits 5dec68d (RSZ-0074 fallback) and 890052f (lockup wires left alone) were pulled before the stages that read
them had run. The stage hashes of the final build folder are those of the files of the last flow commit.

Stages
------

Stage times in seconds of the last build of each stage (ten threads; signoff-11 on the earlier machine with twelve
threads in the last column):

=============  ===========  ===========
Stage          signoff-12   signoff-11
=============  ===========  ===========
synth          40           101
place          197          405
cts            83           164
repair         93           246
grt            235          637
drt            1,558        2,426
eco            345          558
postroute      1,491        2,299
port_eco       1,510        1,723
timing_eco     2,798        5,106
final_eco      508          708
finish, gds    28           62
fill           306          692
=============  ===========  ===========

The port ECO ran three rounds. After the postroute stage the launch registers stood 0.85 to 0.94 ns after the io mean
at the slow corner. The first round moved every tap to the net above the io root and left the host 0.557 ns early and
m0 and m2 0.645 and 0.656 ns late. The second put the host, m0 and m2 on the io root net, above the new delay cell:

=====  ============================  ============================
Port   After postroute (slow, typ,   After the second round
       fast, ns)                     (slow, typ, fast, ns)
=====  ============================  ============================
host   0.860, 0.543, 0.332           0.176, 0.119, 0.051
m0     0.939, 0.593, 0.366           0.352, 0.222, 0.115
m1     0.886, 0.562, 0.348           0.063, 0.043, 0.001
m2     0.901, 0.561, 0.338           0.241, 0.150, 0.065
m3     0.851, 0.535, 0.326           -0.217, -0.162, -0.157
=====  ============================  ============================

The third round moved nothing (m0's best other net was not 0.1 ns nearer).

Sign-off
--------

Sign-off 1.6d read the finished database, its GDS and the synthesized netlist. Its groups ended as follows.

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
slack        FAIL    60 of 63 (below)
equiv        PASS    6 of 6
crossings    PASS    18 of 18
macros       PASS    15 of 15
coverage     PASS    3 of 3
exceptions   PASS    3 of 3
clocks       PASS    45 of 45
constrained  PASS    26 of 26
sdc          PASS    38 of 38
gatesim      PASS    24 of 24
power        PASS    9 of 9
routing      OPEN    5 of 6, ``top_layer`` on the 61 bond-pad ports (pending row, ``tool:``)
ir           PASS    2 of 2
mutants      OPEN    1 of 2, 24 of 30 caught (pending row)
rtl          PASS    6 of 6
lvs          PASS    27 of 27
drc          PASS    3 of 3, no marker of the kit's decks (887 markers inside the kit's pad cells not counted)
goals        PASS    7 of 7: power 232.1 mW (at most 240), clock trees 24.2 mW (35), cells 989,383 um2, die
                     6,653,064 um2
===========  ======  ==========================================================================================

The slack group misses three items::

  fail output_hold/func/slow_1p08V_125C: -0.037961 ns (at least 0), u_core.u_port_host.launch_byte[6]$_DFF_PN0_/Q
       to host_data[6]; 1 of 45 endpoints miss
  fail setup/shift/slow_1p08V_125C: -0.12519 ns (at least 0), scan_en to u_core.u_port_m3.launch_byte[4]$_DFF_PN0_/SCE;
       4 of 26160 endpoints miss, by 0.3203 ns in all
  fail output_hold/mbist/slow_1p08V_125C: -0.037961 ns (at least 0), the same path

The final ECO stage gives a port output with less than 0.10 ns of slow hold a delay cell, measured before its own
edits. It gave ``host_data[1]`` and ``host_data[5]`` a ``dlygate4sd1`` and the enable of ``host_data[6]`` a
``buf_2`` (0.086 ns), but not the data pin of ``host_data[6]``, which ended at -0.038 ns. In shift mode the port
ECO's taps put the launch registers of m3 on the net above the io root, so their falling-edge capture comes 2.18 ns
after the scan clock edge, and ``scan_en`` reaches their scan-enable pins through a chain of ``buf_1`` and ``buf_2``
fanout buffers 6.5 ns after its pad (one ``buf_1`` drives 217 fF with a 1.37 ns edge). Both are listed in
``signoff/pending`` with these figures. Next: a final ECO measurement after its own edits for the output hold, and a
shift setup repair of the ``scan_en`` tree after the port ECO.

The clocks group, which signoff-11 failed, passes all 45 items: the port ECO's last measurement put the io_clk launch
registers within 0.352 ns of the io mean at the slow corner (m0), and the shift spread is within 1.5 ns.

Figures
-------

Setup and hold at each corner, worst over the modes (sign-off's reports; release 1.2, signoff-09, in the last column):

========================  ============================================================================================  ==========================
Figure                    signoff-12                                                                                    signoff-09
========================  ============================================================================================  ==========================
setup, func and mbist     +0.169 (slow), +0.227 (typ), +0.076 ns (fast, ``alert``)                                      +0.139, +0.248, +0.030 ns
setup, shift              -0.125 (slow), +2.048, +2.217 ns                                                              +0.386, +2.036, +2.197 ns
hold                      -0.038 ns (``host_data[6]``, slow); every other endpoint +0.106 ns (slow), +0.048 ns (fast)   +0.052 ns (fast)
power on the workload     232.1 mW (sum of ``power/instances.tsv``)                                                     256.7 mW
die                       2,291 x 2,904 um (6,653,064 um2)                                                              6,719,538 um2
========================  ============================================================================================  ==========================

Own checks
----------

``make signoff`` runs the own checks after sign-off, through make targets that depend on the finished database. A
second run of those targets, started by hand beside the sign-off run with another thread count and the build folder
named by its full path, rebuilt the synthesis, floorplan, scan and grid stages of the build folder and removed the
placement stage's stamp before it was stopped; the finished database, its GDS and everything sign-off read were not
touched. The ``make signoff`` run was then stopped after sign-off's verdict, so that make would not build the flow
again, and the own checks were run by their commands on the finished database (``scripts/check_floorplan.tcl`` with
``CHECK_DB``, ``scripts/check_case.sh`` for each routed case, and the make targets of the others, with ten threads).
All pass:

========================  ======================================================================================
Check                     Result
========================  ======================================================================================
floorplan (final)         PASS: utilization 53.6%, aspect 1.400, keep-out 229.61 um, 73 pads, 9 macros, pin
                          channels 40 um, 8 scan chains of 1,035 to 1,036 flops ending on their lockup latches,
                          signals up to Metal5
routed cases              both fail as expected (lockup on another clock, signal on TopMetal1)
scan shift                PASS: 1,908 shift cycles without X through every chain of the final netlist
four-state reset          PASS on the RTL and the final netlist, functional and test mode
map decision              PASS: at most 4 cycles on 67 steps, beside a rebuild of 19 windows
MBIST faults              PASS: every planted fault found in its macro and port
power feed points         PASS
stage clock switch        PASS, 4 seeds
========================  ======================================================================================

Not done: ``make views-check`` and ``make reports`` on this database, and the bad-input cases of the scan shift,
four-state, map decision, MBIST fault and switch checks (CI runs the switch case).
