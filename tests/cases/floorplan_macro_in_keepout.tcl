# ============================================================================
# floorplan_macro_in_keepout.tcl
# Member 2 staging SRAM moved into the keep-out
# ============================================================================

# expect: FAIL keep-out .*u_stage_m2

set block [ord::get_db_block]
set core  [$block getCoreArea]
set inst  [$block findInst u_core.u_stage_m2.u_sram]
$inst setPlacementStatus PLACED
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus FIRM
