`timescale 1ns/1ps

// Faaborg-XBAR top-level testbench

module faaborg_xbar_tb;

  localparam int PORTS = 8;
  localparam int SLICES = 4;
  localparam int ROB_ENTRIES = 64;
  localparam int READ_LIMIT = 65;
  localparam int WINDOW_DELAY = 1000;
  localparam int WINDOW_CYCLES = 8000;
  localparam int REG_TIMEOUT = 400;
  localparam int HASH_SETTLE = 8;
  localparam int MAX_MESSAGES = 25;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_HASH = 8'h01;
  localparam bit [7:0] REG_RESERVE = 8'h02;
  localparam bit [7:0] REG_STATUS = 8'h03;
  localparam bit [7:0] REG_CREDIT = 8'h08;

  localparam bit [31:0] ID_VALUE = 32'h4641_5842;
  localparam bit [31:0] RESERVE_RESET = 32'h0000_4444;
  localparam bit [31:0] CREDIT_RESET = 32'h0000_8888;
  localparam bit [31:0] STATUS_IDLE = 32'h0000_0100;

  // traffic generators
  localparam int STREAM_OFF = 0;
  localparam int STREAM_READ = 1;
  localparam int STREAM_WRITE = 2;
  localparam int STREAM_PAIRS = 3;
  localparam int STREAM_SLICE = 4;
  localparam int STREAM_MIX = 5;
  localparam int STREAM_FRESH = 6;

  // ready behaviour
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  typedef struct {
    int port;
    bit write;
    bit loose;
    bit [39:0] addr;
    bit [143:0] header;
    bit [143:0] beat0;
    bit [143:0] beat1;
    int gap;
    int pause;
    bit [255:0] expected;
  } request_t;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  int clk_high_ps = 469;
  int clk_low_ps = 469;
  realtime clk_rise_time = 0.0;
  realtime reg_clk_rise_time = 0.0;
  int reg_clk_shift_ps = 0;

  initial begin : fabric_clock
    real period;
    int period_ps;
    period = 0.9375;
    void'($value$plusargs("period_ns=%f", period));
    period_ps = $rtoi(period * 1000.0 + 0.5);
    clk_high_ps = (period_ps + 1) / 2;
    clk_low_ps = period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      clk_rise_time = $realtime;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // Start the register clock 1.713 ns late so that its edges drift against clk. A test
  // sets reg_clk_shift_ps to delay the next rise once and so choose the phase between them.
  initial begin : register_clock
    #1.713;
    forever begin
      reg_clk = 1'b1;
      reg_clk_rise_time = $realtime;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
      if (reg_clk_shift_ps != 0) begin
        #(reg_clk_shift_ps / 1000.0);
        reg_clk_shift_ps = 0;
      end
    end
  end

  // design under test
  logic [PORTS-1:0] sh_req_valid = '0;
  wire [PORTS-1:0] sh_req_ready;
  logic [143:0] sh_req_flit [PORTS] = '{default: '0};
  wire [PORTS-1:0] sh_rd_valid;
  logic [PORTS-1:0] sh_rd_ready = '0;
  wire [127:0] sh_rd_data [PORTS];
  wire [SLICES-1:0] sl_req_valid;
  logic [SLICES-1:0] sl_req_ready = '0;
  wire [143:0] sl_req_flit [SLICES];
  logic [SLICES-1:0] sl_rsp_valid = '0;
  wire [SLICES-1:0] sl_rsp_ready;
  logic [143:0] sl_rsp_flit [SLICES] = '{default: '0};
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  faaborg_xbar dut (
    .sh0_req_valid(sh_req_valid[0]),
    .sh0_req_ready(sh_req_ready[0]),
    .sh0_req_flit(sh_req_flit[0]),
    .sh0_rd_valid(sh_rd_valid[0]),
    .sh0_rd_ready(sh_rd_ready[0]),
    .sh0_rd_data(sh_rd_data[0]),
    .sh1_req_valid(sh_req_valid[1]),
    .sh1_req_ready(sh_req_ready[1]),
    .sh1_req_flit(sh_req_flit[1]),
    .sh1_rd_valid(sh_rd_valid[1]),
    .sh1_rd_ready(sh_rd_ready[1]),
    .sh1_rd_data(sh_rd_data[1]),
    .sh2_req_valid(sh_req_valid[2]),
    .sh2_req_ready(sh_req_ready[2]),
    .sh2_req_flit(sh_req_flit[2]),
    .sh2_rd_valid(sh_rd_valid[2]),
    .sh2_rd_ready(sh_rd_ready[2]),
    .sh2_rd_data(sh_rd_data[2]),
    .sh3_req_valid(sh_req_valid[3]),
    .sh3_req_ready(sh_req_ready[3]),
    .sh3_req_flit(sh_req_flit[3]),
    .sh3_rd_valid(sh_rd_valid[3]),
    .sh3_rd_ready(sh_rd_ready[3]),
    .sh3_rd_data(sh_rd_data[3]),
    .sh4_req_valid(sh_req_valid[4]),
    .sh4_req_ready(sh_req_ready[4]),
    .sh4_req_flit(sh_req_flit[4]),
    .sh4_rd_valid(sh_rd_valid[4]),
    .sh4_rd_ready(sh_rd_ready[4]),
    .sh4_rd_data(sh_rd_data[4]),
    .sh5_req_valid(sh_req_valid[5]),
    .sh5_req_ready(sh_req_ready[5]),
    .sh5_req_flit(sh_req_flit[5]),
    .sh5_rd_valid(sh_rd_valid[5]),
    .sh5_rd_ready(sh_rd_ready[5]),
    .sh5_rd_data(sh_rd_data[5]),
    .sh6_req_valid(sh_req_valid[6]),
    .sh6_req_ready(sh_req_ready[6]),
    .sh6_req_flit(sh_req_flit[6]),
    .sh6_rd_valid(sh_rd_valid[6]),
    .sh6_rd_ready(sh_rd_ready[6]),
    .sh6_rd_data(sh_rd_data[6]),
    .sh7_req_valid(sh_req_valid[7]),
    .sh7_req_ready(sh_req_ready[7]),
    .sh7_req_flit(sh_req_flit[7]),
    .sh7_rd_valid(sh_rd_valid[7]),
    .sh7_rd_ready(sh_rd_ready[7]),
    .sh7_rd_data(sh_rd_data[7]),
    .sl0_req_valid(sl_req_valid[0]),
    .sl0_req_ready(sl_req_ready[0]),
    .sl0_req_flit(sl_req_flit[0]),
    .sl0_rsp_valid(sl_rsp_valid[0]),
    .sl0_rsp_ready(sl_rsp_ready[0]),
    .sl0_rsp_flit(sl_rsp_flit[0]),
    .sl1_req_valid(sl_req_valid[1]),
    .sl1_req_ready(sl_req_ready[1]),
    .sl1_req_flit(sl_req_flit[1]),
    .sl1_rsp_valid(sl_rsp_valid[1]),
    .sl1_rsp_ready(sl_rsp_ready[1]),
    .sl1_rsp_flit(sl_rsp_flit[1]),
    .sl2_req_valid(sl_req_valid[2]),
    .sl2_req_ready(sl_req_ready[2]),
    .sl2_req_flit(sl_req_flit[2]),
    .sl2_rsp_valid(sl_rsp_valid[2]),
    .sl2_rsp_ready(sl_rsp_ready[2]),
    .sl2_rsp_flit(sl_rsp_flit[2]),
    .sl3_req_valid(sl_req_valid[3]),
    .sl3_req_ready(sl_req_ready[3]),
    .sl3_req_flit(sl_req_flit[3]),
    .sl3_rsp_valid(sl_rsp_valid[3]),
    .sl3_rsp_ready(sl_rsp_ready[3]),
    .sl3_rsp_flit(sl_rsp_flit[3]),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  longint watchdog_limit = 100000;
  int errors = 0;
  string first_error = "";
  bit finishing = 1'b0;
  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

  // requests by id
  request_t requests [int];
  longint accept_cycle [int];
  longint done_cycle [int];
  longint seen_cycle [int];
  longint beat0_cycle [int];
  bit [3:0] allowed [int];
  bit awaiting [int];
  bit [255:0] snapshot [int];
  bit [8:0] read_tag [int];
  int next_id = 1;

  // memory behind the slices, and the value each port expects
  bit [255:0] memory [bit [34:0]];
  bit [255:0] golden [bit [34:0]];
  bit written [bit [34:0]];

  // hash select in force at a header
  bit [3:0] hash_possible = 4'b0001;
  bit [1:0] hash_final = 2'd0;
  longint hash_settle = -1;

  // shader ports
  int issue_q [PORTS][$];
  int read_q [PORTS][$];
  int flit_index [PORTS] = '{default: 0};
  int idle_left [PORTS] = '{default: 0};
  bit idle_set [PORTS] = '{default: 1'b0};
  bit flush [PORTS] = '{default: 1'b0};
  int rd_beat [PORTS] = '{default: 0};
  bit rd_hold [PORTS] = '{default: 1'b0};
  bit [127:0] rd_hold_data [PORTS] = '{default: '0};
  int rd_mode [PORTS] = '{default: READY_HIGH};
  int rd_percent [PORTS] = '{default: 100};
  longint beats [PORTS] = '{default: 0};
  longint window_beats [PORTS] = '{default: 0};
  longint window_flits [PORTS] = '{default: 0};
  longint reads_done [PORTS] = '{default: 0};
  longint writes_done [PORTS] = '{default: 0};

  // traffic generators
  int stream [PORTS] = '{default: STREAM_OFF};
  longint stream_index [PORTS] = '{default: 0};
  int stream_slice [PORTS] = '{default: 0};
  int write_percent [PORTS] = '{default: 0};
  int shared_percent [PORTS] = '{default: 0};
  int gap_percent [PORTS] = '{default: 0};
  int gap_max [PORTS] = '{default: 1};
  int pause_percent [PORTS] = '{default: 0};
  int pause_max [PORTS] = '{default: 1};
  bit partial_enables [PORTS] = '{default: 1'b0};
  bit [39:0] own_pool [PORTS][$];
  bit [39:0] stable_pool [PORTS][$];
  bit [39:0] shared_pool [$];
  bit junk_idle = 1'b0;

  // slice models
  int req_mode [SLICES] = '{default: READY_HIGH};
  int req_percent [SLICES] = '{default: 100};
  int latency_min [SLICES] = '{default: 4};
  int latency_max [SLICES] = '{default: 4};
  bit shuffle [SLICES] = '{default: 1'b0};
  int rsp_gap_percent [SLICES] = '{default: 0};
  bit rsp_stop [SLICES] = '{default: 1'b0};
  bit [SLICES-1:0] port_held [PORTS] = '{default: '0};
  bit stall_in_write [SLICES] = '{default: 1'b0};
  bit stall_before_beat1 [SLICES] = '{default: 1'b0};
  bit rsp_drop_at_reset = 1'b0;
  bit pair_lock = 1'b0;
  longint paired_starts = 0;
  int rx_state [SLICES] = '{default: 0};
  int rx_id [SLICES] = '{default: 0};
  bit [143:0] rx_beat0 [SLICES] = '{default: '0};
  bit sreq_hold [SLICES] = '{default: 1'b0};
  bit [143:0] sreq_hold_flit [SLICES] = '{default: '0};
  int pend_id [SLICES][$];
  longint pend_ready [SLICES][$];
  bit rsp_busy [SLICES] = '{default: 1'b0};
  int rsp_id [SLICES] = '{default: 0};
  int rsp_beat [SLICES] = '{default: 0};
  longint last_beat0 [SLICES] = '{default: -1};
  bit [63:0] tag_pending [PORTS] = '{default: '0};

  // measurement
  longint first_request = -1;
  int window_length = WINDOW_CYCLES;
  longint window_start = -1;
  longint window_end = -1;
  realtime window_start_time = 0.0;
  realtime window_end_time = 0.0;
  bit measure_latency = 1'b0;
  longint request_latency_max = -1;
  longint read_latency_max = -1;
  bit [PORTS-1:0] wait_checked = '0;
  int wait_limit = 0;
  longint wait_max = 0;

  // resets
  localparam int QUIET_EDGES = 3;
  localparam int READY_EDGES = 5;
  int powerup_edges = 0;
  int release_edges = 0;
  longint release_cycle = 0;
  bit reset_fell = 1'b0;
  bit [PORTS-1:0] req_ready_risen = '0;
  bit [SLICES-1:0] rsp_ready_risen = '0;
  int req_ready_edge [PORTS] = '{default: 0};
  int rsp_ready_edge [SLICES] = '{default: 0};
  bit reg_monitor = 1'b0;
  bit reg_ack_last = 1'b0;
  int reg_reset_edges = 0;
  bit ack_forbidden = 1'b0;

  // register master
  localparam int REG_OP_ACCESS = 0;
  localparam int REG_OP_NOW = 1;
  localparam int REG_OP_RAISE = 2;
  localparam int REG_OP_DROP = 3;
  localparam int REG_OP_WAIT_ACK = 4;
  int reg_op_kind = REG_OP_ACCESS;
  bit reg_op_write = 1'b0;
  bit [7:0] reg_op_addr = '0;
  bit [31:0] reg_op_wdata = '0;
  bit [31:0] reg_op_rdata = '0;
  int reg_op_posted = 0;
  int reg_op_done = 0;

  // traffic state seen by the tests
  bit bench_idle = 1'b1;
  bit summary_wanted = 1'b0;
  string summary_text = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= MAX_MESSAGES) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // random numbers
  function automatic longint unsigned rand64();
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    return rng * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int rand_range(input int low, input int high);
    longint unsigned span;
    if (high <= low) return low;
    span = longint'(high - low + 1);
    return low + int'(rand64() % span);
  endfunction

  function automatic bit chance(input int percent);
    if (percent <= 0) return 1'b0;
    if (percent >= 100) return 1'b1;
    return rand_range(0, 99) < percent;
  endfunction

  function automatic bit [63:0] mix64(input bit [63:0] value);
    /* verilator no_inline_task */
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [255:0] random_sector();
    return {rand64(), rand64(), rand64(), rand64()};
  endfunction

  // memory contents
  function automatic bit [255:0] initial_sector(input bit [34:0] sector);
    /* verilator no_inline_task */
    bit [255:0] value;
    for (int i = 0; i < 4; i++) value[64*i +: 64] = mix64({27'd0, sector, 2'(i)});
    return value;
  endfunction

  function automatic bit [255:0] memory_read(input bit [34:0] sector);
    if (memory.exists(sector)) return memory[sector];
    return initial_sector(sector);
  endfunction

  function automatic bit [255:0] golden_read(input bit [34:0] sector);
    if (golden.exists(sector)) return golden[sector];
    return initial_sector(sector);
  endfunction

  function automatic bit [255:0] merge(input bit [255:0] old, input bit [143:0] beat0, input bit [143:0] beat1);
    /* verilator no_inline_task */
    bit [255:0] value;
    value = old;
    for (int i = 0; i < 16; i++) begin
      if (beat0[128+i]) value[8*i +: 8] = beat0[8*i +: 8];
      if (beat1[128+i]) value[128+8*i +: 8] = beat1[8*i +: 8];
    end
    return value;
  endfunction

  // slice selection
  function automatic bit [1:0] slice_of(input bit [1:0] select, input bit [39:0] addr);
    bit [1:0] value;
    case (select)
      2'd0: value = addr[6:5];
      2'd1: value = addr[13:12];
      2'd2: begin
        value = 2'd0;
        for (int i = 5; i <= 37; i += 2) value = value ^ addr[i +: 2];
      end
      default: value = addr[6:5] ^ addr[14:13];
    endcase
    return value;
  endfunction

  function automatic bit [3:0] slices_allowed(input bit [39:0] addr);
    bit [3:0] mask;
    mask = '0;
    for (int h = 0; h < 4; h++) if (hash_possible[h]) mask[slice_of(2'(h), addr)] = 1'b1;
    return mask;
  endfunction

  // addresses
  function automatic bit [39:0] region_base(input int port);
    return {1'b0, 3'(port), 36'd0};
  endfunction

  function automatic bit [39:0] with_junk(input bit [39:0] addr);
    return {addr[39:5], 5'(rand64())};
  endfunction

  function automatic bit [39:0] stream_address(input int port, input longint index);
    return with_junk(region_base(port) + 40'(index) * 40'd32);
  endfunction

  function automatic bit [39:0] slice_address(input int port, input longint index, input int slice);
    return with_junk(region_base(port) + 40'h0_4000_0000 + (40'(index) << 7) + (40'(slice) << 5));
  endfunction

  function automatic bit [39:0] random_address(input int port);
    return with_junk(region_base(port) | (40'(rand64()) & 40'h0F_FFFF_FFE0));
  endfunction

  function automatic int owner_of(input bit [34:0] sector);
    return int'(sector[33:31]);
  endfunction

  // request creation
  function automatic int new_request(input int port, input bit write, input bit loose, input bit [39:0] addr,
                                     input int gap, input int pause, input bit [255:0] data, input bit [31:0] enables);
    request_t r;
    bit [127:0] bits;
    bit [93:0] user;
    int id;
    id = next_id;
    next_id++;
    bits = {rand64(), rand64()};
    user = bits[93:0];
    user[23:0] = id[23:0];
    user[26:24] = port[2:0];
    r.port = port;
    r.write = write;
    r.loose = loose;
    r.addr = addr;
    r.gap = gap;
    r.pause = pause;
    r.header = {user, 9'(rand64()), write, addr};
    r.beat0 = {enables[15:0], data[127:0]};
    r.beat1 = {enables[31:16], data[255:128]};
    r.expected = '0;
    if (!write && !loose) r.expected = golden_read(addr[39:5]);
    if (write && !loose) begin
      golden[addr[39:5]] = merge(golden_read(addr[39:5]), r.beat0, r.beat1);
      written[addr[39:5]] = 1'b1;
    end
    requests[id] = r;
    issue_q[port].push_back(id);
    return id;
  endfunction

  function automatic void issue_read(input int port, input bit [39:0] addr, input bit loose = 1'b0, input int gap = 0);
    void'(new_request(port, 1'b0, loose, addr, gap, 0, '0, '0));
  endfunction

  function automatic void issue_write(input int port, input bit [39:0] addr, input bit [255:0] data, input bit [31:0] enables,
                                      input bit loose = 1'b0, input int gap = 0, input int pause = 0);
    void'(new_request(port, 1'b1, loose, addr, gap, pause, data, enables));
  endfunction

  function automatic bit [31:0] enables_for(input int port);
    if (partial_enables[port] && chance(50)) return 32'(rand64());
    return '1;
  endfunction

  // traffic generators
  function automatic void stream_feed(input int p);
    bit [39:0] addr;
    int gap;
    int pause;
    int slice;
    bit write;
    bit loose;
    while (stream[p] != STREAM_OFF && issue_q[p].size() < 4) begin
      gap = chance(gap_percent[p]) ? rand_range(1, gap_max[p]) : 0;
      pause = chance(pause_percent[p]) ? rand_range(1, pause_max[p]) : 0;
      case (stream[p])
        STREAM_READ: begin
          issue_read(p, stream_address(p, stream_index[p]), 1'b0, gap);
          stream_index[p]++;
        end
        STREAM_WRITE: begin
          issue_write(p, stream_address(p, stream_index[p]), random_sector(), enables_for(p), 1'b0, gap, pause);
          stream_index[p]++;
        end
        STREAM_PAIRS: begin
          // slices 0 and 2 in turn, then 1 and 3
          case (stream_index[p] % 4)
            0: slice = 0;
            1: slice = 2;
            2: slice = 1;
            default: slice = 3;
          endcase
          issue_read(p, stream_address(p, (stream_index[p] / 4) * 4 + longint'(slice)), 1'b0, gap);
          stream_index[p]++;
        end
        STREAM_SLICE: begin
          addr = slice_address(p, rand_range(0, 31), stream_slice[p]);
          if (chance(write_percent[p])) issue_write(p, addr, random_sector(), enables_for(p), 1'b0, gap, pause);
          else issue_read(p, addr, 1'b0, gap);
        end
        STREAM_MIX: begin
          loose = shared_pool.size() > 0 && chance(shared_percent[p]);
          if (loose) addr = with_junk(shared_pool[rand_range(0, shared_pool.size() - 1)]);
          else addr = with_junk(own_pool[p][rand_range(0, own_pool[p].size() - 1)]);
          write = chance(write_percent[p]);
          if (write) issue_write(p, addr, random_sector(), enables_for(p), loose, gap, pause);
          else issue_read(p, addr, loose, gap);
        end
        STREAM_FRESH: begin
          // new sectors are written, and only sectors written before are read
          if (stream_index[p] % 2 == 0) begin
            issue_write(p, stream_address(p, 40'h10_0000 + stream_index[p]), random_sector(), enables_for(p), 1'b0, gap, pause);
          end else begin
            issue_read(p, with_junk(stable_pool[p][rand_range(0, stable_pool[p].size() - 1)]), 1'b0, gap);
          end
          stream_index[p]++;
        end
        default: stream[p] = STREAM_OFF;
      endcase
    end
  endfunction

  function automatic void make_pools(input int own_size, input int shared_size);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      own_pool[p].delete();
      /* verilator unroll_disable */
      for (int i = 0; i < own_size; i++) own_pool[p].push_back(random_address(p));
    end
    shared_pool.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < shared_size; i++) shared_pool.push_back({1'b1, 39'(rand64())} & 40'hFF_FFFF_FFE0);
  endfunction

  function automatic string pending_summary();
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      if (issue_q[p].size() != 0 || read_q[p].size() != 0)
        text = {text, $sformatf(" sh%0d: %0d to send, %0d reads open;", p, issue_q[p].size(), read_q[p].size())};
    end
    for (int s = 0; s < SLICES; s++) begin
      if (rx_state[s] != 0 || pend_id[s].size() != 0 || rsp_busy[s])
        text = {text, $sformatf(" sl%0d: packet state %0d, %0d reads pending, sending %0d;", s, rx_state[s], pend_id[s].size(), rsp_busy[s])};
    end
    text = {text, $sformatf(" %0d requests not yet at a slice", awaiting.size())};
    return text;
  endfunction

  function automatic bit traffic_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (issue_q[p].size() != 0 || read_q[p].size() != 0 || flit_index[p] != 0) return 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (rx_state[s] != 0 || pend_id[s].size() != 0 || rsp_busy[s]) return 1'b0;
    end
    return awaiting.size() == 0;
  endfunction

  // slice model
  task automatic slice_header(input int s, input bit [143:0] flit);
    request_t r;
    int id;
    bit [5:0] tag;
    id = int'(flit[73:50]);
    if (!requests.exists(id)) begin
      fail($sformatf("sl%0d_req: header %h carries no request the shaders sent", s, flit));
      return;
    end
    r = requests[id];
    if (!awaiting.exists(id)) fail($sformatf("sl%0d_req: request %0d of sh%0d arrived twice, or was sent before a reset", s, id, r.port));
    awaiting.delete(id);
    if (flit[143:50] !== r.header[143:50]) fail($sformatf("sl%0d_req: request %0d user bits %h, sent %h", s, id, flit[143:50], r.header[143:50]));
    if (flit[40:0] !== r.header[40:0]) fail($sformatf("sl%0d_req: request %0d address and write bit %h, sent %h", s, id, flit[40:0], r.header[40:0]));
    if (flit[43:41] !== 3'(r.port)) fail($sformatf("sl%0d_req: request %0d of sh%0d has port field %0d", s, id, r.port, flit[43:41]));
    if (!allowed[id][s]) fail($sformatf("sl%0d_req: request %0d of sh%0d to address %h belongs to slice mask %b (hash selects %b)", s, id, r.port, r.addr, allowed[id], hash_possible));
    if (measure_latency && done_cycle.exists(id) && seen_cycle.exists(id)) begin
      if (seen_cycle[id] - done_cycle[id] > request_latency_max) request_latency_max = seen_cycle[id] - done_cycle[id];
    end
    if (r.write) begin
      if (flit[49:44] !== 6'd0) fail($sformatf("sl%0d_req: write %0d of sh%0d has tag %0d, not 0", s, id, r.port, flit[49:44]));
      rx_state[s] = 1;
      rx_id[s] = id;
    end else begin
      tag = flit[49:44];
      if (tag_pending[r.port][tag]) fail($sformatf("sl%0d_req: read %0d of sh%0d reuses tag %0d of a read not yet answered", s, id, r.port, tag));
      tag_pending[r.port][tag] = 1'b1;
      read_tag[id] = flit[49:41];
      snapshot[id] = memory_read(r.addr[39:5]);
      pend_id[s].push_back(id);
      pend_ready[s].push_back(cycle + longint'(rand_range(latency_min[s], latency_max[s])));
    end
  endtask

  task automatic slice_beat(input int s, input bit [143:0] flit);
    request_t r;
    bit [143:0] expected;
    bit [34:0] sector;
    r = requests[rx_id[s]];
    expected = rx_state[s] == 1 ? r.beat0 : r.beat1;
    if (flit !== expected)
      fail($sformatf("sl%0d_req: write %0d of sh%0d beat %0d is %h, sent %h", s, rx_id[s], r.port, rx_state[s] - 1, flit, expected));
    if (rx_state[s] == 1) begin
      rx_beat0[s] = flit;
      rx_state[s] = 2;
    end else begin
      sector = r.addr[39:5];
      memory[sector] = merge(memory_read(sector), rx_beat0[s], flit);
      writes_done[r.port]++;
      rx_state[s] = 0;
    end
  endtask

  function automatic int pick_pending(input int s);
    int eligible [$];
    if (pend_id[s].size() == 0) return -1;
    if (!shuffle[s]) begin
      foreach (pend_id[s][i]) begin
        if (!port_held[requests[pend_id[s][i]].port][s]) return pend_ready[s][i] <= cycle ? i : -1;
      end
      return -1;
    end
    foreach (pend_id[s][i]) if (pend_ready[s][i] <= cycle && !port_held[requests[pend_id[s][i]].port][s]) eligible.push_back(i);
    if (eligible.size() == 0) return -1;
    return eligible[rand_range(0, eligible.size() - 1)];
  endfunction

  function automatic void start_sector(input int s, input int index);
    rsp_id[s] = pend_id[s][index];
    pend_id[s].delete(index);
    pend_ready[s].delete(index);
    rsp_busy[s] = 1'b1;
    rsp_beat[s] = 0;
  endfunction

  task automatic slice_step(input int s);
    int id;
    int pick;

    // request channel
    if (sreq_hold[s] && (sl_req_valid[s] !== 1'b1 || sl_req_flit[s] !== sreq_hold_flit[s]))
      fail($sformatf("sl%0d_req: valid or flit changed before the transfer", s));
    sreq_hold[s] = sl_req_valid[s] === 1'b1 && sl_req_ready[s] === 1'b0;
    sreq_hold_flit[s] = sl_req_flit[s];
    if (sl_req_valid[s] === 1'b1 && rx_state[s] == 0) begin
      id = int'(sl_req_flit[s][73:50]);
      if (!seen_cycle.exists(id)) seen_cycle[id] = cycle;
    end
    if (sl_req_valid[s] === 1'b1 && sl_req_ready[s] === 1'b1) begin
      if (rx_state[s] == 0) slice_header(s, sl_req_flit[s]);
      else slice_beat(s, sl_req_flit[s]);
    end

    // response channel
    if (rsp_busy[s] && sl_rsp_ready[s] === 1'b1) begin
      if (rsp_beat[s] == 0) begin
        beat0_cycle[rsp_id[s]] = cycle;
        last_beat0[s] = cycle;
        rsp_beat[s] = 1;
      end else begin
        rsp_busy[s] = 1'b0;
        tag_pending[read_tag[rsp_id[s]][2:0]][read_tag[rsp_id[s]][8:3]] = 1'b0;
      end
    end else if (rsp_busy[s] && rsp_beat[s] == 1) begin
      fail($sformatf("sl%0d_rsp_ready low in the cycle after beat 0 of read %0d", s, rsp_id[s]));
    end
    if (!rsp_busy[s] && !rsp_stop[s] && !pair_lock && !chance(rsp_gap_percent[s])) begin
      pick = pick_pending(s);
      if (pick >= 0) start_sector(s, pick);
    end
  endtask

  // Slices 0 and 2, and slices 1 and 3, start a sector only together.
  function automatic void pair_release();
    int first;
    int second;
    for (int pair = 0; pair < 2; pair++) begin
      first = pair;
      second = pair + 2;
      if (!rsp_busy[first] && !rsp_busy[second] && pick_pending(first) == 0 && pick_pending(second) == 0) begin
        start_sector(first, 0);
        start_sector(second, 0);
        paired_starts++;
      end
    end
  endfunction

  task automatic slice_drive(input int s);
    int id;
    id = rsp_id[s];
    sl_rsp_valid[s] <= rsp_busy[s];
    if (rsp_busy[s]) sl_rsp_flit[s] <= {6'(id * 5 + rsp_beat[s]), 1'(rsp_beat[s]), read_tag[id], snapshot[id][128*rsp_beat[s] +: 128]};
    else if (junk_idle) sl_rsp_flit[s] <= {16'(rand64()), rand64(), rand64()};
    case (req_mode[s])
      READY_HIGH: sl_req_ready[s] <= 1'b1;
      READY_LOW: sl_req_ready[s] <= 1'b0;
      default: sl_req_ready[s] <= chance(req_percent[s]);
    endcase
    if (stall_in_write[s] && rx_state[s] != 0) sl_req_ready[s] <= 1'b0;
    if (stall_before_beat1[s] && rx_state[s] == 2) sl_req_ready[s] <= 1'b0;
  endtask

  // shader request side
  task automatic port_request_step(input int p);
    request_t r;
    int id;
    bit holding;
    bit in_window;
    holding = 1'b0;
    in_window = cycle > window_start && cycle <= window_end;
    if (flush[p]) begin
      flush[p] = 1'b0;
      flit_index[p] = 0;
      idle_set[p] = 1'b0;
    end else if (sh_req_valid[p] && sh_req_ready[p] === 1'b1) begin
      id = issue_q[p][0];
      r = requests[id];
      if (in_window) window_flits[p]++;
      if (flit_index[p] == 0) begin
        accept_cycle[id] = cycle;
        allowed[id] = slices_allowed(r.addr);
        awaiting[id] = 1'b1;
        if (first_request < 0) begin
          first_request = cycle;
          window_start = cycle + WINDOW_DELAY;
          window_end = window_start + window_length;
        end
        if (!r.write) begin
          if (read_q[p].size() >= READ_LIMIT) fail($sformatf("sh%0d_req: read %0d accepted with %0d reads outstanding", p, id, read_q[p].size()));
          read_q[p].push_back(id);
        end
      end
      if (!r.write || flit_index[p] == 2) begin
        done_cycle[id] = cycle;
        void'(issue_q[p].pop_front());
        flit_index[p] = 0;
      end else begin
        flit_index[p]++;
      end
      idle_set[p] = 1'b0;
    end else begin
      holding = sh_req_valid[p];
    end

    if (!holding) begin
      if (issue_q[p].size() == 0) begin
        sh_req_valid[p] <= 1'b0;
        if (junk_idle) sh_req_flit[p] <= {16'(rand64()), rand64(), rand64()};
      end else begin
        r = requests[issue_q[p][0]];
        if (!idle_set[p]) begin
          idle_left[p] = flit_index[p] == 0 ? r.gap : (flit_index[p] == 2 ? r.pause : 0);
          idle_set[p] = 1'b1;
        end
        if (idle_left[p] > 0) begin
          idle_left[p]--;
          sh_req_valid[p] <= 1'b0;
          if (junk_idle) sh_req_flit[p] <= {16'(rand64()), rand64(), rand64()};
        end else begin
          sh_req_valid[p] <= 1'b1;
          case (flit_index[p])
            0: sh_req_flit[p] <= r.header;
            1: sh_req_flit[p] <= r.beat0;
            default: sh_req_flit[p] <= r.beat1;
          endcase
        end
      end
    end
  endtask

  function automatic string mismatch_hint(input int p, input int id, input int beat, input bit [127:0] seen);
    request_t other;
    for (int k = 1; k < read_q[p].size(); k++) begin
      other = requests[read_q[p][k]];
      if (!other.loose && other.expected[128*beat +: 128] == seen) return $sformatf(", which is the data of the read %0d places later", k);
      if (snapshot.exists(read_q[p][k]) && snapshot[read_q[p][k]][128*beat +: 128] == seen) return $sformatf(", which the slice returned for the read %0d places later", k);
    end
    if (snapshot.exists(id) && snapshot[id] != requests[id].expected && !requests[id].loose) return ", and the slice had been sent its request out of order";
    return "";
  endfunction

  // shader read side
  task automatic port_read_step(input int p);
    request_t r;
    int id;
    bit [255:0] expected;
    if (rd_hold[p] && (sh_rd_valid[p] !== 1'b1 || sh_rd_data[p] !== rd_hold_data[p]))
      fail($sformatf("sh%0d_rd: valid or data changed before the transfer", p));
    rd_hold[p] = sh_rd_valid[p] === 1'b1 && sh_rd_ready[p] === 1'b0;
    rd_hold_data[p] = sh_rd_data[p];
    if (sh_rd_valid[p] === 1'b1 && sh_rd_ready[p] === 1'b1) begin
      beats[p]++;
      if (cycle > window_start && cycle <= window_end) window_beats[p]++;
      if (read_q[p].size() == 0) begin
        fail($sformatf("sh%0d_rd: beat %h with no read outstanding", p, sh_rd_data[p]));
      end else begin
        id = read_q[p][0];
        r = requests[id];
        expected = r.expected;
        if (r.loose) begin
          if (snapshot.exists(id)) expected = snapshot[id];
          else fail($sformatf("sh%0d_rd: read %0d returned data before any slice took it", p, id));
        end
        if (sh_rd_data[p] !== expected[128*rd_beat[p] +: 128])
          fail($sformatf("sh%0d_rd: read %0d (address %h) beat %0d is %h, expected %h%s", p, id, r.addr, rd_beat[p],
                         sh_rd_data[p], expected[128*rd_beat[p] +: 128], mismatch_hint(p, id, rd_beat[p], sh_rd_data[p])));
        if (rd_beat[p] == 1) begin
          void'(read_q[p].pop_front());
          rd_beat[p] = 0;
          reads_done[p]++;
          if (wait_checked[p] && cycle - accept_cycle[id] > wait_max) wait_max = cycle - accept_cycle[id];
          if (wait_checked[p] && cycle - accept_cycle[id] > longint'(wait_limit))
            fail($sformatf("sh%0d_rd: read %0d (address %h) returned %0d cycles after its header, limit %0d", p, id, r.addr, cycle - accept_cycle[id], wait_limit));
          if (measure_latency && beat0_cycle.exists(id) && cycle - beat0_cycle[id] > read_latency_max) read_latency_max = cycle - beat0_cycle[id];
        end else begin
          rd_beat[p] = 1;
        end
      end
    end
    if (wait_checked[p] && read_q[p].size() != 0) begin
      id = read_q[p][0];
      if (cycle - accept_cycle[id] == longint'(wait_limit) + 1)
        fail($sformatf("sh%0d_rd: read %0d (address %h) not returned %0d cycles after its header", p, id, requests[id].addr, wait_limit));
    end
  endtask

  task automatic port_ready_drive(input int p);
    case (rd_mode[p])
      READY_HIGH: sh_rd_ready[p] <= 1'b1;
      READY_LOW: sh_rd_ready[p] <= 1'b0;
      default: sh_rd_ready[p] <= chance(rd_percent[p]);
    endcase
  endtask

  // Reads and partial writes in flight are lost at a fabric reset, and the slices are reset with the block.
  function automatic void reset_models();
    for (int s = 0; s < SLICES; s++) begin
      rx_state[s] = 0;
      pend_id[s].delete();
      pend_ready[s].delete();
      rsp_busy[s] = 1'b0;
      rsp_beat[s] = 0;
      sreq_hold[s] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      read_q[p].delete();
      rd_beat[p] = 0;
      rd_hold[p] = 1'b0;
      tag_pending[p] = '0;
      if (flit_index[p] != 0) begin
        void'(issue_q[p].pop_front());
        flush[p] = 1'b1;
      end
    end
    awaiting.delete();
    hash_possible = 4'b0001;
    hash_settle = -1;
  endfunction

  function automatic void check_handshakes_low(input string when);
    if (sh_req_ready !== '0) fail($sformatf("sh_req_ready %b high %s", sh_req_ready, when));
    if (sh_rd_valid !== '0) fail($sformatf("sh_rd_valid %b high %s", sh_rd_valid, when));
    if (sl_req_valid !== '0) fail($sformatf("sl_req_valid %b high %s", sl_req_valid, when));
    if (sl_rsp_ready !== '0) fail($sformatf("sl_rsp_ready %b high %s", sl_rsp_ready, when));
  endfunction

  // In test mode rst_n reaches the logic without its synchronizer, so only the reset itself is quiet.
  function automatic void check_quiet();
    if (powerup_edges < 4) return;
    if (rst_n === 1'b1 && (release_edges >= QUIET_EDGES || test_mode === 1'b1)) return;
    if (rst_n !== 1'b1) check_handshakes_low("at an edge in reset");
    else check_handshakes_low($sformatf("at edge %0d after the reset", release_edges + 1));
  endfunction

  // A ready falls again only after a transfer, which needs it high, so each must be seen
  // high at one of the first five edges after the release.
  function automatic void note_ready_rise(input int edge_number);
    if (edge_number == 1) begin
      req_ready_risen = '0;
      rsp_ready_risen = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (sh_req_ready[p] === 1'b1 && !req_ready_risen[p]) begin
        req_ready_risen[p] = 1'b1;
        req_ready_edge[p] = edge_number;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (sl_rsp_ready[s] === 1'b1 && !rsp_ready_risen[s]) begin
        rsp_ready_risen[s] = 1'b1;
        rsp_ready_edge[s] = edge_number;
      end
    end
  endfunction

  // Every unit and pin group leaves reset through a stage of the same depth, so all
  // twelve readies rise on one edge.
  function automatic void check_ready_edges(input string when);
    string edges;
    bit apart;
    edges = "";
    apart = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      edges = {edges, $sformatf(" sh%0d %0d", p, req_ready_edge[p])};
      if (req_ready_edge[p] != req_ready_edge[0]) apart = 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      edges = {edges, $sformatf(" sl%0d %0d", s, rsp_ready_edge[s])};
      if (rsp_ready_edge[s] != req_ready_edge[0]) apart = 1'b1;
    end
    if (apart) fail($sformatf("sh_req_ready and sl_rsp_ready rose on different edges %s, first high at edge:%s", when, edges));
  endfunction

  function automatic void check_ready_rise();
    if (powerup_edges < 4 || rst_n !== 1'b1 || test_mode === 1'b1 || release_edges >= READY_EDGES) return;
    note_ready_rise(release_edges + 1);
    if (release_edges == READY_EDGES - 1) begin
      if (req_ready_risen !== '1) fail($sformatf("sh_req_ready %b not yet high at edge %0d after the reset", ~req_ready_risen, READY_EDGES));
      if (rsp_ready_risen !== '1) fail($sformatf("sl_rsp_ready %b not yet high at edge %0d after the reset", ~rsp_ready_risen, READY_EDGES));
      if (req_ready_risen === '1 && rsp_ready_risen === '1) check_ready_edges("after the reset");
    end
  endfunction

  // The fall of rst_n is kept for the next edge, because a pulse between two edges is
  // seen by no edge here and that edge is then the first after a reset.
  always @(negedge rst_n) begin
    reset_fell = 1'b1;
    #0.05;
    if (powerup_edges >= 4 && rst_n === 1'b0) check_handshakes_low("50 ps after rst_n fell");
  end

  // A slice reset with the block drops a response it is presenting at once.
  always @(negedge rst_n) if (rsp_drop_at_reset) sl_rsp_valid = '0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 && powerup_edges < 4) powerup_edges++;
    if (rst_n === 1'b1 && reset_fell) begin
      release_edges = 0;
      reset_models();
    end
    reset_fell = 1'b0;
    check_quiet();
    check_ready_rise();
    if (rst_n === 1'b1) begin
      if (release_edges < 1000) release_edges++;
    end else begin
      release_edges = 0;
      reset_models();
    end
    if (hash_settle >= 0 && cycle >= hash_settle) begin
      hash_possible = 4'b0001 << hash_final;
      hash_settle = -1;
    end

    if (rst_n === 1'b1) for (int s = 0; s < SLICES; s++) slice_step(s);
    if (rst_n === 1'b1 && pair_lock) pair_release();
    for (int s = 0; s < SLICES; s++) slice_drive(s);
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n === 1'b1) stream_feed(p);
      if (rst_n === 1'b1) port_read_step(p);
      port_request_step(p);
      port_ready_drive(p);
    end

    bench_idle = traffic_idle();
    if (summary_wanted) begin
      summary_text = pending_summary();
      summary_wanted = 1'b0;
    end
    if (cycle == window_start) window_start_time = $realtime;
    if (cycle == window_end) window_end_time = $realtime;
    if (cycle >= watchdog_limit && !finishing) begin
      fail($sformatf("watchdog: %s ran %0d cycles;%s", test_name, cycle, pending_summary()));
      finish_run();
    end
  end

  // reg_ack rises, and the time of the first since ack_mark was taken
  int ack_rises = 0;
  int ack_mark = 0;
  realtime ack_first_time = 0.0;

  always @(posedge reg_ack) begin
    ack_rises++;
    if (ack_rises == ack_mark + 1) ack_first_time = $realtime;
  end

  // register port handshake
  always @(posedge reg_clk) begin
    if (reg_monitor) begin
      if (reg_rst_n !== 1'b1) begin
        if (reg_reset_edges >= 1 && reg_ack !== 1'b0) fail("reg_ack high during a register port reset");
        reg_reset_edges++;
      end else begin
        reg_reset_edges = 0;
        if (reg_ack === 1'b1 && !reg_ack_last && reg_req !== 1'b1) fail("reg_ack rose while reg_req was low");
        if (ack_forbidden && rst_n !== 1'b1 && reg_ack === 1'b1) fail("reg_ack high for an access raised during a fabric reset");
      end
    end
    reg_ack_last = reg_ack === 1'b1;
  end

  task automatic finish_run();
    finishing = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s (%0d errors in %s)", first_error, errors, test_name);
    $finish;
  endtask

  // register access
  task automatic reg_finish(input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    int waited;
    rdata = '0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of index %h got no reg_ack", write ? "write" : "read", addr));
      #0.1;
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    if (write && addr == REG_HASH) begin
      hash_final = wdata[1:0];
      hash_settle = cycle + HASH_SETTLE;
    end
    #0.1;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stayed high after reg_req fell (index %h)", addr));
  endtask

  function automatic void reg_present(input bit write, input bit [7:0] addr, input bit [31:0] wdata);
    if (write && addr == REG_HASH) hash_possible = hash_possible | (4'b0001 << wdata[1:0]);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endfunction

  // Every register port action runs in this one process, so the handshake code exists once.
  initial begin : register_master
    int waited;
    forever begin
      wait (reg_op_posted != reg_op_done);
      case (reg_op_kind)
        REG_OP_ACCESS: begin
          @(posedge reg_clk);
          waited = 0;
          while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
            @(posedge reg_clk);
            waited++;
          end
          #0.1;
          reg_present(reg_op_write, reg_op_addr, reg_op_wdata);
          reg_finish(reg_op_write, reg_op_addr, reg_op_wdata, reg_op_rdata);
        end
        REG_OP_NOW: begin
          reg_present(reg_op_write, reg_op_addr, reg_op_wdata);
          reg_finish(reg_op_write, reg_op_addr, reg_op_wdata, reg_op_rdata);
        end
        REG_OP_RAISE: begin
          @(posedge reg_clk);
          #0.1;
          reg_present(reg_op_write, reg_op_addr, reg_op_wdata);
        end
        REG_OP_DROP: begin
          @(posedge reg_clk);
          #0.1;
          reg_req = 1'b0;
        end
        default: begin
          waited = 0;
          do begin
            @(posedge reg_clk);
            waited++;
          end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
          if (reg_ack !== 1'b1) fail("register access got no reg_ack");
        end
      endcase
      reg_op_done++;
    end
  end

  task automatic reg_op(input int kind, input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    reg_op_kind = kind;
    reg_op_write = write;
    reg_op_addr = addr;
    reg_op_wdata = wdata;
    reg_op_posted++;
    wait (reg_op_done == reg_op_posted);
    rdata = reg_op_rdata;
  endtask

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    reg_op(REG_OP_ACCESS, write, addr, wdata, rdata);
  endtask

  task automatic reg_write_word(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input bit [7:0] addr, output bit [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] expected, input string label);
    bit [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", label, addr, data, expected));
  endtask

  task automatic expect_config(input bit [31:0] hash, input bit [31:0] reserve, input bit [31:0] credit [PORTS], input string label);
    reg_expect(REG_ID, ID_VALUE, label);
    reg_expect(REG_HASH, hash, label);
    reg_expect(REG_RESERVE, reserve, label);
    for (int p = 0; p < PORTS; p++) reg_expect(REG_CREDIT + 8'(p), credit[p], label);
  endtask

  task automatic expect_reset_config(input string label);
    bit [31:0] credit [PORTS];
    credit = '{default: CREDIT_RESET};
    expect_config(32'd0, RESERVE_RESET, credit, label);
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string label, input int limit = 30000);
    int waited;
    // The idle flag is updated at each edge, so skip the edges that may still show the state before this call.
    wait_cycles(2);
    waited = 0;
    while (!bench_idle && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!bench_idle) begin
      summary_wanted = 1'b1;
      wait_cycles(2);
      fail($sformatf("%s: traffic did not drain in %0d cycles;%s", label, limit, summary_text));
    end
  endtask

  task automatic expect_idle_status(input string label);
    wait_cycles(4);
    reg_expect(REG_STATUS, STATUS_IDLE, $sformatf("%s: STATUS after the traffic drained", label));
  endtask

  task automatic stop_streams();
    for (int p = 0; p < PORTS; p++) stream[p] = STREAM_OFF;
  endtask

  // Every sector written with a known value is read back from the ports in turn.
  task automatic readback(input string label);
    bit [34:0] sectors [$];
    int port;
    port = 0;
    foreach (written[key]) sectors.push_back(key);
    written.delete();
    foreach (sectors[i]) begin
      while (issue_q[port].size() > 6) @(posedge clk);
      issue_read(port, with_junk({sectors[i], 5'd0}));
      port = (port + 1) % PORTS;
    end
    drain({label, " read-back"});
  endtask

  function automatic void default_models();
    for (int s = 0; s < SLICES; s++) begin
      req_mode[s] = READY_HIGH;
      req_percent[s] = 100;
      latency_min[s] = 4;
      latency_max[s] = 4;
      shuffle[s] = 1'b0;
      rsp_gap_percent[s] = 0;
      rsp_stop[s] = 1'b0;
      stall_in_write[s] = 1'b0;
      stall_before_beat1[s] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_held[p] = '0;
      rd_mode[p] = READY_HIGH;
      rd_percent[p] = 100;
      stream[p] = STREAM_OFF;
      stream_slice[p] = 0;
      write_percent[p] = 0;
      shared_percent[p] = 0;
      gap_percent[p] = 0;
      gap_max[p] = 1;
      pause_percent[p] = 0;
      pause_max[p] = 1;
      partial_enables[p] = 1'b0;
    end
    pair_lock = 1'b0;
  endfunction

  function automatic void fixed_latency(input int latency);
    for (int s = 0; s < SLICES; s++) begin
      latency_min[s] = latency;
      latency_max[s] = latency;
    end
  endfunction

  function automatic void random_models(input bit holds);
    for (int s = 0; s < SLICES; s++) begin
      case (rand_range(0, 9))
        0, 1, 2, 3, 4, 5: req_mode[s] = READY_HIGH;
        6, 7, 8: req_mode[s] = READY_RANDOM;
        default: req_mode[s] = holds ? READY_LOW : READY_RANDOM;
      endcase
      req_percent[s] = rand_range(15, 90);
      latency_min[s] = rand_range(0, 10);
      latency_max[s] = latency_min[s] + rand_range(0, 40);
      shuffle[s] = chance(50);
      rsp_gap_percent[s] = chance(30) ? rand_range(10, 60) : 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      case (rand_range(0, 9))
        0, 1, 2, 3, 4, 5: rd_mode[p] = READY_HIGH;
        6, 7, 8: rd_mode[p] = READY_RANDOM;
        default: rd_mode[p] = holds ? READY_LOW : READY_RANDOM;
      endcase
      rd_percent[p] = rand_range(15, 90);
      write_percent[p] = rand_range(10, 70);
      shared_percent[p] = rand_range(0, 30);
      gap_percent[p] = rand_range(0, 50);
      gap_max[p] = rand_range(1, 20);
      pause_percent[p] = rand_range(0, 30);
      pause_max[p] = rand_range(1, 30);
      partial_enables[p] = chance(50);
    end
  endfunction

  // Drop every request not yet sent, as a shader does when the fabric resets under it.
  function automatic void abandon_traffic();
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = STREAM_OFF;
      issue_q[p].delete();
      flit_index[p] = 0;
      flush[p] = 1'b1;
    end
  endfunction

  function automatic void open_window(input int delay, input int length);
    window_start = cycle + delay;
    window_end = window_start + length;
    for (int p = 0; p < PORTS; p++) begin
      window_beats[p] = 0;
      window_flits[p] = 0;
    end
  endfunction

  function automatic void arm_window(input int length);
    first_request = -1;
    window_start = -1;
    window_end = -1;
    window_length = length;
    for (int p = 0; p < PORTS; p++) begin
      window_beats[p] = 0;
      window_flits[p] = 0;
    end
  endfunction

  task automatic wait_window_end();
    while (window_end < 0 || cycle < window_end) @(posedge clk);
  endtask

  // tests
  task automatic start_run();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(24);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_cycles(8);
    reg_monitor = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "after reset");
  endtask

  task automatic all_ports_reading(input string label, output real bytes, output real least);
    longint total;
    longint fewest;
    arm_window(WINDOW_CYCLES);
    for (int p = 0; p < PORTS; p++) stream[p] = STREAM_READ;
    wait_window_end();
    stop_streams();
    drain(label);
    total = 0;
    fewest = window_beats[0];
    for (int p = 0; p < PORTS; p++) begin
      total += window_beats[p];
      if (window_beats[p] < fewest) fewest = window_beats[p];
    end
    bytes = real'(total) * 16.0 / real'(WINDOW_CYCLES);
    least = real'(fewest) / real'(WINDOW_CYCLES);
    // The targets are judged from the figures. This floor only catches a fabric that has stopped streaming.
    if (bytes < 0.9 * 64.0 || least < 0.9 * 0.5)
      fail($sformatf("%s: %0d beats in the window, least %0d on one port, under 90%% of the target", label, total, fewest));
  endtask

  task automatic test_workload();
    real bytes;
    real least;
    real late_bytes;
    real late_least;
    default_models();
    fixed_latency(8);
    all_ports_reading("workload", bytes, least);
    $display("FIGURE all_port_read_bytes_per_cycle %.3f", bytes);
    $display("FIGURE all_port_min_beats_per_cycle %.3f", least);
    $display("FIGURE window_start_ns %.3f", window_start_time);
    $display("FIGURE window_end_ns %.3f", window_end_time);
    expect_idle_status("workload");

    // the same load with reservations asked only after 15 waiting cycles
    reg_write_word(REG_RESERVE, 32'h0000_FFFF);
    all_ports_reading("workload with RESERVE FFFF", late_bytes, late_least);
    $display("workload: %.3f B per cycle (least %.3f beats on a port) with RESERVE at 4444, %.3f B (least %.3f) at FFFF",
             bytes, least, late_bytes, late_least);
    reg_write_word(REG_RESERVE, RESERVE_RESET);
    expect_idle_status("workload with RESERVE FFFF");
  endtask

  task automatic test_lone_read();
    real lone;
    real paired;
    int port;
    int waited;
    default_models();
    fixed_latency(8);
    arm_window(WINDOW_CYCLES);
    stream[0] = STREAM_READ;
    wait_window_end();
    stop_streams();
    drain("lone read");
    lone = real'(window_beats[0]) / real'(WINDOW_CYCLES);
    $display("FIGURE lone_port_beats_per_cycle %.3f", lone);
    if (lone < 0.99) fail($sformatf("lone read: sh0 receives %.3f beats per cycle, target 1.0", lone));

    // DR1: both ring sides complete a sector for one port in the same cycle
    for (int i = 0; i < 2; i++) begin
      port = i == 0 ? 0 : 5;
      paired_starts = 0;
      pair_lock = 1'b1;
      stream_index[port] = 0;
      stream[port] = STREAM_PAIRS;
      open_window(300, 2000);
      wait_window_end();
      stop_streams();
      pair_lock = 1'b0;
      drain("paired answers");
      paired = real'(window_beats[port]) / 2000.0;
      $display("sh%0d with slices answering in pairs: %.3f beats per cycle, %0d paired sector starts", port, paired, paired_starts);
      if (paired_starts < 200) fail($sformatf("DR1: only %0d paired sector starts for sh%0d", paired_starts, port));
      if (paired < lone - 0.02) fail($sformatf("DR1: sh%0d reads %.3f beats per cycle when slice pairs answer together, %.3f alone", port, paired, lone));
    end

    // DR13: every slice holds its answers, then releases them together
    for (int i = 0; i < 2; i++) begin
      port = i == 0 ? 0 : 5;
      for (int s = 0; s < SLICES; s++) rsp_stop[s] = 1'b1;
      for (int k = 0; k < ROB_ENTRIES; k++) issue_read(port, stream_address(port, 40'h8000 + longint'(k)));
      waited = 0;
      while ((issue_q[port].size() != 0 || awaiting.size() != 0) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (issue_q[port].size() != 0 || awaiting.size() != 0)
        fail($sformatf("DR13: sh%0d has %0d reads not at a slice with the answers held", port, issue_q[port].size() + awaiting.size()));
      for (int s = 0; s < SLICES; s++) rsp_stop[s] = 1'b0;
      drain("DR13", 3000);
    end
    expect_idle_status("lone read");
  endtask

  task automatic test_latency();
    bit [39:0] addr;
    default_models();
    fixed_latency(2);
    measure_latency = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        addr = slice_address(p, s, s);
        issue_read(p, addr);
        drain("latency read");
        wait_cycles(4);
        issue_write(p, addr, random_sector(), '1);
        drain("latency write");
        wait_cycles(4);
        issue_read(p, addr);
        drain("latency read after write");
        wait_cycles(4);
      end
    end
    measure_latency = 1'b0;
    if (request_latency_max < 0 || read_latency_max < 0) fail("latency: nothing was measured");
    $display("FIGURE request_latency_cycles %0d", request_latency_max);
    $display("FIGURE read_latency_cycles %0d", read_latency_max);
    if (request_latency_max > 9) fail($sformatf("latency: request latency %0d cycles, target at most 9", request_latency_max));
    if (read_latency_max > 13) fail($sformatf("latency: read latency %0d cycles, target at most 13", read_latency_max));
    expect_idle_status("latency");
  endtask

  task automatic test_lone_write();
    default_models();
    fixed_latency(4);
    arm_window(4000);
    partial_enables[0] = 1'b1;
    stream[0] = STREAM_WRITE;
    wait_window_end();
    stop_streams();
    drain("lone write");
    $display("FIGURE lone_port_write_flits_per_cycle %.3f", real'(window_flits[0]) / 4000.0);
    readback("lone write");
    expect_idle_status("lone write");
  endtask

  task automatic test_ordering();
    bit [39:0] addr;
    bit [34:0] sector;
    bit [255:0] original;
    bit [255:0] data1;
    bit [255:0] data6;
    bit [31:0] enables1;
    bit [31:0] enables6;
    bit [255:0] order16;
    bit [255:0] order61;
    int port;
    default_models();
    make_pools(32, 8);
    for (int s = 0; s < SLICES; s++) begin
      latency_min[s] = 0;
      latency_max[s] = 6;
    end

    // one port, one address
    for (int i = 0; i < 4; i++) begin
      port = i * 2 + (i % 2);
      for (int round = 0; round < 6; round++) begin
        for (int s = 0; s < SLICES; s++) begin
          addr = slice_address(port, round, s);
          case (round % 3)
            0: begin
              issue_write(port, addr, random_sector(), '1);
              issue_read(port, addr);
            end
            1: begin
              issue_read(port, addr);
              issue_write(port, addr, random_sector(), 32'(rand64()));
              issue_read(port, addr);
            end
            default: begin
              issue_write(port, addr, random_sector(), 32'(rand64()));
              issue_write(port, addr, random_sector(), 32'(rand64()));
              issue_read(port, addr);
              issue_write(port, addr, random_sector(), '1);
              issue_read(port, addr);
            end
          endcase
        end
      end
    end
    drain("one port, one address");

    // reads to different slices answered out of order
    latency_min = '{60, 0, 30, 5};
    latency_max = '{60, 0, 30, 5};
    stream[3] = STREAM_READ;
    stream[4] = STREAM_READ;
    wait_cycles(600);
    stop_streams();
    drain("slices answering out of order");

    // shuffled answers under a mix on every port
    for (int s = 0; s < SLICES; s++) begin
      shuffle[s] = 1'b1;
      latency_min[s] = 0;
      latency_max[s] = 40;
    end
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = STREAM_MIX;
      write_percent[p] = 40;
      partial_enables[p] = 1'b1;
      gap_percent[p] = 20;
      gap_max[p] = 3;
    end
    wait_cycles(1500);
    stop_streams();
    drain("shuffled answers");
    readback("shuffled answers");

    // two ports, one address
    for (int round = 0; round < 12; round++) begin
      addr = with_junk(shared_pool[round % shared_pool.size()]);
      sector = addr[39:5];
      original = memory_read(sector);
      data1 = random_sector();
      data6 = random_sector();
      enables1 = round % 2 == 0 ? 32'hFFFF_FFFF : 32'(rand64());
      enables6 = 32'(rand64());
      issue_write(1, addr, data1, enables1, 1'b1);
      issue_read(6, addr, 1'b1);
      issue_write(6, addr, data6, enables6, 1'b1);
      issue_read(1, addr, 1'b1);
      drain("two ports, one address");
      order16 = merge(merge(original, {enables1[15:0], data1[127:0]}, {enables1[31:16], data1[255:128]}),
                      {enables6[15:0], data6[127:0]}, {enables6[31:16], data6[255:128]});
      order61 = merge(merge(original, {enables6[15:0], data6[127:0]}, {enables6[31:16], data6[255:128]}),
                      {enables1[15:0], data1[127:0]}, {enables1[31:16], data1[255:128]});
      if (memory_read(sector) != order16 && memory_read(sector) != order61)
        fail($sformatf("two ports, one address: sector %h holds neither order of the two writes", sector));
      golden[sector] = memory_read(sector);
      issue_read(3, addr);
      drain("read after two ports met");
    end
    expect_idle_status("ordering");
  endtask

  task automatic test_backpressure();
    bit [31:0] status;
    default_models();
    make_pools(48, 12);
    junk_idle = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      latency_min[s] = 0;
      latency_max[s] = 20;
      shuffle[s] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = STREAM_MIX;
      write_percent[p] = 40;
      shared_percent[p] = 10;
      partial_enables[p] = 1'b1;
      gap_percent[p] = 20;
      gap_max[p] = 4;
      pause_percent[p] = 10;
      pause_max[p] = 6;
    end

    // random stalls at both ends
    for (int s = 0; s < SLICES; s++) begin
      req_mode[s] = READY_RANDOM;
      req_percent[s] = 50;
    end
    for (int p = 0; p < PORTS; p++) begin
      rd_mode[p] = READY_RANDOM;
      rd_percent[p] = 50;
    end
    wait_cycles(1500);

    // one slice stalled for a long time
    for (int s = 0; s < SLICES; s++) req_mode[s] = READY_HIGH;
    for (int p = 0; p < PORTS; p++) rd_mode[p] = READY_HIGH;
    req_mode[2] = READY_LOW;
    wait_cycles(400);
    req_mode[2] = READY_HIGH;
    wait_cycles(200);

    // one shader stops taking read data
    rd_mode[3] = READY_LOW;
    stream[3] = STREAM_READ;
    wait_cycles(600);
    if (read_q[3].size() < ROB_ENTRIES || read_q[3].size() > READ_LIMIT)
      fail($sformatf("sh3 holds %0d reads with sh3_rd_ready low, expected %0d to %0d", read_q[3].size(), ROB_ENTRIES, READ_LIMIT));
    reg_read_word(REG_STATUS, status);
    if (status[3] !== 1'b1 || status[8] !== 1'b0 || status[31:9] !== '0)
      fail($sformatf("STATUS %h while sh3 holds reads, expected bit 3 set and bit 8 clear", status));
    rd_mode[3] = READY_HIGH;
    stream[3] = STREAM_MIX;
    wait_cycles(300);

    // short random stalls
    for (int s = 0; s < SLICES; s++) begin
      req_mode[s] = READY_RANDOM;
      req_percent[s] = 85;
      rsp_gap_percent[s] = 40;
    end
    for (int p = 0; p < PORTS; p++) begin
      rd_mode[p] = READY_RANDOM;
      rd_percent[p] = 85;
    end
    wait_cycles(1000);

    stop_streams();
    default_models();
    drain("back-pressure");
    readback("back-pressure");
    expect_idle_status("back-pressure");
  endtask

  task automatic test_credit_moves();
    default_models();
    fixed_latency(2);

    // DR6: limits moved inside group 0 while slice 1 holds its queue full
    req_mode[1] = READY_LOW;
    for (int p = 0; p < 4; p++) begin
      stream[p] = STREAM_SLICE;
      stream_slice[p] = 1;
      write_percent[p] = 50;
      partial_enables[p] = 1'b1;
    end
    wait_cycles(300);
    reg_write_word(REG_CREDIT + 8'd0, 32'h0000_8838);
    reg_write_word(REG_CREDIT + 8'd1, 32'h0000_88D8);
    reg_expect(REG_CREDIT + 8'd0, 32'h0000_8838, "DR6");
    reg_expect(REG_CREDIT + 8'd1, 32'h0000_88D8, "DR6");
    wait_cycles(200);
    reg_write_word(REG_CREDIT + 8'd2, 32'h0000_8808);
    reg_write_word(REG_CREDIT + 8'd3, 32'h0000_88F8);
    wait_cycles(100);
    req_mode[1] = READY_RANDOM;
    req_percent[1] = 30;
    wait_cycles(300);
    reg_write_word(REG_CREDIT + 8'd0, 32'h0000_88F8);
    reg_write_word(REG_CREDIT + 8'd1, 32'h0000_8838);
    req_mode[1] = READY_LOW;
    wait_cycles(200);
    req_mode[1] = READY_HIGH;
    wait_cycles(200);
    stop_streams();
    drain("DR6");
    readback("DR6");
    for (int p = 0; p < 4; p++) reg_write_word(REG_CREDIT + 8'(p), CREDIT_RESET);

    // DR7: limits below three and above the queue depth
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        case (round)
          0: reg_write_word(REG_CREDIT + 8'(p), 32'h0000_0000);
          1: reg_write_word(REG_CREDIT + 8'(p), 32'h0000_2222);
          2: reg_write_word(REG_CREDIT + 8'(p), 32'h0000_FFFF);
          default: reg_write_word(REG_CREDIT + 8'(p), 32'h0000_2F19);
        endcase
      end
      for (int p = 0; p < PORTS; p++) begin
        case (round)
          0: reg_expect(REG_CREDIT + 8'(p), 32'h0000_0000, "DR7");
          1: reg_expect(REG_CREDIT + 8'(p), 32'h0000_2222, "DR7");
          2: reg_expect(REG_CREDIT + 8'(p), 32'h0000_FFFF, "DR7");
          default: reg_expect(REG_CREDIT + 8'(p), 32'h0000_2F19, "DR7");
        endcase
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SLICES; s++) begin
          issue_write(p, slice_address(p, 40 + round, s), random_sector(), 32'(rand64()));
          issue_write(p, slice_address(p, 44 + round, s), random_sector(), '1);
          issue_read(p, slice_address(p, 40 + round, s));
        end
      end
      drain($sformatf("DR7 round %0d", round), 5000);
    end
    for (int p = 0; p < PORTS; p++) reg_write_word(REG_CREDIT + 8'(p), CREDIT_RESET);
    readback("DR7");
  endtask

  // Each port's slice 0, 1, 2 or 3 (its index modulo four) gets a limit of three.
  task automatic test_slice_limits();
    int ids [PORTS][4];
    int held;
    int limited;
    int stalled;
    default_models();
    fixed_latency(2);
    for (int p = 0; p < PORTS; p++) begin
      limited = p % 4;
      reg_write_word(REG_CREDIT + 8'(p), (CREDIT_RESET & ~(32'hF << (4 * limited))) | (32'h3 << (4 * limited)));
    end

    // one write in flight and one in the request queue
    for (int s = 0; s < SLICES; s++) req_mode[s] = READY_LOW;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) ids[p][i] = new_request(p, 1'b1, 1'b0, slice_address(p, 50 + i, p % 4), 0, 0, random_sector(), '1);
    end
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      held = 0;
      for (int i = 0; i < 4; i++) if (done_cycle.exists(ids[p][i])) held++;
      if (held < 1 || held > 2)
        fail($sformatf("sh%0d took %0d writes for stalled slice %0d at a limit of 3 flits, expected one sent and one queued", p, held, p % 4));
    end
    for (int s = 0; s < SLICES; s++) req_mode[s] = READY_HIGH;
    drain("writes at a limit of three");

    // reads filling a stalled slice's limit hold up no write for another slice
    for (int half = 0; half < 2; half++) begin
      for (int s = 0; s < SLICES; s++) req_mode[s] = s / 2 == half ? READY_HIGH : READY_LOW;
      for (int p = 0; p < PORTS; p++) begin
        if ((p % 4) / 2 == half) begin
          stalled = (p + 2) % 4;
          for (int i = 0; i < 8; i++) issue_read(p, slice_address(p, 54 + i, stalled));
          ids[p][0] = new_request(p, 1'b1, 1'b0, slice_address(p, 62, p % 4), 0, 0, random_sector(), '1);
        end
      end
      wait_cycles(100);
      for (int p = 0; p < PORTS; p++) begin
        if ((p % 4) / 2 == half && (!accept_cycle.exists(ids[p][0]) || awaiting.exists(ids[p][0])))
          fail($sformatf("sh%0d: write for slice %0d waited behind eight reads for stalled slice %0d", p, p % 4, (p + 2) % 4));
      end
      for (int s = 0; s < SLICES; s++) req_mode[s] = READY_HIGH;
      drain("writes behind a stalled slice");
    end

    for (int p = 0; p < PORTS; p++) reg_write_word(REG_CREDIT + 8'(p), CREDIT_RESET);
    readback("slice limits");
  endtask

  task automatic test_hash_changes();
    bit [39:0] addr;
    default_models();
    for (int s = 0; s < SLICES; s++) begin
      latency_min[s] = 0;
      latency_max[s] = 12;
    end

    // each hash select
    for (int h = 0; h < 4; h++) begin
      reg_write_word(REG_HASH, 32'(h));
      reg_expect(REG_HASH, 32'(h), "HASH");
      wait_cycles(HASH_SETTLE + 2);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 12; i++) begin
          addr = random_address(p);
          if (i % 3 == 0) issue_write(p, addr, random_sector(), 32'(rand64()));
          issue_read(p, addr);
        end
      end
      drain($sformatf("hash select %0d", h));
    end

    // hash select changed with requests in flight
    reg_write_word(REG_HASH, 32'd0);
    wait_cycles(HASH_SETTLE + 2);
    for (int p = 0; p < PORTS; p++) begin
      stable_pool[p].delete();
      for (int i = 0; i < 16; i++) begin
        addr = random_address(p);
        stable_pool[p].push_back(addr);
        issue_write(p, addr, random_sector(), '1);
      end
    end
    drain("stable sectors");
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = STREAM_FRESH;
      stream_index[p] = 0;
      gap_percent[p] = 10;
      gap_max[p] = 3;
    end
    for (int h = 1; h <= 4; h++) begin
      wait_cycles(150);
      reg_write_word(REG_HASH, 32'(h % 4));
    end
    wait_cycles(150);
    stop_streams();
    drain("hash select changes");
    readback("hash select changes");
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] credit [PORTS];
    bit [7:0] unmapped [10];
    default_models();
    make_pools(32, 8);

    // reset values and the unmapped space
    expect_reset_config("reset value");
    reg_expect(REG_STATUS, STATUS_IDLE, "reset value");
    unmapped = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h10, 8'h11, 8'h3F, 8'h80, 8'hFE, 8'hFF};
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'd0, "unmapped index");

    // read-only and unmapped writes
    reg_write_word(REG_ID, 32'hFFFF_FFFF);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, STATUS_IDLE, "STATUS after a write");
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'd0, "unmapped index after a write");
    expect_reset_config("after writes to read-only and unmapped indices");

    // every writable register
    for (int round = 0; round < 3; round++) begin
      value = round == 0 ? 32'hFFFF_FFFF : 32'(rand64());
      reg_write_word(REG_HASH, value);
      reg_expect(REG_HASH, value & 32'h3, "HASH");
      value = round == 0 ? 32'hFFFF_FFFF : 32'(rand64());
      reg_write_word(REG_RESERVE, value);
      reg_expect(REG_RESERVE, value & 32'hFFFF, "RESERVE");
      for (int p = 0; p < PORTS; p++) begin
        credit[p] = round == 0 ? 32'hFFFF_FFFF : 32'(rand64());
        reg_write_word(REG_CREDIT + 8'(p), credit[p]);
        credit[p] = credit[p] & 32'hFFFF;
      end
      for (int p = 0; p < PORTS; p++) reg_expect(REG_CREDIT + 8'(p), credit[p], "CREDIT_LIMIT");
      reg_write_word(REG_HASH, 32'd0);
      reg_write_word(REG_RESERVE, RESERVE_RESET);
      for (int p = 0; p < PORTS; p++) reg_write_word(REG_CREDIT + 8'(p), CREDIT_RESET);
    end
    expect_reset_config("restored");

    // accesses in mid-traffic
    for (int s = 0; s < SLICES; s++) begin
      latency_min[s] = 0;
      latency_max[s] = 12;
      shuffle[s] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = STREAM_MIX;
      write_percent[p] = 30;
      shared_percent[p] = 10;
      partial_enables[p] = 1'b1;
    end
    for (int round = 0; round < 8; round++) begin
      value = 32'(rand64()) & 32'hFFFF;
      reg_write_word(REG_CREDIT + 8'(round), value);
      reg_expect(REG_CREDIT + 8'(round), value, "CREDIT_LIMIT in mid-traffic");
      value = 32'(rand64()) & 32'hFFFF;
      reg_write_word(REG_RESERVE, value);
      reg_expect(REG_RESERVE, value, "RESERVE in mid-traffic");
      reg_expect(REG_ID, ID_VALUE, "ID in mid-traffic");
      reg_read_word(REG_STATUS, status);
      if (status[31:9] !== '0 || status[8] !== (status[7:0] == 8'd0))
        fail($sformatf("STATUS %h in mid-traffic is not consistent", status));
    end
    stop_streams();
    drain("registers in mid-traffic");
    expect_idle_status("registers in mid-traffic");
    reg_write_word(REG_RESERVE, RESERVE_RESET);
    for (int p = 0; p < PORTS; p++) reg_write_word(REG_CREDIT + 8'(p), CREDIT_RESET);
    readback("registers in mid-traffic");

    // busy bits
    default_models();
    rd_mode[3] = READY_LOW;
    for (int i = 0; i < 8; i++) issue_read(3, stream_address(3, i));
    wait_cycles(150);
    reg_expect(REG_STATUS, 32'h0000_0008, "STATUS with sh3 holding read data");
    rd_mode[3] = READY_HIGH;
    drain("sh3 released");
    req_mode[2] = READY_LOW;
    issue_write(6, slice_address(6, 0, 2), random_sector(), '1);
    wait_cycles(150);
    reg_expect(REG_STATUS, 32'h0000_0040, "STATUS with a write of sh6 held at slice 2");
    req_mode[2] = READY_HIGH;
    drain("slice 2 released");
    expect_idle_status("busy bits");

    test_credit_moves();
    test_slice_limits();
    test_hash_changes();
    expect_idle_status("registers");
    status_last_beat_held();
  endtask

  // Each port writes to a slice that takes the header and beat 0 and then holds beat 1.
  task automatic status_last_beat_held();
    int slice;
    int waited;
    default_models();
    for (int p = 0; p < PORTS; p++) begin
      slice = (p + 1) % SLICES;
      stall_before_beat1[slice] = 1'b1;
      issue_write(p, slice_address(p, 3, slice), random_sector(), '1);
      waited = 0;
      while ((rx_state[slice] != 2 || sl_req_valid[slice] !== 1'b1) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (rx_state[slice] != 2 || sl_req_valid[slice] !== 1'b1)
        fail($sformatf("beat 1 of a write of sh%0d is not waiting at sl%0d_req", p, slice));
      wait_cycles(20);
      reg_expect(REG_STATUS, 32'd1 << p, $sformatf("STATUS with beat 1 of a write of sh%0d waiting at sl%0d_req", p, slice));
      if (rx_state[slice] != 2 || sl_req_valid[slice] !== 1'b1)
        fail($sformatf("beat 1 of a write of sh%0d left sl%0d_req while it was held", p, slice));
      stall_before_beat1[slice] = 1'b0;
      drain("beat 1 released");
      expect_idle_status($sformatf("beat 1 of sh%0d taken by slice %0d", p, slice));
    end
    readback("beat 1 held");
  endtask

  // A request presented together with the release, held by the shader until ready rises.
  function automatic void present_now(input int port, input int id);
    sh_req_flit[port] = requests[id].header;
    sh_req_valid[port] = 1'b1;
  endfunction

  task automatic test_reset();
    int delays [6];
    int lengths [6];
    int ids [PORTS];
    int waited;
    bit span_done;
    bit first_write;
    bit [31:0] first_value;
    bit [31:0] reserve;
    bit [31:0] credit [PORTS];
    default_models();
    make_pools(32, 8);
    reset_in_flight();

    // reset lengths in clk cycles, 0 for a pulse that no rising edge sees
    delays = '{0, 2, 4, 7, 11, 1};
    lengths = '{16, 1, 0, 16, 1, 0};
    for (int round = 0; round < 6; round++) begin
      // configuration the reset must clear
      reg_write_word(REG_HASH, 32'd3);
      reg_write_word(REG_RESERVE, 32'h0000_1357);
      reg_write_word(REG_CREDIT + 8'd3, 32'h0000_5555);
      reg_write_word(REG_CREDIT + 8'd6, 32'h0000_3F3F);
      wait_cycles(HASH_SETTLE + 2);

      // group 0 reads slice 0 while the others mix
      for (int s = 0; s < SLICES; s++) begin
        latency_min[s] = 0;
        latency_max[s] = s == 0 ? 2 : 20;
        shuffle[s] = s != 0;
        req_mode[s] = round % 2 == 1 ? READY_RANDOM : READY_HIGH;
        req_percent[s] = 60;
      end
      for (int p = 0; p < PORTS; p++) begin
        stream[p] = p < 4 ? STREAM_SLICE : STREAM_MIX;
        stream_slice[p] = 0;
        write_percent[p] = p < 4 ? 20 : 40;
        shared_percent[p] = 10;
        partial_enables[p] = 1'b1;
      end
      wait_cycles(300);

      // assert the reset a few cycles after a beat 0 left slice 0
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (last_beat0[0] != cycle && waited < 1000);
      if (last_beat0[0] != cycle) fail("reset: slice 0 sent no sector before the reset");
      repeat (delays[round]) @(negedge clk);
      if (lengths[round] == 0) begin
        @(posedge clk);
        #0.1;
      end else begin
        #0.21;
      end
      rst_n = 1'b0;
      abandon_traffic();
      golden = memory;
      written.delete();
      for (int p = 0; p < 4; p++) ids[p] = new_request(p, 1'b0, 1'b0, slice_address(p, rand_range(0, 31), 0), 0, 0, '0, '0);
      span_done = 1'b1;
      if (round == 0) begin
        span_done = 1'b0;
        ack_forbidden = 1'b1;
        fork
          begin
            wait_cycles(3);
            reg_write_word(REG_RESERVE, 32'h0000_2468);
            span_done = 1'b1;
          end
        join_none
      end
      if (lengths[round] == 0) #0.3;
      else repeat (lengths[round]) @(negedge clk);

      // release, with new reads and a register access in the first cycle after it
      ack_forbidden = 1'b0;
      rst_n = 1'b1;
      release_cycle = cycle;
      for (int p = 4; p < PORTS; p++) begin
        ids[p] = new_request(p, 1'b0, 1'b0, slice_address(p, rand_range(0, 31), 0), 0, 0, '0, '0);
        present_now(p, ids[p]);
      end
      reserve = round == 0 ? 32'h0000_2468 : RESERVE_RESET;
      if (round != 0) begin
        span_done = 1'b0;
        first_write = round % 2 == 1;
        first_value = 32'h0000_0246 + 32'h0000_1000 * 32'(round);
        if (first_write) reserve = first_value;
        fork
          begin
            bit [31:0] data;
            @(posedge reg_clk);
            #0.1;
            if (first_write) begin
              reg_op(REG_OP_NOW, 1'b1, REG_RESERVE, first_value, data);
            end else begin
              reg_op(REG_OP_NOW, 1'b0, REG_HASH, 32'd0, data);
              if (data !== 32'd0) fail($sformatf("reset: HASH reads %h in the first access after a fabric reset", data));
            end
            span_done = 1'b1;
          end
        join_none
      end
      wait_cycles(10);
      for (int p = 0; p < PORTS; p++) if (accept_cycle.exists(ids[p])) $display("reset round %0d: sh%0d took its first request at edge %0d after the release", round, p, accept_cycle[ids[p]] - release_cycle);
      for (int p = 0; p < PORTS; p++) begin
        if (!accept_cycle.exists(ids[p])) fail($sformatf("reset: sh%0d took no request within 10 cycles of the release", p));
        else if (accept_cycle[ids[p]] - release_cycle > READY_EDGES)
          fail($sformatf("reset: sh%0d took its first request %0d edges after the release", p, accept_cycle[ids[p]] - release_cycle));
      end
      drain("first reads after the reset");
      waited = 0;
      while (!span_done && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      credit = '{default: CREDIT_RESET};
      expect_config(32'd0, reserve, credit, $sformatf("after a fabric reset of %0d cycles", lengths[round]));
      if (reserve != RESERVE_RESET) reg_write_word(REG_RESERVE, RESERVE_RESET);

      // traffic after the reset
      for (int p = 0; p < PORTS; p++) stream[p] = STREAM_MIX;
      wait_cycles(200);
      stop_streams();
      default_models();
      drain("traffic after the reset");
    end
    readback("reset");
    expect_idle_status("reset");
    reg_held_across_reset();
    reads_across_reset();
    reset_between_beats();
    reset_read_phases();
  endtask

  // A register read whose handshake spans a fabric reset of three cycles, with rst_n
  // falling offset ns after reg_req rises. Shaders drop their traffic at the reset.
  task automatic read_across_reset(input bit [7:0] addr, input real offset, output bit [31:0] data, output realtime ack_delay);
    realtime fell;
    ack_mark = ack_rises;
    fell = 0.0;
    fork
      reg_read_word(addr, data);
      begin
        @(posedge reg_req);
        #(offset);
        rst_n = 1'b0;
        fell = $realtime;
        abandon_traffic();
        golden = memory;
        written.delete();
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    ack_delay = ack_first_time - fell;
  endtask

  // The reset is swept over the time the read spends in the fabric and on its way back, so
  // some points catch the acknowledge in the reg_clk synchronizer. ID is read with the
  // fabric idle, and RESERVE, set away from its reset value, in mid-traffic.
  task automatic reads_across_reset();
    bit [7:0] addr;
    bit [31:0] value_before;
    bit [31:0] value_after;
    bit [31:0] data;
    realtime delay;
    realtime earliest;
    realtime latest;
    int late;
    int earlier;
    int neither;
    int twice;
    default_models();
    make_pools(32, 8);
    for (int kind = 0; kind < 2; kind++) begin
      addr = kind == 0 ? REG_ID : REG_RESERVE;
      value_after = kind == 0 ? ID_VALUE : RESERVE_RESET;
      late = 0;
      earlier = 0;
      neither = 0;
      twice = 0;
      earliest = 1000.0;
      latest = -1000.0;
      for (int point = 0; point <= 30; point++) begin
        value_before = value_after;
        if (kind == 1) begin
          for (int p = 0; p < PORTS; p++) begin
            stream[p] = STREAM_MIX;
            write_percent[p] = 30;
          end
          wait_cycles(40);
          value_before = 32'h0000_1300 + 32'(point);
          reg_write_word(REG_RESERVE, value_before);
        end
        read_across_reset(addr, 10.0 + 0.5 * point, data, delay);
        if (delay > 0.0) begin
          late++;
          if (delay < earliest) earliest = delay;
          if (delay > latest) latest = delay;
        end
        if (data === value_before && value_before !== value_after) earlier++;
        if (data !== value_before && data !== value_after) begin
          neither++;
          fail($sformatf("register %h reads %h across a fabric reset %.1f ns after reg_req rose, expected %h or %h",
                         addr, data, 10.0 + 0.5 * point, value_before, value_after));
        end
        wait_cycles(10);
        if (ack_rises - ack_mark > 1) twice++;
      end
      $display("reads across a fabric reset, register %h: %0d of 31 points with reg_ack rising after rst_n fell (%.3f to %.3f ns after), %0d returning the value from before the reset, %0d with a word neither before nor after it, %0d acknowledged twice",
               addr, late, earliest, latest, earlier, neither, twice);
      if (late == 0) fail($sformatf("reads across a fabric reset, register %h: reg_ack never rose after rst_n fell", addr));
    end
    default_models();
    drain("reads across a fabric reset");
    readback("reads across a fabric reset");
    expect_idle_status("reads across a fabric reset");
  endtask

  // A fabric reset between the two beats of a sector. The slice, reset with the block,
  // drops beat 1 as rst_n falls, at three points of the cycle after beat 0.
  task automatic reset_between_beats();
    int port;
    int slice;
    int waited;
    default_models();
    fixed_latency(2);
    rsp_drop_at_reset = 1'b1;
    for (int point = 0; point < 3; point++) begin
      port = point * 3;
      slice = point + 1;
      issue_read(port, slice_address(port, 5, slice));
      waited = 0;
      do begin
        @(posedge clk);
        #0.05;
        waited++;
      end while (last_beat0[slice] != cycle && waited < 200);
      if (last_beat0[slice] != cycle) fail($sformatf("reset between beats: sl%0d sent no beat 0", slice));
      else if (sl_rsp_valid[slice] !== 1'b1 || sl_rsp_flit[slice][137] !== 1'b1)
        fail($sformatf("reset between beats: sl%0d does not present beat 1", slice));
      #(0.35 * point);
      rst_n = 1'b0;
      abandon_traffic();
      golden = memory;
      written.delete();
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      release_cycle = cycle;
      wait_cycles(8);
      issue_read(port, slice_address(port, 5, slice));
      issue_read(port, slice_address(port, 6, (slice + 1) % SLICES));
      drain("reads after a reset between beats");
    end
    rsp_drop_at_reset = 1'b0;
    expect_idle_status("reset between beats");
  endtask

  function automatic longint to_ps(input realtime value);
    return longint'($rtoi(value * 1000.0 + 0.5));
  endfunction

  // Delays the next reg_clk rise so that it comes phase_ps after a rising edge of clk, and
  // gives its time. It must not be called at a reg_clk rise, so it waits 100 ps first.
  task automatic place_reg_clk(input int phase_ps, output longint rise_ps);
    longint period_ps;
    longint next_ps;
    longint offset_ps;
    #0.1;
    period_ps = clk_high_ps + clk_low_ps;
    next_ps = to_ps(reg_clk_rise_time) + 5000;
    offset_ps = ((next_ps - to_ps(clk_rise_time) - phase_ps) % period_ps + period_ps) % period_ps;
    reg_clk_shift_ps = int'((period_ps - offset_ps) % period_ps);
    rise_ps = next_ps + reg_clk_shift_ps;
  endtask

  // A read of RESERVE, written away from its reset value, is raised on a reg_clk edge at a
  // given phase after clk edge K, and rst_n is low from 200 ps after edge K+13 to 200 ps after
  // edge K+16. A fabric that performed the request again after its reset would reload its read
  // data on a clk edge that crosses the reg_clk edge taking the word somewhere in a sweep of
  // one clk period, so the word taken on that edge must not differ between neighbouring phases.
  task automatic reset_read_phases();
    localparam int STEP_PS = 4;
    localparam bit [31:0] WRITTEN = 32'h0000_1234;
    longint period_ps;
    longint raise_ps;
    longint clk_edge_ps;
    longint fall_ps;
    longint rise_ps;
    int steps;
    int old_words;
    int new_words;
    int flips;
    int edge_number;
    int last_edge_number;
    int first_edge;
    int last_edge;
    bit [31:0] word;
    bit [31:0] last_word;
    bit [31:0] data;
    period_ps = clk_high_ps + clk_low_ps;
    steps = 0;
    old_words = 0;
    new_words = 0;
    flips = 0;
    first_edge = 1000;
    last_edge = -1;
    last_edge_number = -1;
    last_word = '0;
    for (int phase = 0; phase < period_ps; phase += STEP_PS) begin
      reg_write_word(REG_RESERVE, WRITTEN);
      place_reg_clk(phase, raise_ps);
      reg_op(REG_OP_RAISE, 1'b0, REG_RESERVE, 32'd0, data);
      if (to_ps($realtime) != raise_ps + 100)
        fail($sformatf("reset read phases: reg_req rose at %.3f ns, not 100 ps after the placed reg_clk edge at %.3f ns", $realtime, raise_ps / 1000.0));

      // three-cycle fabric reset, timed from clk edge K
      clk_edge_ps = raise_ps - phase;
      fall_ps = clk_edge_ps + 13 * period_ps + 200;
      rise_ps = clk_edge_ps + 16 * period_ps + 200;
      ack_mark = ack_rises;
      fork
        begin
          #((fall_ps - to_ps($realtime)) / 1000.0);
          rst_n = 1'b0;
          abandon_traffic();
          golden = memory;
          written.delete();
          #((rise_ps - fall_ps) / 1000.0);
          rst_n = 1'b1;
          release_cycle = cycle;
        end
        reg_op(REG_OP_WAIT_ACK, 1'b0, 8'd0, 32'd0, data);
      join
      reg_op(REG_OP_DROP, 1'b0, 8'd0, 32'd0, data);

      // word taken on the reg_clk edge that raised reg_ack
      word = reg_rdata;
      edge_number = int'((to_ps(ack_first_time) - raise_ps + 2500) / 5000);
      if (edge_number < first_edge) first_edge = edge_number;
      if (edge_number > last_edge) last_edge = edge_number;
      steps++;
      if (word === WRITTEN) old_words++;
      else if (word === RESERVE_RESET) new_words++;
      else fail($sformatf("reset read phases: RESERVE reads %h at phase %0d ps, expected %h or %h", word, phase, WRITTEN, RESERVE_RESET));
      if (edge_number == last_edge_number && word !== last_word) begin
        flips++;
        fail($sformatf("reset read phases: reg_clk edge %0d after the one that raised reg_req takes %h at phase %0d ps and %h at phase %0d ps",
                       edge_number, last_word, phase - STEP_PS, word, phase));
      end
      last_edge_number = edge_number;
      last_word = word;
    end
    $display("reset read phases: %0d phases %0d ps apart, reg_ack on reg_clk edge %0d to %0d after reg_req rose, %0d returning the value from before the reset, %0d the value after it, %0d changes between neighbouring phases",
             steps, STEP_PS, first_edge, last_edge, old_words, new_words, flips);
  endtask

  // The front end keeps the fields it took when the access started, and the fabric
  // performs that copy after its reset. The pins move to another register meanwhile.
  task automatic reg_held_across_reset();
    bit [31:0] data;
    @(negedge clk);
    #0.21;
    rst_n = 1'b0;
    ack_forbidden = 1'b1;
    reg_op(REG_OP_RAISE, 1'b1, REG_RESERVE, 32'h0000_2468, data);
    repeat (2) @(posedge reg_clk);
    #0.1;
    reg_addr = REG_CREDIT + 8'd1;
    reg_wdata = 32'h0000_1111;
    repeat (3) @(posedge reg_clk);
    @(negedge clk);
    ack_forbidden = 1'b0;
    rst_n = 1'b1;
    release_cycle = cycle;
    reg_op(REG_OP_WAIT_ACK, 1'b0, 8'd0, 32'd0, data);
    reg_op(REG_OP_DROP, 1'b0, 8'd0, 32'd0, data);
    reg_expect(REG_RESERVE, 32'h0000_2468, "write held across a fabric reset");
    reg_expect(REG_CREDIT + 8'd1, CREDIT_RESET, "write held across a fabric reset, pins moved after it started");
    reg_write_word(REG_RESERVE, RESERVE_RESET);
  endtask

  // A fabric reset with reads held at slices 1 and 3, answers waiting in the reorder
  // buffer of sh3, a write cut after its header at slice 2 and a write cut after beat 0
  // at sh5. It runs first in its run, so that sh3's reads before and after the reset
  // take the same reorder buffer tags from 0 up. Slice 2 stalls behind the cut write,
  // so sh3 reads the other three slices before the reset.
  task automatic reset_in_flight();
    bit [63:0] tags_before;
    bit [63:0] tags_after;
    int ids [$];
    int waited;
    bit [39:0] cut_address [2];
    bit [255:0] cut_data [2];
    default_models();
    fixed_latency(2);
    for (int i = 0; i < 2; i++) begin
      cut_address[i] = slice_address(5 + i, 3, 1 + i);
      cut_data[i] = random_sector();
    end

    // traffic to cut
    rsp_stop[1] = 1'b1;
    rsp_stop[3] = 1'b1;
    rd_mode[3] = READY_LOW;
    stall_in_write[2] = 1'b1;
    issue_write(6, cut_address[1], cut_data[1], '1);
    issue_write(5, cut_address[0], cut_data[0], '1, 1'b0, 0, 5000);
    for (int k = 0; k < 40; k++) issue_read(3, slice_address(3, k / 3, k % 3 == 2 ? 3 : k % 3));
    for (int p = 0; p < PORTS; p++) begin
      if (p == 3 || p == 5 || p == 6) continue;
      for (int k = 0; k < 8; k++) issue_read(p, slice_address(p, k / 4, k % 4));
    end
    stream[7] = STREAM_SLICE;
    stream_slice[7] = 0;
    waited = 0;
    while ((rx_state[2] != 1 || flit_index[5] != 2 || pend_id[1].size() == 0 || pend_id[3].size() == 0 || issue_q[3].size() != 0)
           && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (rx_state[2] != 1) fail("reset in flight: slice 2 holds no write cut after its header");
    if (flit_index[5] != 2) fail("reset in flight: sh5 has not sent the header and beat 0 of its write");
    if (pend_id[1].size() == 0 || pend_id[3].size() == 0) fail("reset in flight: slices 1 and 3 hold no reads");
    if (issue_q[3].size() != 0) fail($sformatf("reset in flight: sh3 could not send %0d of its reads", issue_q[3].size()));
    wait_cycles(40);
    if (sh_rd_valid[3] !== 1'b1) fail("reset in flight: sh3 has no read data waiting");
    tags_before = '0;
    foreach (read_q[3][i]) if (read_tag.exists(read_q[3][i])) tags_before[read_tag[read_q[3][i]][8:3]] = 1'b1;

    // reset alone, with every shader dropping what it has not sent
    @(negedge clk);
    #0.21;
    rst_n = 1'b0;
    abandon_traffic();
    golden = memory;
    written.delete();
    repeat (12) @(negedge clk);
    default_models();
    rst_n = 1'b1;
    release_cycle = cycle;

    // the cut writes again from their headers, and new reads on the same tags
    issue_write(5, cut_address[0], cut_data[0], '1);
    issue_write(6, cut_address[1], cut_data[1], '1);
    issue_read(5, cut_address[0]);
    issue_read(6, cut_address[1]);
    for (int k = 0; k < 40; k++) begin
      issue_read(3, slice_address(3, 16 + k / 4, k % 4));
      ids.push_back(next_id - 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (p == 3 || p == 5 || p == 6) continue;
      for (int k = 0; k < 8; k++) issue_read(p, slice_address(p, 16 + k / 4, k % 4));
    end
    drain("reset in flight");
    tags_after = '0;
    foreach (ids[i]) if (read_tag.exists(ids[i])) tags_after[read_tag[ids[i]][8:3]] = 1'b1;
    $display("reset in flight: sh3 had %0d reads at the slices, %0d of their tags taken again after the reset",
             $countones(tags_before), $countones(tags_before & tags_after));
    if ((tags_before & tags_after) == '0) fail("reset in flight: no reorder buffer tag of sh3 was used again after the reset");
  endtask

  task automatic test_reg_reset();
    bit [31:0] data;
    longint delivered;
    longint presented;
    int id;
    default_models();
    make_pools(32, 8);
    reg_write_word(REG_HASH, 32'd2);
    reg_write_word(REG_RESERVE, 32'h0000_3412);
    reg_write_word(REG_CREDIT + 8'd2, 32'h0000_5675);
    wait_cycles(HASH_SETTLE + 2);
    for (int s = 0; s < SLICES; s++) begin
      latency_min[s] = 0;
      latency_max[s] = 16;
      shuffle[s] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = STREAM_MIX;
      write_percent[p] = 40;
      shared_percent[p] = 10;
      partial_enables[p] = 1'b1;
    end
    wait_cycles(200);

    // reset before the acknowledge, and a write in the first cycle after it
    reg_op(REG_OP_RAISE, 1'b1, REG_CREDIT + 8'd5, 32'h0000_4321, data);
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b0;
    delivered = 0;
    for (int p = 0; p < PORTS; p++) delivered -= beats[p];
    reg_op(REG_OP_DROP, 1'b0, 8'd0, 32'd0, data);
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_op(REG_OP_NOW, 1'b1, REG_CREDIT + 8'd2, 32'h0000_1357, data);
    for (int p = 0; p < PORTS; p++) delivered += beats[p];
    if (delivered == 0) fail("register port reset: no read data reached the shaders during it");
    reg_read_word(REG_CREDIT + 8'd5, data);
    if (data != 32'h0000_4321 && data != CREDIT_RESET) fail($sformatf("CREDIT_LIMIT5 reads %h after an interrupted write of 4321", data));
    reg_write_word(REG_CREDIT + 8'd5, 32'h0000_4321);

    // reset while reg_ack is high
    reg_op(REG_OP_RAISE, 1'b1, REG_RESERVE, 32'h0000_2121, data);
    reg_op(REG_OP_WAIT_ACK, 1'b0, 8'd0, 32'd0, data);
    #0.7;
    reg_rst_n = 1'b0;
    reg_op(REG_OP_DROP, 1'b0, 8'd0, 32'd0, data);
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_op(REG_OP_NOW, 1'b0, REG_RESERVE, 32'd0, data);
    if (data !== 32'h0000_2121) fail($sformatf("RESERVE reads %h after an acknowledged write of 2121", data));

    // reset while idle, then a read in the first cycle
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_op(REG_OP_NOW, 1'b0, REG_ID, 32'd0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h in the first access after a register port reset", data));

    // configuration and traffic untouched
    reg_expect(REG_HASH, 32'd2, "after register port resets");
    reg_expect(REG_CREDIT + 8'd2, 32'h0000_1357, "after register port resets");
    reg_expect(REG_CREDIT + 8'd5, 32'h0000_4321, "after register port resets");
    reg_expect(REG_CREDIT + 8'd0, CREDIT_RESET, "after register port resets");
    wait_cycles(200);
    stop_streams();
    drain("register port reset");

    // reset with the fabric idle, then a shader read and a register read at once
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    id = new_request(1, 1'b0, 1'b0, stream_address(1, 40'h7000), 0, 0, '0, '0);
    present_now(1, id);
    presented = cycle;
    reg_op(REG_OP_NOW, 1'b0, REG_HASH, 32'd0, data);
    if (data !== 32'd2) fail($sformatf("HASH reads %h in the first access after a register port reset, expected 2", data));
    if (!accept_cycle.exists(id) || accept_cycle[id] != presented + 1)
      fail("register port reset: sh1 did not take a read presented in the first cycle after reg_rst_n rose at the next edge");
    drain("read after a register port reset");

    // test mode, where reg_rst_n acts without its synchronizer
    @(negedge clk);
    test_mode = 1'b1;
    reg_expect(REG_CREDIT + 8'd2, 32'h0000_1357, "in test mode");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_op(REG_OP_NOW, 1'b0, REG_ID, 32'd0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h in test mode in the first access after a register port reset", data));

    // fabric reset in test mode
    @(negedge clk);
    #0.21;
    rst_n = 1'b0;
    #0.1;
    if (sh_req_ready !== '0 || sh_rd_valid !== '0 || sl_req_valid !== '0 || sl_rsp_ready !== '0)
      fail($sformatf("test mode: sh_req_ready %b, sh_rd_valid %b, sl_req_valid %b, sl_rsp_ready %b as rst_n fell",
                     sh_req_ready, sh_rd_valid, sl_req_valid, sl_rsp_ready));
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge clk);
      #0.1;
      note_ready_rise(edge_number);
    end
    if (req_ready_risen !== '1 || rsp_ready_risen !== '1)
      fail($sformatf("test mode: sh_req_ready %b, sl_rsp_ready %b not yet high four cycles after rst_n rose", ~req_ready_risen, ~rsp_ready_risen));
    else check_ready_edges("in test mode");
    reg_expect(REG_HASH, 32'd0, "after a fabric reset in test mode");
    reg_expect(REG_CREDIT + 8'd2, CREDIT_RESET, "after a fabric reset in test mode");
    @(negedge clk);
    test_mode = 1'b0;

    readback("register port reset");
    expect_idle_status("register port reset");
  endtask

  task automatic test_design_review();
    longint progress [PORTS];
    default_models();

    // DR2: reservations asked at once while port 0 writes to slice 1
    reg_write_word(REG_RESERVE, 32'd0);
    reg_expect(REG_RESERVE, 32'd0, "DR2");
    for (int s = 0; s < SLICES; s++) begin
      latency_min[s] = 0;
      latency_max[s] = s == 0 || s == 3 ? 0 : 2;
    end
    stream[0] = STREAM_SLICE;
    stream_slice[0] = 1;
    write_percent[0] = 100;
    partial_enables[0] = 1'b1;
    stream[4] = STREAM_SLICE;
    stream_slice[4] = 2;
    write_percent[4] = 100;
    partial_enables[4] = 1'b1;
    for (int p = 1; p < 4; p++) begin
      stream[p] = STREAM_SLICE;
      stream_slice[p] = 3;
    end
    for (int p = 5; p < 8; p++) begin
      stream[p] = STREAM_SLICE;
      stream_slice[p] = 0;
    end
    wait_cycles(1500);
    stop_streams();
    drain("DR2");
    readback("DR2");
    reg_write_word(REG_RESERVE, RESERVE_RESET);

    // DR3: back-to-back sectors for different ports of one group from one slice
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        latency_min[s] = 0;
        latency_max[s] = 3;
        shuffle[s] = 1'b1;
      end
      for (int p = 0; p < PORTS; p++) begin
        stream[p] = STREAM_SLICE;
        stream_slice[p] = round * 2 + p / 4;
        write_percent[p] = 10;
      end
      wait_cycles(800);
      stop_streams();
      drain("DR3");
    end
    readback("DR3");

    // DR5: shader 0 pauses inside a write to slice 0
    default_models();
    for (int p = 1; p < PORTS; p++) begin
      stream[p] = STREAM_SLICE;
      stream_slice[p] = 0;
      write_percent[p] = 40;
    end
    wait_cycles(100);
    issue_write(0, slice_address(0, 7, 0), random_sector(), '1, 1'b0, 0, 500);
    while (flit_index[0] != 2) @(posedge clk);
    wait_cycles(20);
    for (int p = 1; p < PORTS; p++) progress[p] = reads_done[p] + writes_done[p];
    wait_cycles(450);
    for (int p = 1; p < PORTS; p++) begin
      progress[p] = reads_done[p] + writes_done[p] - progress[p];
      if (progress[p] < 20) fail($sformatf("DR5: sh%0d finished %0d requests while sh0 paused inside a write", p, progress[p]));
    end
    if (issue_q[0].size() == 0) fail("DR5: sh0 finished its write during the pause");
    issue_read(0, slice_address(0, 7, 0));
    wait_cycles(100);
    stop_streams();
    drain("DR5");
    readback("DR5");

    // DR7: ports waiting for a stalled slice's credits hold up no other slice
    for (int round = 0; round < SLICES; round++) begin
      default_models();
      fixed_latency(2);
      req_mode[round] = READY_LOW;
      for (int p = 0; p < PORTS; p++) begin
        stream[p] = STREAM_SLICE;
        stream_slice[p] = p % 4 == round ? round ^ 1 : round;
        write_percent[p] = p % 4 == round ? 0 : 30;
      end
      wait_cycles(100);
      for (int p = round; p < PORTS; p += 4) progress[p] = reads_done[p];
      wait_cycles(200);
      for (int p = round; p < PORTS; p += 4) begin
        progress[p] = reads_done[p] - progress[p];
        if (progress[p] < 20)
          fail($sformatf("DR7: sh%0d finished %0d reads of slice %0d while slice %0d was stalled", p, progress[p], round ^ 1, round));
      end
      stop_streams();
      req_mode[round] = READY_HIGH;
      drain("DR7");
    end
    readback("DR7");

    review_staging();
    review_reservation_laps();
    review_alternation_shares();
    review_alternation_depth();
    review_alternation_reset();
    expect_idle_status("design review");
  endtask

  // Port 0 gets held answers from all four slices at once. Ports 4 and 6 read slices 0
  // and 2 every other cycle with their own answers held, so their headers split the
  // beats of slices 1 and 3, and each ring side into P0 alternates far and near beats.
  // The release times are swept because the alignment of the two sides is not visible.
  task automatic review_staging();
    int near_delay;
    int side_delay;
    int waited;
    longint released;
    longint slowest;
    default_models();
    fixed_latency(1);
    slowest = 0;
    for (int alignment = 0; alignment < 16; alignment++) begin
      near_delay = alignment % 4;
      side_delay = alignment / 4;

      // 48 reads of port 0 held at the slices
      port_held[0] = 4'b1111;
      for (int k = 0; k < 48; k++) issue_read(0, stream_address(0, 40'h9000 + 40'(64 * alignment + k)));
      waited = 0;
      while ((issue_q[0].size() != 0 || awaiting.size() != 0) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (issue_q[0].size() != 0 || awaiting.size() != 0)
        fail($sformatf("staging: %0d reads of sh0 did not reach a slice", issue_q[0].size() + awaiting.size()));

      // headers through S1 and S3 every other cycle
      port_held[4] = 4'b0001;
      port_held[6] = 4'b0100;
      stream[4] = STREAM_SLICE;
      stream_slice[4] = 0;
      stream[6] = STREAM_SLICE;
      stream_slice[6] = 2;
      wait_cycles(12);

      // far slices first, near slices and the clockwise side later
      released = cycle;
      for (int t = 0; t < 8; t++) begin
        @(negedge clk);
        if (t == 0) port_held[0][1] = 1'b0;
        if (t == near_delay) port_held[0][0] = 1'b0;
        if (t == side_delay) port_held[0][3] = 1'b0;
        if (t == side_delay + near_delay) port_held[0][2] = 1'b0;
      end
      waited = 0;
      while (read_q[0].size() != 0 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (read_q[0].size() != 0)
        fail($sformatf("staging: sh0 still has %0d of 48 reads open 400 cycles after the release (near delay %0d, side delay %0d)",
                       read_q[0].size(), near_delay, side_delay));
      if (cycle - released > slowest) slowest = cycle - released;

      stream[4] = STREAM_OFF;
      stream[6] = STREAM_OFF;
      port_held[4] = '0;
      port_held[6] = '0;
      drain("staging", 3000);
    end
    $display("staging: sh0 took at most %0d cycles for 48 held answers", slowest);
  endtask

  // A group streams writes to a slice two hops away while the slice stop that they
  // pass holds answers for the other group. Those answers leave in the gaps that the
  // group pool leaves between writes (two in eight cycles at most) or in slots that a
  // reservation opens at a packet boundary. Reads alone fill the link, so in the last
  // phase only reservations let the answers out.
  task automatic review_reservation_laps();
    int writers;
    int readers;
    int target;
    int starved;
    int length;
    longint flits;
    real rate [3];
    for (int round = 0; round < 4; round++) begin
      default_models();
      fixed_latency(2);
      writers = round % 2 == 0 ? 0 : 4;
      readers = 4 - writers;
      case (round)
        0: begin
          target = 1;
          starved = 0;
        end
        1: begin
          target = 2;
          starved = 3;
        end
        2: begin
          target = 3;
          starved = 2;
        end
        default: begin
          target = 0;
          starved = 1;
        end
      endcase
      for (int p = writers; p < writers + 4; p++) begin
        stream[p] = STREAM_SLICE;
        stream_slice[p] = target;
        write_percent[p] = 100;
        partial_enables[p] = 1'b1;
      end
      // The interface states no latency under contention, so this bound is only generous.
      wait_limit = 200;
      wait_max = 0;
      for (int p = readers; p < readers + 4; p++) wait_checked[p] = 1'b1;

      // writes alone, then two ports and then all four read the same slice
      for (int phase = 0; phase < 3; phase++) begin
        if (phase == 1) for (int p = writers + 2; p < writers + 4; p++) write_percent[p] = 0;
        if (phase == 2) for (int p = writers; p < writers + 2; p++) write_percent[p] = 0;
        length = phase == 0 ? 2000 : 1000;
        flits = 0;
        for (int t = 0; t < length; t++) begin
          @(negedge clk);
          if (sl_req_valid[target] && sl_req_ready[target]) flits++;
          for (int p = readers; p < readers + 4; p++) begin
            if (issue_q[p].size() == 0 && read_q[p].size() < 2) issue_read(p, slice_address(p, rand_range(0, 31), starved));
          end
        end
        rate[phase] = real'(flits) / real'(length);
      end
      stop_streams();
      drain("reservation laps");
      wait_checked = '0;
      $display("reservation round %0d: slice %0d took %.3f flits per cycle of writes, %.3f with two ports reading and %.3f with reads alone, slice %0d reads returned in at most %0d cycles",
               round, target, rate[0], rate[1], rate[2], starved, wait_max);
    end
    readback("reservation laps");
  endtask

  // Read headers that slice s takes from each group in the next length cycles, and the
  // longest interval between two reads of group 0 with no read of group 1 between them.
  // With light_period above 0, sh4 sends one read to slice s every light_period cycles.
  task automatic count_slice_reads(input int s, input int length, input int light_period,
                                   output longint group_reads [2], output longint longest_gap);
    longint last_read;
    bit [2:0] port;
    group_reads = '{0, 0};
    longest_gap = 0;
    last_read = -1;
    for (int t = 0; t < length; t++) begin
      @(negedge clk);
      if (light_period > 0 && t % light_period == 0 && issue_q[4].size() == 0)
        issue_read(4, slice_address(4, rand_range(0, 31), s));
      if (sl_req_valid[s] === 1'b1 && sl_req_ready[s] === 1'b1 && rx_state[s] == 0 && !sl_req_flit[s][40]) begin
        port = sl_req_flit[s][43:41];
        group_reads[port[2]]++;
        if (port[2]) begin
          last_read = -1;
        end else begin
          if (last_read >= 0 && cycle - last_read > longest_gap) longest_gap = cycle - last_read;
          last_read = cycle;
        end
      end
    end
  endtask

  function automatic int reads_waiting(input int s, input int group);
    int count;
    count = 0;
    foreach (pend_id[s][i]) if (requests[pend_id[s][i]].port / 4 == group) count++;
    return count;
  endfunction

  // Group 0 streams reads to slice 2, whose latency is 100 cycles. Group 1 owes the slice
  // nothing, then 7 and 8 reads whose answers the slice holds, then sends one read in ten
  // cycles. At 8 owed reads both groups owe 8 or more, so a read of group 0 may wait for
  // group 1 at most until 4 cycles after the previous read, which leaves group 0 at least
  // one read in four cycles. Below 8 it never waits and gets the slice's 0.5 reads per cycle.
  task automatic review_alternation_shares();
    localparam int SETTLE = 600;
    localparam int LENGTH = 1500;
    longint reads [2];
    longint gap;
    real rate [4];
    longint gaps [4];
    int waited;
    default_models();
    latency_min[2] = 100;
    latency_max[2] = 100;
    for (int p = 0; p < 4; p++) begin
      stream[p] = STREAM_SLICE;
      stream_slice[p] = 2;
    end
    port_held[4] = 4'b0100;

    for (int phase = 0; phase < 4; phase++) begin
      // group 1 owes 0, 7, 8, then reads lightly
      if (phase == 1 || phase == 2) begin
        for (int k = reads_waiting(2, 1); k < 6 + phase; k++) issue_read(4, slice_address(4, 32 + k, 2));
        waited = 0;
        while (reads_waiting(2, 1) != 6 + phase && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        if (reads_waiting(2, 1) != 6 + phase)
          fail($sformatf("alternation: slice 2 holds %0d reads of group 1, not %0d", reads_waiting(2, 1), 6 + phase));
      end
      if (phase == 3) port_held[4] = '0;
      wait_cycles(SETTLE);
      count_slice_reads(2, LENGTH, phase == 3 ? 10 : 0, reads, gap);
      rate[phase] = real'(reads[0]) / real'(LENGTH);
      gaps[phase] = gap;
      $display("alternation phase %0d: slice 2 took %.3f reads per cycle of group 0 and %0d reads of group 1, longest wait %0d cycles",
               phase, rate[phase], reads[1], gap);
    end
    stop_streams();
    drain("alternation shares");

    if (rate[0] < 0.45) fail($sformatf("alternation: group 0 alone reads slice 2 at %.3f per cycle", rate[0]));
    if (rate[1] < 0.45) fail($sformatf("alternation: group 0 reads slice 2 at %.3f per cycle while group 1 owes 7", rate[1]));
    if (gaps[2] > 4 || rate[2] < 0.245)
      fail($sformatf("alternation: with both groups owing 8 or more, group 0 reads slice 2 at %.3f per cycle and waits %0d cycles after its previous read, limit 4",
                     rate[2], gaps[2]));
    if (gaps[3] > 4)
      fail($sformatf("alternation: group 0 waits %0d cycles after its previous read while group 1 reads lightly, limit 4", gaps[3]));
  endtask

  // Every port of both groups fills its reorder buffer at slice 2 while the slice holds its
  // answers, so each side owes 256 reads, the most a group can. The answers are then
  // released under random ready on both slice channels, with writes mixed in, and later
  // sl2_req_ready is held low for 300 cycles while both groups owe many reads.
  task automatic review_alternation_depth();
    int waited;
    default_models();
    fixed_latency(4);
    rsp_stop[2] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = STREAM_SLICE;
      stream_slice[p] = 2;
    end
    waited = 0;
    while ((reads_waiting(2, 0) < 4 * ROB_ENTRIES || reads_waiting(2, 1) < 4 * ROB_ENTRIES) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    $display("alternation depth: slice 2 holds %0d and %0d reads of groups 0 and 1", reads_waiting(2, 0), reads_waiting(2, 1));
    if (reads_waiting(2, 0) != 4 * ROB_ENTRIES || reads_waiting(2, 1) != 4 * ROB_ENTRIES)
      fail($sformatf("alternation depth: slice 2 holds %0d and %0d reads, not %0d of each group",
                     reads_waiting(2, 0), reads_waiting(2, 1), 4 * ROB_ENTRIES));

    // release under back-pressure, with writes
    rsp_stop[2] = 1'b0;
    req_mode[2] = READY_RANDOM;
    req_percent[2] = 50;
    rsp_gap_percent[2] = 30;
    for (int p = 0; p < PORTS; p++) begin
      write_percent[p] = 30;
      partial_enables[p] = 1'b1;
      rd_mode[p] = READY_RANDOM;
      rd_percent[p] = 70;
    end
    wait_cycles(1000);

    // a long request stall with a slow slice
    req_mode[2] = READY_HIGH;
    rsp_gap_percent[2] = 0;
    latency_min[2] = 60;
    latency_max[2] = 100;
    wait_cycles(400);
    req_mode[2] = READY_LOW;
    wait_cycles(300);
    req_mode[2] = READY_HIGH;
    wait_cycles(500);
    stop_streams();
    default_models();
    drain("alternation depth");
    readback("alternation depth");
  endtask

  // Both groups owe slice 2 twelve reads when the fabric is reset alone. Afterwards sh0
  // reads slice 2 by itself and must not be held by counts left from before the reset.
  task automatic review_alternation_reset();
    real lone;
    default_models();
    fixed_latency(8);
    rsp_stop[2] = 1'b1;
    for (int k = 0; k < 12; k++) begin
      issue_read(0, slice_address(0, k, 2));
      issue_read(4, slice_address(4, k, 2));
    end
    wait_cycles(200);
    if (reads_waiting(2, 0) != 12 || reads_waiting(2, 1) != 12)
      fail($sformatf("alternation reset: slice 2 holds %0d and %0d reads, not 12 of each group", reads_waiting(2, 0), reads_waiting(2, 1)));

    @(negedge clk);
    #0.21;
    rst_n = 1'b0;
    abandon_traffic();
    golden = memory;
    written.delete();
    repeat (12) @(negedge clk);
    default_models();
    fixed_latency(8);
    rst_n = 1'b1;
    release_cycle = cycle;

    wait_cycles(10);
    stream[0] = STREAM_SLICE;
    stream_slice[0] = 2;
    open_window(300, 2000);
    wait_window_end();
    stop_streams();
    drain("alternation reset");
    lone = real'(window_beats[0]) / 2000.0;
    $display("alternation reset: sh0 alone reads slice 2 at %.3f beats per cycle after the reset", lone);
    if (lone < 0.99) fail($sformatf("alternation reset: sh0 alone reads slice 2 at %.3f beats per cycle after the reset", lone));
  endtask

  task automatic test_random();
    bit [31:0] value;
    bit [31:0] status;
    int port;
    bit [1:0] hash;
    default_models();
    junk_idle = 1'b1;
    make_pools(48, 16);
    hash = 2'd0;
    for (int phase = 0; phase < 8; phase++) begin
      random_models(1'b1);
      for (int p = 0; p < PORTS; p++) stream[p] = chance(85) ? STREAM_MIX : STREAM_OFF;
      for (int i = 0; i < 8; i++) begin
        wait_cycles(rand_range(20, 80));
        case (rand_range(0, 5))
          0: begin
            port = rand_range(0, PORTS - 1);
            value = 32'(rand64()) & 32'hFFFF;
            reg_write_word(REG_CREDIT + 8'(port), value);
            reg_expect(REG_CREDIT + 8'(port), value, "random CREDIT_LIMIT");
          end
          1: begin
            value = 32'(rand64()) & 32'hFFFF;
            reg_write_word(REG_RESERVE, value);
            reg_expect(REG_RESERVE, value, "random RESERVE");
          end
          2: begin
            reg_read_word(REG_STATUS, status);
            if (status[31:9] !== '0 || status[8] !== (status[7:0] == 8'd0))
              fail($sformatf("STATUS %h is not consistent", status));
          end
          3: reg_expect(REG_ID, ID_VALUE, "random ID");
          4: reg_expect(8'h20 + 8'(rand_range(0, 200)), 32'd0, "random unmapped index");
          default: reg_expect(REG_HASH, 32'(hash), "random HASH");
        endcase
      end

      // Change the hash only when idle, since order is free across a change.
      if (chance(40)) begin
        stop_streams();
        default_models();
        drain($sformatf("random phase %0d", phase));
        expect_idle_status($sformatf("random phase %0d", phase));
        hash = 2'(rand_range(0, 3));
        reg_write_word(REG_HASH, 32'(hash));
        wait_cycles(HASH_SETTLE + 2);
      end
    end
    stop_streams();
    default_models();
    drain("random");
    readback("random");
    expect_idle_status("random");
  endtask

  initial begin : sequencer
    bit [63:0] name_hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    name_hash = 64'd0;
    for (int i = 0; i < test_name.len(); i++) name_hash = mix64(name_hash ^ 64'(test_name[i]));
    rng = mix64(name_hash ^ 64'(seed)) | 64'd1;
    case (test_name)
      "workload": watchdog_limit = 40000;
      "lone_read": watchdog_limit = 30000;
      "latency": watchdog_limit = 20000;
      "lone_write": watchdog_limit = 30000;
      "ordering": watchdog_limit = 30000;
      "backpressure": watchdog_limit = 30000;
      "registers": watchdog_limit = 60000;
      "reset": watchdog_limit = 50000;
      "reg_reset": watchdog_limit = 20000;
      "design_review": watchdog_limit = 60000;
      "random": watchdog_limit = 40000;
      default: watchdog_limit = 1000;
    endcase
    start_run();
    case (test_name)
      "workload": test_workload();
      "lone_read": test_lone_read();
      "latency": test_latency();
      "lone_write": test_lone_write();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "reset": test_reset();
      "reg_reset": test_reg_reset();
      "design_review": test_design_review();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (!bench_idle) fail("traffic left at the end of the run");
    finish_run();
  end

endmodule
