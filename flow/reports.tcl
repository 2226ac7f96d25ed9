# ============================================================================
# reports.tcl
# Hand-off timing reports of one mode and corner
# ============================================================================

source flow/kit.tcl

set flow_dir $::env(FLOW_DIR)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set reports  $flow_dir/reports
if {[info exists ::env(REPORTS_OUT)]} {
  set reports $::env(REPORTS_OUT)
}
set prefix   $reports/${mode}_$corner
set_thread_count $::env(THREADS)
file mkdir $reports

read_libs $corner
read_db $flow_dir/final.odb
rename_instance_named_nets

read_sdc [dict get $::env(MODE_SDCS) $mode]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The corner's hand-off SPEF is the sign-off extraction with its capacitance
# already scaled, so it is read as it is. The ports, the pad pins behind them
# and unloaded outputs carry no wire and stay unannotated.
set spef $flow_dir/views/rbc_chip_$corner.spef
read_spef $spef
sta::with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation match partial]} {
  utl::error FLW 71 "reports: no parasitic annotation summary after reading $spef"
}
if {$partial > 0} {
  utl::error FLW 72 "reports: $partial drivers partially annotated from $spef"
}

# ----------------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------------

set check_names {
  max {asynchronous recovery {path delay} max_delay {gated clock} gating_setup}
  min {asynchronous removal  {path delay} min_delay {gated clock} gating_hold}
}

set groups {}
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} {
    lappend groups $group
  }
}

set rows {}
set worst_of [dict create]
foreach delay {max min} {
  foreach group $groups {
    set paths [find_timing_paths -path_delay $delay -path_group [list $group] -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set worst   [get_property [lindex $paths 0] slack]
    set total   0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set names [dict get $check_names $delay]
    if {[dict exists $names $group]} {
      set check [dict get $names $group]
    } else {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
    }
    dict set worst_of $delay $group $worst
    lappend rows [list $group $check $worst $total $failing [llength $paths]]
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Clock groups first, worst first, then the bounded paths of the group
# "path delay" (crossings, rst_n and alert).
proc write_paths {file delay groups} {
  set out [open $file w]
  close $out
  set clock_groups {}
  foreach group $groups {
    if {$group ni {asynchronous {path delay} {gated clock}} && [dict exists $::worst_of $delay $group]} {
      lappend clock_groups [list $group [dict get $::worst_of $delay $group]]
    }
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $clock_groups] {
    lappend ordered [lindex $entry 0]
  }
  foreach group [concat $ordered {{path delay}}] {
    if {![dict exists $::worst_of $delay $group]} {
      continue
    }
    set out [open $file a]
    puts $out "\n# Path group $group\n"
    close $out
    report_checks -path_delay $delay -path_group [list $group] -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  }
}

write_paths $prefix\_setup.rpt max $groups
write_paths $prefix\_hold.rpt  min $groups

# Recovery and removal
foreach {delay name} {max recovery min removal} {
  set file $prefix\_$name.rpt
  if {[dict exists $worst_of $delay asynchronous]} {
    report_checks -path_delay $delay -path_group asynchronous -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
  } else {
    set out [open $file w]
    puts $out "No $name check in mode $mode."
    close $out
  }
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Worst slack of the paths that start at each input and end at each output,
# with the clock of the port's delay. Inouts appear on both sides.
proc port_worst {side port delay} {
  set paths [find_timing_paths -$side $port -path_delay $delay -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {- -}
  }
  set path  [lindex $paths 0]
  set clock [get_property $path [expr {$side eq "from" ? "startpoint_clock" : "endpoint_clock"}]]
  set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
  return [list [format %.3f [get_property $path slack]] $clock]
}

set out [open $prefix\_ports.rpt w]
puts $out [format "%-16s %-6s %-14s %10s %10s" port side clock setup_ns hold_ns]
foreach {side ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
  set named {}
  foreach port $ports {
    lappend named [list [get_name $port] $port]
  }
  foreach entry [lsort -dictionary -index 0 $named] {
    lassign $entry name port
    lassign [port_worst $side $port max] setup clock
    lassign [port_worst $side $port min] hold hold_clock
    if {$clock eq "-"} {
      set clock $hold_clock
    }
    puts $out [format "%-16s %-6s %-14s %10s %10s" $name \
      [expr {$side eq "from" ? "input" : "output"}] $clock $setup $hold]
  }
}
close $out

foreach {side ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
  foreach delay {max min} {
    set out [open $prefix\_ports.rpt a]
    puts $out "\n# Worst [expr {$side eq "from" ? "input" : "output"}] paths, [expr {$delay eq "max" ? "setup" : "hold"}]\n"
    close $out
    report_checks -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $prefix\_ports.rpt
  }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

# Limits are those of the Liberty views and the SDC.
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $prefix\_electrical.rpt
set electrical [list \
  max_slew        [sta::max_slew_violation_count] \
  max_capacitance [sta::max_capacitance_violation_count] \
  max_fanout      [sta::max_fanout_violation_count]]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Written last, as the stage's output.
set out [open $prefix\_summary.txt w]
puts $out "rbc_chip mode $mode corner $corner, [file tail $spef]"
puts $out "parasitics: $unannotated drivers unannotated, $partial partially\n"
puts $out [format "%-14s %-13s %9s %11s %8s %9s" group check wns_ns tns_ns failing endpoints]
foreach row $rows {
  lassign $row group check worst total failing count
  puts $out [format "%-14s %-13s %9.3f %11.3f %8d %9d" $group $check $worst $total $failing $count]
}
puts $out ""
puts $out [format "%-16s %9s" limit violators]
foreach {limit count} $electrical {
  puts $out [format "%-16s %9d" $limit $count]
}
close $out
