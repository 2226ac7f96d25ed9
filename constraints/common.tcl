# ============================================================================
# common.tcl
# Port groups, derates, drivers and loads for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set port_names {host m0 m1 m2 m3}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------

set port_buses {}
foreach port $port_names {
  lappend port_buses ${port}_data\[*\] ${port}_frame
}
set bus_ports   [get_ports $port_buses]
set other_ports [get_ports {core_clk io_clk rst_n test_mode scan_en *_rx_clk}]

# Every input without a board load is driven like a mid-size cell, clocks
# included.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $other_ports

# The port buses carry the 10 pF board load in both directions. A driving cell
# would add its own delay into that load on top of the input delay, which
# already counts to the pin, so the far end's edge is given as a transition.
# The values are the 16 mA pad's edge into 10 pF at the slow corner (3.5 ns)
# and at the fast corner (1.6 ns).
set_input_transition -max 3.5 $bus_ports
set_input_transition -min 1.6 $bus_ports

# Board load in pF (10 pF on every output and inout)
set_load 10.0 [all_outputs]
