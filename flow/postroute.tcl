# ============================================================================
# postroute.tcl
# Repair of one mode on the routed chip, on extracted parasitics
# ============================================================================

# POST_STEP=extract writes the parasitics of POST_IN. POST_STEP=repair reads
# them, repairs POST_MODE at the slow and fast corners together (slew,
# capacitance and fanout in the first mode, then setup and hold), and routes
# the changed nets. Extraction reorders the wires, and the detailed router
# then rejects them (DRT-1010), so the two never share a session.

source flow/kit.tcl
source flow/checks.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set step     $::env(POST_STEP)
set post_in  $::env(POST_IN)
set_thread_count $::env(THREADS)

# insert_buffer gives some clock leaf nets the name of their buffer, and
# SPEF reads such a net's nodes as the instance's pins, so those nets are
# renamed in both sessions, as the finish stage renames them.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed: $renamed"
}

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef  $flow_dir/$post_in.spef

if {$step eq "extract"} {
  read_libs slow
  read_db $flow_dir/$post_in.odb
  rename_instance_named_nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  exit
}

set mode $::env(POST_MODE)
read_libs {slow fast}
read_db $flow_dir/$post_in.odb
rename_instance_named_nets
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_sdc [dict get $::env(MODE_SDCS) $mode]
set_propagated_clock [all_clocks]

# With two corners in one session a forwarded clock's latency mixes them, so
# the port outputs stay with the eco stage, which judges them one corner at
# a time. The forwarded clocks' delay cells stay as that stage left them.
set_false_path -to [all_outputs]
set forward_cells [concat [get_cells *u_tx_delay.u_delay3] [get_cells -quiet clock_forward_*] \
  [get_cells -quiet port_hold_*]]
set_dont_touch $forward_cells

read_spef $spef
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

# Placement parasitics understated the long nets: on the routed chip of run
# route-01 a nor2_1 drove 0.25 pF with a 3.2 ns slew (func, slow, -2.56 ns).
set setup_margin 0.05
set hold_margin  0.05
if {$mode eq [lindex $::env(POST_MODES) 0]} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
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
puts "postroute: $mode changed $changed cells, [llength $touched] nets to route"

global_route -end_incremental -congestion_report_file $flow_dir/postroute_${mode}_congestion.rpt
if {$changed > 0} {
  detailed_route -output_drc $flow_dir/postroute_${mode}_violations.rpt -verbose 1
}
global_connect

report_design_area
write_db $flow_dir/postroute_$mode.odb
