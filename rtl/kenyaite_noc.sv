// Top level: four partitions in a row, the sixteen channel adapters under them,
// one register stage on each of the twelve cross links, and the register port.
// The network reset reaches every unit through the same number of registers,
// so the top logic and the partitions leave reset on one edge, and link_ready
// holds back all credits until cycle 16 after rst_n rises at the pin.
module kenyaite_noc
  import noc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [15:0] l2_req_valid,
  input  logic [16*REQ_WIDTH-1:0] l2_req_flit,
  output logic [15:0] l2_req_credit,
  output logic [15:0] l2_rsp_valid,
  output logic [16*RSP_WIDTH-1:0] l2_rsp_flit,
  input  logic [15:0] l2_rsp_credit,

  output logic [15:0] hbm_req_valid,
  output logic [16*REQ_WIDTH-1:0] hbm_req_flit,
  input  logic [15:0] hbm_req_credit,
  input  logic [15:0] hbm_rsp_valid,
  input  logic [16*RSP_WIDTH-1:0] hbm_rsp_flit,
  output logic [15:0] hbm_rsp_credit,

  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [9:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // The adapters register their credit outputs, so the top raises link_ready
  // one cycle before the partitions do. Counted from the first edge out of
  // reset (edge 4), the count reaches this value at edge 15.
  localparam int READY_COUNT = LINK_START_CYCLE - RESET_DEPTH;

  // The partitions are hardened alone, so the depth is the build's, from the
  // package, at both levels and never a parameter of one instance.
  localparam int FLIT_BUFFER_DEPTH = FLIT_BUFFER_DEPTH_BUILD;

  logic network_rst_n;
  logic [3:0] quad_rst_n;
  logic top_rst_stage_n;
  logic top_rst_n;
  logic start_clk;
  logic [3:0] start_count;
  logic link_ready;

  logic [15:0] ch_req_valid;
  logic [16*REQ_WIDTH-1:0] ch_req_flit;
  logic [15:0] ch_req_credit;
  logic [15:0] ch_rsp_valid;
  logic [16*RSP_WIDTH-1:0] ch_rsp_flit;
  logic [15:0] ch_rsp_credit;

  // Cross links, numbered 3*P + K - 1 for output slot K of quad P
  logic [11:0] send_req_valid;
  logic [12*REQ_WIDTH-1:0] send_req_flit;
  logic [11:0] send_req_credit;
  logic [11:0] send_rsp_valid;
  logic [12*RSP_WIDTH-1:0] send_rsp_flit;
  logic [11:0] send_rsp_credit;
  logic [11:0] recv_req_valid;
  logic [12*REQ_WIDTH-1:0] recv_req_flit;
  logic [11:0] recv_req_credit;
  logic [11:0] recv_rsp_valid;
  logic [12*RSP_WIDTH-1:0] recv_rsp_flit;
  logic [11:0] recv_rsp_credit;

  logic cfg_valid;
  logic cfg_write;
  logic [9:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0][31:0] quad_cfg_rdata;
  logic [3:0] quad_busy;
  logic [15:0] adapter_busy;
  logic [11:0] link_busy;
  logic [3:0] busy_group_q;
  logic busy_q;

  // Network reset
  reset_sync u_reset_sync (
    .clk,
    .rst_n_in(rst_n),
    .test_mode,
    .rst_n_out(network_rst_n)
  );

  // One register for each partition and one for the top logic, which then
  // takes a second register to match the one inside each partition. Every
  // unit sees its first edge out of reset at edge 4.
  always_ff @(posedge clk) begin
    quad_rst_n <= {4{network_rst_n}};
    top_rst_stage_n <= network_rst_n;
    top_rst_n <= top_rst_stage_n;
  end

  // Link start
  clock_gate u_start_gate (
    .clk,
    .enable(!link_ready || !top_rst_n),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!top_rst_n) begin
      start_count <= '0;
    end else begin
      start_count <= start_count + 4'd1;
    end
  end

  assign link_ready = start_count == 4'(READY_COUNT);

  // Partitions, west to east
  noc_quad u_quad0 (
    .clk,
    .rst_n(quad_rst_n[0]),
    .scan_en,
    .part_id(2'd0),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .l2_req_valid(l2_req_valid[3:0]),
    .l2_req_flit(l2_req_flit[0 +: 4*REQ_WIDTH]),
    .l2_req_credit(l2_req_credit[3:0]),
    .l2_rsp_valid(l2_rsp_valid[3:0]),
    .l2_rsp_flit(l2_rsp_flit[0 +: 4*RSP_WIDTH]),
    .l2_rsp_credit(l2_rsp_credit[3:0]),
    .ch_req_valid(ch_req_valid[3:0]),
    .ch_req_flit(ch_req_flit[0 +: 4*REQ_WIDTH]),
    .ch_req_credit(ch_req_credit[3:0]),
    .ch_rsp_valid(ch_rsp_valid[3:0]),
    .ch_rsp_flit(ch_rsp_flit[0 +: 4*RSP_WIDTH]),
    .ch_rsp_credit(ch_rsp_credit[3:0]),
    .peer1_req_out_valid(send_req_valid[0]),
    .peer1_req_out_flit(send_req_flit[0 +: REQ_WIDTH]),
    .peer1_req_out_credit(send_req_credit[0]),
    .peer1_rsp_out_valid(send_rsp_valid[0]),
    .peer1_rsp_out_flit(send_rsp_flit[0 +: RSP_WIDTH]),
    .peer1_rsp_out_credit(send_rsp_credit[0]),
    .peer1_req_in_valid(recv_req_valid[5]),
    .peer1_req_in_flit(recv_req_flit[5*REQ_WIDTH +: REQ_WIDTH]),
    .peer1_req_in_credit(recv_req_credit[5]),
    .peer1_rsp_in_valid(recv_rsp_valid[5]),
    .peer1_rsp_in_flit(recv_rsp_flit[5*RSP_WIDTH +: RSP_WIDTH]),
    .peer1_rsp_in_credit(recv_rsp_credit[5]),
    .peer2_req_out_valid(send_req_valid[1]),
    .peer2_req_out_flit(send_req_flit[1*REQ_WIDTH +: REQ_WIDTH]),
    .peer2_req_out_credit(send_req_credit[1]),
    .peer2_rsp_out_valid(send_rsp_valid[1]),
    .peer2_rsp_out_flit(send_rsp_flit[1*RSP_WIDTH +: RSP_WIDTH]),
    .peer2_rsp_out_credit(send_rsp_credit[1]),
    .peer2_req_in_valid(recv_req_valid[7]),
    .peer2_req_in_flit(recv_req_flit[7*REQ_WIDTH +: REQ_WIDTH]),
    .peer2_req_in_credit(recv_req_credit[7]),
    .peer2_rsp_in_valid(recv_rsp_valid[7]),
    .peer2_rsp_in_flit(recv_rsp_flit[7*RSP_WIDTH +: RSP_WIDTH]),
    .peer2_rsp_in_credit(recv_rsp_credit[7]),
    .peer3_req_out_valid(send_req_valid[2]),
    .peer3_req_out_flit(send_req_flit[2*REQ_WIDTH +: REQ_WIDTH]),
    .peer3_req_out_credit(send_req_credit[2]),
    .peer3_rsp_out_valid(send_rsp_valid[2]),
    .peer3_rsp_out_flit(send_rsp_flit[2*RSP_WIDTH +: RSP_WIDTH]),
    .peer3_rsp_out_credit(send_rsp_credit[2]),
    .peer3_req_in_valid(recv_req_valid[9]),
    .peer3_req_in_flit(recv_req_flit[9*REQ_WIDTH +: REQ_WIDTH]),
    .peer3_req_in_credit(recv_req_credit[9]),
    .peer3_rsp_in_valid(recv_rsp_valid[9]),
    .peer3_rsp_in_flit(recv_rsp_flit[9*RSP_WIDTH +: RSP_WIDTH]),
    .peer3_rsp_in_credit(recv_rsp_credit[9]),
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata(quad_cfg_rdata[0]),
    .cfg_busy(quad_busy[0])
  );

  noc_quad u_quad1 (
    .clk,
    .rst_n(quad_rst_n[1]),
    .scan_en,
    .part_id(2'd1),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .l2_req_valid(l2_req_valid[7:4]),
    .l2_req_flit(l2_req_flit[4*REQ_WIDTH +: 4*REQ_WIDTH]),
    .l2_req_credit(l2_req_credit[7:4]),
    .l2_rsp_valid(l2_rsp_valid[7:4]),
    .l2_rsp_flit(l2_rsp_flit[4*RSP_WIDTH +: 4*RSP_WIDTH]),
    .l2_rsp_credit(l2_rsp_credit[7:4]),
    .ch_req_valid(ch_req_valid[7:4]),
    .ch_req_flit(ch_req_flit[4*REQ_WIDTH +: 4*REQ_WIDTH]),
    .ch_req_credit(ch_req_credit[7:4]),
    .ch_rsp_valid(ch_rsp_valid[7:4]),
    .ch_rsp_flit(ch_rsp_flit[4*RSP_WIDTH +: 4*RSP_WIDTH]),
    .ch_rsp_credit(ch_rsp_credit[7:4]),
    .peer1_req_out_valid(send_req_valid[3]),
    .peer1_req_out_flit(send_req_flit[3*REQ_WIDTH +: REQ_WIDTH]),
    .peer1_req_out_credit(send_req_credit[3]),
    .peer1_rsp_out_valid(send_rsp_valid[3]),
    .peer1_rsp_out_flit(send_rsp_flit[3*RSP_WIDTH +: RSP_WIDTH]),
    .peer1_rsp_out_credit(send_rsp_credit[3]),
    .peer1_req_in_valid(recv_req_valid[8]),
    .peer1_req_in_flit(recv_req_flit[8*REQ_WIDTH +: REQ_WIDTH]),
    .peer1_req_in_credit(recv_req_credit[8]),
    .peer1_rsp_in_valid(recv_rsp_valid[8]),
    .peer1_rsp_in_flit(recv_rsp_flit[8*RSP_WIDTH +: RSP_WIDTH]),
    .peer1_rsp_in_credit(recv_rsp_credit[8]),
    .peer2_req_out_valid(send_req_valid[4]),
    .peer2_req_out_flit(send_req_flit[4*REQ_WIDTH +: REQ_WIDTH]),
    .peer2_req_out_credit(send_req_credit[4]),
    .peer2_rsp_out_valid(send_rsp_valid[4]),
    .peer2_rsp_out_flit(send_rsp_flit[4*RSP_WIDTH +: RSP_WIDTH]),
    .peer2_rsp_out_credit(send_rsp_credit[4]),
    .peer2_req_in_valid(recv_req_valid[10]),
    .peer2_req_in_flit(recv_req_flit[10*REQ_WIDTH +: REQ_WIDTH]),
    .peer2_req_in_credit(recv_req_credit[10]),
    .peer2_rsp_in_valid(recv_rsp_valid[10]),
    .peer2_rsp_in_flit(recv_rsp_flit[10*RSP_WIDTH +: RSP_WIDTH]),
    .peer2_rsp_in_credit(recv_rsp_credit[10]),
    .peer3_req_out_valid(send_req_valid[5]),
    .peer3_req_out_flit(send_req_flit[5*REQ_WIDTH +: REQ_WIDTH]),
    .peer3_req_out_credit(send_req_credit[5]),
    .peer3_rsp_out_valid(send_rsp_valid[5]),
    .peer3_rsp_out_flit(send_rsp_flit[5*RSP_WIDTH +: RSP_WIDTH]),
    .peer3_rsp_out_credit(send_rsp_credit[5]),
    .peer3_req_in_valid(recv_req_valid[0]),
    .peer3_req_in_flit(recv_req_flit[0 +: REQ_WIDTH]),
    .peer3_req_in_credit(recv_req_credit[0]),
    .peer3_rsp_in_valid(recv_rsp_valid[0]),
    .peer3_rsp_in_flit(recv_rsp_flit[0 +: RSP_WIDTH]),
    .peer3_rsp_in_credit(recv_rsp_credit[0]),
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata(quad_cfg_rdata[1]),
    .cfg_busy(quad_busy[1])
  );

  noc_quad u_quad2 (
    .clk,
    .rst_n(quad_rst_n[2]),
    .scan_en,
    .part_id(2'd2),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .l2_req_valid(l2_req_valid[11:8]),
    .l2_req_flit(l2_req_flit[8*REQ_WIDTH +: 4*REQ_WIDTH]),
    .l2_req_credit(l2_req_credit[11:8]),
    .l2_rsp_valid(l2_rsp_valid[11:8]),
    .l2_rsp_flit(l2_rsp_flit[8*RSP_WIDTH +: 4*RSP_WIDTH]),
    .l2_rsp_credit(l2_rsp_credit[11:8]),
    .ch_req_valid(ch_req_valid[11:8]),
    .ch_req_flit(ch_req_flit[8*REQ_WIDTH +: 4*REQ_WIDTH]),
    .ch_req_credit(ch_req_credit[11:8]),
    .ch_rsp_valid(ch_rsp_valid[11:8]),
    .ch_rsp_flit(ch_rsp_flit[8*RSP_WIDTH +: 4*RSP_WIDTH]),
    .ch_rsp_credit(ch_rsp_credit[11:8]),
    .peer1_req_out_valid(send_req_valid[6]),
    .peer1_req_out_flit(send_req_flit[6*REQ_WIDTH +: REQ_WIDTH]),
    .peer1_req_out_credit(send_req_credit[6]),
    .peer1_rsp_out_valid(send_rsp_valid[6]),
    .peer1_rsp_out_flit(send_rsp_flit[6*RSP_WIDTH +: RSP_WIDTH]),
    .peer1_rsp_out_credit(send_rsp_credit[6]),
    .peer1_req_in_valid(recv_req_valid[11]),
    .peer1_req_in_flit(recv_req_flit[11*REQ_WIDTH +: REQ_WIDTH]),
    .peer1_req_in_credit(recv_req_credit[11]),
    .peer1_rsp_in_valid(recv_rsp_valid[11]),
    .peer1_rsp_in_flit(recv_rsp_flit[11*RSP_WIDTH +: RSP_WIDTH]),
    .peer1_rsp_in_credit(recv_rsp_credit[11]),
    .peer2_req_out_valid(send_req_valid[7]),
    .peer2_req_out_flit(send_req_flit[7*REQ_WIDTH +: REQ_WIDTH]),
    .peer2_req_out_credit(send_req_credit[7]),
    .peer2_rsp_out_valid(send_rsp_valid[7]),
    .peer2_rsp_out_flit(send_rsp_flit[7*RSP_WIDTH +: RSP_WIDTH]),
    .peer2_rsp_out_credit(send_rsp_credit[7]),
    .peer2_req_in_valid(recv_req_valid[1]),
    .peer2_req_in_flit(recv_req_flit[1*REQ_WIDTH +: REQ_WIDTH]),
    .peer2_req_in_credit(recv_req_credit[1]),
    .peer2_rsp_in_valid(recv_rsp_valid[1]),
    .peer2_rsp_in_flit(recv_rsp_flit[1*RSP_WIDTH +: RSP_WIDTH]),
    .peer2_rsp_in_credit(recv_rsp_credit[1]),
    .peer3_req_out_valid(send_req_valid[8]),
    .peer3_req_out_flit(send_req_flit[8*REQ_WIDTH +: REQ_WIDTH]),
    .peer3_req_out_credit(send_req_credit[8]),
    .peer3_rsp_out_valid(send_rsp_valid[8]),
    .peer3_rsp_out_flit(send_rsp_flit[8*RSP_WIDTH +: RSP_WIDTH]),
    .peer3_rsp_out_credit(send_rsp_credit[8]),
    .peer3_req_in_valid(recv_req_valid[3]),
    .peer3_req_in_flit(recv_req_flit[3*REQ_WIDTH +: REQ_WIDTH]),
    .peer3_req_in_credit(recv_req_credit[3]),
    .peer3_rsp_in_valid(recv_rsp_valid[3]),
    .peer3_rsp_in_flit(recv_rsp_flit[3*RSP_WIDTH +: RSP_WIDTH]),
    .peer3_rsp_in_credit(recv_rsp_credit[3]),
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata(quad_cfg_rdata[2]),
    .cfg_busy(quad_busy[2])
  );

  noc_quad u_quad3 (
    .clk,
    .rst_n(quad_rst_n[3]),
    .scan_en,
    .part_id(2'd3),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .l2_req_valid(l2_req_valid[15:12]),
    .l2_req_flit(l2_req_flit[12*REQ_WIDTH +: 4*REQ_WIDTH]),
    .l2_req_credit(l2_req_credit[15:12]),
    .l2_rsp_valid(l2_rsp_valid[15:12]),
    .l2_rsp_flit(l2_rsp_flit[12*RSP_WIDTH +: 4*RSP_WIDTH]),
    .l2_rsp_credit(l2_rsp_credit[15:12]),
    .ch_req_valid(ch_req_valid[15:12]),
    .ch_req_flit(ch_req_flit[12*REQ_WIDTH +: 4*REQ_WIDTH]),
    .ch_req_credit(ch_req_credit[15:12]),
    .ch_rsp_valid(ch_rsp_valid[15:12]),
    .ch_rsp_flit(ch_rsp_flit[12*RSP_WIDTH +: 4*RSP_WIDTH]),
    .ch_rsp_credit(ch_rsp_credit[15:12]),
    .peer1_req_out_valid(send_req_valid[9]),
    .peer1_req_out_flit(send_req_flit[9*REQ_WIDTH +: REQ_WIDTH]),
    .peer1_req_out_credit(send_req_credit[9]),
    .peer1_rsp_out_valid(send_rsp_valid[9]),
    .peer1_rsp_out_flit(send_rsp_flit[9*RSP_WIDTH +: RSP_WIDTH]),
    .peer1_rsp_out_credit(send_rsp_credit[9]),
    .peer1_req_in_valid(recv_req_valid[2]),
    .peer1_req_in_flit(recv_req_flit[2*REQ_WIDTH +: REQ_WIDTH]),
    .peer1_req_in_credit(recv_req_credit[2]),
    .peer1_rsp_in_valid(recv_rsp_valid[2]),
    .peer1_rsp_in_flit(recv_rsp_flit[2*RSP_WIDTH +: RSP_WIDTH]),
    .peer1_rsp_in_credit(recv_rsp_credit[2]),
    .peer2_req_out_valid(send_req_valid[10]),
    .peer2_req_out_flit(send_req_flit[10*REQ_WIDTH +: REQ_WIDTH]),
    .peer2_req_out_credit(send_req_credit[10]),
    .peer2_rsp_out_valid(send_rsp_valid[10]),
    .peer2_rsp_out_flit(send_rsp_flit[10*RSP_WIDTH +: RSP_WIDTH]),
    .peer2_rsp_out_credit(send_rsp_credit[10]),
    .peer2_req_in_valid(recv_req_valid[4]),
    .peer2_req_in_flit(recv_req_flit[4*REQ_WIDTH +: REQ_WIDTH]),
    .peer2_req_in_credit(recv_req_credit[4]),
    .peer2_rsp_in_valid(recv_rsp_valid[4]),
    .peer2_rsp_in_flit(recv_rsp_flit[4*RSP_WIDTH +: RSP_WIDTH]),
    .peer2_rsp_in_credit(recv_rsp_credit[4]),
    .peer3_req_out_valid(send_req_valid[11]),
    .peer3_req_out_flit(send_req_flit[11*REQ_WIDTH +: REQ_WIDTH]),
    .peer3_req_out_credit(send_req_credit[11]),
    .peer3_rsp_out_valid(send_rsp_valid[11]),
    .peer3_rsp_out_flit(send_rsp_flit[11*RSP_WIDTH +: RSP_WIDTH]),
    .peer3_rsp_out_credit(send_rsp_credit[11]),
    .peer3_req_in_valid(recv_req_valid[6]),
    .peer3_req_in_flit(recv_req_flit[6*REQ_WIDTH +: REQ_WIDTH]),
    .peer3_req_in_credit(recv_req_credit[6]),
    .peer3_rsp_in_valid(recv_rsp_valid[6]),
    .peer3_rsp_in_flit(recv_rsp_flit[6*RSP_WIDTH +: RSP_WIDTH]),
    .peer3_rsp_in_credit(recv_rsp_credit[6]),
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata(quad_cfg_rdata[3]),
    .cfg_busy(quad_busy[3])
  );

  // Cross-link registers
  // Output slot K of quad P lands on input slot 4-K of quad (P+K) mod 4.
  // The credits of the two wrapping links, u_link_0_3 and u_link_3_1, cross
  // 534 um, more than one register's two legs can carry at the partitions'
  // credit budgets, so they take a second register and a five-cycle loop.
  noc_link_stage u_link_0_1 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[0]),
    .req_flit_in(send_req_flit[0 +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[0]),
    .req_valid_out(recv_req_valid[0]),
    .req_flit_out(recv_req_flit[0 +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[0]),
    .rsp_valid_in(send_rsp_valid[0]),
    .rsp_flit_in(send_rsp_flit[0 +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[0]),
    .rsp_valid_out(recv_rsp_valid[0]),
    .rsp_flit_out(recv_rsp_flit[0 +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[0]),
    .busy(link_busy[0])
  );

  noc_link_stage u_link_0_2 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[1]),
    .req_flit_in(send_req_flit[1*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[1]),
    .req_valid_out(recv_req_valid[1]),
    .req_flit_out(recv_req_flit[1*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[1]),
    .rsp_valid_in(send_rsp_valid[1]),
    .rsp_flit_in(send_rsp_flit[1*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[1]),
    .rsp_valid_out(recv_rsp_valid[1]),
    .rsp_flit_out(recv_rsp_flit[1*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[1]),
    .busy(link_busy[1])
  );

  noc_link_stage #(
    .CREDIT_STAGES(2)
  ) u_link_0_3 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[2]),
    .req_flit_in(send_req_flit[2*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[2]),
    .req_valid_out(recv_req_valid[2]),
    .req_flit_out(recv_req_flit[2*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[2]),
    .rsp_valid_in(send_rsp_valid[2]),
    .rsp_flit_in(send_rsp_flit[2*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[2]),
    .rsp_valid_out(recv_rsp_valid[2]),
    .rsp_flit_out(recv_rsp_flit[2*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[2]),
    .busy(link_busy[2])
  );

  noc_link_stage u_link_1_1 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[3]),
    .req_flit_in(send_req_flit[3*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[3]),
    .req_valid_out(recv_req_valid[3]),
    .req_flit_out(recv_req_flit[3*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[3]),
    .rsp_valid_in(send_rsp_valid[3]),
    .rsp_flit_in(send_rsp_flit[3*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[3]),
    .rsp_valid_out(recv_rsp_valid[3]),
    .rsp_flit_out(recv_rsp_flit[3*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[3]),
    .busy(link_busy[3])
  );

  noc_link_stage u_link_1_2 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[4]),
    .req_flit_in(send_req_flit[4*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[4]),
    .req_valid_out(recv_req_valid[4]),
    .req_flit_out(recv_req_flit[4*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[4]),
    .rsp_valid_in(send_rsp_valid[4]),
    .rsp_flit_in(send_rsp_flit[4*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[4]),
    .rsp_valid_out(recv_rsp_valid[4]),
    .rsp_flit_out(recv_rsp_flit[4*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[4]),
    .busy(link_busy[4])
  );

  noc_link_stage u_link_1_3 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[5]),
    .req_flit_in(send_req_flit[5*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[5]),
    .req_valid_out(recv_req_valid[5]),
    .req_flit_out(recv_req_flit[5*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[5]),
    .rsp_valid_in(send_rsp_valid[5]),
    .rsp_flit_in(send_rsp_flit[5*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[5]),
    .rsp_valid_out(recv_rsp_valid[5]),
    .rsp_flit_out(recv_rsp_flit[5*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[5]),
    .busy(link_busy[5])
  );

  noc_link_stage u_link_2_1 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[6]),
    .req_flit_in(send_req_flit[6*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[6]),
    .req_valid_out(recv_req_valid[6]),
    .req_flit_out(recv_req_flit[6*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[6]),
    .rsp_valid_in(send_rsp_valid[6]),
    .rsp_flit_in(send_rsp_flit[6*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[6]),
    .rsp_valid_out(recv_rsp_valid[6]),
    .rsp_flit_out(recv_rsp_flit[6*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[6]),
    .busy(link_busy[6])
  );

  noc_link_stage u_link_2_2 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[7]),
    .req_flit_in(send_req_flit[7*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[7]),
    .req_valid_out(recv_req_valid[7]),
    .req_flit_out(recv_req_flit[7*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[7]),
    .rsp_valid_in(send_rsp_valid[7]),
    .rsp_flit_in(send_rsp_flit[7*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[7]),
    .rsp_valid_out(recv_rsp_valid[7]),
    .rsp_flit_out(recv_rsp_flit[7*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[7]),
    .busy(link_busy[7])
  );

  noc_link_stage u_link_2_3 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[8]),
    .req_flit_in(send_req_flit[8*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[8]),
    .req_valid_out(recv_req_valid[8]),
    .req_flit_out(recv_req_flit[8*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[8]),
    .rsp_valid_in(send_rsp_valid[8]),
    .rsp_flit_in(send_rsp_flit[8*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[8]),
    .rsp_valid_out(recv_rsp_valid[8]),
    .rsp_flit_out(recv_rsp_flit[8*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[8]),
    .busy(link_busy[8])
  );

  noc_link_stage #(
    .CREDIT_STAGES(2)
  ) u_link_3_1 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[9]),
    .req_flit_in(send_req_flit[9*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[9]),
    .req_valid_out(recv_req_valid[9]),
    .req_flit_out(recv_req_flit[9*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[9]),
    .rsp_valid_in(send_rsp_valid[9]),
    .rsp_flit_in(send_rsp_flit[9*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[9]),
    .rsp_valid_out(recv_rsp_valid[9]),
    .rsp_flit_out(recv_rsp_flit[9*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[9]),
    .busy(link_busy[9])
  );

  noc_link_stage u_link_3_2 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[10]),
    .req_flit_in(send_req_flit[10*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[10]),
    .req_valid_out(recv_req_valid[10]),
    .req_flit_out(recv_req_flit[10*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[10]),
    .rsp_valid_in(send_rsp_valid[10]),
    .rsp_flit_in(send_rsp_flit[10*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[10]),
    .rsp_valid_out(recv_rsp_valid[10]),
    .rsp_flit_out(recv_rsp_flit[10*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[10]),
    .busy(link_busy[10])
  );

  noc_link_stage u_link_3_3 (
    .clk,
    .rst_n(top_rst_n),
    .req_valid_in(send_req_valid[11]),
    .req_flit_in(send_req_flit[11*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_out(send_req_credit[11]),
    .req_valid_out(recv_req_valid[11]),
    .req_flit_out(recv_req_flit[11*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit_in(recv_req_credit[11]),
    .rsp_valid_in(send_rsp_valid[11]),
    .rsp_flit_in(send_rsp_flit[11*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_out(send_rsp_credit[11]),
    .rsp_valid_out(recv_rsp_valid[11]),
    .rsp_flit_out(recv_rsp_flit[11*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit_in(recv_rsp_credit[11]),
    .busy(link_busy[11])
  );

  // Channel adapters, channel N under its partition
  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter0 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[0]),
    .req_flit(ch_req_flit[0 +: REQ_WIDTH]),
    .req_credit(ch_req_credit[0]),
    .hbm_req_valid(hbm_req_valid[0]),
    .hbm_req_flit(hbm_req_flit[0 +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[0]),
    .hbm_rsp_valid(hbm_rsp_valid[0]),
    .hbm_rsp_flit(hbm_rsp_flit[0 +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[0]),
    .rsp_valid(ch_rsp_valid[0]),
    .rsp_flit(ch_rsp_flit[0 +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[0]),
    .busy(adapter_busy[0])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter1 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[1]),
    .req_flit(ch_req_flit[1*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[1]),
    .hbm_req_valid(hbm_req_valid[1]),
    .hbm_req_flit(hbm_req_flit[1*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[1]),
    .hbm_rsp_valid(hbm_rsp_valid[1]),
    .hbm_rsp_flit(hbm_rsp_flit[1*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[1]),
    .rsp_valid(ch_rsp_valid[1]),
    .rsp_flit(ch_rsp_flit[1*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[1]),
    .busy(adapter_busy[1])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter2 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[2]),
    .req_flit(ch_req_flit[2*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[2]),
    .hbm_req_valid(hbm_req_valid[2]),
    .hbm_req_flit(hbm_req_flit[2*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[2]),
    .hbm_rsp_valid(hbm_rsp_valid[2]),
    .hbm_rsp_flit(hbm_rsp_flit[2*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[2]),
    .rsp_valid(ch_rsp_valid[2]),
    .rsp_flit(ch_rsp_flit[2*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[2]),
    .busy(adapter_busy[2])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter3 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[3]),
    .req_flit(ch_req_flit[3*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[3]),
    .hbm_req_valid(hbm_req_valid[3]),
    .hbm_req_flit(hbm_req_flit[3*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[3]),
    .hbm_rsp_valid(hbm_rsp_valid[3]),
    .hbm_rsp_flit(hbm_rsp_flit[3*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[3]),
    .rsp_valid(ch_rsp_valid[3]),
    .rsp_flit(ch_rsp_flit[3*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[3]),
    .busy(adapter_busy[3])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter4 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[4]),
    .req_flit(ch_req_flit[4*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[4]),
    .hbm_req_valid(hbm_req_valid[4]),
    .hbm_req_flit(hbm_req_flit[4*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[4]),
    .hbm_rsp_valid(hbm_rsp_valid[4]),
    .hbm_rsp_flit(hbm_rsp_flit[4*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[4]),
    .rsp_valid(ch_rsp_valid[4]),
    .rsp_flit(ch_rsp_flit[4*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[4]),
    .busy(adapter_busy[4])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter5 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[5]),
    .req_flit(ch_req_flit[5*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[5]),
    .hbm_req_valid(hbm_req_valid[5]),
    .hbm_req_flit(hbm_req_flit[5*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[5]),
    .hbm_rsp_valid(hbm_rsp_valid[5]),
    .hbm_rsp_flit(hbm_rsp_flit[5*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[5]),
    .rsp_valid(ch_rsp_valid[5]),
    .rsp_flit(ch_rsp_flit[5*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[5]),
    .busy(adapter_busy[5])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter6 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[6]),
    .req_flit(ch_req_flit[6*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[6]),
    .hbm_req_valid(hbm_req_valid[6]),
    .hbm_req_flit(hbm_req_flit[6*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[6]),
    .hbm_rsp_valid(hbm_rsp_valid[6]),
    .hbm_rsp_flit(hbm_rsp_flit[6*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[6]),
    .rsp_valid(ch_rsp_valid[6]),
    .rsp_flit(ch_rsp_flit[6*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[6]),
    .busy(adapter_busy[6])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter7 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[7]),
    .req_flit(ch_req_flit[7*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[7]),
    .hbm_req_valid(hbm_req_valid[7]),
    .hbm_req_flit(hbm_req_flit[7*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[7]),
    .hbm_rsp_valid(hbm_rsp_valid[7]),
    .hbm_rsp_flit(hbm_rsp_flit[7*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[7]),
    .rsp_valid(ch_rsp_valid[7]),
    .rsp_flit(ch_rsp_flit[7*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[7]),
    .busy(adapter_busy[7])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter8 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[8]),
    .req_flit(ch_req_flit[8*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[8]),
    .hbm_req_valid(hbm_req_valid[8]),
    .hbm_req_flit(hbm_req_flit[8*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[8]),
    .hbm_rsp_valid(hbm_rsp_valid[8]),
    .hbm_rsp_flit(hbm_rsp_flit[8*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[8]),
    .rsp_valid(ch_rsp_valid[8]),
    .rsp_flit(ch_rsp_flit[8*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[8]),
    .busy(adapter_busy[8])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter9 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[9]),
    .req_flit(ch_req_flit[9*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[9]),
    .hbm_req_valid(hbm_req_valid[9]),
    .hbm_req_flit(hbm_req_flit[9*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[9]),
    .hbm_rsp_valid(hbm_rsp_valid[9]),
    .hbm_rsp_flit(hbm_rsp_flit[9*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[9]),
    .rsp_valid(ch_rsp_valid[9]),
    .rsp_flit(ch_rsp_flit[9*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[9]),
    .busy(adapter_busy[9])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter10 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[10]),
    .req_flit(ch_req_flit[10*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[10]),
    .hbm_req_valid(hbm_req_valid[10]),
    .hbm_req_flit(hbm_req_flit[10*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[10]),
    .hbm_rsp_valid(hbm_rsp_valid[10]),
    .hbm_rsp_flit(hbm_rsp_flit[10*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[10]),
    .rsp_valid(ch_rsp_valid[10]),
    .rsp_flit(ch_rsp_flit[10*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[10]),
    .busy(adapter_busy[10])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter11 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[11]),
    .req_flit(ch_req_flit[11*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[11]),
    .hbm_req_valid(hbm_req_valid[11]),
    .hbm_req_flit(hbm_req_flit[11*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[11]),
    .hbm_rsp_valid(hbm_rsp_valid[11]),
    .hbm_rsp_flit(hbm_rsp_flit[11*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[11]),
    .rsp_valid(ch_rsp_valid[11]),
    .rsp_flit(ch_rsp_flit[11*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[11]),
    .busy(adapter_busy[11])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter12 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[12]),
    .req_flit(ch_req_flit[12*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[12]),
    .hbm_req_valid(hbm_req_valid[12]),
    .hbm_req_flit(hbm_req_flit[12*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[12]),
    .hbm_rsp_valid(hbm_rsp_valid[12]),
    .hbm_rsp_flit(hbm_rsp_flit[12*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[12]),
    .rsp_valid(ch_rsp_valid[12]),
    .rsp_flit(ch_rsp_flit[12*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[12]),
    .busy(adapter_busy[12])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter13 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[13]),
    .req_flit(ch_req_flit[13*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[13]),
    .hbm_req_valid(hbm_req_valid[13]),
    .hbm_req_flit(hbm_req_flit[13*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[13]),
    .hbm_rsp_valid(hbm_rsp_valid[13]),
    .hbm_rsp_flit(hbm_rsp_flit[13*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[13]),
    .rsp_valid(ch_rsp_valid[13]),
    .rsp_flit(ch_rsp_flit[13*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[13]),
    .busy(adapter_busy[13])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter14 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[14]),
    .req_flit(ch_req_flit[14*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[14]),
    .hbm_req_valid(hbm_req_valid[14]),
    .hbm_req_flit(hbm_req_flit[14*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[14]),
    .hbm_rsp_valid(hbm_rsp_valid[14]),
    .hbm_rsp_flit(hbm_rsp_flit[14*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[14]),
    .rsp_valid(ch_rsp_valid[14]),
    .rsp_flit(ch_rsp_flit[14*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[14]),
    .busy(adapter_busy[14])
  );

  noc_channel_adapter #(
    .DEPTH(FLIT_BUFFER_DEPTH)
  ) u_adapter15 (
    .clk,
    .rst_n(top_rst_n),
    .scan_en,
    .link_ready,
    .req_valid(ch_req_valid[15]),
    .req_flit(ch_req_flit[15*REQ_WIDTH +: REQ_WIDTH]),
    .req_credit(ch_req_credit[15]),
    .hbm_req_valid(hbm_req_valid[15]),
    .hbm_req_flit(hbm_req_flit[15*REQ_WIDTH +: REQ_WIDTH]),
    .hbm_req_credit(hbm_req_credit[15]),
    .hbm_rsp_valid(hbm_rsp_valid[15]),
    .hbm_rsp_flit(hbm_rsp_flit[15*RSP_WIDTH +: RSP_WIDTH]),
    .hbm_rsp_credit(hbm_rsp_credit[15]),
    .rsp_valid(ch_rsp_valid[15]),
    .rsp_flit(ch_rsp_flit[15*RSP_WIDTH +: RSP_WIDTH]),
    .rsp_credit(ch_rsp_credit[15]),
    .busy(adapter_busy[15])
  );

  // Register port
  noc_regs u_regs (
    .reg_clk,
    .reg_rst_n,
    .test_mode,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .clk,
    .rst_n(top_rst_n),
    .link_ready,
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata(quad_cfg_rdata[0] | quad_cfg_rdata[1] | quad_cfg_rdata[2] | quad_cfg_rdata[3]),
    .busy(busy_q)
  );

  // Activity for STATUS.busy
  // The flags come from across the die, so each partition's group (its own
  // flag, its four adapters and the three links it sends on) is gathered in
  // a register first.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      busy_group_q <= '0;
      busy_q <= 1'b0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        busy_group_q[group] <= quad_busy[group] || |adapter_busy[4*group +: 4] || |link_busy[3*group +: 3];
      end
      busy_q <= |busy_group_q;
    end
  end

  // Top-level scan chains are stitched after synthesis
  assign scan_out[20:16] = scan_in[20:16];

endmodule
