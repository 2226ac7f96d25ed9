# ============================================================================
# pad_load.tcl
# Load on each output and bidirectional pad pin, split into its parts
# ============================================================================
#
# For every output, tri-state and bidirectional port of one mode and corner,
# the net from the pad cell to the port is read on the routed chip as the
# timer sees it: the board load set on the port by the SDC, the pin
# capacitance of every cell pin on the net (the pad cell's own pin among
# them), and the extracted wire capacitance. The table goes to
# FLOW_DIR/pad_load_STAGE_MODE_CORNER.txt and the timer's own report of each
# net (report_net) to pad_load_STAGE_MODE_CORNER_nets.rpt. This is a report, not a check:
# it judges nothing, and it stops if a port has no pad cell on its net.

source flow/kit.tcl

set flow_dir $::env(FLOW_DIR)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set stage    $::env(STAGE)
set_thread_count $::env(THREADS)

read_libs $corner
read_db $flow_dir/$stage.odb
source $platform_dir/setRC.tcl
read_sdc [dict get $::env(MODE_SDCS) $mode]

set spef $flow_dir/pad_load_${stage}_${mode}_${corner}.spef
extract_signoff $spef
set scaled [read_corner_spef $spef $corner]
file delete $spef $scaled

set scene [sta::cmd_scene]
set rows 0
set nets {}
set out [open $flow_dir/pad_load_${stage}_${mode}_${corner}.txt w]
puts $out [format "%-16s %-24s %10s %10s %10s %10s" port pad_cell board_fF pad_pin_fF wire_fF total_fF]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [get_ports -quiet *]] {
  set direction [get_property $port direction]
  if {$direction ni {output inout tristate bidirect}} continue
  set name [get_full_name $port]
  set net  [get_nets -quiet $name]
  if {$net eq ""} {
    error "pad_load: port $name has no net of its name"
  }
  set pad_cell ""
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_IOPad* $cell]} {
      set pad_cell $cell
    }
  }
  if {$pad_cell eq ""} {
    error "pad_load: no pad cell on the net of port $name"
  }
  # Capacitances in farads; the board load is the port's external pin load.
  set board [sta::port_ext_pin_cap $port max]
  set pins  [$net pin_capacitance $scene max]
  set wire  [$net wire_capacitance $scene max]
  puts $out [format "%-16s %-24s %10.3f %10.3f %10.3f %10.3f" $name $pad_cell \
    [expr {$board * 1e15}] [expr {($pins - $board) * 1e15}] [expr {$wire * 1e15}] \
    [expr {($pins + $wire) * 1e15}]]
  lappend nets $name
  incr rows
}
close $out
set_cmd_units -capacitance fF
sta::redirect_file_begin $flow_dir/pad_load_${stage}_${mode}_${corner}_nets.rpt
foreach name $nets {
  report_net -digits 3 $name
}
sta::redirect_file_end
if {$rows == 0} {
  error "pad_load: no output or bidirectional port found"
}
puts "pad_load: $rows ports"
