# ============================================================================
# mbist.sdc
# Memory BIST mode constraints of rbc_chip
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] operation.tcl]

# ----------------------------------------------------------------------------
# Stage clock on core_clk
# ----------------------------------------------------------------------------

# MBIST runs. mbist_active and its synchronized copies are held at 1, which
# also cuts the functional port B pins at every staging macro.
set_case_analysis 1 [get_pins {u_core.u_cfg_regs.mbist_active*/Q}]
set_case_analysis 1 [get_pins {u_core.u_stage_*.u_mode_sync.stage2*/Q}]

# The stage clock switch passes core_clk. Its io gate is closed, so that
# gate's output is held low where it enters the output OR, and exactly one
# clock reaches port B. Both gate enables stay free and keep their checks.
set_case_analysis 0 [get_pins {u_core.u_stage_*.u_clock_switch.u_merge/A}]
