# ============================================================================
# scan_shift_netlist.tcl
# Gate netlist for the scan shift check
# ============================================================================

source flow/kit.tcl

read_db $::env(SCAN_DB)

# A bad-input case edits the design before it is written.
if {[info exists ::env(SCAN_SPOIL)] && $::env(SCAN_SPOIL) ne ""} {
  source $::env(SCAN_SPOIL)
}

write_verilog $::env(SCAN_NETLIST)
