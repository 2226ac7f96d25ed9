# ============================================================================
# timing_eco.tcl
# Timing ECO rounds on the routed chip after the port ECO
# ============================================================================

# The postroute stage repairs each mode once, on estimates for the nets it
# adds, and routing those nets cost up to 1 ns again (run signoff-03: func
# -0.15 ns after its repair, -0.548 ns on the final database behind a chain
# of buf_1 fanout buffers). Each ECO round repairs one mode on the sign-off
# extraction of the round before, with a wider setup margin for the new
# wires, and routes the changed nets.

source flow/kit.tcl
source flow/checks.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set step     $::env(ECO_STEP)
set post_in  $::env(ECO_IN)
set_thread_count $::env(THREADS)

set spef $flow_dir/$post_in.spef

if {$step eq "extract"} {
  read_libs slow
  read_db $flow_dir/$post_in.odb
  extract_signoff $spef
  exit
}

set mode $::env(ECO_MODE)
read_libs {slow fast}
read_db $flow_dir/$post_in.odb
rename_instance_named_nets
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_sdc [dict get $::env(MODE_SDCS) $mode]
source constraints/data_slew.tcl
set_propagated_clock [all_clocks]

# With two corners in one session a forwarded clock's latency mixes them, so
# the port outputs stay with the eco stage, which judges them one corner at
# a time. The forwarded clocks' delay cells stay as that stage left them.
set_false_path -to [all_outputs]
set forward_cells [concat [get_cells *u_tx_delay.u_delay3] [get_cells -quiet clock_forward_*] \
  [get_cells -quiet port_forward_*] [get_cells -quiet port_hold_*]]
set_dont_touch $forward_cells

# Each scan chain's lockup latch drives its scan output multiplexer itself
# (own floorplan check), so no repair buffers that wire.
set_dont_touch [get_nets -quiet scan_out_chain*]

# Maximum RC at the slow corner and minimum at the fast one, as sign-off
# scales its extraction.
read_corner_spef $spef slow slow
read_corner_spef $spef fast fast
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------


set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Macro inputs driven from beyond the macro
# The map SRAM stands upright with its pins facing west, and the logic that
# feeds it lies east of it, so its input nets run around the macro (run
# signoff-03: A_BM[38] at 1.28 ns against 0.60 ns at the slow corner). A
# buffer beside each pin whose driver lies behind the pin edge, beyond the
# pin channel, takes the pin.
set pin_reach  150.0
set pin_offset 50.0
set pin_buffers 0
foreach inst [block_macros] {
  set edge [macro_pin_edge $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found dx dy
    set box [$inst getBBox]
    set behind [dict get [dict create west [expr {$dx > [$box xMin]}] east [expr {$dx < [$box xMax]}] \
      south [expr {$dy > [$box yMin]}] north [expr {$dy < [$box yMax]}]] $edge]
    if {!$behind || abs($x - $dx) + abs($y - $dy) < [dbu $pin_reach]} {
      continue
    }
    switch $edge {
      west  {set x [expr {$x - [dbu $pin_offset]}]}
      east  {set x [expr {$x + [dbu $pin_offset]}]}
      south {set y [expr {$y - [dbu $pin_offset]}]}
      north {set y [expr {$y + [dbu $pin_offset]}]}
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[string first "[$inst getName]/" [get_full_name $pin]] == 0} {
        lappend loads $pin
      }
    }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [microns $x] [microns $y]] -buffer_name macro_pin -net_name macro_pin
    incr pin_buffers
  }
}
puts "timing_eco: $mode $pin_buffers macro pin buffers"

set setup_margin 0.20
set hold_margin  0.05
set slew_margin  20
set cap_margin   20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Buffer removal crashed the mbist step of the layout run after cts-05
# (UnbufferMove, signal 11), so the routed chip keeps its buffers.
# Rebuffering can stop on a net whose global route no longer reaches all
# its pins (RSZ-0074, run route-02, mbist step). The repair then
# goes on without new buffers, by sizing alone.
if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "timing eco: setup repair stopped ($message), repeated without rebuffering"
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
report_worst_slack -max
report_worst_slack -min

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new and resized cells lose their wires and are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "timing_eco: $mode changed $changed cells, [llength $touched] nets to route"

global_route -end_incremental -congestion_report_file $flow_dir/timing_eco_congestion.rpt
if {$changed > 0} {
  detailed_route -output_drc $flow_dir/timing_eco_violations.rpt -verbose 1
}

# Antennas
# Rerouted nets can break the antenna ratio again. Their diodes go in here,
# ahead of the next round's extraction, so that the last timing repair sees
# them (signoff-02: diodes added after every repair cost up to 0.28 ns).
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas]
  puts "timing_eco: $mode antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $flow_dir/timing_eco_violations.rpt -verbose 1
}
global_connect

report_design_area
write_db $flow_dir/$::env(ECO_OUT).odb
