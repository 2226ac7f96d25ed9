# ============================================================================
# cell_dump.tcl
# Instance list of one flow database
# ============================================================================

# Writes one line per instance: name, master, master type and area in um2.
# Run as: openroad -exit scripts/cell_dump.tcl, with CHECK_DB and DUMP_OUT.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out [format "%s %s %s %.4f" [$inst getName] [$master getName] [$master getType] \
    [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]]
}
close $out
