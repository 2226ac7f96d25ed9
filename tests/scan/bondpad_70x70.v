// ============================================================================
// bondpad_70x70.v
// Empty model of the bond pad, which has no logic
// ============================================================================

module bondpad_70x70 (
  inout wire pad
);

endmodule
