# ============================================================================
# func.sdc
# Functional mode constraints of rbc_chip
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] operation.tcl]

# ----------------------------------------------------------------------------
# Stage clock on io_clk
# ----------------------------------------------------------------------------

# MBIST is off. Every copy of mbist_active is held at 0, so no path is timed
# through the BIST side of port B.
set_case_analysis 0 [get_pins {u_core.u_cfg_regs.mbist_active*/Q}]
set_case_analysis 0 [get_pins {u_core.u_stage_*.u_mode_sync.stage2*/Q}]

# The stage clock switch passes io_clk. Constants would stop at its own
# enable flops, so their outputs are held where they enter the clock gates,
# and exactly one clock reaches port B. The gate pins are used because the io
# enable resets to 1 and synthesis may build it from an inverted output.
set_case_analysis 1 [get_pins {u_core.u_stage_*.u_clock_switch.u_io_gate.u_cell/GATE}]
set_case_analysis 0 [get_pins {u_core.u_stage_*.u_clock_switch.u_core_gate.u_cell/GATE}]
