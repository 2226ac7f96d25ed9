# ============================================================================
# final_eco.tcl
# Launch inverters and slew buffers on the routed chip
# ============================================================================

# Two misses were left after the timing ECO in run signoff-05: m2's launch
# registers 0.511 ns from the io mean (mbist, slow corner), and one net
# whose gate drives 200 um at 2.75 ns of slew. repair_design on a routed
# database times new decisions with wire load models, so it never saw that
# net. Here the extracted slews are read, and each late port's launch
# inverter and its buffer move to the middle of their leaf buffers.

source flow/kit.tcl
source flow/checks.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set step     $::env(ECO_STEP)
set eco_in   $::env(ECO_IN)
set_thread_count $::env(THREADS)

set spef $flow_dir/$eco_in.spef

if {$step eq "extract"} {
  read_libs slow
  read_db $flow_dir/$eco_in.odb
  extract_signoff $spef
  exit
}

read_libs slow
read_db $flow_dir/$eco_in.odb
rename_instance_named_nets
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_sdc [dict get $::env(MODE_SDCS) func]
set_propagated_clock [all_clocks]
read_corner_spef $spef slow

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slew violators
# ----------------------------------------------------------------------------

# Pins over their limit, read before any edit. Pad pins carry the board
# load and are left out.
set slew_report $flow_dir/${eco_in}_slew.rpt
report_check_types -max_slew -violators -digits 3 > $slew_report
set file [open $slew_report r]
set lines [split [read $file] \n]
close $file
set slew_nets {}
foreach line $lines {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match inst_name pin_name]} {
    continue
  }
  if {[string match u_pad_* $inst_name]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 90 "final eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getSigType] eq "CLOCK" || $net in $slew_nets} {
    continue
  }
  lappend slew_nets $net
  puts "final eco: $inst_name/$pin_name over its slew limit on [$net getName]"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Cells by name with their master: a cell that a repair resizes counts as
# changed, so that it may move and its nets are routed again.
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
proc unchanged_cell {inst} {
  set name [$inst getName]
  expr {[dict exists $::old_cells $name] && [dict get $::old_cells $name] eq [[$inst getMaster] getName]}
}

set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched_nets {}

# A buffer halfway along the driver's wire, which then drives the rest
set index 0
foreach net $slew_nets {
  set driver ""
  set far    ""
  set span   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x0 y0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $x0) + abs($y - $y0) > $span} {
      set span [expr {abs($x - $x0) + abs($y - $y0)}]
      lassign [list $x $y] x1 y1
    }
  }
  set name slew_buffer_$index
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
    -buffer_name $name -net_name ${name}_net
  lappend touched_nets $net
  incr index
}

# Launch inverters
# The launch inverter of a port stands where placement put it, and the
# tree builder set the buffer of the inverted clock beside it. m2's pair
# stood 180 um from its tap and 457 um from one of its two leaf buffers.
# The pair moves to the middle of the leaf buffers. Its registers then take
# the clock earlier, and the output data with them, so only a port whose
# slow hold keeps room for it moves (m2 had +0.20 ns, m0 +0.03 ns).
set launch_ports {m2}
set held {}
foreach port $launch_ports {
  set inverter [$block findInst u_core.u_port_$port.u_launch_clock_invert.u_cell]
  set inverted [[$inverter findITerm Y] getNet]
  set buffer   ""
  foreach iterm [$inverted getITerms] {
    if {![$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set leaf_net [[$buffer findITerm X] getNet]
  set xs {}
  set ys {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  foreach inst [list $inverter $buffer] {
    $inst setDoNotTouch 0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict unset old_cells [$inst getName]
    lappend held $inst
  }
  foreach net [list [[$inverter findITerm A] getNet] $inverted $leaf_net] {
    $net setDoNotTouch 0
    lappend touched_nets $net
    lappend held $net
  }
  puts [format "final eco: %s launch inverter and %s to %.1f %.1f um" $port [$buffer getName] [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

# Only new and moved cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[unchanged_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst [$block getInsts] {
  if {![unchanged_cell $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched_nets $net
      }
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "final eco: [llength $touched_nets] nets to route"

global_route -end_incremental -congestion_report_file $flow_dir/final_eco_congestion.rpt
detailed_route -output_drc $flow_dir/final_eco_violations.rpt -verbose 1

# Antennas
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas]
  puts "final eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $flow_dir/final_eco_violations.rpt -verbose 1
}
foreach object $held {
  $object setDoNotTouch 1
}
global_connect

report_design_area
write_db $flow_dir/$::env(ECO_OUT).odb
