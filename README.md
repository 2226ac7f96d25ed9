# Pennant-RBC, run signoff-14 (built from commit 7a6cbbf)

Pennant-RBC is the scrub and rebuild engine of a stand-alone SATA RAID-5 bridge, built as one flat IHP SG13G2 chip
with its pad ring (73 bonded pads, 100-lead QFP). It sits between a host-side SATA link chip and four drive-side link
chips on 8-bit half-duplex 100 MHz ports, maps host sectors onto three RAID-5 members with left-symmetric parity,
rebuilds a failed member onto the hot spare in the background, scrubs parity, and serves reads of unrebuilt regions
by reconstruction. The core runs at 137 MHz (7.299 ns) with nine SRAM macros, memory BIST and eight scan chains.

![Final database of run signoff-14 (pads, SRAMs, keep-out and standard-cell area)](runs/signoff-14.png)

Run signoff-14 is the layout of the RTL of signoff-13 with an antenna diode beside every SRAM input and every cell
input that an SRAM output drives (record `runs/signoff-14.rst`). Its first build came from an empty build folder by
the flow of commit b5a526a. The skew ECO stage (23af74e) and the slew ECO stage (7a6cbbf) then ran in copies of that
build folder, each after the stages before it were found up to date, and the figures are those of the last build.
`make signoff` ended **SIGNOFF OPEN**: every check passes except the three that `signoff/pending` lists with their
figures and causes, the pad pin capacitance (10.29 pF against the pads' 10 pF tables), sign-off's `top_layer` (a
fault of the command) and the mutant bar (25 of 30 against 26). Slack passes all 63 items in the three modes at the
three corners, with port outputs at -1.0 ns minimum output delay, and so do clocks, drc, lvs, equiv, crossings,
gatesim, ir and the goals (power 231.9 mW on the workload against at most 240, clock trees 24.1 mW against 35,
cell area 1,004,065 um2, die 6,653,064 um2). The project's own checks pass on the finished database, the strict
antenna check of the GDS among them (0 markers on the final GDS, 1,832 s), and `make views-check` passes (netlist, each corner's SPEF against
sign-off's extraction, the timing models within 5 ps and the written SDCs). The chip is not signed off, since SIGNOFF
PASS needs the three open rows closed.

Release 1.2 (run signoff-09, commit ee12f0d, record `runs/release-1.2.rst`) is the last release. It ended SIGNOFF OPEN
with the same three pending rows, on the RTL before the ten changes of section 3. Timing is flat, since the chip has
one level.

## 1. Targets and Results

The specification's targets and the measured figures are listed in the following table. Figures come from run
signoff-14 (commit 7a6cbbf, record `runs/signoff-14.rst`) unless another run is named. The last column gives release
1.2 (run signoff-09).

| Target | Specification | Measured, signoff-14 | State | Release 1.2, signoff-09 |
|---|---|---|---|---|
| Core clock, setup, 5% OCV, all modes | 137 MHz (7.299 ns), slack >= 0 | func +0.217 ns (slow), +0.331 ns (typical), +0.150 ns (fast, `m0_data[1]`); mbist +0.217, +0.331, +0.150 ns; shift +0.284, +2.162, +2.240 ns | closed | func and mbist +0.139, +0.248, +0.030 ns; shift +0.386, +2.036, +2.197 ns |
| Hold, slow and fast corners, all modes | slack >= 0 | +0.047 ns worst (fast, every mode, `u_stage_m0` SRAM `A_DIN[9]`); func and mbist +0.120 ns (slow); shift +0.202 ns (slow) | closed | +0.052 ns worst (fast), +0.079 ns (slow) |
| Port outputs | 4.5 / -1.0 ns into 10 pF | setup +0.150 ns at worst (fast, `m0_data[1]`); hold +0.120 ns at worst (slow, `host_data[6]`) | closed | setup +0.030 ns (fast, `host_data[4]`), hold +0.103 ns (slow, `m2_data[1]`) |
| Port register skew | within 0.5 ns of the mean (with macros) | io_clk launch registers within 0.431 ns of the mean (mbist, slow, `u_port_host.launch_frame_oe$_DFF_PN0_`); receive registers within 0.061 ns; shift core_clk 1.355 ns against 1.5 ns | closed | 0.393 ns (m0, mbist, slow); shift 1.274 ns |
| Clock pin slew | 150 ps at typical | 130 ps worst | closed | 97 ps worst |
| Slew, capacitance, fanout | Liberty and SDC limits | slew and fanout met (the 26 SRAM input slews over the limit in the first build were sized by the slew ECO stage); capacitance over on the 45 bidirectional pad pins (10.28 to 10.29 pF against their 10 pF tables) | open | the same |
| Map decision | within 5 core cycles | 4 cycles on every step (`make check-map-decision`) | closed | 4 cycles |
| XOR of a rebuilt window | at most 512 cycles | 259 cycles (`FIGURE xor_window_cycles`) | closed | 259 cycles |
| Rebuild windows in ping-pong | the next window's survivor reads run while the previous window drains to the spare | 13.4 us a window with link chips that answer in their next hold (`FIGURE rebuild_window_ns`), limited by the ports | closed | about 25 us a window (one window at a time) |
| MBIST March pass over nine macros | at most 30,000 cycles | 5,130 cycles (bench); planted faults found in every macro and port (`make check-mbist-faults`) | closed | 5,130 cycles |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 21 of 21 bench items; 98.4% lines, 97.0% branches; 25 of 30 and 17 of 20 mutants | open (25 of 30) | 21 of 21; 98.3%, 98.0%; 25 of 30 and 17 of 20 |
| Equivalence, gate simulation, crossings, structure, clocks | pass | all pass (crossings 18 of 18, gatesim 24 of 24, clocks 45 of 45) | closed | all pass |
| RTL match, LVS, DRC | pass, no marker of the kit's decks | rtl 6 of 6, LVS 27 of 27, DRC 3 of 3 with no marker | closed | all pass |
| Core utilization | 53% | 54.1% on the finished chip (cells 1,004,065 um2 with 4,219 antenna diodes, SRAMs 769,757 um2) | closed | 53.8% |
| Core aspect and die | height 1.4 x width; die at most 6,730,000 um2 | core 1,530.72 x 2,143.26 um (1.400), die 2,291 x 2,904 um (6,653,064 um2) | closed | core 1,541.76 x 2,158.38 um, die 6,719,538 um2 |
| Scan | 8 chains within 10% | 8 chains of 1,031 to 1,032 flops (0.1% apart); every chain shifts on the final netlist (`make check-scan-shift`, 1,904 shift cycles) | closed | 8 chains of 1,008 to 1,009 flops |
| Static IR drop | 3% per rail | 0.44% (5.30 mV, VDD); VSS 0.39% (4.68 mV) | closed | 0.62% (7.49 mV, VSS) |
| Power | estimate | 231.9 mW on the workload, 164.2 mW of it in the pads and 24.1 mW in the clock trees | - | 256.7 mW, 164.1 mW pads, 49.7 mW clock trees |
| Keep-out | square of 15% of core width, south-west | 229.61 um, no cells, macros or signal wires (own check) | closed | 231.26 um, clean |
| Routing on Metal1 to Metal5, antennas | clean | no router marker, antenna group passes; the strict antenna check of the GDS with the SRAMs' own metal and gates (`check-antenna-strict`) finds no marker; sign-off's `top_layer` counts the 61 pad ports on the bond pads again | closed (`top_layer` a fault of the command) | antenna group passes; strict check not run |

## 2. What Is Closed and What Is Open

Closed: the interface specification, the plan, two Murphi protocol models (`make model`), the full-size RTL, the
self-checking bench with its reference model, the constraints for `func`, `shift` and `mbist`, the flow from RTL to
a filled GDS with its seal ring, the hand-off views (`make views`) and reports (`make reports`). In run signoff-14
the checks lock, design, size, structure, placement, antenna, bench, grid, parasitics, corners, slack, equiv,
crossings, macros, coverage, exceptions, clocks, constrained, sdc, gatesim, power, ir, rtl, lvs, drc and goals pass.
The project's own checks pass on its finished database: floorplan and utilization with their routed cases, scan
shift, four-state reset, map decision, MBIST faults, power feed points and the stage clock switch. Their bad-input
cases fail as they must (the scan shift cases on spoiled copies of the finished database, the routed floorplan cases, and the four-state, map decision, MBIST fault and switch cases on patched copies of the RTL).

Open, each with its figure and cause in `signoff/pending` (the attempts on each are gathered in record
`runs/misses-01.rst`):

- Capacitance of the pad pins, 10.29 pF against 10 pF. The 0.28 to 0.29 pF over the board's 10 pF is the
  bidirectional pad cell's own pin capacitance, which the timer adds to the load on the pad's driver; the bond pad and
  the wire add nothing (record `pad-cap-01`). The board's 10 pF stays as the specification gives it, and no
  bidirectional or tri-state pad of the kit is characterized above 10 pF. No core pin is over its limit.
- Routing: `top_layer` counts the port of every signal pad, whose pin is its bond pad on TopMetal2, as a signal net
  above Metal5. This is a fault of the command (a `tool:` row), tried again in every full sign-off run since
  release 1.1, signoff-14 included, with the same 61 items each time. The own check `check-floorplan-final`
  (routing-layers) stands in and finds no routed signal wire above Metal5.
- The mutant bar over all modules: 25 of 30 against 26 (release 1.2 had the same figure). Survivor 23 (the second stage
  of the host command FIFO's read-pointer synchronizer without reset) changes no pin, but sign-off sets a survivor
  aside by rule only when its analysis finishes within its CPU limit, and on this machine it does not (58 s of CPU
  outside the check, record `mutants-01`). The four other survivors are explained in the verification plan (section
  5.1), and no test has caught them.

Known weaknesses, none of them failing a check of its own:

- A degraded host write that meets the spare's port in a port reset (`CONTROL` bit 12) fails the spare and ends a
  rebuild under way, where it could wait for the port; a step granted in the very cycle in which the spare enters
  reset keeps S and waits for the port; a rebuild started onto a spare slot without its link chip holds its first
  window's stripe and cannot be stopped (the Integration Notes, section 3.3, forbid starting one).
- The rebuild ping-pong runs between a window SRAM and the spare's staging buffer, so a window's XOR does not overlap
  the drain of the window before it, which leaves the port-limited rate unchanged.
- The Murphi models hold one sweep window, so the two-window order is checked by the testbench alone, which does not
  reach the spare writer's retry after a spare port reset.
- The core side of a port reset clears through reset pins that no timing check covers (up to 10.1 ns into
  `cfg_regs` at placement), whose values the receiving logic ignores by reading, not by proof. A second reset of the
  same port within about 50 ns of its release may not reach the port's io side.
- The bench's final comparison of member contents leaves out every sector written on a member before it was marked
  failed, also after the mark is cleared, so a wrong sector written there shows only if a test reads it.
- The bench's host far end sends its first packet on the fourth host clock edge after `rst_n` rises, not after the
  700 quiet cycles that the Interface Specification (section 3.3) requires of a host. A probe with the release moved
  3.3 ns later (one of four windows of 0.75 to 1.8 ns between releases at 197 and 317 ns) put the packet's first byte into the host
  port's reset, and the first `CFG_RD` was never answered, as the specification allows. The bench is not mended,
  because the `resets` run's check of the map clear after reset rests on that early host. In the same probe the host
  port's receive FIFO took the capture flop's reset value as a `P_frame` low that never appeared at the pins, which a
  host that keeps the quiet time never meets.
- The degraded run's reads around a rebuild start's map clear are aimed at exact core cycles from latencies measured
  on the present RTL (host link, configuration path, sweep start, issue scan). A change of those latencies can move
  them off the cycle without a failure, so the `update_at_start` mutant must be run again after such a change.
- The random host traffic of the workload and sweep-share runs changes between builds of the same sources, so their
  figures (`bench_host_latency_ns_*`, `bench_sweep_pct_*`) move by up to a third between runs without a design change.
- The port output windows are narrow at both ends: output setup keeps +0.150 ns at the fast corner (`m0_data[1]`) and output hold +0.120 ns at the slow corner (`host_data[6]`) in signoff-14. Each is one side of a window that the forwarded
  clock's delay cells cannot widen, and the final ECO stage trades one side against the other on measured figures.
- The timing ECO stage repairs shift mode on estimated wires, and routing its repairs left up to 2.2 ns of shift
  recovery at the launch registers' reset pins in signoff-13's first build and 1.25 ns in signoff-14, which the final
  ECO stage's shift sizing then closed (records `signoff-13` and `signoff-14`). The final ECO stage's second pass measures the first pass's routing, but its own
  few cells are not measured again before sign-off.
- The final ECO stage checks the fast hold of its shift sizes in func mode, where `scan_en` is constant; sign-off
  checks shift hold.
- The final ECO stage adds its diodes after its own slew reading in each pass. The slew ECO stage reads the result,
  but only at SRAM inputs, and its own changes (five sizes and one buffer in signoff-14) are not measured again
  before sign-off.
- A diode counts as beside its pin within 60 um of a macro input or 20 um of a cell input. Where legalization puts
  it farther, the final ECO stage adds another, so some pins carry two diodes (4,219 diodes in signoff-14 for 2,950
  pins). The strict antenna check of the GDS is the measure of the result.
- The port ECO stage still gives a clock pin over 0.12 ns of slew at the typical corner a buffer of its own when the
  leaves nearby are full, and the skew ECO stage then removes it again where the register is a launch register, so
  such a pin keeps its slew (0.133 ns on the host's `launch_frame_oe` in signoff-14, under the 0.15 ns limit).
- The bench's runs take 52 s together on the machine of signoff-14 under load, over the 40 s that sign-off advises,
  which makes its gate-level and mutant checks slow.
- The mutant check's figure depends on the machine: where sign-off's analysis of survivor 23 finishes within its CPU
  limit, the check catches one more mutant. On the present machine it has not finished in any run since record
  `mutants-01`.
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
  groups' register delay is never measured and a 0.8 ns guess stands.
- `extract_parasitics` in this OpenROAD build leaves the timer unannotated, so every script that extracts writes the
  SPEF and reads it back, scaled to the corner.


## 3. RTL Freeze

The RTL was frozen at commit 590defa. A later RTL change needs a reason from a report, a review or a failing test.
The first change since, at commit 14a1dd3, gave each stage clock switch its own synchronizers (`(* keep *)` on
`sync_bit` and `reset_sync`, which synthesis had merged from six into one) and rising-edge enable flops, after the
worst setup and recovery paths of run signoff-02 started there.

The later changes, one for each defect found at the pins, in the constraints or by the mutant check, are listed in the
following table. Each RTL change with a failing case has a bench test that fails on the RTL before the change and
passes after it. The two constraint and crossing rows cannot fail in a zero-delay simulation, so their reports stand
in for a test. The last row removes logic that no input can reach, and the mutant check is its report. Each change was
laid out by a new run of the flow from an empty build folder (signoff-12 for the first eight, signoff-13 for the last
two), not by an ECO on an earlier database, so no ECO script or patch belongs to them.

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
| A spare that failed with the sweep idle was forgotten by the region record, so a rebuild resumed afterwards set the region's bit and the spare served a sector it had not written | Every spare failure withholds the bit of the region under way and of the region that a resumed rebuild starts in, with the sweep busy or idle; a change of the failed member alone still ends a busy rebuild only | `degraded`, `spare_failure_between_rebuilds` | 032c8c9 |
| Each step slot decoded the plans of the other slots, which it never takes, so the write slot carried the rebuild plan's survivor decode (a mutant there changed no pin and could not be proved harmless) | Each slot decodes only its own plans: reads in the read slot, writes in the write slot, scrub and rebuild in the sweep slot | mutant check, 25 of 30 (record `runs/signoff-13.rst`); the mutant that then fell in the write plan's buffer routing is caught by a read-back in `member_errors` | c3f5d6a, 4f4404d |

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
(`check-power-sources`), the stage clock switch's unit simulation with its failing case (`check-switch`,
`check-switch-case`), and the strict antenna check's case (`check-antenna-strict-case`, a long Metal3 wire on an
inverter's input that must fail and a short one that must pass). `.ci/run` calls it.

    make signoff

rebuilds the chip from a clean checkout to the filled GDS and the hand-off views, runs the full sign-off command on
them, and then the project's own checks: the floorplan, utilization and scan chain targets on the finished database
(`check-floorplan-final`, with its cases on a spoiled copy of that database, `check-floorplan-final-cases`), the scan
shift simulation through every chain of the final netlist (`check-scan-shift`), the four-state reset simulation
(`check-four-state`), the map-decision bound (`check-map-decision`), the planted SRAM faults (`check-mbist-faults`),
the power feed points (`check-power-sources`), the stage clock switch (`check-switch`) and the antenna rules on the
final GDS with the SRAMs' own metal and gates (`check-antenna-strict`, which derives a strict copy of the kit's
KLayout antenna deck at run time, in which a driver or diode counts only from the metal that joins it, and tolerates a
ratio up to 1.1 times the limit). Each own check has bad-input cases (`check-cases`, `check-scan-shift-case`,
`check-four-state-case`, `check-map-decision-case`, `check-mbist-faults-case`, `check-switch-case`,
`check-antenna-strict-case`). `make views-check` then compares the hand-off views with sign-off's
extraction and the chip's own timing. The flow took about two hours and forty minutes to the views on the present machine (15 cores) with `THREADS=10 DRT_THREADS=10` in signoff-13, and about five hours in signoff-14 on the same machine while it also ran other work (record `signoff-14`). The sign-off run of about 45 minutes to 75 minutes comes on top. It runs outside CI. The own checks
depend on the finished database through make, so they must be run with the thread counts of the build, or make builds
the flow again. `FLOW_DIR` names the build folder (default `build/flow`), `THREADS` the thread count of every OpenROAD
stage and `DRT_THREADS` that of detailed routing. A stage's hash includes its command line, so a build folder must
always be driven with the same thread counts. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `check-floorplan`, `model`,
`model-faults`, the back-end stages `cts`, `repair`, `grt` (a diode beside every SRAM input and every cell input that an SRAM
output drives, then global route and antenna repair), `drt`, `eco` (forwarded-clock delay and port hold on the
routed chip), `postroute` (slew, capacitance, setup and hold repair, one mode at a time, on the sign-off extraction),
`port-eco` (launch taps, forwarded-clock delay and clock pin slew, measured on the sign-off extraction at three
corners), `timing-eco` (two more repair rounds over every mode), `final-eco` (drive sizes in func and shift, launch
inverters, slew and capacitance buffers and output hold cells on the extracted chip, then sizes and output hold cells
again on the extraction of that result, each pass with diodes wherever a repair has left an SRAM pin's net without
one), `skew-eco` (a launch register's own clock buffer from the port ECO removed), `slew-eco` (drivers of SRAM inputs
over their slew limit on the extraction sized up where fast hold allows, or buffered halfway where slow setup allows), `finish`, `gds` (seal ring and merge), `fill`, `views`, `reports` (timing
reports of each mode and corner), `timing-excerpts`, and `slack` (the flow's slack by mode and corner). Each flow
stage saves a database under `FLOW_DIR` and is redone only when the content of its inputs or its command changes.
`python3 scripts/added_cells.py` tabulates the cells that each stage added.

## 5. Contents

| Path | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `rbc_chip` (pads), core `rbc_core` |
| `tb/` | Self-checking bench `rbc_tb` and reference model `rbc_model` |
| `model/` | Murphi protocol models and their fault runs |
| `constraints/` | SDC for `func`, `shift` and `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `scripts/`, `tests/` | Own checks (floorplan and scan targets, power feed points, scan shift, four-state reset, map decision, MBIST faults, stage clock switch, strict antenna rules on the GDS), their benches and bad inputs in `tests/cases/` |
| `doc/` | Plan, interface specification, integration notes, constraints, protocol models, verification, design review |
| `runs/` | Run table, run records (this layout in `signoff-14.rst`, the one before in `signoff-13.rst`, release 1.2 in `release-1.2.rst`, release 1.1 in `release-1.1.rst`, release 1.0 in `release-1.0.rst`, `scan-1.0.rst`, `mbist-1.0.rst`), layout pictures, timing excerpts (`timing-signoff-14/`, `timing-signoff-13/`, `timing-release/`) and the sign-off figures of run signoff-14 (`signoff.csv`) |
