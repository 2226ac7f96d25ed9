# Pennant-RBC

Pennant-RBC is the scrub and rebuild engine of a stand-alone SATA RAID-5 bridge, built as one flat IHP SG13G2 chip
with its pad ring (73 bonded pads, 100-lead QFP). It sits between a host-side SATA link chip and four drive-side link
chips on 8-bit half-duplex 100 MHz ports, maps host sectors onto three RAID-5 members with left-symmetric parity,
rebuilds a failed member onto the hot spare in the background, scrubs parity, and serves reads of unrebuilt regions
by reconstruction. The core runs at 137 MHz (7.299 ns) with nine SRAM macros, memory BIST and eight scan chains.

![Placed chip, run place-08](runs/place-08.png)

The design is **not signed off**. The figures below come from commit FIGURES_COMMIT (the runs are named in each row).
Figures before the clock tree use ideal clocks and placement parasitics, so they are estimates of the final timing.

## 1. Targets and Results

The specification's targets and the latest measured figures are listed in the following table.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 137 MHz (7.299 ns) | core_clk setup WNS +0.357 ns (func), +0.247 ns (mbist), -1.275 ns (shift, 50 ns) after placement, ideal clocks | place-08 | open: no clock tree or routing yet |
| Setup, slow corner, 5% OCV, all modes | slack >= 0 | not yet measured on a routed chip | - | open |
| Hold, slow and fast corners, all modes | slack >= 0 | not yet measured after the clock tree | - | open |
| Port outputs | 4.5 / -1.0 ns into 10 pF | forwarded clocks not propagated before the tree (-7.4 ns shown, not meaningful) | place-08 | open |
| Map decision | within 5 core cycles | 3 cycles (4 when an update holds the map port), RTL assertion in every run | bench | closed in RTL |
| XOR of a rebuilt window | at most 512 cycles | 259 cycles (`FIGURE xor_window_cycles`) | bench, workload | closed in RTL |
| MBIST March pass over nine macros | at most 30,000 cycles | 5,130 cycles (`FIGURE mbist_cycles`), result read over the host port | bench, mbist | closed in RTL |
| Core utilization | 53% | 53.9% (cells and SRAMs over the core) | place-08 | closed at placement |
| Core aspect | height 1.4 x width | 1,480.80 x 2,071.44 um (1.399) | place-08 | closed |
| Scan | 8 chains within 10% | 8 chains of 997 to 998 flops, each ending on a lockup latch | place-08 | closed at placement |
| Static IR drop | 3% per rail | not yet measured | - | open |
| Size | about 32,000 cells, CMD_DEPTH 8 to 24 | 37,259 standard cells at CMD_DEPTH 8 (buffers, ties, pads and SRAMs aside) | place-08 | depth set from synth-depth |
| Keep-out | square of 15% of core width, south-west | 222.24 x 223.02 um, no cells, macros or signal routing | place-08 | closed at placement |
| GDS with seal ring and fill, DRC, LVS | clean | not yet built | - | open |

## 2. What Is Closed and What Is Open

Closed: the interface specification, the plan, two Murphi protocol models (`make model`), the full-size RTL, the
self-checking bench with its reference model (ten runs), the constraints for `func`, `shift` and `mbist`, and the flow
through placement with scan stitched and the power grid built.

Open: clock tree, routing, fill, GDS, the full sign-off run and every layout, timing, power and deck check that needs
them. Each known miss stands in `signoff/pending` with its figure and cause.

## 3. Use

The tools are the installed Yosys (with `read_slang`), OpenROAD, Verilator, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`, rumur for the protocol models, and **`signoff`**, the project's sign-off command, which the project needs and
does not contain. Only its verdict SIGNOFF PASS signs the design off.

The test command is

    make ci

which runs `signoff run signoff/rbc_chip.toml --only lock,design,bench`, the flow through global placement
(`make place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database in all three modes, and the floorplan and scan target
check with its bad-input cases. `.ci/run` calls it.

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `check-floorplan`, `check-cases`,
`model`, `model-faults`, `place-image`. Each flow stage saves a database under `build/flow/` and is redone only when
the content of its inputs changes.

## 4. Contents

| Path | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `rbc_chip` (pads), core `rbc_core` |
| `tb/` | Self-checking bench `rbc_tb` and reference model `rbc_model` |
| `model/` | Murphi protocol models and their fault runs |
| `constraints/` | SDC for `func`, `shift` and `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `scripts/`, `tests/cases/` | Floorplan and scan target check and its bad inputs |
| `doc/` | Plan, interface specification, integration notes, constraints, protocol models, verification, design review |
| `runs/` | Run table, run records and layout pictures |
