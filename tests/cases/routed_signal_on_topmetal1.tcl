# ============================================================================
# routed_signal_on_topmetal1.tcl
# Routed signal net given a wire piece on TopMetal1
# ============================================================================

# expect: FAIL routing-layers .*net rst_n_in is routed on TopMetal1

set block [ord::get_db_block]
set net   [$block findNet rst_n_in]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set wire  [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint 1000000 1000000
$encoder addPoint 1010000 1000000
$encoder end
