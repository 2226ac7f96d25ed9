// ============================================================================
// tx_clock_delay.v
// Fixed delay of the forwarded port clock
// ============================================================================

module tx_clock_delay (
  input  wire clk,
  output wire clk_delayed
);

wire stage1;
wire stage2;
wire stage3;

// Four delay cells (about 1.55 ns typical) centre the output change in the port window
(* keep *) sg13g2_dlygate4sd3_1 u_delay0 (.A(clk),    .X(stage1));
(* keep *) sg13g2_dlygate4sd3_1 u_delay1 (.A(stage1), .X(stage2));
(* keep *) sg13g2_dlygate4sd3_1 u_delay2 (.A(stage2), .X(stage3));
(* keep *) sg13g2_dlygate4sd3_1 u_delay3 (.A(stage3), .X(clk_delayed));

endmodule
