# ============================================================================
# views.tcl
# Hand-off views of rbc_chip, one step a session
# ============================================================================

source flow/kit.tcl

set flow_dir $::env(FLOW_DIR)
set step     $::env(VIEW_STEP)
set views    $flow_dir/views
set extract  $flow_dir/extract
set_thread_count $::env(THREADS)
file mkdir $views $extract

if {$step ni {layout extract sdc corner measure}} {
  utl::error FLW 70 "views: unknown step $step"
}

# ----------------------------------------------------------------------------
# Layout abstract and netlists
# ----------------------------------------------------------------------------

if {$step eq "layout"} {
  read_db $flow_dir/final.odb
  rename_instance_named_nets

  write_abstract_lef -bloat_occupied_layers $views/rbc_chip.lef
  write_verilog $views/rbc_chip.v
  write_verilog -include_pwr_gnd $views/rbc_chip_supply.v
}

# ----------------------------------------------------------------------------
# Sign-off extraction
# ----------------------------------------------------------------------------

# The nominal SPEF stays outside the views folder. Each corner session
# scales its capacitance and hands the copy on.
if {$step eq "extract"} {
  read_db $flow_dir/final.odb
  extract_signoff $extract/rbc_chip.spef
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The written SDC is flat, with every sourced file expanded, and adds the
# propagated clocks that the routed chip is timed with.
if {$step eq "sdc"} {
  set mode $::env(MODE)
  read_libs slow
  read_db $flow_dir/final.odb

  read_sdc [dict get $::env(MODE_SDCS) $mode]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $views/rbc_chip_$mode.sdc
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

# One corner to a session: with several loaded, a timing model takes the
# slow corner's clock-to-output at the fast one too. The measure step sets up
# the same session for the comparison of the model with the chip's timing.
proc corner_session {corner} {
  read_libs $corner
  read_db $::flow_dir/final.odb
  rename_instance_named_nets

  # The timing model is written against the functional constraints without
  # the board's driving cells, which would otherwise be folded into the
  # model's input arcs, so set_driving_cell does nothing while they are read.
  rename set_driving_cell board_driving_cell
  proc set_driving_cell {args} {}
  read_sdc [dict get $::env(MODE_SDCS) func]
  rename set_driving_cell ""
  rename board_driving_cell set_driving_cell

  # A forwarded clock is defined on its own output port, so the model would
  # relate that port's arcs to itself. Without it the port is timed from
  # io_clk, and the model gives the delay from io_clk to the pin.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $clock is_generated] && [get_ports -quiet [get_full_name $source]] ne ""} {
        delete_generated_clock $clock
        break
      }
    }
  }
  set_propagated_clock [all_clocks]
}

if {$step eq "corner"} {
  set corner $::env(CORNER)
  corner_session $corner

  set scaled [read_corner_spef $extract/rbc_chip.spef $corner]
  file rename -force $scaled $views/rbc_chip_$corner.spef

  write_timing_model -library_name rbc_chip_$corner $views/rbc_chip_$corner.lib
}

# ----------------------------------------------------------------------------
# Chip timing for the comparison with a timing model
# ----------------------------------------------------------------------------

# Writes, for one corner, the delay to every output pin that the model times
# from a clock (alert and the forwarded clocks), and the earliest and latest
# rising arrival at the clock pins of each clock's registers, all measured
# from the clock's own pin. The comparison with the
# model is scripts/liberty_compare.py.
if {$step eq "measure"} {
  set corner $::env(CORNER)
  corner_session $corner
  read_spef $views/rbc_chip_$corner.spef
  # The model carries no on-chip variation, which the user's timing adds, so
  # the chip is measured without the constraints' 5% derates.
  unset_timing_derate
  # Builds the timing graph, which a property query does not
  report_worst_slack -max
  set out [open $::env(MEASURE_OUT) w]

  proc arrival {pin name} {
    set value [get_property $pin $name]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      utl::error FLW 73 "views: no $name at [get_full_name $pin]"
    }
    return $value
  }

  # The pad cell's pin on a port's net
  proc pad_pin {port} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $port]] {
      if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != 1} {
      utl::error FLW 71 "views: $port has [llength $pins] pad pins on its net, not one"
    }
    return $pins
  }

  # Outputs: alert from the rising edge of core_clk, each forwarded clock
  # from the same edge of io_clk. The arrival at the clock's own pad pin,
  # which holds the edge time and the source latency, is taken off.
  set outputs [list alert core_clk]
  foreach port [get_ports *_tx_clk] {
    lappend outputs [get_full_name $port] io_clk
  }
  foreach {output clock_name} $outputs {
    set clock_pin [pad_pin $clock_name]
    set out_pin   [pad_pin $output]
    foreach transition {rise fall} {
      set from [expr {$output eq "alert" ? "rise" : $transition}]
      set delay [expr {[arrival $out_pin arrival_max_$transition] - [arrival $clock_pin arrival_max_$from]}]
      puts $out [format "output %s %s %s %.5f" $output $clock_name $transition $delay]
    }
  }

  # Clock insertion of the clocks without inversion in their trees
  foreach clock_name [concat core_clk [lsort [lmap clock [get_clocks *_rx_clk] {get_name $clock}]]] {
    set clock_pin [pad_pin $clock_name]
    # Only register pins that this clock alone reaches count: all_registers
    # also names pins behind the clock muxes that case analysis hands to
    # another clock, and a pin that several clocks reach has the latest
    # arrival of all of them.
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock_name} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      utl::error FLW 72 "views: no register clock pins of $clock_name"
    }
    set early {}
    set late  {}
    foreach pin $pins {
      lappend early [expr {[arrival $pin arrival_min_rise] - [arrival $clock_pin arrival_min_rise]}]
      lappend late  [expr {[arrival $pin arrival_max_rise] - [arrival $clock_pin arrival_max_rise]}]
    }
    puts $out [format "insertion %s min %.5f" $clock_name [tcl::mathfunc::min {*}$early]]
    puts $out [format "insertion %s max %.5f" $clock_name [tcl::mathfunc::max {*}$late]]
  }
  close $out
}
