# ============================================================================
# pdn.tcl
# Core ring, power grid and SRAM straps of rbc_chip
# ============================================================================

source flow/kit.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_libs slow
read_db $flow_dir/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The pad supply rules were stored with the floorplan.
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core ring and standard cell grid
# ----------------------------------------------------------------------------

set ring_width    10.0
set ring_spacing  5.0
set ring_offset   5.0
set strap_width   4.0
set strap_pitch   50.4
set strap_offset  12.0

# The ring is fed from the core supply pads. TopMetal2 needs 5 um between
# wires of 5 um and more.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM straps
# ----------------------------------------------------------------------------

# The SRAM supply pins are upright Metal4 bars across the whole macro,
# alternating VDD and VSS. Metal5 straps cross them on unturned macros.
define_pdn_grid -name sram_upright -macro -cells $sram_masters \
  -orient {R0 R180 MX MY} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# On a turned macro the bars run east-west at an irregular pitch, so a
# Metal5 strap runs along a bar, centred on it. The offsets come from the
# master's pins (pdngen centres a strap on its offset). Only every fourth
# bar of each net gets a strap: with a strap on every bar, Metal5 had no
# track left over a turned macro, and the east-west nets could not cross
# the walls or the centre column (global route of run fp-col-01). The bars
# are joined inside the macro, and the core grid's TopMetal1 straps cross
# each Metal5 strap every 25.2 um.
set strap_on_bar 2.0
set strap_every  4
set turned_orients {R90 R270}

proc bar_offsets {master orient} {
  set width [$master getWidth]
  set bars [dict create]
  foreach mterm [$master getMTerms] {
    set sig [$mterm getSigType]
    if {$sig ni {POWER GROUND}} {
      continue
    }
    set net [expr {$sig eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$orient eq "R270"} {
          set centre [expr {$width - $centre}]
        }
        dict set bars [microns [expr {round($centre)}]] $net
      }
    }
  }
  return $bars
}

set turned_masters {}
foreach inst [block_macros] {
  if {[$inst getOrient] in $turned_orients} {
    lappend turned_masters [list [$inst getMaster] [$inst getOrient]]
  }
}
foreach entry [lsort -unique $turned_masters] {
  lassign $entry master orient
  set grid sram_[$master getName]_$orient
  define_pdn_grid -name $grid -macro -cells [$master getName] -orient $orient \
    -halo 2.0 -voltage_domains CORE
  set count [dict create VDD 0 VSS 0]
  set straps 0
  foreach offset [lsort -real [dict keys [set bars [bar_offsets $master $orient]]]] {
    set net [dict get $bars $offset]
    dict incr count $net
    if {([dict get $count $net] - 1) % $strap_every != 0} {
      continue
    }
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_on_bar -nets $net \
      -offset $offset -pitch [microns [$master getWidth]] -number_of_straps 1
    incr straps
  }
  puts "grid $grid: $straps Metal5 straps on [dict size $bars] bars"
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

write_db $flow_dir/pdn.odb

# Cells are not legal yet, so only the grid, pads and macros are held here.
set faults [supply_faults {VDD VSS} -floorplanning]
if {[llength $faults] > 0} {
  utl::error FLW 12 "unconnected supply:\n  [join $faults "\n  "]"
}
