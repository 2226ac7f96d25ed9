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
#
# The port ECO stage moves the io_clk launch taps after the eco stage has
# sized the port hold cells, and the timing ECO stage leaves the outputs
# alone. On the build of 97bdb89 that left host_data[6] at -0.041 ns of slow
# hold. Output pins short of 0.10 ns of slow hold get one more delay cell
# here, within the fast setup that a measuring step of this stage reads.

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

# Port output pins and their slack, one corner to a session, since with
# several corners loaded a forwarded clock's latency mixes them
set port_names {host m0 m1 m2 m3}

proc output_pins {port} {
  set pins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins u_pad_${port}_data$bit/c2p u_pad_${port}_data$bit/c2p_en
  }
  lappend pins u_pad_${port}_frame/c2p u_pad_${port}_frame/c2p_en
  return $pins
}

proc output_slack {pin check} {
  set paths [find_timing_paths -through [get_pins $pin] -to [all_outputs] -path_delay $check]
  if {[llength $paths] == 0} {
    error "final eco: no output path through $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

set fast_file $flow_dir/${eco_in}_ports_fast.txt

if {$step eq "measure"} {
  read_libs fast
  read_db $flow_dir/$eco_in.odb
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_sdc [dict get $::env(MODE_SDCS) func]
  set_propagated_clock [all_clocks]
  set scaled [read_corner_spef $spef fast]
  report_worst_slack -max
  set out [open $fast_file w]
  foreach port $port_names {
    foreach pin [output_pins $port] {
      puts $out "$pin [output_slack $pin max]"
    }
  }
  close $out
  file delete $scaled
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
set launch_room  0.20
set moved_ports  {}
set held {}
report_worst_slack -min
set hold_now [dict create]
foreach port $port_names {
  foreach pin [output_pins $port] {
    dict set hold_now $pin [output_slack $pin min]
  }
}
foreach port $launch_ports {
  set room 1e9
  foreach pin [output_pins $port] {
    set room [expr {min($room, [dict get $hold_now $pin])}]
  }
  if {$room < $launch_room} {
    puts [format "final eco: %s launch inverter stays, slow hold %.3f ns" $port $room]
    continue
  }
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
  lappend moved_ports $port
  puts [format "final eco: %s launch inverter and %s to %.1f %.1f um" $port [$buffer getName] [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Output hold
# ----------------------------------------------------------------------------

# A pin short of the target gets the smallest cell whose slow hold gain
# covers the shortfall and 0.03 ns more, beside the driver of its pad pin,
# so that the pins sharing that driver keep their wire. The gains are the
# eco stage's; a cell may cost the pin at most its fast setup above the
# floor, at the eco stage's ratio of 2.3 between slow hold gained and fast
# setup lost. A moved launch inverter's port is not judged here.
set port_hold_target 0.10
set port_setup_floor 0.08
set port_ratio       2.3
set port_hold_steps {
  sg13g2_buf_2          0.06
  sg13g2_dlygate4sd1_1  0.28
  sg13g2_dlygate4sd2_1  0.38
}
set fast_setup [dict create]
set file [open $fast_file r]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "final eco: unreadable line in $fast_file: $line"
  }
  dict set fast_setup {*}$line
}
close $file
set hold_index 0
foreach port $port_names {
  if {$port in $moved_ports} {
    continue
  }
  foreach pin [output_pins $port] {
    set slack [dict get $hold_now $pin]
    if {$slack >= $port_hold_target} {
      continue
    }
    if {![dict exists $fast_setup $pin]} {
      error "final eco: no fast setup for $pin"
    }
    set allowed [expr {([dict get $fast_setup $pin] - $port_setup_floor) * $port_ratio}]
    set chosen ""
    foreach {cell gain} $port_hold_steps {
      if {$gain <= $allowed && ($chosen eq "" || $chosen_gain < $port_hold_target - $slack + 0.03)} {
        set chosen $cell
        set chosen_gain $gain
      }
    }
    if {$chosen eq ""} {
      puts [format "final eco: %s slow hold %.3f ns left short, fast setup %.3f ns" $pin $slack \
        [dict get $fast_setup $pin]]
      continue
    }
    lassign [split $pin /] pad pad_pin
    set net [[[$block findInst $pad] findITerm $pad_pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      }
    }
    $net setDoNotTouch 0
    set name final_hold_$hold_index
    insert_buffer -net [$net getName] -buffer_cell $chosen -load_pins [get_pins $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    lappend touched_nets $net
    incr hold_index
    puts [format "final eco: %s slow hold %.3f ns, fast setup %.3f ns, gets %s" $pin $slack \
      [dict get $fast_setup $pin] $chosen]
  }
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
