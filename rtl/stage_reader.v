// ============================================================================
// stage_reader.v
// Word prefetch from a staging buffer for outgoing data
// ============================================================================

module stage_reader (
  input  wire        clk,
  input  wire        rst_n,

  // Control
  input  wire        start,
  input  wire        two_sectors,

  // Staging read requests, registered by the owner
  output wire        request,
  output wire [7:0]  address,
  input  wire        grant,
  input  wire [31:0] rdata,

  // Byte stream
  output wire        head_valid,
  output wire [7:0]  head_byte,
  input  wire        take_byte
);

reg  [8:0]  next_word;
reg  [8:0]  word_limit;
reg  [2:0]  flight;
reg  [1:0]  stored;
reg  [31:0] word0;
reg  [31:0] word1;
reg  [1:0]  lane;
wire [1:0]  in_flight;
wire        arrive;
wire        pop;

assign in_flight = {1'b0, flight[0]} + {1'b0, flight[1]} + {1'b0, flight[2]};
assign arrive    = flight[2];
assign pop       = take_byte & (lane == 2'd3);

// Two words at most, buffered or on their way
assign request = (next_word != word_limit) & ({1'b0, stored} + {1'b0, in_flight} < 3'd2);
assign address = next_word[7:0];

// ----------------------------------------------------------------------------
// Requests and read pipeline
// ----------------------------------------------------------------------------

// A grant is registered into the port B request flops, the macro samples them
// one cycle later and the wrapper registers its output one cycle after that.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    next_word  <= 9'd0;
    word_limit <= 9'd0;
    flight     <= 3'd0;
  end else if (start) begin
    next_word  <= 9'd0;
    word_limit <= two_sectors ? 9'd256 : 9'd128;
    flight     <= 3'd0;
  end else begin
    flight <= {flight[1:0], grant & request};
    if (grant & request)
      next_word <= next_word + 9'd1;
  end
end

// ----------------------------------------------------------------------------
// Two-word queue
// ----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    stored <= 2'd0;
    lane   <= 2'd0;
  end else if (start) begin
    stored <= 2'd0;
    lane   <= 2'd0;
  end else begin
    if (take_byte)
      lane <= lane + 2'd1;
    case ({arrive, pop})
      2'b10:   stored <= stored + 2'd1;
      2'b01:   stored <= stored - 2'd1;
      default: stored <= stored;
    endcase
  end
end

always @(posedge clk) begin
  if (pop) begin
    if (arrive && stored == 2'd1)
      word0 <= rdata;
    else
      word0 <= word1;
  end else if (arrive && stored == 2'd0) begin
    word0 <= rdata;
  end
  if (arrive && (stored == 2'd1 && !pop || stored == 2'd2 && pop))
    word1 <= rdata;
end

assign head_valid = (stored != 2'd0);
assign head_byte  = (lane == 2'd0) ? word0[31:24] :
                    (lane == 2'd1) ? word0[23:16] :
                    (lane == 2'd2) ? word0[15:8]  :
                                     word0[7:0];

endmodule
