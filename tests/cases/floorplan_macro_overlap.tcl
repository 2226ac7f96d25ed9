# ============================================================================
# floorplan_macro_overlap.tcl
# Second window SRAM moved onto the first
# ============================================================================

# expect: FAIL macro-placement .*u_window0.u_sram overlaps|FAIL macro-placement .*u_window1.u_sram overlaps

set block  [ord::get_db_block]
set first  [$block findInst u_core.u_xor_unit.u_window0.u_sram]
set second [$block findInst u_core.u_xor_unit.u_window1.u_sram]
set box    [$first getBBox]
$second setPlacementStatus PLACED
$second setLocation [expr {[$box xMin] + 100000}] [$box yMin]
$second setPlacementStatus FIRM
