# ============================================================================
# four_state_netlist.tcl
# Placed netlist of rbc_chip for the reset simulation
# ============================================================================

source flow/kit.tcl

read_libs typical
read_db $::env(FOURSTATE_PLACED_DB)

# The bond pad abstract comes with the flow platform and has no model
write_verilog -remove_cells {bondpad_70x70} $::env(FOURSTATE_NETLIST)
