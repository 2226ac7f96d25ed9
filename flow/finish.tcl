# ============================================================================
# finish.tcl
# Filler cells and final views of rbc_chip
# ============================================================================

source flow/kit.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_libs slow
read_db $flow_dir/postroute.odb

# Plain fill only. The kit's decap cells break the Metal1 spacing rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Net names
# insert_buffer gives some clock leaf nets the name of their buffer, and a
# Verilog module cannot hold a net and an instance of one name.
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

report_design_area
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v
