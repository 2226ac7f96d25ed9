# ============================================================================
# checks.tcl
# Database queries for the stages and floorplan check
# ============================================================================

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  return $macros
}

# Edge of the instance (north, south, east, west) that holds its signal pins.
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set pin_xl {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {$pin_xl eq ""} {
      lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] pin_xl pin_yl pin_xh pin_yh
    } else {
      set pin_xl [expr {min($pin_xl, [$pin xMin])}]
      set pin_yl [expr {min($pin_yl, [$pin yMin])}]
      set pin_xh [expr {max($pin_xh, [$pin xMax])}]
      set pin_yh [expr {max($pin_yh, [$pin yMax])}]
    }
  }
  set distance [dict create \
    south [expr {$pin_yh - [$box yMin]}] \
    north [expr {[$box yMax] - $pin_yl}] \
    west  [expr {$pin_xh - [$box xMin]}] \
    east  [expr {[$box xMax] - $pin_xl}]]
  set edge south
  dict for {side value} $distance {
    if {$value < [dict get $distance $edge]} {
      set edge $side
    }
  }
  return $edge
}

# Whether the core centre lies beyond the pin edge of a macro, or for
# macros that stand upright, beyond the edge facing the
# nearer wall. Returns the list of faults found.
proc macro_orientation_faults {upright_patterns} {
  set core [[ord::get_db_block] getCoreArea]
  set cx [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set cy [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set faults {}
  foreach inst [block_macros] {
    set box  [$inst getBBox]
    set edge [macro_pin_edge $inst]
    set upright 0
    foreach pattern $upright_patterns {
      if {[string match $pattern [$inst getName]]} {
        set upright 1
      }
    }
    if {$upright} {
      set mx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set want [expr {$mx < $cx ? "west" : "east"}]
      set good [expr {$edge eq $want}]
    } else {
      switch $edge {
        north {set good [expr {$cy >= [$box yMax]}]}
        south {set good [expr {$cy <= [$box yMin]}]}
        east  {set good [expr {$cx >= [$box xMax]}]}
        west  {set good [expr {$cx <= [$box xMin]}]}
      }
    }
    if {!$good} {
      lappend faults "[$inst getName] ([$inst getOrient]) has its pins on the $edge edge, away from the core centre"
    }
  }
  return $faults
}

# Macros inside the core, on the manufacturing grid, and apart. Returns the
# list of faults found.
proc macro_placement_faults {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set faults {}
  set macros [block_macros]
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name origin ($x $y) is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $faults
}

# Runs a script and returns the messages that it printed, which also go to
# the log as usual.
proc capture_messages {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} result]
  set messages [utl::teeStringEnd]
  if {$failed} {
    error $result
  }
  return $messages
}

# Supply nets that check_power_grid finds broken, with its message.
proc supply_faults {nets args} {
  set faults {}
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      lappend faults "$net: $message"
    }
  }
  return $faults
}
