// ============================================================================
// rbc_core.v
// Pennant-RBC core with ports, staging and command engine
// ============================================================================

module rbc_core #(
  parameter CMD_DEPTH = 8
) (
  input  wire        core_clk,
  input  wire        io_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  output wire        alert,

  input  wire        host_rx_clk,
  input  wire [7:0]  host_data_in,
  input  wire        host_frame_in,
  output wire [7:0]  host_data_out,
  output wire        host_data_oe,
  output wire        host_frame_out,
  output wire        host_frame_oe,
  output wire        host_tx_clk,

  input  wire        m0_rx_clk,
  input  wire [7:0]  m0_data_in,
  input  wire        m0_frame_in,
  output wire [7:0]  m0_data_out,
  output wire        m0_data_oe,
  output wire        m0_frame_out,
  output wire        m0_frame_oe,
  output wire        m0_tx_clk,

  input  wire        m1_rx_clk,
  input  wire [7:0]  m1_data_in,
  input  wire        m1_frame_in,
  output wire [7:0]  m1_data_out,
  output wire        m1_data_oe,
  output wire        m1_frame_out,
  output wire        m1_frame_oe,
  output wire        m1_tx_clk,

  input  wire        m2_rx_clk,
  input  wire [7:0]  m2_data_in,
  input  wire        m2_frame_in,
  output wire [7:0]  m2_data_out,
  output wire        m2_data_oe,
  output wire        m2_frame_out,
  output wire        m2_frame_oe,
  output wire        m2_tx_clk,

  input  wire        m3_rx_clk,
  input  wire [7:0]  m3_data_in,
  input  wire        m3_frame_in,
  output wire [7:0]  m3_data_out,
  output wire        m3_data_oe,
  output wire        m3_frame_out,
  output wire        m3_frame_oe,
  output wire        m3_tx_clk
);

// Scan chains are stitched after synthesis
assign scan_out = 8'd0;

// ----------------------------------------------------------------------------
// Clocks and core reset
// ----------------------------------------------------------------------------

wire io_clk_muxed;
wire core_rst_n;

clock_mux u_io_clock_mux (
  .clk0    (io_clk),
  .clk1    (core_clk),
  .select  (test_mode),
  .clk_out (io_clk_muxed)
);

reset_sync u_core_reset_sync (
  .clk       (core_clk),
  .rst_n_in  (rst_n),
  .test_mode (test_mode),
  .rst_n_out (core_rst_n)
);

// ----------------------------------------------------------------------------
// Nets
// ----------------------------------------------------------------------------

// Port streams
wire       host_rx_valid;
wire       host_rx_frame;
wire [7:0] host_rx_byte;
wire       host_rx_ready;
wire       host_tx_drive;
wire       host_tx_frame;
wire [7:0] host_tx_byte;
wire       host_port_rst_n;
wire       m0_rx_valid;
wire       m0_rx_frame;
wire [7:0] m0_rx_byte;
wire       m0_rx_ready;
wire       m0_tx_drive;
wire       m0_tx_frame;
wire [7:0] m0_tx_byte;
wire       m0_port_rst_n;
wire       m1_rx_valid;
wire       m1_rx_frame;
wire [7:0] m1_rx_byte;
wire       m1_rx_ready;
wire       m1_tx_drive;
wire       m1_tx_frame;
wire [7:0] m1_tx_byte;
wire       m1_port_rst_n;
wire       m2_rx_valid;
wire       m2_rx_frame;
wire [7:0] m2_rx_byte;
wire       m2_rx_ready;
wire       m2_tx_drive;
wire       m2_tx_frame;
wire [7:0] m2_tx_byte;
wire       m2_port_rst_n;
wire       m3_rx_valid;
wire       m3_rx_frame;
wire [7:0] m3_rx_byte;
wire       m3_rx_ready;
wire       m3_tx_drive;
wire       m3_tx_frame;
wire [7:0] m3_tx_byte;
wire       m3_port_rst_n;

// Staging port B
wire        host_wr_b_en;
wire        host_wr_b_write;
wire [7:0]  host_wr_b_addr;
wire [31:0] host_wr_b_wdata;
wire        host_rd_b_en;
wire        host_rd_b_write;
wire [7:0]  host_rd_b_addr;
wire [31:0] host_rd_b_rdata;
wire        m0_b_en;
wire        m0_b_write;
wire [7:0]  m0_b_addr;
wire [31:0] m0_b_wdata;
wire [31:0] m0_b_rdata;
wire        m1_b_en;
wire        m1_b_write;
wire [7:0]  m1_b_addr;
wire [31:0] m1_b_wdata;
wire [31:0] m1_b_rdata;
wire        m2_b_en;
wire        m2_b_write;
wire [7:0]  m2_b_addr;
wire [31:0] m2_b_wdata;
wire [31:0] m2_b_rdata;
wire        m3_b_en;
wire        m3_b_write;
wire [7:0]  m3_b_addr;
wire [31:0] m3_b_wdata;
wire [31:0] m3_b_rdata;

// Staging port A: host write, host read, m0 to m3
wire [5:0]   stage_en;
wire [5:0]   stage_write;
wire [47:0]  stage_addr;
wire [191:0] stage_wdata;
wire [191:0] stage_rdata;

// BIST
wire [15:0] bist_bus;
wire [8:0]  bist_fail;
wire        mbist_active;
wire        mbist_start;
wire        mbist_busy;
wire        mbist_done;
wire [8:0]  mbist_result;
wire [15:0] mbist_cycles;

// Host link
wire        cmd_valid;
wire        cmd_ready;
wire [4:0]  cmd_tag;
wire [7:0]  cmd_opcode;
wire [39:0] cmd_lba;
wire [15:0] cmd_count;
wire        wreq_valid;
wire        wreq_ready;
wire [4:0]  wreq_tag;
wire [1:0]  wreq_sectors;
wire        wdata_done;
wire        wdata_aborted;
wire        rreq_valid;
wire        rreq_ready;
wire [4:0]  rreq_tag;
wire [1:0]  rreq_sectors;
wire        rdata_done;
wire        status_valid;
wire        status_ready;
wire [4:0]  status_tag;
wire [7:0]  status_code;
wire        cfg_valid;
wire        cfg_write;
wire [7:0]  cfg_addr;
wire [31:0] cfg_wdata;
wire        cfg_resp_valid;
wire [31:0] cfg_resp_data;
wire        cfg_resp_sent;

// Port resets and errors: host, m0 to m3
wire [4:0] port_reset;
wire [4:0] port_reset_busy;
wire [4:0] protocol_error;

// Member operations
wire [3:0]  op_valid;
wire [3:0]  op_ready;
wire [3:0]  op_write;
wire [31:0] op_lba0;
wire [31:0] op_lba1;
wire [31:0] op_lba2;
wire [31:0] op_lba3;
wire [7:0]  op_sectors;
wire [3:0]  op_done;
wire [7:0]  op_status;

// Settings
wire [10:0] member_map;
wire        failure_changed;
wire [23:0] share;
wire [15:0] timeout;

// ----------------------------------------------------------------------------
// Host port
// ----------------------------------------------------------------------------

port_phy u_port_host (
  .io_clk     (io_clk_muxed),
  .core_clk   (core_clk),
  .test_mode  (test_mode),
  .port_rst_n (host_port_rst_n),
  .rx_clk     (host_rx_clk),
  .data_in    (host_data_in),
  .frame_in   (host_frame_in),
  .data_out   (host_data_out),
  .data_oe    (host_data_oe),
  .frame_out  (host_frame_out),
  .frame_oe   (host_frame_oe),
  .tx_clk     (host_tx_clk),
  .rx_valid   (host_rx_valid),
  .rx_frame   (host_rx_frame),
  .rx_byte    (host_rx_byte),
  .rx_ready   (host_rx_ready),
  .tx_drive   (host_tx_drive),
  .tx_frame   (host_tx_frame),
  .tx_byte    (host_tx_byte)
);

host_link u_host_link (
  .core_clk        (core_clk),
  .io_clk          (io_clk_muxed),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .rx_valid        (host_rx_valid),
  .rx_frame        (host_rx_frame),
  .rx_byte         (host_rx_byte),
  .rx_ready        (host_rx_ready),
  .tx_drive        (host_tx_drive),
  .tx_frame        (host_tx_frame),
  .tx_byte         (host_tx_byte),
  .port_rst_n      (host_port_rst_n),
  .cmd_valid       (cmd_valid),
  .cmd_ready       (cmd_ready),
  .cmd_tag         (cmd_tag),
  .cmd_opcode      (cmd_opcode),
  .cmd_lba         (cmd_lba),
  .cmd_count       (cmd_count),
  .wreq_valid      (wreq_valid),
  .wreq_ready      (wreq_ready),
  .wreq_tag        (wreq_tag),
  .wreq_sectors    (wreq_sectors),
  .wdata_done      (wdata_done),
  .wdata_aborted   (wdata_aborted),
  .rreq_valid      (rreq_valid),
  .rreq_ready      (rreq_ready),
  .rreq_tag        (rreq_tag),
  .rreq_sectors    (rreq_sectors),
  .rdata_done      (rdata_done),
  .status_valid    (status_valid),
  .status_ready    (status_ready),
  .status_tag      (status_tag),
  .status_code     (status_code),
  .cfg_valid       (cfg_valid),
  .cfg_write       (cfg_write),
  .cfg_addr        (cfg_addr),
  .cfg_wdata       (cfg_wdata),
  .cfg_resp_valid  (cfg_resp_valid),
  .cfg_resp_data   (cfg_resp_data),
  .cfg_resp_sent   (cfg_resp_sent),
  .port_reset      (port_reset[0]),
  .port_reset_busy (port_reset_busy[0]),
  .protocol_error  (protocol_error[0]),
  .wr_b_en         (host_wr_b_en),
  .wr_b_write      (host_wr_b_write),
  .wr_b_addr       (host_wr_b_addr),
  .wr_b_wdata      (host_wr_b_wdata),
  .rd_b_en         (host_rd_b_en),
  .rd_b_write      (host_rd_b_write),
  .rd_b_addr       (host_rd_b_addr),
  .rd_b_rdata      (host_rd_b_rdata)
);

// ----------------------------------------------------------------------------
// Member ports
// ----------------------------------------------------------------------------

port_phy u_port_m0 (
  .io_clk     (io_clk_muxed),
  .core_clk   (core_clk),
  .test_mode  (test_mode),
  .port_rst_n (m0_port_rst_n),
  .rx_clk     (m0_rx_clk),
  .data_in    (m0_data_in),
  .frame_in   (m0_frame_in),
  .data_out   (m0_data_out),
  .data_oe    (m0_data_oe),
  .frame_out  (m0_frame_out),
  .frame_oe   (m0_frame_oe),
  .tx_clk     (m0_tx_clk),
  .rx_valid   (m0_rx_valid),
  .rx_frame   (m0_rx_frame),
  .rx_byte    (m0_rx_byte),
  .rx_ready   (m0_rx_ready),
  .tx_drive   (m0_tx_drive),
  .tx_frame   (m0_tx_frame),
  .tx_byte    (m0_tx_byte)
);

member_link u_member_link0 (
  .core_clk        (core_clk),
  .io_clk          (io_clk_muxed),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .rx_valid        (m0_rx_valid),
  .rx_frame        (m0_rx_frame),
  .rx_byte         (m0_rx_byte),
  .rx_ready        (m0_rx_ready),
  .tx_drive        (m0_tx_drive),
  .tx_frame        (m0_tx_frame),
  .tx_byte         (m0_tx_byte),
  .port_rst_n      (m0_port_rst_n),
  .op_valid        (op_valid[0]),
  .op_ready        (op_ready[0]),
  .op_write        (op_write[0]),
  .op_lba          (op_lba0),
  .op_sectors      (op_sectors[1:0]),
  .op_done         (op_done[0]),
  .op_status       (op_status[1:0]),
  .timeout         (timeout),
  .port_reset      (port_reset[1]),
  .port_reset_busy (port_reset_busy[1]),
  .protocol_error  (protocol_error[1]),
  .b_en            (m0_b_en),
  .b_write         (m0_b_write),
  .b_addr          (m0_b_addr),
  .b_wdata         (m0_b_wdata),
  .b_rdata         (m0_b_rdata)
);

port_phy u_port_m1 (
  .io_clk     (io_clk_muxed),
  .core_clk   (core_clk),
  .test_mode  (test_mode),
  .port_rst_n (m1_port_rst_n),
  .rx_clk     (m1_rx_clk),
  .data_in    (m1_data_in),
  .frame_in   (m1_frame_in),
  .data_out   (m1_data_out),
  .data_oe    (m1_data_oe),
  .frame_out  (m1_frame_out),
  .frame_oe   (m1_frame_oe),
  .tx_clk     (m1_tx_clk),
  .rx_valid   (m1_rx_valid),
  .rx_frame   (m1_rx_frame),
  .rx_byte    (m1_rx_byte),
  .rx_ready   (m1_rx_ready),
  .tx_drive   (m1_tx_drive),
  .tx_frame   (m1_tx_frame),
  .tx_byte    (m1_tx_byte)
);

member_link u_member_link1 (
  .core_clk        (core_clk),
  .io_clk          (io_clk_muxed),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .rx_valid        (m1_rx_valid),
  .rx_frame        (m1_rx_frame),
  .rx_byte         (m1_rx_byte),
  .rx_ready        (m1_rx_ready),
  .tx_drive        (m1_tx_drive),
  .tx_frame        (m1_tx_frame),
  .tx_byte         (m1_tx_byte),
  .port_rst_n      (m1_port_rst_n),
  .op_valid        (op_valid[1]),
  .op_ready        (op_ready[1]),
  .op_write        (op_write[1]),
  .op_lba          (op_lba1),
  .op_sectors      (op_sectors[3:2]),
  .op_done         (op_done[1]),
  .op_status       (op_status[3:2]),
  .timeout         (timeout),
  .port_reset      (port_reset[2]),
  .port_reset_busy (port_reset_busy[2]),
  .protocol_error  (protocol_error[2]),
  .b_en            (m1_b_en),
  .b_write         (m1_b_write),
  .b_addr          (m1_b_addr),
  .b_wdata         (m1_b_wdata),
  .b_rdata         (m1_b_rdata)
);

port_phy u_port_m2 (
  .io_clk     (io_clk_muxed),
  .core_clk   (core_clk),
  .test_mode  (test_mode),
  .port_rst_n (m2_port_rst_n),
  .rx_clk     (m2_rx_clk),
  .data_in    (m2_data_in),
  .frame_in   (m2_frame_in),
  .data_out   (m2_data_out),
  .data_oe    (m2_data_oe),
  .frame_out  (m2_frame_out),
  .frame_oe   (m2_frame_oe),
  .tx_clk     (m2_tx_clk),
  .rx_valid   (m2_rx_valid),
  .rx_frame   (m2_rx_frame),
  .rx_byte    (m2_rx_byte),
  .rx_ready   (m2_rx_ready),
  .tx_drive   (m2_tx_drive),
  .tx_frame   (m2_tx_frame),
  .tx_byte    (m2_tx_byte)
);

member_link u_member_link2 (
  .core_clk        (core_clk),
  .io_clk          (io_clk_muxed),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .rx_valid        (m2_rx_valid),
  .rx_frame        (m2_rx_frame),
  .rx_byte         (m2_rx_byte),
  .rx_ready        (m2_rx_ready),
  .tx_drive        (m2_tx_drive),
  .tx_frame        (m2_tx_frame),
  .tx_byte         (m2_tx_byte),
  .port_rst_n      (m2_port_rst_n),
  .op_valid        (op_valid[2]),
  .op_ready        (op_ready[2]),
  .op_write        (op_write[2]),
  .op_lba          (op_lba2),
  .op_sectors      (op_sectors[5:4]),
  .op_done         (op_done[2]),
  .op_status       (op_status[5:4]),
  .timeout         (timeout),
  .port_reset      (port_reset[3]),
  .port_reset_busy (port_reset_busy[3]),
  .protocol_error  (protocol_error[3]),
  .b_en            (m2_b_en),
  .b_write         (m2_b_write),
  .b_addr          (m2_b_addr),
  .b_wdata         (m2_b_wdata),
  .b_rdata         (m2_b_rdata)
);

port_phy u_port_m3 (
  .io_clk     (io_clk_muxed),
  .core_clk   (core_clk),
  .test_mode  (test_mode),
  .port_rst_n (m3_port_rst_n),
  .rx_clk     (m3_rx_clk),
  .data_in    (m3_data_in),
  .frame_in   (m3_frame_in),
  .data_out   (m3_data_out),
  .data_oe    (m3_data_oe),
  .frame_out  (m3_frame_out),
  .frame_oe   (m3_frame_oe),
  .tx_clk     (m3_tx_clk),
  .rx_valid   (m3_rx_valid),
  .rx_frame   (m3_rx_frame),
  .rx_byte    (m3_rx_byte),
  .rx_ready   (m3_rx_ready),
  .tx_drive   (m3_tx_drive),
  .tx_frame   (m3_tx_frame),
  .tx_byte    (m3_tx_byte)
);

member_link u_member_link3 (
  .core_clk        (core_clk),
  .io_clk          (io_clk_muxed),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .rx_valid        (m3_rx_valid),
  .rx_frame        (m3_rx_frame),
  .rx_byte         (m3_rx_byte),
  .rx_ready        (m3_rx_ready),
  .tx_drive        (m3_tx_drive),
  .tx_frame        (m3_tx_frame),
  .tx_byte         (m3_tx_byte),
  .port_rst_n      (m3_port_rst_n),
  .op_valid        (op_valid[3]),
  .op_ready        (op_ready[3]),
  .op_write        (op_write[3]),
  .op_lba          (op_lba3),
  .op_sectors      (op_sectors[7:6]),
  .op_done         (op_done[3]),
  .op_status       (op_status[7:6]),
  .timeout         (timeout),
  .port_reset      (port_reset[4]),
  .port_reset_busy (port_reset_busy[4]),
  .protocol_error  (protocol_error[4]),
  .b_en            (m3_b_en),
  .b_write         (m3_b_write),
  .b_addr          (m3_b_addr),
  .b_wdata         (m3_b_wdata),
  .b_rdata         (m3_b_rdata)
);

// ----------------------------------------------------------------------------
// Staging buffers
// ----------------------------------------------------------------------------

stage_buf u_stage_host_wr (
  .core_clk     (core_clk),
  .io_clk       (io_clk_muxed),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .mbist_active (mbist_active),
  .a_en         (stage_en[0]),
  .a_write      (stage_write[0]),
  .a_addr       (stage_addr[7:0]),
  .a_wdata      (stage_wdata[31:0]),
  .a_rdata      (stage_rdata[31:0]),
  .b_clk        (),
  .b_en         (host_wr_b_en),
  .b_write      (host_wr_b_write),
  .b_addr       (host_wr_b_addr),
  .b_wdata      (host_wr_b_wdata),
  .b_rdata      (),
  .bist_bus     (bist_bus),
  .bist_fail    (bist_fail[0])
);

stage_buf u_stage_host_rd (
  .core_clk     (core_clk),
  .io_clk       (io_clk_muxed),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .mbist_active (mbist_active),
  .a_en         (stage_en[1]),
  .a_write      (stage_write[1]),
  .a_addr       (stage_addr[15:8]),
  .a_wdata      (stage_wdata[63:32]),
  .a_rdata      (stage_rdata[63:32]),
  .b_clk        (),
  .b_en         (host_rd_b_en),
  .b_write      (host_rd_b_write),
  .b_addr       (host_rd_b_addr),
  .b_wdata      (32'd0),
  .b_rdata      (host_rd_b_rdata),
  .bist_bus     (bist_bus),
  .bist_fail    (bist_fail[1])
);

stage_buf u_stage_m0 (
  .core_clk     (core_clk),
  .io_clk       (io_clk_muxed),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .mbist_active (mbist_active),
  .a_en         (stage_en[2]),
  .a_write      (stage_write[2]),
  .a_addr       (stage_addr[23:16]),
  .a_wdata      (stage_wdata[95:64]),
  .a_rdata      (stage_rdata[95:64]),
  .b_clk        (),
  .b_en         (m0_b_en),
  .b_write      (m0_b_write),
  .b_addr       (m0_b_addr),
  .b_wdata      (m0_b_wdata),
  .b_rdata      (m0_b_rdata),
  .bist_bus     (bist_bus),
  .bist_fail    (bist_fail[2])
);

stage_buf u_stage_m1 (
  .core_clk     (core_clk),
  .io_clk       (io_clk_muxed),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .mbist_active (mbist_active),
  .a_en         (stage_en[3]),
  .a_write      (stage_write[3]),
  .a_addr       (stage_addr[31:24]),
  .a_wdata      (stage_wdata[127:96]),
  .a_rdata      (stage_rdata[127:96]),
  .b_clk        (),
  .b_en         (m1_b_en),
  .b_write      (m1_b_write),
  .b_addr       (m1_b_addr),
  .b_wdata      (m1_b_wdata),
  .b_rdata      (m1_b_rdata),
  .bist_bus     (bist_bus),
  .bist_fail    (bist_fail[3])
);

stage_buf u_stage_m2 (
  .core_clk     (core_clk),
  .io_clk       (io_clk_muxed),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .mbist_active (mbist_active),
  .a_en         (stage_en[4]),
  .a_write      (stage_write[4]),
  .a_addr       (stage_addr[39:32]),
  .a_wdata      (stage_wdata[159:128]),
  .a_rdata      (stage_rdata[159:128]),
  .b_clk        (),
  .b_en         (m2_b_en),
  .b_write      (m2_b_write),
  .b_addr       (m2_b_addr),
  .b_wdata      (m2_b_wdata),
  .b_rdata      (m2_b_rdata),
  .bist_bus     (bist_bus),
  .bist_fail    (bist_fail[4])
);

stage_buf u_stage_m3 (
  .core_clk     (core_clk),
  .io_clk       (io_clk_muxed),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .mbist_active (mbist_active),
  .a_en         (stage_en[5]),
  .a_write      (stage_write[5]),
  .a_addr       (stage_addr[47:40]),
  .a_wdata      (stage_wdata[191:160]),
  .a_rdata      (stage_rdata[191:160]),
  .b_clk        (),
  .b_en         (m3_b_en),
  .b_write      (m3_b_write),
  .b_addr       (m3_b_addr),
  .b_wdata      (m3_b_wdata),
  .b_rdata      (m3_b_rdata),
  .bist_bus     (bist_bus),
  .bist_fail    (bist_fail[5])
);

// ----------------------------------------------------------------------------
// Configuration
// ----------------------------------------------------------------------------

wire        fence;
wire        map_clearing;
wire        map_refusing;
wire        table_empty;
wire        map_clear_after_bist;
wire [2:0]  mark_request;
wire [1:0]  read_mark_member;
wire [1:0]  write_mark_member;
wire [1:0]  sweep_mark_member;
wire [2:0]  mark_ack;
wire        mark_won;
wire [2:0]  alert_lost;
wire [2:0]  alert_redundancy;
wire [2:0]  spare_failed;
wire        spare_failed_any;
wire        sweep_started;
wire        rebuild_abandon;

assign spare_failed_any = |spare_failed;

// The map and a rebuild under way belong to one failure and one spare. When
// either changes, the map is cleared while commands wait, and the rebuild
// ends at the window boundary without setting another bit.
assign rebuild_abandon = spare_failed_any | failure_changed;

wire        sweep_start;
wire        sweep_stop;
wire        sweep_mode_write;
wire        sweep_position_write;
wire        sweep_end_write;
wire [31:0] sweep_write_data;
wire        sweep_busy;
wire [1:0]  sweep_mode;
wire [31:0] sweep_position;
wire [31:0] sweep_end;
wire [31:0] mismatch_count;
wire [31:0] mismatch_last;
wire [31:0] bad_count;
wire [31:0] bad_last;
wire        rebuild_complete;
wire        sweep_alert_done;
wire        sweep_alert_mismatch;
wire        sweep_alert_unreadable;
wire [15:0] xor_cycles;

cfg_regs u_cfg_regs (
  .clk                  (core_clk),
  .rst_n                (core_rst_n),
  .cfg_valid            (cfg_valid),
  .cfg_write            (cfg_write),
  .cfg_addr             (cfg_addr),
  .cfg_wdata            (cfg_wdata),
  .cfg_resp_valid       (cfg_resp_valid),
  .cfg_resp_data        (cfg_resp_data),
  .cfg_resp_sent        (cfg_resp_sent),
  .port_reset           (port_reset),
  .port_reset_busy      (port_reset_busy),
  .protocol_error       (protocol_error),
  .member_map           (member_map),
  .failure_changed      (failure_changed),
  .share                (share),
  .timeout              (timeout),
  .mark_request         (mark_request),
  .read_mark_member     (read_mark_member),
  .write_mark_member    (write_mark_member),
  .sweep_mark_member    (sweep_mark_member),
  .mark_ack             (mark_ack),
  .mark_won             (mark_won),
  .event_member_lost    (|alert_lost),
  .event_spare_failed   (spare_failed_any),
  .event_no_redundancy  (|alert_redundancy),
  .event_sweep_done     (sweep_alert_done),
  .event_mismatch       (sweep_alert_mismatch),
  .event_unreadable     (sweep_alert_unreadable),
  .alert                (alert),
  .sweep_start          (sweep_start),
  .sweep_stop           (sweep_stop),
  .sweep_mode_write     (sweep_mode_write),
  .sweep_position_write (sweep_position_write),
  .sweep_end_write      (sweep_end_write),
  .sweep_write_data     (sweep_write_data),
  .sweep_busy           (sweep_busy),
  .sweep_started        (sweep_started),
  .sweep_mode           (sweep_mode),
  .sweep_position       (sweep_position),
  .sweep_end            (sweep_end),
  .mismatch_count       (mismatch_count),
  .mismatch_last        (mismatch_last),
  .bad_count            (bad_count),
  .bad_last             (bad_last),
  .rebuild_complete     (rebuild_complete),
  .xor_cycles           (xor_cycles),
  .table_empty          (table_empty),
  .map_clearing         (map_clearing),
  .fence                (fence),
  .mbist_active         (mbist_active),
  .mbist_start          (mbist_start),
  .map_clear_request    (map_clear_after_bist),
  .mbist_busy           (mbist_busy),
  .mbist_done           (mbist_done),
  .mbist_result         (mbist_result),
  .mbist_cycles         (mbist_cycles)
);

mbist_ctrl u_mbist_ctrl (
  .clk       (core_clk),
  .rst_n     (core_rst_n),
  .start     (mbist_start),
  .busy      (mbist_busy),
  .done      (mbist_done),
  .result    (mbist_result),
  .cycles    (mbist_cycles),
  .bist_bus  (bist_bus),
  .bist_fail (bist_fail)
);

// ----------------------------------------------------------------------------
// Command table and map decision
// ----------------------------------------------------------------------------

wire        read_slot_idle;
wire        write_slot_idle;
wire        issue_valid;
wire        issue_write;
wire [32:0] issue_lba;
wire        issue_two;
wire [4:0]  issue_tag;
wire        read_step_done;
wire        read_step_medium;
wire        write_step_done;
wire        write_step_medium;
wire        read_step_dropped;
wire        write_step_dropped;
wire        read_slot_older;
wire        host_read_free;
wire        window_request;
wire [24:0] window_stripe;
wire        window_open;
wire        window_close;

cmd_table #(
  .CMD_DEPTH (CMD_DEPTH)
) u_cmd_table (
  .clk                (core_clk),
  .rst_n              (core_rst_n),
  .cmd_valid          (cmd_valid),
  .cmd_ready          (cmd_ready),
  .cmd_tag            (cmd_tag),
  .cmd_opcode         (cmd_opcode),
  .cmd_lba            (cmd_lba),
  .cmd_count          (cmd_count),
  .status_valid       (status_valid),
  .status_ready       (status_ready),
  .status_tag         (status_tag),
  .status_code        (status_code),
  .accept_hold        (fence | map_refusing),
  .issue_hold         (map_clearing),
  .host_reset         (port_reset_busy[0]),
  .read_slot_idle     (read_slot_idle),
  .write_slot_idle    (write_slot_idle),
  .issue_valid        (issue_valid),
  .issue_write        (issue_write),
  .issue_lba          (issue_lba),
  .issue_two          (issue_two),
  .issue_tag          (issue_tag),
  .read_step_done     (read_step_done),
  .read_step_medium   (read_step_medium),
  .write_step_done    (write_step_done),
  .write_step_medium  (write_step_medium),
  .read_step_dropped  (read_step_dropped),
  .write_step_dropped (write_step_dropped),
  .read_slot_older    (read_slot_older),
  .rreq_valid         (rreq_valid),
  .rreq_ready         (rreq_ready),
  .rreq_tag           (rreq_tag),
  .rreq_sectors       (rreq_sectors),
  .rdata_done         (rdata_done),
  .host_read_free     (host_read_free),
  .window_request     (window_request),
  .window_stripe      (window_stripe),
  .window_open        (window_open),
  .window_close       (window_close),
  .table_empty        (table_empty)
);

wire        stripe_valid;
wire        stripe_slot;
wire [1:0]  data_member;
wire [1:0]  parity_member;
wire [1:0]  other_member;
wire [31:0] member_lba;

stripe_map u_stripe_map (
  .clk           (core_clk),
  .rst_n         (core_rst_n),
  .in_valid      (issue_valid),
  .in_slot       (issue_write),
  .in_lba        (issue_lba),
  .out_valid     (stripe_valid),
  .out_slot      (stripe_slot),
  .data_member   (data_member),
  .parity_member (parity_member),
  .other_member  (other_member),
  .member_lba    (member_lba)
);

wire        map_valid;
wire        map_slot;
wire        map_bit;
wire        map_set_valid;
wire        map_set_ready;
wire [7:0]  map_set_row;
wire [5:0]  map_set_bit;
wire        sweep_clear_request;
wire        map_update_valid;
wire        map_update_clear;
wire [13:0] map_update_region;

region_map u_region_map (
  .clk           (core_clk),
  .rst_n         (core_rst_n),
  .lookup_valid  (issue_valid),
  .lookup_slot   (issue_write),
  .lookup_row    (issue_lba[32:25]),
  .lookup_bit    (issue_lba[24:19]),
  .result_valid  (map_valid),
  .result_slot   (map_slot),
  .result_bit    (map_bit),
  .set_valid     (map_set_valid),
  .set_ready     (map_set_ready),
  .set_row       (map_set_row),
  .set_bit       (map_set_bit),
  .clear_start   (sweep_clear_request | map_clear_after_bist | rebuild_abandon),
  .clear_refuse  (sweep_clear_request | map_clear_after_bist),
  .clearing      (map_clearing),
  .refusing      (map_refusing),
  .update_valid  (map_update_valid),
  .update_clear  (map_update_clear),
  .update_region (map_update_region),
  .bist_bus      (bist_bus),
  .bist_fail     (bist_fail[8])
);

// ----------------------------------------------------------------------------
// Sweep
// ----------------------------------------------------------------------------

wire [30:0] sweep_window;
wire        sweep_rebuild;
wire        sweep_slot_done;
wire        sweep_slot_mismatch;
wire        sweep_slot_bad;
wire        sweep_slot_write_failed;
wire        sweep_slot_ready;
wire        sweep_drain_enable;

sweep_seq u_sweep_seq (
  .clk               (core_clk),
  .rst_n             (core_rst_n),
  .start_request     (sweep_start),
  .stop_request      (sweep_stop),
  .mode_write        (sweep_mode_write),
  .position_write    (sweep_position_write),
  .end_write         (sweep_end_write),
  .write_data        (sweep_write_data),
  .failed_valid      (member_map[8]),
  .start_blocked     (fence),
  .abandon           (rebuild_abandon),
  .spare_failed      (spare_failed_any),
  .share             (share[7:0]),
  .busy              (sweep_busy),
  .started           (sweep_started),
  .mode              (sweep_mode),
  .position          (sweep_position),
  .end_position      (sweep_end),
  .mismatch_count    (mismatch_count),
  .mismatch_last     (mismatch_last),
  .bad_count         (bad_count),
  .bad_last          (bad_last),
  .rebuild_complete  (rebuild_complete),
  .alert_done        (sweep_alert_done),
  .alert_mismatch    (sweep_alert_mismatch),
  .alert_unreadable  (sweep_alert_unreadable),
  .clear_request     (sweep_clear_request),
  .map_clearing      (map_clearing),
  .set_valid         (map_set_valid),
  .set_ready         (map_set_ready),
  .set_row           (map_set_row),
  .set_bit           (map_set_bit),
  .window_request    (window_request),
  .window_stripe     (window_stripe),
  .window_open       (window_open),
  .window_close      (window_close),
  .window_index      (sweep_window),
  .rebuild           (sweep_rebuild),
  .slot_ready        (sweep_slot_ready),
  .slot_done         (sweep_slot_done),
  .slot_mismatch     (sweep_slot_mismatch),
  .slot_bad          (sweep_slot_bad),
  .slot_write_failed (sweep_slot_write_failed)
);

// ----------------------------------------------------------------------------
// Step slots
// ----------------------------------------------------------------------------

// Slot to arbiter nets
wire        read_grant_request;
wire [3:0]  read_grant_mask;
wire        read_grant;
wire        read_release_valid;
wire [3:0]  read_release_mask;
wire [3:0]  read_op_request;
wire        read_op_write;
wire [31:0] read_op_lba;
wire [1:0]  read_op_sectors;
wire [3:0]  read_op_accept;
wire [3:0]  read_op_done;
wire        read_job_request;
wire [5:0]  read_job_source;
wire [5:0]  read_job_window_dest;
wire [5:0]  read_job_host_dest;
wire        read_job_two;
wire        read_job_grant;

wire        write_grant_request;
wire [3:0]  write_grant_mask;
wire        write_grant;
wire        write_release_valid;
wire [3:0]  write_release_mask;
wire [3:0]  write_op_request;
wire        write_op_write;
wire [31:0] write_op_lba;
wire [1:0]  write_op_sectors;
wire [3:0]  write_op_accept;
wire [3:0]  write_op_done;
wire        write_job_request;
wire [5:0]  write_job_source;
wire [5:0]  write_job_window_dest;
wire [5:0]  write_job_host_dest;
wire        write_job_two;
wire        write_job_grant;

wire        sweep_grant_request;
wire [3:0]  sweep_grant_mask;
wire        sweep_grant;
wire        sweep_release_valid;
wire [3:0]  sweep_release_mask;
wire [3:0]  sweep_op_request;
wire        sweep_op_write;
wire [31:0] sweep_op_lba;
wire [1:0]  sweep_op_sectors;
wire [3:0]  sweep_op_accept;
wire [3:0]  sweep_op_done;
wire        sweep_job_request;
wire [5:0]  sweep_job_source;
wire [5:0]  sweep_job_window_dest;
wire [5:0]  sweep_job_host_dest;
wire        sweep_job_check;
wire        sweep_job_measure;
wire        sweep_job_grant;

wire [2:0]  fill_done;
wire        fill_nonzero;
wire [2:0]  drain_done;

step_engine #(
  .KIND (0)
) u_step_read (
  .clk               (core_clk),
  .rst_n             (core_rst_n),
  .start             (issue_valid & ~issue_write),
  .start_two         (issue_two),
  .start_tag         (issue_tag),
  .start_window      (31'd0),
  .start_rebuild     (1'b0),
  .start_region      (issue_lba[32:19]),
  .idle              (read_slot_idle),
  .dropped           (read_step_dropped),
  .stripe_valid      (stripe_valid),
  .stripe_slot       (stripe_slot),
  .data_member       (data_member),
  .parity_member     (parity_member),
  .other_member      (other_member),
  .member_lba        (member_lba),
  .map_valid         (map_valid),
  .map_slot          (map_slot),
  .map_bit           (map_bit),
  .update_valid      (map_update_valid),
  .update_clear      (map_update_clear),
  .update_region     (map_update_region),
  .member_map        (member_map),
  .mark_request      (mark_request[0]),
  .mark_member       (read_mark_member),
  .mark_ack          (mark_ack[0]),
  .mark_won          (mark_won),
  .alert_lost        (alert_lost[0]),
  .alert_redundancy  (alert_redundancy[0]),
  .spare_failed      (spare_failed[0]),
  .grant_request     (read_grant_request),
  .grant_mask        (read_grant_mask),
  .grant             (read_grant),
  .release_valid     (read_release_valid),
  .release_mask      (read_release_mask),
  .op_request        (read_op_request),
  .op_write          (read_op_write),
  .op_lba            (read_op_lba),
  .op_sectors        (read_op_sectors),
  .op_accept         (read_op_accept),
  .op_done           (read_op_done),
  .op_status         (op_status),
  .port_resetting    (port_reset_busy[4:1]),
  .job_request       (read_job_request),
  .job_source        (read_job_source),
  .job_window_dest   (read_job_window_dest),
  .job_host_dest     (read_job_host_dest),
  .job_two           (read_job_two),
  .job_check         (),
  .job_measure       (),
  .drain_enable      (),
  .job_grant         (read_job_grant),
  .fill_done         (fill_done[0]),
  .fill_nonzero      (fill_nonzero),
  .drain_done        (drain_done[0]),
  .wreq_valid        (),
  .wreq_ready        (1'b0),
  .wreq_tag          (),
  .wreq_sectors      (),
  .wdata_done        (1'b0),
  .wdata_aborted     (1'b0),
  .host_read_free    (host_read_free),
  .done              (read_step_done),
  .done_medium       (read_step_medium),
  .done_mismatch     (),
  .done_bad          (),
  .done_write_failed ()
);

step_engine #(
  .KIND (1)
) u_step_write (
  .clk               (core_clk),
  .rst_n             (core_rst_n),
  .start             (issue_valid & issue_write),
  .start_two         (issue_two),
  .start_tag         (issue_tag),
  .start_window      (31'd0),
  .start_rebuild     (1'b0),
  .start_region      (issue_lba[32:19]),
  .idle              (write_slot_idle),
  .dropped           (write_step_dropped),
  .stripe_valid      (stripe_valid),
  .stripe_slot       (stripe_slot),
  .data_member       (data_member),
  .parity_member     (parity_member),
  .other_member      (other_member),
  .member_lba        (member_lba),
  .map_valid         (map_valid),
  .map_slot          (map_slot),
  .map_bit           (map_bit),
  .update_valid      (map_update_valid),
  .update_clear      (map_update_clear),
  .update_region     (map_update_region),
  .member_map        (member_map),
  .mark_request      (mark_request[1]),
  .mark_member       (write_mark_member),
  .mark_ack          (mark_ack[1]),
  .mark_won          (mark_won),
  .alert_lost        (alert_lost[1]),
  .alert_redundancy  (alert_redundancy[1]),
  .spare_failed      (spare_failed[1]),
  .grant_request     (write_grant_request),
  .grant_mask        (write_grant_mask),
  .grant             (write_grant),
  .release_valid     (write_release_valid),
  .release_mask      (write_release_mask),
  .op_request        (write_op_request),
  .op_write          (write_op_write),
  .op_lba            (write_op_lba),
  .op_sectors        (write_op_sectors),
  .op_accept         (write_op_accept),
  .op_done           (write_op_done),
  .op_status         (op_status),
  .port_resetting    (port_reset_busy[4:1]),
  .job_request       (write_job_request),
  .job_source        (write_job_source),
  .job_window_dest   (write_job_window_dest),
  .job_host_dest     (write_job_host_dest),
  .job_two           (write_job_two),
  .job_check         (),
  .job_measure       (),
  .drain_enable      (),
  .job_grant         (write_job_grant),
  .fill_done         (fill_done[1]),
  .fill_nonzero      (fill_nonzero),
  .drain_done        (drain_done[1]),
  .wreq_valid        (wreq_valid),
  .wreq_ready        (wreq_ready),
  .wreq_tag          (wreq_tag),
  .wreq_sectors      (wreq_sectors),
  .wdata_done        (wdata_done),
  .wdata_aborted     (wdata_aborted),
  .host_read_free    (1'b0),
  .done              (write_step_done),
  .done_medium       (write_step_medium),
  .done_mismatch     (),
  .done_bad          (),
  .done_write_failed ()
);

step_engine #(
  .KIND (2)
) u_step_sweep (
  .clk               (core_clk),
  .rst_n             (core_rst_n),
  .start             (window_open),
  .start_two         (1'b1),
  .start_tag         (5'd0),
  .start_window      (sweep_window),
  .start_rebuild     (sweep_rebuild),
  .start_region      (14'd0),
  .idle              (sweep_slot_ready),
  .dropped           (1'b0),
  .stripe_valid      (1'b0),
  .stripe_slot       (1'b0),
  .data_member       (2'd0),
  .parity_member     (2'd0),
  .other_member      (2'd0),
  .member_lba        (32'd0),
  .map_valid         (1'b0),
  .map_slot          (1'b0),
  .map_bit           (1'b0),
  .update_valid      (1'b0),
  .update_clear      (1'b0),
  .update_region     (14'd0),
  .member_map        (member_map),
  .mark_request      (mark_request[2]),
  .mark_member       (sweep_mark_member),
  .mark_ack          (mark_ack[2]),
  .mark_won          (mark_won),
  .alert_lost        (alert_lost[2]),
  .alert_redundancy  (alert_redundancy[2]),
  .spare_failed      (spare_failed[2]),
  .grant_request     (sweep_grant_request),
  .grant_mask        (sweep_grant_mask),
  .grant             (sweep_grant),
  .release_valid     (sweep_release_valid),
  .release_mask      (sweep_release_mask),
  .op_request        (sweep_op_request),
  .op_write          (sweep_op_write),
  .op_lba            (sweep_op_lba),
  .op_sectors        (sweep_op_sectors),
  .op_accept         (sweep_op_accept),
  .op_done           (sweep_op_done),
  .op_status         (op_status),
  .port_resetting    (port_reset_busy[4:1]),
  .job_request       (sweep_job_request),
  .job_source        (sweep_job_source),
  .job_window_dest   (sweep_job_window_dest),
  .job_host_dest     (sweep_job_host_dest),
  .job_two           (),
  .job_check         (sweep_job_check),
  .job_measure       (sweep_job_measure),
  .drain_enable      (sweep_drain_enable),
  .job_grant         (sweep_job_grant),
  .fill_done         (fill_done[2]),
  .fill_nonzero      (fill_nonzero),
  .drain_done        (drain_done[2]),
  .wreq_valid        (),
  .wreq_ready        (1'b0),
  .wreq_tag          (),
  .wreq_sectors      (),
  .wdata_done        (1'b0),
  .wdata_aborted     (1'b0),
  .host_read_free    (1'b0),
  .done              (sweep_slot_done),
  .done_medium       (),
  .done_mismatch     (sweep_slot_mismatch),
  .done_bad          (sweep_slot_bad),
  .done_write_failed (sweep_slot_write_failed)
);

// ----------------------------------------------------------------------------
// Arbiter and data mover
// ----------------------------------------------------------------------------

wire        job_valid;
wire        job_ready;
wire [1:0]  job_slot;
wire [5:0]  job_source;
wire [5:0]  job_window_dest;
wire [5:0]  job_host_dest;
wire        job_two;
wire        job_check;
wire        job_measure;

arbiter u_arbiter (
  .clk                   (core_clk),
  .rst_n                 (core_rst_n),
  .share                 (share),
  .port_resetting        (port_reset_busy[4:1]),
  .read_slot_older       (read_slot_older),
  .read_grant_request    (read_grant_request),
  .read_grant_mask       (read_grant_mask),
  .read_grant            (read_grant),
  .read_release_valid    (read_release_valid),
  .read_release_mask     (read_release_mask),
  .write_grant_request   (write_grant_request),
  .write_grant_mask      (write_grant_mask),
  .write_grant           (write_grant),
  .write_release_valid   (write_release_valid),
  .write_release_mask    (write_release_mask),
  .sweep_grant_request   (sweep_grant_request),
  .sweep_grant_mask      (sweep_grant_mask),
  .sweep_grant           (sweep_grant),
  .sweep_release_valid   (sweep_release_valid),
  .sweep_release_mask    (sweep_release_mask),
  .read_op_request       (read_op_request),
  .read_op_write         (read_op_write),
  .read_op_lba           (read_op_lba),
  .read_op_sectors       (read_op_sectors),
  .write_op_request      (write_op_request),
  .write_op_write        (write_op_write),
  .write_op_lba          (write_op_lba),
  .write_op_sectors      (write_op_sectors),
  .sweep_op_request      (sweep_op_request),
  .sweep_op_write        (sweep_op_write),
  .sweep_op_lba          (sweep_op_lba),
  .sweep_op_sectors      (sweep_op_sectors),
  .read_op_accept        (read_op_accept),
  .write_op_accept       (write_op_accept),
  .sweep_op_accept       (sweep_op_accept),
  .read_op_done          (read_op_done),
  .write_op_done         (write_op_done),
  .sweep_op_done         (sweep_op_done),
  .op_valid              (op_valid),
  .op_ready              (op_ready),
  .op_write              (op_write),
  .op_lba0               (op_lba0),
  .op_lba1               (op_lba1),
  .op_lba2               (op_lba2),
  .op_lba3               (op_lba3),
  .op_sectors            (op_sectors),
  .op_done               (op_done),
  .read_job_request      (read_job_request),
  .read_job_source       (read_job_source),
  .read_job_window_dest  (read_job_window_dest),
  .read_job_host_dest    (read_job_host_dest),
  .read_job_two          (read_job_two),
  .write_job_request     (write_job_request),
  .write_job_source      (write_job_source),
  .write_job_window_dest (write_job_window_dest),
  .write_job_host_dest   (write_job_host_dest),
  .write_job_two         (write_job_two),
  .sweep_job_request     (sweep_job_request),
  .sweep_job_source      (sweep_job_source),
  .sweep_job_window_dest (sweep_job_window_dest),
  .sweep_job_host_dest   (sweep_job_host_dest),
  .sweep_job_check       (sweep_job_check),
  .sweep_job_measure     (sweep_job_measure),
  .read_job_grant        (read_job_grant),
  .write_job_grant       (write_job_grant),
  .sweep_job_grant       (sweep_job_grant),
  .job_valid             (job_valid),
  .job_ready             (job_ready),
  .job_slot              (job_slot),
  .job_source            (job_source),
  .job_window_dest       (job_window_dest),
  .job_host_dest         (job_host_dest),
  .job_two               (job_two),
  .job_check             (job_check),
  .job_measure           (job_measure)
);

xor_unit u_xor_unit (
  .clk               (core_clk),
  .rst_n             (core_rst_n),
  .job_valid         (job_valid),
  .job_ready         (job_ready),
  .job_slot          (job_slot),
  .job_source        (job_source),
  .job_window_dest   (job_window_dest),
  .job_host_dest     (job_host_dest),
  .job_two           (job_two),
  .job_check         (job_check),
  .job_measure       (job_measure),
  .host_read_free    (host_read_free),
  .drain_enable      (sweep_drain_enable),
  .fill_done         (fill_done),
  .fill_nonzero      (fill_nonzero),
  .drain_done        (drain_done),
  .xor_cycles        (xor_cycles),
  .stage_en          (stage_en),
  .stage_write       (stage_write),
  .stage_addr        (stage_addr),
  .stage_wdata       (stage_wdata),
  .stage_rdata       (stage_rdata),
  .bist_bus          (bist_bus),
  .window0_bist_fail (bist_fail[6]),
  .window1_bist_fail (bist_fail[7])
);

endmodule
