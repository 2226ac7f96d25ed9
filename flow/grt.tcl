# ============================================================================
# grt.tcl
# Global routing and antenna repair of rbc_chip
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_libs {slow fast}
read_db $flow_dir/repair.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_sdc [dict get $::env(MODE_SDCS) func]
set_propagated_clock [all_clocks]

# With two corners in one session a forwarded clock's latency mixes them,
# so the port outputs are left to the single-corner reports.
set_false_path -to [all_outputs]

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

# Capacity held back on each layer for the detailed router, from settings.
# The keep-out's routing obstructions come with the floorplan.
set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Diodes at the SRAM pins
# ----------------------------------------------------------------------------

source flow/diodes.tcl
place_block_diodes block_diode
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router fails outright on any overflow left after its last iteration,
# so a remainder is taken to the detailed router and reported from the
# congestion file. The routed database is saved before the antenna repair.
pin_access
global_route -congestion_iterations 60 -allow_congestion -verbose \
  -congestion_report_file $flow_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $flow_dir/grt_route.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# No timing repair here. Around the central macros the global routes run far
# longer than the placed nets, and repair on that estimate took 35 minutes
# for setup and did not finish hold in another 30 (run grt-02). The misses
# are left to an ECO on the routed database, with extracted parasitics.

set antenna_iterations 3
set antenna_margin     10

repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/grt_antennas.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $flow_dir/grt.odb
