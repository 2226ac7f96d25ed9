# Pennant-RBC, run signoff-12 (built from commit e636dc8)

Pennant-RBC is the scrub and rebuild engine of a stand-alone SATA RAID-5 bridge, built as one flat IHP SG13G2 chip
with its pad ring (73 bonded pads, 100-lead QFP). It sits between a host-side SATA link chip and four drive-side link
chips on 8-bit half-duplex 100 MHz ports, maps host sectors onto three RAID-5 members with left-symmetric parity,
rebuilds a failed member onto the hot spare in the background, scrubs parity, and serves reads of unrebuilt regions
by reconstruction. The core runs at 137 MHz (7.299 ns) with nine SRAM macros, memory BIST and eight scan chains.

![Final database of run signoff-12 (pads, SRAMs, keep-out and standard-cell area)](runs/signoff-12.png)

Run signoff-12 is the layout of the RTL after the eight changes of section 3, made by the release 1.3 flow of commit
e636dc8 from an empty build folder (record `runs/signoff-12.rst`). It is **not signed off**: `make signoff` ended
SIGNOFF FAIL, because the slack group misses three items that were not on the pending list when it ran. The port
output `host_data[6]` misses slow hold by 0.038 ns in func and mbist, and `scan_en` reaches the scan-enable pins of
m3's launch registers 0.125 ns late for shift setup at the slow corner. Both now stand in `signoff/pending` with their
causes, beside release 1.2's open rows: the pad pin capacitance (10.29 pF against the pads' 10 pF tables), sign-off's
`top_layer` (a fault of the command) and the mutant bar (24 of 30 against 26). Every other group passes, among them
clocks (45 of 45, which signoff-11 failed), drc (no marker of the kit's decks), lvs (27 of 27), equiv, crossings,
gatesim, ir and goals (power 232.1 mW on the workload against at most 240, clock trees 24.2 mW against 35, cell area
989,383 um2 and die 6,653,064 um2, both below release 1.2's). The project's own checks pass on the finished database
(floorplan and utilization with their routed cases, scan shift, four-state reset, map decision, MBIST faults, power
feed points and the stage clock switch).

Release 1.2 (run signoff-09, commit ee12f0d, record `runs/release-1.2.rst`) is the last release. It ended SIGNOFF OPEN,
with only its three pending rows open, but it holds the RTL before the eight changes. Timing is flat, since the chip
has one level.

## 1. Targets and Results

The specification's targets and the measured figures are listed in the following table. Figures come from run
signoff-12 unless another run is named. The last column gives release 1.2 (run signoff-09).

| Target | Specification | Measured, signoff-12 | State | Release 1.2, signoff-09 |
|---|---|---|---|---|
| Core clock, setup, 5% OCV, all modes | 137 MHz (7.299 ns), slack >= 0 | func and mbist +0.169 ns (slow), +0.227 ns (typical), +0.076 ns (fast, `alert`); shift -0.125 ns (slow, `scan_en` to m3's launch registers, 4 endpoints), +2.048, +2.217 ns | open (shift, slow) | func and mbist +0.139, +0.248, +0.030 ns; shift +0.386, +2.036, +2.197 ns |
| Hold, slow and fast corners, all modes | slack >= 0 | -0.038 ns at `host_data[6]` (slow output hold, func and mbist); every other endpoint +0.106 ns or more (slow) and +0.048 ns (fast) | open (one port output) | +0.052 ns worst (fast), +0.079 ns (slow) |
| Port outputs | 4.5 / -1.0 ns into 10 pF | setup +0.076 ns at worst (fast, `alert`); hold -0.038 ns at `host_data[6]` (slow), every other output met | open (`host_data[6]` hold) | setup +0.030 ns (fast, `host_data[4]`), hold +0.103 ns (slow, `m2_data[1]`) |
| Port register skew | within 0.5 ns of the mean (with macros) | clocks group 45 of 45: io_clk launch registers within 0.352 ns of the mean (m0, slow, the port ECO's last measurement); shift core_clk 1.387 ns against 1.5 ns | closed | 0.393 ns (m0, mbist, slow); shift 1.274 ns |
| Clock pin slew | 150 ps at typical | 116 ps worst | closed | 97 ps worst |
| Slew, capacitance, fanout | Liberty and SDC limits | slew and fanout met; capacitance over on the 45 bidirectional pad pins (10.28 to 10.29 pF against their 10 pF tables) | open | the same |
| Map decision | within 5 core cycles | 4 cycles on every step (`make check-map-decision`) | closed | 4 cycles |
| XOR of a rebuilt window | at most 512 cycles | 259 cycles (`FIGURE xor_window_cycles`) | closed | 259 cycles |
| Rebuild windows in ping-pong | the next window's survivor reads run while the previous window drains to the spare | 13.4 us a window with link chips that answer in their next hold (`FIGURE rebuild_window_ns`), limited by the ports | closed | about 25 us a window (one window at a time) |
| MBIST March pass over nine macros | at most 30,000 cycles | 5,130 cycles (bench); planted faults found in every macro and port (`make check-mbist-faults`) | closed | 5,130 cycles |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 21 of 21 bench items; 98.3% lines, 97.7% branches; 24 of 30 and 16 of 20 mutants | open (24 of 30) | 21 of 21; 98.3%, 98.0%; 25 of 30 and 17 of 20 |
| Equivalence, gate simulation, crossings, structure, clocks | pass | all pass (crossings 18 of 18, gatesim 24 of 24) | closed | all pass |
| RTL match, LVS, DRC | pass, no marker of the kit's decks | rtl 6 of 6, LVS 27 of 27, DRC 3 of 3 with no marker | closed | all pass |
| Core utilization | 53% | 53.6% on the finished chip (cells 989,383 um2, SRAMs 769,757 um2) | closed | 53.8% |
| Core aspect and die | height 1.4 x width; die at most 6,730,000 um2 | core 1,530.72 x 2,143.26 um (1.400), die 2,291 x 2,904 um (6,653,064 um2) | closed | core 1,541.76 x 2,158.38 um, die 6,719,538 um2 |
| Scan | 8 chains within 10% | 8 chains of 1,035 to 1,036 flops (0.1% apart); every chain shifts on the final netlist (`make check-scan-shift`) | closed | 8 chains of 1,008 to 1,009 flops |
| Static IR drop | 3% per rail | 0.42% (5.04 mV) | closed | 0.62% (7.49 mV, VSS) |
| Power | estimate | 232.1 mW on the workload, 164.2 mW of it in the pads and 24.2 mW in the clock trees | - | 256.7 mW, 164.1 mW pads, 49.7 mW clock trees |
| Keep-out | square of 15% of core width, south-west | 229.61 um, no cells, macros or signal wires (own check) | closed | 231.26 um, clean |
| Routing on Metal1 to Metal5, antennas | clean | no router marker, antenna group passes; sign-off's `top_layer` counts the 61 pad ports on the bond pads again | closed (`top_layer` a fault of the command) | same |

## 2. What Is Closed and What Is Open

Closed: the interface specification, the plan, two Murphi protocol models (`make model`), the full-size RTL, the
self-checking bench with its reference model, the constraints for `func`, `shift` and `mbist`, the flow from RTL to
a filled GDS with its seal ring and the hand-off views (`make views`) and reports (`make reports`). In run signoff-12
the checks lock, design, size, structure, placement, antenna, bench, grid, parasitics, corners, equiv, crossings,
macros, coverage, exceptions, clocks, constrained, sdc, gatesim, power, ir, rtl, lvs, drc and goals pass.The project's own checks pass on its finished database: floorplan and utilization with
their routed cases, scan shift, four-state reset, map decision, MBIST faults, power feed points and the stage clock
switch alone (record `runs/signoff-12.rst`).

Run signoff-12, since run signoff-11 (records `cts-05`, `route-02`, `signoff-12`):

- The eight changes of section 3, with a bench test or report for each.
- The clock tree stage settles the launch taps with their repeaters in place and seeks them up to 2,500 um, gives
  each stage clock switch's merge gate a strong root buffer and each switch gate enable a buffer of its own, and puts
  a delay cell (0.29 ns at the slow corner) below the io root net, so that the launch taps of the far ports can reach
  the io mean from the root net. Sign-off's clocks group passes all 45 items, which signoff-11 failed on m0's launch
  registers (0.887 ns) and on the shift mode's spread (1.572 ns).
- The port ECO stage runs three rounds and frees a moved tap's repeater nets before removing them (ODB-0372).
- The routed setup repairs skip buffer removal, which crashed (signal 11), and repeat a repair that stops on
  RSZ-0074 without rebuffering.
- The routed repairs leave each scan chain's lockup-to-multiplexer wire alone, and the final ECO stage would move a
  slow lockup latch beside its multiplexer; the own floorplan check's scan-chain item passes
  again (8 chains of 1,035 to 1,036 flops, each ending on its lockup latch).

The closure from release 1.0 to release 1.1, each with its run:

- The port ECO stage sets the io_clk launch taps again on the routed tree, measured on the sign-off extraction at the
  three corners, and chooses the forwarded clock's delay from the pins' measured windows (record `port-eco-01`). The
  launch registers came from 1.23 ns to within 0.5 ns of the io mean at every corner but one (m2, mbist, slow, 0.511
  ns in signoff-05; 0.472 ns in signoff-06), and the host port's output setup from -0.169 ns to +0.091 ns at the fast
  corner (signoff-05 and signoff-06).
- The same stage gave the one clock pin over the slew limit (267 ps) a buffer of its own (signoff-05).
- The final ECO stage buffers the slew violators of the extraction, which `repair_design` on a routed database had not
  seen, and moves m2's launch inverter to the middle of its leaf buffers (signoff-06).
- The release was built from an empty build folder (signoff-05 and signoff-06).
- The resets run puts an `rst_n` pulse in the middle of an m1 packet with the port clocks stopped, and checks that no
  pad is driven until the clocks return (Pennant-RBC Verification, section 1.2).

Release 1.2, since release 1.1 (a full run of the present flow from an empty build folder, signoff-07, and its
final ECO stage again, signoff-08 and signoff-09). Release 1.1's flow was rebuilt from an empty build folder on the
present machine first, and its figures came out as in signoff-06 (record `rebuild-01`):

- The timing models relate each forwarded clock pin to `io_clk`. In releases 1.0 and 1.1 those arcs were related to
  the pin itself, because the constraints define the forwarded clock there (record `views-01`).
- `make views-check` compares each corner's timing model with the chip's own timing of that corner: the delays to
  `alert` and to the forwarded clocks at the 10 pF board load and each clock's insertion, within 5 ps
  (`scripts/liberty_compare.py`, records `views-01` and `rebuild-01`). On the rebuild of the release database all 24
  items agreed at each corner, and the fast measurements failed against the slow model.
- The flow's slow-corner slack lay up to 0.152 ns below sign-off's because the flow read the kit's standard-cell
  Liberty (revision 0.1.4), whose input pins carry capacitance ranges, while sign-off reads the flow platform's
  (revision 0.1.3) (record `flow-signoff-01`). From commit 97bdb89 every stage and the views read revision 0.1.3. In
  run signoff-07 the flow's own report of the finished chip equals sign-off's worst setup and hold in all nine modes
  and corners (record `signoff-07`).
- The port and final ECO stages lock only cells whose master is unchanged, since a cell resized in place could not
  leave its neighbour (DPL-0033 in the first pass of signoff-07).
- The final ECO stage gives output pins short of 0.10 ns of slow hold a delay cell, within the fast setup that it
  measures in a session of its own: the port ECO's new launch taps had left `host_data[6]` at -0.041 ns. Port output
  hold in signoff-07 is +0.103 ns at the slow corner.
- The final ECO stage sizes drive strength on the sign-off extraction, each trial timed on the extracted wires,
  which a resize keeps: core paths under 0.15 ns of slow setup in a slow session, kept where fast hold stays 0.06 ns,
  and port outputs under 0.10 ns of fast setup, kept where slow hold stays. `repair_timing` on the routed chip had
  sized nothing, since it times a resized cell's nets without wire. Signoff-07's two misses closed: slow setup from
  -0.025 to +0.147 ns, fast output setup from -0.022 to +0.030 ns (record `signoff-08`).
- The final ECO stage buffers core pins over their capacitance limit, as it does slew violators: the five core pins
  over 300 fF at the slow corner in signoff-08 (340 fF worst) are within their limits in signoff-09, where only pad
  pins remain over (record `release-1.2`).
- The mutant bar is listed as a miss again, since on the present machine sign-off's analysis of survivor 23 cannot
  finish within its CPU limit (record `mutants-01`).
- Run signoff-10 built the release flow in one piece from an empty build folder on a newly provisioned machine: every
  stage, sign-off's verdict and figures, the flow's report and the layout picture came out as in signoff-09, in 4
  hours 12 minutes to the views (record `signoff-10`).
- `make pad-load STAGE_NAME=final` splits the load on each output and bidirectional pad pin into the board load, the
  cell pins and the wire at each corner. On signoff-10's database the 0.28 to 0.29 pF over the board's 10 pF is the
  bidirectional pad's own pin capacitance, not the bond pad (record `pad-cap-01`). Record `misses-01` gathers the
  attempts on each open item.

The closure from signoff-02 to release 1.0 is set out in `runs/release-1.0.rst`: own synchronizers and rising-edge
enables in the stage clock switches (section 3), flow timing on the sign-off extraction, the timing ECO stage with
macro-pin buffers, port hold on the sign-off extraction, receive-clock roots within the fanout limit, the fill stage,
and the core sized for 53% on the finished chip.

Toward release 1.3 (not released; release 1.2 stays the release until a full run of the new flow passes every check
that release 1.2 passes):

- Record `power-01` tabulates release 1.2's power on the workload (signoff-10, typical) by group, unit, clock tree
  level and leaf buffer. Of the 92.6 mW inside the pad ring the clock trees draw 49.7 mW and the flops 39.6 mW, and
  the 1,168 `sg13g2_buf_16` leaf buffers, which drive 40 fF on average, draw 28.5 mW.
- The clock tree stage builds its trees of `sg13g2_buf_4` and `sg13g2_buf_8` with `buf_4` leaves, a buffer every
  400 um and no dummy loads (record `cts-04`). On the release's placed database the tree went from 2,134 cells and
  85,836 um2 to 1,568 cells and 34,087 um2, and the clock group's estimate at typical from 53.8 to 27.0 mW on
  placement parasitics (trial c). `make clock-report STAGE_NAME=cts` writes those figures. A clock wire estimate on
  the Metal2 and Metal3 values that routed clock nets use was tried and taken out again, because the hold repair then
  failed on a stage clock switch's enable net (record `cts-04`).
- The repairs hold data transitions to 1.5 ns (`constraints/data_slew.tcl`, Pennant-RBC constraints, section 6).
  The limit stays out of the mode constraints, because sign-off would judge the ports and bond pads against it, whose
  edges are the board's. `make slack` reports the core pins over their limit.
- The signoff configuration carries the release's goals: `power_mw` at most 240, `clock_power_mw` at most 35, and
  `cell_area_um2` and `die_area_um2` below release 1.2's.
- The new flow (trial h of record `cts-04`) reached global routing on release 1.2's placed database with no overflow,
  1,726,019 um2 of design area against 1,776,510 um2, and 57 core pins over their slew limit against 134 on placement
  parasitics. Nothing of it was routed in detail or signed off.
- The core is 3,189 sites by 567 rows (1,530.72 x 2,143.26 um) and the die 2,291 x 2,904 um (6,653,064 um2), sized
  for 53% of the finished area estimated from trial h (Pennant-RBC Design Specification, section 8.1).
- The eco stage makes its smaller port hold cells after each round's insertions (an odb resize had left the placement
  parasitics stale, EST-0104), and the final ECO stage leaves every port line of its slew report out (bus ports had
  stopped it, FLW-0091). Both stops came in the first full run.
- Run signoff-11 built the flow of 92f7718 from an empty build folder, restarted at those two stages with the fixes
  (record `signoff-11`). On the finished chip power is 231.1 mW on the workload (sum of sign-off's instance power
  report; goal 240), the clock trees hold 1,558 cells and 33,592 um2 (85,836 um2 in release 1.2), cell area is
  972,145 um2 at 53.1% utilization, and sign-off's slack group passes all 63 items with func core_clk at +0.183 ns
  slow (the flow's report). Sign-off's clocks group fails: four m0 launch registers that the port ECO's slew repair
  moved 705 to 841 um to another net stand 0.887 ns from the io mean (limit 0.5 ns) with a 173 ps clock edge at
  typical (limit 150 ps), and the shift mode's core_clk registers reach 1.572 ns from their mean (limit 1.5 ns).
  The own floorplan check fails on three scan chains, whose lockup latch no longer drives the scan output
  multiplexer directly. Two core pins end at 1.504 ns against the 1.5 ns data limit. The session ended before drc
  and lvs reported, so the run has no verdict.
- Register-bank clock gating stays on its own branch. Its clock tree stage now balances the gated registers against
  the free ones for core_clk and io_clk (run gating-02, on that branch, placement parasitics); repair, routing and the
  gating checks of every mode and corner are still to run.

Open (each with its figure and cause in `signoff/pending`; the attempts on release 1.2's items are gathered in record
`runs/misses-01.rst`):

- Slack in run signoff-12, first attempt: `host_data[6]` misses slow output hold by 0.038 ns in func and mbist (the
  final ECO stage measures port hold before its own edits, and this pin was above its 0.10 ns target then), and
  `scan_en` misses shift setup at the slow corner by 0.125 ns at four of m3's launch registers, whose tap the port ECO
  hung on the net above the io root (record `signoff-12`).

- Capacitance of the pad pins, 10.29 pF against 10 pF. The 0.28 to 0.29 pF over the board's 10 pF is the
  bidirectional pad cell's own pin capacitance, which the timer adds to the load on the pad's driver; the bond pad and
  the wire add nothing (record `pad-cap-01`, which corrects the earlier records' "bond pad"). The board's 10 pF stays
  as the specification gives it, and no bidirectional or tri-state pad of the kit is characterized above 10 pF. No
  core pin is over its limit in signoff-09.
- Routing: `top_layer` counts the port of every signal pad, whose pin is its bond pad on TopMetal2, as a signal net
  above Metal5. This is a fault of the command (a `tool:` row), tried again with signoff 1.6d on the rebuild after
  release 1.1, in run signoff-10, three times more on signoff-10's database and in signoff-11 (same 61 items each time; record
  `signoff-10`). The own check
  `check-floorplan-final` (routing-layers) stands in and finds no routed signal wire above Metal5.
- The mutant bar over all modules: 24 of 30 against 26 on the RTL of the eight changes (25 of 30 in release 1.2).
  Survivors 23 (the second stage of the host command FIFO's read-pointer synchronizer without reset) and 29
  (`survivor_ports[3]` of the write step stuck at 1, in a plan that only the sweep slot takes) change no pin, and
  sign-off sets a survivor aside by rule only when its analysis finishes within its CPU limit; on this RTL neither
  did. The four other survivors are explained in the verification plan (section 5.1), and no test has caught them.

Known weaknesses, none of them failing a check of its own:

- The eight changes after release 1.2 leave these weaknesses, found while making them and listed, not mended:
  a degraded host write that meets the spare's port in a port reset (`CONTROL` bit 12) now fails the spare and ends
  a rebuild under way, where it used to wait for the port; a step granted in the very cycle in which the spare enters
  reset keeps S and waits for the port; a rebuild started onto a spare slot without its link chip holds its first
  window's stripe and cannot be stopped (the Integration Notes, section 3.3, forbid starting one); the rebuild
  ping-pong runs between a window SRAM and the spare's staging buffer, so a window's XOR does not overlap the drain of
  the window before it, which leaves the port-limited rate unchanged; the Murphi models hold one sweep window, so the
  two-window order is checked by the testbench alone, which does not reach the spare writer's retry after a spare
  port reset; the core side of a port reset still clears through reset pins that no timing check covers (up to
  10.1 ns into `cfg_regs` at placement), whose values the receiving logic ignores by reading, not by proof; a second
  reset of the same port within about 50 ns of its release may not reach the port's io side.
- The random host traffic of the workload and sweep-share runs changes between builds of the same sources, so their
  figures (`bench_host_latency_ns_*`, `bench_sweep_pct_*`) move by up to a third between runs without a design change.
- The host port's setup at the fast corner keeps +0.030 ns (`host_data[4]`'s pad enable) and port output hold +0.103
  ns at the slow corner (release 1.1: +0.091 and +0.075 ns). Each is the narrow side of a window that the forwarded
  clock's delay cells cannot widen; the final ECO's port sizes lose two to three times their fast setup gain in slow
  hold, so six of the nine chosen at the fast corner were undone (record `signoff-08`).
- The slow setup margin is +0.139 ns (release 1.1: +0.256 ns). The flow now repairs against sign-off's own figures,
  where release 1.1's flow read up to 0.15 ns more delay at the slow corner and so repaired further. The launch
  leaves of the command table arrive up to 0.58 ns after their capture leaves, since a tree buffer
  (`clkbuf_7_91__f_core_clk_in_regs`) stands about 300 um from its leaf buffers.
- The mutant check's figure depends on the machine: where sign-off's analysis of survivor 23 finishes within its CPU
  limit, the check catches 26 of 30 and then fails on the pending row as stale. On the present machine it did not
  finish in the CI run of e91a627, in three mutants-only runs, in signoff-07 to signoff-10, or in the CI run of 51a78e7
  on the machine of signoff-10.
- The io_clk port registers lie up to 0.393 ns from the mean at the slow corner (m0, mbist), 107 ps inside the limit
  (release 1.1: m2 at 0.472 ns).
- The clock tree stage sets its taps and chains on placement parasitics, and the port ECO stage corrects the launch
  taps afterwards. Several SRAM and switch groups miss their targets at the clock tree stage (`clock_taps.txt`), and
  hold cells make up the rest.
- A short select pulse of the stage clock switch (under 5 io cycles) can open both gates, and `rst_n` falling in core
  mode can leave a runt pulse on `b_clk` (review W3, W4). Neither occurs in the chip's own use.
- Every scan chain begins on a falling-edge flop, so a chain shifts in one cycle less than its length at tester
  timing.
- The BIST register and compare logic is repeated in the three SRAM wrappers, and `host_link` and `member_link`
  repeat their crossing code.
- The clock tree stage's timer lookup escapes bus brackets that the database already keeps escaped, so the launch
  groups' register delay is never measured and the 0.8 ns guess stands. With the lookup mended on signoff-11's
  placed database the launch tap targets moved by at most 0.03 ns and every tap chose the same net, so the guess is
  not the cause of the late launch taps (trial by hand, not committed).
- `extract_parasitics` in this OpenROAD build leaves the timer unannotated, so every script that extracts writes the
  SPEF and reads it back, scaled to the corner.

## 3. RTL Freeze

The RTL was frozen at commit 590defa. A later RTL change needs a reason from a report, a review or a failing test.
The first change since, at commit 14a1dd3, had run signoff-02 as its reason: the worst setup (-0.447 ns)
and recovery (-0.310 ns) paths started at the stage clock switches' synchronizers, which synthesis had merged from six
into one, and ended at the switches' falling-edge enable flops half a cycle later across the die. `sync_bit` and
`reset_sync` now carry `(* keep *)`, so each switch keeps its own synchronizers, and the enable flops take the rising
edge, because the switch's clock gate latch already holds the enable while the clock is high. Runs signoff-03 and
signoff-04 are the first routed runs of it, and both pass recovery and the switch paths.

Eight later changes, one for each defect found at the pins or in the constraints, are listed in the following table.
Each RTL change has a failing case as its written reason, and each of those cases is a test of the bench that fails on
the RTL before the change and passes after it. The last two rows cannot fail in a zero-delay simulation, so their
crossing and timing reports stand in for a test. The changes were laid out by a new run of the flow from an empty build
folder, not by an ECO on the release database, so no ECO script or patch belongs to them.

| Defect and reason | Change | Test or report | Commits |
|---|---|---|---|
| Configuration packets of consecutive host holds of eight were lost: the chip answered one `CFG_RESP` per hold, the configuration FIFO overflowed and `ALERT_FLAGS` bit 6 was set | The host port keeps the token until every configuration packet it took is answered | `rw_normal`, `config_holds` | 0fd61a7 |
| Map bits of an earlier failure served a later, different failure: a read of the new failed member's data in a region rebuilt for another member came from the spare with `STATUS` OK | A change of the port assignment or of the failed member, by a `MEMBER_MAP` write or by the chip's own marking, clears the map and ends a rebuild under way | `degraded`, `map_after_failure_change` | ca14ae2 |
| A degraded write hung when the spare slot had no link chip, because its plan always included S and the arbiter waits for every port of a plan to leave reset | A host step leaves out a spare whose port is in reset; a write then fails the spare as after a failed spare write | `member_errors`, `absent_spare` | 4bebeb4 |
| With `core_clk` stopped after `rst_n` the ports passed the token and took packets | Each port stays in reset while the core behind it is in reset | `resets`, `core_stopped_reset` | c314dc3 |
| Rebuild windows ran one after another, about 25 us a window with link chips that answer in their next hold | The next window's survivor reads run while the previous window's spare write runs, about 13.4 us a window (`FIGURE rebuild_window_ns`) | `sweep_share`, `rebuild_pace` | 59766a7, b015a5e |
| A resumed rebuild took a window that an earlier pass found unreadable as rebuilt, so the spare served the read | A resumed rebuild keeps the region's record of unreadable windows | `member_errors`, `resume_after_bad_window` | 2c90247 |
| A member port reset cleared the `io_clk` logic that the kept operation record samples at a moment set by `core_clk` | The port reset reaches each link's `io_clk` logic through a synchronizer, and the record masks that logic while it is held | crossings report before and after, record `runs/crossing-port-reset-01.rst` | 724a088, 88296b3 |
| The enables of the stage clock switches were timed in no mode at speed, because func and mbist held both gate enables constant | Each mode holds the unused input of the switch's output OR low instead, so both enables are timed in func and mbist at every corner (constraints only) | timing report before and after, record `runs/switch-enable-01.rst` | cc6d034 |

## 4. Use

The tools are the installed Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`, rumur for the protocol models, and **`signoff`**, the project's sign-off command, which the
project needs and does not contain. Only its verdict SIGNOFF PASS signs the design off.

The test command is

    make ci

which runs `signoff run signoff/rbc_chip.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement (`make place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database in all three modes, the floorplan and scan
target check with its bad-input cases, the power feed points against the sign-off configuration
(`check-power-sources`), and the stage clock switch's unit simulation with its failing case (`check-switch`,
`check-switch-case`). `.ci/run` calls it.

    make signoff

rebuilds the chip from a clean checkout to the filled GDS and the hand-off views, runs the full sign-off command on
them, and then the project's own checks: the floorplan, utilization and scan chain targets on the finished database
(`check-floorplan-final`, with its cases on a spoiled copy of that database, `check-floorplan-final-cases`), the scan
shift simulation through every chain of the final netlist (`check-scan-shift`), the four-state reset simulation
(`check-four-state`), the map-decision bound (`check-map-decision`), the planted SRAM faults (`check-mbist-faults`),
the power feed points (`check-power-sources`) and the stage clock switch (`check-switch`). Each own check has
bad-input cases (`check-cases`, `check-scan-shift-case`, `check-four-state-case`, `check-map-decision-case`,
`check-mbist-faults-case`, `check-switch-case`). The flow takes about two and a half hours to the views on the
present machine (15 cores) with `THREADS=10 DRT_THREADS=10` (record `signoff-12`; about four hours with 12 threads on
the earlier machine, records `signoff-07` and `signoff-10`), and the sign-off run of about 35 minutes comes on top; it
runs outside CI. The own checks that follow it depend on the finished database through make, so they must be run with
the thread counts of the build, or make builds the flow again. `FLOW_DIR` names the
build folder (default `build/flow`), `THREADS` the thread count of every OpenROAD stage and `DRT_THREADS` that of
detailed routing. A stage's hash includes its command line, so a build folder must always be driven with the same
thread counts. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `check-floorplan`, `model`,
`model-faults`, the back-end stages `cts`, `repair`, `grt`, `drt`, `eco` (forwarded-clock delay and port hold on the
routed chip), `postroute` (slew, capacitance, setup and hold repair, one mode at a time, on the sign-off extraction),
`port-eco` (launch taps, forwarded-clock delay and clock pin slew, measured on the sign-off extraction at three
corners), `timing-eco` (two more repair rounds over every mode), `final-eco` (drive sizes, launch inverters, slew and
capacitance buffers and output hold cells on the extracted chip), `finish`, `gds` (seal ring and merge), `fill`, `views`,
`reports` (timing reports of each mode and corner), `timing-excerpts`, and `slack` (the flow's slack by mode and
corner). Each flow stage saves a database under `FLOW_DIR` and is redone only when the content of its inputs or its
command changes. `python3 scripts/added_cells.py` tabulates the cells that each stage added.

## 5. Contents

| Path | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `rbc_chip` (pads), core `rbc_core` |
| `tb/` | Self-checking bench `rbc_tb` and reference model `rbc_model` |
| `model/` | Murphi protocol models and their fault runs |
| `constraints/` | SDC for `func`, `shift` and `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `scripts/`, `tests/` | Own checks (floorplan and scan targets, power feed points, scan shift, four-state reset, map decision, MBIST faults, stage clock switch), their benches and bad inputs in `tests/cases/` |
| `doc/` | Plan, interface specification, integration notes, constraints, protocol models, verification, design review |
| `runs/` | Run table, run records (the layout of the eight changes after release 1.2 in `signoff-12.rst`, release 1.2 in `release-1.2.rst`, release 1.1 in `release-1.1.rst`, release 1.0 in `release-1.0.rst`, `scan-1.0.rst`, `mbist-1.0.rst`), layout pictures, timing excerpts (`timing-release/`) and the sign-off figures of run signoff-12 (`signoff.csv`) |
