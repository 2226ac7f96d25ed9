# ============================================================================
# finish.tcl
# Filler cells and final views of rbc_chip
# ============================================================================

source flow/kit.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_libs slow
read_db $flow_dir/drt.odb

# Plain fill only. The kit's decap cells break the Metal1 spacing rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

report_design_area
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v
