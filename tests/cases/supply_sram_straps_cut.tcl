# ============================================================================
# supply_sram_straps_cut.tcl
# Map SRAM with its straps and vias taken off
# ============================================================================

# expect: unconnected supply

set block [ord::get_db_block]
set box   [[$block findInst u_core.u_region_map.u_map_ram.u_sram] getBBox]
set doomed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
          [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
        lappend doomed $wire
      }
    }
  }
}
foreach wire $doomed {
  odb::dbSBox_destroy $wire
}
puts "removed [llength $doomed] supply shapes over the map SRAM"
