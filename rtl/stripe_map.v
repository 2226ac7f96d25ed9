// ============================================================================
// stripe_map.v
// Host LBA to stripe members and member LBA
// ============================================================================

module stripe_map (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        in_valid,
  input  wire        in_slot,
  input  wire [32:0] in_lba,

  output reg         out_valid,
  output reg         out_slot,
  output reg  [1:0]  data_member,
  output reg  [1:0]  parity_member,
  output reg  [1:0]  other_member,
  output reg  [31:0] member_lba
);

// ----------------------------------------------------------------------------
// Residue functions
// ----------------------------------------------------------------------------

function [1:0] add_mod3;
  input [1:0] a;
  input [1:0] b;
  reg   [2:0] sum;
  begin
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd3)
      sum = sum - 3'd3;
    add_mod3 = sum[1:0];
  end
endfunction

function [1:0] digit_mod3;
  input [1:0] digit;
  begin
    digit_mod3 = (digit == 2'd3) ? 2'd0 : digit;
  end
endfunction

// Base-4 digits of a number are its residues mod 3, because 4 = 1 (mod 3)
function [1:0] group_mod3;
  input [7:0] value;
  begin
    group_mod3 = add_mod3(add_mod3(digit_mod3(value[1:0]), digit_mod3(value[3:2])),
                          add_mod3(digit_mod3(value[5:4]), digit_mod3(value[7:6])));
  end
endfunction

// ----------------------------------------------------------------------------
// Stage 1: input register
// ----------------------------------------------------------------------------

reg        stage1_valid;
reg        stage1_slot;
reg [32:0] stage1_lba;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    stage1_valid <= 1'b0;
    stage1_slot  <= 1'b0;
    stage1_lba   <= 33'd0;
  end else begin
    stage1_valid <= in_valid;
    if (in_valid) begin
      stage1_slot <= in_slot;
      stage1_lba  <= in_lba;
    end
  end
end

// ----------------------------------------------------------------------------
// Stage 2: partial residues of the stripe
// ----------------------------------------------------------------------------

wire [24:0] stripe;

assign stripe = stage1_lba[32:8];

wire [1:0] stripe_low_residue;
wire [1:0] stripe_mid_residue;
wire [1:0] stripe_high_residue;

assign stripe_low_residue  = group_mod3(stripe[7:0]);
assign stripe_mid_residue  = group_mod3(stripe[15:8]);
assign stripe_high_residue = add_mod3(group_mod3(stripe[23:16]), {1'b0, stripe[24]});

reg        stage2_valid;
reg        stage2_slot;
reg        stage2_chunk;
reg [31:0] stage2_member_lba;
reg [1:0]  residue_low;
reg [1:0]  residue_mid;
reg [1:0]  residue_high;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    stage2_valid      <= 1'b0;
    stage2_slot       <= 1'b0;
    stage2_chunk      <= 1'b0;
    stage2_member_lba <= 32'd0;
    residue_low       <= 2'd0;
    residue_mid       <= 2'd0;
    residue_high      <= 2'd0;
  end else begin
    stage2_valid <= stage1_valid;
    if (stage1_valid) begin
      stage2_slot       <= stage1_slot;
      stage2_chunk      <= stage1_lba[7];
      stage2_member_lba <= {stripe, stage1_lba[6:0]};
      residue_low       <= stripe_low_residue;
      residue_mid       <= stripe_mid_residue;
      residue_high      <= stripe_high_residue;
    end
  end
end

// ----------------------------------------------------------------------------
// Stage 3: members
// ----------------------------------------------------------------------------

// Left-symmetric rotation: parity on 2 - (s mod 3), data chunk d on
// (parity + 1 + d) mod 3.
wire [1:0] residue;
wire [1:0] parity;
wire [1:0] first_data;
wire [1:0] second_data;

assign residue     = add_mod3(add_mod3(residue_low, residue_mid), residue_high);
assign parity      = 2'd2 - residue;
assign first_data  = add_mod3(parity, 2'd1);
assign second_data = add_mod3(parity, 2'd2);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    out_valid     <= 1'b0;
    out_slot      <= 1'b0;
    data_member   <= 2'd0;
    parity_member <= 2'd0;
    other_member  <= 2'd0;
    member_lba    <= 32'd0;
  end else begin
    out_valid <= stage2_valid;
    if (stage2_valid) begin
      out_slot      <= stage2_slot;
      parity_member <= parity;
      data_member   <= stage2_chunk ? second_data : first_data;
      other_member  <= stage2_chunk ? first_data : second_data;
      member_lba    <= stage2_member_lba;
    end
  end
end

endmodule
