# Pennant-RBC

Pennant-RBC is the scrub and rebuild engine of a stand-alone SATA RAID-5 bridge, built as one flat IHP SG13G2 chip
with its pad ring (73 bonded pads, 100-lead QFP). It sits between a host-side SATA link chip and four drive-side link
chips on 8-bit half-duplex 100 MHz ports, maps host sectors onto three RAID-5 members with left-symmetric parity,
rebuilds a failed member onto the hot spare in the background, scrubs parity, and serves reads of unrebuilt regions
by reconstruction. The core runs at 137 MHz (7.299 ns) with nine SRAM macros, memory BIST and eight scan chains.

![Placed chip, run place-08](runs/place-08.png)

The design is **not signed off**, and no full sign-off run has been made yet: the chip has been carried through the
clock tree, repair and global routing, but not yet through detailed routing to a GDS. The figures below come from the
RTL of commit 590defa (frozen) and the runs named in each row: cts-02 and grt-02 ran the back-end scripts of commit
f1a2c1d, grt-03 those of 979b386, eco-01 the stage of a6da3db, logic-01 the sign-off configuration of 979b386, and the own checks
commit aeac210. The picture is the last one of a whole chip, taken at placement. Timing figures before routing rest on placement
parasitics, so they are estimates of the final timing.

## 1. Targets and Results

The specification's targets and the latest measured figures are listed in the following table.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 137 MHz (7.299 ns) | core_clk setup -0.045 ns (func, mbist) and -0.066 ns (shift, 50 ns) after the tree and repair, placement parasitics; -9.12 ns on the global-route estimate with its detours | cts-02, grt-02 | open: not yet routed and extracted |
| Setup, slow corner, 5% OCV, all modes | slack >= 0 | func and mbist -0.507 ns (port outputs), shift -0.066 ns, after the tree and repair, placement parasitics | cts-02 | open |
| Hold, slow and fast corners, all modes | slack >= 0 | +0.056 ns (slow) and +0.051 ns (fast) in every mode after repair, placement parasitics; -1.92 ns on the global-route estimate | cts-02, grt-02 | open: not yet routed and extracted |
| Port outputs | 4.5 / -1.0 ns into 10 pF | after the tree, setup -0.507 ns (slow) and -0.549 ns (fast), hold +1.04 ns; with the ECO's forwarded-clock delay, setup +0.77 / +0.11 ns and hold +0.10 / +1.75 ns (slow / fast), placement parasitics | cts-02, eco-01 | open: ECO not yet on a routed database |
| Map decision | within 5 core cycles | 4 cycles on every step from E0 to the plan load (`make check-map-decision`, 67 steps); RTL assertion in every bench run | check-map-decision at aeac210 | closed |
| XOR of a rebuilt window | at most 512 cycles | 259 cycles (`FIGURE xor_window_cycles`) | bench at 3af48cd, workload | closed in RTL |
| MBIST March pass over nine macros | at most 30,000 cycles | 5,130 cycles (`FIGURE mbist_cycles`), result read over the host port | bench at 3af48cd, mbist | closed in RTL |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 10 of 10 runs pass; 24 of 30 (open) and 16 of 20 mutants; 98.06% lines, 97.75% branches (sign-off coverage, in CI) | CI at 3af48cd; coverage run at 979b386 | mutants open |
| Equivalence, gate simulation, crossings, structure | pass | size, structure, equiv, crossings, gatesim (every bench run on the synthesized and repaired netlists) and rtl pass | logic-01 | closed before routing; repeated on the final netlist by the full run |
| Core utilization | 53% | 53.8% at placement (cells and SRAMs over the core); 57% after the tree and repair | place-09, cts-02 | closed at placement |
| Core aspect | height 1.4 x width | 1,480.80 x 2,071.44 um (1.399), die 2,241 x 2,832 um | place-09 | closed |
| Scan | 8 chains within 10% | 8 chains of 996 to 997 flops, each ending on a lockup latch; every chain shifts markers, 0011 and PRBS-15 patterns with no X in the gate simulation (`make check-scan-shift` on the placed netlist, 75 s) | place-09, check-scan-shift at aeac210 | closed at placement; final netlist not yet built |
| Static IR drop | 3% per rail | not yet measured | - | open |
| Size | about 32,000 cells, CMD_DEPTH 8 to 24 | 37,168 cells at CMD_DEPTH 8 with pads and SRAMs (buffers aside) | place-09 | depth set from synth-depth |
| Keep-out | square of 15% of core width, south-west | 222 um square, no cells or macros, routing blockage in place | place-09 | closed at placement |
| GDS with seal ring and fill, DRC, LVS | clean | not yet built | - | open |

## 2. What Is Closed and What Is Open

Closed: the interface specification, the plan, two Murphi protocol models (`make model`), the full-size RTL, the
self-checking bench with its reference model (ten runs), the constraints for `func`, `shift` and `mbist`, the flow
through placement with scan stitched and the power grid built, the clock trees with the stage clock switches, the SRAM
clock branch and the forwarded-clock taps (run cts-02), coverage in CI, and the project's own checks of scan shift,
four-state reset and the map-decision bound.

Open: global routing leaves 28 overflowing edges beside the central macro rows after 52 minutes, its detours make the
route estimate of timing far worse than the placement estimate (run grt-02), and the antenna repair's incremental
routes through that congestion stalled (run grt-03). Timing repair has therefore moved to an ECO on the routed
database, and the floorplan of the central macros is the next change: with the window SRAMs upright, a short global
route showed half the overflow, all of it left at the map row (run fp-trial-01). Detailed routing, fill, GDS and the full
sign-off run are not reached. The port outputs against their
forwarded clocks miss setup by about 0.5 ns at both corners after the tree; the ECO stage (`make eco`) adds delay to
each forwarded clock and closes them on the repaired database (run eco-01), but has not yet run on a routed one. Also
open: the mutant bar over all modules (24 of 30 caught, the six survivors and their causes are listed in
`signoff/pending`). Each known miss stands in `signoff/pending` with its figure and cause.

Known weaknesses, none of them failing a check:

- The BIST register and compare logic is repeated in the three SRAM wrappers, and `host_link` and `member_link`
  repeat their crossing code. A shared module would serve each pair.
- Synthesis merges the equal reset synchronizers of the six stage clock switches into one flop.
- Every scan chain begins on a falling-edge flop, so a chain shifts in one cycle less than its length at tester
  timing, and chain 7 ends on a staging read register without reset, so `scan_out[7]` and, through the m2 pads,
  `scan_out[2]` are unknown until the first shift.
- The antenna repair of the global-route stage reroutes its nets through the congested grid, at about five
  minutes an iteration, and was stopped after 40 minutes (run grt-03).

Timing is flat, since the chip has one level: every mode is timed on the whole chip, pads included.

## 3. RTL Freeze

The RTL is frozen at commit 590defa, the last commit that changed `rtl/`. No run or review item since calls for an RTL
change: the misses after the clock tree lie in the clock structure, the routing and the port timing, which the flow
and the ECO stage address. A later RTL change needs a reason from a report, a review or a failing test.

## 4. Use

The tools are the installed Yosys (with `read_slang`), OpenROAD, Verilator, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`, rumur for the protocol models, and **`signoff`**, the project's sign-off command, which the project needs and
does not contain. Only its verdict SIGNOFF PASS signs the design off.

The test command is

    make ci

which runs `signoff run signoff/rbc_chip.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement (`make place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database in all three modes, and the floorplan and scan
target check with its bad-input cases. `.ci/run` calls it.

    make signoff

rebuilds the chip from a clean checkout to the GDS and the hand-off views, runs the full sign-off command on them, and
then the project's own checks: the floorplan, utilization and scan chain targets on the finished database
(`check-floorplan-final`), the scan shift simulation through every chain of the final netlist (`check-scan-shift`),
the four-state reset simulation (`check-four-state`) and the map-decision bound (`check-map-decision`). Each own check
has bad-input cases (`check-cases`, `check-scan-shift-case`, `check-four-state-case`, `check-map-decision-case`). It
takes hours and runs outside CI. `FLOW_DIR` names the build folder (default `build/flow`), `THREADS` the thread count
of every OpenROAD stage and `DRT_THREADS` that of detailed routing.

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `check-floorplan`, `model`,
`model-faults`, the back-end stages `cts`, `repair`, `grt`, `drt`, `eco`, `finish`, `gds`, `views`, and `slack`
(reports by mode and corner). Each flow stage saves a database under `FLOW_DIR` and is redone only when the content of
its inputs or its command changes.

## 5. Contents

| Path | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `rbc_chip` (pads), core `rbc_core` |
| `tb/` | Self-checking bench `rbc_tb` and reference model `rbc_model` |
| `model/` | Murphi protocol models and their fault runs |
| `constraints/` | SDC for `func`, `shift` and `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `scripts/`, `tests/` | Own checks (floorplan and scan targets, scan shift, four-state reset, map decision), their benches and bad inputs in `tests/cases/` |
| `doc/` | Plan, interface specification, integration notes, constraints, protocol models, verification, design review |
| `runs/` | Run table, run records and layout pictures |
