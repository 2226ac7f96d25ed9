// ============================================================================
// pad_cells.v
// Functional pad cells for the Verilator builds
// ============================================================================

// The kit's pad models declare every pad pin inout, which Verilator refuses
// on a chip input, so the functions of the kit's Liberty are written here.

module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadInOut16mA (inout wire pad, output wire p2c, input wire c2p, input wire c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule
