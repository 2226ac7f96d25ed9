# ============================================================================
# rbc_chip.toml
# Sign-off configuration of the flat Pennant-RBC chip
# ============================================================================

include = "signoff/rbc_chip.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; a trial folder is named with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# ----------------------------------------------------------------------------
# Corners and macros
# ----------------------------------------------------------------------------

# The kit's slow, typical and fast corners, each with the pad library of the
# same core supply and temperature.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The SRAM models behave as the kit's functional models, and take stuck-at and
# coupling faults that the bench plants through its rbc_fault package, so that
# a run can see MBIST find a failing macro.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rbc_sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/rbc_sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/rbc_sram_models.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added after the floorplan, and are compared in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "each scan chain ends on a lockup latch, open while the clock is low, so that the scan output changes half a cycle after the last flop"

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name = ["u_pad_*_data*/pad", "u_pad_*_frame/pad", "u_pad_*_tx_clk/pad", "u_pad_alert/pad"]
reason = "the board load of 10 pF lies above the pads' Liberty limit of about 2.1 pF; the output-only pads' delay tables reach 15 pF, and those of the bidirectional pads end at 10 pF"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously in every domain and is released by the reset_sync of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode each reset_sync passes rst_n straight to its flops, so that the tester controls every reset, and the shift constraints time rst_n against the scan clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.reset_hold", "u_core.u_member_link*.reset_hold"]
to = ["u_core.u_host_link.u_hold_sync.stage1", "u_core.u_member_link*.u_hold_sync.stage1"]
reason = "a port reset reaches the io logic of its link through a synchronizer, whose output asserts the link's io reset just after an io_clk edge and masks that logic's events to the operation record, which stays on rst_n"

[[crossing]]
scheme = "reset"
from = ["u_core.u_host_link.reset_hold", "u_core.u_member_link*.reset_hold", "u_core.u_host_link.u_core_reset.stage2", "u_core.u_member_link*.u_core_reset.stage2"]
reason = "a port reset, and the core reset while it lasts, assert the launch, io and capture domain resets of the port's port_phy from core registers at once, so that the pad drivers are released without waiting for io_clk, and the reset_sync of each domain releases them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_port_*.u_rx_fifo.wr_gray", "u_core.u_port_*.u_rx_fifo.rd_gray", "u_core.u_host_link.u_*_fifo.wr_gray", "u_core.u_host_link.u_*_fifo.rd_gray"]
reason = "Gray pointers of the receive FIFOs and of the host link's command, configuration and status FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.*_toggle", "u_core.u_member_link*.*_toggle"]
reason = "request and acknowledge toggles of the handshakes between core_clk and io_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_port_*.rx_alive", "u_core.u_host_link.io_alive", "u_core.u_member_link*.io_alive", "u_core.u_host_link.u_hold_sync.stage2", "u_core.u_member_link*.u_hold_sync.stage2"]
reason = "levels that report a domain holding a port reset, or out of reset after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_port_*.u_rx_fifo.backlog"]
reason = "level that lets the capture side drop repeated idle samples while the read side has a backlog"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_stage_*.u_clock_switch.core_enable", "u_core.u_stage_*.u_clock_switch.io_enable"]
reason = "enables of the glitch-free stage clock switch, each taken by the other side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_port_*.u_rx_fifo.store", "u_core.u_host_link.u_*_fifo.store"]
reason = "FIFO words, read only where the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_link.*_hold", "u_core.u_member_link*.*_hold"]
reason = "payloads held stable from a request toggle until its acknowledge, and taken when the synchronized toggle arrives"

[[crossing]]
scheme = "other"
from = ["u_core.u_port_*.launch_byte", "u_core.u_port_*.launch_frame", "u_core.u_port_*.launch_frame_oe"]
to = ["u_core.u_port_*.capture_byte", "u_core.u_port_*.capture_frame"]
reason = "a port hears its own drive through its inout pads, and the link takes the receive stream only while listening, which starts 15 cycles after the pads are released"

# ----------------------------------------------------------------------------
# Goals of release 1.3
# ----------------------------------------------------------------------------

# Power and area recovery against release 1.2 (run signoff-09): 256.7 mW on
# the workload, 49.7 mW of it in the clock trees, 1,019,177.5 um2 of cells and
# a die of 6,719,538 um2.
[[goal]]
figure = "power_mw"
max = 240

[[goal]]
figure = "clock_power_mw"
max = 35

[[goal]]
figure = "cell_area_um2"
max = 1019177

[[goal]]
figure = "die_area_um2"
max = 6719537

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The core supply enters at the three VDD and three VSS pads. Each feed point
# lies on the core ring's TopMetal2 side right in front of its pad, for the
# die of 2,291 x 2,904 um. scripts/power_sources.tcl finds the points on the
# database and fails when these lines differ.
[power]
sources.VDD = [["TopMetal2", 496.00, 353.00], ["TopMetal2", 1008.00, 2546.26], ["TopMetal2", 1792.00, 353.00]]
sources.VSS = [["TopMetal2", 712.00, 368.00], ["TopMetal2", 1372.00, 2531.26], ["TopMetal2", 1576.00, 368.00]]