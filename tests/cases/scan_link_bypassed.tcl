# ============================================================================
# scan_link_bypassed.tcl
# One scan flop taken out of its chain
# ============================================================================

# expect: FAIL length [0-9]+ against [0-9]+ in the report

proc scan_flop {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL"}]
}

# The first flop fed directly by another flop and feeding a third one is
# skipped: the third one takes its scan data from the first one's source.
set block [ord::get_db_block]
set bypassed ""
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
    continue
  }
  set source_net [$scan_data getNet]
  set driver [$source_net getFirstOutput]
  if {$driver eq "NULL" || ![scan_flop $driver]} {
    continue
  }
  set output_net [[$inst findITerm Q] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  foreach sink [$output_net getITerms] {
    if {[[$sink getMTerm] getName] eq "SCD" && [$sink getInst] ne $inst} {
      $sink disconnect
      $sink connect $source_net
      set bypassed [$inst getName]
      break
    }
  }
  if {$bypassed ne ""} {
    break
  }
}
if {$bypassed eq ""} {
  utl::error FLW 95 "no scan flop to bypass"
}
puts "scan flop bypassed: $bypassed"
