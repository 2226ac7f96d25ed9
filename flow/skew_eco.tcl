# ============================================================================
# skew_eco.tcl
# Launch register clock buffers removed on the routed chip
# ============================================================================

# The port ECO gives a register whose clock pin nears the slew limit a buffer
# of its own when every leaf nearby is full. On a launch register that buffer
# adds its delay to one register of the port group, and in the first build
# of run signoff-14 it put the host's launch_frame_oe 0.603 ns after the
# io_clk port registers' mean at the slow corner (limit 0.5 ns), with a pin
# slew of 0.133 ns at the typical corner before the buffer (limit 0.15 ns).
# The register goes back on the buffer's input net, and the buffer goes.

source flow/kit.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_libs slow
read_db $flow_dir/final_eco.odb
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock buffers of launch registers
# ----------------------------------------------------------------------------

set touched_nets {}
set removed 0
foreach inst [$block getInsts] {
  if {![string match clock_slew_* [$inst getName]]} {
    continue
  }
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set register [[$load getInst] getName]
  if {![string match u_core.u_port_*.launch_* $register]} {
    continue
  }

  set held [$in_net isDoNotTouch]
  $in_net setDoNotTouch 0
  $out_net setDoNotTouch 0
  $inst setDoNotTouch 0
  $load disconnect
  $load connect $in_net
  puts "skew eco: $register clock from [$in_net getName], [$inst getName] removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  $in_net setDoNotTouch $held
  lappend touched_nets $in_net
  incr removed
}
puts "skew eco: $removed launch register clock buffers removed"

# ----------------------------------------------------------------------------
# Routing of the changes
# ----------------------------------------------------------------------------

foreach net $touched_nets {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setDoNotTouch $held
}
global_route -end_incremental -congestion_report_file $flow_dir/skew_eco_congestion.rpt
if {[llength $touched_nets] > 0} {
  detailed_route -output_drc $flow_dir/skew_eco_violations.rpt -verbose 1
}
global_connect
check_placement -verbose

write_db $flow_dir/skew_eco.odb
