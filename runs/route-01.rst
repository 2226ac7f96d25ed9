.. ===========================================================================
.. route-01.rst : first global and detailed route to zero violations
.. ===========================================================================

===========================================================
Run route-01: global and detailed route, column floorplan
===========================================================

The floorplan of run fp-col-02 (map and windows upright in the centre column,
Metal5 straps on every fourth stripe of turned macros) went through ``make drt``
in build folder fp2, with ``THREADS=8`` and ``DRT_THREADS=12``, on the back-end
scripts of commit 6ee8803.

Global route (grt stage, 287 s with antenna repair)::

  [INFO GRT-0102] Start extra iteration 17/60
  Metal2          632196        209954           33.21%             0 /  0 /  0
  Metal3          782749        209109           26.71%             0 /  0 /  0
  Metal4          823483        142596           17.32%             0 /  0 /  0
  Metal5         1066473         46464            4.36%             0 /  0 /  0
  Total          3304901        608123           18.40%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 5588676 um
  [INFO GRT-0303] Global routing runtime = 00:02:07

No overflow, against 28 edges after 52 minutes on the committed floorplan (run
grt-02). The antenna repair found 570, 27 and 6 violations in three iterations
(217 jumpers and 561 diodes in all) and took under two minutes. On the route
estimate the worst setup slack was -1.54 ns and hold -0.30 ns (both corners in
one session, port outputs excluded).

Detailed route (drt stage, 2,931 s): violations by optimization iteration
30,048, 11,623, 10,082, 130, 2, 1, 1, 0; then two antenna rounds (3 violations,
then 0) with their reroutes, each back to 0. A third reroute ran after the
antenna check had found nothing, which cost about six minutes: the loop in
``flow/drt.tcl`` reads the return value of ``repair_antennas`` as a count of
violations, which it is not. Wire length 4,448,438 um, 413,874 vias, design area
1,761,975 um2 (57%).

Extracted timing of drt.odb (``make slack STAGE_NAME=drt``, one mode and corner
to a session, kit extraction rules, the SPEF written and read back), worst
slack in ns, failing endpoints in brackets:

=====  ======  ====================================  ======================================
Mode   Corner  Setup                                 Hold
=====  ======  ====================================  ======================================
func   slow    core_clk -2.564 (219), ports -0.506   core_clk -0.015 (1), io_clk -0.053 (5)
func   fast    ports -0.456                          core_clk -0.057 (6), io_clk -0.004 (1)
mbist  slow    core_clk -2.564 (219), ports -0.506   core_clk -0.015 (1)
mbist  fast    ports -0.456                          core_clk -0.057 (6)
shift  slow    core_clk -0.140 (2)                   core_clk -0.053 (6)
shift  fast    met                                   core_clk -0.057 (7)
=====  ======  ====================================  ======================================

The worst setup path runs from ``u_cmd_table.read_entry[0]`` through a
``sg13g2_nor2_1`` that drives 0.25 pF with a 3.2 ns slew and two ``buf_1``
repeaters of 0.28 and 0.33 pF: the routed nets are far heavier than the
placement estimate on which the repair stage sized them. The hold misses lie at
SRAM inputs: a macro's hold time is 0.7 to 1.0 ns at the slow corner, and its
clock arrives ahead of the launching registers by design.

A first pass of these reports (and of the eco stage's port measurements) showed
core_clk setup met and hold misses of -0.2 to -0.4 ns: ``extract_parasitics``
in this OpenROAD build does not annotate the timer (``report_parasitic_annotation``
gave 59,842 unannotated drivers), so those figures had no wire parasitics at
all. The report, eco and views scripts now write the SPEF and read it back
(8,021 drivers stay unannotated, all of them unconnected ``Q_N`` pins and the
tree's dummy loads). The files in ``timing-route-01/`` are the corrected ones.

Next: the eco stage (forwarded-clock delay and port hold, run eco-02), then a
repair of slew, capacitance, setup and hold on the routed database, one mode at
a time, on extracted parasitics (stage ``postroute``).
