// Radix-4 switch with a flit buffer on every input, a round-robin arbiter and a
// credit counter on every output. Request switches keep each input first in,
// first out and hold an output for a whole write packet, while response
// switches let each input offer its oldest entry whose output has a credit.
// Grant, credit and the crossbar steer into the output register share one cycle,
// and a flit can leave at the earliest one edge after it is written.
module noc_switch
  import noc_pkg::*;
#(
  parameter int WIDTH = 72,
  parameter int DEPTH = 3,
  parameter bit RESPONSE = 1'b0,
  parameter int ROUTE_LSB = 34,
  parameter bit RELATIVE = 1'b1,
  parameter bit [3:0] FREE_OUTPUT = 4'b0000
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // Each of these is unused in some parameter sets (part_id without RELATIVE,
  // in_read_ok in response switches, out_credit on free outputs).
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] part_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic link_ready,
  input  logic [3:0] in_valid,
  input  logic [4*WIDTH-1:0] in_flit,
  output logic [3:0] in_credit,
  input  logic [3:0] in_hold,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] in_read_ok,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] in_read_issue,
  output logic [3:0] in_write_issue,
  output logic [3:0] out_valid,
  output logic [4*WIDTH-1:0] out_flit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] out_credit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic busy
);

  // Counts up to DEPTH, which is 2 to 4
  localparam int COUNT_WIDTH = (DEPTH > 3) ? 3 : 2;
  localparam logic [COUNT_WIDTH-1:0] COUNT_FULL = COUNT_WIDTH'(DEPTH);

  // With every output free, the oldest entry is always eligible and an input
  // is a plain FIFO. Otherwise response inputs look past entries whose output
  // has no credit.
  localparam bit OLDEST_FIRST = RESPONSE && (FREE_OUTPUT != 4'b1111);

  logic [3:0][3:0] offer;
  logic [3:0][WIDTH-1:0] head_flit;
  // Only request switches use these
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] head_write;
  logic [3:0] head_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][3:0] grant;
  logic [3:0] dequeue;
  logic [3:0] output_ready;
  logic [3:0] input_busy;

  // Input buffers
  for (genvar i = 0; i < 4; i++) begin : g_input
    logic [WIDTH-1:0] flit;
    logic [1:0] route;
    logic [3:0] target;
    logic [DEPTH-1:0] valid;
    logic [DEPTH-1:0] alloc;
    logic [DEPTH-1:0] load;
    logic [DEPTH-1:0] pick;
    logic [DEPTH-1:0] leave;
    logic [DEPTH-1:0] entry_clk;
    logic [DEPTH-1:0][WIDTH-1:0] entry_flit;
    logic [WIDTH-1:0] head;
    logic enqueue_clk;
    logic owed_clk;
    logic [COUNT_WIDTH-1:0] owed_q;
    logic [COUNT_WIDTH-1:0] owed_dequeue;
    logic [COUNT_WIDTH-1:0] owed_idle;
    logic owed_nonzero;
    logic credit_enable;

    assign flit = in_flit[WIDTH*i +: WIDTH];
    assign dequeue[i] = grant[3][i] | grant[2][i] | grant[1][i] | grant[0][i];
    assign load = alloc & {DEPTH{in_valid[i]}};

    if (RELATIVE) begin : g_relative
      assign route = flit[ROUTE_LSB +: 2] - part_id;
    end else begin : g_absolute
      assign route = flit[ROUTE_LSB +: 2];
    end

    clock_gate u_enqueue_gate (
      .clk         (clk),
      .enable      (in_valid[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (enqueue_clk)
    );

    // Entry storage
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic [WIDTH-1:0] flit_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load[e] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        flit_q <= flit;
      end

      assign entry_flit[e] = flit_q;
    end

    // Flit offered to the outputs
    always_comb begin
      head = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head = head | (entry_flit[e] & {WIDTH{pick[e]}});
      end
    end

    assign head_flit[i] = head;
    assign input_busy[i] = |valid;

    if (OLDEST_FIRST) begin : g_oldest
      logic [DEPTH-1:0][DEPTH-1:0] older;
      logic [DEPTH-1:0][3:0] live_q;
      logic [DEPTH-1:0][3:0] live_d;
      logic [3:0][DEPTH-1:0] candidate;
      logic [3:0][3:0] beaten;
      logic [3:0] waiting;
      logic [3:0] choice;

      assign target = 4'b0001 << route;

      for (genvar e = 0; e < DEPTH; e++) begin : g_state
        // Lowest free entry
        if (e == 0) begin : g_first
          assign alloc[e] = ~valid[e];
        end else begin : g_next
          assign alloc[e] = ~valid[e] & &valid[e-1:0];
        end

        // live_q holds the entry's output, one-hot, while it waits
        assign valid[e] = |live_q[e];
        assign live_d[e] = load[e] ? target : (live_q[e] & {4{~leave[e]}});
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          live_q <= '0;
        end else begin
          live_q <= live_d;
        end
      end

      // Age order, one bit per pair of entries. A loaded entry is younger than all others.
      for (genvar a = 0; a < DEPTH; a++) begin : g_row
        for (genvar b = 0; b < DEPTH; b++) begin : g_column
          if (a < b) begin : g_pair
            logic first_q;

            always_ff @(posedge enqueue_clk) begin
              first_q <= load[b] | (first_q & ~load[a]);
            end

            assign older[a][b] = first_q;
            assign older[b][a] = ~first_q;
          end else if (a == b) begin : g_self
            assign older[a][b] = 1'b0;
          end
        end
      end

      // Oldest entry for each output, and for each pair of outputs whether some
      // entry for the second is older than every entry for the first. Both come
      // from registers only, so the late credit inputs meet them just two gates
      // before the arbiters.
      for (genvar o = 0; o < 4; o++) begin : g_target
        logic [DEPTH-1:0] present;

        for (genvar e = 0; e < DEPTH; e++) begin : g_oldest_entry
          logic [DEPTH-1:0] passed;

          for (genvar x = 0; x < DEPTH; x++) begin : g_older
            assign passed[x] = ~(live_q[x][o] & older[x][e]);
          end

          assign present[e] = live_q[e][o];
          assign candidate[o][e] = live_q[e][o] & &passed;
        end

        for (genvar p = 0; p < 4; p++) begin : g_other
          logic [DEPTH-1:0] ahead_of_all;

          for (genvar x = 0; x < DEPTH; x++) begin : g_entry_ahead
            logic [DEPTH-1:0] covers;

            for (genvar e = 0; e < DEPTH; e++) begin : g_covers
              assign covers[e] = ~live_q[e][o] | older[x][e];
            end

            assign ahead_of_all[x] = live_q[x][p] & &covers;
          end

          assign beaten[o][p] = |ahead_of_all;
        end

        // Offer the oldest entry whose output is ready
        assign waiting[o] = |present;
        assign choice[o] = waiting[o] & output_ready[o] & ~|(beaten[o] & output_ready);
      end

      for (genvar e = 0; e < DEPTH; e++) begin : g_pick
        logic [3:0] chosen;
        logic [3:0] granted;

        for (genvar o = 0; o < 4; o++) begin : g_output_bit
          assign chosen[o] = choice[o] & candidate[o][e];
          assign granted[o] = grant[o][i] & candidate[o][e];
        end

        assign pick[e] = |chosen;
        assign leave[e] = |granted;
      end

      assign offer[i] = choice;
      assign head_write[i] = 1'b0;
      assign head_last[i] = 1'b0;
      assign in_read_issue[i] = 1'b0;
      assign in_write_issue[i] = 1'b0;
    end else begin : g_fifo
      logic [DEPTH-1:0] valid_q;
      logic [DEPTH-1:0] write_ptr_q;
      logic [DEPTH-1:0] read_ptr_q;
      logic [DEPTH-1:0] next_ptr;
      logic [DEPTH-1:0] stay;
      logic [DEPTH-1:0] enter;
      logic [1:0] route_d;
      logic [DEPTH-1:0][1:0] entry_route;
      logic [3:0] head_target_q;
      logic [3:0] head_target_d;

      assign target = 4'b0001 << route_d;
      assign alloc = write_ptr_q;
      assign valid = valid_q;
      assign pick = read_ptr_q;
      assign leave = pick & {DEPTH{dequeue[i]}};

      always_ff @(posedge enqueue_clk) begin
        if (!rst_n) begin
          write_ptr_q <= DEPTH'(1);
        end else begin
          write_ptr_q <= {write_ptr_q[DEPTH-2:0], write_ptr_q[DEPTH-1]};
        end
      end

      for (genvar e = 0; e < DEPTH; e++) begin : g_route
        logic [1:0] route_q;

        always_ff @(posedge entry_clk[e]) begin
          route_q <= route_d;
        end

        assign entry_route[e] = route_q;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= '0;
          read_ptr_q <= DEPTH'(1);
        end else begin
          valid_q <= (valid_q & ~leave) | load;
          read_ptr_q <= next_ptr;
        end
      end

      // The head's output is registered for the next cycle, taken from the
      // entry that the read pointer moves to, or from the flit entering it.
      assign next_ptr = dequeue[i] ? {read_ptr_q[DEPTH-2:0], read_ptr_q[DEPTH-1]} : read_ptr_q;
      assign stay = next_ptr & valid_q;
      assign enter = next_ptr & load;

      always_comb begin
        head_target_d = '0;
        for (int e = 0; e < DEPTH; e++) begin
          head_target_d = head_target_d | ((4'b0001 << entry_route[e]) & {4{stay[e]}}) | (target & {4{enter[e]}});
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_target_q <= '0;
        end else begin
          head_target_q <= head_target_d;
        end
      end

      if (!RESPONSE) begin : g_packet
        logic [2:0] beats_left_q;
        logic [1:0] packet_route_q;
        logic is_header;
        logic is_read;
        logic is_write;
        logic is_last;
        logic [DEPTH-1:0] entry_read;
        logic [DEPTH-1:0] entry_write;
        logic [DEPTH-1:0] entry_last;
        logic head_read_q;
        logic head_write_q;
        logic head_last_q;

        // Packet state at the tail. Data beats carry no route, so each takes its header's.
        assign is_header = (beats_left_q == 3'd0);
        assign is_read = is_header & ~flit[REQ_WRITE];
        assign is_write = is_header & flit[REQ_WRITE];
        assign is_last = (beats_left_q == 3'd1);
        assign route_d = is_header ? route : packet_route_q;

        always_ff @(posedge enqueue_clk) begin
          if (!rst_n) begin
            beats_left_q <= '0;
          end else if (is_write) begin
            beats_left_q <= 3'(WRITE_BEATS);
          end else if (!is_header) begin
            beats_left_q <= beats_left_q - 3'd1;
          end
          packet_route_q <= route_d;
        end

        for (genvar e = 0; e < DEPTH; e++) begin : g_kind
          logic read_q;
          logic write_q;
          logic last_q;

          always_ff @(posedge entry_clk[e]) begin
            read_q <= is_read;
            write_q <= is_write;
            last_q <= is_last;
          end

          assign entry_read[e] = read_q;
          assign entry_write[e] = write_q;
          assign entry_last[e] = last_q;
        end

        always_ff @(posedge clk) begin
          head_read_q <= |(entry_read & stay) | (is_read & |enter);
          head_write_q <= |(entry_write & stay) | (is_write & |enter);
          head_last_q <= |(entry_last & stay) | (is_last & |enter);
        end

        // A read header waits here until the port has a free tag
        assign offer[i] = head_target_q & {4{~head_read_q | in_read_ok[i]}};
        assign head_write[i] = head_write_q;
        assign head_last[i] = head_last_q;
        assign in_read_issue[i] = dequeue[i] & head_read_q;
        assign in_write_issue[i] = dequeue[i] & head_write_q;
      end else begin : g_stream
        assign route_d = route;
        assign offer[i] = head_target_q;
        assign head_write[i] = 1'b0;
        assign head_last[i] = 1'b0;
        assign in_read_issue[i] = 1'b0;
        assign in_write_issue[i] = 1'b0;
      end

      always @(posedge clk) begin
        if (rst_n) begin
          head_in_step : assert ((head_target_q != 4'd0) == |(valid_q & read_ptr_q));
        end
      end
    end

    // Credits back to the sender. Initial credits wait in owed_q until link_ready,
    // and a dequeue is returned in its own cycle when nothing else is owed.
    // Both next counts are prepared so that the late dequeue only drives the last mux.
    assign credit_enable = link_ready & ~in_hold[i];
    assign owed_nonzero = (owed_q != '0);
    assign in_credit[i] = credit_enable & (owed_nonzero | dequeue[i]);
    assign owed_dequeue = credit_enable ? owed_q : owed_q + COUNT_WIDTH'(1);
    assign owed_idle = owed_q - COUNT_WIDTH'(credit_enable & owed_nonzero);

    clock_gate u_owed_gate (
      .clk         (clk),
      .enable      (dequeue[i] | (credit_enable & owed_nonzero) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (owed_clk)
    );

    always_ff @(posedge owed_clk) begin
      if (!rst_n) begin
        owed_q <= COUNT_FULL;
      end else begin
        owed_q <= dequeue[i] ? owed_dequeue : owed_idle;
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        buffer_overflow : assert (!(in_valid[i] && ((alloc & ~valid) == '0)));
        owed_overflow : assert (!(owed_q == COUNT_FULL && dequeue[i] && !in_credit[i]));
      end
    end
  end

  // Outputs
  for (genvar o = 0; o < 4; o++) begin : g_output
    logic [3:0] request;
    logic [3:0] winner;
    logic [1:0] last_q;
    logic spend;
    logic output_clk;
    logic [WIDTH-1:0] steer;
    logic valid_q;
    logic [WIDTH-1:0] flit_q;

    // Round robin, starting after the input granted last
    for (genvar i = 0; i < 4; i++) begin : g_arbiter
      logic [1:0] rank;
      logic [3:0] ahead;

      assign rank = 2'(i) - last_q - 2'd1;

      for (genvar j = 0; j < 4; j++) begin : g_ahead
        assign ahead[j] = (2'(j) - last_q - 2'd1) < rank;
      end

      assign winner[i] = request[i] & ~|(request & ahead);
    end

    if (RESPONSE) begin : g_open
      assign request = {offer[3][o], offer[2][o], offer[1][o], offer[0][o]};
    end else begin : g_locked
      logic [3:0] allow_q;
      logic granted_write;
      logic granted_last;

      // A write header takes the output for its input until the 4th data beat
      assign request = {offer[3][o], offer[2][o], offer[1][o], offer[0][o]} & allow_q;
      assign granted_write = |(winner & head_write);
      assign granted_last = |(winner & head_last);

      always_ff @(posedge output_clk) begin
        if (!rst_n) begin
          allow_q <= 4'b1111;
        end else if (granted_write) begin
          allow_q <= winner;
        end else if (granted_last) begin
          allow_q <= 4'b1111;
        end
      end
    end

    // Offers from oldest-first inputs already include the credit check
    if (OLDEST_FIRST) begin : g_offered
      assign grant[o] = winner;
      assign spend = |request;
    end else begin : g_ready
      assign grant[o] = winner & {4{output_ready[o]}};
      assign spend = |request & output_ready[o];
    end

    if (FREE_OUTPUT[o]) begin : g_free
      assign output_ready[o] = 1'b1;
    end else begin : g_credit
      logic [COUNT_WIDTH-1:0] count_q;
      logic [COUNT_WIDTH-1:0] count_spent;
      logic [COUNT_WIDTH-1:0] count_kept;
      logic count_clk;

      // A credit can be spent in the cycle it arrives
      assign output_ready[o] = (count_q != '0) | out_credit[o];
      assign count_spent = out_credit[o] ? count_q : count_q - COUNT_WIDTH'(1);
      assign count_kept = out_credit[o] ? count_q + COUNT_WIDTH'(1) : count_q;

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (out_credit[o] | spend | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          count_q <= '0;
        end else begin
          count_q <= spend ? count_spent : count_kept;
        end
      end

      always @(posedge clk) begin
        if (rst_n) begin
          credit_overflow : assert (!(count_q == COUNT_FULL && out_credit[o] && !spend));
        end
      end
    end

    // Crossbar. Registers on the output clock use the arbiter result before
    // the credit check, because they only load when the grant stands.
    always_comb begin
      steer = '0;
      for (int i = 0; i < 4; i++) begin
        steer = steer | (head_flit[i] & {WIDTH{winner[i]}});
      end
    end

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (spend | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (!rst_n) begin
        last_q <= 2'd3;
      end else begin
        last_q <= {winner[3] | winner[2], winner[3] | winner[1]};
      end
      flit_q <= steer;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= spend;
      end
    end

    assign out_valid[o] = valid_q;
    assign out_flit[WIDTH*o +: WIDTH] = flit_q;

    always @(posedge clk) begin
      if (rst_n) begin
        one_grant : assert ((grant[o] & (grant[o] - 4'd1)) == 4'd0);
      end
    end
  end

  assign busy = |input_busy | |out_valid;

endmodule
