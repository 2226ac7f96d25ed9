// ============================================================================
// mbist_ctrl.v
// March C- controller for all nine SRAM macros
// ============================================================================

module mbist_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  output wire        busy,
  output wire        done,
  output wire [8:0]  result,
  output wire [15:0] cycles,
  output wire [15:0] bist_bus,
  input  wire [8:0]  bist_fail
);

// BIST bus fields
localparam BIST_ACCESS = 8;
localparam BIST_WRITE  = 9;
localparam BIST_DATA   = 10;
localparam BIST_PORT_B = 11;
localparam BIST_SELECT = 12;
localparam BIST_CLEAR  = 13;

// Sequencer states
localparam STATE_IDLE  = 2'd0;
localparam STATE_CLEAR = 2'd1;
localparam STATE_MARCH = 2'd2;
localparam STATE_DRAIN = 2'd3;

// Cycles from the last operation until every compare has landed
localparam DRAIN_CYCLES = 4'd8;

// ----------------------------------------------------------------------------
// March C- element table
// ----------------------------------------------------------------------------

// Elements 0 to 5: w0 / r0 w1 up / r1 w0 up / r0 w1 down / r1 w0 down / r0
reg  [1:0]  state;
reg  [2:0]  element;
reg         second_op;
reg  [7:0]  address;
reg         port_b;
reg  [3:0]  drain_count;

wire        two_ops;
wire        descending;
wire        op_write;
wire        op_data;
wire        last_op;
wire        last_address;
wire        last_element;

assign two_ops      = (element != 3'd0) && (element != 3'd5);
assign descending   = (element == 3'd3) || (element == 3'd4);
assign op_write     = (element == 3'd0) || second_op;
assign op_data      = (element == 3'd0) ? 1'b0 :
                      (element == 3'd5) ? 1'b0 :
                      ~(element[0] ^ second_op);
assign last_op      = ~two_ops | second_op;
assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
assign last_element = (element == 3'd5);

// ----------------------------------------------------------------------------
// Sequencer
// ----------------------------------------------------------------------------

reg done_q;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    state       <= STATE_IDLE;
    element     <= 3'd0;
    second_op   <= 1'b0;
    address     <= 8'd0;
    port_b      <= 1'b0;
    drain_count <= 4'd0;
    done_q      <= 1'b0;
  end else begin
    done_q <= 1'b0;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state     <= STATE_CLEAR;
          element   <= 3'd0;
          second_op <= 1'b0;
          address   <= 8'd0;
          port_b    <= 1'b0;
        end
      end
      STATE_CLEAR: begin
        state <= STATE_MARCH;
      end
      STATE_MARCH: begin
        if (!last_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!last_address) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (!last_element) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else if (!port_b) begin
            port_b  <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
          end else begin
            state       <= STATE_DRAIN;
            drain_count <= DRAIN_CYCLES;
          end
        end
      end
      default: begin
        drain_count <= drain_count - 4'd1;
        if (drain_count == 4'd1) begin
          state  <= STATE_IDLE;
          done_q <= 1'b1;
        end
      end
    endcase
  end
end

// ----------------------------------------------------------------------------
// Bus register
// ----------------------------------------------------------------------------

reg [15:0] bus_q;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    bus_q <= 16'd0;
  end else begin
    bus_q <= 16'd0;
    case (state)
      STATE_CLEAR: begin
        bus_q[BIST_SELECT] <= 1'b1;
        bus_q[BIST_CLEAR]  <= 1'b1;
      end
      STATE_MARCH: begin
        bus_q[7:0]         <= address;
        bus_q[BIST_ACCESS] <= 1'b1;
        bus_q[BIST_WRITE]  <= op_write;
        bus_q[BIST_DATA]   <= op_data;
        bus_q[BIST_PORT_B] <= port_b;
        bus_q[BIST_SELECT] <= 1'b1;
      end
      STATE_DRAIN: begin
        bus_q[BIST_SELECT] <= 1'b1;
      end
      default: begin
        bus_q <= 16'd0;
      end
    endcase
  end
end

assign bist_bus = bus_q;

// ----------------------------------------------------------------------------
// Result and cycle count
// ----------------------------------------------------------------------------

reg [8:0]  result_q;
reg [15:0] cycle_count;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    result_q    <= 9'd0;
    cycle_count <= 16'd0;
  end else begin
    if (state == STATE_IDLE && start)
      cycle_count <= 16'd1;
    else if (state != STATE_IDLE && cycle_count != 16'hFFFF)
      cycle_count <= cycle_count + 16'd1;

    if (state == STATE_DRAIN && drain_count == 4'd1)
      result_q <= bist_fail;
  end
end

assign busy   = (state != STATE_IDLE);
assign done   = done_q;
assign result = result_q;
assign cycles = cycle_count;

endmodule
