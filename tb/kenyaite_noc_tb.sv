`timescale 1ns/1ps

// Top-level testbench of kenyaite_noc
module kenyaite_noc_tb;

  localparam int PORTS = 16;
  localparam int CHANNELS = 16;
  localparam int TAGS = 64;
  localparam int SLOTS = 32;
  localparam int LINK_START = 16;
  localparam int SYNC_STAGES = 2;
  localparam int QUIET_EDGE = 3;
  localparam int HBM_RSP_CREDITS = 4;
  localparam int MAX_CREDITS = 8;
  localparam int REQUEST_LATENCY_LIMIT = 8;
  localparam int RESPONSE_LATENCY_LIMIT = 13;
  localparam real THROUGHPUT_LIMIT = 0.4;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int ERROR_LIMIT = 20;
  localparam int WRITE_RELEASE_LIMIT = 60;
  localparam real SHARE_TOLERANCE = 0.4;

  // Register port across a network reset: an acknowledge may still reach the
  // host within three reg_clk cycles after rst_n falls, and a CTRL write
  // raised this many reg_clk cycles after rst_n rises is applied as written.
  localparam real ACK_AFTER_FALL_NS = 3 * REG_PERIOD_NS;
  localparam int CTRL_SETTLE_CYCLES = 12;

  // Flit buffer depth of the build under test (2 to 4)
`ifdef FLIT_BUFFER_DEPTH
  localparam int BUFFER_DEPTH = `FLIT_BUFFER_DEPTH;
`else
  localparam int BUFFER_DEPTH = 3;
`endif

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_MASK = 10'h010;
  localparam logic [9:0] ADDR_COUNT = 10'h100;

  typedef logic [34:0] sector_t;
  typedef logic [255:0] line_t;
  typedef logic [38:0] key_t;
  typedef sector_t mask_set_t [4];

  localparam mask_set_t DEFAULT_MASKS = '{35'h111111111, 35'h222222222, 35'h444444444, 35'h088888888};

  typedef enum int {REGION_ANY, REGION_SHARED, REGION_OWN} region_t;
  typedef enum int {TRAFFIC_READS, TRAFFIC_MIXED} traffic_t;
  typedef enum int {ENABLE_OFF, ENABLE_PENDING, ENABLE_ON} enable_t;
  typedef enum int {FLIT_READ, FLIT_WRITE, FLIT_DATA, FLIT_LAST} flit_kind_t;
  typedef enum int {HOST_IDLE, HOST_WAIT_ACK, HOST_HOLD, HOST_WAIT_DROP} host_state_t;

  typedef struct {
    bit write;
    sector_t sector;
    logic [31:0] enables;
    line_t data;
  } op_t;

  typedef struct {
    logic [71:0] flit;
    flit_kind_t kind;
    int seq;
  } send_t;

  typedef struct {
    sector_t sector;
    logic [5:0] tag;
    line_t data;
    logic [1:0] error;
    int beat;
    int sent_edge;
    int rsp_edge [2];
    bit arrived;
  } read_t;

  typedef struct {
    flit_kind_t kind;
    sector_t sector;
    logic [4:0] slot;
    logic [31:0] enables;
    line_t data;
  } entry_t;

  typedef struct {
    int ready;
    logic [4:0] slot;
    logic [139:0] flit;
  } beat_t;

  typedef struct {
    bit write;
    logic [9:0] addr;
    logic [31:0] data;
    bit check;
    string what;
  } command_t;

  // Design under test
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] l2_req_valid = '0;
  logic [1151:0] l2_req_flit = '0;
  logic [15:0] l2_req_credit;
  logic [15:0] l2_rsp_valid;
  logic [2239:0] l2_rsp_flit;
  logic [15:0] l2_rsp_credit = '0;
  logic [15:0] hbm_req_valid;
  logic [1151:0] hbm_req_flit;
  logic [15:0] hbm_req_credit = '0;
  logic [15:0] hbm_rsp_valid = '0;
  logic [2239:0] hbm_rsp_flit = '0;
  logic [15:0] hbm_rsp_credit;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  kenyaite_noc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_req_valid   (l2_req_valid),
    .l2_req_flit    (l2_req_flit),
    .l2_req_credit  (l2_req_credit),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_flit    (l2_rsp_flit),
    .l2_rsp_credit  (l2_rsp_credit),
    .hbm_req_valid  (hbm_req_valid),
    .hbm_req_flit   (hbm_req_flit),
    .hbm_req_credit (hbm_req_credit),
    .hbm_rsp_valid  (hbm_rsp_valid),
    .hbm_rsp_flit   (hbm_rsp_flit),
    .hbm_rsp_credit (hbm_rsp_credit),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name;
  string tests [$];
  int seed = 1;
  int unsigned side_state = 1;
  real period_ns = 0.833;
  int errors = 0;
  bit finished = 1'b0;

  // Clock-domain bookkeeping
  int cycles = 0;
  int edge_index = -1;
  int reset_edges = 0;
  realtime accept_time = 1.0e9;
  realtime fall_time = -1.0e9;
  realtime release_time = -1.0e9;
  bit strict_ack = 1'b0;
  bit ack_given = 1'b0;
  bit host_hold_req = 1'b0;
  enable_t enable_state = ENABLE_OFF;
  bit held_over = 1'b0;
  mask_set_t masks = DEFAULT_MASKS;
  int depth = 0;
  int first_credit_cycle = LINK_START;
  int quiet_edge = QUIET_EDGE;
  int first_rsp_credit [CHANNELS];

  // Requester settings and state
  bit traffic_on [PORTS];
  traffic_t traffic = TRAFFIC_READS;
  int ops_left [PORTS];
  int inject [PORTS];
  int write_percent = 0;
  int own_read_percent = 0;
  int raw_percent = 0;
  logic [15:0] port_targets [PORTS];
  sector_t work_set [PORTS][$];
  int rsp_entries [PORTS];
  int rsp_delay_min [PORTS];
  int rsp_delay_max [PORTS];
  int rsp_start [PORTS];
  bit junk_inputs = 1'b0;
  bit rsp_hold [PORTS];
  int withhold_rsp_port = -1;
  bit test_mode_run = 1'b0;

  op_t op_queue [PORTS][$];
  send_t send_queue [PORTS][$];
  int req_credit [PORTS];
  int rsp_held [PORTS];
  int rsp_owed [PORTS];
  logic [15:0] rsp_credit_owed = '0;
  logic [15:0] req_waiting = '0;
  int rsp_buffer [PORTS][$];
  read_t reads_out [PORTS][$];
  int reads_base [PORTS];
  int tag_waiting [PORTS][TAGS][$];
  bit tag_live [PORTS][TAGS];
  int reads_sent [PORTS];
  int writes_sent [PORTS];
  int reads_issued [PORTS];
  int reads_done [PORTS];
  int in_flight_max [PORTS];
  op_t writes_out [key_t][$];

  // Channel settings and state
  int ch_entries [CHANNELS];
  int ch_start [CHANNELS];
  int ch_gap [CHANNELS];
  int latency_min = 18;
  int latency_max = 22;
  bit shuffle = 1'b0;
  int error_percent = 0;
  bit ch_hold [CHANNELS];

  entry_t ch_queue [CHANNELS][$];
  beat_t ch_pending [CHANNELS][$];
  int ch_held [CHANNELS];
  int ch_owed [CHANNELS];
  int ch_wait [CHANNELS];
  int ch_rsp_credit [CHANNELS];
  int ch_data_left [CHANNELS];
  bit ch_write_known [CHANNELS];
  op_t ch_write_expect [CHANNELS];
  entry_t ch_write [CHANNELS];
  int slot_beats [CHANNELS][SLOTS];
  int slot_port [CHANNELS][SLOTS];
  int slot_seq [CHANNELS][SLOTS];
  int slots_busy [CHANNELS];
  int slots_max [CHANNELS];
  line_t ch_mem [key_t];

  // Reference memory, as each port sees it in its own order
  line_t expect_mem [key_t];
  int write_pending [key_t];

  // Figures and scenario evidence
  longint beats_received = 0;
  int request_latency_max = 0;
  int response_latency_max = 0;
  int request_latency_min = 1000;
  int response_latency_min = 1000;
  int far_requests = 0;
  bit watch_slots = 1'b0;
  int watched_slots_min = 0;
  bit count_shares = 1'b0;
  int share_count [PORTS];

  // Values driven at the next falling edge
  logic [15:0] next_l2_req_valid = '0;
  logic [71:0] next_l2_req_flit [PORTS];
  logic [15:0] next_l2_rsp_credit = '0;
  logic [15:0] next_hbm_req_credit = '0;
  logic [15:0] next_hbm_rsp_valid = '0;
  logic [139:0] next_hbm_rsp_flit [CHANNELS];

  // Register host
  host_state_t host_state = HOST_IDLE;
  int host_posted = 0;
  int host_started = 0;
  int host_done = 0;
  command_t commands [$];
  command_t active = '{1'b0, '0, '0, 1'b0, ""};
  logic [31:0] host_rdata = '0;
  bit host_aborted = 1'b0;
  int host_wait = 0;
  int reg_reset_edges = 0;
  logic next_reg_req = 1'b0;
  logic next_reg_write = 1'b0;
  logic [9:0] next_reg_addr = '0;
  logic [31:0] next_reg_wdata = '0;

  // Loops carry unroll_disable because Verilator otherwise unrolls them at every call site,
  // which makes the bench slow to build.

  // Reporting

  function automatic void fail(input string message);
    if (finished) return;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  always @(errors) begin
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  end

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Address and data functions

  function automatic logic [3:0] hash(sector_t sector);
    logic [3:0] channel;
    for (int j = 0; j < 4; j++) channel[j] = ^(sector & masks[j]);
    return channel;
  endfunction

  function automatic line_t pattern(sector_t sector);
    line_t line;
    for (int i = 0; i < 8; i++) begin
      line[32*i +: 32] = (sector[31:0] * 32'h9E3779B1) ^ {sector[34:32], 5'(i), 24'hC3A55A} ^ (32'(i) * 32'h01000193);
    end
    return line;
  endfunction

  function automatic logic error_flag(sector_t sector, int beat);
    logic [7:0] folded;
    folded = sector[7:0] ^ sector[15:8] ^ sector[23:16] ^ sector[31:24] ^ {5'b0, sector[34:32]};
    return (folded[3:0] ^ 4'(beat)) == 4'hB;
  endfunction

  // Keep this lookup an if statement. Under Verilator a ?: evaluates both arms, and
  // reading a missing key inserts a zero entry.
  function automatic line_t stored_line(ref line_t memory [key_t], input key_t key);
    if (memory.exists(key)) return memory[key];
    return pattern(key[34:0]);
  endfunction

  // Error flags and reset junk draw from a xorshift stream of their own, so that
  // they leave the traffic of each run as it was. Verilator's $random(seed)
  // would take from the $urandom stream instead.
  function automatic int unsigned side_random();
    side_state ^= side_state << 13;
    side_state ^= side_state >> 17;
    side_state ^= side_state << 5;
    return side_state;
  endfunction

  function automatic line_t random_line();
    line_t line;
    for (int i = 0; i < 8; i++) line[32*i +: 32] = $urandom;
    return line;
  endfunction

  function automatic logic [31:0] random_enables();
    case ($urandom_range(9))
      0, 1: return '1;
      2: return '0;
      3: return {24'b0, 8'hFF} << (8 * $urandom_range(3));
      default: return $urandom;
    endcase
  endfunction

  function automatic line_t merge(line_t line, logic [31:0] enables, line_t data);
    for (int i = 0; i < 32; i++) begin
      if (enables[i]) line[8*i +: 8] = data[8*i +: 8];
    end
    return line;
  endfunction

  function automatic sector_t random_sector(region_t region, int port, logic [15:0] channels);
    sector_t sector;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 4096; attempt++) begin
      sector = 35'({$urandom, $urandom});
      if (region == REGION_SHARED) sector[30] = 1'b0;
      if (region == REGION_OWN) sector[34:30] = {4'(port), 1'b1};
      if (channels[hash(sector)]) return sector;
    end
    fail($sformatf("no sector of region %0d for port %0d reaches channels %h", region, port, channels));
    return sector;
  endfunction

  // The masks must reach all 16 channels from sector bits [29:0] alone, because the
  // private write regions fix the bits above.
  function automatic bit masks_usable(mask_set_t candidate);
    logic [29:0] rows [4];
    int rank = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) rows[j] = candidate[j][29:0];
    /*verilator unroll_disable*/
    for (int bit_index = 0; bit_index < 30 && rank < 4; bit_index++) begin
      int pivot = -1;
      /*verilator unroll_disable*/
      for (int r = rank; r < 4; r++) begin
        if (pivot < 0 && rows[r][bit_index]) pivot = r;
      end
      if (pivot >= 0) begin
        logic [29:0] swap = rows[pivot];
        rows[pivot] = rows[rank];
        rows[rank] = swap;
        /*verilator unroll_disable*/
        for (int r = 0; r < 4; r++) begin
          if (r != rank && rows[r][bit_index]) rows[r] ^= rows[rank];
        end
        rank++;
      end
    end
    return rank == 4;
  endfunction

  function automatic mask_set_t random_masks();
    mask_set_t candidate;
    do begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++) candidate[j] = 35'({$urandom, $urandom} & {$urandom, $urandom});
    end while (!masks_usable(candidate) || candidate[0] == DEFAULT_MASKS[0]);
    return candidate;
  endfunction

  function automatic logic [15:0] quad_channels(int quad);
    return 16'hF << (4 * (quad % 4));
  endfunction

  // Traffic generation

  function automatic op_t make_op(int port);
    op_t op;
    int pick = $urandom_range(99);
    op.write = 1'b0;
    op.enables = '0;
    op.data = '0;
    if (traffic == TRAFFIC_READS) begin
      op.sector = random_sector(REGION_ANY, port, port_targets[port]);
    end else if (pick < write_percent) begin
      op.write = 1'b1;
      op.sector = work_set[port][$urandom_range(work_set[port].size() - 1)];
      op.enables = random_enables();
      op.data = random_line();
    end else if (pick < write_percent + own_read_percent) begin
      op.sector = work_set[port][$urandom_range(work_set[port].size() - 1)];
    end else begin
      op.sector = random_sector(REGION_SHARED, port, port_targets[port]);
    end
    return op;
  endfunction

  function automatic void generate_ops(int port);
    op_t op;
    if (!traffic_on[port] || ops_left[port] == 0 || op_queue[port].size() >= 2) return;
    op = make_op(port);
    op_queue[port].push_back(op);
    if (ops_left[port] > 0) ops_left[port]--;
    if (op.write && $urandom_range(99) < raw_percent) begin
      op.write = 1'b0;
      op_queue[port].push_back(op);
    end
  endfunction

  // A read takes its tag and its expected data here, in the port's own order.
  function automatic void expand_op(int port, op_t op);
    key_t key = {hash(op.sector), op.sector};
    line_t current = stored_line(expect_mem, key);
    send_t flit;
    flit.seq = -1;
    if (op.write) begin
      expect_mem[key] = merge(current, op.enables, op.data);
      if (write_pending.exists(key)) write_pending[key]++;
      else write_pending[key] = 1;
      writes_out[{4'(port), op.sector}].push_back(op);
      writes_sent[port]++;
      flit.flit = {1'b1, op.sector, 36'b0};
      flit.kind = FLIT_WRITE;
      send_queue[port].push_back(flit);
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        flit.flit = {op.enables[8*b +: 8], op.data[64*b +: 64]};
        flit.kind = b == 3 ? FLIT_LAST : FLIT_DATA;
        send_queue[port].push_back(flit);
      end
    end else begin
      read_t read;
      read.sector = op.sector;
      read.tag = 6'(reads_sent[port]);
      read.data = current;
      read.error = {error_flag(op.sector, 1), error_flag(op.sector, 0)};
      read.beat = 0;
      read.sent_edge = -1;
      read.rsp_edge = '{-1, -1};
      read.arrived = 1'b0;
      flit.seq = reads_base[port] + reads_out[port].size();
      reads_out[port].push_back(read);
      tag_waiting[port][read.tag].push_back(flit.seq);
      reads_sent[port]++;
      flit.flit = {1'b0, op.sector, 36'b0};
      flit.kind = FLIT_READ;
      send_queue[port].push_back(flit);
    end
  endfunction

  // Link state after rst_n

  function automatic void drop_link_state();
    /*verilator unroll_disable*/
    foreach (write_pending[key]) begin
      if (ch_mem.exists(key)) expect_mem[key] = ch_mem[key];
      else expect_mem.delete(key);
    end
    write_pending.delete();
    writes_out.delete();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      op_queue[p].delete();
      send_queue[p].delete();
      reads_out[p].delete();
      rsp_buffer[p].delete();
      /*verilator unroll_disable*/
      for (int t = 0; t < TAGS; t++) begin
        tag_waiting[p][t].delete();
        tag_live[p][t] = 1'b0;
      end
      req_credit[p] = 0;
      rsp_held[p] = 0;
      rsp_owed[p] = rsp_entries[p];
      reads_base[p] = 0;
      reads_sent[p] = 0;
      writes_sent[p] = 0;
      reads_issued[p] = 0;
      reads_done[p] = 0;
      next_l2_req_valid[p] = 1'b0;
      next_l2_rsp_credit[p] = 1'b0;
      rsp_credit_owed[p] = 1'b0;
      req_waiting[p] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      ch_queue[c].delete();
      ch_pending[c].delete();
      ch_held[c] = 0;
      ch_owed[c] = ch_entries[c];
      ch_wait[c] = 0;
      ch_rsp_credit[c] = 0;
      ch_data_left[c] = 0;
      slots_busy[c] = 0;
      /*verilator unroll_disable*/
      for (int s = 0; s < SLOTS; s++) slot_beats[c][s] = 0;
      next_hbm_req_credit[c] = 1'b0;
      next_hbm_rsp_valid[c] = 1'b0;
      first_rsp_credit[c] = -1;
    end
    masks = DEFAULT_MASKS;
    // A CTRL write requested before the reset ends is applied with enable cleared
    enable_state = ENABLE_OFF;
    held_over = host_state == HOST_WAIT_ACK;
  endfunction

  function automatic void check_quiet_in_reset();
    if (l2_req_credit != '0 || hbm_rsp_credit != '0) begin
      fail($sformatf("credit output during network reset (edge %0d after rst_n fell): l2_req_credit %h hbm_rsp_credit %h",
                     reset_edges, l2_req_credit, hbm_rsp_credit));
    end
    if (l2_rsp_valid != '0 || hbm_req_valid != '0) begin
      fail($sformatf("valid output during network reset (edge %0d after rst_n fell): l2_rsp_valid %h hbm_req_valid %h",
                     reset_edges, l2_rsp_valid, hbm_req_valid));
    end
  endfunction

  // Credits from the block

  function automatic void collect_block_credits();
    int limit = depth > 0 ? depth : 4;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (l2_req_credit[p]) begin
        if (edge_index <= first_credit_cycle) begin
          fail($sformatf("l2_req_credit[%0d] is 1 in cycle %0d after reset, before cycle %0d", p, edge_index - 1, first_credit_cycle));
        end else if (enable_state == ENABLE_OFF) begin
          fail($sformatf("l2_req_credit[%0d] is 1 while CTRL.enable is 0", p));
        end
        req_credit[p]++;
        if (req_credit[p] > limit) begin
          fail($sformatf("port %0d holds %0d l2_req credits, more than the %0d buffer entries", p, req_credit[p], limit));
        end
      end
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      if (hbm_rsp_credit[c]) begin
        if (edge_index <= first_credit_cycle) begin
          fail($sformatf("hbm_rsp_credit[%0d] is 1 in cycle %0d after reset, before cycle %0d", c, edge_index - 1, first_credit_cycle));
        end
        if (first_rsp_credit[c] < 0) begin
          first_rsp_credit[c] = edge_index - 1;
          if (first_rsp_credit[c] != first_credit_cycle) begin
            fail($sformatf("first hbm_rsp_credit[%0d] after reset in cycle %0d, expected cycle %0d", c, first_rsp_credit[c], first_credit_cycle));
          end
        end
        ch_rsp_credit[c]++;
        if (ch_rsp_credit[c] > HBM_RSP_CREDITS) begin
          fail($sformatf("channel %0d holds %0d hbm_rsp credits, more than %0d", c, ch_rsp_credit[c], HBM_RSP_CREDITS));
        end
      end
    end
  endfunction

  // Requester model

  function automatic void check_response(int port, logic [139:0] flit);
    read_t read;
    logic [127:0] data;
    int beat;
    beats_received++;
    if (reads_out[port].size() == 0) begin
      fail($sformatf("l2_rsp[%0d]: response (tag %0d beat %0d) with no read outstanding", port, flit[134:129], flit[128]));
      return;
    end
    read = reads_out[port][0];
    beat = read.beat;
    data = beat == 1 ? read.data[255:128] : read.data[127:0];
    if (flit[138:135] != 4'(port)) begin
      fail($sformatf("l2_rsp[%0d]: port field %0d", port, flit[138:135]));
    end
    if (flit[134:129] != read.tag || flit[128] != 1'(beat)) begin
      fail($sformatf("l2_rsp[%0d]: tag %0d beat %0d, expected tag %0d beat %0d (sector %h)",
                     port, flit[134:129], flit[128], read.tag, beat, read.sector));
    end else if (flit[127:0] != data) begin
      fail($sformatf("l2_rsp[%0d]: sector %h tag %0d beat %0d data %h, expected %h",
                     port, read.sector, read.tag, beat, flit[127:0], data));
    end
    if (flit[139] != read.error[beat]) begin
      fail($sformatf("l2_rsp[%0d]: sector %h beat %0d error flag %0d, expected %0d", port, read.sector, beat, flit[139], read.error[beat]));
    end
    if (!read.arrived) begin
      fail($sformatf("l2_rsp[%0d]: response for sector %h tag %0d, which no channel has received", port, read.sector, read.tag));
    end
    if (read.rsp_edge[beat] >= 0) begin
      int latency = edge_index - read.rsp_edge[beat];
      if (latency > response_latency_max) response_latency_max = latency;
      if (latency < response_latency_min) response_latency_min = latency;
    end
    if (beat == 1) begin
      void'(reads_out[port].pop_front());
      reads_base[port]++;
      reads_done[port]++;
    end else begin
      reads_out[port][0].beat = 1;
    end
  endfunction

  function automatic void run_requester(int port);
    send_t flit;

    // l2_rsp receiver
    if (l2_rsp_valid[port]) begin
      if (rsp_held[port] == 0) fail($sformatf("l2_rsp[%0d]: flit sent without a credit", port));
      else rsp_held[port]--;
      rsp_buffer[port].push_back(edge_index + $urandom_range(rsp_delay_max[port], rsp_delay_min[port]));
      check_response(port, l2_rsp_flit[140*port +: 140]);
    end
    while (rsp_buffer[port].size() != 0 && rsp_buffer[port][0] <= edge_index) begin
      void'(rsp_buffer[port].pop_front());
      rsp_owed[port]++;
    end
    // A requester returns the credits it owes without waiting for any of its
    // requests to be accepted (doc/interface.rst, Requesters and channels).
    // It waits when a request flit is queued and it holds no l2_req credit.
    // +withhold_rsp_credit=P makes port P break the rule, for make bench-faults.
    rsp_credit_owed[port] = rsp_owed[port] > 0 && edge_index >= rsp_start[port];
    req_waiting[port] = (send_queue[port].size() != 0 || op_queue[port].size() != 0) && req_credit[port] == 0;
    next_l2_rsp_credit[port] = 1'b0;
    if (rsp_credit_owed[port] && !rsp_hold[port] && !(port == withhold_rsp_port && req_waiting[port])) begin
      next_l2_rsp_credit[port] = 1'b1;
      rsp_owed[port]--;
      rsp_held[port]++;
    end

    // l2_req sender
    generate_ops(port);
    if (send_queue[port].size() == 0 && op_queue[port].size() != 0) expand_op(port, op_queue[port].pop_front());
    next_l2_req_valid[port] = 1'b0;
    if (req_credit[port] > 0 && send_queue[port].size() != 0 && (inject[port] >= 100 || $urandom_range(99) < inject[port])) begin
      flit = send_queue[port].pop_front();
      req_credit[port]--;
      next_l2_req_valid[port] = 1'b1;
      next_l2_req_flit[port] = flit.flit;
      if (flit.kind == FLIT_READ) begin
        if (read_known(port, flit.seq)) reads_out[port][flit.seq - reads_base[port]].sent_edge = edge_index + 1;
        reads_issued[port]++;
      end
    end else if (junk_inputs) begin
      next_l2_req_flit[port] = 72'({$urandom, $urandom, $urandom});
    end
    if (reads_issued[port] - reads_done[port] > in_flight_max[port]) in_flight_max[port] = reads_issued[port] - reads_done[port];
  endfunction

  // Channel model

  function automatic bit read_known(int port, int seq);
    return seq >= reads_base[port] && seq < reads_base[port] + reads_out[port].size();
  endfunction

  function automatic void receive_request(int channel, logic [71:0] flit);
    entry_t entry;
    entry.sector = flit[70:36];
    entry.slot = flit[21:17];
    entry.enables = '0;
    entry.data = '0;
    if (ch_held[channel] == 0) fail($sformatf("hbm_req[%0d]: flit sent without a credit", channel));
    else ch_held[channel]--;

    // write data beat
    if (ch_data_left[channel] > 0) begin
      int b = 4 - ch_data_left[channel];
      logic [71:0] expected = {ch_write_expect[channel].enables[8*b +: 8], ch_write_expect[channel].data[64*b +: 64]};
      if (ch_write_known[channel] && flit != expected) begin
        fail($sformatf("hbm_req[%0d]: beat %0d of the write to sector %h is %h, expected %h",
                       channel, b, ch_write[channel].sector, flit, expected));
      end
      ch_write[channel].enables[8*b +: 8] = flit[71:64];
      ch_write[channel].data[64*b +: 64] = flit[63:0];
      ch_data_left[channel]--;
      entry = ch_write[channel];
      entry.kind = ch_data_left[channel] == 0 ? FLIT_LAST : FLIT_DATA;
      ch_queue[channel].push_back(entry);
      return;
    end

    // header
    if (flit[35:32] != 4'(channel)) begin
      fail($sformatf("hbm_req[%0d]: header stamped for channel %0d (sector %h)", channel, flit[35:32], entry.sector));
    end
    if (hash(entry.sector) != 4'(channel)) begin
      fail($sformatf("hbm_req[%0d]: sector %h belongs to channel %0d under the programmed masks", channel, entry.sector, hash(entry.sector)));
    end
    if (flit[16:0] != '0) begin
      fail($sformatf("hbm_req[%0d]: reserved field %h, the requester sent 0", channel, flit[16:0]));
    end
    if (flit[71]) begin
      key_t write_key = {flit[31:28], entry.sector};
      if (flit[27:17] != '0) begin
        fail($sformatf("hbm_req[%0d]: write header with tag %0d slot %0d", channel, flit[27:22], flit[21:17]));
      end
      ch_write_known[channel] = 1'b0;
      if (writes_out.exists(write_key)) begin
        ch_write_expect[channel] = writes_out[write_key].pop_front();
        ch_write_known[channel] = 1'b1;
        if (writes_out[write_key].size() == 0) writes_out.delete(write_key);
      end else begin
        fail($sformatf("hbm_req[%0d]: write to sector %h from port %0d, which the port has not sent", channel, entry.sector, flit[31:28]));
      end
      ch_write[channel] = entry;
      ch_data_left[channel] = 4;
      entry.kind = FLIT_WRITE;
      ch_queue[channel].push_back(entry);
    end else begin
      int port = int'(flit[31:28]);
      int tag = int'(flit[27:22]);
      int seq = -1;
      if (tag_waiting[port][tag].size() == 0) begin
        fail($sformatf("hbm_req[%0d]: read of sector %h from port %0d with tag %0d, which is not outstanding", channel, entry.sector, port, tag));
      end else begin
        seq = tag_waiting[port][tag].pop_front();
      end
      if (seq >= 0 && !read_known(port, seq)) begin
        fail($sformatf("hbm_req[%0d]: read of sector %h from port %0d tag %0d arrives after the port saw its response", channel, entry.sector, port, tag));
        seq = -1;
      end
      if (seq >= 0) begin
        int index = seq - reads_base[port];
        if (reads_out[port][index].sector != entry.sector) begin
          fail($sformatf("hbm_req[%0d]: port %0d tag %0d reads sector %h, the port sent sector %h",
                         channel, port, tag, entry.sector, reads_out[port][index].sector));
        end
        reads_out[port][index].arrived = 1'b1;
        if (reads_out[port][index].sent_edge >= 0) begin
          int latency = edge_index - reads_out[port][index].sent_edge;
          if (latency > request_latency_max) request_latency_max = latency;
          if (latency < request_latency_min) request_latency_min = latency;
        end
      end
      if (tag_live[port][tag]) begin
        fail($sformatf("hbm_req[%0d]: port %0d tag %0d reused while its previous read is not answered", channel, port, tag));
      end
      tag_live[port][tag] = 1'b1;
      if (slot_beats[channel][entry.slot] != 0) begin
        fail($sformatf("hbm_req[%0d]: read on landing slot %0d, which is still outstanding", channel, entry.slot));
      end else begin
        slots_busy[channel]++;
      end
      if (slots_busy[channel] > slots_max[channel]) slots_max[channel] = slots_busy[channel];
      slot_beats[channel][entry.slot] = 2;
      slot_port[channel][entry.slot] = port;
      slot_seq[channel][entry.slot] = seq;
      if ((channel >> 2) == (((port >> 2) + 2) % 4)) far_requests++;
      if (count_shares) share_count[port]++;
      entry.kind = FLIT_READ;
      ch_queue[channel].push_back(entry);
    end
  endfunction

  function automatic void process_entry(int channel, entry_t entry);
    key_t key = {4'(channel), entry.sector};
    line_t line = stored_line(ch_mem, key);
    beat_t beat;
    int ready = edge_index + $urandom_range(latency_max, latency_min);
    if (entry.kind == FLIT_READ) begin
      int port = slot_port[channel][entry.slot];
      int seq = slot_seq[channel][entry.slot];
      /*verilator unroll_disable*/
      for (int b = 0; b < 2; b++) begin
        logic error = error_flag(entry.sector, b);
        if (error_percent > 0) begin
          error = side_random() % 100 < error_percent;
          if (read_known(port, seq)) reads_out[port][seq - reads_base[port]].error[b] = error;
        end
        if (shuffle) ready = edge_index + $urandom_range(latency_max, latency_min);
        beat.ready = ready;
        beat.slot = entry.slot;
        beat.flit = {error, 4'b0, 1'b0, entry.slot, 1'(b), b == 1 ? line[255:128] : line[127:0]};
        ch_pending[channel].push_back(beat);
      end
    end else if (entry.kind == FLIT_LAST) begin
      ch_mem[key] = merge(line, entry.enables, entry.data);
      if (write_pending.exists(key)) begin
        write_pending[key]--;
        if (write_pending[key] <= 0) write_pending.delete(key);
      end
    end
  endfunction

  function automatic void send_beat(int channel);
    int pick = -1;
    int ready_count = 0;
    beat_t beat;
    int port;
    int seq;
    next_hbm_rsp_valid[channel] = 1'b0;
    if (ch_rsp_credit[channel] > 0) begin
      /*verilator unroll_disable*/
      foreach (ch_pending[channel][i]) begin
        if (ch_pending[channel][i].ready <= edge_index) begin
          ready_count++;
          if (pick < 0 || (shuffle && $urandom_range(ready_count - 1) == 0)) pick = i;
        end
      end
    end
    if (pick < 0) begin
      if (junk_inputs) next_hbm_rsp_flit[channel] = 140'({$urandom, $urandom, $urandom, $urandom, $urandom});
      return;
    end
    beat = ch_pending[channel][pick];
    ch_pending[channel].delete(pick);
    ch_rsp_credit[channel]--;
    next_hbm_rsp_valid[channel] = 1'b1;
    next_hbm_rsp_flit[channel] = beat.flit;
    port = slot_port[channel][beat.slot];
    seq = slot_seq[channel][beat.slot];
    if (read_known(port, seq)) reads_out[port][seq - reads_base[port]].rsp_edge[beat.flit[128]] = edge_index + 1;
    slot_beats[channel][beat.slot]--;
    if (slot_beats[channel][beat.slot] == 0) begin
      slots_busy[channel]--;
      if (read_known(port, seq)) tag_live[port][reads_out[port][seq - reads_base[port]].tag] = 1'b0;
    end
  endfunction

  function automatic void run_channel(int channel);
    send_beat(channel);
    if (hbm_req_valid[channel]) receive_request(channel, hbm_req_flit[72*channel +: 72]);
    if (ch_wait[channel] > 0) begin
      ch_wait[channel]--;
    end else if (ch_queue[channel].size() != 0) begin
      process_entry(channel, ch_queue[channel].pop_front());
      ch_owed[channel]++;
      ch_wait[channel] = ch_gap[channel];
    end
    next_hbm_req_credit[channel] = 1'b0;
    if (ch_owed[channel] > 0 && edge_index >= ch_start[channel] && !ch_hold[channel]) begin
      next_hbm_req_credit[channel] = 1'b1;
      ch_owed[channel]--;
      ch_held[channel]++;
    end
  endfunction

  // The block ignores flits sampled from the third edge after rst_n falls up to
  // quiet_edge after it rises, so we drive random ones there.
  function automatic void drive_reset_junk();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      next_l2_req_valid[p] = 1'(side_random());
      next_l2_req_flit[p] = 72'({side_random(), side_random(), side_random()});
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      next_hbm_rsp_valid[c] = 1'(side_random());
      next_hbm_rsp_flit[c] = 140'({side_random(), side_random(), side_random(), side_random(), side_random()});
    end
  endfunction

  // Network clock domain

  always @(posedge clk) begin
    int total;
    cycles++;
    if (!rst_n) begin
      reset_edges++;
      edge_index = -1;
      accept_time = 1.0e9;
      if (reset_edges == 1) drop_link_state();
      if (reset_edges >= 4) check_quiet_in_reset();
      if (reset_edges >= 2) drive_reset_junk();
    end else begin
      // In each cycle in which a requester waited with a credit owed, it
      // drove a credit. The flags are those of the last edge, and l2_rsp_credit
      // is what they drove at the falling edge since.
      requester_credit_while_waiting : assert ((rsp_credit_owed & req_waiting & ~l2_rsp_credit) == '0)
        else $error("requester withheld an owed l2_rsp credit while waiting for a request to be accepted, ports %h",
                    rsp_credit_owed & req_waiting & ~l2_rsp_credit);
      reset_edges = 0;
      edge_index++;
      if (edge_index == first_credit_cycle) accept_time = $realtime;
      collect_block_credits();
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) run_requester(p);
      /*verilator unroll_disable*/
      for (int c = 0; c < CHANNELS; c++) run_channel(c);
      if (edge_index < quiet_edge) drive_reset_junk();
      if (watch_slots) begin
        total = 0;
        /*verilator unroll_disable*/
        for (int c = 0; c < CHANNELS; c++) total += slots_busy[c];
        if (total < watched_slots_min) watched_slots_min = total;
      end
    end
  end

  // Every run of this bench is in func mode, test_mode aside in the run that
  // sets +test_mode. The top's func constraints take the paths from scan_in
  // and to scan_out as false, which holds only while scan_en is 0, since no
  // scan flop then captures its scan input.
  always @(posedge clk) begin
    func_mode : assert (scan_en == 1'b0 && (test_mode == 1'b0 || test_mode_run))
      else $error("scan_en %b test_mode %b in a func run", scan_en, test_mode);
  end

  // +pulse_scan_en=N (or +pulse_test_mode=N) raises scan_en (or test_mode)
  // for one cycle, N cycles after the first network reset, for make
  // bench-faults.
  initial begin
    bit scan_pulse;
    bit test_pulse;
    int pulse_cycle;
    scan_pulse = $value$plusargs("pulse_scan_en=%d", pulse_cycle);
    test_pulse = !scan_pulse && $value$plusargs("pulse_test_mode=%d", pulse_cycle);
    if (scan_pulse || test_pulse) begin
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      wait_cycles(pulse_cycle);
      if (scan_pulse) scan_en = 1'b1;
      else test_mode = 1'b1;
      wait_cycles(1);
      scan_en = 1'b0;
      test_mode = test_mode_run;
    end
  end

  // Inputs change at the falling edge, clear of any gated clock in the block.
  always @(negedge clk) begin
    l2_req_valid <= next_l2_req_valid;
    l2_rsp_credit <= next_l2_rsp_credit;
    hbm_req_credit <= next_hbm_req_credit;
    hbm_rsp_valid <= next_hbm_rsp_valid;
    for (int p = 0; p < PORTS; p++) l2_req_flit[72*p +: 72] <= next_l2_req_flit[p];
    for (int c = 0; c < CHANNELS; c++) hbm_rsp_flit[140*c +: 140] <= next_hbm_rsp_flit[c];
  end

  // Register host

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 3 && reg_ack) fail("reg_ack is 1 while reg_rst_n is low");
      if (host_state != HOST_IDLE) begin
        if (active.check) fail($sformatf("read of %s abandoned by a register-port reset", active.what));
        host_aborted = 1'b1;
        host_state = HOST_IDLE;
        host_done++;
      end
      next_reg_req = 1'b0;
    end else begin
      reg_reset_edges = 0;
      case (host_state)
        HOST_IDLE: begin
          if (reg_ack) fail("reg_ack is 1 with no access in progress");
          if (commands.size() != 0) begin
            active = commands.pop_front();
            host_started++;
            host_aborted = 1'b0;
            host_wait = 0;
            next_reg_req = 1'b1;
            next_reg_write = active.write;
            next_reg_addr = active.addr;
            next_reg_wdata = active.write ? active.data : '0;
            if (active.write && active.addr == ADDR_CTRL) enable_state = ENABLE_PENDING;
            host_state = HOST_WAIT_ACK;
          end
        end
        HOST_WAIT_ACK: begin
          if (reg_ack) begin
            if (active.check && reg_rdata !== active.data) begin
              fail($sformatf("%s (address %h) reads %h, expected %h", active.what, active.addr, reg_rdata, active.data));
            end
            host_rdata = reg_rdata;
            if (active.write && active.addr == ADDR_CTRL) enable_state = active.data[0] && !held_over ? ENABLE_ON : ENABLE_OFF;
            held_over = 1'b0;
            host_wait = 0;
            if (host_hold_req) begin
              host_state = HOST_HOLD;
            end else begin
              next_reg_req = 1'b0;
              host_state = HOST_WAIT_DROP;
            end
          end else if (++host_wait > 400) begin
            fail($sformatf("no reg_ack for address %h within 400 reg_clk cycles", active.addr));
            finish_bench();
          end
        end
        // The handshake sets no time for step 3, so the host may keep reg_req
        // up after the acknowledge, and reg_ack must stay up with it.
        HOST_HOLD: begin
          if (!reg_ack) fail($sformatf("reg_ack for address %h fell while reg_req is 1", active.addr));
          if (!host_hold_req) begin
            next_reg_req = 1'b0;
            host_state = HOST_WAIT_DROP;
          end
        end
        HOST_WAIT_DROP: begin
          if (reg_ack) begin
            if (!active.write && reg_rdata !== host_rdata) begin
              fail($sformatf("reg_rdata changed from %h to %h while reg_ack is 1", host_rdata, reg_rdata));
            end
            if (++host_wait > 400) begin
              fail($sformatf("reg_ack for address %h stays 1 after reg_req fell", active.addr));
              finish_bench();
            end
          end else begin
            host_state = HOST_IDLE;
            host_done++;
          end
        end
      endcase
    end
  end

  // One acknowledge for each request
  // reg_ack rises only while reg_req is 1, once for each request. It may
  // still rise within three reg_clk cycles after rst_n falls, for an access
  // that had finished before the reset, and otherwise not before cycle 16
  // after the release. strict_ack drops that allowance, for tests that place
  // the reset while the acknowledge is still in the synchroniser.
  always @(negedge rst_n) fall_time = $realtime;
  always @(posedge rst_n) release_time = $realtime;
  always @(posedge reg_req) ack_given = 1'b0;

  always @(posedge reg_ack) begin
    if (!reg_req) begin
      fail("reg_ack rose while reg_req is 0");
    end else if (ack_given) begin
      fail("reg_ack rose a second time for one request");
    end else if ((!rst_n || $realtime < accept_time) && (strict_ack || $realtime - fall_time > ACK_AFTER_FALL_NS)) begin
      fail($sformatf("reg_ack for address %h rose %0.3f ns after rst_n fell, before cycle 16 after the release",
                     reg_addr, $realtime - fall_time));
    end
    ack_given = 1'b1;
  end

  // An access counts as held over a network reset when reg_req rises while rst_n is low
  always @(negedge reg_clk) begin
    if (next_reg_req && !reg_req) held_over = !rst_n;
    reg_req <= next_reg_req;
    reg_write <= next_reg_write;
    reg_addr <= next_reg_addr;
    reg_wdata <= next_reg_wdata;
  end

  // Accesses are queued here and run by the host in order.
  function automatic int post_access(input bit write, input logic [9:0] addr, input logic [31:0] data, input bit check = 1'b0, input string what = "");
    command_t command;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.check = check;
    command.what = what;
    commands.push_back(command);
    host_posted++;
    return host_posted;
  endfunction

  function automatic void queue_write(input logic [9:0] addr, input logic [31:0] data);
    void'(post_access(1'b1, addr, data));
  endfunction

  function automatic void queue_check(input logic [9:0] addr, input logic [31:0] expected, input string what);
    void'(post_access(1'b0, addr, expected, 1'b1, what));
  endfunction

  function automatic void queue_masks(input mask_set_t new_masks);
    for (int j = 0; j < 4; j++) begin
      queue_write(ADDR_MASK + 10'(2 * j), new_masks[j][31:0]);
      queue_write(ADDR_MASK + 10'(2 * j + 1), {29'b0, new_masks[j][34:32]});
    end
  endfunction

  function automatic void queue_mask_checks(input mask_set_t expected, input string when);
    for (int j = 0; j < 4; j++) begin
      queue_check(ADDR_MASK + 10'(2 * j), expected[j][31:0], $sformatf("MASK%0d_LO %s", j, when));
      queue_check(ADDR_MASK + 10'(2 * j + 1), {29'b0, expected[j][34:32]}, $sformatf("MASK%0d_HI %s", j, when));
    end
  endfunction

  function automatic void queue_port_counters(input int port, input string when);
    queue_check(ADDR_COUNT + 10'(2 * port), reads_sent[port], $sformatf("READS_%0d %s", port, when));
    queue_check(ADDR_COUNT + 10'(2 * port + 1), writes_sent[port], $sformatf("WRITES_%0d %s", port, when));
  endfunction

  function automatic void queue_counters(input string when);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) queue_port_counters(p, when);
  endfunction

  task automatic wait_registers();
    wait (host_done == host_posted);
  endtask

  task automatic read_register(input logic [9:0] addr, output logic [31:0] value);
    int posted = post_access(1'b0, addr, '0);
    wait (host_done == posted);
    value = host_rdata;
  endtask

  // Test steps

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic network_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // A CTRL write that the host raises soon after a network reset may count
  // as held over it, so the host waits the settling time first.
  task automatic wait_ctrl_settle();
    realtime settled;
    @(negedge clk);
    settled = release_time + CTRL_SETTLE_CYCLES * REG_PERIOD_NS * 1ns;
    if ($realtime < settled) #(settled - $realtime);
  endtask

  task automatic enable_traffic();
    wait_registers();
    wait_ctrl_settle();
    queue_write(ADDR_CTRL, 32'h1);
    wait_registers();
    settle_credits();
  endtask

  // With no traffic every link must hold its full credits.
  task automatic settle_credits();
    wait_cycles(40);
    if (depth == 0) begin
      depth = req_credit[0];
      $display("l2_req credits per port: %0d", depth);
      if (depth != BUFFER_DEPTH) fail($sformatf("port 0 received %0d l2_req credits, expected FLIT_BUFFER_DEPTH = %0d", depth, BUFFER_DEPTH));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (req_credit[p] != depth) fail($sformatf("port %0d holds %0d l2_req credits, expected %0d", p, req_credit[p], depth));
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      if (ch_rsp_credit[c] != HBM_RSP_CREDITS) fail($sformatf("channel %0d holds %0d hbm_rsp credits, expected %0d", c, ch_rsp_credit[c], HBM_RSP_CREDITS));
    end
  endtask

  task automatic start_traffic(input traffic_t kind, input int budget);
    traffic = kind;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      ops_left[p] = budget;
      traffic_on[p] = 1'b1;
    end
  endtask

  task automatic stop_traffic();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) traffic_on[p] = 1'b0;
  endtask

  function automatic bit network_idle();
    if (writes_out.size() != 0) return 1'b0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (traffic_on[p] && ops_left[p] != 0) return 1'b0;
      if (op_queue[p].size() != 0 || send_queue[p].size() != 0 || reads_out[p].size() != 0) return 1'b0;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      if (ch_queue[c].size() != 0 || ch_pending[c].size() != 0 || ch_data_left[c] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while (!network_idle()) begin
      @(negedge clk);
      if (++waited > limit) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) begin
          if (reads_out[p].size() != 0 || send_queue[p].size() != 0) begin
            $display("port %0d: %0d flits unsent, %0d reads outstanding, %0d credits", p, send_queue[p].size(), reads_out[p].size(), req_credit[p]);
          end
        end
        fail($sformatf("%s did not drain within %0d cycles", what, limit));
        finish_bench();
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) traffic_on[p] = 1'b0;
  endtask

  task automatic check_idle(input bit counters);
    wait_cycles(40);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (req_credit[p] != depth) fail($sformatf("idle port %0d holds %0d l2_req credits, expected %0d", p, req_credit[p], depth));
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      if (ch_rsp_credit[c] != HBM_RSP_CREDITS) fail($sformatf("idle channel %0d holds %0d hbm_rsp credits", c, ch_rsp_credit[c]));
    end
    queue_check(ADDR_STATUS, 32'h0, "STATUS when idle");
    if (counters) queue_counters("when idle");
    wait_registers();
  endtask

  task automatic build_work_sets(input int size);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      work_set[p].delete();
      /*verilator unroll_disable*/
      for (int i = 0; i < size; i++) work_set[p].push_back(random_sector(REGION_OWN, p, port_targets[p]));
    end
  endtask

  task automatic read_back_work_sets();
    op_t op;
    op.write = 1'b0;
    op.enables = '0;
    op.data = '0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      foreach (work_set[p][i]) begin
        op.sector = work_set[p][i];
        op_queue[p].push_back(op);
      end
    end
  endtask

  // STATUS.busy must read 1 while some landing slot stays in use for the whole access.
  task automatic check_busy_during_traffic();
    watched_slots_min = 1000;
    watch_slots = 1'b1;
    queue_check(ADDR_STATUS, 32'h1, "STATUS with reads held at a channel");
    wait_registers();
    watch_slots = 1'b0;
    if (watched_slots_min == 0) fail("no landing slot stayed in use through the STATUS read, so the test does not hold");
  endtask

  task automatic check_throughput_window(input int warmup, input int window);
    longint start_beats;
    real value;
    wait_cycles(warmup);
    start_beats = beats_received;
    wait_cycles(window);
    value = real'(beats_received - start_beats) / (PORTS * window);
    $display("FIGURE read_beats_per_port_cycle %0.3f", value);
    if (value < THROUGHPUT_LIMIT) fail($sformatf("%0.3f beats per port per cycle, below %0.1f", value, THROUGHPUT_LIMIT));
  endtask

  function automatic op_t read_op(sector_t sector);
    op_t op;
    op.write = 1'b0;
    op.sector = sector;
    op.enables = '0;
    op.data = '0;
    return op;
  endfunction

  function automatic bit ports_sent();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if ((traffic_on[p] && ops_left[p] != 0) || op_queue[p].size() != 0 || send_queue[p].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every read of the port has reached its channel and the channel has sent all its beats
  function automatic bit channels_answered();
    if (!ports_sent()) return 1'b0;
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      if (ch_queue[c].size() != 0 || ch_pending[c].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit writes_delivered();
    if (!ports_sent() || writes_out.size() != 0) return 1'b0;
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      if (ch_data_left[c] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Round robin serves each waiting input of an output once in every four grants,
  // so ports that wait for one resource alike must get equal shares of it. We
  // count the reads that reach the channels, which also depend on how many of a
  // port's landing slots fill or drain in the window, so 40% either way is allowed.
  task automatic measure_shares(input int warmup, input int window);
    wait_cycles(warmup);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) share_count[p] = 0;
    count_shares = 1'b1;
    wait_cycles(window);
    count_shares = 1'b0;
  endtask

  function automatic void check_shares(input int first, input int count, input string what);
    int total = 0;
    real mean;
    string counts = "";
    /*verilator unroll_disable*/
    for (int p = first; p < first + count; p++) begin
      total += share_count[p];
      counts = {counts, $sformatf(" %0d", share_count[p])};
    end
    mean = real'(total) / count;
    $display("%s, ports %0d to %0d:%s", what, first, first + count - 1, counts);
    if (total < 8 * count) fail($sformatf("%s: only %0d in the window, so the shares do not hold", what, total));
    /*verilator unroll_disable*/
    for (int p = first; p < first + count; p++) begin
      if (share_count[p] < (1.0 - SHARE_TOLERANCE) * mean || share_count[p] > (1.0 + SHARE_TOLERANCE) * mean) begin
        fail($sformatf("%s: port %0d got %0d, outside %0.0f%% of the mean %0.1f", what, p, share_count[p], 100.0 * SHARE_TOLERANCE, mean));
      end
    end
  endfunction

  // Tests

  task automatic test_workload();
    enable_traffic();
    start_traffic(TRAFFIC_READS, -1);
    check_throughput_window(400, 2000);
    stop_traffic();
    wait_idle(3000, "workload");
    check_idle(1'b0);
  endtask

  task automatic test_latency();
    op_t op;
    latency_min = 1;
    latency_max = 1;
    enable_traffic();
    op.write = 1'b0;
    op.enables = '0;
    op.data = '0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int offset = 0; offset < 4; offset++) begin
        int channel = 4 * (((p >> 2) + offset) % 4) + (p + offset) % 4;
        op.sector = random_sector(REGION_SHARED, p, 16'(1 << channel));
        op_queue[p].push_back(op);
        wait_idle(200, $sformatf("single read from port %0d to channel %0d", p, channel));
        wait_cycles(3);
      end
    end
    $display("request latency %0d to %0d cycles, response latency %0d to %0d cycles",
             request_latency_min, request_latency_max, response_latency_min, response_latency_max);
    $display("FIGURE request_latency_cycles %0d", request_latency_max);
    $display("FIGURE response_latency_cycles %0d", response_latency_max);
    if (request_latency_max > REQUEST_LATENCY_LIMIT) fail($sformatf("request latency %0d cycles, above %0d", request_latency_max, REQUEST_LATENCY_LIMIT));
    if (response_latency_max > RESPONSE_LATENCY_LIMIT) fail($sformatf("response latency %0d cycles, above %0d", response_latency_max, RESPONSE_LATENCY_LIMIT));
    check_idle(1'b0);
  endtask

  task automatic test_write_read();
    int port = $urandom_range(PORTS - 1);
    enable_traffic();

    // one port
    build_work_sets(6);
    write_percent = 50;
    own_read_percent = 45;
    raw_percent = 40;
    traffic = TRAFFIC_MIXED;
    ops_left[port] = 400;
    traffic_on[port] = 1'b1;
    wait_idle(6000, $sformatf("writes and reads of port %0d", port));

    // every port
    build_work_sets(4);
    start_traffic(TRAFFIC_MIXED, 60);
    wait_idle(6000, "writes and reads of every port");
    check_idle(1'b0);
  endtask

  task automatic test_mixed();
    enable_traffic();
    build_work_sets(12);
    write_percent = 35;
    own_read_percent = 25;
    raw_percent = 20;
    start_traffic(TRAFFIC_MIXED, -1);
    wait_cycles(1500);

    // between partitions that are not neighbours
    stop_traffic();
    wait_idle(3000, "mixed traffic");
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) port_targets[p] = quad_channels((p >> 2) + 2);
    build_work_sets(12);
    far_requests = 0;
    start_traffic(TRAFFIC_MIXED, -1);
    wait_cycles(1000);
    stop_traffic();
    wait_idle(3000, "traffic to the far partitions");
    // The floor of 500 is set for the planned depth of 3. The links' credits
    // bound this traffic, so it scales with the depth of the build.
    $display("reads between partitions two apart: %0d", far_requests);
    if (far_requests < 500 * BUFFER_DEPTH / 3) fail($sformatf("only %0d reads crossed to the far partitions", far_requests));
    check_idle(1'b1);
  endtask

  task automatic test_tags();
    int port = $urandom_range(PORTS - 1);
    int limit;
    enable_traffic();
    limit = TAGS + depth;
    build_work_sets(8);
    write_percent = 10;
    own_read_percent = 10;
    raw_percent = 50;
    traffic = TRAFFIC_MIXED;

    // slow channels
    latency_min = 300;
    latency_max = 400;
    shuffle = 1'b1;
    in_flight_max[port] = 0;
    ops_left[port] = 200;
    traffic_on[port] = 1'b1;
    wait_cycles(150);
    check_busy_during_traffic();
    wait_idle(6000, $sformatf("reads of port %0d against slow channels", port));
    $display("port %0d: at most %0d reads in flight against slow channels", port, in_flight_max[port]);
    if (in_flight_max[port] < limit) fail($sformatf("port %0d reached only %0d reads in flight, so its 64 tags were never all in use", port, in_flight_max[port]));

    // slow requester
    latency_min = 5;
    latency_max = 30;
    rsp_delay_min[port] = 40;
    rsp_delay_max[port] = 60;
    in_flight_max[port] = 0;
    ops_left[port] = 200;
    traffic_on[port] = 1'b1;
    wait_idle(6000, $sformatf("reads of port %0d with slow response credits", port));
    $display("port %0d: at most %0d reads in flight with slow response credits", port, in_flight_max[port]);
    if (in_flight_max[port] < limit) fail($sformatf("port %0d reached only %0d reads in flight with a slow response link", port, in_flight_max[port]));
    rsp_delay_min[port] = 0;
    rsp_delay_max[port] = 0;
    check_idle(1'b0);
    queue_port_counters(port, "after the tag runs");
    wait_registers();

    // responses held at one port, with the rest of the block idle. The port
    // holds its credits only once it has sent all its reads, since a requester
    // may not withhold them while a request of its own waits.
    traffic = TRAFFIC_READS;
    /*verilator unroll_disable*/
    for (int quad = 0; quad < 4; quad++) begin
      int held = 4 * quad + $urandom_range(3);
      int waited = 0;
      port_targets[held] = quad_channels(quad);
      ops_left[held] = 24;
      traffic_on[held] = 1'b1;
      while (!ports_sent()) @(negedge clk);
      rsp_hold[held] = 1'b1;
      while (!channels_answered()) begin
        @(negedge clk);
        if (++waited > 1000) begin
          fail($sformatf("reads of port %0d were not answered within 1000 cycles", held));
          break;
        end
      end
      wait_cycles(40);
      queue_check(ADDR_STATUS, 32'h1, $sformatf("STATUS with responses held at port %0d", held));
      wait_registers();
      if (reads_out[held].size() == 0) fail($sformatf("port %0d has no read outstanding, so the STATUS test does not hold", held));
      rsp_hold[held] = 1'b0;
      wait_idle(2000, $sformatf("held responses of port %0d", held));
      port_targets[held] = '1;
    end
    check_idle(1'b0);
  endtask

  function automatic bit channels_full();
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      if (slots_busy[c] != SLOTS) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_slots();
    int channel = $urandom_range(CHANNELS - 1);
    latency_min = 250;
    latency_max = 300;
    shuffle = 1'b1;
    enable_traffic();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) port_targets[p] = 16'(1 << channel);
    build_work_sets(4);
    write_percent = 20;
    own_read_percent = 30;
    raw_percent = 50;
    start_traffic(TRAFFIC_MIXED, 12);
    wait_cycles(150);
    check_busy_during_traffic();
    wait_idle(6000, $sformatf("reads to channel %0d", channel));
    $display("channel %0d: at most %0d landing slots in use", channel, slots_max[channel]);
    if (slots_max[channel] != SLOTS) fail($sformatf("channel %0d had at most %0d of its %0d slots in use", channel, slots_max[channel], SLOTS));
    check_idle(1'b0);
    test_writes_without_slots();
  endtask

  // Every channel gets all 32 slots taken by one port. A write needs no landing
  // slot, so once its channel returns credits it must go out although every
  // slot is still in use. Reads sent after that wait for a slot.
  // Port 4q+i uses output slot i of both request stages, so that no port's
  // stalled write packet holds a switch output that another port needs.
  task automatic test_writes_without_slots();
    int waited = 0;
    latency_min = 400;
    latency_max = 450;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) port_targets[p] = 16'(1 << (4 * (((p >> 2) + p) % 4) + p % 4));
    build_work_sets(4);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < SLOTS; i++) op_queue[p].push_back(read_op(random_sector(REGION_SHARED, p, port_targets[p])));
    end
    while (!channels_full()) begin
      @(negedge clk);
      if (++waited > 600) begin
        fail("the landing slots of every channel were not all in use within 600 cycles");
        break;
      end
    end

    // writes queue while the channels hold back their credits
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) ch_hold[c] = 1'b1;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      foreach (work_set[p][i]) begin
        op_t op;
        op.write = 1'b1;
        op.sector = work_set[p][i];
        op.enables = random_enables();
        op.data = random_line();
        op_queue[p].push_back(op);
      end
    end
    wait_cycles(60);
    if (writes_delivered()) fail("every write reached its channel without credits, so the test does not hold");

    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) ch_hold[c] = 1'b0;
    waited = 0;
    while (!writes_delivered()) begin
      @(negedge clk);
      if (++waited > WRITE_RELEASE_LIMIT) begin
        fail($sformatf("queued writes did not reach their channels within %0d cycles of the credits, with every landing slot in use", WRITE_RELEASE_LIMIT));
        break;
      end
    end
    if (!channels_full()) fail("a landing slot was freed before the writes went out, so the test does not hold");

    // reads that find every slot in use
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) op_queue[p].push_back(read_op(random_sector(REGION_SHARED, p, port_targets[p])));
    end
    wait_idle(3000, "reads and writes behind withheld credits");
    read_back_work_sets();
    wait_idle(3000, "reading back the writes");
    check_idle(1'b0);
  endtask

  task automatic test_net_reset();
    mask_set_t new_masks = random_masks();
    enable_traffic();
    build_work_sets(10);
    write_percent = 35;
    own_read_percent = 30;
    raw_percent = 20;
    start_traffic(TRAFFIC_MIXED, -1);
    wait_cycles($urandom_range(900, 500));

    // reset in mid-traffic, then a mask write in the first reg_clk cycle after the release
    stop_traffic();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles($urandom_range(20, 5));
    rst_n = 1'b1;
    queue_masks(new_masks);

    // every register straight after the reset
    queue_mask_checks(new_masks, "after the reset");
    queue_check(ADDR_CTRL, 32'h0, "CTRL after the reset");
    queue_check(ADDR_STATUS, 32'h0, "STATUS after the reset");
    queue_counters("after the reset");
    wait_registers();
    masks = new_masks;

    // full traffic under the new masks
    enable_traffic();
    build_work_sets(10);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) inject[p] = 100;
    start_traffic(TRAFFIC_MIXED, -1);
    wait_cycles(1000);
    stop_traffic();
    wait_idle(3000, "traffic after the reset");
    check_idle(1'b0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) queue_port_counters($urandom_range(PORTS - 1), "after traffic since the reset");
    wait_registers();

    // CTRL write raised within one reg_clk cycle after the settling time. The
    // host raises reg_req half a reg_clk period after it takes the access, so
    // posting it half a period before the settling time ends puts the rise
    // within the next period. It must be applied as written.
    begin
      int posted;
      realtime raised;
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles($urandom_range(20, 5));
      rst_n = 1'b1;
      #((CTRL_SETTLE_CYCLES * REG_PERIOD_NS - REG_PERIOD_NS / 2.0) * 1ns);
      posted = post_access(1'b1, ADDR_CTRL, 32'h1);
      @(posedge reg_req);
      raised = $realtime - release_time;
      if (raised < CTRL_SETTLE_CYCLES * REG_PERIOD_NS || raised > (CTRL_SETTLE_CYCLES + 1) * REG_PERIOD_NS) begin
        fail($sformatf("reg_req rose %0.3f ns after the release, so the CTRL test does not hold", raised));
      end
      wait_registers();
      if (enable_state != ENABLE_ON) fail("the CTRL write counted as held over the reset, so the CTRL test does not hold");
      settle_credits();
      queue_check(ADDR_CTRL, 32'h1, "CTRL written after the settling time");
      queue_check(ADDR_STATUS, 32'h0, "STATUS after the reset");
      wait_registers();
    end
  endtask

  task automatic test_reg_reset();
    mask_set_t new_masks = random_masks();
    queue_masks(new_masks);
    wait_registers();
    masks = new_masks;
    enable_traffic();
    build_work_sets(10);
    write_percent = 30;
    own_read_percent = 30;
    raw_percent = 20;
    start_traffic(TRAFFIC_MIXED, -1);
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      int posted;
      int choice = $urandom_range(2);
      int mask_index = $urandom_range(3);
      wait_cycles($urandom_range(300, 100));

      // abandon an access part way
      case (choice)
        0: posted = post_access(1'b0, ADDR_COUNT + 10'($urandom_range(31)), '0);
        1: posted = post_access(1'b1, ADDR_CTRL, 32'h1);
        default: posted = post_access(1'b0, ADDR_MASK + 10'(2 * mask_index), '0);
      endcase
      wait (host_started == posted);
      #($urandom_range(45000) * 1ps);
      reg_rst_n = 1'b0;
      #(($urandom_range(5, 3) * REG_PERIOD_NS) * 1ns);
      wait (host_done == posted);

      // first access in the first reg_clk cycle after the release
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      if (choice == 1) queue_check(ADDR_CTRL, 32'h1, "CTRL after a register-port reset");
      queue_check(ADDR_MASK + 10'(2 * mask_index), masks[mask_index][31:0], "mask after a register-port reset");
      if (choice != 1) queue_check(ADDR_CTRL, 32'h1, "CTRL after a register-port reset");
      wait_registers();
    end
    stop_traffic();
    wait_idle(3000, "traffic through register-port resets");
    check_idle(1'b1);
  endtask

  task automatic test_reset_in_write();
    mask_set_t new_masks;
    enable_traffic();
    build_work_sets(6);
    write_percent = 30;
    own_read_percent = 30;
    raw_percent = 20;
    /*verilator unroll_disable*/
    for (int round = 0; round < 5; round++) begin
      int mask_index = $urandom_range(3);
      int posted;
      bit ctrl_write = round == 1 || round == 3;
      bit late = round >= 3;
      new_masks = masks;
      do new_masks[mask_index][31:0] = $urandom;
      while (!masks_usable(new_masks));

      // the late mask write must be taken, so enable goes off first
      if (late && !ctrl_write) begin
        queue_write(ADDR_CTRL, 32'h0);
        wait_registers();
      end

      if (ctrl_write) posted = post_access(1'b1, ADDR_CTRL, 32'h1);
      else posted = post_access(1'b1, ADDR_MASK + 10'(2 * mask_index), new_masks[mask_index][31:0]);
      wait (host_started == posted);
      if (!late) begin
        // rst_n asserts within two cycles of reg_req rising, well before the block can
        // acknowledge. A later assertion would race the acknowledge on its way through
        // the synchroniser, and the outcome of that race is not specified.
        @(posedge reg_req);
        wait_cycles($urandom_range(2));
      end else begin
        // The host has taken reg_ack and lowers reg_req at the next falling reg_clk
        // edge, so the access is still in flight when rst_n asserts.
        wait (host_state == HOST_WAIT_DROP);
        @(negedge clk);
      end
      rst_n = 1'b0;
      wait_cycles(12);
      rst_n = 1'b1;
      wait (host_done == posted);
      if (host_aborted) fail("register write across the network reset was abandoned");

      if (ctrl_write) begin
        // A CTRL write held over the network reset is applied with enable
        // cleared, so no l2_req credit may come until software sets it again.
        queue_check(ADDR_CTRL, 32'h0, "CTRL written across the network reset");
        queue_mask_checks(DEFAULT_MASKS, "after a CTRL write across the reset");
        wait_registers();
        wait_cycles(40);
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) begin
          if (req_credit[p] != 0) fail($sformatf("port %0d got l2_req credits before enable was set again", p));
        end
        enable_traffic();
      end else begin
        masks = DEFAULT_MASKS;
        if (!late) begin
          masks[mask_index][31:0] = new_masks[mask_index][31:0];
        end else begin
          // Either the write counts as done before the reset and the default
          // stands, or it is repeated over the defaults. Software writes the
          // masks again after every network reset, so both are allowed, but
          // every partition must agree, which the traffic below checks.
          logic [31:0] value;
          read_register(ADDR_MASK + 10'(2 * mask_index), value);
          if (value == new_masks[mask_index][31:0]) begin
            $display("mask write acknowledged before the reset is applied over the defaults");
          end else if (value == DEFAULT_MASKS[mask_index][31:0]) begin
            $display("mask write acknowledged before the reset is lost to it");
          end else begin
            fail($sformatf("MASK%0d_LO reads %h after a write acknowledged before the reset, neither %h nor the default",
                           mask_index, value, new_masks[mask_index][31:0]));
          end
          masks[mask_index][31:0] = value;
        end
        queue_mask_checks(masks, "after a mask write across the reset");
        queue_check(ADDR_CTRL, 32'h0, "CTRL after the reset");
        wait_registers();
        enable_traffic();
      end
      build_work_sets(6);
      start_traffic(TRAFFIC_MIXED, 40);
      wait_idle(4000, "traffic after a register write across the reset");
    end
    check_idle(1'b0);
  endtask

  // Review case 4. A register access has finished in the network clock, and its
  // acknowledge is on its way through the reg_clk synchroniser, when rst_n
  // falls. The host has not seen reg_ack, so the access is in flight: it must
  // complete after cycle 16, over the defaults, and only then be acknowledged
  // (doc/interface.rst, Network reset). A read then returns the value after
  // the reset, a mask write holds over the defaults, and a CTRL write leaves
  // enable at 0. The host's own checks fail any reg_ack while rst_n is low or
  // before cycle 16.
  //
  // The window comes from the latency of an access on the idle port, which
  // we measure first: counted from the reg_clk edge that registers reg_req,
  // reg_ack rises at edge A. The acknowledge passes a two-flop synchroniser
  // and two more registers, so it enters the first flop at edge A - 4 and the
  // second at edge A - 3, while the reset takes two edges through its own
  // synchroniser. rst_n falls 1 to 7 ns after edge A - 4, or 0.5 to 5 ns
  // after edge A - 3, which leaves at least three clk cycles for the reset to
  // reach the register port's clk side before edge A - 2.
  task automatic access_across_reset(input bit write, input logic [9:0] addr, input logic [31:0] data,
                                     input bit second_flop, input string what);
    int posted;
    int edges = 0;
    realtime offset_ns;

    // latency on the idle port, from a STATUS read
    posted = post_access(1'b0, ADDR_STATUS, '0);
    wait (host_started == posted);
    @(posedge reg_req);
    do begin
      @(negedge reg_clk);
      edges++;
    end while (!reg_ack);
    wait (host_done == posted);
    if (edges - 1 < 5) fail($sformatf("reg_ack rose %0d reg_clk edges after the request, too soon for the synchroniser and two registers", edges - 1));

    posted = post_access(write, addr, data);
    wait (host_started == posted);
    @(posedge reg_req);
    repeat (edges - 4 + (second_flop ? 1 : 0)) @(posedge reg_clk);
    offset_ns = second_flop ? 0.5 + 0.5 * $urandom_range(9) : 1.0 + 0.5 * $urandom_range(12);
    #(offset_ns * 1ns);
    @(negedge clk);
    if (reg_ack) fail($sformatf("%s: reg_ack rose before rst_n fell, so the test does not hold", what));
    $display("%s: rst_n falls %0.1f ns after the acknowledge enters synchroniser flop %0d", what, offset_ns, second_flop ? 2 : 1);
    strict_ack = 1'b1;
    rst_n = 1'b0;
    wait_cycles($urandom_range(40, 8));
    rst_n = 1'b1;
    wait (host_done == posted);
    strict_ack = 1'b0;
    if (host_aborted) fail($sformatf("%s: abandoned across the network reset", what));
  endtask

  task automatic test_reset_in_ack();
    mask_set_t new_masks;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      int kind = round % 4;
      bit second_flop = round >= 4;
      int index = $urandom_range(3);
      new_masks = masks;
      do new_masks[index][31:0] = $urandom;
      while (!masks_usable(new_masks) || new_masks[index][31:0] == DEFAULT_MASKS[index][31:0]);
      case (kind)
        // a counter that traffic has moved, read back as 0
        0: begin
          int port = $urandom_range(PORTS - 1);
          enable_traffic();
          start_traffic(TRAFFIC_READS, 6);
          wait_idle(2000, "reads before the counter read");
          if (reads_sent[port] == 0) fail($sformatf("port %0d sent no read, so the counter test does not hold", port));
          access_across_reset(1'b0, ADDR_COUNT + 10'(2 * port), '0, second_flop, $sformatf("READS_%0d read", port));
          if (host_rdata != 32'h0) begin
            fail($sformatf("READS_%0d read across the network reset returns %h, a value from before the reset", port, host_rdata));
          end
        end
        // a mask write, applied over the defaults
        1: begin
          access_across_reset(1'b1, ADDR_MASK + 10'(2 * index), new_masks[index][31:0], second_flop, $sformatf("MASK%0d_LO write", index));
          masks = DEFAULT_MASKS;
          masks[index][31:0] = new_masks[index][31:0];
          queue_mask_checks(masks, "after a mask write across the network reset");
          queue_check(ADDR_CTRL, 32'h0, "CTRL after a mask write across the network reset");
          wait_registers();
        end
        // a CTRL write, applied with enable cleared
        2: begin
          access_across_reset(1'b1, ADDR_CTRL, 32'h1, second_flop, "CTRL write");
          if (enable_state != ENABLE_OFF) fail("the CTRL write did not count as held over the network reset");
          queue_check(ADDR_CTRL, 32'h0, "CTRL written across the network reset");
          queue_mask_checks(DEFAULT_MASKS, "after a CTRL write across the network reset");
          wait_registers();
          wait_cycles(40);
          /*verilator unroll_disable*/
          for (int p = 0; p < PORTS; p++) begin
            if (req_credit[p] != 0) fail($sformatf("port %0d got l2_req credits after a CTRL write across the network reset", p));
          end
        end
        // a programmed mask, read back as its default
        default: begin
          queue_masks(new_masks);
          wait_registers();
          access_across_reset(1'b0, ADDR_MASK + 10'(2 * index), '0, second_flop, $sformatf("MASK%0d_LO read", index));
          masks = DEFAULT_MASKS;
          if (host_rdata != DEFAULT_MASKS[index][31:0]) begin
            fail($sformatf("MASK%0d_LO read across the network reset returns %h, expected the default %h",
                           index, host_rdata, DEFAULT_MASKS[index][31:0]));
          end
        end
      endcase
    end
    enable_traffic();
    build_work_sets(6);
    write_percent = 30;
    own_read_percent = 30;
    raw_percent = 20;
    start_traffic(TRAFFIC_MIXED, 40);
    wait_idle(4000, "traffic after the resets");
    check_idle(1'b1);
  endtask

  // A CTRL write of 1 raised just before a short network reset must leave
  // enable at 0, however short the reset. Swept over the fall 0.2 to 5.2 ns
  // after reg_req rises and resets of 2 to 20 clk cycles (low at two rising
  // clk edges at least), with the masks programmed and CTRL at 1 first.
  task automatic test_ctrl_short_reset();
    int lengths [9] = '{2, 3, 4, 5, 6, 8, 10, 14, 20};
    mask_set_t new_masks = random_masks();
    queue_write(ADDR_CTRL, 32'h0);
    queue_masks(new_masks);
    wait_registers();
    masks = new_masks;
    /*verilator unroll_disable*/
    for (int length_index = 0; length_index < 9; length_index++) begin
      /*verilator unroll_disable*/
      for (int offset = 0; offset < 6; offset++) begin
        int posted;
        string what = $sformatf("CTRL write raised %0.1f ns before a reset of %0d.5 clk cycles",
                                0.2 + offset, lengths[length_index]);
        enable_traffic();
        posted = post_access(1'b1, ADDR_CTRL, 32'h1);
        @(posedge reg_req);
        #((0.2 + offset) * 1ns);
        rst_n = 1'b0;
        #((lengths[length_index] + 0.5) * period_ns * 1ns);
        rst_n = 1'b1;
        wait (host_done == posted);
        if (host_aborted) fail($sformatf("%s: abandoned", what));
        if (enable_state != ENABLE_OFF) fail($sformatf("%s: not counted as held over the reset", what));
        queue_check(ADDR_CTRL, 32'h0, what);
        wait_registers();
        wait_cycles(40);
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) begin
          if (req_credit[p] != 0) fail($sformatf("%s: port %0d got l2_req credits", what, p));
        end
      end
    end
    enable_traffic();
    build_work_sets(6);
    start_traffic(TRAFFIC_MIXED, 20);
    wait_idle(3000, "traffic after CTRL writes across short resets");
    check_idle(1'b0);
  endtask

  // A read that finishes in the network clock about when a short network
  // reset reaches it. Either its acknowledge comes through with the value
  // from before the reset, or the read is done again after the reset and
  // returns the default. The host must see one reg_ack for it, and none once
  // it has gone idle. Swept over the fall 4 to 64 ns after reg_req rises, in
  // 3 ns steps, and resets of 2 to 4 clk cycles.
  task automatic test_read_then_reset();
    int kept = 0;
    int repeated = 0;
    logic [31:0] default_high = 32'(DEFAULT_MASKS[3][34:32]);
    queue_write(ADDR_CTRL, 32'h0);
    /*verilator unroll_disable*/
    for (int length = 2; length <= 4; length++) begin
      /*verilator unroll_disable*/
      for (int offset = 4; offset <= 64; offset += 3) begin
        int posted;
        logic [31:0] value = 32'($urandom_range(7, 1)) ^ default_high;
        queue_write(ADDR_MASK + 10'h7, value);
        wait_registers();
        masks = DEFAULT_MASKS;
        posted = post_access(1'b0, ADDR_MASK + 10'h7, '0);
        @(posedge reg_req);
        #(offset * 1ns);
        rst_n = 1'b0;
        #((length + 0.1) * period_ns * 1ns);
        rst_n = 1'b1;
        wait (host_done == posted);
        if (host_rdata === value) kept++;
        else if (host_rdata === default_high) repeated++;
        else fail($sformatf("MASK3_HI read across a reset %0d ns after the request returns %h, neither %h nor the default",
                            offset, host_rdata, value));
        // the monitors fail any reg_ack from here on
        repeat (20) @(posedge reg_clk);
      end
    end
    $display("MASK3_HI reads across a short reset: %0d kept the value from before it, %0d were done again", kept, repeated);
  endtask

  // An acknowledged access, with the host still holding reg_req, when a long
  // network reset comes within one reg_clk cycle. The access must not be done
  // again, and reg_ack must fall once the host drops reg_req and stay at 0.
  // A CTRL write of 1 and a counter read, 16 cases each: resets of 60 to 100
  // clk cycles, and reg_req dropped 0 to 15 ns after rst_n rises.
  task automatic test_ack_then_reset();
    /*verilator unroll_disable*/
    for (int round = 0; round < 32; round++) begin
      int posted;
      bit ctrl_write = round < 16;
      if (ctrl_write) begin
        wait_registers();
        wait_ctrl_settle();
      end
      host_hold_req = 1'b1;
      if (ctrl_write) posted = post_access(1'b1, ADDR_CTRL, 32'h1);
      else posted = post_access(1'b0, ADDR_COUNT + 10'($urandom_range(31)), '0);
      wait (host_state == HOST_HOLD);
      #($urandom_range(9000) * 1ps);
      rst_n = 1'b0;
      #(($urandom_range(100, 60) * period_ns) * 1ns);
      rst_n = 1'b1;
      #($urandom_range(15000) * 1ps);
      host_hold_req = 1'b0;
      wait (host_done == posted);
      repeat (20) @(posedge reg_clk);
      masks = DEFAULT_MASKS;
    end
    queue_check(ADDR_CTRL, 32'h0, "CTRL after a reset behind an acknowledged CTRL write");
    wait_registers();
  endtask

  // Port reset: reg_rst_n falls at a random phase and is low at exactly two
  // rising reg_clk edges, with no access in progress.
  task automatic register_port_reset();
    @(posedge reg_clk);
    #($urandom_range(9000, 500) * 1ps);
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    @(posedge reg_clk);
    #($urandom_range(9500, 500) * 1ps);
    reg_rst_n = 1'b1;
  endtask

  // A CTRL write of 1 raised as the register port leaves its own reset, in
  // mid-traffic and with no network reset near it. It must be applied as
  // written, whether CTRL was 1 or 0 before, and the traffic goes on.
  task automatic test_reg_reset_ctrl();
    mask_set_t new_masks = random_masks();
    queue_write(ADDR_CTRL, 32'h0);
    queue_masks(new_masks);
    wait_registers();
    masks = new_masks;
    enable_traffic();
    build_work_sets(10);
    write_percent = 30;
    own_read_percent = 30;
    raw_percent = 20;
    start_traffic(TRAFFIC_MIXED, -1);
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      int posted;
      bit was_on = round % 2 == 0;
      string what = $sformatf("CTRL write of 1 raised as reg_rst_n rises, with CTRL at %0d before (round %0d)", was_on, round);
      wait_cycles($urandom_range(200, 50));
      if (!was_on) begin
        stop_traffic();
        wait_idle(3000, "traffic before CTRL is cleared");
        queue_write(ADDR_CTRL, 32'h0);
      end
      wait_registers();

      register_port_reset();
      posted = post_access(1'b1, ADDR_CTRL, 32'h1);
      wait (host_done == posted);
      if (host_aborted) fail($sformatf("%s: abandoned", what));
      if (enable_state != ENABLE_ON) fail($sformatf("%s: the bench counts it as held over a network reset", what));
      queue_check(ADDR_CTRL, 32'h1, what);
      wait_registers();
      if (!was_on) begin
        settle_credits();
        start_traffic(TRAFFIC_MIXED, -1);
      end
    end
    stop_traffic();
    wait_idle(3000, "traffic through CTRL writes after register-port resets");
    check_idle(1'b1);
  endtask

  // A start in which the register port leaves reset 40 to 200 reg_clk cycles
  // after the network. No request can have been pending when that network
  // reset began, so the first access, a CTRL write of 1, is applied as
  // written.
  task automatic test_reg_release_late();
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      int posted;
      int gap = $urandom_range(200, 40);
      string what = $sformatf("first CTRL write after a register-port release %0d reg_clk cycles after the network's", gap);
      wait_registers();
      #($urandom_range(10000) * 1ps);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #(40ns);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (gap) @(posedge reg_clk);
      #($urandom_range(9500, 500) * 1ps);
      reg_rst_n = 1'b1;
      posted = post_access(1'b1, ADDR_CTRL, 32'h1);
      wait (host_done == posted);
      if (host_aborted) fail($sformatf("%s: abandoned", what));
      if (enable_state != ENABLE_ON) fail($sformatf("%s: the bench counts it as held over a network reset", what));
      queue_check(ADDR_CTRL, 32'h1, what);
      wait_registers();
      settle_credits();
    end
  endtask

  // A CTRL write of 1 raised as the register port leaves its own reset, and
  // a network reset of two or three clk cycles 0.5 to 15 ns after reg_req
  // rises, mostly before the network clock can have seen the port's release.
  // The write was pending when the network reset began, so it leaves enable
  // at 0.
  task automatic test_release_then_reset();
    /*verilator unroll_disable*/
    for (int step = 0; step < 12; step++) begin
      int posted;
      real offset = 0.5 + step * 14.5 / 11.0;
      string what = $sformatf("CTRL write raised after a register-port reset, %0.1f ns before a short network reset", offset);
      wait_registers();
      wait_ctrl_settle();
      register_port_reset();
      posted = post_access(1'b1, ADDR_CTRL, 32'h1);
      @(posedge reg_req);
      #(offset * 1ns);
      rst_n = 1'b0;
      #((2 + $urandom_range(900, 100) / 1000.0) * period_ns * 1ns);
      rst_n = 1'b1;
      wait (host_done == posted);
      if (host_aborted) fail($sformatf("%s: abandoned", what));
      if (enable_state != ENABLE_OFF) fail($sformatf("%s: the bench does not count it as held over the reset", what));
      queue_check(ADDR_CTRL, 32'h0, what);
      wait_registers();
      wait_cycles(40);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (req_credit[p] != 0) fail($sformatf("%s: port %0d got l2_req credits", what, p));
      end
    end
  endtask

  task automatic test_hash_mask();
    mask_set_t new_masks = random_masks();
    mask_set_t ignored = random_masks();
    int index = $urandom_range(3);
    enable_traffic();
    build_work_sets(10);
    write_percent = 30;
    own_read_percent = 30;
    raw_percent = 20;
    start_traffic(TRAFFIC_MIXED, -1);
    wait_cycles(300);

    // mask writes while enabled are ignored
    queue_write(ADDR_MASK + 10'(2 * index), ignored[index][31:0]);
    queue_write(ADDR_MASK + 10'(2 * index + 1), {29'b0, ignored[index][34:32]});
    queue_check(ADDR_MASK + 10'(2 * index), DEFAULT_MASKS[index][31:0], "mask written while enabled");
    queue_check(ADDR_MASK + 10'(2 * index + 1), {29'b0, DEFAULT_MASKS[index][34:32]}, "mask written while enabled");
    wait_registers();
    wait_cycles(300);

    // change while idle
    stop_traffic();
    wait_idle(3000, "traffic before the mask change");
    queue_write(ADDR_CTRL, 32'h0);
    begin
      logic [31:0] status;
      int polls = 0;
      do begin
        read_register(ADDR_STATUS, status);
        if (++polls > 50) begin
          fail("STATUS.busy stays 1 on an idle network");
          break;
        end
      end while (status[0]);
    end
    queue_masks(new_masks);

    // unmapped addresses
    queue_write(10'h002, $urandom);
    queue_write(10'h018, $urandom);
    queue_write(10'h3FF, $urandom);
    queue_check(10'h002, 32'h0, "unmapped address 0x002");
    queue_check(10'h018, 32'h0, "unmapped address 0x018");
    queue_check(10'h0FF, 32'h0, "unmapped address 0x0FF");
    queue_check(10'h120, 32'h0, "unmapped address 0x120");
    queue_check(10'h3FF, 32'h0, "unmapped address 0x3FF");
    queue_check(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    queue_mask_checks(new_masks, "after unmapped writes");
    wait_registers();
    masks = new_masks;

    enable_traffic();
    build_work_sets(10);
    start_traffic(TRAFFIC_MIXED, -1);
    wait_cycles(1200);
    stop_traffic();
    wait_idle(3000, "traffic under the new masks");
    check_idle(1'b0);
  endtask

  task automatic test_reset_masks();
    mask_set_t new_masks = random_masks();
    queue_masks(new_masks);
    wait_registers();
    masks = new_masks;
    enable_traffic();

    // fill every work set, then keep traffic going
    build_work_sets(12);
    write_percent = 100;
    own_read_percent = 0;
    raw_percent = 0;
    start_traffic(TRAFFIC_MIXED, 24);
    wait_idle(4000, "filling the work sets");
    write_percent = 40;
    own_read_percent = 40;
    raw_percent = 20;
    start_traffic(TRAFFIC_MIXED, -1);
    wait_cycles($urandom_range(800, 400));
    stop_traffic();
    network_reset($urandom_range(20, 6));

    // no credits until enable is set again
    wait_cycles(200);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (req_credit[p] != 0) fail($sformatf("port %0d received l2_req credits before CTRL.enable was set", p));
    end
    queue_mask_checks(DEFAULT_MASKS, "after the network reset");
    queue_check(ADDR_CTRL, 32'h0, "CTRL after the network reset");
    queue_masks(new_masks);
    wait_registers();
    masks = new_masks;
    enable_traffic();
    read_back_work_sets();
    wait_idle(3000, "reading back the work sets");
    check_idle(1'b0);
  endtask

  // CTRL is written only once the first credits are out, to keep this run clear
  // of the early CTRL write that the net_reset run checks.
  task automatic enable_after_start();
    wait_cycles(LINK_START + 2);
    enable_traffic();
  endtask

  task automatic test_fairness();
    int channel = $urandom_range(CHANNELS - 1);
    latency_min = 5;
    latency_max = 20;
    shuffle = 1'b1;
    enable_traffic();

    // all ports read one channel
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) port_targets[p] = 16'(1 << channel);
    start_traffic(TRAFFIC_READS, -1);
    measure_shares(300, 1200);
    check_shares(0, PORTS, $sformatf("reads at channel %0d", channel));

    // reset while beats land and drain
    stop_traffic();
    network_reset($urandom_range(20, 5));
    enable_after_start();

    // four ports share each response stage-1 output
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 4; slot++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) port_targets[p] = 16'(1 << (4 * (((p >> 2) + 4 - slot) % 4) + p % 4));
      start_traffic(TRAFFIC_READS, -1);
      measure_shares(300, 900);
      /*verilator unroll_disable*/
      for (int quad = 0; quad < 4; quad++) check_shares(4 * quad, 4, $sformatf("reads with responses on output slot %0d", slot));
      stop_traffic();
      if (slot < 3) begin
        network_reset($urandom_range(20, 5));
        enable_after_start();
      end
    end
    wait_idle(3000, "reads on output slot 3");
    check_idle(1'b0);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "write_read": test_write_read();
      "mixed": test_mixed();
      "tags": test_tags();
      "slots": test_slots();
      "net_reset": test_net_reset();
      "reg_reset": test_reg_reset();
      "reset_in_write": test_reset_in_write();
      "reset_in_ack": test_reset_in_ack();
      "ctrl_short_reset": test_ctrl_short_reset();
      "read_then_reset": test_read_then_reset();
      "ack_then_reset": test_ack_then_reset();
      "reg_reset_ctrl": test_reg_reset_ctrl();
      "reg_release_late": test_reg_release_late();
      "release_then_reset": test_release_then_reset();
      "hash_mask": test_hash_mask();
      "reset_masks": test_reset_masks();
      "fairness": test_fairness();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Clocks

  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    #(low * 1ns);
    forever begin
      clk = 1'b1;
      #(high * 1ns);
      clk = 1'b0;
      #(low * 1ns);
    end
  end

  // 10 ns is not a whole number of clk periods, so the phase between the clocks keeps moving.
  initial begin
    #(3.217ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0 * 1ns);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0 * 1ns);
    end
  end

  // Watchdog
  initial begin
    #(40us);
    fail("watchdog: the test did not finish within 40 us");
    finish_bench();
  end

  // Main sequence

  initial begin
    // The design's own assertions wait until the network reset has acted. From
    // random starts (gate-level runs) the plain flops of the top's reset
    // pipeline can hold a partition's rst_n high for the first edges, while
    // its state is still random.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    // +test= may name several tests, separated by commas, since the sign-off
    // command takes twelve runs at most. They run one after another, each from
    // the state that the last left, with the link settings of the first.
    begin
      int first;
      first = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          if (i > first) tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      if (tests.size() == 0) tests.push_back("workload");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    side_state = 32'(seed) ^ 32'h9E3779B9;
    if (!$value$plusargs("withhold_rsp_credit=%d", withhold_rsp_port)) withhold_rsp_port = -1;
    if ($test$plusargs("test_mode")) begin
      // The reset synchronisers are bypassed, so the reset pipeline loses their two edges
      test_mode_run = 1'b1;
      test_mode = 1'b1;
      first_credit_cycle = LINK_START - SYNC_STAGES;
      quiet_edge = QUIET_EDGE - SYNC_STAGES;
    end
    $display("test %s seed %0d clk period %0.3f ns test_mode %0d", test_name, seed, period_ns, test_mode);

    // defaults: fast requesters and channels, full credits
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      traffic_on[p] = 1'b0;
      ops_left[p] = 0;
      inject[p] = 100;
      port_targets[p] = '1;
      rsp_entries[p] = MAX_CREDITS;
      rsp_delay_min[p] = 0;
      rsp_delay_max[p] = 0;
      rsp_start[p] = LINK_START;
      rsp_hold[p] = 1'b0;
      in_flight_max[p] = 0;
      next_l2_req_flit[p] = '0;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      ch_entries[c] = MAX_CREDITS;
      ch_start[c] = LINK_START;
      ch_gap[c] = 0;
      ch_hold[c] = 1'b0;
      first_rsp_credit[c] = -1;
      slots_max[c] = 0;
      next_hbm_rsp_flit[c] = '0;
    end

    // per-test link settings, fixed before the first reset ends
    case (tests[0])
      "write_read", "mixed", "net_reset", "reg_reset", "reset_masks", "hash_mask", "reset_in_write": begin
        latency_min = 5;
        latency_max = 80;
        shuffle = 1'b1;
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) begin
          rsp_entries[p] = $urandom_range(MAX_CREDITS, 1);
          rsp_delay_max[p] = $urandom_range(6);
          rsp_start[p] = LINK_START + $urandom_range(3);
          inject[p] = $urandom_range(100, 30);
        end
        /*verilator unroll_disable*/
        for (int c = 0; c < CHANNELS; c++) begin
          ch_entries[c] = $urandom_range(MAX_CREDITS, 1);
          ch_start[c] = LINK_START + $urandom_range(4);
          ch_gap[c] = $urandom_range(2);
        end
        junk_inputs = tests[0] == "mixed";
      end
      default: ;
    endcase
    // random error flags from the channels, except in the latency run
    if (tests[0] != "latency") error_percent = 50;

    // Both resets fall after time 0, so the asynchronous assertion has an edge to act on
    // even when the registers start at random values.
    #(0.1ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(40ns);
    $asserton;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    network_reset(10);

    /*verilator unroll_disable*/
    foreach (tests[i]) run_test(tests[i]);
    finish_bench();
  end

endmodule
