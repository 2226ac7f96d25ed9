# Runs

Each row is one run of the flow on the full design, at the slow corner. Slack
is the functional mode's setup and hold: before the clock tree with ideal
clocks and placement parasitics, after it with propagated clocks on the
parasitics that the row names. Area is the placed standard-cell area with
utilization over the core (cells and SRAMs).

| Run | Core (um) | Stage reached | WNS (ns) | TNS (ns) | Hold WNS (ns) | Overflow | DRC | Area (um2), utilization | Record |
|---|---|---|---|---|---|---|---|---|---|
| synth-depth | - | synth at CMD_DEPTH 8, 12, 16, 24 | - | - | - | - | - | 36,705 to 51,198 cells | [synth-depth](synth-depth.rst) |
| place-01 | 1488.96 x 2086.56 | place (failed: VSS rail) | - | - | - | - | - | - | [place-01](place-01-keepout-rail.rst) |
| place-02 | 1488.96 x 2086.56 | place | -1.280 | -77.286 | -0.587 | - | - | - | [place-02](place-02-held-nets.rst) |
| place-03 | 1488.96 x 2086.56 | place | -0.560 | -40.174 | -0.611 | - | - | 986,096, 56.5% | [place-03](place-03-core-size.rst) |
| place-04 | 1538.40 x 2154.60 | place | -0.920 | -5.483 | -0.572 | - | - | 980,224, 52.8% | [place-03](place-03-core-size.rst) |
| place-05 | 1538.40 x 2154.60 | place | -0.599 | -1.797 | -0.599 | - | - | 857,451, 49.1% | [place-05](place-05-scan-inputs.rst) |
| place-06 | 1480.80 x 2071.44 | place | -1.220 | -4.960 | -0.566 | - | - | 856,925, 53.0% | [place-06](place-06-resized-core.rst) |
| place-07 | 1480.80 x 2071.44 | place | 0.303 | 0.000 | -0.555 | - | - | 873,942, 53.6% | - |
| place-08 | 1480.80 x 2071.44 | place | 0.357 | 0.000 | -0.641 | - | - | 882,040, 53.9% | - |
| place-09 | 1480.80 x 2071.44 | place (CI of 3af48cd, clean clone) | 0.223 | 0.000 | -0.578 | - | - | 879,616, 53.8% | [place-09](place-09-ci.rst) |
| cts-01 | 1480.80 x 2071.44 | global route (overflow) | -6.81 after repair | -299.56 | +0.05 | 15,657 edges | - | 1,730,487 (design), 56% | [cts-01](cts-01.rst) |
| cts-02 | 1480.80 x 2071.44 | repair (tree by arrival) | -0.507 (port outputs), core_clk -0.045, placement parasitics | -17.095 | +0.056 | - | - | 1,755,807 (design), 57% | [cts-02](cts-02.rst) |
| grt-01 | 1480.80 x 2071.44 | global route trials on cts-02 | - | - | - | 15,771 to 66 edges | - | - | [grt-01](grt-01.rst) |
| grt-02 | 1480.80 x 2071.44 | global route and repair (stopped in hold repair) | -9.12 on the route estimate, -1.187 after setup repair | - | -1.92 | 28 edges | - | - | [grt-02](grt-02.rst) |
| grt-03 | 1480.80 x 2071.44 | global route without repair; antenna repair stopped after 40 minutes | -9.12 on the route estimate | - | -1.92 | 28 edges | - | - | [grt-03](grt-03.rst) |
| logic-01 | 1480.80 x 2071.44 | sign-off logic checks and gate simulation on the repaired netlist of cts-02 | - | - | - | - | - | all six checks pass | [logic-01](logic-01.rst) |
| eco-01 | 1480.80 x 2071.44 | eco stage on the repaired cts-02 database (placement parasitics) | port outputs +0.765 (slow), +0.108 (fast); core_clk -0.045 | - | +0.102 (ports), +0.050 (all) | - | - | 1,757,542 (design), 57% | [eco-01](eco-01.rst) |
| fp-trial-01 | 1480.80 x 2071.44 | floorplan trial: window SRAMs upright, global route of 3 iterations | - | - | - | 1,849 against 3,603 (committed floorplan), overflow sum | - | 53.0% at placement | [fp-trial-01](fp-trial-01.rst) |
| fp-col-01 | 1480.80 x 2071.44 | map and windows upright in a centre column; clock tree and repair; global route of 3 iterations | core_clk +0.065 (func), -0.288 (mbist), placement parasitics | - | +0.049 | 1,025 (overflow sum, zero Metal5 capacity over turned macros) | - | 1,758,339 (design), 57% | [fp-col-01](fp-col-01.rst) |
| fp-col-02 | 1480.80 x 2071.44 | Metal5 straps on every fourth stripe of turned macros; global route of 3 iterations | - | - | - | 391 (overflow sum) | - | 53.9% at placement | [fp-col-02](fp-col-02.rst) |
| route-01 | 1480.80 x 2071.44 | global and detailed route (drt) | core_clk -2.564, ports -0.506, extracted | -133.1 (core_clk) | -0.015 (slow), -0.057 (fast) | 0 | 0 | 1,761,975 (design), 57% | [route-01](route-01.rst) |
| eco-02 | 1480.80 x 2071.44 | eco stage on route-01 (forwarded-clock delay, port hold) | core_clk -2.564, ports +0.558 (slow) / +0.014 (fast), extracted | -133.0 | -0.017 (core_clk), -0.006 (ports) | 0 | 0 | 1,762,682 (design), 57% | [eco-02](eco-02.rst) |
| signoff-01 | 1480.80 x 2071.44 | postroute, finish, GDS with seal ring and fill, full sign-off (SIGNOFF FAIL) | -0.423 (func, slow), sign-off extraction | -12.88 | -0.060 (one port output) | 0 | 25 (density), 0 router markers | 994,387, 57.5% | [signoff-01](signoff-01.rst) |
| finish-01 | 1480.80 x 2071.44 | finish stage of 90e72e2 on signoff-01's postroute database | - | - | - | - | 0 antenna nets, 26 supply pins joined | - | [finish-01](finish-01.rst) |
| signoff-02 | 1480.80 x 2071.44 | finish with antenna repair and supply pins (90e72e2), GDS, full sign-off (SIGNOFF FAIL) | -0.447 (func, slow), sign-off extraction | -12.32 | -0.108 (three port outputs) | 0 | 25 (density), 0 router markers | 994,534, 57.5% | [signoff-02](signoff-02.rst) |
| place-10 | 1541.76 x 2158.38 (trial) | place, RTL of 14a1dd3 (own switch synchronizers, rising-edge enables) | +0.474 (func core_clk, ideal clocks) | 0.000 | -0.430 | - | - | 890,533, 49.9% (own check fails) | [place-10](place-10.rst) |
| fill-01 | 1480.80 x 2071.44 | fill trials on the signoff-02 layout | - | - | - | - | 0 density markers (kit's density rules alone) | - | [fill-01](fill-01.rst) |
| cts-03 | 1541.76 x 2158.38 | clock tree trials of the io_clk launch taps (5 settings, one crash) | - | - | - | - | - | - | [cts-03](cts-03.rst) |
| signoff-03 | 1541.76 x 2158.38 | full flow from the floorplan and full sign-off (SIGNOFF FAIL) | -0.398 (func, slow), sign-off extraction | -0.398 | +0.058 | 0 | 0 | 1,005,943, 53.4% | [signoff-03](signoff-03.rst) |
| signoff-04 | 1541.76 x 2158.38 | timing ECO stage on signoff-03, finish, fill, views, full sign-off and release run (release 1.0) | +0.060 (func, slow); port outputs -0.169 (fast) | -0.76 (fast, port outputs) | +0.068 | 0 | 0 | 1,013,072, 53.6% | [release-1.0](release-1.0.rst) |
| port-eco-01 | 1541.76 x 2158.38 | port ECO trials on the timing ECO database of signoff-04 (flow's sign-off extraction) | host port outputs +0.068 (fast), from -0.181; launch registers -0.23 to +0.50 from the io mean (slow), from 0.82 to 1.30 | - | +0.008 (fast, staging SRAM input) | - | - | - | [port-eco-01](port-eco-01.rst) |
| signoff-05 | 1541.76 x 2158.38 | full flow from an empty build folder with the port ECO stage, full sign-off (SIGNOFF FAIL) | +0.255 (func, slow); port outputs +0.091 (fast) | 0.000 | +0.074 | 0 | 0 | 1,013,627, 53.6% | [release-1.1](release-1.1.rst) |
| signoff-06 | 1541.76 x 2158.38 | final ECO stage on signoff-05's build, finish to views, full sign-off (release 1.1) | +0.256 (func, slow); port outputs +0.091 (fast) | 0.000 | +0.073 | 0 | 0 | 1,013,642, 53.6% | [release-1.1](release-1.1.rst) |
| mutants-01 | - | sign-off's mutant check in CI and three mutants-only runs on the present machine (RTL and bench of e91a627) | - | - | - | - | - | - | [mutants-01](mutants-01.rst) |
| views-01 | 1541.76 x 2158.38 | timing model step and its comparison with the chip's timing, fast corner, on the postroute database of the rebuild after release 1.1 | - | - | - | - | - | - | [views-01](views-01.rst) |
| rebuild-01 | 1541.76 x 2158.38 | release 1.1's flow rebuilt from an empty build folder on the present machine, through the views | +0.474 (func core_clk, at placement, ideal clocks) | 0.000 | -0.430 | - | - | 1,013,642, 53.6% (finished) | [rebuild-01](rebuild-01.rst) |
| flow-signoff-01 | 1541.76 x 2158.38 | sign-off's slack check and the flow's report on the port ECO database of the rebuild after release 1.1; flow report again with the platform's Liberty | -0.403 (sign-off), -0.553 (flow), -0.403 (flow, platform Liberty) | - | - | - | - | - | [flow-signoff-01](flow-signoff-01.rst) |
| signoff-07 | 1541.76 x 2158.38 | full flow of 28d4297 (sign-off's Liberty) from an empty build folder, full sign-off (SIGNOFF FAIL on slack) | -0.025 (func, slow); port outputs -0.022 (fast); flow's report equal | -0.031 | +0.052 | 0 | 0 (kit deck and router) | 1,788,824 (design), 53.8% | [signoff-07](signoff-07.rst) |
| signoff-08 | 1541.76 x 2158.38 | final ECO drive sizes (de5480b) on signoff-07's build, finish to views, full sign-off (SIGNOFF FAIL only on the two stale slack rows; slack alone PASS after their removal) | +0.147 (func, slow); port outputs +0.030 (fast); flow's report equal | 0.000 | +0.052 | 0 | 0 (kit deck and router) | 1,788,895 (design), 53.8% | [signoff-08](signoff-08.rst) |
| signoff-09 | 1541.76 x 2158.38 | final ECO capacitance buffers (ee12f0d) on signoff-07's build, finish to views, full sign-off (SIGNOFF OPEN, release 1.2) | +0.139 (func, slow); port outputs +0.030 (fast); flow's report equal | 0.000 | +0.052 | 0 | 0 (kit deck and router) | 1,788,935 (design), 53.8% | [release-1.2](release-1.2.rst) |
| signoff-10 | 1541.76 x 2158.38 | release 1.2's flow (51a78e7) from an empty build folder on a newly provisioned machine, full sign-off (SIGNOFF OPEN, same figures as signoff-09) | +0.139 (func, slow); port outputs +0.030 (fast); flow's report equal | 0.000 | +0.052 | 0 | 0 (kit deck and router) | 1,788,935 (design), 53.8% | [signoff-10](signoff-10.rst) |
| routing-retry | 1541.76 x 2158.38 | sign-off's routing group alone (signoff 1.6d) on signoff-10's final database, to retry the `top_layer` tool row, three times in three sessions: 5 of 6 items passed each time, `top_layer` the same 61 bond-pad ports | - | - | - | - | - | - | [signoff-10](signoff-10.rst), section "Routing retried" |
| pad-cap-01 | 1541.76 x 2158.38 | load on each output and bidirectional pad net of signoff-10's final database, split into board load, cell pins and wire (`make pad-load`, func, three corners) | - | - | - | - | - | 45 bidirectional pads at 10,000 fF board plus 278 to 292 fF of their own pin, no wire; 6 output-only pads at 10,000 fF | [pad-cap-01](pad-cap-01.rst) |
| misses-01 | - | the three open items of release 1.2 with their recorded attempts, best figures and limits (no run of its own) | - | - | - | - | - | - | [misses-01](misses-01.rst) |
| power-01 | 1541.76 x 2158.38 | sign-off power report of signoff-10 (typical, func, workload) tabulated by group, unit, clock tree level and leaf buffer, and the registers' hold enables (`scripts/power_table.py`, no run of its own) | - | - | - | - | - | 256.657 mW: pads 164.097, clock 49.728, sequential 39.575, combinational 2.925, SRAMs 0.332 | [power-01](power-01.rst) |
| cts-04 | 1541.76 x 2158.38 | clock tree trials on signoff-10's placed database (buffer sizes, leaf buffer, dummy loads, buffer distance); trial c through repair and global route; trial e (clock wire estimate, data limit) stopped in the shift hold repair (RSZ-3009); trial h, the committed flow (trial c trees and the 1.5 ns data limit from placement on), through global route | grt: -1.65 (c), -2.70 (h), from -2.80 (global-route parasitics, func, slow and fast, before the port ECO) | -64.83 (c), -72.16 (h), from -198.58 | -0.18 (c), -0.45 (h), from -0.23 | 0 (c), 0 (h) | - | design 1,723,899 (c), 1,726,019 (h), from 1,776,510; tree 34,087 um2 (c), from 85,836 | [cts-04](cts-04.rst), picture `cts-04.png` |
| slew-01 | 1541.76 x 2158.38 | a 1.5 ns data transition limit in the mode constraints, as a design limit and as a core_clk data-path limit, with sign-off's electrical group alone on signoff-10's final database | - | - | - | - | - | design limit: 362 pins over at slow (296 core pins, the rest ports and bond pads); core_clk data-path limit: not applied | [slew-01](slew-01.rst) |
| signoff-11 | 1530.72 x 2143.26 | first full run of the release 1.3 flow from an empty build folder (92f7718), restarted at the eco stage (bc8b35b, EST-0104) and the final ECO stage (1de4dc6, FLW-0091); sign-off ended with the session before drc and lvs reported: clocks FAIL (m0 launch registers 0.887 ns from the io mean at slow, clock pin slew 173 ps at typical), electrical and routing as release 1.2, 20 other groups pass | +0.183 (func core_clk, slow, flow's report); sign-off's slack group 63 of 63 | 0.000 | slack group passes | 0 | router 0; kit deck not reported | 972,145, 53.1%; power 231.1 mW | [signoff-11](signoff-11.rst), [picture](signoff-11.png) |
| bench-01 | - | sign-off's bench check before and after six new pin-level tests, on the RTL of c5c2b07: 7 of 12 runs pass after, each failing run on its new tests alone; coverage not run (needs every run to pass) | - | - | - | - | - | rtl_simulation_s 19.6 to 20.8 s before, 22.3 to 25.7 s after | [bench-01](bench-01.rst) |
| switch-enable-01 | 1530.72 x 2143.26 | place, then clock tree and repair; the stage clock switch enables timed in func and mbist (case analysis on the unused input of each switch's output OR in place of the gate enables): worst +6.320 setup (core gate, slow) and +0.078 hold (io gate, fast) at placement, none timed before | +0.238 (func core_clk, ideal clocks), unchanged | 0.000 | -0.538 (io_clk, before the tree), unchanged | - | - | - | [switch-enable-01](switch-enable-01.rst) |
| sweep-01 | 1530.72 x 2143.26 | place, RTL of b015a5e (two rebuild windows under way, region record kept across a resumed rebuild) | +0.661 (func core_clk, ideal clocks) | 0.000 | -0.430 | - | - | 914,050, 51% | [sweep-01](sweep-01.rst) |
| crossing-port-reset-01 | 1530.72 x 2143.26 | place-db before (c5c2b07) and after (88296b3) the port reset synchronizer, each placed database standing in for the final one; sign-off's crossing check alone on each, and OpenSTA with clear arcs on the port reset into the operation record | - | - | - | - | - | crossings 17 of 17 before, 18 of 18 after; port reset into the links' own io reset from core_clk: 10 crossings per mode before, none after | [crossing-port-reset-01](crossing-port-reset-01.rst) |
| cts-05 | 1530.72 x 2143.26 | clock tree stage trials on the placed databases of c5c2b07 and of the layout run: launch taps settled with their repeaters, a root buffer at each stage switch's merge gate, a buffer at each switch gate enable, a delay cell below the io root | - | - | - | - | - | launch taps -0.04 to +0.26 ns from target (were +0.19 to +0.75); shift spread 0.86 ns (c5c2b07), 1.20 ns with the io delay cell | [cts-05](cts-05.rst) |
| route-02 | 1530.72 x 2143.26 | cts-05's clock tree stage through routing, postroute (RSZ-0074 in mbist, then passed by the fallback) and the port ECO, RTL of c5c2b07, eight threads | -0.00 (func, postroute, extracted) | - | -0.09 (postroute, before the port ECO) | 0 | router 0 | m0 launch registers 0.702 ns after the io mean after the port ECO | [route-02](route-02.rst) |
| signoff-12 | 1530.72 x 2143.26 | layout of the eight changes after release 1.2: release 1.3 flow of e636dc8 on the RTL of 222bdd2 from an empty build folder (ten threads), restarted at repair, clock tree and port ECO; SIGNOFF FAIL on slack alone (host_data[6] slow output hold -0.038 ns, shift setup -0.125 ns at scan_en to m3's launch registers); clocks 45 of 45, drc and lvs pass | +0.169 (func and mbist, slow); shift -0.125 | - | -0.038 (host_data[6], slow); core +0.048 (fast) | 0 | router 0, kit deck 0 | 989,383, 53.6%; power 232.1 mW | [signoff-12](signoff-12.rst), [picture](signoff-12.png) |
| final-eco-01 | 1530.72 x 2143.26 | final ECO trial on signoff-12's timing ECO database (flow of 5650136, outside the build): sizes in func and shift, then a second pass on the extraction of the first; own STA in every mode at slow and fast | +0.18 (func, slow), shift +0.43 | - | +0.05 (fast); port output hold +0.111 (slow), was -0.038 | - | - | host_data[6] -0.031 after the first pass, a delay cell in the second; m3 launch SCE +0.012 to +0.548 by one buf_2 | [final-eco-01](final-eco-01.rst) |
| signoff-13 first build | 1530.72 x 2143.26 | flow of c3f5d6a from an empty build folder, final ECO of 5650136 (restarted once at that stage, FINAL_PASS unset by the running make); SIGNOFF FAIL on one item, fast output setup at m2_data[0] -0.031 ns (func and mbist), with shift setup and port output hold met; drc stopped unfinished | +0.258 (func, slow), -0.031 (port output, fast) | - | port output hold met (slow) | 0 | router 0 | delay cells on nine pad enable pins cost up to 0.26 ns of fast setup | [final-eco-02](final-eco-02.rst), [signoff-13](signoff-13.rst) |
| final-eco-02 | 1530.72 x 2143.26 | second pass of the final ECO of df5b571 (hold cells may step down) on the first pass's database of the first build of signoff-13, outside the build; own STA in every mode at slow and fast | +0.26 (func, slow), shift +0.30 | - | +0.04 (shift, fast); port output hold +0.080 (slow) | - | - | nine enable-pin delay cells swapped to buf_2: m2_data[0] enable fast setup -0.031 to +0.141; fast setup +0.10 worst | [final-eco-02](final-eco-02.rst) |
| signoff-13 | 1530.72 x 2143.26 | layout of the region record and slot decode changes: flow of df5b571 from an empty build folder (ten threads), the final ECO stage and those after it run again in a copy of the folder after record final-eco-02; SIGNOFF OPEN (only the three pending rows), slack 63 of 63, clocks 45 of 45, drc and lvs pass; own checks and views-check pass | +0.258 (func, slow), +0.092 (fast), shift +0.300 | 0.000 | +0.039 (shift, fast); port outputs +0.083 (slow) | 0 | router 0, drc 0 | 983,686, 53.4%; power 231.9 mW | [signoff-13](signoff-13.rst) |
| bench-02 | - | sign-off's bench check before and after the degraded run's reads around a rebuild start's map clear, RTL of 073a68e: 12 of 12 runs pass; a copy with `update_at_start` undriven fails degraded alone (one read served by m3); coverage 2,451 to 2,454 of 2,494 lines | - | - | - | - | - | rtl_simulation_s 56.7 to 58.0 s before, 61.5 to 68.6 s after; degraded 1,100.6 to 1,226.6 us simulated | [bench-02](bench-02.rst) |
| signoff-14 first build | 1530.72 x 2143.26 | flow of b5a526a from an empty build folder (ten threads), a diode beside every SRAM input and every cell input that an SRAM output drives (4,219 diodes in all); SIGNOFF FAIL on clocks (host `launch_frame_oe` 0.603 ns after the io_clk port registers' mean, slow) and electrical (26 SRAM input slews up to 0.680 ns against 0.595); drc and lvs pass; strict antenna check of the GDS: 0 markers; own checks and views-check pass | +0.217 (func, slow), +0.113 (fast), shift +0.298 | 0.000 | +0.047 (fast); port outputs +0.145 (slow) | 0 | router 0, drc 0 | 1,004,062, 54.1%; power 231.9 mW | [signoff-14](signoff-14.rst) |
| signoff-14 second build | 1530.72 x 2143.26 | skew ECO stage of 23af74e in a copy of the first build's folder: the port ECO's clock buffer on `launch_frame_oe` removed; clocks 45 of 45, electrical as the first build; sign-off stopped during drc; strict antenna check: 0 markers; own checks pass | - | - | - | - | - | - | [signoff-14](signoff-14.rst) |
| signoff-14 | 1530.72 x 2143.26 | slew ECO stage of 7a6cbbf in a copy of the second build's folder (five drivers sized, one buffer): SIGNOFF OPEN (only the three pending rows), slack 63 of 63, clocks 45 of 45, no SRAM input over its slew limit, drc and lvs pass; strict antenna check: 0 markers; own checks and views-check pass | +0.217 (func, slow), +0.150 (fast), shift +0.284 | 0.000 | +0.047 (fast); port outputs +0.120 (slow) | 0 | router 0, drc 0 | 1,004,065, 54.1%; power 231.9 mW | [signoff-14](signoff-14.rst) |

The RTL changed between runs: 42,818 cells at place-02, 43,564 at place-03,
43,393 at place-04, 36,713 at place-05 and place-06, 37,043 at place-07 and
37,343 at place-08, 37,168 at place-09 and 38,180 at sweep-01 (synthesized counts with pads and SRAMs, ABC
buffers removed). From place-06 on, make place passes: no constraint matches
nothing, no endpoint is unconstrained, the macros are legal and both
supplies are connected. Setup and hold misses are reported, not failed,
before the clock tree.

![Release 1.2, runs signoff-09 and signoff-10 (the same picture)](release-1.2.png)

Timing excerpts by mode and corner: the worst setup and hold path of each
mode and corner of the full sign-off runs are in `timing-signoff-01/` and
`timing-signoff-02/`, and the summaries and worst paths of the release
database (release 1.2, run signoff-09, `make reports`) in `timing-release/` (cut from the run's reports by
`scripts/timing_excerpts.sh`). Summaries by clock from the flow's own
reports are in `timing-cts-02/` (placement parasitics), `timing-route-01/`
and `timing-eco-02/` (extracted, SPEF read back), from `make slack`.
