// ============================================================================
// arbiter.v
// Member buffer grants, member operations and sweep share
// ============================================================================

module arbiter (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [23:0] share,
  input  wire [3:0]  port_resetting,
  input  wire        read_slot_older,

  // Buffer grants
  input  wire        read_grant_request,
  input  wire [3:0]  read_grant_mask,
  output reg         read_grant,
  input  wire        read_release_valid,
  input  wire [3:0]  read_release_mask,
  input  wire        write_grant_request,
  input  wire [3:0]  write_grant_mask,
  output reg         write_grant,
  input  wire        write_release_valid,
  input  wire [3:0]  write_release_mask,
  input  wire        sweep_grant_request,
  input  wire [3:0]  sweep_grant_mask,
  output reg         sweep_grant,
  input  wire        sweep_release_valid,
  input  wire [3:0]  sweep_release_mask,

  // Member operations from the slots
  input  wire [3:0]  read_op_request,
  input  wire        read_op_write,
  input  wire [31:0] read_op_lba,
  input  wire [1:0]  read_op_sectors,
  input  wire [3:0]  write_op_request,
  input  wire        write_op_write,
  input  wire [31:0] write_op_lba,
  input  wire [1:0]  write_op_sectors,
  input  wire [3:0]  sweep_op_request,
  input  wire        sweep_op_write,
  input  wire [31:0] sweep_op_lba,
  input  wire [1:0]  sweep_op_sectors,
  output wire [3:0]  read_op_accept,
  output wire [3:0]  write_op_accept,
  output wire [3:0]  sweep_op_accept,
  output wire [3:0]  read_op_done,
  output wire [3:0]  write_op_done,
  output wire [3:0]  sweep_op_done,

  // Member links, one per port
  output wire [3:0]  op_valid,
  input  wire [3:0]  op_ready,
  output wire [3:0]  op_write,
  output wire [31:0] op_lba0,
  output wire [31:0] op_lba1,
  output wire [31:0] op_lba2,
  output wire [31:0] op_lba3,
  output wire [7:0]  op_sectors,
  input  wire [3:0]  op_done,

  // Data mover jobs
  input  wire        read_job_request,
  input  wire [5:0]  read_job_source,
  input  wire [5:0]  read_job_window_dest,
  input  wire [5:0]  read_job_host_dest,
  input  wire        read_job_two,
  input  wire        write_job_request,
  input  wire [5:0]  write_job_source,
  input  wire [5:0]  write_job_window_dest,
  input  wire [5:0]  write_job_host_dest,
  input  wire        write_job_two,
  input  wire        sweep_job_request,
  input  wire [5:0]  sweep_job_source,
  input  wire [5:0]  sweep_job_window_dest,
  input  wire [5:0]  sweep_job_host_dest,
  input  wire        sweep_job_check,
  input  wire        sweep_job_measure,
  output wire        read_job_grant,
  output wire        write_job_grant,
  output wire        sweep_job_grant,
  output wire        job_valid,
  input  wire        job_ready,
  output wire [1:0]  job_slot,
  output wire [5:0]  job_source,
  output wire [5:0]  job_window_dest,
  output wire [5:0]  job_host_dest,
  output wire        job_two,
  output wire        job_check,
  output wire        job_measure
);

localparam OWNER_NONE  = 2'd0;
localparam OWNER_READ  = 2'd1;
localparam OWNER_WRITE = 2'd2;
localparam OWNER_SWEEP = 2'd3;

// ----------------------------------------------------------------------------
// Accounting window and sweep budget
// ----------------------------------------------------------------------------

// The unit count moves once in sixteen cycles, so its end compare is
// registered ahead of use.
reg [3:0]  prescale;
reg [15:0] window_units;
reg        last_unit;
wire       window_end;

assign window_end = (prescale == 4'hF) & last_unit;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    prescale     <= 4'd0;
    window_units <= 16'd0;
    last_unit    <= 1'b0;
  end else begin
    prescale  <= prescale + 4'd1;
    last_unit <= (window_units + 16'd1 >= share[23:8]);
    if (prescale == 4'hF)
      window_units <= window_end ? 16'd0 : window_units + 16'd1;
  end
end

// Budget in sixteenths of a cycle: share x window units, by shift and add
// over eight cycles. The addend shifts along with the step, so that no
// barrel shifter sits in front of the adder.
reg [2:0]  budget_step;
reg [23:0] budget_sum;
reg [23:0] budget_addend;
reg [23:0] budget;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    budget_step   <= 3'd0;
    budget_sum    <= 24'd0;
    budget_addend <= 24'd0;
    budget        <= 24'd0;
  end else begin
    budget_step <= budget_step + 3'd1;
    if (budget_step == 3'd7) begin
      budget        <= budget_sum + (share[7] ? budget_addend : 24'd0);
      budget_sum    <= 24'd0;
      budget_addend <= {8'd0, share[23:8]};
    end else begin
      if (share[{2'd0, budget_step}])
        budget_sum <= budget_sum + budget_addend;
      budget_addend <= {budget_addend[22:0], 1'b0};
    end
  end
end

// ----------------------------------------------------------------------------
// Port ownership
// ----------------------------------------------------------------------------

reg  [1:0] owner [0:3];
reg  [3:0] op_busy;
reg  [3:0] held;
wire [3:0] sweep_ports;

integer h;

always @(*) begin
  for (h = 0; h < 4; h = h + 1)
    held[h] = (owner[h] != OWNER_NONE);
end

genvar g;

generate
  for (g = 0; g < 4; g = g + 1) begin : g_sweep_ports
    assign sweep_ports[g] = (owner[g] == OWNER_SWEEP);
  end
endgenerate

// ----------------------------------------------------------------------------
// Sweep usage
// ----------------------------------------------------------------------------

reg  [19:0] usage [0:3];
reg  [3:0]  over_budget;
reg         sweep_armed;
reg         sweep_starved;

generate
  for (g = 0; g < 4; g = g + 1) begin : g_usage
    // One cycle late, so a grant may overrun the budget by a cycle
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        over_budget[g] <= 1'b0;
      else
        over_budget[g] <= ({usage[g], 4'd0} >= budget);
    end

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        usage[g] <= 20'd0;
      else if (window_end)
        usage[g] <= 20'd0;
      else if (sweep_ports[g] & op_busy[g] & (usage[g] != 20'hFFFFF))
        usage[g] <= usage[g] + 20'd1;
    end
  end
endgenerate

// A sweep request left waiting over a whole window goes ahead of everything
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    sweep_armed   <= 1'b0;
    sweep_starved <= 1'b0;
  end else if (sweep_grant | ~sweep_grant_request) begin
    sweep_armed   <= 1'b0;
    sweep_starved <= 1'b0;
  end else if (window_end) begin
    sweep_armed   <= 1'b1;
    sweep_starved <= sweep_armed;
  end
end

// ----------------------------------------------------------------------------
// Grants
// ----------------------------------------------------------------------------

// Requests are taken in order; one that cannot have all its buffers still
// reserves them, so a younger request never takes part of an older one's set.
wire [3:0] free_ports;
wire       sweep_eligible;
wire [3:0] first_mask;
wire [3:0] second_mask;
wire       first_request;
wire       second_request;
wire       first_fit;
wire       second_fit;
wire       sweep_fit;
wire [3:0] sweep_reserved;

assign free_ports     = ~held & ~port_resetting;
assign sweep_eligible = sweep_starved | ((sweep_grant_mask & over_budget) == 4'd0);

assign first_request  = read_slot_older ? read_grant_request  : write_grant_request;
assign first_mask     = read_slot_older ? read_grant_mask     : write_grant_mask;
assign second_request = read_slot_older ? write_grant_request : read_grant_request;
assign second_mask    = read_slot_older ? write_grant_mask    : read_grant_mask;

assign sweep_reserved = sweep_starved & sweep_grant_request ? sweep_grant_mask : 4'd0;

assign first_fit  = first_request & ((first_mask & ~free_ports) == 4'd0) &
                    ((first_mask & sweep_reserved) == 4'd0);
assign second_fit = second_request & ((second_mask & ~free_ports) == 4'd0) &
                    ((second_mask & sweep_reserved) == 4'd0) &
                    ((second_mask & (first_request ? first_mask : 4'd0)) == 4'd0);
assign sweep_fit  = sweep_grant_request & sweep_eligible &
                    ((sweep_grant_mask & ~free_ports) == 4'd0) &
                    (sweep_starved |
                     (((sweep_grant_mask & (first_request ? first_mask : 4'd0)) == 4'd0) &
                      ((sweep_grant_mask & (second_request ? second_mask : 4'd0)) == 4'd0)));

wire read_fit;
wire write_fit;
integer p;

assign read_fit  = read_slot_older ? first_fit : second_fit;
assign write_fit = read_slot_older ? second_fit : first_fit;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    read_grant  <= 1'b0;
    write_grant <= 1'b0;
    sweep_grant <= 1'b0;
    for (p = 0; p < 4; p = p + 1)
      owner[p] <= OWNER_NONE;
  end else begin
    read_grant  <= read_fit & ~read_grant;
    write_grant <= write_fit & ~write_grant;
    sweep_grant <= sweep_fit & ~sweep_grant;
    for (p = 0; p < 4; p = p + 1) begin
      if (read_release_valid & read_release_mask[p] & (owner[p] == OWNER_READ))
        owner[p] <= OWNER_NONE;
      if (write_release_valid & write_release_mask[p] & (owner[p] == OWNER_WRITE))
        owner[p] <= OWNER_NONE;
      if (sweep_release_valid & sweep_release_mask[p] & (owner[p] == OWNER_SWEEP))
        owner[p] <= OWNER_NONE;
      if (read_fit & ~read_grant & read_grant_mask[p])
        owner[p] <= OWNER_READ;
      if (write_fit & ~write_grant & write_grant_mask[p])
        owner[p] <= OWNER_WRITE;
      if (sweep_fit & ~sweep_grant & sweep_grant_mask[p])
        owner[p] <= OWNER_SWEEP;
    end
  end
end

// ----------------------------------------------------------------------------
// Member operation routing
// ----------------------------------------------------------------------------

wire [3:0] read_owned;
wire [3:0] write_owned;
wire [31:0] port_lba [0:3];

generate
  for (g = 0; g < 4; g = g + 1) begin : g_route
    assign read_owned[g]  = (owner[g] == OWNER_READ);
    assign write_owned[g] = (owner[g] == OWNER_WRITE);

    assign op_valid[g] = ~port_resetting[g] &
                         ((read_owned[g]  & read_op_request[g]) |
                          (write_owned[g] & write_op_request[g]) |
                          (sweep_ports[g] & sweep_op_request[g]));
    assign op_write[g] = read_owned[g]  ? read_op_write  :
                         write_owned[g] ? write_op_write : sweep_op_write;
    assign port_lba[g] = read_owned[g]  ? read_op_lba  :
                         write_owned[g] ? write_op_lba : sweep_op_lba;
    assign op_sectors[2*g+1:2*g] = read_owned[g]  ? read_op_sectors  :
                                   write_owned[g] ? write_op_sectors : sweep_op_sectors;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        op_busy[g] <= 1'b0;
      else if (op_valid[g] & op_ready[g])
        op_busy[g] <= 1'b1;
      else if (op_done[g])
        op_busy[g] <= 1'b0;
    end
  end
endgenerate

assign op_lba0 = port_lba[0];
assign op_lba1 = port_lba[1];
assign op_lba2 = port_lba[2];
assign op_lba3 = port_lba[3];

assign read_op_accept  = op_valid & op_ready & read_owned;
assign write_op_accept = op_valid & op_ready & write_owned;
assign sweep_op_accept = op_valid & op_ready & sweep_ports;
assign read_op_done    = op_done & read_owned;
assign write_op_done   = op_done & write_owned;
assign sweep_op_done   = op_done & sweep_ports;

// ----------------------------------------------------------------------------
// Data mover
// ----------------------------------------------------------------------------

// Foreground jobs in age order, the sweep after them. The chosen job waits in
// a register in front of the data mover.
reg       job_valid_q;
reg [1:0] job_slot_q;
reg [5:0] job_source_q;
reg [5:0] job_window_dest_q;
reg [5:0] job_host_dest_q;
reg       job_two_q;
reg       job_check_q;
reg       job_measure_q;

wire pick_read;
wire pick_write;
wire pick_sweep;
wire job_load;

assign pick_read  = read_job_request & (read_slot_older | ~write_job_request);
assign pick_write = write_job_request & ~pick_read;
assign pick_sweep = sweep_job_request & ~read_job_request & ~write_job_request;
assign job_load   = ~job_valid_q & (read_job_request | write_job_request | sweep_job_request);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    job_valid_q       <= 1'b0;
    job_slot_q        <= 2'd0;
    job_source_q      <= 6'd0;
    job_window_dest_q <= 6'd0;
    job_host_dest_q   <= 6'd0;
    job_two_q         <= 1'b0;
    job_check_q       <= 1'b0;
    job_measure_q     <= 1'b0;
  end else if (job_load) begin
    job_valid_q       <= 1'b1;
    job_slot_q        <= pick_read ? 2'd0 : pick_write ? 2'd1 : 2'd2;
    job_source_q      <= pick_read ? read_job_source      : pick_write ? write_job_source      : sweep_job_source;
    job_window_dest_q <= pick_read ? read_job_window_dest : pick_write ? write_job_window_dest : sweep_job_window_dest;
    job_host_dest_q   <= pick_read ? read_job_host_dest   : pick_write ? write_job_host_dest   : sweep_job_host_dest;
    job_two_q         <= pick_read ? read_job_two         : pick_write ? write_job_two         : 1'b1;
    job_check_q       <= pick_sweep & sweep_job_check;
    job_measure_q     <= pick_sweep & sweep_job_measure;
  end else if (job_ready) begin
    job_valid_q <= 1'b0;
  end
end

assign job_valid       = job_valid_q;
assign job_slot        = job_slot_q;
assign job_source      = job_source_q;
assign job_window_dest = job_window_dest_q;
assign job_host_dest   = job_host_dest_q;
assign job_two         = job_two_q;
assign job_check       = job_check_q;
assign job_measure     = job_measure_q;

assign read_job_grant  = job_load & pick_read;
assign write_job_grant = job_load & pick_write;
assign sweep_job_grant = job_load & pick_sweep;

endmodule
