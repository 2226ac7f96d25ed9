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
#
# Run signoff-07 missed by little on two sides. The command table's scan
# compare was 0.025 ns short of slow setup: repair_timing on the extracted
# chip sized nothing (it times a resized cell's nets on wire load models,
# with no wire at all, and its pin swaps leave the extraction unannotated),
# and the path's buf_2 drove 182 fF. The host port's enable pins were up to
# 0.022 ns short of fast setup, through port hold buffers of drive 2 on a
# 176 fF wire, with 0.30 to 0.53 ns of slow hold. Cells on such paths now
# take a larger drive of their own function, each trial timed on the
# extracted wires, which a resize keeps: core paths in a slow session of
# their own, with fast hold checked in the measuring session; port outputs
# in the measuring session, with slow hold checked in the edit session.

source flow/kit.tcl
source flow/checks.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set step     $::env(ECO_STEP)
set eco_in   $::env(ECO_IN)
set_thread_count $::env(THREADS)

# The first pass sizes, buffers and moves cells and adds output hold cells.
# The second pass reads the extraction of the first pass's routed result and
# sizes cells and adds output hold cells again, because rerouting in the
# first pass can move the wires that a slack rests on.
set pass $::env(FINAL_PASS)
if {$pass ni {first second}} {
  error "final eco: FINAL_PASS is $pass, not first or second"
}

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
set core_size_file $flow_dir/${eco_in}_sizes_core.txt
set port_size_file $flow_dir/${eco_in}_sizes_ports.txt

# ----------------------------------------------------------------------------
# Drive-strength sizing on the extracted wires
# ----------------------------------------------------------------------------

# A resize keeps its nets and their extracted parasitics, so each trial is
# timed as sign-off would time it, short of the legalizing move and the
# pin access of the new cell, which the setup target leaves room for.
set core_setup_target 0.15
set core_size_limit   150
set core_trial_stages 6
set core_slow_hold    0.20
set core_fast_hold    0.06
set port_setup_target 0.10
set port_size_limit   40
set port_hold_keep    0.15

# Output hold cells by slow hold gain, the eco stage's figures. A hold cell
# of this stage on a path short of fast setup may step down to a cell of
# less gain, as long as every pin of its port keeps port_hold_floor.
set port_hold_steps {
  sg13g2_buf_2          0.06
  sg13g2_dlygate4sd1_1  0.28
  sg13g2_dlygate4sd2_1  0.38
}
set port_hold_floor 0.05

proc hold_cell {name} {
  regexp {^(final|late)_hold_[0-9]+$} $name
}

proc smaller_hold_masters {master} {
  set smaller {}
  foreach {cell gain} $::port_hold_steps {
    if {$cell eq $master} {
      return [lreverse $smaller]
    }
    lappend smaller $cell
  }
  return {}
}

proc db_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "final eco: no instance $name"
  }
  return $inst
}

# Larger drives of a cell's own function: sg13g2_<function>_<drive>
proc larger_masters {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master match stem drive]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_name $cell]
    if {[regexp "^${stem}_(\[0-9\]+)\$" $name match size] && $size > $drive &&
        $name ni $::dont_use_cells} {
      lappend sizes [list $size $name]
    }
  }
  return [lmap size [lsort -integer -index 0 -unique $sizes] {lindex $size 1}]
}

# Standard logic cells only: no flop, pad, macro, delay cell or clock
# driver; held cells only where the caller allows them.
proc sizable {name allow_held} {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![regexp {^sg13g2_} $master] || [string match sg13g2_IOPad* $master] ||
      [regexp {^sg13g2_(dlygate|s?df|dl[hl]|s?lgcp)} $master]} {
    return 0
  }
  if {[string match *u_tx_delay* $name] || [string match clock_* $name] || [string match port_forward_* $name]} {
    return 0
  }
  set inst [db_inst $name]
  if {[$inst isDoNotTouch] && !$allow_held} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc set_master {name master} {
  set inst [db_inst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  $inst setDoNotTouch $held
}

# Cells of a path by their delay, largest first
proc path_stages {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lappend stages [list [expr {$arrival - $previous}] [get_full_name [get_cells -of_objects $pin]]]
    }
    set previous $arrival
  }
  return [lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}]
}

# Of the trials {slack area name master larger}, the smallest that reaches
# the target, or else the one of most slack
proc chosen_trial {trials target} {
  set reaching {}
  foreach trial $trials {
    if {[lindex $trial 0] >= $target} {
      lappend reaching $trial
    }
  }
  if {[llength $reaching] > 0} {
    return [lindex [lsort -real -index 1 $reaching] 0]
  }
  return [lindex [lsort -real -decreasing -index 0 $trials] 0]
}

proc cell_area {master} {
  return [get_property [lindex [get_lib_cells */$master] 0] area]
}

proc endpoint_slack {pin} {
  return [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -sort_by_slack] 0] slack]
}

# Worst hold through a cell's output pins
proc hold_through {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set paths [find_timing_paths -through $pin -path_delay min -sort_by_slack]
    if {[llength $paths] > 0} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

proc write_sizes {file sizes} {
  set out [open $file w]
  foreach {name master} $sizes {
    puts $out [list $name $master]
  }
  close $out
}

proc read_sizes {file} {
  set sizes {}
  set in [open $file r]
  foreach line [split [string trim [read $in]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "final eco: unreadable line in $file: $line"
    }
    lappend sizes {*}$line
  }
  close $in
  return $sizes
}

# Sessions that read the extraction
proc read_extracted {corner {mode func}} {
  read_libs $corner
  read_db $::flow_dir/$::eco_in.odb
  rename_instance_named_nets
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set ::clock_tree_built 1
  read_sdc [dict get $::env(MODE_SDCS) $mode]
  source constraints/data_slew.tcl
  set_propagated_clock [all_clocks]
  return [read_corner_spef $::spef $corner]
}

# Core setup, slow corner: the worst endpoint short of the target takes,
# among the larger drives of the slowest cells of its path, the smallest
# trial that brings it to the target, or else the one that raises it most,
# without lowering the chip's worst slack; an endpoint that no trial raises
# is left.
# One session for each mode, func first, and the shift session starts from
# the func sizes. Shift setup paths end mostly at scan-enable pins behind
# the fanout tree of scan_en, which the timing ECO sizes on estimated wires.
if {$step eq "size"} {
  set mode $::env(ECO_MODE)
  set scaled [read_extracted slow $mode]
  set_false_path -to [all_outputs]
  set sizes {}
  if {$mode ne "func"} {
    set sizes [read_sizes $core_size_file]
    foreach {name master} $sizes {
      set_master $name $master
    }
  }
  report_worst_slack -max -digits 3
  set left  {}
  set refused {}
  while {[llength $sizes] / 2 < $core_size_limit} {
    set endpoint ""
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $core_setup_target] {
      set pin [get_full_name [get_property $path endpoint]]
      if {$pin ni $left} {
        set endpoint $pin
        set slack [get_property $path slack]
        break
      }
    }
    if {$endpoint eq ""} {
      break
    }
    # A path object lasts only until the next timing query.
    set stages [path_stages $path]
    set worst [sta::worst_slack_cmd max]
    set cells {}
    foreach cell $stages {
      if {[llength $cells] < $core_trial_stages && $cell ni $refused && [sizable $cell 0]} {
        lappend cells $cell
      }
    }
    set trials {}
    foreach name $cells {
      set master [get_property [get_cells $name] ref_name]
      foreach larger [lrange [larger_masters $master] 0 1] {
        set_master $name $larger
        set trial [endpoint_slack $endpoint]
        if {$trial > $slack + 0.001 && [sta::worst_slack_cmd max] >= min($worst, $core_setup_target) - 1e-12} {
          lappend trials [list $trial [expr {[cell_area $larger] - [cell_area $master]}] $name $master $larger]
        }
        set_master $name $master
      }
    }
    set best ""
    if {[llength $trials] > 0} {
      set best [chosen_trial $trials $core_setup_target]
      set best_slack [lindex $best 0]
      set best [lrange $best 2 end]
    }
    if {$best eq ""} {
      lappend left $endpoint
      puts [format "final eco: %s left at %.3f ns" $endpoint $slack]
      continue
    }
    lassign $best name master larger
    set_master $name $larger
    set hold [hold_through $name]
    if {$hold < $core_slow_hold} {
      set_master $name $master
      lappend refused $name
      puts [format "final eco: %s stays %s, slow hold %.3f ns as %s" $name $master $hold $larger]
      continue
    }
    lappend sizes $name $larger
    puts [format "final eco: %s %s %s to %s, %s %.3f to %.3f ns" $mode $name $master $larger $endpoint $slack \
      $best_slack]
  }
  report_worst_slack -max -digits 3
  write_sizes $core_size_file $sizes
  file delete $scaled
  exit
}

if {$step eq "measure"} {
  set scaled [read_extracted fast]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Core sizes that keep fast hold
  set sizes {}
  foreach {name master} [read_sizes $core_size_file] {
    set old [get_property [get_cells $name] ref_name]
    set_master $name $master
    set hold [hold_through $name]
    if {$hold < $core_fast_hold} {
      set_master $name $old
      puts [format "final eco: %s stays %s, fast hold %.3f ns as %s" $name $old $hold $master]
      continue
    }
    lappend sizes $name $master
  }
  write_sizes $core_size_file $sizes
  puts "final eco: [expr {[llength $sizes] / 2}] core cells resized"
  report_worst_slack -min -digits 3

  # Port outputs short of the fast setup target: the worst pin takes the
  # smallest trial that brings it to the target, or else the one that
  # raises it most, without lowering its port's worst pin.
  set before [dict create]
  foreach port $port_names {
    foreach pin [output_pins $port] {
      dict set before $pin [output_slack $pin max]
    }
  }
  set sizes {}
  set left  {}
  while {[llength $sizes] / 2 < $port_size_limit} {
    set target ""
    set slack  $port_setup_target
    foreach port $port_names {
      foreach pin [output_pins $port] {
        set pin_slack [output_slack $pin max]
        if {$pin ni $left && $pin_slack < $slack} {
          lassign [list $pin $pin_slack $port] target slack target_port
        }
      }
    }
    if {$target eq ""} {
      break
    }
    set port_worst 1e9
    foreach pin [output_pins $target_port] {
      set port_worst [expr {min($port_worst, [output_slack $pin max])}]
    }
    set path [lindex [find_timing_paths -through [get_pins $target] -to [all_outputs] -path_delay max] 0]
    set stages [path_stages $path]
    set trials {}
    foreach name $stages {
      set master [get_property [get_cells $name] ref_name]
      if {[hold_cell $name]} {
        set options [smaller_hold_masters $master]
      } elseif {[sizable $name 1]} {
        set options [larger_masters $master]
      } else {
        continue
      }
      foreach larger $options {
        set_master $name $larger
        set trial [output_slack $target max]
        set trial_worst 1e9
        foreach pin [output_pins $target_port] {
          set trial_worst [expr {min($trial_worst, [output_slack $pin max])}]
        }
        if {$trial > $slack + 0.001 && $trial_worst >= min($port_worst, $port_setup_target) - 1e-12} {
          lappend trials [list $trial [expr {[cell_area $larger] - [cell_area $master]}] $name $master $larger]
        }
        set_master $name $master
      }
    }
    set best ""
    if {[llength $trials] > 0} {
      set best [chosen_trial $trials $port_setup_target]
      set best_slack [lindex $best 0]
      set best [lrange $best 2 end]
    }
    if {$best eq ""} {
      lappend left $target
      puts [format "final eco: %s left at %.3f ns of fast setup" $target $slack]
      continue
    }
    lassign $best name master larger
    set_master $name $larger
    lappend sizes $name $larger
    puts [format "final eco: %s %s to %s, %s fast setup %.3f to %.3f ns" $name $master $larger \
      $target $slack $best_slack]
  }
  write_sizes $port_size_file $sizes
  report_worst_slack -max -digits 3

  # Fast setup of each pin after the port sizes, and before them
  set out [open $fast_file w]
  foreach port $port_names {
    foreach pin [output_pins $port] {
      puts $out "$pin [output_slack $pin max] [dict get $before $pin]"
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
source constraints/data_slew.tcl
set_propagated_clock [all_clocks]
read_corner_spef $spef slow

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slew violators
# ----------------------------------------------------------------------------

# Pins over their slew or capacitance limit, read before any edit. Ports,
# bond pads and pad pins carry the board's edges and load and are left
# out. In run signoff-08 five core pins stood over 300 fF at the slow
# corner (_49502_/Y at 340 fF), each with at least 0.69 ns of slow setup
# through it, so the same halfway buffer serves them.
set slew_nets {}
set slew_checks {max_slew slew max_capacitance capacitance}
if {$pass eq "second"} {
  set slew_checks {}
}
foreach {check limit} $slew_checks {
  set report $flow_dir/${eco_in}_$check.rpt
  report_check_types -$check -violators -digits 3 > $report
  set file [open $report r]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    # A name without an instance part is a port. Bus bits (host_data[0])
    # match no escaped port name, so the name alone decides.
    if {[regexp {^[^/\s]+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line]} {
      continue
    }
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match inst_name pin_name]} {
      if {[string match *VIOLATED* $line]} {
        utl::error FLW 91 "final eco: unread line in $report: $line"
      }
      continue
    }
    if {[string match u_pad_* $inst_name] || [string match IO_BOND_* $inst_name]} {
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
    puts "final eco: $inst_name/$pin_name over its $limit limit on [$net getName]"
  }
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

# Sizes of the earlier sessions: core cells as the measuring session kept
# them, then port cells, each of which must leave every pin of its port
# with its slow hold or at least 0.15 ns.
# A held cell or net that a size touches is released until its nets are
# routed again.
set held {}
proc release {name} {
  set inst [db_inst $name]
  foreach object [concat [list $inst] [lmap iterm [$inst getITerms] {$iterm getNet}]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::held $object
    }
  }
}
set core_sizes [read_sizes $core_size_file]
foreach {name master} $core_sizes {
  set_master $name $master
  release $name
}
puts "final eco: [expr {[llength $core_sizes] / 2}] core cells resized"
set reverted_ports {}
proc all_output_holds {} {
  set holds [dict create]
  foreach port $::port_names {
    foreach pin [output_pins $port] {
      dict set holds $pin [output_slack $pin min]
    }
  }
  return $holds
}
set port_sizes [read_sizes $port_size_file]
if {[llength $port_sizes] > 0} {
  set holds [all_output_holds]
}
foreach {name master} $port_sizes {
  set old [get_property [get_cells $name] ref_name]
  set_master $name $master
  set trial [all_output_holds]
  set short   ""
  set changed {}
  dict for {pin hold} $trial {
    if {abs($hold - [dict get $holds $pin]) > 1e-6} {
      lappend changed [lindex [split [string range $pin 6 end] _] 0]
    }
    if {$hold < min([dict get $holds $pin], [expr {[hold_cell $name] ? $port_hold_floor : $port_hold_keep}])} {
      set short [format "%s at %.3f ns" $pin $hold]
    }
  }
  if {$short ne ""} {
    set_master $name $old
    lappend reverted_ports {*}$changed
    puts "final eco: $name stays $old, slow hold of $short as $master"
    continue
  }
  set holds $trial
  release $name
  puts "final eco: $name $old to $master"
}

# A lockup latch ends its scan chain and drives the scan output multiplexer
# itself. A slow edge on that wire moves the latch beside the multiplexer
# instead, and the long wire goes to the last flop's side, where a buffer
# may stand (run signoff-11: a buffer stood between them on chains 4, 6 and 7).
set buffered {}
foreach net $slew_nets {
  set latch ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set latch [$iterm getInst]
    }
  }
  if {$latch eq "" || [[$latch getMaster] getName] ne $lockup_cell} {
    lappend buffered $net
    continue
  }
  set mux ""
  foreach iterm [$net getITerms] {
    if {[string match u_scan_out_mux* [[$iterm getInst] getName]]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    utl::error FLW 92 "final eco: lockup latch [$latch getName] drives no scan output multiplexer"
  }
  lassign [$mux getLocation] x y
  $latch setLocation $x $y
  dict unset old_cells [$latch getName]
  set input [[$latch findITerm D] getNet]
  lappend buffered $input
  lappend touched_nets $net $input
  puts "final eco: [$latch getName] moves beside [$mux getName], [$input getName] takes the buffer"
}
set buffered [lsort -unique $buffered]

# A buffer halfway along the driver's wire, which then drives the rest
set index 0
foreach net $buffered {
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
if {$pass eq "second"} {
  set launch_ports {}
}
set moved_ports  {}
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
# so that the pins sharing that driver keep their wire. A cell may cost the
# pin at most its fast setup above the floor, at the eco stage's ratio of
# 2.3 between slow hold gained and fast setup lost on a data pin, and 1.0
# on an enable pin, whose pad input loads a delay cell more at the fast
# corner. A moved launch inverter's port is not judged here.
set port_hold_target  0.10
set port_setup_floor  0.08
set port_ratio        2.3
set port_ratio_enable 1.0
# A port whose sizes were not all kept is judged on its fast setup before
# the sizes.
set fast_setup [dict create]
set file [open $fast_file r]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] ||
      ![string is double -strict [lindex $line 2]]} {
    error "final eco: unreadable line in $fast_file: $line"
  }
  lassign $line pin sized unsized
  dict set fast_setup $pin $sized
  foreach port [lsort -unique $reverted_ports] {
    if {$pin in [output_pins $port]} {
      dict set fast_setup $pin $unsized
    }
  }
}
close $file
set hold_index  0
set hold_prefix [dict get {first final_hold second late_hold} $pass]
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
    set ratio [expr {[string match */c2p_en $pin] ? $port_ratio_enable : $port_ratio}]
    set allowed [expr {([dict get $fast_setup $pin] - $port_setup_floor) * $ratio}]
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
    set name ${hold_prefix}_$hold_index
    insert_buffer -net [$net getName] -buffer_cell $chosen -load_pins [get_pins $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    lappend touched_nets $net
    incr hold_index
    puts [format "final eco: %s slow hold %.3f ns, fast setup %.3f ns, gets %s" $pin $slack \
      [dict get $fast_setup $pin] $chosen]
  }
}

# Diodes where the repairs since global routing split a net at an SRAM pin
source flow/diodes.tcl
place_block_diodes [dict get {first final_diode second late_diode} $pass]
global_connect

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
if {[llength $touched_nets] > 0} {
  detailed_route -output_drc $flow_dir/final_eco_violations.rpt -verbose 1
}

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
