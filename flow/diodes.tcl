# ============================================================================
# diodes.tcl
# Antenna diodes at the SRAM pins of rbc_chip
# ============================================================================

# The SRAM abstracts hide the macros' own wires and gates from check_antennas,
# so the nets across a macro edge get a diode whatever the router does: one
# beside each macro input and one beside each cell input that a macro output
# drives. A pin whose net already has a diode within reach is left alone, so
# a later stage can call this again after its repairs have split such nets.
set diode_cell        sg13g2_antennanp
set diode_input_reach 60.0
set diode_sink_reach  20.0

proc diode_distance {iterm x y} {
  lassign [$iterm getAvgXY] found px py
  expr {abs($px - $x) + abs($py - $y)}
}

proc diode_within {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::diode_cell} {
      set location [$inst getLocation]
      if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) <= [ord::microns_to_dbu $reach]} {
        return 1
      }
    }
  }
  return 0
}

proc place_block_diodes {prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_cell]
  set wanted {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend wanted [list $net $iterm $::diode_input_reach]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && ![$sink_master isBlock] && [$sink_master getName] ne $::diode_cell} {
            lappend wanted [list $net $sink $::diode_sink_reach]
          }
        }
      }
    }
  }

  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set added 0
  set nets {}
  foreach item $wanted {
    lassign $item net iterm reach
    lassign [$iterm getAvgXY] found x y
    if {[diode_within $net $x $y $reach]} {
      continue
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    incr index
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    lappend nets $net
    incr added
  }
  puts "diodes: $added added at [llength $wanted] macro pins and macro-driven inputs"
  return [lsort -unique $nets]
}
