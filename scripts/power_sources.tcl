# ============================================================================
# power_sources.tcl
# Core supply feed points against the sign-off configuration
# ============================================================================

# Each core supply pad feeds the core ring's TopMetal2 side right in front
# of it. The points are found on the database and compared with the
# [power] table of the sign-off configuration, which must list the same
# points to 0.01 um. Run as: openroad -exit scripts/power_sources.tcl, with
# CHECK_DB and POWER_TOML optional.

source flow/checks.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set db_file  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/pdn.odb"}]
set toml     [expr {[info exists ::env(POWER_TOML)] ? $::env(POWER_TOML) : "signoff/rbc_chip.toml"}]

read_db $db_file
set block [ord::get_db_block]
set die   [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Ring sides on TopMetal2, longer than half the core width
set core [$block getCoreArea]
set sides {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box getDX] > [$core dx] / 2 && [$box getDX] > [$box getDY]} {
        lappend sides [list $net_name [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}

set found {VDD {} VSS {}}
set problems {}
foreach inst [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getInsts]] {
  if {![regexp {^u_pad_(vdd|vss)_(north|south)[0-9]+$} [$inst getName] match supply side]} {
    continue
  }
  set net_name [string toupper $supply]
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach entry $sides {
    lassign $entry name y
    if {$name ne $net_name || ($side eq "north") != ($y > $middle_y)} {
      continue
    }
    if {$best eq "" || abs($y - [$box yMin]) < abs($best - [$box yMin])} {
      set best $y
    }
  }
  if {$best eq ""} {
    lappend problems "no $net_name ring side in front of [$inst getName]"
    continue
  }
  dict lappend found $net_name [format {["TopMetal2", %.2f, %.2f]} [microns $x] [microns $best]]
}

# Configuration lines
set wanted {}
foreach net_name {VDD VSS} {
  set points [dict get $found $net_name]
  if {[llength $points] != 3} {
    lappend problems "[llength $points] $net_name pads found, wanted 3"
  }
  lappend wanted "sources.$net_name = \[[join $points {, }]\]"
}
set configured {}
set in [open $toml r]
while {[gets $in line] >= 0} {
  if {[regexp {^sources\.(VDD|VSS)\s*=} $line]} {
    lappend configured [string trim $line]
  }
}
close $in
foreach line $wanted {
  puts "database:      $line"
  if {$line ni $configured} {
    lappend problems "configuration does not list: $line"
  }
}
foreach line $configured {
  puts "configuration: $line"
}
if {[llength $configured] != 2} {
  lappend problems "[llength $configured] sources lines in $toml, wanted 2"
}
if {[llength $problems] > 0} {
  puts "POWER SOURCES FAIL\n  [join $problems "\n  "]"
  exit 1
}
puts "POWER SOURCES PASS"
