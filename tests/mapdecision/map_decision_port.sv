// ============================================================================
// map_decision_port.sv
// Far-end link chip of one port for the map decision bench
// ============================================================================

module map_decision_port #(
  parameter HOST = 0
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       tx_clk,
  input  wire [7:0] pin_data,
  input  wire       pin_frame,
  input  wire       chip_drives,
  output reg        drive,
  output reg  [7:0] data,
  output reg        frame
);

localparam TYPE_CMD      = 8'h10;
localparam TYPE_WDATA    = 8'h11;
localparam TYPE_XFER_RDY = 8'h12;
localparam TYPE_RDATA    = 8'h13;
localparam TYPE_STATUS   = 8'h14;
localparam TYPE_CFG_WR   = 8'h20;
localparam TYPE_CFG_RD   = 8'h21;
localparam TYPE_CFG_RESP = 8'h22;
localparam TYPE_MCMD     = 8'h30;
localparam TYPE_MWDATA   = 8'h31;
localparam TYPE_MABORT   = 8'h32;
localparam TYPE_MRDATA   = 8'h33;
localparam TYPE_MSTATUS  = 8'h34;
localparam TYPE_TURN     = 8'hF0;

// Far-end cycles, counted from the cycle in which the chip's TURN is sampled.
// The first packet leaves about ten cycles later than the interface's T+14
// allows, because the turnaround is not what this bench measures.
localparam DRIVE_AFTER  = 4;
localparam SEND_AFTER   = 24;
localparam HOST_RECLAIM = 800;

localparam END_OF_PACKET = -1;

// ----------------------------------------------------------------------------
// Records
// ----------------------------------------------------------------------------

int errors;

// Host side
bit         status_seen [32];
bit [7:0]   status_code [32];
int         rdata_count [32];
int         cfg_responses;
bit [7:0]   cfg_address;
bit [31:0]  cfg_data;

// Member side
bit  [7:0]  write_id;
int         write_remaining;

int         transmit [$];
bit [7:0]   received [$];

initial begin
  errors          = 0;
  cfg_responses   = 0;
  write_remaining = 0;
  for (int tag = 0; tag < 32; tag++) begin
    status_seen[tag] = 1'b0;
    status_code[tag] = 8'd0;
    rdata_count[tag] = 0;
  end
end

function void fail(string what);
  string side;
  side = "member";
  if (HOST)
    side = "host";
  errors++;
  $display("ERROR %s port: %s at %0t ps", side, what, $time);
endfunction

// ----------------------------------------------------------------------------
// Packets to send in the next hold
// ----------------------------------------------------------------------------

function void push_sector(bit [7:0] kind, bit [7:0] id);
  transmit.push_back(kind);
  transmit.push_back(id);
  for (int index = 0; index < 512; index++)
    transmit.push_back((index + id) & 8'hFF);
  transmit.push_back(END_OF_PACKET);
endfunction

function void push_short(bit [7:0] kind, bit [7:0] first, bit [7:0] second);
  transmit.push_back(kind);
  transmit.push_back(first);
  transmit.push_back(second);
  transmit.push_back(END_OF_PACKET);
endfunction

function void send_command(bit [4:0] tag, bit [7:0] opcode, bit [39:0] lba, int count);
  bit [15:0] count_less;
  count_less = count - 1;
  status_seen[tag] = 1'b0;
  rdata_count[tag] = 0;
  transmit.push_back(TYPE_CMD);
  transmit.push_back(tag);
  transmit.push_back(opcode);
  for (int shift = 32; shift >= 0; shift -= 8)
    transmit.push_back((lba >> shift) & 8'hFF);
  transmit.push_back(count_less[15:8]);
  transmit.push_back(count_less[7:0]);
  transmit.push_back(END_OF_PACKET);
endfunction

function void send_cfg_write(bit [7:0] address, bit [31:0] value);
  transmit.push_back(TYPE_CFG_WR);
  transmit.push_back(address);
  for (int shift = 24; shift >= 0; shift -= 8)
    transmit.push_back((value >> shift) & 8'hFF);
  transmit.push_back(END_OF_PACKET);
endfunction

function void send_cfg_read(bit [7:0] address);
  transmit.push_back(TYPE_CFG_RD);
  transmit.push_back(address);
  transmit.push_back(END_OF_PACKET);
endfunction

// ----------------------------------------------------------------------------
// Received packets
// ----------------------------------------------------------------------------

bit token_arrived;

function void take_packet();
  bit [7:0] kind;
  int       length;
  kind   = received[0];
  length = received.size();
  case (kind)
    TYPE_TURN: begin
      if (length != 1)
        fail($sformatf("TURN of %0d bytes", length));
      token_arrived = 1'b1;
    end
    TYPE_XFER_RDY: begin
      if (!HOST || length != 3)
        fail("unexpected XFER_RDY");
      for (int sector = 0; sector < received[2]; sector++)
        push_sector(TYPE_WDATA, received[1]);
    end
    TYPE_RDATA: begin
      if (!HOST || length != 514)
        fail("unexpected RDATA");
      rdata_count[received[1] & 8'h1F]++;
    end
    TYPE_STATUS: begin
      if (!HOST || length != 3)
        fail("unexpected STATUS");
      status_seen[received[1] & 8'h1F] = 1'b1;
      status_code[received[1] & 8'h1F] = received[2];
    end
    TYPE_CFG_RESP: begin
      if (!HOST || length != 6)
        fail("unexpected CFG_RESP");
      cfg_address = received[1];
      cfg_data    = {received[2], received[3], received[4], received[5]};
      cfg_responses++;
    end
    TYPE_MCMD: begin
      if (HOST || length != 8)
        fail("unexpected MCMD");
      if (received[2] == 8'h01) begin
        for (int sector = 0; sector < received[7]; sector++)
          push_sector(TYPE_MRDATA, received[1]);
        push_short(TYPE_MSTATUS, received[1], 8'h00);
      end else begin
        write_id        = received[1];
        write_remaining = received[7];
      end
    end
    TYPE_MWDATA: begin
      if (HOST || length != 514 || write_remaining == 0 || received[1] != write_id)
        fail("unexpected MWDATA");
      write_remaining--;
      if (write_remaining == 0)
        push_short(TYPE_MSTATUS, write_id, 8'h00);
    end
    TYPE_MABORT: begin
      if (HOST || length != 2)
        fail("unexpected MABORT");
      fail($sformatf("operation %0d aborted by the chip", received[1]));
      push_short(TYPE_MSTATUS, received[1], 8'h02);
    end
    default: begin
      fail($sformatf("unknown packet type %02h", kind));
    end
  endcase
endfunction

// The chip launches on the falling edge of io_clk, and the far end samples
// on the rising edge of the forwarded clock.
always @(posedge tx_clk) begin
  if (!drive) begin
    if (pin_frame) begin
      received.push_back(pin_data);
    end else if (received.size() != 0) begin
      take_packet();
      received.delete();
    end
  end
end

// ----------------------------------------------------------------------------
// Token and transmit
// ----------------------------------------------------------------------------

localparam LISTEN  = 0;
localparam WAIT    = 1;
localparam LEAD    = 2;
localparam SEND    = 3;
localparam GAP     = 4;
localparam TURN    = 5;
localparam TRAIL   = 6;
localparam RECLAIM = 7;

int state;
int count;

initial begin
  token_arrived = 1'b0;
  state         = HOST ? RECLAIM : LISTEN;
  count         = 0;
  drive         = HOST ? 1'b1 : 1'b0;
  data          = 8'h00;
  frame         = 1'b0;
end

// Launched 2 ns after the far end's own clock edge, which the chip captures
// on the next rising edge
always @(posedge clk) begin
  #2;
  if (drive && chip_drives)
    fail("both ends drive the bus");
  count++;
  case (state)
    // The host holds the token after reset and reclaims it by a quiet bus
    RECLAIM: begin
      if (!rst_n)
        count = 0;
      if (count >= HOST_RECLAIM) begin
        state = SEND;
        count = 0;
      end
    end
    LISTEN: begin
      if (token_arrived) begin
        token_arrived = 1'b0;
        state = WAIT;
        count = 0;
      end
    end
    WAIT: begin
      if (count >= DRIVE_AFTER) begin
        drive = 1'b1;
        frame = 1'b0;
        data  = 8'h00;
        state = LEAD;
      end
    end
    LEAD: begin
      if (count >= SEND_AFTER)
        state = SEND;
    end
    SEND: begin
      if (transmit.size() == 0) begin
        frame = 1'b1;
        data  = TYPE_TURN;
        state = TURN;
      end else if (transmit[0] == END_OF_PACKET) begin
        void'(transmit.pop_front());
        frame = 1'b0;
        data  = 8'h00;
        state = GAP;
      end else begin
        frame = 1'b1;
        data  = transmit.pop_front();
      end
    end
    // At least one low cycle between packets
    GAP: begin
      state = SEND;
      if (transmit.size() != 0) begin
        frame = 1'b1;
        data  = transmit.pop_front();
      end else begin
        frame = 1'b1;
        data  = TYPE_TURN;
        state = TURN;
      end
    end
    TURN: begin
      frame = 1'b0;
      data  = 8'h00;
      state = TRAIL;
    end
    default: begin
      drive = 1'b0;
      state = LISTEN;
    end
  endcase
end

endmodule
