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

proc stdcell_lib {corner} {
  set suffix [dict get $::corner_suffix $corner stdcell]
  return $::kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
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
