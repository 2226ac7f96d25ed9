# ============================================================================
# check_floorplan.tcl
# Placed rbc_chip held to its floorplan and scan targets
# ============================================================================

# Targets of the Pennant-RBC requirements (Targets, Package and pads)
set target_utilization   53.0
set target_aspect        1.4
set target_keepout       0.15
set target_chains        8
set target_balance_pct   10.0
set target_signal_top    Metal5
set target_grid_layers   {Metal5 TopMetal1 TopMetal2}
set target_pin_channel   40.0

source flow/kit.tcl
source flow/checks.tcl
source flow/settings.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set db_file  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/place.odb"}]
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

read_db $db_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set faults 0

proc verdict {item problems {figure ""}} {
  if {[llength $problems] == 0} {
    puts [format "PASS %-22s %s" $item $figure]
    return
  }
  incr ::faults
  puts [format "FAIL %-22s %s" $item $figure]
  foreach problem [lrange $problems 0 9] {
    puts "       $problem"
  }
  if {[llength $problems] > 10} {
    puts "       ... [expr {[llength $problems] - 10}] more"
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# The net a clock net is buffered from: the clock tree puts buffers between
# a lockup latch and its last flop, but no inverter.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Routed pieces of a net's wire, decoded: a list of {layer x0 y0 x1 y1} in
# database units, one for each straight piece between two points of a path,
# one for each patch (at its point), and one for each via on its top layer.
proc wire_pieces {wire} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        lassign $last lx ly
        lappend pieces [list [[$decoder getLayer] getName] \
          [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($lx, $x)}] [expr {max($ly, $y)}]]
      }
      set last [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne {}} {
        lassign $last lx ly
        lappend pieces [list [[$via getTopLayer] getName] $lx $ly $lx $ly]
      }
    } elseif {$op == $::odb::dbWireDecoder_RECT && $last ne {}} {
      # A patch lies within a few tracks of its point; its offsets are not
      # readable from Tcl, so the point stands for it.
      lassign $last lx ly
      lappend pieces [list [[$decoder getLayer] getName] $lx $ly $lx $ly]
    }
  }
  return $pieces
}

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

# ----------------------------------------------------------------------------
# Settings against the targets
# ----------------------------------------------------------------------------

set problems {}
if {$utilization_target != $target_utilization} {
  lappend problems "utilization target $utilization_target, wanted $target_utilization"
}
if {$aspect_target != $target_aspect} {
  lappend problems "aspect target $aspect_target, wanted $target_aspect"
}
if {$keepout_fraction < $target_keepout} {
  lappend problems "keep-out fraction $keepout_fraction, wanted $target_keepout"
}
if {$pin_channel < $target_pin_channel} {
  lappend problems "pin channel $pin_channel um, wanted $target_pin_channel um or more"
}
if {$scan_chains != $target_chains} {
  lappend problems "$scan_chains scan chains, wanted $target_chains"
}
if {$scan_balance_pct > $target_balance_pct} {
  lappend problems "chain balance $scan_balance_pct%, wanted $target_balance_pct% at most"
}
set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_names [$layer getName]
  }
}
set top_allowed [lsearch $layer_names $target_signal_top]
if {[lsearch $layer_names [lindex $signal_layers end]] > $top_allowed} {
  lappend problems "signal layers $signal_layers reach above $target_signal_top"
}
foreach layer $keepout_layers {
  if {[lsearch $layer_names $layer] < 0} {
    lappend problems "keep-out layer $layer is not a routing layer"
  }
}
foreach layer [lrange $layer_names 0 $top_allowed] {
  if {$layer ni $keepout_layers} {
    lappend problems "keep-out does not block signal layer $layer"
  }
}
if {[lsort $grid_layers] ne [lsort $target_grid_layers]} {
  lappend problems "grid layers $grid_layers, wanted $target_grid_layers"
}
verdict settings $problems

# ----------------------------------------------------------------------------
# Core outline and utilization
# ----------------------------------------------------------------------------

# Filler cells take no part in utilization.
set cell_area  0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The target holds for the finished chip. A placed database has no wires
# yet, so its utilization is judged with the area that the later stages
# add (post_place_area of the settings).
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set added_area  [expr {$routed ? 0.0 : $post_place_area}]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $added_area) / $core_area}]
set placed      [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect      [expr {$core_height / $core_width}]

set problems {}
if {abs($utilization - $target_utilization) > $utilization_margin} {
  lappend problems [format "utilization %.1f%% is not within %.1f points of %.1f%%" \
    $utilization $utilization_margin $target_utilization]
}
if {$routed} {
  set note "finished"
} else {
  set note [format "projected, placed %.1f%% and %.0f um2 to come" $placed $added_area]
}
verdict utilization $problems [format "%.1f%% %s (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $note $cell_area $macro_area $core_area]

set problems {}
if {abs($aspect - $target_aspect) > 0.01} {
  lappend problems [format "core height over width %.3f, wanted %.2f" $aspect $target_aspect]
}
verdict aspect $problems [format "%.3f (core %.2f x %.2f um)" $aspect $core_width $core_height]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set side [dbu [expr {$target_keepout * $core_width}]]
set kx0 [$core xMin]
set ky0 [$core yMin]
set kx1 [expr {$kx0 + $side}]
set ky1 [expr {$ky0 + $side}]

set problems {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1] && [$inst getPlacementStatus] ne "NONE"} {
    lappend problems "instance [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend problems "row [$row getName] enters the keep-out"
  }
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1 && ![$blockage isSoft]} {
    set hard_blockage 1
  }
}
if {!$hard_blockage} {
  lappend problems "no hard placement blockage covers the keep-out"
}
foreach layer $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 &&
        [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no routing blockage on $layer covers the keep-out"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach piece [wire_pieces $wire] {
    lassign $piece layer x0 y0 x1 y1
    if {$x0 <= $kx1 && $kx0 <= $x1 && $y0 <= $ky1 && $ky0 <= $y1} {
      lappend problems "net [$net getName] is routed through the keep-out"
      break
    }
  }
}
verdict keep-out $problems [format "%.2f um square at the south-west corner" [microns $side]]

# ----------------------------------------------------------------------------
# Pad sides
# ----------------------------------------------------------------------------

# Sides of the Pennant-RBC requirements, by port name
proc pad_target_side {name} {
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_([a-z]+)[0-9]+$} $name -> kind side]} {
    return $side
  }
  if {[regexp {^u_pad_(host_|core_clk|io_clk|rst_n)} $name]} {
    return north
  }
  if {[regexp {^u_pad_(m0|m1)_} $name]} {
    return east
  }
  if {[regexp {^u_pad_(m2|m3)_} $name]} {
    return west
  }
  if {[regexp {^u_pad_(test_mode|scan_en|alert)$} $name]} {
    return south
  }
  return unknown
}

proc placed_side {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set distance [dict create \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}]]
  set side south
  dict for {name value} $distance {
    if {$value < [dict get $distance $side]} {
      set side $name
    }
  }
  return $side
}

set problems {}
set pad_count 0
set supply_count [dict create]
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]] || ![string match u_pad_* [$inst getName]]} {
    continue
  }
  incr pad_count
  set name [$inst getName]
  set want [pad_target_side $name]
  set have [placed_side $inst]
  if {$want ne $have} {
    lappend problems "$name is on the $have side, wanted $want"
  }
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_} $name -> kind]} {
    dict incr supply_count "$have $kind"
  }
  if {[dict exists $pad_sides $have] && $name ni [dict get $pad_sides $have]} {
    lappend problems "$name is missing from the settings' $have side"
  }
}
if {$pad_count != 73} {
  lappend problems "$pad_count pads, wanted 73"
}
foreach {key count} {
  {north vdd} 1 {north vss} 1 {north iovdd} 1 {north iovss} 1
  {east iovdd} 1 {east iovss} 1 {west iovdd} 1 {west iovss} 1
  {south vdd} 2 {south vss} 2
} {
  set have [expr {[dict exists $supply_count $key] ? [dict get $supply_count $key] : 0}]
  if {$have != $count} {
    lappend problems "$have [lindex $key 1] pads on the [lindex $key 0] side, wanted $count"
  }
}
verdict pad-sides $problems "$pad_count pads"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set upright $centre_macros
if {$core_width < $north_row_min_width} {
  lappend upright *u_stage_host_wr.u_sram *u_stage_host_rd.u_sram
}
verdict macro-placement [macro_placement_faults] "[llength [block_macros]] macros"
verdict macro-orientation [macro_orientation_faults $upright]

proc macro_box {pattern} {
  foreach inst [block_macros] {
    if {[string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 50 "no macro matches $pattern"
}

# Member staging SRAMs on the walls, member 0 south of 1 and 2 south of 3,
# the west wall above the keep-out, the host pair along the north edge when
# the core is wide enough.
set problems {}
set wall_reach [dbu [expr {2 * $macro_clearance}]]
foreach {pattern wall} {*u_stage_m0.* east *u_stage_m1.* east *u_stage_m2.* west *u_stage_m3.* west} {
  set box [macro_box $pattern]
  if {($wall eq "east" && [$core xMax] - [$box xMax] > $wall_reach) ||
      ($wall eq "west" && [$box xMin] - [$core xMin] > $wall_reach)} {
    lappend problems "$pattern does not stand on the $wall wall"
  }
}
if {[[macro_box *u_stage_m0.*] yMax] > [[macro_box *u_stage_m1.*] yMin]} {
  lappend problems "u_stage_m0 is not south of u_stage_m1"
}
if {[[macro_box *u_stage_m2.*] yMax] > [[macro_box *u_stage_m3.*] yMin]} {
  lappend problems "u_stage_m2 is not south of u_stage_m3"
}
if {[[macro_box *u_stage_m2.*] yMin] < $ky1} {
  lappend problems "u_stage_m2 does not stand above the keep-out"
}
if {$core_width >= $north_row_min_width} {
  foreach pattern {*u_stage_host_wr.* *u_stage_host_rd.*} {
    if {[$core yMax] - [[macro_box $pattern] yMax] > $wall_reach} {
      lappend problems "$pattern does not lie along the north edge"
    }
  }
}
verdict macro-sites $problems

# Pin channels take no cell and no other macro.
set problems {}
set channel [dbu $pin_channel]
foreach inst [block_macros] {
  set box [$inst getBBox]
  switch [macro_pin_edge $inst] {
    north {set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]}
    south {set area [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]}
    east  {set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]}
    west  {set area [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]}
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[overlaps [$other getBBox] {*}$area]} {
      lappend problems "[$other getName] lies in the pin channel of [$inst getName]"
    }
  }
}
verdict pin-channels $problems [format "%.0f um" $pin_channel]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_sync {name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Scan inputs on a net, through the buffers that repair put in.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && $master eq $::lockup_cell)} {
      lappend loads $iterm
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set out "NULL"
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set out [$other getNet]
        }
      }
      if {$out ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    }
  }
  return $loads
}

set problems {}
set lengths {}
set stitched [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set gate [$block findInst [lindex $scan_in_gates $chain]]
  set net  [[$gate findITerm X] getNet]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      lappend problems "chain $chain: [llength $next] scan loads on net [$net getName]"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] getName] eq $lockup_cell} {
      set out [[$inst findITerm Q] getNet]
      set mux [[$block findInst [lindex $scan_out_muxes $chain]] findITerm A1]
      if {$out eq "NULL" || [$mux getNet] ne $out} {
        lappend problems "chain $chain: lockup latch [$inst getName] does not drive [lindex $scan_out_muxes $chain]/A1"
      }
      if {[clock_root [[$inst findITerm GATE_N] getNet]] ne [clock_root [[$last findITerm CLK] getNet]]} {
        lappend problems "chain $chain: lockup latch is not clocked with its last flop"
      }
      set ended 1
      break
    }
    if {[dict exists $stitched [$inst getName]]} {
      lappend problems "chain $chain: [$inst getName] is stitched twice"
      break
    }
    dict set stitched [$inst getName] $chain
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain: [$inst getName] drives no scan net"
      break
    }
  }
  if {$ended && $last ne "" && [is_sync [$last getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
    if {![dict exists $stitched [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
if {$spread > $scan_balance_pct} {
  lappend problems [format "chain lengths spread %.1f%%, allowed %.1f%%" $spread $scan_balance_pct]
}
verdict scan-chains $problems [format "%d chains of %d to %d flops, %d scan flops" \
  [llength $lengths] $shortest $longest $scan_flops]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set problems {}
foreach net [$block getNets] {
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  set wire [$net getWire]
  if {$signal && $wire ne "NULL"} {
    foreach piece [wire_pieces $wire] {
      set layer [lindex $piece 0]
      if {[lsearch $layer_names $layer] > $top_allowed} {
        lappend problems "net [$net getName] is routed on $layer"
        break
      }
    }
  }
  if {!$signal} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $target_grid_layers && $layer ne "Metal1"} {
          lappend problems "supply net [$net getName] has a strap on $layer"
          break
        }
      }
    }
  }
}
verdict routing-layers $problems "signals up to $target_signal_top, grid on $target_grid_layers"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$faults > 0} {
  puts "FLOORPLAN CHECK FAIL ($faults items)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
