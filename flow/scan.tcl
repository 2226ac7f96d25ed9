# ============================================================================
# scan.tcl
# Scan flop replacement of rbc_chip
# ============================================================================

source flow/kit.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_libs slow
read_db $flow_dir/floorplan.odb

# scan_replace crashes on cells whose supply pins are connected, so it runs
# ahead of the power grid. The chains are stitched after global placement.
set_dont_use $dont_use_cells
scan_replace

set count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr count [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $count]] {
  if {[string match sg13g2_*df* $master]} {
    puts [format "scan: %-18s %6d" $master [dict get $count $master]]
  }
}
if {[dict exists $count sg13g2_dfrbp_1]} {
  utl::error FLW 10 "[dict get $count sg13g2_dfrbp_1] flops were not replaced"
}

write_db $flow_dir/scan.odb
