# ============================================================================
# settings_short_keepout.tcl
# Keep-out cut to 10% of the core width
# ============================================================================

# expect: FAIL settings .*keep-out fraction

set keepout_fraction 0.10
