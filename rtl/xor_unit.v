// ============================================================================
// xor_unit.v
// Data mover with XOR through two window SRAMs
// ============================================================================

module xor_unit (
  input  wire         clk,
  input  wire         rst_n,

  // Job
  input  wire         job_valid,
  output wire         job_ready,
  input  wire [1:0]   job_slot,
  input  wire [5:0]   job_source,
  input  wire [5:0]   job_window_dest,
  input  wire [5:0]   job_host_dest,
  input  wire         job_two,
  input  wire         job_check,
  input  wire         job_measure,
  input  wire         host_read_free,
  input  wire         drain_enable,

  output reg  [2:0]   fill_done,
  output reg          fill_nonzero,
  output reg  [2:0]   drain_done,
  output reg  [15:0]  xor_cycles,

  // Staging port A: host write, host read, m0 to m3
  output wire [5:0]   stage_en,
  output wire [5:0]   stage_write,
  output wire [47:0]  stage_addr,
  output wire [191:0] stage_wdata,
  input  wire [191:0] stage_rdata,

  input  wire [15:0]  bist_bus,
  output wire         window0_bist_fail,
  output wire         window1_bist_fail
);

localparam BUF_HOST_WRITE = 0;
localparam BUF_HOST_READ  = 1;

localparam WINDOW_FREE     = 2'd0;
localparam WINDOW_FILLING  = 2'd1;
localparam WINDOW_FULL     = 2'd2;
localparam WINDOW_DRAINING = 2'd3;

// ----------------------------------------------------------------------------
// Window states and job records
// ----------------------------------------------------------------------------

reg [1:0] window_state [0:1];
reg       window_held  [0:1];
reg [1:0] window_slot  [0:1];
reg [5:0] window_wdest [0:1];
reg [5:0] window_hdest [0:1];
reg       window_two   [0:1];

wire [5:0] window_buffers [0:1];

genvar g;

generate
  for (g = 0; g < 2; g = g + 1) begin : g_window_buffers
    assign window_buffers[g] = window_wdest[g] | window_hdest[g] |
                               ((window_hdest[g] != 6'd0) ? 6'd1 << BUF_HOST_WRITE : 6'd0);
  end
endgenerate

// ----------------------------------------------------------------------------
// Fill engine
// ----------------------------------------------------------------------------

reg        fill_active;
reg        fill_window;
reg [1:0]  fill_slot;
reg [5:0]  fill_source;
reg        fill_check;
reg        fill_measure;
reg        fill_two;
reg        fill_direct;
reg [5:0]  fill_wdest;
reg [5:0]  fill_hdest;
reg [7:0]  fill_addr;
reg        fill_issue_done;
reg        fill_issue;
reg        fill_issue_last;
reg [7:0]  fill_issue_addr;
reg        fill_pipe1;
reg        fill_pipe1_last;
reg [7:0]  fill_pipe1_addr;
reg        fill_pipe2;
reg        fill_pipe2_last;
reg [7:0]  fill_pipe2_addr;
reg        fill_finish;
reg [2:0]  fill_drained;
reg        fill_accum;
reg [15:0] fill_cycles;

wire       window_available;
wire       free_window_pick;
wire       fill_start;
wire       fill_next_issue;
wire [5:0] drain_buffers;
wire [5:0] job_dest_buffers;
wire       job_direct;
wire [5:0] fill_buffers;

assign window_available = (window_state[0] == WINDOW_FREE) | (window_state[1] == WINDOW_FREE);
assign free_window_pick = (window_state[0] == WINDOW_FREE) ? 1'b0 : 1'b1;

// A job waits while the drain still uses one of its buffers
assign job_ready       = ~fill_active & window_available & ((job_source & drain_buffers) == 6'd0);
assign fill_start      = job_valid & job_ready;
assign fill_next_issue = fill_active & ~fill_issue_done;

// Destinations that are not also sources are written straight from the fill
// pipe, so the job needs no drain. Host read staging takes data only while
// the previous read step has left it. A rebuilt window always stays in its
// window SRAM, because the spare's buffer may still hold the window before.
assign job_dest_buffers = job_window_dest | job_host_dest;
assign job_direct       = ~job_measure & ((job_dest_buffers & job_source) == 6'd0) &
                          ((job_dest_buffers & drain_buffers) == 6'd0) &
                          (~job_window_dest[BUF_HOST_READ] | host_read_free);
assign fill_buffers     = fill_active ? (fill_source | (fill_direct ? (fill_wdest | fill_hdest) : 6'd0)) : 6'd0;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    fill_active     <= 1'b0;
    fill_window     <= 1'b0;
    fill_slot       <= 2'd0;
    fill_source     <= 6'd0;
    fill_check      <= 1'b0;
    fill_measure    <= 1'b0;
    fill_two        <= 1'b0;
    fill_direct     <= 1'b0;
    fill_wdest      <= 6'd0;
    fill_hdest      <= 6'd0;
    fill_addr       <= 8'd0;
    fill_issue_done <= 1'b0;
    fill_issue      <= 1'b0;
    fill_issue_last <= 1'b0;
    fill_issue_addr <= 8'd0;
  end else begin
    fill_issue      <= 1'b0;
    fill_issue_last <= 1'b0;
    if (fill_start) begin
      fill_active     <= 1'b1;
      fill_window     <= free_window_pick;
      fill_slot       <= job_slot;
      fill_source     <= job_source;
      fill_check      <= job_check;
      fill_measure    <= job_measure;
      fill_two        <= job_two;
      fill_direct     <= job_direct;
      fill_wdest      <= job_window_dest;
      fill_hdest      <= job_host_dest;
      fill_addr       <= 8'd0;
      fill_issue_done <= 1'b0;
    end else if (fill_next_issue) begin
      fill_issue      <= 1'b1;
      fill_issue_addr <= fill_addr;
      fill_issue_last <= (fill_addr == {fill_two, 7'h7F});
      fill_issue_done <= (fill_addr == {fill_two, 7'h7F});
      fill_addr       <= fill_addr + 8'd1;
    end
    if (fill_finish)
      fill_active <= 1'b0;
  end
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    fill_pipe1      <= 1'b0;
    fill_pipe1_last <= 1'b0;
    fill_pipe1_addr <= 8'd0;
    fill_pipe2      <= 1'b0;
    fill_pipe2_last <= 1'b0;
    fill_pipe2_addr <= 8'd0;
    fill_finish     <= 1'b0;
  end else begin
    fill_pipe1      <= fill_issue;
    fill_pipe1_last <= fill_issue_last;
    fill_pipe1_addr <= fill_issue_addr;
    fill_pipe2      <= fill_pipe1;
    fill_pipe2_last <= fill_pipe1_last;
    fill_pipe2_addr <= fill_pipe1_addr;
    fill_finish     <= fill_pipe2_last;
  end
end

// Read data of the sources sits in each stage wrapper's register two cycles
// after the request.
wire [31:0] source_word [0:5];
wire [31:0] xor_word;

generate
  for (g = 0; g < 6; g = g + 1) begin : g_source
    assign source_word[g] = stage_rdata[32*g+31:32*g] & {32{fill_source[g]}};
  end
endgenerate

assign xor_word = source_word[0] ^ source_word[1] ^ source_word[2] ^
                  source_word[3] ^ source_word[4] ^ source_word[5];

// Scrub result and rebuild cycle count
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    fill_accum   <= 1'b0;
    fill_cycles  <= 16'd0;
    xor_cycles   <= 16'd0;
    fill_done    <= 3'd0;
    fill_drained <= 3'd0;
    fill_nonzero <= 1'b0;
  end else begin
    fill_done    <= 3'd0;
    fill_drained <= 3'd0;
    if (fill_start)
      fill_accum <= 1'b0;
    else if (fill_pipe2)
      fill_accum <= fill_accum | (|xor_word);

    // From the cycle of the first source read to that of the last window write
    if (fill_start)
      fill_cycles <= 16'd0;
    else if (fill_issue | fill_pipe1 | fill_pipe2)
      fill_cycles <= fill_cycles + 16'd1;

    if (fill_finish) begin
      fill_done[fill_slot] <= 1'b1;
      if (fill_direct)
        fill_drained[fill_slot] <= 1'b1;
      fill_nonzero         <= fill_accum & fill_check;
      if (fill_measure)
        xor_cycles <= fill_cycles + 16'd1;
    end
  end
end

// ----------------------------------------------------------------------------
// Drain engine
// ----------------------------------------------------------------------------

reg        drain_active;
reg        drain_window;
reg [1:0]  drain_slot;
reg [5:0]  drain_wdest;
reg [5:0]  drain_hdest;
reg        drain_two;
reg [7:0]  drain_addr;
reg        drain_issue_done;
reg        drain_issue;
reg        drain_issue_last;
reg [7:0]  drain_issue_addr;
reg        drain_pipe1;
reg        drain_pipe1_last;
reg [7:0]  drain_pipe1_addr;
reg        drain_pipe2;
reg        drain_pipe2_last;
reg [7:0]  drain_pipe2_addr;
reg        drain_finish;

wire       full_window_pick;
wire       full_window_ready;
wire       drain_start;
wire       drain_next_issue;

// A full window drains once its destinations are free; host read staging is
// free only after the previous read step's data has gone, and a rebuilt
// window only once the sweep slot holds the spare for it.
wire [1:0] drain_ready;

generate
  for (g = 0; g < 2; g = g + 1) begin : g_drain_ready
    assign drain_ready[g] = (window_state[g] == WINDOW_FULL) &
                            ((window_buffers[g] & fill_buffers) == 6'd0) &
                            (~window_wdest[g][BUF_HOST_READ] | host_read_free) &
                            (~window_held[g] | drain_enable);
  end
endgenerate

assign full_window_pick  = ~drain_ready[0];
assign full_window_ready = |drain_ready;
assign drain_start       = ~drain_active & full_window_ready;
assign drain_next_issue  = drain_active & ~drain_issue_done;
assign drain_buffers     = drain_active ? window_buffers[drain_window] : 6'd0;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    drain_active     <= 1'b0;
    drain_window     <= 1'b0;
    drain_slot       <= 2'd0;
    drain_wdest      <= 6'd0;
    drain_hdest      <= 6'd0;
    drain_two        <= 1'b0;
    drain_addr       <= 8'd0;
    drain_issue_done <= 1'b0;
    drain_issue      <= 1'b0;
    drain_issue_last <= 1'b0;
    drain_issue_addr <= 8'd0;
    drain_done       <= 3'd0;
  end else begin
    drain_issue      <= 1'b0;
    drain_issue_last <= 1'b0;
    if (drain_start) begin
      drain_active     <= 1'b1;
      drain_window     <= full_window_pick;
      drain_slot       <= window_slot[full_window_pick];
      drain_wdest      <= window_wdest[full_window_pick];
      drain_hdest      <= window_hdest[full_window_pick];
      drain_two        <= window_two[full_window_pick];
      drain_addr       <= 8'd0;
      drain_issue_done <= 1'b0;
    end else if (drain_next_issue) begin
      drain_issue      <= 1'b1;
      drain_issue_addr <= drain_addr;
      drain_issue_last <= (drain_addr == {drain_two, 7'h7F});
      drain_issue_done <= (drain_addr == {drain_two, 7'h7F});
      drain_addr       <= drain_addr + 8'd1;
    end
    if (drain_finish)
      drain_active <= 1'b0;
    drain_done <= fill_drained;
    if (drain_finish)
      drain_done[drain_slot] <= 1'b1;
  end
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    drain_pipe1      <= 1'b0;
    drain_pipe1_last <= 1'b0;
    drain_pipe1_addr <= 8'd0;
    drain_pipe2      <= 1'b0;
    drain_pipe2_last <= 1'b0;
    drain_pipe2_addr <= 8'd0;
    drain_finish     <= 1'b0;
  end else begin
    drain_pipe1      <= drain_issue;
    drain_pipe1_last <= drain_issue_last;
    drain_pipe1_addr <= drain_issue_addr;
    drain_pipe2      <= drain_pipe1;
    drain_pipe2_last <= drain_pipe1_last;
    drain_pipe2_addr <= drain_pipe1_addr;
    drain_finish     <= drain_pipe2_last;
  end
end

// ----------------------------------------------------------------------------
// Window state
// ----------------------------------------------------------------------------

integer w;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    for (w = 0; w < 2; w = w + 1) begin
      window_state[w] <= WINDOW_FREE;
      window_held[w]  <= 1'b0;
      window_slot[w]  <= 2'd0;
      window_wdest[w] <= 6'd0;
      window_hdest[w] <= 6'd0;
      window_two[w]   <= 1'b0;
    end
  end else begin
    for (w = 0; w < 2; w = w + 1) begin
      if (fill_start & (free_window_pick == w[0])) begin
        window_state[w] <= WINDOW_FILLING;
        window_held[w]  <= job_measure;
        window_slot[w]  <= job_slot;
        window_wdest[w] <= job_window_dest;
        window_hdest[w] <= job_host_dest;
        window_two[w]   <= job_two;
      end
      // A job without destinations (scrub) frees its window at once
      if (fill_finish & (fill_window == w[0]))
        window_state[w] <= (fill_direct | ((window_wdest[w] | window_hdest[w]) == 6'd0)) ? WINDOW_FREE : WINDOW_FULL;
      if (drain_start & (full_window_pick == w[0])) begin
        window_state[w] <= WINDOW_DRAINING;
        window_held[w]  <= 1'b0;
      end
      if (drain_finish & (drain_window == w[0]))
        window_state[w] <= WINDOW_FREE;
    end
  end
end

// ----------------------------------------------------------------------------
// Window SRAM request registers
// ----------------------------------------------------------------------------

integer v;

reg        window_en    [0:1];
reg        window_write [0:1];
reg [7:0]  window_addr  [0:1];
reg [31:0] window_wdata [0:1];

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    for (v = 0; v < 2; v = v + 1) begin
      window_en[v]    <= 1'b0;
      window_write[v] <= 1'b0;
      window_addr[v]  <= 8'd0;
      window_wdata[v] <= 32'd0;
    end
  end else begin
    for (v = 0; v < 2; v = v + 1) begin
      window_en[v]    <= 1'b0;
      window_write[v] <= 1'b0;
      if (fill_pipe2 & (fill_window == v[0])) begin
        window_en[v]    <= 1'b1;
        window_write[v] <= 1'b1;
        window_addr[v]  <= fill_pipe2_addr;
        window_wdata[v] <= xor_word;
      end else if (drain_next_issue & (drain_window == v[0])) begin
        window_en[v]   <= 1'b1;
        window_addr[v] <= drain_addr;
      end
    end
  end
end

wire [31:0] window_rdata [0:1];

sram_1p_256x32 u_window0 (
  .clk       (clk),
  .rst_n     (rst_n),
  .en        (window_en[0]),
  .write     (window_write[0]),
  .addr      (window_addr[0]),
  .wdata     (window_wdata[0]),
  .rdata     (window_rdata[0]),
  .bist_bus  (bist_bus),
  .bist_fail (window0_bist_fail)
);

sram_1p_256x32 u_window1 (
  .clk       (clk),
  .rst_n     (rst_n),
  .en        (window_en[1]),
  .write     (window_write[1]),
  .addr      (window_addr[1]),
  .wdata     (window_wdata[1]),
  .rdata     (window_rdata[1]),
  .bist_bus  (bist_bus),
  .bist_fail (window1_bist_fail)
);

// ----------------------------------------------------------------------------
// Staging port A request registers
// ----------------------------------------------------------------------------

reg        buffer_en    [0:5];
reg        buffer_write [0:5];
reg [7:0]  buffer_addr  [0:5];
reg [31:0] buffer_wdata [0:5];

wire [31:0] drain_window_word;
wire [31:0] drain_host_word;

assign drain_window_word = window_rdata[drain_window];
assign drain_host_word   = stage_rdata[32*BUF_HOST_WRITE+31:32*BUF_HOST_WRITE];

integer b;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    for (b = 0; b < 6; b = b + 1) begin
      buffer_en[b]    <= 1'b0;
      buffer_write[b] <= 1'b0;
      buffer_addr[b]  <= 8'd0;
      buffer_wdata[b] <= 32'd0;
    end
  end else begin
    for (b = 0; b < 6; b = b + 1) begin
      buffer_en[b]    <= 1'b0;
      buffer_write[b] <= 1'b0;
      if (fill_next_issue & fill_source[b]) begin
        buffer_en[b]   <= 1'b1;
        buffer_addr[b] <= fill_addr;
      end else if (fill_pipe2 & fill_direct & fill_wdest[b]) begin
        buffer_en[b]    <= 1'b1;
        buffer_write[b] <= 1'b1;
        buffer_addr[b]  <= fill_pipe2_addr;
        buffer_wdata[b] <= xor_word;
      end else if (fill_pipe2 & fill_direct & fill_hdest[b]) begin
        buffer_en[b]    <= 1'b1;
        buffer_write[b] <= 1'b1;
        buffer_addr[b]  <= fill_pipe2_addr;
        buffer_wdata[b] <= stage_rdata[32*BUF_HOST_WRITE+31:32*BUF_HOST_WRITE];
      end else if (drain_pipe2 & drain_wdest[b]) begin
        buffer_en[b]    <= 1'b1;
        buffer_write[b] <= 1'b1;
        buffer_addr[b]  <= drain_pipe2_addr;
        buffer_wdata[b] <= drain_window_word;
      end else if (drain_pipe2 & drain_hdest[b]) begin
        buffer_en[b]    <= 1'b1;
        buffer_write[b] <= 1'b1;
        buffer_addr[b]  <= drain_pipe2_addr;
        buffer_wdata[b] <= drain_host_word;
      end else if (drain_next_issue & (drain_hdest != 6'd0) & (b == BUF_HOST_WRITE)) begin
        buffer_en[b]   <= 1'b1;
        buffer_addr[b] <= drain_addr;
      end
    end
  end
end

generate
  for (g = 0; g < 6; g = g + 1) begin : g_ports
    assign stage_en[g]                 = buffer_en[g];
    assign stage_write[g]              = buffer_write[g];
    assign stage_addr[8*g+7:8*g]       = buffer_addr[g];
    assign stage_wdata[32*g+31:32*g]   = buffer_wdata[g];
  end
endgenerate

endmodule
