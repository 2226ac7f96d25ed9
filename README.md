# Pennant-RBC

Pennant-RBC is the scrub and rebuild engine of a stand-alone SATA RAID-5 bridge, built as one flat IHP SG13G2 chip
with its pad ring (73 bonded pads, 100-lead QFP). It sits between a host-side SATA link chip and four drive-side link
chips on 8-bit half-duplex 100 MHz ports, maps host sectors onto three RAID-5 members with left-symmetric parity,
rebuilds a failed member onto the hot spare in the background, scrubs parity, and serves reads of unrebuilt regions
by reconstruction. The core runs at 137 MHz (7.299 ns) with nine SRAM macros, memory BIST and eight scan chains.

![Routed and filled chip, run signoff-01](runs/route-final.png)

The design is **not signed off**. Two full sign-off runs (`make signoff`, every mode at the slow, typical and fast
corners) are recorded. Run signoff-01 (flow of commit 646d6e9) ended SIGNOFF FAIL with 20 checks passed, eight failed
and one open. Run signoff-02 (flow of commit 988aaa4, whose finish stage adds antenna repair and joins the supply pins
of the forwarded-clock cells) passes antenna, grid and IR as well, and ended SIGNOFF FAIL, with 20 checks passed,
failed only on the pending rows of grid, antenna and ir, under which nothing failed any more (the rows are now
removed), and with every other miss open on its pending row. The misses of signoff-02 stand in `signoff/pending`, one
row each, and its figures in `runs/signoff.csv`. The chip was carried from the RTL of commit 590defa (frozen) through
synthesis, scan, floorplan, power grid, placement, clock trees, repair, global and detailed routing, the eco and
postroute stages, fill and the seal ring to a GDS. The picture is the GDS of signoff-01 with fill and the top metals
hidden (signoff-02 differs by 14 antenna diodes and their wires). Timing is flat, since the chip has one level: every
mode is timed on the whole chip, pads included.

## 1. Targets and Results

The specification's targets and the measured figures are listed in the following table. Figures of run signoff-02
come from the flow of commit 988aaa4; the others name their run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, all modes | 137 MHz (7.299 ns), slack >= 0 | func and mbist -0.447 ns (95 endpoints, the stage clock switches' enable flops), recovery -0.310 ns; shift -0.630 ns (scan_en); typical +0.185 ns, fast +0.033 ns | signoff-02 | open |
| Hold, slow and fast corners, all modes | slack >= 0 | every register and SRAM path met (slow +0.039 ns in shift, fast +0.069 ns); three port outputs short, worst -0.108 ns at the slow corner | signoff-02 | open (three pins) |
| Port outputs | 4.5 / -1.0 ns into 10 pF | setup met at every corner; hold -0.108 ns on host_data[7] (3 of 45 pins) at the slow corner | signoff-02 | open |
| Port register skew | within 0.5 ns of the mean (with macros) | io_clk port registers 1.40 ns (slow) | signoff-02 | open |
| Slew, capacitance, fanout | Liberty and SDC limits | 139 pins over slew and 155 over capacitance (51 pad pins at 10.29 pF against their 10 pF tables) at the slow corner; 6 clock roots at fanout 16 | signoff-02 | open |
| Map decision | within 5 core cycles | 4 cycles on every step from E0 to the plan load (`make check-map-decision`, 67 steps); RTL assertion in every bench run | signoff-01 (own check; RTL unchanged since) | closed |
| XOR of a rebuilt window | at most 512 cycles | 259 cycles (`FIGURE xor_window_cycles`) | signoff-02 (bench) | closed |
| MBIST March pass over nine macros | at most 30,000 cycles | 5,130 cycles (`FIGURE mbist_cycles`), result read over the host port | signoff-02 (bench) | closed |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 19 of 19 bench items; 98.06% lines, 97.75% branches; 24 of 30 (open) and 16 of 20 mutants (signoff-02); 25 of 30 with the planted SRAM faults (CI of 14a1dd3) | signoff-02, CI of 14a1dd3 | mutants open |
| Equivalence, RTL match, gate simulation, crossings, structure, LVS | pass | all pass on the final netlist and GDS in both runs | signoff-01, signoff-02 | closed |
| Core utilization | 53% | 53.9% at placement; 57.5% on the final database (own check) | place stage, signoff-02 | open on the final database |
| Core aspect | height 1.4 x width | core 1,480.80 x 2,071.44 um (1.399), die 2,241 x 2,832 um | signoff-02 | closed |
| Scan | 8 chains within 10% | 8 chains of 996 to 997 flops, each ending on a lockup latch; every chain shifts markers, 0011 and PRBS-15 with no X on the final netlist (`make check-scan-shift`) | signoff-02 (own check) | closed |
| Static IR drop | 3% per rail | 0.53% on VDD (6.34 mV) and 0.56% on VSS (6.67 mV), fed at the three pads of each rail | signoff-02 | closed |
| Power | estimate | 248.6 mW on the workload, 161.3 mW of it in the pads and 44.8 mW in the clock trees | signoff-02 | - |
| Keep-out | square of 15% of core width, south-west | 222 um square, no cells, macros or signal wires (own check on the final database) | signoff-02 | closed |
| Routing on Metal1 to Metal5, antennas | clean | no router marker; no antenna violation; no routed signal wire above Metal5 (own check; sign-off's top_layer item counts the bond pads' pins) | signoff-02 | closed (top_layer a fault of the command) |
| GDS with seal ring and fill, DRC | clean | GDS built; 25 density markers in 5 rules (AFil.g 1, GFil.g 1, M2Fil.h 11, M3Fil.h 6, M4Fil.h 6), none of any other rule | signoff-02 | open |

## 2. What Is Closed and What Is Open

Closed: the interface specification, the plan, two Murphi protocol models (`make model`), the full-size RTL, the
self-checking bench with its reference model, the constraints for `func`, `shift` and `mbist`, coverage in CI, the
flow from RTL to a filled GDS with its seal ring (`make gds`) and the hand-off views (`make views`), and in run
signoff-01 the checks lock, design, bench, coverage, size, structure, equiv, rtl, crossings, gatesim, placement,
macros, parasitics, corners, sdc, constrained, exceptions, power, lvs and goals; in run signoff-02 also antenna, grid
and IR (IR drop 0.53% on VDD and 0.56% on VSS). Of the project's own checks, scan shift, four-state reset and the map-decision bound pass on the
final databases of both runs, and the floorplan and scan
target check passes every item but utilization. That check first stopped on the routed database (it read wires
through a method that this OpenROAD build lacks) and took the clock tree's split of a lockup latch's clock net for a
fault; both were corrected after the run, and its new cases on a spoiled copy of the final database fail as they
should (`make check-floorplan-final-cases`).

The floorplan stands the map and window SRAMs upright in a centre column and puts Metal5 straps on
every fourth supply stripe of the turned macros: global routing went from 28 overflowing edges after 52 minutes to
none in five minutes, and detailed routing ended with no violation in 49 minutes (runs fp-col-01, fp-col-02,
route-01). The eco stage closes the port outputs against their forwarded clocks (run eco-02), and the postroute stage
repairs slew, capacitance, setup and hold on the routed chip, one mode at a time, on extracted parasitics.

Open, from run signoff-02 (each with its figure and cause in `signoff/pending`):

- Setup and recovery at the slow corner: the stage clock switches' falling-edge enable flops take their reset and
  select from one synchronizer in `u_stage_m3`, which synthesis merged from six, across the die in half a cycle
  (func and mbist setup -0.447 ns on 95 endpoints, recovery -0.310 ns on 62); in shift, `scan_en` reaches a switch
  flop's scan enable 0.630 ns late. The flow's own extraction saw -0.090 ns before the finish stage's antenna diodes;
  sign-off's slow corner takes the maximum-RC rules, and no stage times the chip after those diodes.
- Port outputs: three host data pins miss hold at the slow corner, by up to 0.108 ns (func, mbist).
- Electrical: slew at the map SRAM's inputs (up to 2.4 ns against 0.6 ns at the slow corner) and on other long nets
  (139 pins at the slow corner), the pad pins' load (the board's 10 pF plus 0.29 pF of bond pad is above the 10 pF
  that the bidirectional pads' tables reach), and six clock root buffers with a fanout of 16 against 8.
- Clocks: the io_clk port registers of the five ports spread by up to 1.4 ns at the slow corner against 0.5 ns, and
  five clock pins see 246 ps of slew at the typical corner against 150 ps.
- DRC: 25 density markers (global Activ and GatPoly, and 800 um windows of Metal2 to Metal4 in the core); no
  other rule of the kit's deck fails. The kit's fill script runs without its Activ step, and the project's fill
  does not reach the densities. LVS passes.
- Routing: `top_layer` counts the TopMetal2 pin of each bond pad cell as a signal net above Metal5. This is a fault of
  the command (a `tool:` row); the own check `check-floorplan-final` (routing-layers) stands in and finds no routed
  signal wire above Metal5 in the final database.
- Utilization: 57.5% of the core on the final database against 53% (53.9% at placement; the tree, repair, eco and
  postroute cells add the rest), from the own floorplan check.
- The mutant bar over all modules (24 of 30 caught against 26; 25 of 30 in CI of 14a1dd3).

Changed since signoff-02 and not yet run through routing or sign-off (commit 14a1dd3):

- The stage clock switches keep their own synchronizers, and their enable flops take the rising edge (section 3;
  run place-10: +0.474 ns of func core_clk setup at placement). The plan's clocking section still describes the
  falling-edge flops.
- The postroute and eco stages extract as sign-off does (via resistances, capacitance scaled 1.12 at slow and 0.88 at
  fast), postroute places antenna diodes in each round and repairs slew and capacitance with a margin, and the port
  hold target is 0.15 ns.
- The bench plants stuck-at and coupling faults in the SRAM models (runs mbist_faults and sweep_share), and
  `check-mbist-faults` covers each macro and port. Run fill-01 passed the kit's density rules with a new metal fill,
  but `flow/fill.mk` and the hand-off targets in `flow/views.mk` are not yet included by `flow/backend.mk`.
- Not started: io_clk port-register skew, the receive-clock roots' fanout, clock pin slew, and a core sized for 53%
  on the final database (run place-10).

Known weaknesses, none of them failing a check of its own:

- The BIST register and compare logic is repeated in the three SRAM wrappers, and `host_link` and `member_link`
  repeat their crossing code. A shared module would serve each pair.
- In the netlist of signoff-02, synthesis had merged the reset synchronizers of the six stage clock switches into one
  flop. Commit 14a1dd3 keeps them apart, but no routed run has been made of it yet.
- Every scan chain begins on a falling-edge flop, so a chain shifts in one cycle less than its length at tester
  timing, and chain 7 ends on a staging read register without reset, so `scan_out[7]` and, through the m2 pads,
  `scan_out[2]` are unknown until the first shift.
- `extract_parasitics` in this OpenROAD build leaves the timer unannotated; every script that extracts writes the
  SPEF and reads it back. The flow's extraction is the kit's nominal rules, so its slack reads better than sign-off's
  slow corner (-0.090 against -0.423 ns on the same paths in run signoff-01, before the antenna diodes).
- The postroute stage estimates its new nets from placement; after routing, each pass found new misses (func setup
  -2.56 ns, then -1.45 ns in the next mode's extraction). One pass per mode is all that the flow runs.
- The SRAM inputs carry no antenna diodes of their own, and the stricter antenna deck that counts them has not been
  run on the GDS.
- The detailed route stage runs one antenna reroute more than needed: it reads the return value of
  `repair_antennas` as a count (about six minutes a run).

## 3. RTL Freeze

The RTL was frozen at commit 590defa. A later RTL change needs a reason from a report, a review or a failing test.
One change has been made since, at commit 14a1dd3, with run signoff-02 as its reason: the worst setup (-0.447 ns)
and recovery (-0.310 ns) paths started at the stage clock switches' synchronizers, which synthesis had merged from six
into one, and ended at the switches' falling-edge enable flops half a cycle later across the die. `sync_bit` and
`reset_sync` now carry `(* keep *)`, so each switch keeps its own synchronizers, and the enable flops take the rising
edge, because the switch's clock gate latch already holds the enable while the clock is high. The figures in sections 1
and 2 come from the flow before this change; no routed run of the changed RTL has been made yet (its placement, in a
trial build, gives +0.474 ns of core_clk setup in func).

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
(`check-floorplan-final`, with its cases on a spoiled copy of that database, `check-floorplan-final-cases`), the scan shift simulation through every chain of the final netlist (`check-scan-shift`),
the four-state reset simulation (`check-four-state`) and the map-decision bound (`check-map-decision`). Each own check
has bad-input cases (`check-cases`, `check-scan-shift-case`, `check-four-state-case`, `check-map-decision-case`). It
takes hours and runs outside CI. `FLOW_DIR` names the build folder (default `build/flow`), `THREADS` the thread count
of every OpenROAD stage and `DRT_THREADS` that of detailed routing.

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `check-floorplan`, `model`,
`model-faults`, the back-end stages `cts`, `repair`, `grt`, `drt`, `eco` (forwarded-clock delay and port hold on the
routed chip), `postroute` (slew, capacitance, setup and hold repair on the routed chip, one mode at a time, on
extracted parasitics), `finish`, `gds`, `views`, and `slack` (reports by mode and corner; routed databases are
extracted). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Each flow stage saves a database under `FLOW_DIR` and is redone only when the content of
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
| `runs/` | Run table, run records, layout pictures, timing excerpts and the sign-off figures (`signoff.csv`) |
