# ============================================================================
# views.tcl
# Hand-off views of rbc_chip, one step a session
# ============================================================================

source flow/kit.tcl

set flow_dir $::env(FLOW_DIR)
set step     $::env(VIEW_STEP)
set views    $flow_dir/views
set extract  $flow_dir/extract
set_thread_count $::env(THREADS)
file mkdir $views $extract

if {$step ni {layout extract sdc corner}} {
  utl::error FLW 70 "views: unknown step $step"
}

# ----------------------------------------------------------------------------
# Layout abstract and netlists
# ----------------------------------------------------------------------------

if {$step eq "layout"} {
  read_db $flow_dir/final.odb
  rename_instance_named_nets

  write_abstract_lef -bloat_occupied_layers $views/rbc_chip.lef
  write_verilog $views/rbc_chip.v
  write_verilog -include_pwr_gnd $views/rbc_chip_supply.v
}

# ----------------------------------------------------------------------------
# Sign-off extraction
# ----------------------------------------------------------------------------

# The nominal SPEF stays outside the views folder. Each corner session
# scales its capacitance and hands the copy on.
if {$step eq "extract"} {
  read_db $flow_dir/final.odb
  extract_signoff $extract/rbc_chip.spef
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The written SDC is flat, with every sourced file expanded, and adds the
# propagated clocks that the routed chip is timed with.
if {$step eq "sdc"} {
  set mode $::env(MODE)
  read_libs slow
  read_db $flow_dir/final.odb

  read_sdc [dict get $::env(MODE_SDCS) $mode]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $views/rbc_chip_$mode.sdc
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

if {$step eq "corner"} {
  set corner $::env(CORNER)

  # One corner to a session: with several loaded, a timing model takes the
  # slow corner's clock-to-output at the fast one too.
  read_libs $corner
  read_db $flow_dir/final.odb
  rename_instance_named_nets

  # The timing model is written against the functional constraints without
  # the board's driving cells, which would otherwise be folded into the
  # model's input arcs, so set_driving_cell does nothing while they are read.
  rename set_driving_cell board_driving_cell
  proc set_driving_cell {args} {}
  read_sdc [dict get $::env(MODE_SDCS) func]
  rename set_driving_cell ""
  rename board_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  set scaled [read_corner_spef $extract/rbc_chip.spef $corner]
  file rename -force $scaled $views/rbc_chip_$corner.spef

  write_timing_model -library_name rbc_chip_$corner $views/rbc_chip_$corner.lib
}
