# ============================================================================
# port_eco.tcl
# Port launch taps and forwarded clocks on the routed chip
# ============================================================================

# The clock tree stage sets the launch taps on the placement estimate of
# the io_clk tree, which the routed tree beats by about 0.6 ns at the slow
# corner, and the eco stage sets the forwarded-clock delay on estimates as
# well (run signoff-04: launch registers 1.23 ns after the io_clk mean,
# host outputs -0.169 ns of setup at the fast corner). Each round here
# measures the routed chip on the sign-off extraction, one corner to a
# session, and then moves the launch taps, adds forwarded-clock cells and
# relieves clock pins near the slew limit.

source flow/kit.tcl
source flow/checks.tcl
source flow/settings.tcl
source flow/clock_taps.tcl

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

set corner [expr {$step eq "measure" ? $::env(CORNER) : "slow"}]
read_libs $corner
read_db $flow_dir/$eco_in.odb
rename_instance_named_nets
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Each scan chain's lockup latch drives its scan output multiplexer itself
# (own floorplan check), so no repair buffers that wire.
set_dont_touch [get_nets -quiet scan_out_chain*]

set ::clock_tree_built 1
read_sdc [dict get $::env(MODE_SDCS) func]
source constraints/data_slew.tcl
set_propagated_clock [all_clocks]
read_corner_spef $spef $corner

set block      [ord::get_db_block]
set port_names {host m0 m1 m2 m3}
set io_root    u_core.io_clk_muxed

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

proc arrival_of {pin edge} {
  set value [get_property [get_pins $pin] arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 80 "port eco: no $edge arrival at $pin"
  }
  return $value
}

proc mean_of {values} {
  if {[llength $values] == 0} {
    utl::error FLW 81 "port eco: nothing to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals count from the io_clk pad's input, so that the falling edge's
# source latency drops out. The io_clk mean is that of every register
# clocked on the rising edge; the launch registers take the falling edge
# through an inverter, so their clock pins rise on it.
set pad_pin    u_pad_io_clk/pad
set pad_rise   [arrival_of $pad_pin rise]
set pad_fall   [arrival_of $pad_pin fall]

proc io_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock io_clk] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend arrivals [expr {$value - $::pad_rise}]
    }
  }
  return [mean_of $arrivals]
}

proc launch_mean {port} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells u_core.u_port_$port.launch_*] -filter "name == CLK"] {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $::pad_fall}]
  }
  return [mean_of $arrivals]
}

# Data and enable pins of every output pad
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
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc write_measurements {file} {
  set out [open $file w]
  puts $out "mean [format %.4f [io_mean]]"
  foreach port $::port_names {
    puts $out "launch $port [format %.4f [launch_mean $port]]"
    foreach pin [output_pins $port] {
      foreach check {max min} {
        set slack [output_slack $pin $check]
        if {$slack ne ""} {
          puts $out "window $port $pin $check [format %.4f $slack]"
        }
      }
    }
  }
  close $out
}

# Register clock pins near the clock slew limit, at the typical corner
proc write_clock_slews {file} {
  set out [open $file a]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_slew_ns} {
      puts $out "slew [get_full_name $pin] [format %.4f $slew]"
    }
  }
  close $out
}
set clock_slew_ns 0.12

if {$step eq "measure"} {
  write_measurements $flow_dir/${eco_in}_ports_$corner.txt
  if {$corner eq "typical"} {
    write_clock_slews $flow_dir/${eco_in}_ports_$corner.txt
  }
  exit
}

# Measurements of the three corners, as corner -> key -> value
set measured [dict create]
foreach name {slow typical fast} {
  set file [open $flow_dir/${eco_in}_ports_$name.txt r]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      mean   {dict set measured $name mean [lindex $line 1]}
      launch {dict set measured $name launch [lindex $line 1] [lindex $line 2]}
      slew   {dict set measured $name slew [lindex $line 1] [lindex $line 2]}
      window {
        lassign $line kind port pin check slack
        dict set measured $name window $port $pin $check $slack
      }
    }
  }
  close $file
}
foreach port $port_names {
  set late {}
  foreach name {slow typical fast} {
    lappend late [format %.3f [expr {[dict get $measured $name launch $port] - [dict get $measured $name mean]}]]
  }
  puts "port eco: $port launch registers from the io_clk mean (slow typical fast) $late ns"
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

# Slew and capacitance of the data nets, as in the timing ECO stage
repair_design -slew_margin 20 -cap_margin 20

# ----------------------------------------------------------------------------
# Launch taps
# ----------------------------------------------------------------------------

# Each port's launch registers and forwarded clock hang on one tap buffer,
# fed through repeaters from a net of the io_clk tree, so moving the tap's
# source moves both and leaves the output windows as they are. A port more
# than the tolerance from the mean at the slow corner gets the source whose
# estimated arrival puts it on the mean. The estimate is a line in the
# distance from source to tap, fitted to the present taps.
set tap_tolerance_ns 0.25
set held {}

proc tap_of {port} {
  return clock_tap_u_core_u_port_${port}_launch
}

proc tap_repeaters {port} {
  set block [ord::get_db_block]
  set repeaters {}
  for {set index 1} {[set inst [$block findInst [tap_of $port]_repeat$index]] ne "NULL"} {incr index} {
    lappend repeaters $inst
  }
  return $repeaters
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 82 "port eco: net [$net getName] has no driver"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc fall_arrival {iterm} {
  return [expr {[get_property [get_pins [string map {[ \\[ ] \\]} [iterm_name $iterm]]] arrival_max_fall] - $::pad_fall}]
}

proc distance {from to} {
  lassign [$from getAvgXY] found x0 y0
  lassign [$to getAvgXY] found x1 y1
  return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# Present taps: source, arrivals and distance
set taps [dict create]
foreach port $port_names {
  set tap    [$block findInst [tap_of $port]]
  set chain  [tap_repeaters $port]
  set first  [expr {[llength $chain] > 0 ? [lindex $chain 0] : $tap}]
  set source [[$first findITerm A] getNet]
  set driver [driver_of $source]
  set output [$tap findITerm X]
  dict set taps $port [dict create source $source \
    source_arrival [fall_arrival $driver] tap_arrival [fall_arrival $output] \
    distance [distance $driver [$tap findITerm A]]]
}

# Least-squares line of delay against distance
set sum_x 0.0
set sum_y 0.0
set sum_xx 0.0
set sum_xy 0.0
dict for {port tap} $taps {
  set x [dict get $tap distance]
  set y [expr {[dict get $tap tap_arrival] - [dict get $tap source_arrival]}]
  set sum_x  [expr {$sum_x + $x}]
  set sum_y  [expr {$sum_y + $y}]
  set sum_xx [expr {$sum_xx + $x * $x}]
  set sum_xy [expr {$sum_xy + $x * $y}]
}
set count [dict size $taps]
set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
set per_um [expr {$spread > 0 ? ($count * $sum_xy - $sum_x * $sum_y) / $spread : 0.0}]
if {$per_um <= 0.0} {
  utl::error FLW 83 "port eco: tap delays do not grow with distance"
}
set tap_offset [expr {($sum_y - $per_um * $sum_x) / $count}]
puts [format "port eco: tap delay %.3f ns + %.3f ns per 100 um" $tap_offset [expr {100.0 * $per_um}]]

# Candidate sources: buffered nets of the io_clk tree with room for a load
set candidates {}
foreach record [clock_tree $io_root] {
  set inst [dict get $record inst]
  if {![string match sg13g2_buf_* [dict get $record master]] || [string match clock_tap_* $inst] ||
      [string match clkload* $inst]} {
    continue
  }
  lappend candidates [dict get $record net]
}

# Every source is chosen before any edit, because the timer's generated
# clocks lose their source paths once the netlist changes under them
# (a crash in Genclks::copyGenClkSrcPaths).
set added_loads [dict create]
set moves {}
foreach port $port_names {
  set late [expr {[dict get $measured slow launch $port] - [dict get $measured slow mean]}]
  if {abs($late) <= $tap_tolerance_ns} {
    continue
  }
  set tap    [$block findInst [tap_of $port]]
  set state  [dict get $taps $port]
  set target [expr {[dict get $state tap_arrival] - $late}]

  set best      ""
  set best_cost [expr {abs($late)}]
  foreach name $candidates {
    set net   [$block findNet $name]
    set loads [expr {[tap_loads $name] + [dict_value $added_loads $name 0]}]
    if {$net eq [dict get $state source]} {
      incr loads -1
    }
    if {$loads >= $tap_max_fanout} {
      continue
    }
    set driver   [driver_of $net]
    set estimate [expr {[fall_arrival $driver] + $tap_offset + $per_um * [distance $driver [$tap findITerm A]]}]
    set cost     [expr {abs($estimate - $target)}]
    if {$cost < $best_cost - 0.1} {
      set best      $name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts [format "port eco: %s tap stays, %.3f ns late" $port $late]
    continue
  }
  dict incr added_loads $best
  lappend moves $port $best
  puts [format "port eco: %s tap from %s to %s, %.3f ns late, estimate %.3f ns from the mean" \
    $port [[dict get $state source] getName] $best $late $best_cost]
}

# Old repeaters out, the tap on its new source, repeaters along the way.
# The tree builder marks its cells and nets dont_touch, and they keep the
# mark.
foreach {port best} $moves {
  set tap    [$block findInst [tap_of $port]]
  set state  [dict get $taps $port]
  set input  [$tap findITerm A]
  set source [$block findNet $best]
  set old_nets [list [dict get $state source]]
  foreach inst [tap_repeaters $port] {
    lappend old_nets [[$inst findITerm X] getNet]
  }
  # A tap that the round before moved holds its repeaters' nets, which
  # must be free before the repeaters go (ODB-0372).
  foreach net [concat $old_nets [list $source [$input getNet]]] {
    $net setDoNotTouch 0
  }
  foreach inst [tap_repeaters $port] {
    dict unset old_cells [$inst getName]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  $tap setDoNotTouch 0
  $input disconnect
  foreach net [lrange $old_nets 1 end] {
    odb::dbNet_destroy $net
  }
  $input connect $source
  repeat_tap [tap_of $port]
  foreach inst [concat [list $tap] [tap_repeaters $port]] {
    lappend held $inst [[$inst findITerm X] getNet]
  }
  lappend held [dict get $state source] $source
  lappend touched_nets [dict get $state source] $source
}

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# A port's forwarded clock gets the delay cells that widen the narrowest
# margin of its pins over the three corners, setup and hold, with hold at
# the slow corner weighed by 1.05 for the derate. Cell delays are the kit's
# at a light load, in ns at the fast, typical and slow corners, with 10%
# more at the slow corner for the wire to the next cell: a trial on the
# database of run signoff-04 moved the host pins' slow hold by 0.72 ns for
# 0.65 ns of table delay. Cells beside single pad pins were tried as well
# and dropped, because a cell legalized into the core rows drives the long
# wire to its pad and took up to 0.45 ns more than its table at the fast
# corner.
set delay_steps {
  sg13g2_buf_1         {0.040 0.055 0.090}
  sg13g2_dlygate4sd1_1 {0.082 0.118 0.205}
  sg13g2_dlygate4sd2_1 {0.118 0.170 0.288}
  sg13g2_dlygate4sd3_1 {0.235 0.345 0.594}
}
set forward_most 3
set hold_target  0.15

proc add_delays {delays cell} {
  set sum {}
  foreach delay $delays step [dict get $::delay_steps $cell] {
    lappend sum [expr {$delay + $step}]
  }
  return $sum
}

proc port_margin {port forward} {
  set margin 1e9
  foreach name {fast typical slow} delay $forward {
    set derate [expr {$name eq "slow" ? 1.05 : 1.0}]
    dict for {pin checks} [dict get $::measured $name window $port] {
      dict for {check slack} $checks {
        set moved  [expr {$check eq "max" ? $slack + $delay : $slack - $derate * $delay}]
        set margin [expr {min($margin, $moved)}]
      }
    }
  }
  return $margin
}

# The cells follow the last cell of u_tx_delay, so that the last one there
# keeps driving the wire to the pad.
proc add_forward_cell {port cell index} {
  set delay_cell u_core.u_port_$port.u_tx_delay.u_delay3
  set output [[[ord::get_db_block] findInst $delay_cell] findITerm X]
  unset_dont_touch [get_cells $delay_cell]
  unset_dont_touch [get_nets [[$output getNet] getName]]
  lassign [$output getAvgXY] found x y
  set name port_forward_${port}_$index
  insert_buffer -net [[$output getNet] getName] -buffer_cell $cell \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
}

# A port already above the hold target everywhere is left as it is.
foreach port $port_names {
  set forward {0.0 0.0 0.0}
  set start   [port_margin $port $forward]
  if {$start >= $hold_target} {
    puts [format "port eco: %s window kept, margin %.3f ns" $port $start]
    continue
  }
  set cells {}
  while {[llength $cells] < $forward_most} {
    set best  ""
    set score [port_margin $port $forward]
    dict for {cell steps} $delay_steps {
      set trial [port_margin $port [add_delays $forward $cell]]
      if {$trial > $score + 0.02} {
        set best  $cell
        set score $trial
      }
    }
    if {$best eq ""} {
      break
    }
    lappend cells $best
    set forward [add_delays $forward $best]
  }
  set index 0
  while {[$block findInst port_forward_${port}_$index] ne "NULL"} {
    incr index
  }
  foreach cell $cells {
    add_forward_cell $port $cell $index
    incr index
  }
  puts [format "port eco: %s forwarded clock adds %s, margin %.3f to %.3f ns (estimate)" $port \
    [expr {[llength $cells] > 0 ? $cells : "nothing"}] $start [port_margin $port $forward]]
}

set forward [concat [get_cells *u_tx_delay.u_delay3] [get_cells -quiet clock_forward_*] [get_cells -quiet port_forward_*]]
set_dont_touch $forward
foreach cell $forward {
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
}

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------

# A register that the tree builder left on a net high in the tree sees the
# slow edge of that net's long wire (run signoff-04: rd_bin[2] of the host
# receive FIFO, 640 um from a level-6 buffer, 267 ps at the typical
# corner). It moves to the nearest leaf buffer below the same net, whose
# registers it then lines up with.
if {[dict exists $measured typical slew]} {
  dict for {pin slew} [dict get $measured typical slew] {
    set cut   [string last / $pin]
    set inst  [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} {
      utl::error FLW 84 "port eco: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    set net   [$iterm getNet]
    set best  ""
    set best_distance 1e9
    foreach load [$net getITerms] {
      set leaf [$load getInst]
      if {[$load isOutputSignal] || ![string match sg13g2_buf_* [[$leaf getMaster] getName]] ||
          [string match clock_tap_* [$leaf getName]]} {
        continue
      }
      set leaf_net [[$leaf findITerm X] getNet]
      if {$leaf_net eq "NULL" || [tap_loads [$leaf_net getName]] >= $tap_max_fanout} {
        continue
      }
      set span [distance [$leaf findITerm X] $iterm]
      if {$span < $best_distance} {
        set best $leaf_net
        set best_distance $span
      }
    }
    # With every leaf full, a buffer beside the register takes it instead.
    if {$best eq ""} {
      $net setDoNotTouch 0
      lassign [$iterm getAvgXY] found x y
      set name clock_slew_[$inst getId]
      insert_buffer -net [$net getName] -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
        -buffer_cell sg13g2_buf_8 -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
      lappend held $net
      lappend touched_nets $net
      puts [format "port eco: %s (%.3f ns) gets a buffer of its own" $pin $slew]
      continue
    }
    foreach changed [list $net $best] {
      $changed setDoNotTouch 0
      lappend held $changed
      lappend touched_nets $changed
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "port eco: %s (%.3f ns) moves to %s, %.0f um away" $pin $slew [$best getName] $best_distance]
  }
}

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

# Only the new cells move.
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

set new_cells {}
foreach inst [$block getInsts] {
  if {![unchanged_cell $inst]} {
    lappend new_cells $inst
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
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
puts "port eco: [llength $new_cells] cells, [llength $touched_nets] nets to route"

global_route -end_incremental -congestion_report_file $flow_dir/port_eco_congestion.rpt
if {[llength $touched_nets] > 0} {
  detailed_route -output_drc $flow_dir/port_eco_violations.rpt -verbose 1
}

# Antennas
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas]
  puts "port eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $flow_dir/port_eco_violations.rpt -verbose 1
}
foreach object $held {
  $object setDoNotTouch 1
}
global_connect

report_design_area
write_db $flow_dir/$::env(ECO_OUT).odb
