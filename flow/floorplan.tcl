# ============================================================================
# floorplan.tcl
# Die, pad ring, macros and keep-out of rbc_chip
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_lefs
read_libs slow
read_verilog $flow_dir/synth.v
link_design rbc_chip

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set ring_depth  [expr {$seal_offset + $bond_pad_size + $pad_length + $core_margin}]

# Whole microns for the die, so that the pad rows take fillers without a
# fractional gap, and the core origin on the Metal2 and Metal1 track grid.
set die_width   [expr {ceil($core_width + 2 * $ring_depth)}]
set die_height  [expr {ceil($core_height + 2 * $ring_depth)}]
set core_x      [expr {floor(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y      [expr {floor(($die_height - $core_height) / 2 / $row_height) * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site CoreSite

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x $core_y]

# Signal tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site   sg13g2_ioSite \
  -corner_site     sg13g2_cornerSite \
  -offset          [expr {$seal_offset + $bond_pad_size}]

foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  place_pads -row $row [dict get $pad_sides $side]
}

place_corners sg13g2_Corner

set io_fillers {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 [get_cells u_pad_*] -offset [list 5.0 [expr {-$bond_pad_size}]]
remove_io_rows

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc snap_x {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}

proc snap_y {y} {
  return [expr {round($y / $::row_height) * $::row_height}]
}

proc find_macro {pattern master} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "macro query $pattern ($master) matched [llength $found] instances"
  }
  return [lindex $found 0]
}

# Outline of a master turned a quarter
proc master_size {master turned} {
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$turned} {
    return [list $height $width]
  }
  return [list $width $height]
}

set keepout_side [expr {$keepout_fraction * $core_width}]
set keepout_x    [expr {ceil($keepout_side / $site_width) * $site_width}]
set keepout_y    [expr {ceil($keepout_side / $row_height) * $row_height}]

set stage_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set map_master   [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set win_master   [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
lassign [master_size $stage_master 1] wall_width wall_height
lassign [master_size $stage_master 0] north_width north_height
lassign [master_size $map_master 0] map_width map_height
lassign [master_size $win_master 0] window_width window_height

# Side walls, turned so that the pins face the core centre. The west wall
# starts above the keep-out, and the east wall is level with it.
set wall_low_y  [snap_y [expr {$keepout_y + $macro_clearance}]]
set wall_high_y [snap_y [expr {$wall_low_y + $wall_height + $macro_clearance}]]
set east_x      [snap_x [expr {$core_width - $wall_width - $site_width}]]

set spots [dict create \
  west_low  [list 0 $wall_low_y R90] \
  west_high [list 0 $wall_high_y R90] \
  east_low  [list $east_x $wall_low_y R270] \
  east_high [list $east_x $wall_high_y R270]]

# Host staging SRAMs: along the north edge with their pins facing south, or
# upright and back to back north of centre with their pins facing the walls.
if {$core_width >= $north_row_min_width} {
  set north_y [snap_y [expr {$core_height - $north_height - $row_height / 2}]]
  if {$north_y + $north_height > $core_height} {
    set north_y [expr {$north_y - $row_height}]
  }
  dict set spots north_west [list 0 $north_y R0]
  dict set spots north_east [list [snap_x [expr {$core_width - $north_width - $site_width}]] $north_y R0]
  set centre_top [expr {$north_y - $pin_channel}]
} else {
  set north_y [snap_y [expr {$core_height - $wall_height - 2 * $pin_channel}]]
  dict set spots north_west [list [snap_x [expr {$core_width / 2 - $wall_width}]] $north_y R270]
  dict set spots north_east [list [snap_x [expr {$core_width / 2 + $site_width}]] $north_y R90]
  set centre_top [expr {$north_y - $macro_clearance}]
}

# Map and windows upright in the centre column, the map above the windows.
# The column's west edge is window 0's, and the map stands on it with its
# pins facing west; window 1 stands back to back with window 0, pins east.
lassign [master_size $map_master 1] map_width map_height
lassign [master_size $win_master 1] window_width window_height
set window_gap  [expr {2 * $macro_clearance}]
set column_x    [snap_x [expr {$core_width / 2 - $window_gap / 2 - $window_width}]]
set map_y       [expr {floor(($centre_top - $north_band - $map_height) / $row_height) * $row_height}]
set window_y    [snap_y [expr {$map_y - $centre_band - $window_height}]]
dict set spots centre_high     [list $column_x $map_y R270]
dict set spots centre_low_west [list $column_x $window_y R270]
dict set spots centre_low_east [list [snap_x [expr {$core_width / 2 + $window_gap / 2}]] $window_y R90]

foreach entry $macro_plan {
  lassign $entry pattern master spot
  set inst [find_macro $pattern $master]
  lassign [dict get $spots $spot] x y orient
  $inst setOrient $orient
  $inst setLocation [dbu [expr {$core_x + $x}]] [dbu [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
}

set upright_macros $centre_macros
if {$core_width < $north_row_min_width} {
  lappend upright_macros *u_stage_host_wr.u_sram *u_stage_host_rd.u_sram
}
foreach inst [block_macros] {
  set box [$inst getBBox]
  puts [format "macro %-36s %-5s pins %-5s (%.2f %.2f) (%.2f %.2f)" [$inst getName] \
    [$inst getOrient] [macro_pin_edge $inst] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
set faults [concat [macro_placement_faults] [macro_orientation_faults $upright_macros]]
if {[llength $faults] > 0} {
  utl::error FLW 2 "illegal macro placement:\n  [join $faults "\n  "]"
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

set core [$block getCoreArea]

proc clip_to_core {x0 y0 x1 y1} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
    [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
}

# Pin channels and clearance around each macro take no cells.
foreach inst [block_macros] {
  set box  [$inst getBBox]
  set edge [macro_pin_edge $inst]
  set margin [dict create north $macro_clearance south $macro_clearance east $macro_clearance west $macro_clearance]
  dict set margin $edge $pin_channel
  set halo [clip_to_core \
    [expr {[$box xMin] - [dbu [dict get $margin west]]}] \
    [expr {[$box yMin] - [dbu [dict get $margin south]]}] \
    [expr {[$box xMax] + [dbu [dict get $margin east]]}] \
    [expr {[$box yMax] + [dbu [dict get $margin north]]}]]
  odb::dbBlockage_create $block {*}$halo
}

# Keep-out at the south-west corner: no cells and no signal wires.
set keepout [list [$core xMin] [$core yMin] \
  [expr {[$core xMin] + [dbu $keepout_x]}] [expr {[$core yMin] + [dbu $keepout_y]}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
puts [format "keep-out: %.2f x %.2f um" $keepout_x $keepout_y]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# No rows under the macros or in the keep-out, so that no rail or filler
# lands there. The row on top of the keep-out goes too, because its lower
# rail would overlap the keep-out's Metal1 blockage and be left unconnected.
cut_rows -halo_width_x $macro_clearance -halo_width_y $macro_clearance

lassign $keepout kx0 ky0 kx1 ky1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $ky1 || [$box xMin] >= $kx1} {
    continue
  }
  set site    [$row getSite]
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set last    [$box xMax]
  set y       [$box yMin]
  odb::dbRow_destroy $row
  set sites [expr {($last - $kx1) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $kx1 $y $orient HORIZONTAL $sites $spacing
  }
}

# ----------------------------------------------------------------------------
# Routing layers and ties
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]

foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

report_design_area
write_db $flow_dir/floorplan.odb
