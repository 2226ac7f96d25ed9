// ============================================================================
// rbc_chip.v
// Pad ring around the Pennant-RBC core
// ============================================================================

module rbc_chip (
  inout  wire [7:0] host_data,
  inout  wire       host_frame,
  input  wire       host_rx_clk,
  output wire       host_tx_clk,
  inout  wire [7:0] m0_data,
  inout  wire       m0_frame,
  input  wire       m0_rx_clk,
  output wire       m0_tx_clk,
  inout  wire [7:0] m1_data,
  inout  wire       m1_frame,
  input  wire       m1_rx_clk,
  output wire       m1_tx_clk,
  inout  wire [7:0] m2_data,
  inout  wire       m2_frame,
  input  wire       m2_rx_clk,
  output wire       m2_tx_clk,
  inout  wire [7:0] m3_data,
  inout  wire       m3_frame,
  input  wire       m3_rx_clk,
  output wire       m3_tx_clk,
  input  wire       core_clk,
  input  wire       io_clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire       alert
);

// ----------------------------------------------------------------------------
// Core side nets
// ----------------------------------------------------------------------------

wire       core_clk_in;
wire       io_clk_in;
wire       rst_n_in;
wire       test_mode_in;
wire       scan_en_in;
wire       alert_out;
wire [7:0] scan_out;

wire [7:0] host_data_in;
wire [7:0] host_data_out;
wire       host_data_oe;
wire       host_frame_in;
wire       host_frame_out;
wire       host_frame_oe;
wire       host_rx_clk_in;
wire       host_tx_clk_out;

wire [7:0] m0_data_in;
wire [7:0] m0_data_out;
wire       m0_data_oe;
wire       m0_frame_in;
wire       m0_frame_out;
wire       m0_frame_oe;
wire       m0_rx_clk_in;
wire       m0_tx_clk_out;

wire [7:0] m1_data_in;
wire [7:0] m1_data_out;
wire       m1_data_oe;
wire       m1_frame_in;
wire       m1_frame_out;
wire       m1_frame_oe;
wire       m1_rx_clk_in;
wire       m1_tx_clk_out;

wire [7:0] m2_data_in;
wire [7:0] m2_data_out;
wire       m2_data_oe;
wire       m2_frame_in;
wire       m2_frame_out;
wire       m2_frame_oe;
wire       m2_rx_clk_in;
wire       m2_tx_clk_out;

wire [7:0] m3_data_in;
wire [7:0] m3_data_out;
wire       m3_data_oe;
wire       m3_frame_in;
wire       m3_frame_out;
wire       m3_frame_oe;
wire       m3_rx_clk_in;
wire       m3_tx_clk_out;

// ----------------------------------------------------------------------------
// Scan access on member data pads
// ----------------------------------------------------------------------------

// In test mode the m0 data pads only receive (scan inputs) and the m2 data
// pads always drive (scan outputs).
wire       m0_data_pad_oe;
wire       m2_data_pad_oe;
wire [7:0] m2_data_pad_out;
wire [7:0] scan_in;

assign m0_data_pad_oe = m0_data_oe & ~test_mode_in;
assign m2_data_pad_oe = m2_data_oe | test_mode_in;

// Kit cells, so that each scan input and output net survives synthesis and
// can be joined to its chain when the chains are stitched. The scan inputs
// are gated by test mode, so that no functional path runs from the m0 pads
// into the chain heads.
(* keep *) sg13g2_and2_1 u_scan_in_gate0 (.A(m0_data_in[0]), .B(test_mode_in), .X(scan_in[0]));
(* keep *) sg13g2_and2_1 u_scan_in_gate1 (.A(m0_data_in[1]), .B(test_mode_in), .X(scan_in[1]));
(* keep *) sg13g2_and2_1 u_scan_in_gate2 (.A(m0_data_in[2]), .B(test_mode_in), .X(scan_in[2]));
(* keep *) sg13g2_and2_1 u_scan_in_gate3 (.A(m0_data_in[3]), .B(test_mode_in), .X(scan_in[3]));
(* keep *) sg13g2_and2_1 u_scan_in_gate4 (.A(m0_data_in[4]), .B(test_mode_in), .X(scan_in[4]));
(* keep *) sg13g2_and2_1 u_scan_in_gate5 (.A(m0_data_in[5]), .B(test_mode_in), .X(scan_in[5]));
(* keep *) sg13g2_and2_1 u_scan_in_gate6 (.A(m0_data_in[6]), .B(test_mode_in), .X(scan_in[6]));
(* keep *) sg13g2_and2_1 u_scan_in_gate7 (.A(m0_data_in[7]), .B(test_mode_in), .X(scan_in[7]));

(* keep *) sg13g2_mux2_1 u_scan_out_mux0 (.A0(m2_data_out[0]), .A1(scan_out[0]), .S(test_mode_in), .X(m2_data_pad_out[0]));
(* keep *) sg13g2_mux2_1 u_scan_out_mux1 (.A0(m2_data_out[1]), .A1(scan_out[1]), .S(test_mode_in), .X(m2_data_pad_out[1]));
(* keep *) sg13g2_mux2_1 u_scan_out_mux2 (.A0(m2_data_out[2]), .A1(scan_out[2]), .S(test_mode_in), .X(m2_data_pad_out[2]));
(* keep *) sg13g2_mux2_1 u_scan_out_mux3 (.A0(m2_data_out[3]), .A1(scan_out[3]), .S(test_mode_in), .X(m2_data_pad_out[3]));
(* keep *) sg13g2_mux2_1 u_scan_out_mux4 (.A0(m2_data_out[4]), .A1(scan_out[4]), .S(test_mode_in), .X(m2_data_pad_out[4]));
(* keep *) sg13g2_mux2_1 u_scan_out_mux5 (.A0(m2_data_out[5]), .A1(scan_out[5]), .S(test_mode_in), .X(m2_data_pad_out[5]));
(* keep *) sg13g2_mux2_1 u_scan_out_mux6 (.A0(m2_data_out[6]), .A1(scan_out[6]), .S(test_mode_in), .X(m2_data_pad_out[6]));
(* keep *) sg13g2_mux2_1 u_scan_out_mux7 (.A0(m2_data_out[7]), .A1(scan_out[7]), .S(test_mode_in), .X(m2_data_pad_out[7]));

// ----------------------------------------------------------------------------
// Core
// ----------------------------------------------------------------------------

rbc_core u_core (
  .core_clk         (core_clk_in),
  .io_clk           (io_clk_in),
  .rst_n            (rst_n_in),
  .test_mode        (test_mode_in),
  .scan_en          (scan_en_in),
  .scan_in          (scan_in),
  .scan_out         (scan_out),
  .alert            (alert_out),
  .host_rx_clk      (host_rx_clk_in),
  .host_data_in     (host_data_in),
  .host_frame_in    (host_frame_in),
  .host_data_out    (host_data_out),
  .host_data_oe     (host_data_oe),
  .host_frame_out   (host_frame_out),
  .host_frame_oe    (host_frame_oe),
  .host_tx_clk      (host_tx_clk_out),
  .m0_rx_clk        (m0_rx_clk_in),
  .m0_data_in       (m0_data_in),
  .m0_frame_in      (m0_frame_in),
  .m0_data_out      (m0_data_out),
  .m0_data_oe       (m0_data_oe),
  .m0_frame_out     (m0_frame_out),
  .m0_frame_oe      (m0_frame_oe),
  .m0_tx_clk        (m0_tx_clk_out),
  .m1_rx_clk        (m1_rx_clk_in),
  .m1_data_in       (m1_data_in),
  .m1_frame_in      (m1_frame_in),
  .m1_data_out      (m1_data_out),
  .m1_data_oe       (m1_data_oe),
  .m1_frame_out     (m1_frame_out),
  .m1_frame_oe      (m1_frame_oe),
  .m1_tx_clk        (m1_tx_clk_out),
  .m2_rx_clk        (m2_rx_clk_in),
  .m2_data_in       (m2_data_in),
  .m2_frame_in      (m2_frame_in),
  .m2_data_out      (m2_data_out),
  .m2_data_oe       (m2_data_oe),
  .m2_frame_out     (m2_frame_out),
  .m2_frame_oe      (m2_frame_oe),
  .m2_tx_clk        (m2_tx_clk_out),
  .m3_rx_clk        (m3_rx_clk_in),
  .m3_data_in       (m3_data_in),
  .m3_frame_in      (m3_frame_in),
  .m3_data_out      (m3_data_out),
  .m3_data_oe       (m3_data_oe),
  .m3_frame_out     (m3_frame_out),
  .m3_frame_oe      (m3_frame_oe),
  .m3_tx_clk        (m3_tx_clk_out)
);

// ----------------------------------------------------------------------------
// Port pads
// ----------------------------------------------------------------------------

(* keep *) sg13g2_IOPadInOut16mA u_pad_host_data0       (.pad(host_data[0]), .c2p(host_data_out[0]), .c2p_en(host_data_oe), .p2c(host_data_in[0]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_host_data1       (.pad(host_data[1]), .c2p(host_data_out[1]), .c2p_en(host_data_oe), .p2c(host_data_in[1]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_host_data2       (.pad(host_data[2]), .c2p(host_data_out[2]), .c2p_en(host_data_oe), .p2c(host_data_in[2]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_host_data3       (.pad(host_data[3]), .c2p(host_data_out[3]), .c2p_en(host_data_oe), .p2c(host_data_in[3]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_host_data4       (.pad(host_data[4]), .c2p(host_data_out[4]), .c2p_en(host_data_oe), .p2c(host_data_in[4]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_host_data5       (.pad(host_data[5]), .c2p(host_data_out[5]), .c2p_en(host_data_oe), .p2c(host_data_in[5]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_host_data6       (.pad(host_data[6]), .c2p(host_data_out[6]), .c2p_en(host_data_oe), .p2c(host_data_in[6]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_host_data7       (.pad(host_data[7]), .c2p(host_data_out[7]), .c2p_en(host_data_oe), .p2c(host_data_in[7]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_host_frame       (.pad(host_frame), .c2p(host_frame_out), .c2p_en(host_frame_oe), .p2c(host_frame_in));
(* keep *) sg13g2_IOPadIn        u_pad_host_rx_clk      (.pad(host_rx_clk), .p2c(host_rx_clk_in));
(* keep *) sg13g2_IOPadOut16mA   u_pad_host_tx_clk      (.pad(host_tx_clk), .c2p(host_tx_clk_out));

(* keep *) sg13g2_IOPadInOut16mA u_pad_m0_data0         (.pad(m0_data[0]), .c2p(m0_data_out[0]), .c2p_en(m0_data_pad_oe), .p2c(m0_data_in[0]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m0_data1         (.pad(m0_data[1]), .c2p(m0_data_out[1]), .c2p_en(m0_data_pad_oe), .p2c(m0_data_in[1]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m0_data2         (.pad(m0_data[2]), .c2p(m0_data_out[2]), .c2p_en(m0_data_pad_oe), .p2c(m0_data_in[2]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m0_data3         (.pad(m0_data[3]), .c2p(m0_data_out[3]), .c2p_en(m0_data_pad_oe), .p2c(m0_data_in[3]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m0_data4         (.pad(m0_data[4]), .c2p(m0_data_out[4]), .c2p_en(m0_data_pad_oe), .p2c(m0_data_in[4]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m0_data5         (.pad(m0_data[5]), .c2p(m0_data_out[5]), .c2p_en(m0_data_pad_oe), .p2c(m0_data_in[5]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m0_data6         (.pad(m0_data[6]), .c2p(m0_data_out[6]), .c2p_en(m0_data_pad_oe), .p2c(m0_data_in[6]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m0_data7         (.pad(m0_data[7]), .c2p(m0_data_out[7]), .c2p_en(m0_data_pad_oe), .p2c(m0_data_in[7]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m0_frame         (.pad(m0_frame), .c2p(m0_frame_out), .c2p_en(m0_frame_oe), .p2c(m0_frame_in));
(* keep *) sg13g2_IOPadIn        u_pad_m0_rx_clk        (.pad(m0_rx_clk), .p2c(m0_rx_clk_in));
(* keep *) sg13g2_IOPadOut16mA   u_pad_m0_tx_clk        (.pad(m0_tx_clk), .c2p(m0_tx_clk_out));

(* keep *) sg13g2_IOPadInOut16mA u_pad_m1_data0         (.pad(m1_data[0]), .c2p(m1_data_out[0]), .c2p_en(m1_data_oe), .p2c(m1_data_in[0]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m1_data1         (.pad(m1_data[1]), .c2p(m1_data_out[1]), .c2p_en(m1_data_oe), .p2c(m1_data_in[1]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m1_data2         (.pad(m1_data[2]), .c2p(m1_data_out[2]), .c2p_en(m1_data_oe), .p2c(m1_data_in[2]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m1_data3         (.pad(m1_data[3]), .c2p(m1_data_out[3]), .c2p_en(m1_data_oe), .p2c(m1_data_in[3]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m1_data4         (.pad(m1_data[4]), .c2p(m1_data_out[4]), .c2p_en(m1_data_oe), .p2c(m1_data_in[4]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m1_data5         (.pad(m1_data[5]), .c2p(m1_data_out[5]), .c2p_en(m1_data_oe), .p2c(m1_data_in[5]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m1_data6         (.pad(m1_data[6]), .c2p(m1_data_out[6]), .c2p_en(m1_data_oe), .p2c(m1_data_in[6]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m1_data7         (.pad(m1_data[7]), .c2p(m1_data_out[7]), .c2p_en(m1_data_oe), .p2c(m1_data_in[7]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m1_frame         (.pad(m1_frame), .c2p(m1_frame_out), .c2p_en(m1_frame_oe), .p2c(m1_frame_in));
(* keep *) sg13g2_IOPadIn        u_pad_m1_rx_clk        (.pad(m1_rx_clk), .p2c(m1_rx_clk_in));
(* keep *) sg13g2_IOPadOut16mA   u_pad_m1_tx_clk        (.pad(m1_tx_clk), .c2p(m1_tx_clk_out));

(* keep *) sg13g2_IOPadInOut16mA u_pad_m2_data0         (.pad(m2_data[0]), .c2p(m2_data_pad_out[0]), .c2p_en(m2_data_pad_oe), .p2c(m2_data_in[0]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m2_data1         (.pad(m2_data[1]), .c2p(m2_data_pad_out[1]), .c2p_en(m2_data_pad_oe), .p2c(m2_data_in[1]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m2_data2         (.pad(m2_data[2]), .c2p(m2_data_pad_out[2]), .c2p_en(m2_data_pad_oe), .p2c(m2_data_in[2]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m2_data3         (.pad(m2_data[3]), .c2p(m2_data_pad_out[3]), .c2p_en(m2_data_pad_oe), .p2c(m2_data_in[3]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m2_data4         (.pad(m2_data[4]), .c2p(m2_data_pad_out[4]), .c2p_en(m2_data_pad_oe), .p2c(m2_data_in[4]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m2_data5         (.pad(m2_data[5]), .c2p(m2_data_pad_out[5]), .c2p_en(m2_data_pad_oe), .p2c(m2_data_in[5]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m2_data6         (.pad(m2_data[6]), .c2p(m2_data_pad_out[6]), .c2p_en(m2_data_pad_oe), .p2c(m2_data_in[6]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m2_data7         (.pad(m2_data[7]), .c2p(m2_data_pad_out[7]), .c2p_en(m2_data_pad_oe), .p2c(m2_data_in[7]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m2_frame         (.pad(m2_frame), .c2p(m2_frame_out), .c2p_en(m2_frame_oe), .p2c(m2_frame_in));
(* keep *) sg13g2_IOPadIn        u_pad_m2_rx_clk        (.pad(m2_rx_clk), .p2c(m2_rx_clk_in));
(* keep *) sg13g2_IOPadOut16mA   u_pad_m2_tx_clk        (.pad(m2_tx_clk), .c2p(m2_tx_clk_out));

(* keep *) sg13g2_IOPadInOut16mA u_pad_m3_data0         (.pad(m3_data[0]), .c2p(m3_data_out[0]), .c2p_en(m3_data_oe), .p2c(m3_data_in[0]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m3_data1         (.pad(m3_data[1]), .c2p(m3_data_out[1]), .c2p_en(m3_data_oe), .p2c(m3_data_in[1]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m3_data2         (.pad(m3_data[2]), .c2p(m3_data_out[2]), .c2p_en(m3_data_oe), .p2c(m3_data_in[2]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m3_data3         (.pad(m3_data[3]), .c2p(m3_data_out[3]), .c2p_en(m3_data_oe), .p2c(m3_data_in[3]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m3_data4         (.pad(m3_data[4]), .c2p(m3_data_out[4]), .c2p_en(m3_data_oe), .p2c(m3_data_in[4]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m3_data5         (.pad(m3_data[5]), .c2p(m3_data_out[5]), .c2p_en(m3_data_oe), .p2c(m3_data_in[5]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m3_data6         (.pad(m3_data[6]), .c2p(m3_data_out[6]), .c2p_en(m3_data_oe), .p2c(m3_data_in[6]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m3_data7         (.pad(m3_data[7]), .c2p(m3_data_out[7]), .c2p_en(m3_data_oe), .p2c(m3_data_in[7]));
(* keep *) sg13g2_IOPadInOut16mA u_pad_m3_frame         (.pad(m3_frame), .c2p(m3_frame_out), .c2p_en(m3_frame_oe), .p2c(m3_frame_in));
(* keep *) sg13g2_IOPadIn        u_pad_m3_rx_clk        (.pad(m3_rx_clk), .p2c(m3_rx_clk_in));
(* keep *) sg13g2_IOPadOut16mA   u_pad_m3_tx_clk        (.pad(m3_tx_clk), .c2p(m3_tx_clk_out));

// ----------------------------------------------------------------------------
// Clock, reset, test and alert pads
// ----------------------------------------------------------------------------

(* keep *) sg13g2_IOPadIn        u_pad_core_clk         (.pad(core_clk), .p2c(core_clk_in));
(* keep *) sg13g2_IOPadIn        u_pad_io_clk           (.pad(io_clk), .p2c(io_clk_in));
(* keep *) sg13g2_IOPadIn        u_pad_rst_n            (.pad(rst_n), .p2c(rst_n_in));
(* keep *) sg13g2_IOPadIn        u_pad_test_mode        (.pad(test_mode), .p2c(test_mode_in));
(* keep *) sg13g2_IOPadIn        u_pad_scan_en          (.pad(scan_en), .p2c(scan_en_in));
(* keep *) sg13g2_IOPadOut16mA   u_pad_alert            (.pad(alert), .c2p(alert_out));

// ----------------------------------------------------------------------------
// Supply pads
// ----------------------------------------------------------------------------

(* keep *) sg13g2_IOPadVdd    u_pad_vdd_north0 ();
(* keep *) sg13g2_IOPadVss    u_pad_vss_north0 ();
(* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_north0 ();
(* keep *) sg13g2_IOPadIOVss  u_pad_iovss_north0 ();
(* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_east0 ();
(* keep *) sg13g2_IOPadIOVss  u_pad_iovss_east0 ();
(* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_west0 ();
(* keep *) sg13g2_IOPadIOVss  u_pad_iovss_west0 ();
(* keep *) sg13g2_IOPadVdd    u_pad_vdd_south0 ();
(* keep *) sg13g2_IOPadVss    u_pad_vss_south0 ();
(* keep *) sg13g2_IOPadVdd    u_pad_vdd_south1 ();
(* keep *) sg13g2_IOPadVss    u_pad_vss_south1 ();

endmodule
