# ============================================================================
# sdc_unmatched_pin.sdc
# Functional constraints with an exception on a missing pin
# ============================================================================

# expect: constraints that match nothing

source constraints/func.sdc

set_false_path -hold -to [get_pins u_core.u_cmd_table.no_such_register/D]
