# ============================================================================
# finish.tcl
# Filler cells and final views of rbc_chip
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_libs slow
read_db $flow_dir/slew_eco.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The postroute stage routes its changed nets again without antenna repair
# (signoff-01: 14 nets over the ratio), so the diodes go in here, each round
# followed by a detailed route of the nets it touched.
set_routing_layers -signal [join $signal_layers -]
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $flow_dir/finish_violations.rpt -verbose 1
}

# Plain fill only. The kit's decap cells break the Metal1 spacing rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Supply pins
# global_connect passes by dont_touch cells, such as the eco stage's
# forwarded-clock delay cells (signoff-01: 26 supply pins on no net), so
# each supply pin left without a net is joined to its rail here.
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      $inst setDoNotTouch $held
      incr joined
    }
  }
}
puts "supply pins joined: $joined"

# Net names
# insert_buffer gives some clock leaf nets the name of their buffer, and a
# Verilog module cannot hold a net and an instance of one name.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed: $renamed"

report_design_area
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v
