# ============================================================================
# routed_lockup_other_clock.tcl
# Chain 0 lockup latch clocked from the routed io_clk tree
# ============================================================================

# expect: FAIL scan-chains .*chain 0: lockup latch is not clocked with its last flop

set block [ord::get_db_block]
set latch [$block findInst scan_lockup0]
set gate  [$latch findITerm GATE_N]
set other ""
foreach net [$block getNets] {
  if {[string match *io_clk* [$net getName]] && [$net getSigType] eq "CLOCK"} {
    set other $net
    break
  }
}
if {$other eq ""} {
  utl::error FLW 91 "no io_clk net found"
}
$gate disconnect
$gate connect $other
