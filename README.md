# Pennant-RBC, release 1.0 (built from commit 1fee25a)

Pennant-RBC is the scrub and rebuild engine of a stand-alone SATA RAID-5 bridge, built as one flat IHP SG13G2 chip
with its pad ring (73 bonded pads, 100-lead QFP). It sits between a host-side SATA link chip and four drive-side link
chips on 8-bit half-duplex 100 MHz ports, maps host sectors onto three RAID-5 members with left-symmetric parity,
rebuilds a failed member onto the hot spare in the background, scrubs parity, and serves reads of unrebuilt regions
by reconstruction. The core runs at 137 MHz (7.299 ns) with nine SRAM macros, memory BIST and eight scan chains.

![Release 1.0 GDS with fill and the top metals hidden, run signoff-04](runs/release-1.0.png)

Release 1.0 is **not signed off**. Its database is run signoff-04 (flow of commit 2b9ece5, built from commit 1fee25a,
record `runs/release-1.0.rst`): `make signoff` ended SIGNOFF FAIL with 23 checks passed, failed on the mutant bar
only, and open on slack, clocks, electrical and routing, and `signoff run --release` ended SIGNOFF FAIL on the same
misses. The misses stand in `signoff/pending`, one row each. The chip was carried from the RTL of commit 590defa
(frozen) with one later change (section 3) through synthesis, scan, floorplan, power grid, placement, clock trees,
repair, global and detailed routing, the eco, postroute and timing ECO stages, seal ring and fill to a GDS, the
hand-off views and the timing reports. Timing is flat, since the chip has one level.

## 1. Targets and Results

The specification's targets and the measured figures are listed in the following table. Figures come from run
signoff-04, the release database, unless another run is named.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup, 5% OCV, all modes | 137 MHz (7.299 ns), slack >= 0 | slow +0.060 ns (func, mbist), +0.613 ns (shift); every register path met at typical and fast | signoff-04 | closed |
| Hold, slow and fast corners, all modes | slack >= 0 | +0.068 ns worst (fast), +0.071 ns slow | signoff-04 | closed |
| Port outputs | 4.5 / -1.0 ns into 10 pF | hold met at every corner; setup -0.169 ns at fast and -0.155 ns at typical on `host_data[2]` (8 of 46 pins, the host pads' enables) | signoff-04 | open |
| Port register skew | within 0.5 ns of the mean (with macros) | io_clk port registers 1.23 ns (slow), 0.78 ns (typical) | signoff-04 | open |
| Clock pin slew | 150 ps at typical | 267 ps on one pin (`u_port_host.u_rx_fifo.rd_bin[2]`) | signoff-04 | open |
| Slew, capacitance, fanout | Liberty and SDC limits | fanout met; slew over on 2 pins (2.72 ns against 2.51 ns); capacitance over on the 51 pad pins (10.29 pF against their 10 pF tables) and a few others | signoff-04 | open |
| Map decision | within 5 core cycles | 4 cycles on every step (`make check-map-decision`) | signoff-04 (own check) | closed |
| XOR of a rebuilt window | at most 512 cycles | 259 cycles (`FIGURE xor_window_cycles`) | signoff-04 (bench) | closed |
| MBIST March pass over nine macros | at most 30,000 cycles | 5,130 cycles, result read over the host port; planted faults found in every macro and port | signoff-04 (bench), `runs/mbist-1.0.rst` | closed |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 21 of 21 bench items; 98.3% lines, 98.0% branches; 25 of 30 (26 in signoff-03) and 17 of 20 mutants | signoff-04 | mutants open |
| Equivalence, RTL match, gate simulation, crossings, structure, LVS | pass | all pass | signoff-04 | closed |
| Core utilization | 53% | 53.6% on the finished chip (49.9% at placement) | signoff-04 | closed |
| Core aspect and die | height 1.4 x width; die at most 6,730,000 um2 | core 1,541.76 x 2,158.38 um (1.400), die 2,302 x 2,919 um (6,719,538 um2) | signoff-04 | closed |
| Scan | 8 chains within 10% | 8 chains of 1,008 to 1,009 flops; every chain shifts on the final netlist (`make check-scan-shift`) | signoff-04 (own check), `runs/scan-1.0.rst` | closed |
| Static IR drop | 3% per rail | 0.59% (7.07 mV) | signoff-04 | closed |
| Power | estimate | 252.6 mW on the workload, 164.1 mW of it in the pads and 45.6 mW in the clock trees | signoff-04 | - |
| Keep-out | square of 15% of core width, south-west | 231.26 um, no cells, macros or signal wires (own check) | signoff-04 | closed |
| Routing on Metal1 to Metal5, antennas | clean | no router marker, no antenna violation, no routed signal wire above Metal5 (own check; sign-off's `top_layer` counts the bond pads' pins) | signoff-04 | closed (`top_layer` a fault of the command) |
| GDS with seal ring and fill, DRC | clean | no marker of the kit's deck | signoff-04 | closed |

## 2. What Is Closed and What Is Open

Closed: the interface specification, the plan, two Murphi protocol models (`make model`), the full-size RTL, the
self-checking bench with its reference model, the constraints for `func`, `shift` and `mbist`, the flow from RTL to
a filled GDS with its seal ring and the hand-off views (`make views`) and reports (`make reports`). In run signoff-04
the checks design, size, placement, structure, antenna, grid, bench, parasitics, corners, equiv, crossings, macros,
constrained, exceptions, sdc, coverage, gatesim, power, ir, rtl, drc, lvs and goals pass. The project's own checks
pass on the release database: floorplan and utilization with their routed cases, scan shift, four-state reset,
map decision, MBIST faults, power feed points and the stage clock switch alone (results in `runs/release-1.0.rst`).

The closure since signoff-02, each with its run:

- The stage clock switches keep their own synchronizers and take the rising edge (section 3). Recovery and the
  switch setup paths pass (signoff-03). A review of the changed switch with its own unit simulation
  (`make check-switch`) found no fault in operation and three low-severity hazards at the edges of its operating
  conditions (Pennant-RBC Design Review, W3, W4 and W6).
- The postroute and eco stages, the timing ECO stage and the flow's reports extract and time as sign-off does. On the
  release database the flow's worst slack lies within 0.06 ns of sign-off's in every mode and corner (signoff-04).
- The timing ECO stage repairs every mode twice more on the routed chip and buffers macro pins driven from behind
  the macro, which closed the last setup miss (-0.398 ns in signoff-03) and the map SRAM's pin slew (46 pins).
- The port hold cells are sized on the sign-off extraction. Output hold passes at both corners (signoff-03).
- The receive-clock roots keep a fanout of 8, and leaf buffers group their loads by bisection (signoff-03).
- The fill is a stage of its own (`flow/fill.mk`), tiled, with Activ and GatPoly fill; no density marker is left
  (signoff-03, run fill-01).
- The core is sized for 53% on the finished chip, and the power feed points follow the die by query
  (`make check-power-sources`).

Open (each with its figure and cause in `signoff/pending`):

- Port output setup at the fast and typical corners on the host port's pad enables, -0.169 ns. The eco stage trades
  slow hold against fast setup on estimates, and the window of these pins is narrower than the estimate's error.
  Signoff-02 missed slow hold on three of them instead.
- io_clk port-register skew, 1.23 ns against 0.5 ns. The launch taps were set against the clock tree stage's
  placement estimate of the io tree, which the routed tree beat by 0.6 ns. Signoff-02 had 1.40 ns.
- One clock pin at 267 ps of slew at typical, two pins over slew at the slow corner, and the pad pins' 10.29 pF.
  The board's 10 pF stays as the specification gives it, and no bidirectional pad of the kit is characterized above
  10 pF.
- Routing: `top_layer` counts the TopMetal2 pin of each bond pad cell as a signal net above Metal5. This is a fault of
  the command (a `tool:` row). The own check `check-floorplan-final` (routing-layers) stands in and finds no routed
  signal wire above Metal5.
- The mutant bar over all modules, 25 of 30 against 26. Sign-off's draw sets survivor 23 aside in some runs (26 of 30
  in signoff-03). The five survivors are explained in `signoff/pending`, and no test has caught them.

Known weaknesses, none of them failing a check of its own:

- The release build reused signoff-03's stage outputs up to postroute, which make built from the floorplan on with
  the same flow files. A build of the release commit from an empty build folder has not been made.
- The clock tree stage sets its taps and chains on placement parasitics. Several SRAM and switch groups miss their
  targets there (`clock_taps.txt`), and hold cells make up the rest (1,953 in the repair stage, 31,855 um2).
- A short select pulse of the stage clock switch (under 5 io cycles) can open both gates, and `rst_n` falling in core
  mode can leave a runt pulse on `b_clk` (review W3, W4). Neither occurs in the chip's own use.
- Every scan chain begins on a falling-edge flop, so a chain shifts in one cycle less than its length at tester
  timing.
- The BIST register and compare logic is repeated in the three SRAM wrappers, and `host_link` and `member_link`
  repeat their crossing code.
- `extract_parasitics` in this OpenROAD build leaves the timer unannotated, so every script that extracts writes the
  SPEF and reads it back, scaled to the corner.

## 3. RTL Freeze

The RTL was frozen at commit 590defa. A later RTL change needs a reason from a report, a review or a failing test.
One change has been made since, at commit 14a1dd3, with run signoff-02 as its reason: the worst setup (-0.447 ns)
and recovery (-0.310 ns) paths started at the stage clock switches' synchronizers, which synthesis had merged from six
into one, and ended at the switches' falling-edge enable flops half a cycle later across the die. `sync_bit` and
`reset_sync` now carry `(* keep *)`, so each switch keeps its own synchronizers, and the enable flops take the rising
edge, because the switch's clock gate latch already holds the enable while the clock is high. Runs signoff-03 and
signoff-04 are the first routed runs of it, and both pass recovery and the switch paths.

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
`check-mbist-faults-case`, `check-switch-case`). It takes about three hours and runs outside CI. `FLOW_DIR` names the
build folder (default `build/flow`), `THREADS` the thread count of every OpenROAD stage and `DRT_THREADS` that of
detailed routing. A stage's hash includes its command line, so a build folder must always be driven with the same
thread counts. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `check-floorplan`, `model`,
`model-faults`, the back-end stages `cts`, `repair`, `grt`, `drt`, `eco` (forwarded-clock delay and port hold on the
routed chip), `postroute` (slew, capacitance, setup and hold repair, one mode at a time, on the sign-off extraction),
`port-eco` (launch taps, forwarded-clock delay and clock pin slew, measured on the sign-off extraction at three
corners), `timing-eco` (two more repair rounds over every mode), `final-eco` (launch inverters and slew buffers on the
extracted chip), `finish`, `gds` (seal ring and merge), `fill`, `views`,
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
| `runs/` | Run table, run records (release 1.0 in `release-1.0.rst`, `scan-1.0.rst`, `mbist-1.0.rst`), layout pictures, timing excerpts (`timing-release/`) and the sign-off figures (`signoff.csv`) |
