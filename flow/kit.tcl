# ============================================================================
# kit.tcl
# IHP SG13G2 views read by every stage
# ============================================================================

set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

# The bond pad abstract ships with the flow platform only, not with the kit.
set tech_lef  $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_ref/sg13g2_io/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend cell_lefs $kit_ref/sg13g2_sram/lef/$master.lef
}

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

set corner_suffix [dict create \
  slow    {stdcell slow_1p08V_125C  sram slow_1p08V_125C  io slow_1p08V_3p0V_125C} \
  fast    {stdcell fast_1p32V_m40C  sram fast_1p32V_m55C  io fast_1p32V_3p6V_m40C} \
  typical {stdcell typ_1p20V_25C    sram typ_1p20V_25C    io typ_1p2V_3p3V_25C}]

# The standard cells' Liberty is the flow platform's (revision 0.1.3), the one
# that sign-off reads. The kit's revision 0.1.4 gives input pins capacitance
# ranges, which made every stage's slow-corner setup about 0.15 ns more
# pessimistic than sign-off's (run record flow-signoff-01).
proc stdcell_lib {corner} {
  set suffix [dict get $::corner_suffix $corner stdcell]
  return $::platform_dir/lib/sg13g2_stdcell_$suffix.lib
}

proc macro_libs {corner} {
  set suffix [dict get $::corner_suffix $corner sram]
  set libs {}
  foreach master $::sram_masters {
    lappend libs $::kit_ref/sg13g2_sram/lib/${master}_$suffix.lib
  }
  lappend libs $::kit_ref/sg13g2_io/lib/sg13g2_io_[dict get $::corner_suffix $corner io].lib
  return $libs
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set tie_high    {sg13g2_tiehi L_HI}
set tie_low     {sg13g2_tielo L_LO}
set lockup_cell sg13g2_dllrq_1

set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# Synthesis maps every flop to sg13g2_dfrbp_1, whose scan twin is the one
# that scan_replace is given.
set synth_dont_use_cells [concat $dont_use_cells {
  sg13g2_dfrbpq_1
  sg13g2_dfrbpq_2
  sg13g2_sdfbbp_1
  sg13g2_sdfrbp_1
  sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1
  sg13g2_sdfrbpq_2
}]

# ----------------------------------------------------------------------------
# OpenROAD session set-up
# ----------------------------------------------------------------------------

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

proc read_libs {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [stdcell_lib $corner] [macro_libs $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [stdcell_lib $corners] [macro_libs $corners]] {
      read_liberty $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Extraction at the sign-off corners
# ----------------------------------------------------------------------------

# Sign-off extracts once with the kit's pattern rules and its own via
# resistances, and scales the wire capacitance by corner: its SPEF files
# carry a capacitance unit of 1.12 pF at slow and 0.88 pF at fast, with the
# resistance unchanged (run signoff-02). The flow extracts the same way, so
# that its repairs see the slack that sign-off sees.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance   {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_cap_scale {slow 1.12 typical 1.0 fast 0.88}

# insert_buffer gives some clock leaf nets the name of their buffer, and
# SPEF reads such a net's nodes as the instance's pins, so those nets are
# renamed before any SPEF is written.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed: $renamed"
}

# Extraction reorders the wires, and the detailed router then rejects them
# (DRT-1010), so a session that extracts must not route or write the
# database afterwards.
proc extract_signoff {spef} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  rename_instance_named_nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
}

# The extraction does not annotate the timer in this build, so a corner's
# copy of the SPEF, with its capacitance unit scaled, is read back.
# Corner names are those of read_libs (slow, typical, fast).
proc read_corner_spef {spef corner {scene ""}} {
  set scale  [dict get $::corner_cap_scale $corner]
  set scaled [file rootname $spef]_$corner.spef
  set found  0
  set in  [open $spef r]
  set out [open $scaled w]
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line match value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$found} {
    error "read_corner_spef: no C_UNIT line in $spef"
  }
  if {$scene eq ""} {
    read_spef $scaled
  } else {
    read_spef -corner $scene $scaled
  }
  report_parasitic_annotation
  return $scaled
}
