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

# The stage clock switch passes io_clk. Its core gate is closed, so that
# gate's output is held low where it enters the output OR, and exactly one
# clock reaches port B. Both gate enables stay free and keep their checks.
set_case_analysis 0 [get_pins {u_core.u_stage_*.u_clock_switch.u_merge/B}]
