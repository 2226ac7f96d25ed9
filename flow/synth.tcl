# ============================================================================
# synth.tcl
# Yosys synthesis of rbc_chip to SG13G2 cells
# ============================================================================

yosys -import
source flow/kit.tcl

set out_dir      $::env(FLOW_DIR)
set rtl_files    $::env(RTL_FILES)
set top          rbc_chip
set period_ps    7299
set abc_driver   sg13g2_buf_4
set abc_load_ff  6.0

# ----------------------------------------------------------------------------
# Libraries and RTL
# ----------------------------------------------------------------------------

# Pads and SRAMs stay black boxes. They are never handed to dfflibmap or abc,
# so that neither can use an input pad as a buffer.
set lib_slow [stdcell_lib slow]
read_liberty -overwrite -setattr liberty_cell -lib $lib_slow {*}[macro_libs slow]

set slang_args [list --top $top --ignore-assertions]
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$rtl_files

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top -flatten -run :fine
synth -top $top -run fine:
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $synth_dont_use_cells {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $lib_slow {*}$dont_use
opt
setundef -zero

# The area recipe with gate sizing gave shorter paths on this kit than the
# delay recipe, at about 5% more area.
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr

set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -liberty $lib_slow {*}$dont_use -constr $constr_file -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ----------------------------------------------------------------------------
# Buffer removal
# ----------------------------------------------------------------------------

# Placement repair buffers the nets again from real wire loads, so the
# buffers that abc added for its own load model are taken out here.
tee -q -o $out_dir/synth_stat_abc.txt stat -liberty $lib_slow

set buffer_map $out_dir/unbuffer.v
set map [open $buffer_map w]
foreach size {1 2 4 8 16} {
  puts $map "module sg13g2_buf_$size (input A, output X); assign X = A; endmodule"
}
close $map
techmap -map $buffer_map t:sg13g2_buf_*
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat -liberty $lib_slow

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
