# ============================================================================
# sdc_core_clock_only.sdc
# Constraints that clock only core_clk
# ============================================================================

# expect: [0-9]+ unconstrained endpoints

create_clock -name core_clk -period 7.299 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
