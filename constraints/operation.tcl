# ============================================================================
# operation.tcl
# Clocks and interface timing shared by func and mbist
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.299 [get_ports core_clk]
create_clock -name io_clk   -period 10.0  [get_ports io_clk]

foreach port $port_names {
  create_clock -name ${port}_rx_clk -period 10.0 [get_ports ${port}_rx_clk]
}

# Each forwarded clock is io_clk after u_port_<port>.u_tx_delay and the pad.
foreach port $port_names {
  create_generated_clock -name ${port}_tx_clk -source [get_ports io_clk] -master_clock io_clk \
    -divide_by 1 [get_ports ${port}_tx_clk]
}

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {io_clk *_rx_clk *_tx_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {io_clk *_rx_clk *_tx_clk}]

# io_clk duty cycle
# The falling edge of io_clk launches every port output and may lie anywhere
# from 4.5 to 5.5 ns (45 to 55% duty cycle). A source latency of -0.5 ns early
# and +0.5 ns late on that edge alone makes setup see the late end and hold the
# early end, on launch and capture alike.
set_clock_latency -source -fall -early -0.5 [get_clocks io_clk]
set_clock_latency -source -fall -late   0.5 [get_clocks io_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Scan is off, so every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off, so no flop captures its scan input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port buses
# ----------------------------------------------------------------------------

# Inputs are valid 1.0 to 4.5 ns after the far end's forwarded edge at the pin,
# and are captured on the next rising edge of P_rx_clk. Outputs launch on the
# falling edge of io_clk and are captured by the far end on the next rising
# edge of P_tx_clk, with 4.5 ns setup and 1.0 ns hold at the pin.
foreach port $port_names {
  set bus [get_ports [list ${port}_data\[*\] ${port}_frame]]
  set_input_delay  -clock ${port}_rx_clk -max  4.5 $bus
  set_input_delay  -clock ${port}_rx_clk -min  1.0 $bus
  set_output_delay -clock ${port}_tx_clk -max  4.5 $bus
  set_output_delay -clock ${port}_tx_clk -min -1.0 $bus
}

# Pad release
# Each port releases its pads one cycle after the frame-low byte that follows
# TURN. The disable arc is about 2.7 ns faster than the enable arc of the same
# pad at the slow corner, so hold buffering cannot close both. The hold check
# of the release is moved back one cycle, where it still protects the TURN
# byte. The frame-low byte may then see the bus float, which the board
# pull-down keeps low, and P_data is not read while P_frame is low. The
# testbench checks after every TURN of the chip that the bus floats at T+2.
set_multicycle_path -hold 1 -fall_through [get_pins {u_pad_*_data*/c2p_en u_pad_*_frame/c2p_en}]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously and is released by a synchronizer in each
# domain, so only its delay to the synchronizers is bounded.
set_max_delay -ignore_clock_latency 7.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# alert is read by the board at no clock, so only its delay is bounded.
set_max_delay -ignore_clock_latency 7.0 -to [get_ports alert]
set_false_path -hold -to [get_ports alert]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The seven input clocks are asynchronous to one another, so every path
# between two of them is a crossing and is bounded instead of timed. Data
# crosses through the Gray FIFOs, handshakes and synchronizers between
# core_clk, io_clk and each P_rx_clk, and a port reset reaches the capture
# domain from a core_clk register. With scan_en at 0, scan chains add paths
# between neighbouring flops of any two domains, and those are bounded alike.
set async_clocks {core_clk io_clk}
foreach port $port_names {
  lappend async_clocks ${port}_rx_clk
}
foreach launch $async_clocks {
  set capture [lsearch -all -inline -not -exact $async_clocks $launch]
  set_max_delay -ignore_clock_latency 7.0 -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
