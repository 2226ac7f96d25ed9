# ============================================================================
# floorplan_wall_pins_outward.tcl
# Member 0 staging SRAM turned toward the east wall
# ============================================================================

# expect: FAIL macro-orientation .*u_stage_m0

set block [ord::get_db_block]
set inst  [$block findInst u_core.u_stage_m0.u_sram]
set box   [$inst getBBox]
set x     [$box xMin]
set y     [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation $x $y
$inst setPlacementStatus FIRM
