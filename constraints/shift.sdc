# ============================================================================
# shift.sdc
# Scan shift and capture constraints of rbc_chip
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 50.0 [get_ports core_clk]

# The forwarded clocks run from the scan clock through the io clock mux.
foreach port $port_names {
  create_generated_clock -name ${port}_tx_clk -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 [get_ports ${port}_tx_clk]
}

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks *_tx_clk]
set_clock_uncertainty -hold  0.05 [get_clocks *_tx_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Every clock mux selects core_clk in scan, so io_clk and the received clocks
# reach no register and carry no clock.
set_case_analysis 1 [get_ports test_mode]

# scan_en is free, so shift and capture are both timed. In scan each
# reset_sync passes rst_n straight to its flops, and the tester drives rst_n
# like any other input, so recovery and removal are timed against the scan
# clock.
set_input_delay -clock core_clk -max 20.0 [get_ports {scan_en rst_n}]
set_input_delay -clock core_clk -min  5.0 [get_ports {scan_en rst_n}]

# ----------------------------------------------------------------------------
# Port buses
# ----------------------------------------------------------------------------

# The tester drives inputs 5 to 20 ns after the scan clock edge. Outputs
# launch on the falling edge, as in function, and are taken against the
# port's forwarded clock, which the tester samples with.
foreach port $port_names {
  set bus [get_ports [list ${port}_data\[*\] ${port}_frame]]
  set_input_delay  -clock core_clk       -max 20.0 $bus
  set_input_delay  -clock core_clk       -min  5.0 $bus
  set_output_delay -clock ${port}_tx_clk -max 20.0 $bus
  set_output_delay -clock ${port}_tx_clk -min -5.0 $bus
}

# ----------------------------------------------------------------------------
# Asynchronous pin
# ----------------------------------------------------------------------------

# alert is read by the board at no clock, so only its delay is bounded.
set_max_delay -ignore_clock_latency 7.0 -to [get_ports alert]
set_false_path -hold -to [get_ports alert]
