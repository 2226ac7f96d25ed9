# ============================================================================
# settings_short_keepout.tcl
# Flow settings with a keep-out of 10% of the core width
# ============================================================================

# expect: FAIL settings .*keep-out fraction

set keepout_fraction 0.10
