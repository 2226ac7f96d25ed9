# ============================================================================
# scan_stitch.tcl
# Scan chains of rbc_chip stitched by placed location
# ============================================================================

# Sourced by place.tcl after global placement, with settings.tcl loaded.

set block [ord::get_db_block]

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 20 "scan: instance $inst_name not found"
  }
  return [[$inst findITerm $pin] getNet]
}

# ----------------------------------------------------------------------------
# Clock polarity in shift mode
# ----------------------------------------------------------------------------

# Every domain runs on core_clk in shift mode, so a flop behind an odd number
# of inverting cells captures on the falling edge. Falling-edge flops come
# first in each chain, so that no bit is passed on twice in one shift cycle.
set inverting_cells {sg13g2_inv_* sg13g2_nand* sg13g2_nor* sg13g2_*oi_* sg13g2_o21ai_* sg13g2_xnor*}
set clock_inputs    {CLK A A0 A1 B}
set polarity_of_net [dict create]

proc clock_polarity {net} {
  set seen 0
  set inverted 0
  while {$net ne "NULL" && $seen < 64} {
    if {[dict exists $::polarity_of_net [$net getName]]} {
      return [expr {$inverted ^ [dict get $::polarity_of_net [$net getName]]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match CORE* [[$inst getMaster] getType]]} {
      break
    }
    if {[string match sg13g2_*df* $master] || [string match sg13g2_dl\[hl\]* $master]} {
      break
    }
    foreach pattern $::inverting_cells {
      if {[string match $pattern $master]} {
        set inverted [expr {!$inverted}]
      }
    }
    set next "NULL"
    foreach pin $::clock_inputs {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
    incr seen
  }
  return $inverted
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set negative  [clock_polarity $clock_net]
  dict set polarity_of_net [$clock_net getName] $negative
  lassign [$inst getLocation] x y
  lappend flops [list $inst [microns $x] [microns $y] $negative]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  utl::error FLW 21 "scan: only $flop_count scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Chains take horizontal bands of equal flop counts, from the south. Each runs
# from the member 0 pads on the east to the member 2 pads on the west, in
# columns that snake north and south.
set column_width 40.0

proc snake_order {members} {
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y negative
    set column [expr {int((10000.0 - $x) / $::column_width)}]
    set along  [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set by_y [lsort -real -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $size - 1}]]
  incr start $size

  set falling {}
  set rising  {}
  foreach flop $band {
    if {[lindex $flop 3]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set order [concat [snake_order $falling] [snake_order $rising]]

  # The chain ends on a rising-edge flop that is no synchronizer stage.
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    set flop [lindex $order $k]
    set name [[lindex $flop 0] getName]
    set sync 0
    foreach pattern $sync_patterns {
      if {[string match $pattern $name]} {
        set sync 1
      }
    }
    if {!$sync && ![lindex $flop 3]} {
      break
    }
  }
  if {$k < 0} {
    utl::error FLW 22 "scan: chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_enable [pin_net $scan_enable_pad p2c]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set tie_master    [[ord::get_db] findMaster [lindex $tie_high 0]]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(FLOW_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set previous [pin_net [lindex $scan_in_gates $chain] X]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net $inst Q]
  }

  # Lockup latch, open while the clock is low, so that the scan output
  # changes half a cycle after the last flop.
  set last_flop [lindex $order end 0]
  lassign [$last_flop getLocation] x y
  set latch [odb::dbInst_create $block $lockup_master scan_lockup$chain]
  set tie   [odb::dbInst_create $block $tie_master scan_lockup${chain}_tie]
  $latch setLocation $x $y
  $tie   setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie   setPlacementStatus PLACED
  set reset_net [odb::dbNet_create $block scan_lockup${chain}_reset_b]
  [$tie findITerm [lindex $tie_high 1]] connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]

  # The scan output replaces the constant that the core drives in RTL.
  set mux_input [[$block findInst [lindex $scan_out_muxes $chain]] findITerm A1]
  set old_net [$mux_input getNet]
  $mux_input disconnect
  set out_net [odb::dbNet_create $block scan_out_chain$chain]
  [$latch findITerm Q] connect $out_net
  $mux_input connect $out_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [lindex [$old_net getITerms] 0]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }

  set falling 0
  foreach flop $order {
    incr falling [lindex $flop 3]
  }
  puts $report [format "chain %d length %5d falling %3d first %s last %s" $chain \
    [llength $order] $falling [[lindex $order 0 0] getName] [$last_flop getName]]
}
close $report
puts "scan: $flop_count flops in $scan_chains chains"
