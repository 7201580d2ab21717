// Requester port ingress. Flits go from the l2_req pin register straight into
// the stage-1 switch buffer, and on the way every header gets its hashed
// channel, the port number and, for a read, the next of the port's 64 tags. We
// count beats so that the four data beats behind a write header pass unchanged.
// We also count the tags in use, and the switch lets a read leave its buffer
// only while read_ok says a tag is free.
module noc_ingress
  import noc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] port_id,
  input  logic [4*SECTOR_WIDTH-1:0] masks,
  input  logic l2_req_valid,
  input  logic [REQ_WIDTH-1:0] l2_req_flit,
  output logic l2_req_credit,
  output logic buf_valid,
  output logic [REQ_WIDTH-1:0] buf_flit,
  input  logic buf_credit,
  input  logic read_issue,
  input  logic tag_release,
  output logic read_ok,
  output logic busy
);

  logic pin_valid;
  logic [REQ_WIDTH-1:0] pin_flit;
  logic [2:0] beats_left;
  logic [TAG_WIDTH-1:0] read_count;
  logic [TAG_WIDTH:0] outstanding;
  logic [TAG_WIDTH:0] outstanding_next;
  logic header;
  logic [SECTOR_WIDTH-1:0] sector;
  logic [3:0] channel;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      l2_req_credit <= 1'b0;
    end else begin
      pin_valid <= l2_req_valid;
      l2_req_credit <= buf_credit;
    end
  end

  always_ff @(posedge clk) begin
    pin_flit <= l2_req_flit;
  end

  // Packet framing and read tags
  assign header = beats_left == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 3'd0;
      read_count <= '0;
    end else if (pin_valid) begin
      if (header) begin
        beats_left <= pin_flit[REQ_WRITE] ? 3'(WRITE_BEATS) : 3'd0;
        read_count <= read_count + TAG_WIDTH'(!pin_flit[REQ_WRITE]);
      end else begin
        beats_left <= beats_left - 3'd1;
      end
    end
  end

  // Channel hash
  assign sector = pin_flit[REQ_SECTOR_LSB +: SECTOR_WIDTH];

  for (genvar j = 0; j < 4; j++) begin : g_hash
    assign channel[j] = ^(sector & masks[SECTOR_WIDTH*j +: SECTOR_WIDTH]);
  end

  // Header stamp
  always_comb begin
    buf_flit = pin_flit;
    if (header) begin
      buf_flit[REQ_CHANNEL_LSB +: 4] = channel;
      buf_flit[REQ_PORT_LSB +: 4] = port_id;
      buf_flit[REQ_TAG_LSB +: TAG_WIDTH] = pin_flit[REQ_WRITE] ? '0 : read_count;
      buf_flit[REQ_SLOT_LSB +: SLOT_WIDTH] = '0;
    end
  end

  assign buf_valid = pin_valid;

  // Tags in use
  // We let the late issue strobe from the stage-1 arbiter pick among the
  // held, incremented and decremented counts.
  always_comb begin
    outstanding_next = outstanding;
    if (read_issue && !tag_release) begin
      outstanding_next = outstanding + 1'b1;
    end else if (tag_release && !read_issue) begin
      outstanding_next = outstanding - 1'b1;
    end
  end

  // At most 64 tags can be out, and the top bit set means all of them are
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      read_ok <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      read_ok <= !outstanding_next[TAG_WIDTH];
    end
  end

  assign busy = pin_valid || outstanding != '0;

endmodule
