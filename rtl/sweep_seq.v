// ============================================================================
// sweep_seq.v
// Scrub and rebuild walk over member windows
// ============================================================================

module sweep_seq (
  input  wire        clk,
  input  wire        rst_n,

  // Control and configuration
  input  wire        start_request,
  input  wire        stop_request,
  input  wire        mode_write,
  input  wire        position_write,
  input  wire        end_write,
  input  wire [31:0] write_data,
  input  wire        failed_valid,
  input  wire        start_blocked,
  input  wire        abandon,
  input  wire        spare_failed,
  input  wire [7:0]  share,

  output wire        busy,
  output reg         started,
  output reg  [1:0]  mode,
  output reg  [31:0] position,
  output reg  [31:0] end_position,
  output reg  [31:0] mismatch_count,
  output reg  [31:0] mismatch_last,
  output reg  [31:0] bad_count,
  output reg  [31:0] bad_last,
  output reg         rebuild_complete,
  output reg         alert_done,
  output reg         alert_mismatch,
  output reg         alert_unreadable,

  // Region map
  output reg         clear_request,
  input  wire        map_clearing,
  output wire        set_valid,
  input  wire        set_ready,
  output wire [7:0]  set_row,
  output wire [5:0]  set_bit,

  // Stripe order
  output wire        window_request,
  output wire [24:0] window_stripe,
  input  wire        window_open,
  output reg         window_close,

  // Sweep slot
  output wire [30:0] window_index,
  output wire        rebuild,
  input  wire        slot_ready,
  input  wire        slot_done,
  input  wire        slot_mismatch,
  input  wire        slot_bad,
  input  wire        slot_write_failed
);

localparam S_IDLE       = 3'd0;
localparam S_CLEAR      = 3'd1;
localparam S_CLEAR_WAIT = 3'd2;
localparam S_SETTLE     = 3'd3;
localparam S_NEXT       = 3'd4;
localparam S_REQUEST    = 3'd5;

// Completion of the oldest window under way
localparam R_WAIT   = 2'd0;
localparam R_SET    = 2'd1;
localparam R_CLOSE  = 2'd2;
localparam R_SETTLE = 2'd3;

reg [2:0]  state;
reg [1:0]  retire;
reg [1:0]  windows;
reg [31:0] next_window;
reg        at_end;
reg        stop_pending;
reg        region_clean;

wire       region_last;
wire       starting;
wire       opened;
wire       closing;

// Two windows can be under way. SWEEP_POS is the older one, and the next
// window opens at next_window once the slot can take it.
assign busy           = (state != S_IDLE);
assign rebuild        = mode[0];
assign window_index   = next_window[30:0];
assign window_stripe  = next_window[30:6];
assign window_request = (state == S_REQUEST);
assign region_last    = (&position[16:0]);
assign set_valid      = (retire == R_SET);
assign set_row        = position[30:23];
assign set_bit        = position[22:17];
assign opened         = (state == S_REQUEST) & window_open;
assign closing        = (retire == R_CLOSE);

// A rebuild needs a failed member; nothing starts during the MBIST fence
assign starting = start_request & (state == S_IDLE) & ~start_blocked & (~mode[0] | failed_valid);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    at_end <= 1'b0;
  else
    at_end <= (next_window >= end_position);
end

// Counter increments are computed ahead in registers, each in two halves
// with the carry between them registered too. The results are ready two
// cycles after a counter moves. The retire steps keep two moves of one
// counter at least three cycles apart.
reg [15:0] position_low_next;
reg [15:0] position_high_next;
reg        position_low_full;
reg [15:0] window_low_next;
reg [15:0] window_high_next;
reg        window_low_full;
reg        mismatch_low_full;
reg        bad_low_full;
reg [31:0] mismatch_next;
reg [31:0] bad_next;

wire [31:0] position_next;
wire [31:0] window_next;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    position_low_next  <= 16'd1;
    position_high_next <= 16'd1;
    position_low_full  <= 1'b0;
    window_low_next    <= 16'd1;
    window_high_next   <= 16'd1;
    window_low_full    <= 1'b0;
    mismatch_low_full  <= 1'b0;
    bad_low_full       <= 1'b0;
    mismatch_next      <= 32'd1;
    bad_next           <= 32'd1;
  end else begin
    position_low_next  <= position[15:0] + 16'd1;
    position_high_next <= position[31:16] + 16'd1;
    position_low_full  <= &position[15:0];
    window_low_next    <= next_window[15:0] + 16'd1;
    window_high_next   <= next_window[31:16] + 16'd1;
    window_low_full    <= &next_window[15:0];
    mismatch_low_full  <= &mismatch_count[15:0];
    bad_low_full       <= &bad_count[15:0];
    mismatch_next      <= {mismatch_count[31:16] + {15'd0, mismatch_low_full}, mismatch_count[15:0] + 16'd1};
    bad_next           <= {bad_count[31:16] + {15'd0, bad_low_full}, bad_count[15:0] + 16'd1};
  end
end

assign position_next = {position_low_full ? position_high_next : position[31:16], position_low_next};
assign window_next   = {window_low_full ? window_high_next : next_window[31:16], window_low_next};

// A window can complete while the one before it still waits for its map
// bit, so one result is kept until the retire steps are free.
reg held_valid;
reg held_mismatch;
reg held_bad;
reg held_write_failed;

wire result_valid;
wire result_mismatch;
wire result_bad;
wire result_write_failed;

assign result_valid        = (retire == R_WAIT) & (held_valid | slot_done);
assign result_mismatch     = held_valid ? held_mismatch     : slot_mismatch;
assign result_bad          = held_valid ? held_bad          : slot_bad;
assign result_write_failed = held_valid ? held_write_failed : slot_write_failed;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    held_valid        <= 1'b0;
    held_mismatch     <= 1'b0;
    held_bad          <= 1'b0;
    held_write_failed <= 1'b0;
  end else if (slot_done & ((retire != R_WAIT) | held_valid)) begin
    held_valid        <= 1'b1;
    held_mismatch     <= slot_mismatch;
    held_bad          <= slot_bad;
    held_write_failed <= slot_write_failed;
  end else if (result_valid) begin
    held_valid <= 1'b0;
  end
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    state            <= S_IDLE;
    retire           <= R_WAIT;
    windows          <= 2'd0;
    mode             <= 2'd0;
    position         <= 32'd0;
    next_window      <= 32'd0;
    end_position     <= 32'h8000_0000;
    mismatch_count   <= 32'd0;
    mismatch_last    <= 32'd0;
    bad_count        <= 32'd0;
    bad_last         <= 32'd0;
    rebuild_complete <= 1'b0;
    alert_done       <= 1'b0;
    alert_mismatch   <= 1'b0;
    alert_unreadable <= 1'b0;
    clear_request    <= 1'b0;
    window_close     <= 1'b0;
    stop_pending     <= 1'b0;
    region_clean     <= 1'b1;
    started          <= 1'b0;
  end else begin
    started          <= 1'b0;
    alert_done       <= 1'b0;
    alert_mismatch   <= 1'b0;
    alert_unreadable <= 1'b0;
    clear_request    <= 1'b0;
    window_close     <= 1'b0;

    // Configuration holds still while the sweep runs
    if (state == S_IDLE) begin
      if (mode_write)
        mode <= write_data[1:0];
      if (position_write)
        position <= write_data;
      if (end_write)
        end_position <= write_data;
    end

    if (stop_request & busy)
      stop_pending <= 1'b1;

    // A failed spare or a new failure ends the rebuild once the windows under
    // way have completed, and no region bit is set from then on.
    if (abandon & busy & mode[0]) begin
      stop_pending <= 1'b1;
      region_clean <= 1'b0;
    end

    if (opened & ~closing)
      windows <= windows + 2'd1;
    if (closing & ~opened)
      windows <= windows - 2'd1;

    // ------------------------------------------------------------------------
    // Window opening
    // ------------------------------------------------------------------------

    case (state)
      // A resumed rebuild keeps the record of the region it starts in, unless
      // it starts at the region's first window.
      S_IDLE: begin
        stop_pending <= 1'b0;
        if (starting) begin
          started          <= 1'b1;
          mismatch_count   <= 32'd0;
          bad_count        <= 32'd0;
          rebuild_complete <= 1'b0;
          next_window      <= position;
          if (mode[0] & (~mode[1] | (position[16:0] == 17'd0)))
            region_clean <= 1'b1;
          if (mode == 2'b01) begin
            state         <= S_CLEAR;
            position      <= 32'd0;
            next_window   <= 32'd0;
            clear_request <= 1'b1;
          end else begin
            state <= S_SETTLE;
          end
        end
      end

      // The end compare is registered, so it sees the new window one cycle
      // after a move.
      S_SETTLE: begin
        state <= S_NEXT;
      end

      S_CLEAR: begin
        state <= S_CLEAR_WAIT;
      end

      S_CLEAR_WAIT: begin
        if (!map_clearing)
          state <= S_SETTLE;
      end

      // The sweep ends once no window is under way. A share of zero parks it
      // between windows.
      S_NEXT: begin
        if (stop_pending | at_end) begin
          if ((windows == 2'd0) & (retire == R_WAIT)) begin
            state <= S_IDLE;
            if (!stop_pending) begin
              alert_done <= 1'b1;
              if (mode[0])
                rebuild_complete <= 1'b1;
            end
          end
        end else if ((share != 8'd0) & slot_ready & (windows != 2'd2)) begin
          state <= S_REQUEST;
        end
      end

      default: begin
        if (window_open) begin
          state       <= S_SETTLE;
          next_window <= window_next;
        end
      end
    endcase

    // ------------------------------------------------------------------------
    // Window completion, in window order
    // ------------------------------------------------------------------------

    case (retire)
      R_WAIT: begin
        if (result_valid) begin
          if (result_mismatch) begin
            mismatch_count <= mismatch_next;
            mismatch_last  <= position;
            alert_mismatch <= 1'b1;
          end
          if (result_bad) begin
            bad_count        <= bad_next;
            bad_last         <= position;
            alert_unreadable <= 1'b1;
          end
          if (mode[0] & region_last & region_clean & ~result_bad & ~result_write_failed & ~abandon)
            retire <= R_SET;
          else
            retire <= R_CLOSE;
          if (mode[0] & (result_bad | result_write_failed))
            region_clean <= 1'b0;
        end
      end

      // The bit is handed to the map before the window lets younger steps in
      R_SET: begin
        if (set_ready | abandon)
          retire <= R_CLOSE;
      end

      R_CLOSE: begin
        retire       <= R_SETTLE;
        window_close <= 1'b1;
        position     <= position_next;
        if (mode[0] & region_last)
          region_clean <= 1'b1;
      end

      default: begin
        retire <= R_WAIT;
      end
    endcase

    // A spare that fails, with the sweep busy or idle, withholds the bit of
    // the region under way and of the region that a resumed rebuild starts in.
    if (spare_failed)
      region_clean <= 1'b0;
  end
end

endmodule
