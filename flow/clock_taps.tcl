# ============================================================================
# clock_taps.tcl
# Clock sinks hung on a built tree by arrival
# ============================================================================

# Tap group fields
#   name        name of the group
#   pins        {instance pin} pairs
#   measure     pin whose arrival is set
#   root        root net of the tree
#   advance     ns ahead of the mean register arrival of the root's tree
#
# Optional fields
#   lead_from   two pins whose delay is also taken off the target, for a pin
#               that carries no clock in the mode at hand
#   lead_tree   a root net and a delay. That tree's insertion delay plus the
#               delay is taken off the target, so that the registers of that
#               tree line up with the mean of this one.
#   lead_to     clock pins of registers behind the measured pin (an
#               inverter's input). Their mean delay from that pin is also
#               taken off the target, so that they land on the tree's mean.
#   lead_guess  the lead_to delay before it can be timed
#   reach       distance in um within which taps are sought (tap_reach when
#               absent)
#   bias        first guess of the delay from the group's buffer to the
#               measured pin
#
# Arrivals are the late ones at the slow corner.

set tap_buffer_delay 0.12
set tap_tolerance    0.05
set tap_max_fanout   8
set tap_reach        300.0
set tap_switch_delay 0.4
set tap_passes       {sg13g2_buf_* sg13g2_dlygate*}
set tap_repeater     sg13g2_buf_8
set tap_repeat_distance 300.0

proc tap_name {name} {
  return clock_tap_[string map {. _ [ _ ] _ \\ _ / _} $name]
}

proc dict_value {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

proc microns_of {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_arrival {inst pin} {
  set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $inst]/$pin]
  if {$sta_pin eq ""} {
    return ""
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc detach_groups {groups} {
  set block [ord::get_db_block]
  foreach group $groups {
    foreach entry [dict get $group pins] {
      lassign $entry name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 50 "clock tap: instance $name not found"
      }
      [$inst findITerm $pin] disconnect
    }
  }
}

proc passes_clock {inst} {
  set name [$inst getName]
  if {[string match clock_tap_* $name] || [string match clkload* $name]} {
    return 0
  }
  foreach pattern $::tap_passes {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# One record for each net of a tree, from its root through every buffer:
# net, driver instance and pin, driver location, loads, register loads and
# the net above.
proc clock_tree {root} {
  set block [ord::get_db_block]
  set net [$block findNet $root]
  if {$net eq "NULL"} {
    utl::error FLW 53 "clock tap: net $root not found"
  }
  set records {}
  set queue [list $net ""]
  while {[llength $queue] > 0} {
    lassign $queue net parent
    set queue [lrange $queue 2 end]
    set driver ""
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      if {[passes_clock $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out [$net getName]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend records [dict create net [$net getName] inst [[$driver getInst] getName] \
      master [[[$driver getInst] getMaster] getName] pin [[$driver getMTerm] getName] \
      x [microns_of $x] y [microns_of $y] loads $loads registers $registers parent $parent]
  }
  return $records
}

# Mean arrival at the registers of a tree, taken at the leaf drivers'
# outputs and weighted by their register loads.
proc mean_register_arrival {root} {
  set total 0.0
  set count 0
  foreach record [clock_tree $root] {
    set registers [dict get $record registers]
    if {$registers == 0} {
      continue
    }
    set arrival [pin_arrival [dict get $record inst] [dict get $record pin]]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $registers * $arrival}]
    incr count $registers
  }
  if {$count == 0} {
    utl::error FLW 51 "clock tap: no registers below $root"
  }
  return [expr {$total / $count}]
}

# Taps for a group: the buffered nets from the leaf driver nearest the group
# up to the root, with their driver's arrival, as far as they lie within
# reach of the group. Arrival falls and distance grows along the list. A
# long wire from a tap high in the tree would slow every register below it.
proc tap_path {root centre {reach ""}} {
  if {$reach eq ""} {
    set reach $::tap_reach
  }
  lassign $centre cx cy
  set records [clock_tree $root]
  set by_net [dict create]
  set leaf ""
  set leaf_distance 1e9
  foreach record $records {
    dict set by_net [dict get $record net] $record
    if {[dict get $record registers] == 0} {
      continue
    }
    set distance [expr {abs([dict get $record x] - $cx) + abs([dict get $record y] - $cy)}]
    if {$distance < $leaf_distance} {
      set leaf_distance $distance
      set leaf [dict get $record net]
    }
  }
  set path {}
  for {set net $leaf} {$net ne ""} {set net [dict get $by_net $net parent]} {
    set record [dict get $by_net $net]
    if {![string match sg13g2_buf_* [dict get $record master]] || [string match clock_tap_* [dict get $record inst]]} {
      continue
    }
    set distance [expr {abs([dict get $record x] - $cx) + abs([dict get $record y] - $cy)}]
    if {[llength $path] > 0 && $distance > $reach} {
      break
    }
    dict set record arrival [pin_arrival [dict get $record inst] [dict get $record pin]]
    lappend path $record
  }
  return $path
}

proc pin_location {inst pin} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  return [list [microns_of $x] [microns_of $y]]
}

proc group_centre {group} {
  set xs {}
  set ys {}
  foreach entry [dict get $group pins] {
    lassign [pin_location {*}$entry] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc clock_means {groups} {
  set means [dict create]
  foreach group $groups {
    set roots [list [dict get $group root]]
    if {[dict exists $group lead_tree]} {
      lappend roots [lindex [dict get $group lead_tree] 0]
    }
    foreach root $roots {
      if {![dict exists $means $root]} {
        dict set means $root [mean_register_arrival $root]
      }
    }
  }
  return $means
}

proc root_arrival {root} {
  set record [lindex [clock_tree $root] 0]
  return [pin_arrival [dict get $record inst] [dict get $record pin]]
}

proc group_target {group means} {
  set time [expr {[dict get $means [dict get $group root]] - [dict get $group advance]}]
  if {[dict exists $group lead_from]} {
    lassign [dict get $group lead_from] from to
    set start [pin_arrival {*}$from]
    set end   [pin_arrival {*}$to]
    set time  [expr {$time - ($start eq "" || $end eq "" ? $::tap_switch_delay : $end - $start)}]
  }
  if {[dict exists $group lead_to]} {
    set time [expr {$time - [lead_delay $group]}]
  }
  if {[dict exists $group lead_tree]} {
    lassign [dict get $group lead_tree] root delay
    set time [expr {$time - ([dict get $means $root] - [root_arrival $root]) - $delay}]
  }
  return $time
}

# Mean delay from the measured pin's falling edge to the rising edge at the
# lead_to clock pins, which an inverter between them gives.
proc lead_delay {group} {
  set total 0.0
  set count 0
  foreach entry [dict get $group lead_to] {
    lassign $entry inst pin
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $inst]/$pin]
    if {$sta_pin eq ""} {
      continue
    }
    set arrival [get_property $sta_pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  lassign [dict get $group measure] inst pin
  set start [get_property [get_pins -quiet [string map {[ \\[ ] \\]} $inst]/$pin] arrival_max_fall]
  if {$count == 0 || ![string is double -strict $start] || abs($start) > 1e6} {
    return [dict_value $group lead_guess 0.0]
  }
  return [expr {$total / $count - $start}]
}

proc tap_loads {net} {
  set loads 0
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The entry of a path whose estimated arrival at the group is nearest the
# target, among nets with room for one more load.
proc choose_tap {path target bias} {
  set best 0
  set best_cost 1e9
  for {set i 0} {$i < [llength $path]} {incr i} {
    set record [lindex $path $i]
    if {[tap_loads [dict get $record net]] >= $::tap_max_fanout} {
      continue
    }
    set cost [expr {abs([dict get $record arrival] + $::tap_buffer_delay + $bias - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $i
    }
  }
  return $best
}

# A tap far from its buffer gets repeaters along the way, once the taps are
# settled, so that the long wire neither loads the tree nor slows the edge.
proc repeat_tap {name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tap_repeater]
  set input  [[$block findInst $name] findITerm A]
  set net    [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$input getAvgXY] found x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / [dbu $::tap_repeat_distance])}]
  set first 1
  while {[$block findInst ${name}_repeat$first] ne "NULL"} {
    incr first
  }
  for {set i 1} {$i <= $count} {incr i} {
    set index [expr {$first + $i - 1}]
    set inst [odb::dbInst_create $block $master ${name}_repeat$index]
    set out  [odb::dbNet_create $block ${name}_repeat${index}_out]
    $out setSigType CLOCK
    $input disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $input connect $out
    set x [expr {$x0 + ($x1 - $x0) * $i / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / ($count + 1)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $out
  }
}

# A tap with repeaters moves by its first repeater, and the repeaters are
# spread again along the new way. Creating and destroying cells in the
# forwarded clocks' source paths between timing updates crashes the timer
# (Genclks::copyGenClkSrcPaths), so repeaters are only ever added.
proc move_tap {name net} {
  set block  [ord::get_db_block]
  set repeaters {}
  for {set i 1} {[set inst [$block findInst ${name}_repeat$i]] ne "NULL"} {incr i} {
    lappend repeaters $inst
  }
  set input [[expr {[llength $repeaters] > 0 ? [lindex $repeaters 0] : [$block findInst $name]}] findITerm A]
  set source [$block findNet $net]
  $input disconnect
  $input connect $source
  if {[llength $repeaters] == 0} {
    repeat_tap $name
    return
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x0 y0
    }
  }
  lassign [[[$block findInst $name] findITerm A] getAvgXY] found x1 y1
  set count [llength $repeaters]
  set i 1
  foreach inst $repeaters {
    $inst setLocation [expr {$x0 + ($x1 - $x0) * $i / ($count + 1)}] [expr {$y0 + ($y1 - $y0) * $i / ($count + 1)}]
    $inst setPlacementStatus PLACED
    incr i
  }
  repeat_tap $name
}

# One buffer for each group, at the centre of its pins, on the tap of its
# path that the estimate picks.
proc hang_groups {groups buffer} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set means  [clock_means $groups]
  set taps   [dict create]
  foreach group $groups {
    set name   [dict get $group name]
    set centre [group_centre $group]
    set path   [tap_path [dict get $group root] $centre [dict_value $group reach ""]]
    set index  [choose_tap $path [group_target $group $means] [dict_value $group bias 0.0]]
    set tap    [dict get [lindex $path $index] net]

    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $tap]
    [$inst findITerm X] connect $net
    foreach entry [dict get $group pins] {
      lassign $entry pin_inst pin
      [[$block findInst $pin_inst] findITerm $pin] connect $net
    }
    lassign $centre x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    repeat_tap $name
    dict set taps $name [dict create path $path index $index tried [list $index]]
  }
  return $taps
}

# Each round measures every group and moves a late one a step up its path
# and an early one a step down, until it lands within the tolerance or
# would step back to a tap already tried.
proc settle_groups {groups taps rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means [clock_means $groups]
    set moved 0
    foreach group $groups {
      set name    [dict get $group name]
      set target  [group_target $group $means]
      set arrival [pin_arrival {*}[dict get $group measure]]
      if {$arrival eq ""} {
        utl::error FLW 52 "clock tap: no clock reaches [join [dict get $group measure] /]"
      }
      set error [expr {$arrival - $target}]
      set state [dict get $taps $name]
      dict set state error [expr {abs($error)}]
      if {abs($error) <= $::tap_tolerance} {
        dict set taps $name $state
        continue
      }
      set path  [dict get $state path]
      set index [dict get $state index]
      set step  [expr {$error > 0 ? 1 : -1}]
      set next  [expr {$index + $step}]
      while {$next >= 0 && $next < [llength $path] &&
             [tap_loads [dict get [lindex $path $next] net]] >= $::tap_max_fanout} {
        incr next $step
      }
      if {$next >= 0 && $next < [llength $path] && $next ni [dict get $state tried]} {
        move_tap $name [dict get [lindex $path $next] net]
        dict set state index $next
        dict lappend state tried $next
        dict set state last_error [expr {abs($error)}]
        dict set state last_index $index
        incr moved
      } elseif {[dict exists $state last_error] && [dict get $state last_error] < abs($error) &&
                [dict get $state last_index] != $index} {
        # Stepped past the target: go back to the nearer of the two taps.
        move_tap $name [dict get [lindex $path [dict get $state last_index]] net]
        dict set state index [dict get $state last_index]
        dict set state last_index $index
        dict set state last_error [expr {abs($error)}]
        incr moved
      }
      dict set taps $name $state
    }
    puts "clock taps: round $round moved $moved groups"
    if {$moved == 0} {
      break
    }
  }
  estimate_parasitics -placement
  return $taps
}

# Delay chains for groups that stay on the tree builder's own branch. The
# builder gives macros and gates an early branch of their own, so each such
# group gets a chain of delay cells and a buffer between that branch and
# its pins, as long as it needs to meet its target.
set delay_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.36
  sg13g2_dlygate4sd1_1 0.28
}

proc chain_cells {delay} {
  set cells {}
  foreach {cell step} $::delay_cells {
    while {$delay >= $step - 0.08} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  return $cells
}

proc chain_delay {cells} {
  set delay 0.0
  foreach cell $cells {
    set delay [expr {$delay + [dict get $::delay_cells $cell]}]
  }
  return $delay
}

proc remove_chain {name} {
  set block [ord::get_db_block]
  set source ""
  set index 0
  while {[set inst [$block findInst ${name}_$index]] ne "NULL"} {
    if {$index == 0} {
      set source [[$inst findITerm A] getNet]
    }
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [$output getName] ne $name} {
      odb::dbNet_destroy $output
    }
    incr index
  }
  return $source
}

# The chain runs from the source net through the delay cells and the buffer
# to the group's pins.
proc build_chain {group source cells buffer} {
  set block [ord::get_db_block]
  set name  [dict get $group name]
  lassign [group_centre $group] x y
  set output [$block findNet $name]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
  }
  set net $source
  set index 0
  foreach cell [concat $cells $buffer] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
    [$inst findITerm A] connect $net
    if {$index == [llength $cells]} {
      set net $output
    } else {
      set net [odb::dbNet_create $block ${name}_${index}_out]
      $net setSigType CLOCK
    }
    [$inst findITerm X] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr index
  }
  foreach entry [dict get $group pins] {
    lassign $entry pin_inst pin
    set iterm [[$block findInst $pin_inst] findITerm $pin]
    if {[$iterm getNet] ne $output} {
      $iterm disconnect
      $iterm connect $output
    }
  }
}

proc chain_groups {groups buffer rounds} {
  set block [ord::get_db_block]
  set state [dict create]
  foreach group $groups {
    set first  [lindex [dict get $group pins] 0]
    set source [[[$block findInst [lindex $first 0]] findITerm [lindex $first 1]] getNet]
    dict set state [dict get $group name] [dict create source $source cells {}]
    build_chain $group $source {} $buffer
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means [clock_means $groups]
    set changed 0
    foreach group $groups {
      set name    [dict get $group name]
      set target  [group_target $group $means]
      set arrival [pin_arrival {*}[dict get $group measure]]
      if {$arrival eq ""} {
        utl::error FLW 52 "clock tap: no clock reaches [join [dict get $group measure] /]"
      }
      set error [expr {$target - $arrival}]
      if {abs($error) <= $::tap_tolerance} {
        continue
      }
      set cells [dict get $state $name cells]
      set wanted [chain_cells [expr {max(0.0, [chain_delay $cells] + $error)}]]
      if {$wanted eq $cells} {
        continue
      }
      set source [remove_chain $name]
      build_chain $group $source $wanted $buffer
      dict set state $name cells $wanted
      incr changed
    }
    puts "clock chains: round $round changed $changed groups"
    if {$changed == 0} {
      break
    }
    detailed_placement
  }
  estimate_parasitics -placement
  return $state
}

proc report_tap_groups {groups taps file} {
  set means  [clock_means $groups]
  set report [open $file w]
  puts $report [format "%-56s %-40s %8s %8s" group tap target arrival]
  foreach group $groups {
    set name    [dict get $group name]
    set target  [group_target $group $means]
    set arrival [pin_arrival {*}[dict get $group measure]]
    if {[dict exists $taps $name path]} {
      set tap [dict get [lindex [dict get $taps $name path] [dict get $taps $name index]] net]
    } else {
      set tap [join [dict get $taps $name cells] +]
    }
    puts $report [format "%-56s %-40s %8s %8s" $name $tap \
      [format %.3f $target] \
      [expr {$arrival eq "" ? "-" : [format %.3f $arrival]}]]
  }
  puts $report ""
  dict for {root mean} $means {
    puts $report [format "mean register arrival %-30s %8.3f" $root $mean]
  }
  close $report
}
