# ============================================================================
# scan_outputs_swapped.tcl
# Scan outputs of chains 2 and 5 crossed
# ============================================================================

# expect: chain 2 .*FAIL .*chain 5 .*FAIL

set block  [ord::get_db_block]
set first  [[$block findInst u_scan_out_mux2] findITerm A1]
set second [[$block findInst u_scan_out_mux5] findITerm A1]
set first_net  [$first getNet]
set second_net [$second getNet]

# The routed flow holds each chain's output wire, so the spoiled copy frees
# them first.
$first_net setDoNotTouch 0
$second_net setDoNotTouch 0
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan outputs crossed: [$first_net getName] and [$second_net getName]"
