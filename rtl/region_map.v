// ============================================================================
// region_map.v
// Rebuilt-region bitmap with lookup pipeline
// ============================================================================

module region_map (
  input  wire        clk,
  input  wire        rst_n,

  // Lookup, loaded on the edge that registers the step
  input  wire        lookup_valid,
  input  wire        lookup_slot,
  input  wire [7:0]  lookup_row,
  input  wire [5:0]  lookup_bit,
  output reg         result_valid,
  output reg         result_slot,
  output reg         result_bit,

  // Single-bit set from the sweep
  input  wire        set_valid,
  output wire        set_ready,
  input  wire [7:0]  set_row,
  input  wire [5:0]  set_bit,

  // Whole-map clear, with or without refusing new commands meanwhile
  input  wire        clear_start,
  input  wire        clear_refuse,
  output wire        clearing,
  output wire        refusing,

  // Every set and clear, on the edge at which it is requested
  output wire        update_valid,
  output wire        update_clear,
  output wire [13:0] update_region,

  input  wire [15:0] bist_bus,
  output wire        bist_fail
);

// ----------------------------------------------------------------------------
// Pending set and clear state
// ----------------------------------------------------------------------------

reg       set_pending;
reg [7:0] pending_row;
reg [5:0] pending_bit;
reg       clear_active;
reg       clear_refusing;
reg [7:0] clear_row;

wire set_accept;
wire set_issue;
wire clear_issue;

assign set_ready   = ~set_pending;
assign set_accept  = set_valid & ~set_pending & ~clear_start;
assign clear_issue = clear_active & ~lookup_valid;
assign set_issue   = set_pending & ~lookup_valid & ~clear_active;
assign clearing    = clear_active;
assign refusing    = clear_active & clear_refusing;

assign update_valid  = set_accept | clear_start;
assign update_clear  = clear_start;
assign update_region = {set_row, set_bit};

// The map powers up random, so the clear runs straight out of reset
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    clear_active   <= 1'b1;
    clear_refusing <= 1'b1;
    clear_row      <= 8'd0;
  end else if (clear_start) begin
    clear_active   <= 1'b1;
    clear_refusing <= clear_refuse | (clear_active & clear_refusing);
    clear_row      <= 8'd0;
  end else if (clear_issue) begin
    clear_row <= clear_row + 8'd1;
    if (clear_row == 8'd255)
      clear_active <= 1'b0;
  end
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    set_pending <= 1'b0;
    pending_row <= 8'd0;
    pending_bit <= 6'd0;
  end else if (clear_start) begin
    set_pending <= 1'b0;
  end else if (set_accept) begin
    set_pending <= 1'b1;
    pending_row <= set_row;
    pending_bit <= set_bit;
  end else if (set_issue) begin
    set_pending <= 1'b0;
  end
end

// ----------------------------------------------------------------------------
// SRAM request register
// ----------------------------------------------------------------------------

reg        ram_en;
reg        ram_write;
reg [7:0]  ram_addr;
reg [63:0] ram_wdata;
reg [63:0] ram_wmask;

wire [63:0] pending_mask;

assign pending_mask = 64'd1 << pending_bit;

// Lookups win the port, so the step's decision latency is fixed
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    ram_en    <= 1'b0;
    ram_write <= 1'b0;
    ram_addr  <= 8'd0;
    ram_wdata <= 64'd0;
    ram_wmask <= 64'd0;
  end else begin
    ram_en    <= lookup_valid | clear_active | set_pending;
    ram_write <= ~lookup_valid;
    if (lookup_valid) begin
      ram_addr <= lookup_row;
    end else if (clear_active) begin
      ram_addr  <= clear_row;
      ram_wdata <= 64'd0;
      ram_wmask <= {64{1'b1}};
    end else if (set_pending) begin
      ram_addr  <= pending_row;
      ram_wdata <= {64{1'b1}};
      ram_wmask <= pending_mask;
    end
  end
end

wire [63:0] ram_rdata;

sram_1p_256x64 u_map_ram (
  .clk       (clk),
  .rst_n     (rst_n),
  .en        (ram_en),
  .write     (ram_write),
  .addr      (ram_addr),
  .wdata     (ram_wdata),
  .wmask     (ram_wmask),
  .rdata     (ram_rdata),
  .bist_bus  (bist_bus),
  .bist_fail (bist_fail)
);

// ----------------------------------------------------------------------------
// Lookup pipeline
// ----------------------------------------------------------------------------

// A set still pending when the lookup is registered has not reached the
// array before the read, so it is carried along and merged at the end. A
// clear drops a set still pending, since the bit it sets is no longer true.
wire lookup_bypass;

assign lookup_bypass = (set_pending & (pending_row == lookup_row) & (pending_bit == lookup_bit)) |
                       (set_accept & (set_row == lookup_row) & (set_bit == lookup_bit));

reg       pipe1_valid;
reg       pipe1_slot;
reg [5:0] pipe1_bit;
reg       pipe1_bypass;
reg       pipe2_valid;
reg       pipe2_slot;
reg [5:0] pipe2_bit;
reg       pipe2_bypass;
reg       pipe3_valid;
reg       pipe3_slot;
reg [5:0] pipe3_bit;
reg       pipe3_bypass;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    pipe1_valid  <= 1'b0;
    pipe1_slot   <= 1'b0;
    pipe1_bit    <= 6'd0;
    pipe1_bypass <= 1'b0;
    pipe2_valid  <= 1'b0;
    pipe2_slot   <= 1'b0;
    pipe2_bit    <= 6'd0;
    pipe2_bypass <= 1'b0;
    pipe3_valid  <= 1'b0;
    pipe3_slot   <= 1'b0;
    pipe3_bit    <= 6'd0;
    pipe3_bypass <= 1'b0;
    result_valid <= 1'b0;
    result_slot  <= 1'b0;
    result_bit   <= 1'b0;
  end else begin
    pipe1_valid  <= lookup_valid;
    pipe1_slot   <= lookup_slot;
    pipe1_bit    <= lookup_bit;
    pipe1_bypass <= lookup_bypass;
    pipe2_valid  <= pipe1_valid;
    pipe2_slot   <= pipe1_slot;
    pipe2_bit    <= pipe1_bit;
    pipe2_bypass <= pipe1_bypass;
    pipe3_valid  <= pipe2_valid;
    pipe3_slot   <= pipe2_slot;
    pipe3_bit    <= pipe2_bit;
    pipe3_bypass <= pipe2_bypass;
    result_valid <= pipe3_valid;
    result_slot  <= pipe3_slot;
    result_bit   <= ram_rdata[pipe3_bit] | pipe3_bypass;
  end
end

endmodule
