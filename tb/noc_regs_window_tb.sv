`timescale 1ns/1ps

// Settling time of a CTRL write after a network reset, for Icarus Verilog
// (make regs-window). noc_regs runs behind the top's reset pipeline, and a
// second short reset lands 5 to 83 ns after the release of a first, while
// the register port's reset notice may still be under way. The host raises a
// CTRL write of 1 at every reg_clk cycle from the second release on. A write
// raised at or after the interface's settling time (+settle_ns, 120 ns by
// default) must be applied as written.
module noc_regs_window_tb;

  import noc_pkg::*;

  localparam real CLK_NS = 0.833;
  localparam real REG_NS = 10.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic cfg_valid;
  logic cfg_write;
  logic [9:0] cfg_addr;
  logic [31:0] cfg_wdata;

  // Network reset pipeline and link start, as in kenyaite_noc
  logic network_rst_n;
  logic top_rst_stage_n = 1'b0;
  logic top_rst_n = 1'b0;
  logic [3:0] start_count = '0;
  logic link_ready = 1'b0;

  reset_sync u_reset_sync (
    .clk,
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(network_rst_n)
  );

  always_ff @(posedge clk) begin
    top_rst_stage_n <= network_rst_n;
    top_rst_n <= top_rst_stage_n;
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      start_count <= '0;
    end else if (!link_ready) begin
      start_count <= start_count + 4'd1;
    end
    link_ready <= top_rst_n && start_count == 4'(LINK_START_CYCLE - RESET_DEPTH);
  end

  noc_regs dut (
    .reg_clk,
    .reg_rst_n,
    .test_mode(1'b0),
    .reg_req,
    .reg_write(1'b1),
    .reg_addr(ADDR_CTRL),
    .reg_wdata(32'h1),
    .reg_ack,
    .reg_rdata,
    .clk,
    .rst_n(top_rst_n),
    .link_ready,
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata('0),
    .busy(1'b0)
  );

  always #(CLK_NS / 2.0 * 1ns) clk = ~clk;

  initial begin
    #(3.217ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_NS / 2.0 * 1ns);
      reg_clk = 1'b0;
      #(REG_NS / 2.0 * 1ns);
    end
  end

  // The enable bit of each CTRL write that reaches the partitions
  int applied_enable;

  always @(posedge clk) begin
    if (cfg_valid && cfg_write) applied_enable = cfg_wdata[0];
  end

  task automatic short_reset();
    rst_n = 1'b0;
    #(2.5 * CLK_NS * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic ctrl_write();
    @(negedge reg_clk);
    reg_req = 1'b1;
    wait (reg_ack);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (!reg_ack);
  endtask

  real settle_ns;
  real latest_marked = -1.0;
  int cases = 0;
  int errors = 0;

  initial begin
    if (!$value$plusargs("settle_ns=%f", settle_ns)) settle_ns = 12 * REG_NS;
    #(40ns);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    #(7ns);
    rst_n = 1'b1;
    #(300ns);

    for (int gap = 0; gap < 40; gap++) begin
      for (int delay = 0; delay < 200; delay++) begin
        realtime release_time;
        realtime raised;
        short_reset();
        #((5.0 + 2.0 * gap) * 1ns);
        short_reset();
        release_time = $realtime;
        #(delay * 1ns);
        applied_enable = -1;
        fork
          ctrl_write();
          begin
            @(posedge reg_req);
            raised = $realtime - release_time;
          end
        join
        cases++;
        if (applied_enable == 0 && raised > latest_marked) latest_marked = raised;
        if (applied_enable != 1 && raised >= settle_ns) begin
          errors++;
          $display("ERROR: CTRL write raised %0.1f ns after the release applied with enable %0d", raised, applied_enable);
        end
        #(200ns);
      end
    end

    $display("%0d CTRL writes; the latest one that counted as held over the reset was raised %0.1f ns after the release",
             cases, latest_marked);
    if (errors == 0 && latest_marked >= 0.0) $display("REGS WINDOW PASS: every write raised %0.1f ns or more after the release was applied as written", settle_ns);
    else $display("REGS WINDOW FAIL: %0d writes raised %0.1f ns or more after the release lost their enable", errors, settle_ns);
    $finish;
  end

endmodule
