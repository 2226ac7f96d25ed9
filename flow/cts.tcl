# ============================================================================
# cts.tcl
# Clock trees and post-tree repair of rbc_chip
# ============================================================================

source flow/kit.tcl
source flow/checks.tcl
source flow/clock_taps.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_libs {slow fast}
read_db $flow_dir/place.odb
source $platform_dir/setRC.tcl

set sdc [dict get $::env(MODE_SDCS) func]
read_sdc $sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc driver_location {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list [microns_of $x] [microns_of $y]]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock cells in place
# ----------------------------------------------------------------------------

# Placement puts each stage clock switch where its enable logic pulls it,
# which can be across the core from its SRAM. Its cells move to the SRAM's
# B_CLK pin, beyond the pin channel, so that the switched clock stays short.
set switch_offset 50.0

# Unnamed logic that feeds only the given cells, a few levels deep, goes
# with them.
proc private_fanin {cells depth} {
  set found {}
  set frontier $cells
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          } else {
            incr loads
          }
        }
        if {$driver eq "" || $loads != 1 || [[$driver getMaster] getType] ne "CORE" ||
            [$driver isFixed] || [string match sg13g2_*df* [[$driver getMaster] getName]] || $driver in $found} {
          continue
        }
        lappend found $driver
        lappend next $driver
      }
    }
    set frontier $next
  }
  return $found
}

foreach inst [block_macros] {
  set bclk [$inst findITerm B_CLK]
  if {$bclk eq "NULL"} {
    continue
  }
  lassign [$bclk getAvgXY] found x y
  set box  [$inst getBBox]
  set edge [macro_pin_edge $inst]
  switch $edge {
    east  {set x [expr {[$box xMax] + [dbu $switch_offset]}]}
    west  {set x [expr {[$box xMin] - [dbu $switch_offset]}]}
    north {set y [expr {[$box yMax] + [dbu $switch_offset]}]}
    south {set y [expr {[$box yMin] - [dbu $switch_offset]}]}
  }
  set prefix [string range [$inst getName] 0 end-[string length u_sram]]u_clock_switch.
  set moved {}
  foreach cell [$block getInsts] {
    if {[string first $prefix [$cell getName]] == 0} {
      lappend moved $cell
    }
  }
  set moved [concat $moved [private_fanin $moved 3]]
  foreach cell $moved {
    $cell setLocation $x $y
  }
}
detailed_placement

# The tree builder moves a clock gate or mux to the middle of the sinks it
# drives. The clock muxes stay beside their pads and the switch cells beside
# their SRAM, so they are fixed while the trees are built.
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *_clock_mux.u_cell $name] || [string match *u_clock_switch.u_*_gate.u_cell $name] ||
      [string match *u_clock_switch.u_merge $name]} {
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
}

# ----------------------------------------------------------------------------
# Sinks with their own arrival
# ----------------------------------------------------------------------------

# The SRAM clock pins, the stage clock switch gates and the scan inputs of
# the receive clock muxes stay on the tree builder's early branch for macros
# and gates, and each group then gets a delay chain to its target. Each
# port's launch inverter and forwarded-clock delay are taken off the built
# tree, so that its launch flops still get a tree of their own, and hung
# back on one buffer by arrival, so that data and forwarded clock leave the
# tree at one point.
set sram_advance   0.6
set launch_advance 0.0
set mux_delay      0.25
set chain_groups   {}
set tap_groups     {}

foreach inst [block_macros] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set pins {}
  foreach pin {A_CLK A_BIST_CLK B_BIST_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend pins [list $name $pin]
    }
  }
  lappend chain_groups [dict create name [tap_name $name] pins $pins \
    measure [list $name A_CLK] root core_clk_in advance $sram_advance]
}

# B_CLK of each staging SRAM hangs on its stage clock switch, so the switch
# gates are set to make B_CLK lead the registers of the clock it passes.
# Only the io gate passes a clock in the functional mode, so the core gate
# is set from the delay through the io gate.
foreach inst [block_macros] {
  set name [$inst getName]
  if {[$inst findITerm B_CLK] eq "NULL"} {
    continue
  }
  set switch [string range $name 0 end-[string length .u_sram]].u_clock_switch
  lappend chain_groups [dict create name [tap_name $switch.u_io_gate] \
    pins [list [list $switch.u_io_gate.u_cell CLK]] measure [list $name B_CLK] \
    root u_core.io_clk_muxed advance $sram_advance]
  lappend chain_groups [dict create name [tap_name $switch.u_core_gate] \
    pins [list [list $switch.u_core_gate.u_cell CLK]] measure [list $switch.u_core_gate.u_cell CLK] \
    root core_clk_in advance $sram_advance \
    lead_from [list [list $switch.u_io_gate.u_cell CLK] [list $name B_CLK]]]
}

# In shift mode the scan clock reaches each receive domain through its clock
# mux. The mux's scan input is set so that the domain's registers line up
# with those of core_clk.
foreach port {host m0 m1 m2 m3} {
  set mux u_core.u_port_$port.u_rx_clock_mux.u_cell
  lappend chain_groups [dict create name [tap_name $mux] pins [list [list $mux A1]] \
    measure [list $mux A1] root core_clk_in advance 0.0 \
    lead_tree [list u_core.u_port_$port.rx_clk_muxed $mux_delay]]
}

# The launch registers sit behind the inverter, its buffer and a leaf
# buffer, about 0.8 ns after the inverter's input (run signoff-02, 1.40 ns
# from the mean with the inverter's input on the mean). The tap is set so
# that those registers land on the mean of the io tree, and is sought
# farther up the tree than other taps.
set launch_reach 2500.0
foreach port {host m0 m1 m2 m3} {
  set prefix u_core.u_port_$port
  set inverter [$block findInst $prefix.u_launch_clock_invert.u_cell]
  set registers {}
  foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
      lappend registers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  lappend tap_groups [dict create name [tap_name $prefix.launch] \
    pins [list [list $prefix.u_launch_clock_invert.u_cell A] [list $prefix.u_tx_delay.u_delay0 A]] \
    measure [list $prefix.u_launch_clock_invert.u_cell A] root u_core.io_clk_muxed advance $launch_advance \
    lead_to $registers lead_guess 0.8 reach $launch_reach]
}

# The io clock mux sits beside the core clock pad and takes the scan clock
# straight from the pad, ahead of the core tree.
set io_mux_scan_input [[$block findInst u_core.u_io_clock_mux.u_cell] findITerm A1]
$io_mux_scan_input disconnect

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The fanout limit of 8 binds leaves and the root alike. A leaf cluster of
# 8 clock pins within 80 um is about 40 fF, which a buf_4 drives well inside
# the clock slew limit, and the trunks carry one buf_4 or buf_8 load every
# 400 um. Dummy loads are left out, because the port register group is
# balanced by its own taps (run cts-04).
set cluster_size      8
set cluster_diameter  80
set buffer_distance   400
set clock_buffers     {sg13g2_buf_4 sg13g2_buf_8}
set leaf_buffer       sg13g2_buf_4

clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -sink_clustering_buffer $leaf_buffer \
  -distance_between_buffers $buffer_distance \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16 \
  -dont_use_dummy_load \
  -repair_clock_nets

# The builder stops at inverters, so the nets behind the launch inverters
# and the stage switches' enable inverters get their trees here.
set inverted_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} {
    continue
  }
  if {[llength [$output getITerms]] > 2} {
    lappend inverted_nets [$output getName]
  }
}
puts "clock trees: [llength $inverted_nets] nets behind inverters"

# Loads split into groups of at most limit by halving the longer side of
# their bounding box, so that every group is compact in both directions.
proc bisect_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set half [expr {int(ceil($groups / 2.0)) * int(ceil([llength $loads] / double($groups)))}]
  set half [expr {min($half, [llength $loads] - 1)}]
  return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect_loads [lrange $sorted $half end] $limit]]
}

proc net_loads {name} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin $x $y]
  }
  return $loads
}

# One buffer at the centre of each group takes the group's loads.
proc split_net {name limit buffer prefix} {
  set count 0
  foreach group [bisect_loads [net_loads $name] $limit] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [microns_of [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [microns_of [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -net $name -buffer_cell $buffer -location [list $x $y] \
      -load_pins [lmap load $group {lindex $load 0}] -buffer_name $prefix -net_name $prefix
    incr count
  }
  return $count
}

# A second run of the builder fails on its delay tables (CTS-0065), so each
# such net gets a strong buffer beside its inverter, which is a wrapper cell
# of the smallest size, and one leaf buffer for every few nearby loads.
set leaf_loads 6
foreach name $inverted_nets {
  insert_buffer -net $name -buffer_cell sg13g2_buf_16 -location [driver_location $name] \
    -buffer_name clock_inverted -net_name clock_inverted
  split_net $name $leaf_loads sg13g2_buf_8 clock_leaf
}

# The builder's root buffer can drive more branches than the fanout limit
# (16 on the receive clocks in run signoff-02). Every branch of such a root
# gets one more buffer, so the tree stays balanced.
foreach inst [$block getInsts] {
  if {![string match clkbuf_0_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [llength [net_loads [$net getName]]]
    if {$loads > $cluster_size} {
      set groups [split_net [$net getName] $cluster_size sg13g2_buf_16 clock_root_split]
      puts "clock trees: [$inst getName] drives $loads branches, split into $groups"
    }
  }
}

foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
detach_groups $tap_groups

# ----------------------------------------------------------------------------
# Root drivers
# ----------------------------------------------------------------------------

# The tree's root buffer sits at the centre of its sinks, far from the pad
# or mux that drives it, and neither drives that wire well.
foreach {net name} {core_clk_in clock_root_core u_core.io_clk_muxed clock_root_io} {
  insert_buffer -net $net -buffer_cell sg13g2_buf_16 -location [driver_location $net] \
    -buffer_name $name -net_name ${name}_net
}

# The same holds for each stage clock switch, whose merge gate is a wrapper
# cell of the smallest size (run cts-05: up to 0.96 ns of edge at its
# output and 1.1 ns from the gate to B_CLK).
foreach inst [block_macros] {
  if {[$inst findITerm B_CLK] eq "NULL"} {
    continue
  }
  set merge [$block findInst [string range [$inst getName] 0 end-[string length .u_sram]].u_clock_switch.u_merge]
  set net   [[[$merge findITerm X] getNet] getName]
  insert_buffer -net $net -buffer_cell sg13g2_buf_16 -location [driver_location $net] \
    -buffer_name clock_root_switch -net_name clock_root_switch_net
}

# The launch registers sit at the pads, up to 1,200 um from the io root,
# and on the routed chip of run route-02 m0's stayed 0.70 ns after the io
# mean at the slow corner with its tap on the root net itself, because the
# routed tree gains on its placement estimate and the long tap wire does
# not. A delay cell below the root net holds the io registers back, so that
# the launch taps on that net have room to land on the mean. The shift
# mode's core delay line grows with it: a dlygate4sd3 (0.59 ns) took the
# shift spread at placement from 0.86 to 1.32 ns of the 1.5 ns limit, and
# a dlygate4sd2 (0.29 ns) to 1.20 ns.
set io_tree_root u_core.io_clk_muxed_regs
set io_tree_delay sg13g2_dlygate4sd2_1
foreach pin [get_pins -of_objects [get_nets $io_tree_root] -filter "direction==input"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -net $io_tree_root -load_pins $pin -buffer_cell $io_tree_delay \
    -location [list [microns_of $x] [microns_of $y]] -buffer_name clock_delay_io -net_name clock_delay_io_net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In shift mode the io domain runs on the scan clock through the io clock
# mux, later than the core registers by the mux and the io tree. A delay
# line ahead of the core tree lines the two up. Its length is set from the
# measured trees.
set delay_cell  sg13g2_dlygate4sd3_1
set delay_step  0.55
set core_mean   [mean_register_arrival core_clk_in]
set io_shift    [expr {[pin_arrival u_pad_core_clk p2c] + $mux_delay +
  [mean_register_arrival u_core.io_clk_muxed] - [pin_arrival u_core.u_io_clock_mux.u_cell X]}]
set delay_count [expr {max(0, round(($io_shift - $core_mean) / $delay_step))}]
puts [format "clock trees: core %.3f ns, io in shift %.3f ns, %d delay cells" $core_mean $io_shift $delay_count]
set pad_output [[$block findInst u_pad_core_clk] findITerm p2c]
for {set i 0} {$i < $delay_count} {incr i} {
  set pad_net [[$pad_output getNet] getName]
  insert_buffer -net $pad_net -buffer_cell $delay_cell -location [driver_location $pad_net] \
    -buffer_name clock_delay_core$i -net_name clock_delay_core${i}_net
}
$io_mux_scan_input connect [$pad_output getNet]

# ----------------------------------------------------------------------------
# Taps and delay chains
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set tap_buffer sg13g2_buf_8
set taps [hang_groups $tap_groups $tap_buffer]
detailed_placement
set taps [settle_groups $tap_groups $taps 8]
foreach group $tap_groups {
  repeat_tap [dict get $group name]
}
estimate_parasitics -placement
set chains [chain_groups $chain_groups $tap_buffer 5]
report_tap_groups [concat $tap_groups $chain_groups] [dict merge $taps $chains] $flow_dir/clock_taps.txt

# ----------------------------------------------------------------------------
# Stage clock switch enables
# ----------------------------------------------------------------------------

# The gate enables are timed in func and mbist, and the hold repair cannot
# buffer a net whose only load is a fixed gate (RSZ-3009 on io_enable/Q_N).
# Each gate enable gets a buffer of its own beside the gate, which the
# repairs may then delay or size.
foreach cell [get_cells -quiet {*u_clock_switch.u_io_gate.u_cell *u_clock_switch.u_core_gate.u_cell}] {
  set gate [get_pins [get_full_name $cell]/GATE]
  set net  [get_name [get_nets -of_objects $gate]]
  lassign [[sta::sta_to_db_pin $gate] getAvgXY] found x y
  insert_buffer -net $net -load_pins $gate -buffer_cell sg13g2_buf_1 \
    -location [list [microns_of $x] [microns_of $y]] -buffer_name switch_enable -net_name switch_enable_net
}
detailed_placement

# ----------------------------------------------------------------------------
# Fixed clock cells
# ----------------------------------------------------------------------------

# The forwarded-clock delays, the clock muxes and inverters, the stage
# clock switches and the core delay line are wrapper or tree cells whose
# delay the port, switch and scan timing rests on, so no repair may size,
# move or buffer them.
# Supplies first: global_connect passes over dont_touch cells.
global_connect

set fixed_cells [get_cells -quiet {
  *u_tx_delay.u_delay*
  *u_io_clock_mux.u_cell
  *u_rx_clock_mux.u_cell
  *u_launch_clock_invert.u_cell
  *u_clock_switch.u_io_gate.u_cell
  *u_clock_switch.u_core_gate.u_cell
  *u_clock_switch.u_merge
  clock_delay_core*
  clock_delay_io*
  clock_tap_*
}]
set_dont_touch $fixed_cells
foreach cell [get_cells -quiet *u_tx_delay.u_delay*] {
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_design_area
write_db $flow_dir/cts.odb
