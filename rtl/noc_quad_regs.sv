// Partition copy of the configuration registers and its own ports' counters.
// Every partition takes every cfg write, so all four hold the same enable and
// masks, but only partition 0 answers reads of them. A read answer is loaded
// one edge after the access is registered and holds until the next read.
module noc_quad_regs
  import noc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] part_id,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic cfg_busy,
  output logic enable,
  output logic [4*SECTOR_WIDTH-1:0] masks,
  input  logic [3:0] read_issue,
  input  logic [3:0] write_issue,
  input  logic busy_in
);

  localparam logic [4*SECTOR_WIDTH-1:0] MASKS_DEFAULT = {MASK3_DEFAULT, MASK2_DEFAULT, MASK1_DEFAULT, MASK0_DEFAULT};

  logic access;
  logic write;
  logic [9:0] address;
  logic [31:0] wdata;
  logic ctrl_select;
  logic mask_select;
  logic count_select;
  logic owner;
  logic [1:0] index;
  logic [SECTOR_WIDTH-1:0] mask_word;
  logic [31:0] read_data;
  logic [3:0] read_seen;
  logic [3:0] write_seen;
  logic [3:0][31:0] reads;
  logic [3:0][31:0] writes;
  logic config_clk;
  logic answer_clk;
  logic [3:0] reads_clk;
  logic [3:0] writes_clk;

  // Access registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    wdata <= cfg_wdata;
  end

  // Address decode
  assign ctrl_select = address == ADDR_CTRL;
  assign mask_select = address[9:3] == ADDR_MASK_BASE[9:3];
  assign count_select = address[9:5] == ADDR_COUNT_BASE[9:5] && address[4:3] == part_id;
  assign owner = part_id == 2'd0;
  assign index = address[2:1];
  always_comb begin
    mask_word = '0;
    for (int j = 0; j < 4; j++) begin
      if (index == 2'(j)) begin
        mask_word = masks[SECTOR_WIDTH*j +: SECTOR_WIDTH];
      end
    end
  end

  // Control and masks
  // A mask write while enable is 1 is dropped, because a sector must not
  // change channel while requests to it may be in flight.
  clock_gate u_config_gate (
    .clk,
    .enable(access && write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      masks <= MASKS_DEFAULT;
    end else begin
      if (ctrl_select) begin
        enable <= wdata[0];
      end
      for (int j = 0; j < 4; j++) begin
        if (mask_select && !enable && index == 2'(j)) begin
          if (address[0]) begin
            masks[SECTOR_WIDTH*j+32 +: SECTOR_WIDTH-32] <= wdata[SECTOR_WIDTH-33:0];
          end else begin
            masks[SECTOR_WIDTH*j +: 32] <= wdata;
          end
        end
      end
    end
  end

  // Read answer
  always_comb begin
    read_data = '0;
    if (ctrl_select && owner) begin
      read_data[0] = enable;
    end
    if (mask_select && owner) begin
      read_data = address[0] ? 32'(mask_word[SECTOR_WIDTH-1:32]) : mask_word[31:0];
    end
    if (count_select) begin
      read_data = address[0] ? writes[index] : reads[index];
    end
  end

  clock_gate u_answer_gate (
    .clk,
    .enable(access && !write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  // Port counters
  // The issue strobes come late from the stage-1 arbiters, so we register
  // them and count one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seen <= '0;
      write_seen <= '0;
    end else begin
      read_seen <= read_issue;
      write_seen <= write_issue;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_count
    logic [31:0] read_total;
    logic [31:0] write_total;

    clock_gate u_reads_gate (
      .clk,
      .enable(read_seen[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(reads_clk[i])
    );

    clock_gate u_writes_gate (
      .clk,
      .enable(write_seen[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(writes_clk[i])
    );

    always_ff @(posedge reads_clk[i]) begin
      if (!rst_n) begin
        read_total <= '0;
      end else begin
        read_total <= read_total + 32'd1;
      end
    end

    always_ff @(posedge writes_clk[i]) begin
      if (!rst_n) begin
        write_total <= '0;
      end else begin
        write_total <= write_total + 32'd1;
      end
    end

    assign reads[i] = read_total;
    assign writes[i] = write_total;
  end

  // Activity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= busy_in;
    end
  end

endmodule
