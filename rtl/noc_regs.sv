// Register port. The host's four-phase request on reg_clk is synchronised into
// the network clock, where we issue one access on the cfg bus once link_ready
// allows, wait for the quads' read data and raise an acknowledge that is
// synchronised back. Address and data cross without synchronisers, because the
// handshake holds them stable while they are sampled. The request is offered
// to clk only until reg_ack rises, so each access is done once. A network
// reset reaches reg_clk as a notice with a handshake of its own: the reg_clk
// side marks the request that it holds when it takes the notice, and no access
// starts until it has. A marked access is done again after the reset, with a
// CTRL write's enable cleared, and only then acknowledged.
module noc_regs
  import noc_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [9:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic clk,
  input  logic rst_n,
  input  logic link_ready,
  output logic cfg_valid,
  output logic cfg_write,
  output logic [9:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,
  input  logic busy
);

  logic port_rst_n;
  logic request_q;
  logic request_offer;
  logic ack_next;
  logic held_write;
  logic [9:0] held_address;
  logic [31:0] held_wdata;
  logic ack_seen;
  logic [1:0] ack_delay;
  logic ack_late;
  logic ack_armed;
  logic reset_held;
  logic notice_seen;
  logic notice_taken;
  logic request_reset;

  logic port_ready;
  logic port_released;
  logic request_seen;
  logic notice_back;
  logic notice_owed;
  logic notice;
  logic notice_clear;
  logic reset_hold;
  logic [2:0] access_stage;
  logic idle;
  logic start;
  logic finish;
  logic access_done;
  logic enable_kept;
  logic [31:0] read_data;

  // Register port reset
  reset_sync u_port_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode,
    .rst_n_out(port_rst_n)
  );

  // Host handshake
  // An acknowledge left high by an abandoned access can still be in the
  // synchroniser when the port leaves reset, so it is only believed after it
  // has been seen low once. The acknowledge passes two registers more than
  // reset_held, so one that a network reset has cleared on clk while it was
  // still in the synchroniser is held back. Once up, reg_ack stays until the
  // host drops its request. The request is offered to clk until reg_ack
  // rises, and no longer, so that a network reset after the acknowledge
  // cannot start the access again.
  assign ack_late = ack_delay[1];
  assign ack_next = reg_ack ? ack_late || request_q : ack_late && ack_armed && !reset_held;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_q <= 1'b0;
      request_offer <= 1'b0;
      ack_delay <= '0;
      ack_armed <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_q <= reg_req;
      request_offer <= reg_req && !ack_next;
      ack_delay <= {ack_delay[0], ack_seen};
      if (!ack_late) begin
        ack_armed <= 1'b1;
      end
      reg_ack <= ack_next;
    end
  end

  // Network reset notice
  // The request that is held when the notice is taken was raised before the
  // reset or during it. It is marked, and a CTRL write that it carries leaves
  // enable at 0, because the masks are back at their defaults and traffic
  // must wait until software has programmed them again.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      notice_taken <= 1'b0;
      request_reset <= 1'b0;
    end else begin
      notice_taken <= notice_seen;
      if (!request_q || reg_ack) begin
        request_reset <= 1'b0;
      end else if (notice_seen) begin
        request_reset <= 1'b1;
      end
    end
  end

  // Access fields for the clk side
  // They load only while no request is registered, so they stay still from
  // the edge that registers the request until the host drops it.
  always_ff @(posedge reg_clk) begin
    if (!request_q) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ack_next && !reg_ack) begin
      reg_rdata <= read_data;
    end
  end

  // Crossings into reg_clk
  sync_cell u_ack_sync (
    .clk(reg_clk),
    .d(access_done),
    .q(ack_seen)
  );

  sync_cell u_hold_sync (
    .clk(reg_clk),
    .d(reset_hold),
    .q(reset_held)
  );

  sync_cell u_notice_sync (
    .clk(reg_clk),
    .d(notice),
    .q(notice_seen)
  );

  // Crossings into the network clock
  sync_cell u_request_sync (
    .clk,
    .d(request_offer),
    .q(request_seen)
  );

  sync_cell u_port_reset_sync (
    .clk,
    .d(port_rst_n),
    .q(port_ready)
  );

  // The host may raise its first request as soon as reg_rst_n rises, some
  // reg_clk cycles before port_rst_n does, so the notice follows the pin.
  sync_cell u_port_release_sync (
    .clk,
    .d(reg_rst_n),
    .q(port_released)
  );

  sync_cell u_notice_echo_sync (
    .clk,
    .d(notice_taken),
    .q(notice_back)
  );

  // Reset notice, clk side
  // A network reset leaves a notice owed. Once the reset is over, the notice
  // is raised until the reg_clk side echoes it, and then it stays low until
  // the echo is gone, so that every notice is seen at reg_clk however close
  // two resets come. While reg_rst_n is low no request can be pending, so a
  // network reset that is over by then owes nothing, and one that is still
  // on when the port is released is kept. reset_hold covers the reset and
  // the whole exchange, and holds back reg_ack.
  assign notice_clear = !notice_owed && !notice && !notice_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_owed <= 1'b1;
    end else if (!port_released || (notice_owed && !notice && !notice_back)) begin
      notice_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_released) begin
      notice <= 1'b0;
    end else if (rst_n && notice_owed && !notice && !notice_back) begin
      notice <= 1'b1;
    end else if (notice && notice_back) begin
      notice <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_hold <= !rst_n || !notice_clear;
  end

  // Access sequence
  // cfg_valid is high in cycle t, the quads hold their read data from t+2,
  // and we sample it at the end of t+3.
  assign idle = !cfg_valid && access_stage == '0;
  assign finish = rst_n && access_stage[2];
  assign start = rst_n && port_ready && link_ready && notice_clear && idle && request_seen && !access_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      access_stage <= '0;
    end else begin
      cfg_valid <= start;
      access_stage <= {access_stage[1:0], cfg_valid};
    end
  end

  assign enable_kept = held_wdata[0] && !(request_reset && held_address == ADDR_CTRL);

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_write <= held_write;
      cfg_addr <= held_address;
      cfg_wdata <= {held_wdata[31:1], enable_kept};
    end
  end

  // STATUS is answered here, and the quads return zero for it
  always_ff @(posedge clk) begin
    if (finish && !cfg_write) begin
      read_data <= cfg_rdata | {31'd0, busy && cfg_addr == ADDR_STATUS};
    end
  end

  // Acknowledge
  // Both resets clear it. It drops once the request is withdrawn, which
  // happens as reg_ack rises.
  always_ff @(posedge clk) begin
    if (!port_ready) begin
      access_done <= 1'b0;
    end else if (finish && request_seen) begin
      access_done <= 1'b1;
    end else if (!rst_n || (idle && !request_seen)) begin
      access_done <= 1'b0;
    end
  end

endmodule
