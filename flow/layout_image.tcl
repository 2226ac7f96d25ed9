# ============================================================================
# layout_image.tcl
# Picture of a stage's database
# ============================================================================

read_db $::env(FLOW_DIR)/$::env(STAGE).odb

# Cells, macros and blockages, without the grid and the signal wires
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Tracks/Pref" "Tracks/Non Pref"} {
  gui::set_display_controls $control visible false
}
foreach layer {Metal5 TopMetal1 TopMetal2 TopVia1 TopVia2 Via4} {
  gui::set_display_controls "Layers/$layer" visible false
}

# The picture is taken only with an explicit area.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
save_image -area $area -width 700 [file normalize $::env(FLOW_DIR)/$::env(STAGE).png]
exit
