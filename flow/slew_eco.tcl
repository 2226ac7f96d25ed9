# ============================================================================
# slew_eco.tcl
# SRAM input slew on the routed chip
# ============================================================================

# The final ECO's last pass adds diodes at SRAM pins after its slew reading,
# and their wires slowed the edges of nets that drive several SRAM inputs (run
# signoff-14: 26 pins over 0.595 ns at the slow corner, up to 0.680 ns on
# u_stage_m3's BIST data). Each such net's driver is sized up where the
# pins it drives keep fast hold for the faster edge, or else gets a buffer
# halfway along its wire where their slow setup has room for one.
# Steps: extract, then slow and fast readings in func and mbist, one corner
# and mode to a session, then edit.

source flow/kit.tcl
source flow/checks.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set step     $::env(ECO_STEP)
set_thread_count $::env(THREADS)

set eco_in skew_eco
set spef   $flow_dir/slew_eco_in.spef

set hold_room  0.15
set setup_room 0.40

if {$step eq "extract"} {
  read_libs slow
  read_db $flow_dir/$eco_in.odb
  extract_signoff $spef
  exit
}

# ----------------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------------

proc sram_input {pin_name} {
  expr {[regexp {^u_core\.\S+\.u_sram/[AB]_\S+$} $pin_name]}
}

if {$step eq "measure"} {
  set corner $::env(CORNER)
  set mode   $::env(ECO_MODE)
  read_libs $corner
  read_db $flow_dir/$eco_in.odb
  source $platform_dir/setRC.tcl
  read_corner_spef $spef $corner
  set ::clock_tree_built 1
  read_sdc [dict get $::env(MODE_SDCS) $mode]
  set_propagated_clock [all_clocks]

  set out [open $flow_dir/slew_eco_${corner}_$mode.txt w]
  if {$corner eq "slow"} {
    set report $flow_dir/slew_eco_${mode}_max_slew.rpt
    report_check_types -max_slew -violators -digits 3 > $report
    set file [open $report r]
    foreach line [split [read $file] \n] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line match pin_name limit slew slack]} {
        utl::error FLW 120 "slew eco: unread line in $report: $line"
      }
      if {[sram_input $pin_name]} {
        puts $out "slew $pin_name $slew $limit"
      }
    }
    close $file
  }
  foreach pin [get_pins -quiet u_core.*.u_sram/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set check [expr {$corner eq "slow" ? "max" : "min"}]
    set paths [find_timing_paths -to $pin -path_delay $check]
    if {[llength $paths] > 0} {
      puts $out "$check [get_full_name $pin] [get_property [lindex $paths 0] slack]"
    }
  }
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

read_libs slow
read_db $flow_dir/$eco_in.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set over  [dict create]
set setup [dict create]
set hold  [dict create]
foreach corner {slow fast} {
  foreach mode {func mbist} {
    set file [open $flow_dir/slew_eco_${corner}_$mode.txt r]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line kind pin value
      switch $kind {
        slew {dict set over $pin $value}
        max {
          if {![dict exists $setup $pin] || $value < [dict get $setup $pin]} {
            dict set setup $pin $value
          }
        }
        min {
          if {![dict exists $hold $pin] || $value < [dict get $hold $pin]} {
            dict set hold $pin $value
          }
        }
        "" {}
        default {utl::error FLW 121 "slew eco: unread line $line"}
      }
    }
    close $file
  }
}

proc pin_iterm {pin_name} {
  set cut  [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string map {\\ ""} [string range $pin_name 0 [expr {$cut - 1}]]]]
  if {$inst eq "NULL"} {
    utl::error FLW 122 "slew eco: no instance for $pin_name"
  }
  return [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
}

# The next larger drive of the driver's own function, if the library has one
proc larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master match base drive]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\[0-9\]+)\$" $name match size] && $size > $drive && $size < $best_drive &&
        [lsearch -exact $::dont_use_cells $name] < 0} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set nets {}
dict for {pin slew} $over {
  set net [[pin_iterm $pin] getNet]
  if {$net ni $nets} {
    lappend nets $net
  }
}

set touched_nets {}
set changed_cells {}
set index 0
set old_names [dict create]
foreach inst [$block getInsts] {
  dict set old_names [$inst getName] 1
}
foreach net $nets {
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set hold_min  1e9
  set setup_min 1e9
  foreach pin $pins {
    set key [string map {[ \\[ ] \\]} $pin]
    foreach name [list $pin $key] {
      if {[dict exists $hold $name]} {
        set hold_min [expr {min($hold_min, [dict get $hold $name])}]
      }
      if {[dict exists $setup $name]} {
        set setup_min [expr {min($setup_min, [dict get $setup $name])}]
      }
    }
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  set larger [larger_master $master]
  set held   [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {$larger ne "" && $hold_min >= $hold_room && ![$inst isDoNotTouch]} {
    $inst swapMaster [[ord::get_db] findMaster $larger]
    lappend changed_cells $inst
    puts [format "slew eco: %s %s to %s on %s, fast hold %.3f ns" [$inst getName] $master $larger \
      [$net getName] $hold_min]
  } elseif {$setup_min >= $setup_room} {
    lassign [$driver getAvgXY] found x0 y0
    set span 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) > $span} {
        set span [expr {abs($x - $x0) + abs($y - $y0)}]
        lassign [list $x $y] x1 y1
      }
    }
    set name sram_slew_buffer_$index
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
      -buffer_name $name -net_name ${name}_net
    incr index
    puts [format "slew eco: %s buffered halfway, slow setup %.3f ns" [$net getName] $setup_min]
  } else {
    puts [format "slew eco: %s left short, driver %s, fast hold %.3f ns, slow setup %.3f ns" \
      [$net getName] $master $hold_min $setup_min]
  }
  $net setDoNotTouch $held
}

# Only the changed cells move. The buffers take a number after their given
# name, so they are found as the cells that were not there before.
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} {
    lappend changed_cells $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
}
foreach net $touched_nets {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setDoNotTouch $held
}
puts "slew eco: [llength $touched_nets] nets to route"
global_route -end_incremental -congestion_report_file $flow_dir/slew_eco_congestion.rpt
if {[llength $touched_nets] > 0} {
  detailed_route -output_drc $flow_dir/slew_eco_violations.rpt -verbose 1
}
global_connect

write_db $flow_dir/slew_eco.odb
