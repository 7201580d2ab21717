// Network partition, placed four times at the top. It holds four requester
// ports with their ingress and reorder buffer, one switch of each stage for
// requests and responses, and its copy of the configuration registers. Output
// slot 0 of each stage-1 switch feeds input 0 of the stage-2 switch of the
// same partition, and slots 1 to 3 leave on the peer links.
module noc_quad
  import noc_pkg::*;
#(
  parameter int FLIT_BUFFER_DEPTH = FLIT_BUFFER_DEPTH_BUILD
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] part_id,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic [3:0] l2_req_valid,
  input  logic [4*REQ_WIDTH-1:0] l2_req_flit,
  output logic [3:0] l2_req_credit,
  output logic [3:0] l2_rsp_valid,
  output logic [4*RSP_WIDTH-1:0] l2_rsp_flit,
  input  logic [3:0] l2_rsp_credit,

  output logic [3:0] ch_req_valid,
  output logic [4*REQ_WIDTH-1:0] ch_req_flit,
  input  logic [3:0] ch_req_credit,
  input  logic [3:0] ch_rsp_valid,
  input  logic [4*RSP_WIDTH-1:0] ch_rsp_flit,
  output logic [3:0] ch_rsp_credit,

  output logic peer1_req_out_valid,
  output logic [REQ_WIDTH-1:0] peer1_req_out_flit,
  input  logic peer1_req_out_credit,
  output logic peer1_rsp_out_valid,
  output logic [RSP_WIDTH-1:0] peer1_rsp_out_flit,
  input  logic peer1_rsp_out_credit,
  input  logic peer1_req_in_valid,
  input  logic [REQ_WIDTH-1:0] peer1_req_in_flit,
  output logic peer1_req_in_credit,
  input  logic peer1_rsp_in_valid,
  input  logic [RSP_WIDTH-1:0] peer1_rsp_in_flit,
  output logic peer1_rsp_in_credit,

  output logic peer2_req_out_valid,
  output logic [REQ_WIDTH-1:0] peer2_req_out_flit,
  input  logic peer2_req_out_credit,
  output logic peer2_rsp_out_valid,
  output logic [RSP_WIDTH-1:0] peer2_rsp_out_flit,
  input  logic peer2_rsp_out_credit,
  input  logic peer2_req_in_valid,
  input  logic [REQ_WIDTH-1:0] peer2_req_in_flit,
  output logic peer2_req_in_credit,
  input  logic peer2_rsp_in_valid,
  input  logic [RSP_WIDTH-1:0] peer2_rsp_in_flit,
  output logic peer2_rsp_in_credit,

  output logic peer3_req_out_valid,
  output logic [REQ_WIDTH-1:0] peer3_req_out_flit,
  input  logic peer3_req_out_credit,
  output logic peer3_rsp_out_valid,
  output logic [RSP_WIDTH-1:0] peer3_rsp_out_flit,
  input  logic peer3_rsp_out_credit,
  input  logic peer3_req_in_valid,
  input  logic [REQ_WIDTH-1:0] peer3_req_in_flit,
  output logic peer3_req_in_credit,
  input  logic peer3_rsp_in_valid,
  input  logic [RSP_WIDTH-1:0] peer3_rsp_in_flit,
  output logic peer3_rsp_in_credit,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic cfg_busy
);

  // The count runs from the first edge out of reset to the edge that raises
  // link_ready, which starts the initial credits in cycle 16 after rst_n
  // rises at the block pin.
  localparam int READY_COUNT = LINK_START_CYCLE - RESET_DEPTH + 1;

  logic rst_n_q;
  logic start_clk;
  logic [3:0] start_count;
  logic link_ready;

  logic enable;
  logic [4*SECTOR_WIDTH-1:0] masks;

  logic [3:0] buf_valid;
  logic [4*REQ_WIDTH-1:0] buf_flit;
  logic [3:0] buf_credit;
  logic [3:0] read_ok;
  logic [3:0] read_issue;
  logic [3:0] write_issue;
  logic [3:0] tag_release;

  logic [3:0] req1_out_valid;
  logic [4*REQ_WIDTH-1:0] req1_out_flit;
  logic [3:0] req2_in_credit;
  logic req_slot0_credit;
  logic [3:0] ch_req_credit_q;

  logic [3:0] rsp1_in_credit;
  logic [3:0] rsp1_out_valid;
  logic [4*RSP_WIDTH-1:0] rsp1_out_flit;
  logic [3:0] rsp2_in_credit;
  logic rsp_slot0_credit;
  logic [3:0] rsp2_out_valid;
  logic [4*RSP_WIDTH-1:0] rsp2_out_flit;

  logic [3:0] ingress_busy;
  logic [3:0] rob_busy;
  logic req1_busy;
  logic req2_busy;
  logic rsp1_busy;
  logic rsp2_busy;

  // Reset stage
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Link start
  clock_gate u_start_gate (
    .clk,
    .enable(!link_ready || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n_q) begin
      start_count <= '0;
    end else begin
      start_count <= start_count + 4'd1;
    end
  end

  assign link_ready = start_count == 4'(READY_COUNT);

  // Registers
  noc_quad_regs u_regs (
    .clk,
    .rst_n(rst_n_q),
    .scan_en,
    .part_id,
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata,
    .cfg_busy,
    .enable,
    .masks,
    .read_issue,
    .write_issue,
    .busy_in(|{ingress_busy, rob_busy, req1_busy, req2_busy, rsp1_busy, rsp2_busy})
  );

  // Requester ports
  for (genvar i = 0; i < 4; i++) begin : g_port
    noc_ingress u_ingress (
      .clk,
      .rst_n(rst_n_q),
      .port_id({part_id, 2'(i)}),
      .masks,
      .l2_req_valid(l2_req_valid[i]),
      .l2_req_flit(l2_req_flit[REQ_WIDTH*i +: REQ_WIDTH]),
      .l2_req_credit(l2_req_credit[i]),
      .buf_valid(buf_valid[i]),
      .buf_flit(buf_flit[REQ_WIDTH*i +: REQ_WIDTH]),
      .buf_credit(buf_credit[i]),
      .read_issue(read_issue[i]),
      .tag_release(tag_release[i]),
      .read_ok(read_ok[i]),
      .busy(ingress_busy[i])
    );

    noc_rob u_rob (
      .clk,
      .rst_n(rst_n_q),
      .scan_en,
      .port_id({part_id, 2'(i)}),
      .in_valid(rsp2_out_valid[i]),
      .in_flit(rsp2_out_flit[RSP_WIDTH*i +: RSP_WIDTH]),
      .l2_rsp_valid(l2_rsp_valid[i]),
      .l2_rsp_flit(l2_rsp_flit[RSP_WIDTH*i +: RSP_WIDTH]),
      .l2_rsp_credit(l2_rsp_credit[i]),
      .tag_release(tag_release[i]),
      .busy(rob_busy[i])
    );
  end

  // Credit registers
  // The slot 0 credits are registered once, because otherwise the stage-2
  // dequeue and the stage-1 grant would fall into one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ch_req_credit_q <= '0;
      ch_rsp_credit <= '0;
      req_slot0_credit <= 1'b0;
      rsp_slot0_credit <= 1'b0;
    end else begin
      ch_req_credit_q <= ch_req_credit;
      ch_rsp_credit <= rsp1_in_credit;
      req_slot0_credit <= req2_in_credit[0];
      rsp_slot0_credit <= rsp2_in_credit[0];
    end
  end

  // Only request stage 1 has a use for its issue strobes
  /* verilator lint_off PINCONNECTEMPTY */

  // Request stage 1
  noc_switch #(
    .WIDTH(REQ_WIDTH),
    .DEPTH(FLIT_BUFFER_DEPTH),
    .RESPONSE(1'b0),
    .ROUTE_LSB(REQ_CHANNEL_LSB + 2),
    .RELATIVE(1'b1),
    .FREE_OUTPUT(4'b0000)
  ) u_req1 (
    .clk,
    .rst_n(rst_n_q),
    .scan_en,
    .part_id,
    .link_ready,
    .in_valid(buf_valid),
    .in_flit(buf_flit),
    .in_credit(buf_credit),
    .in_hold({4{!enable}}),
    .in_read_ok(read_ok),
    .in_read_issue(read_issue),
    .in_write_issue(write_issue),
    .out_valid(req1_out_valid),
    .out_flit(req1_out_flit),
    .out_credit({peer3_req_out_credit, peer2_req_out_credit, peer1_req_out_credit, req_slot0_credit}),
    .busy(req1_busy)
  );

  assign peer1_req_out_valid = req1_out_valid[1];
  assign peer2_req_out_valid = req1_out_valid[2];
  assign peer3_req_out_valid = req1_out_valid[3];
  assign peer1_req_out_flit = req1_out_flit[REQ_WIDTH*1 +: REQ_WIDTH];
  assign peer2_req_out_flit = req1_out_flit[REQ_WIDTH*2 +: REQ_WIDTH];
  assign peer3_req_out_flit = req1_out_flit[REQ_WIDTH*3 +: REQ_WIDTH];

  // Request stage 2
  noc_switch #(
    .WIDTH(REQ_WIDTH),
    .DEPTH(FLIT_BUFFER_DEPTH),
    .RESPONSE(1'b0),
    .ROUTE_LSB(REQ_CHANNEL_LSB),
    .RELATIVE(1'b0),
    .FREE_OUTPUT(4'b0000)
  ) u_req2 (
    .clk,
    .rst_n(rst_n_q),
    .scan_en,
    .part_id,
    .link_ready,
    .in_valid({peer3_req_in_valid, peer2_req_in_valid, peer1_req_in_valid, req1_out_valid[0]}),
    .in_flit({peer3_req_in_flit, peer2_req_in_flit, peer1_req_in_flit, req1_out_flit[0 +: REQ_WIDTH]}),
    .in_credit(req2_in_credit),
    .in_hold(4'b0000),
    .in_read_ok(4'b1111),
    .in_read_issue(),
    .in_write_issue(),
    .out_valid(ch_req_valid),
    .out_flit(ch_req_flit),
    .out_credit(ch_req_credit_q),
    .busy(req2_busy)
  );

  assign peer1_req_in_credit = req2_in_credit[1];
  assign peer2_req_in_credit = req2_in_credit[2];
  assign peer3_req_in_credit = req2_in_credit[3];

  // Response stage 1
  noc_switch #(
    .WIDTH(RSP_WIDTH),
    .DEPTH(FLIT_BUFFER_DEPTH),
    .RESPONSE(1'b1),
    .ROUTE_LSB(RSP_PORT_LSB + 2),
    .RELATIVE(1'b1),
    .FREE_OUTPUT(4'b0000)
  ) u_rsp1 (
    .clk,
    .rst_n(rst_n_q),
    .scan_en,
    .part_id,
    .link_ready,
    .in_valid(ch_rsp_valid),
    .in_flit(ch_rsp_flit),
    .in_credit(rsp1_in_credit),
    .in_hold(4'b0000),
    .in_read_ok(4'b1111),
    .in_read_issue(),
    .in_write_issue(),
    .out_valid(rsp1_out_valid),
    .out_flit(rsp1_out_flit),
    .out_credit({peer3_rsp_out_credit, peer2_rsp_out_credit, peer1_rsp_out_credit, rsp_slot0_credit}),
    .busy(rsp1_busy)
  );

  assign peer1_rsp_out_valid = rsp1_out_valid[1];
  assign peer2_rsp_out_valid = rsp1_out_valid[2];
  assign peer3_rsp_out_valid = rsp1_out_valid[3];
  assign peer1_rsp_out_flit = rsp1_out_flit[RSP_WIDTH*1 +: RSP_WIDTH];
  assign peer2_rsp_out_flit = rsp1_out_flit[RSP_WIDTH*2 +: RSP_WIDTH];
  assign peer3_rsp_out_flit = rsp1_out_flit[RSP_WIDTH*3 +: RSP_WIDTH];

  // Response stage 2
  // The reorder buffers take a flit in every cycle, so these outputs keep
  // no credit count.
  noc_switch #(
    .WIDTH(RSP_WIDTH),
    .DEPTH(FLIT_BUFFER_DEPTH),
    .RESPONSE(1'b1),
    .ROUTE_LSB(RSP_PORT_LSB),
    .RELATIVE(1'b0),
    .FREE_OUTPUT(4'b1111)
  ) u_rsp2 (
    .clk,
    .rst_n(rst_n_q),
    .scan_en,
    .part_id,
    .link_ready,
    .in_valid({peer3_rsp_in_valid, peer2_rsp_in_valid, peer1_rsp_in_valid, rsp1_out_valid[0]}),
    .in_flit({peer3_rsp_in_flit, peer2_rsp_in_flit, peer1_rsp_in_flit, rsp1_out_flit[0 +: RSP_WIDTH]}),
    .in_credit(rsp2_in_credit),
    .in_hold(4'b0000),
    .in_read_ok(4'b1111),
    .in_read_issue(),
    .in_write_issue(),
    .out_valid(rsp2_out_valid),
    .out_flit(rsp2_out_flit),
    .out_credit(4'b0000),
    .busy(rsp2_busy)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign peer1_rsp_in_credit = rsp2_in_credit[1];
  assign peer2_rsp_in_credit = rsp2_in_credit[2];
  assign peer3_rsp_in_credit = rsp2_in_credit[3];

  // Scan chains are stitched after synthesis
  assign scan_out = scan_in;

endmodule
