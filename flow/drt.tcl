# ============================================================================
# drt.tcl
# Detailed routing and antenna repair of rbc_chip
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_libs slow
read_db $flow_dir/grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]
# The router takes its layers from set_routing_layers and stops with
# DRT-0509 when they are also given here. Metal1 still serves pin access.
set route_args [list \
  -output_drc           $flow_dir/drt_violations.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]

detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each round of diodes reroutes the nets it touched.
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![repair_antennas sg13g2_antennanp]} {
    break
  }
  detailed_route {*}$route_args
}
global_connect
check_antennas -report_file $flow_dir/drt_antennas.rpt

report_design_area
write_db $flow_dir/drt.odb
