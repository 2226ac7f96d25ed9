# ============================================================================
# views.tcl
# Hand-off views of rbc_chip for one corner
# ============================================================================

source flow/kit.tcl

set flow_dir $::env(FLOW_DIR)
set corner   $::env(CORNER)
set views    $flow_dir/views
set_thread_count $::env(THREADS)
file mkdir $views

# One corner to a session: with several loaded, a timing model takes the
# slow corner's clock-to-output at the fast one too.
read_libs $corner
read_db $flow_dir/final.odb

# The timing model is written against the functional constraints without
# the board's driving cells, which would otherwise be folded into the
# model's input arcs, so set_driving_cell does nothing while they are read.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [dict get $::env(MODE_SDCS) func]
rename set_driving_cell ""
rename board_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views/rbc_chip_$corner.spef
# The extraction does not annotate the timer in this build, so the timing
# model is written from the SPEF read back.
read_spef $views/rbc_chip_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name rbc_chip_$corner $views/rbc_chip_$corner.lib

# The layout abstract, netlist and constraints do not depend on the corner,
# so the slow session writes them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rbc_chip.lef
  write_verilog $views/rbc_chip.v
  write_sdc -no_timestamp $views/rbc_chip.sdc
}
