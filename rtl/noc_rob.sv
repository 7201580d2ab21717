// Reorder buffer of one requester port. Response beats land in two 128x64
// macros at word {tag, beat} as they arrive, in any order, and a valid bit per
// word records them. We drain the head tag's beat 0 then beat 1 whenever the
// beat has landed and the requester has a credit, and the macro's read data
// goes straight into the output register at the pin one cycle later.
module noc_rob
  import noc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] port_id,
  input  logic in_valid,
  // The port field is not needed, since every flit here is for this port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [139:0] in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic l2_rsp_valid,
  output logic [139:0] l2_rsp_flit,
  input  logic l2_rsp_credit,
  output logic tag_release,
  output logic busy
);

  localparam int WORD_WIDTH = TAG_WIDTH + 1;

  logic [WORD_WIDTH-1:0] write_word;
  logic [WORD_WIDTH-1:0] head_word_q;
  logic [WORD_WIDTH-1:0] read_word_q;
  logic [127:0] word_valid_q;
  logic [127:0] word_error_q;
  logic credit_q;
  logic [3:0] credit_count_q;
  logic [3:0] count_spent;
  logic [3:0] count_kept;
  logic credit_ready;
  logic read_issue;
  logic head_valid_q;
  logic [WORD_WIDTH-1:0] head_next;
  logic stay_valid;
  logic next_valid;
  logic read_error_q;
  logic read_pending_q;
  logic release_q;
  logic head_clk;
  logic count_clk;
  logic output_clk;
  logic [63:0] read_data_lo;
  logic [63:0] read_data_hi;
  logic l2_rsp_valid_q;
  logic [139:0] l2_rsp_flit_q;

  // Landing
  assign write_word = {in_flit[RSP_TAG_LSB +: TAG_WIDTH], in_flit[RSP_BEAT]};

  sram_128x64 u_ram_lo (
    .clk     (clk),
    .wr_en   (in_valid),
    .wr_addr (write_word),
    .wr_data (in_flit[63:0]),
    .rd_en   (read_issue),
    .rd_addr (head_word_q),
    .rd_data (read_data_lo)
  );

  sram_128x64 u_ram_hi (
    .clk     (clk),
    .wr_en   (in_valid),
    .wr_addr (write_word),
    .wr_data (in_flit[127:64]),
    .rd_en   (read_issue),
    .rd_addr (head_word_q),
    .rd_data (read_data_hi)
  );

  // Word state. A word's valid bit rises at its write edge, so it can
  // never be read in the cycle it is written. The head word is cleared
  // whenever a credit is ready, which only matters when it is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= '0;
    end else begin
      for (int w = 0; w < 128; w++) begin
        if (in_valid && write_word == WORD_WIDTH'(w)) begin
          word_valid_q[w] <= 1'b1;
        end else if (credit_ready && head_word_q == WORD_WIDTH'(w)) begin
          word_valid_q[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 128; w++) begin
      if (in_valid && write_word == WORD_WIDTH'(w)) begin
        word_error_q[w] <= in_flit[RSP_ERROR];
      end
    end
  end

  // Requester credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= l2_rsp_credit;
    end
  end

  assign credit_ready = (credit_count_q != 4'd0) | credit_q;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (credit_q | read_issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // The late read_issue only drives the last mux
  assign count_spent = credit_q ? credit_count_q : credit_count_q - 4'd1;
  assign count_kept = credit_q ? credit_count_q + 4'd1 : credit_count_q;

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      credit_count_q <= '0;
    end else begin
      credit_count_q <= read_issue ? count_spent : count_kept;
    end
  end

  // Drain in tag order, beat 0 then beat 1. head_valid_q mirrors the head
  // word's valid bit, so the read does not wait for the 128-way valid mux.
  assign head_next = head_word_q + WORD_WIDTH'(1);
  assign stay_valid = head_valid_q | (in_valid && write_word == head_word_q);
  assign next_valid = word_valid_q[head_next] | (in_valid && write_word == head_next);
  assign read_issue = head_valid_q & credit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= read_issue ? next_valid : stay_valid;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_word_q <= '0;
    end else begin
      head_word_q <= head_next;
    end
    read_word_q <= head_word_q;
    read_error_q <= word_error_q[head_word_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      release_q <= 1'b0;
      l2_rsp_valid_q <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
      release_q <= read_issue & head_word_q[0];
      l2_rsp_valid_q <= read_pending_q;
    end
  end

  // Output register at the pin
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_rsp_flit_q <= {read_error_q, port_id, read_word_q, read_data_hi, read_data_lo};
  end

  assign l2_rsp_valid = l2_rsp_valid_q;
  assign l2_rsp_flit = l2_rsp_flit_q;
  assign tag_release = release_q;
  assign busy = |word_valid_q | read_pending_q | l2_rsp_valid_q;

  always @(posedge clk) begin
    if (rst_n) begin
      landing_free : assert (!(in_valid && word_valid_q[write_word]));
      head_mirror : assert (head_valid_q == word_valid_q[head_word_q]);
      credit_overflow : assert (!(credit_count_q == 4'hf && credit_q && !read_issue));
    end
  end

endmodule
