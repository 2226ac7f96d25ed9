# ============================================================================
# timing.tcl
# Setup and hold summary of one mode after placement
# ============================================================================

source flow/kit.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
set mode     $::env(MODE)
set stage    $::env(STAGE)
set sdc      [dict get $::env(MODE_SDCS) $mode]
set_thread_count $::env(THREADS)

read_libs slow
read_db $flow_dir/$stage.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Both faults fail the stage, after the reports are written.
set faults {}
set messages [capture_messages {read_sdc $sdc}]
if {[regexp {WARNING STA-} $messages]} {
  lappend faults "$sdc has constraints that match nothing"
}

estimate_parasitics -placement

# An output port that carries a forwarded clock, or whose pad is held
# disabled in this mode, has no data path and is not counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc pad_disabled {port} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port]] {
    set enable [get_pins -quiet [get_name [get_cells -of_objects $pin]]/c2p_en]
    if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} {
      return 1
    }
  }
  return 0
}

set setup_report [capture_messages {check_setup -verbose -unconstrained_endpoints}]
set unconstrained {}
set in_list 0
foreach line [split $setup_report "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$name in $clock_ports || ([llength [get_ports -quiet $name]] > 0 && [pad_disabled $name])} {
      puts "timing: $name carries a clock or is never driven in $mode"
      continue
    }
    lappend unconstrained $name
  } else {
    set in_list 0
  }
}
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Slack by capture clock
# ----------------------------------------------------------------------------

set summary [open $flow_dir/timing_$mode.txt w]
puts $summary [format "%-6s %-14s %-6s %10s %12s %9s" mode clock check wns_ns tns_ns failing]

foreach check {max min} {
  set worst  [dict create]
  set total  [dict create]
  set failed [dict create]
  foreach path [find_timing_paths -path_delay $check -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {$slack < 0} {
      dict set total $clock [expr {[dict get [dict merge [dict create $clock 0] $total] $clock] + $slack}]
      dict incr failed $clock
    }
  }
  foreach clock [lsort [dict keys $worst]] {
    set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
    set count [expr {[dict exists $failed $clock] ? [dict get $failed $clock] : 0}]
    puts $summary [format "%-6s %-14s %-6s %10.3f %12.3f %9d" $mode $clock \
      [expr {$check eq "max" ? "setup" : "hold"}] [dict get $worst $clock] $tns $count]
  }
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/timing_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $flow_dir/timing_${mode}_hold.rpt
report_tns
report_wns

if {[llength $faults] > 0} {
  utl::error FLW 41 "$mode: [join $faults {, }]"
}
