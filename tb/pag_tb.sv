// Polybasite-PAG testbench

module pag_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pag_pkg::*;
  import pag_tb_hash::*;
  import pag_tb_scoreboard::*;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_THRESH_LO = 8'h08;
  localparam logic [7:0] ADDR_THRESH_HI = 8'h0C;
  localparam logic [7:0] ADDR_INTERVAL = 8'h10;
  localparam logic [7:0] ADDR_SEED0 = 8'h14;
  localparam logic [7:0] ADDR_STATUS = 8'h24;
  localparam logic [7:0] ADDR_INTERVALS = 8'h28;
  localparam logic [31:0] ID_VALUE = 32'h5041_4701;

  localparam logic [15:0] MASK_HEAVY = 16'h0008;
  localparam logic [15:0] MASK_INSERT = 16'h0010;
  localparam logic [15:0] MASK_RECORD_FLAGS = 16'h00F8;

  localparam int DELAY_LINE_ENTRIES = 32;
  localparam int SWEEP_CYCLES = 128;
  localparam int SWEEP_MAX = 200;
  localparam int INTERVAL_END_MAX = 800;
  localparam int VECTOR_SLOTS = 4096;

  // block ports
  logic clk;
  logic rst_n;
  logic in_valid [2];
  logic in_ready [2];
  logic [159:0] in_data [2];
  logic out_valid [2];
  logic out_ready [2];
  logic [175:0] out_data [2];
  logic s_axi_aclk;
  logic s_axi_aresetn;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  pag dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in0_valid     (in_valid[0]),
    .in0_ready     (in_ready[0]),
    .in0_data      (in_data[0]),
    .in1_valid     (in_valid[1]),
    .in1_ready     (in_ready[1]),
    .in1_data      (in_data[1]),
    .out0_valid    (out_valid[0]),
    .out0_ready    (out_ready[0]),
    .out0_data     (out_data[0]),
    .out1_valid    (out_valid[1]),
    .out1_ready    (out_ready[1]),
    .out1_data     (out_data[1]),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scoreboard sb;
  string test_name;
  int bench_errors;
  longint watchdog_edges;
  int open_checked;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real period_ns;
  real high_ns;
  real low_ns;
  real guard_ns;
  real main_ns;
  real drive_ns;
  longint edge_count;
  logic sample_tick;
  bit axi_edge_next;

  // Hold the design's own assertions off until the first core reset has
  // acted. From a random start the registered core reset can be high for
  // the first edge, and the banks' checks, which take that register as
  // their reset, would then judge state that no reset has set yet. Three
  // edges with rst_n low reset the register and, behind it, every block;
  // the checks are disabled by their own reset until rst_n rises.
  initial begin
    int low_edges;
    $assertoff(0, dut);
    low_edges = 0;
    while (low_edges < 3) begin
      @(posedge clk);
      low_edges = (rst_n == 1'b0) ? low_edges + 1 : 0;
    end
    $asserton(0, dut);
  end

  // Sample every output a tenth of a period before each rising edge of clk;
  // the main thread acts a tenth after it and the drivers a fifth after it.
  initial begin
    int period_ps;
    int high_ps;
    sb = new();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    high_ns = real'(high_ps) / 1000.0;
    low_ns = real'(period_ps - high_ps) / 1000.0;
    guard_ns = real'(period_ps / 10) / 1000.0;
    main_ns = real'(period_ps / 10) / 1000.0;
    drive_ns = real'(period_ps / 5) / 1000.0;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    sample_tick = 1'b0;
    edge_count = 0;
    forever begin
      #(low_ns - guard_ns);
      axi_edge_next = !s_axi_aclk;
      sample_tick = 1'b1;
      #(guard_ns);
      sample_tick = 1'b0;
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      edge_count++;
      #(high_ns);
      clk = 1'b0;
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(main_ns);
  endtask

  task automatic axi_step();
    @(posedge s_axi_aclk);
    #(main_ns);
  endtask

  task automatic bench_error(input string text);
    bench_errors++;
    $display("ERROR: [edge %0d] %s", edge_count, text);
    if (bench_errors + sb.errors > sb.error_limit) begin
      finish();
    end
  endtask

  task automatic finish();
    int total;
    total = bench_errors + sb.errors;
    $display("Test %s: %0d errors, %0d edges, %0d records forwarded, %0d drained slots, %0d open times checked",
             test_name, total, edge_count, sb.forwarded_total, sb.drained_total, open_checked);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Settings model
  // ---------------------------------------------------------------------------

  logic [39:0] shadow_threshold;
  logic [31:0] shadow_interval;
  logic [127:0] shadow_seed;
  bit apply_pending;
  logic [39:0] active_threshold;
  logic [31:0] active_interval;
  logic [127:0] active_seed;
  int flips_seen;
  longint flip_edges [$];
  int interval_lengths [$];
  longint accepted_at_flip;

  function automatic void shadows_to_defaults();
    shadow_threshold = DEFAULT_THRESHOLD;
    shadow_interval = DEFAULT_INTERVAL;
    shadow_seed = DEFAULT_SEED;
    apply_pending = 1'b0;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data,
                                              input logic [3:0] strobes);
    logic [31:0] merged;
    merged = old;
    for (int b = 0; b < 4; b++) begin
      if (strobes[b]) begin
        merged[8*b +: 8] = data[8*b +: 8];
      end
    end
    return merged;
  endfunction

  // Track a completed write in the model
  function automatic void model_write(input logic [7:0] address, input logic [31:0] data,
                                      input logic [3:0] strobes);
    logic [31:0] word;
    case (address)
      ADDR_CONTROL: begin
        if (strobes[0] && data[0]) begin
          apply_pending = 1'b1;
        end
      end
      ADDR_THRESH_LO: begin
        shadow_threshold[31:0] = merge_bytes(shadow_threshold[31:0], data, strobes);
        apply_pending = 1'b0;
      end
      ADDR_THRESH_HI: begin
        word = merge_bytes({24'd0, shadow_threshold[39:32]}, data, strobes);
        shadow_threshold[39:32] = word[7:0];
        apply_pending = 1'b0;
      end
      ADDR_INTERVAL: begin
        shadow_interval = merge_bytes(shadow_interval, data, strobes);
        apply_pending = 1'b0;
      end
      8'h14, 8'h18, 8'h1C, 8'h20: begin
        int n;
        n = int'((address - ADDR_SEED0) >> 2);
        shadow_seed[32*n +: 32] = merge_bytes(shadow_seed[32*n +: 32], data, strobes);
        apply_pending = 1'b0;
      end
      default: begin
      end
    endcase
  endfunction

  // Expected read data; mask is zero where the model does not know the value
  function automatic logic [63:0] model_read(input logic [7:0] address);
    case (address)
      ADDR_ID: return {32'hFFFF_FFFF, ID_VALUE};
      ADDR_CONTROL: return {32'hFFFF_FFFF, 31'd0, apply_pending};
      ADDR_THRESH_LO: return {32'hFFFF_FFFF, shadow_threshold[31:0]};
      ADDR_THRESH_HI: return {32'h0000_00FF, 24'd0, shadow_threshold[39:32]};
      ADDR_INTERVAL: return {32'hFFFF_FFFF, shadow_interval};
      8'h14, 8'h18, 8'h1C, 8'h20: return {32'hFFFF_FFFF, shadow_seed[32*((address - ADDR_SEED0) >> 2) +: 32]};
      ADDR_STATUS, ADDR_INTERVALS: return 64'd0;
      default: return {32'hFFFF_FFFF, 32'd0};
    endcase
  endfunction

  function automatic int effective_interval(input logic [31:0] interval);
    return (interval < MIN_INTERVAL) ? int'(MIN_INTERVAL) : int'(interval);
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress lanes
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [159:0] data;
    int gap;
    expect_t expected;
  } lane_item_t;

  localparam int KEYS_UNIFORM = 0;
  localparam int KEYS_POOL = 1;
  localparam int KEYS_MIXED = 2;
  localparam int KEYS_ROUND = 3;

  lane_item_t lane_queue [2][$];
  lane_item_t lane_staged [2];
  lane_item_t lane_current [2];
  bit lane_has_staged [2];
  int lane_wait [2];
  bit lane_fired [2];
  bit lane_random [2];
  int lane_idle_percent [2];
  longint lane_accepted [2];
  int key_kind;
  logic [95:0] key_pool [$];
  int pool_next;
  logic [95:0] mixed_key;
  int mixed_percent;
  expect_t mixed_expect;
  int length_min;
  int length_max;
  longint record_sequence;

  function automatic logic [95:0] random_key();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [159:0] make_record(input logic [95:0] key, input int length);
    record_sequence++;
    return {record_sequence[47:0], 16'(length), key};
  endfunction

  function automatic lane_item_t make_item(input logic [95:0] key, input int length, input int gap,
                                           input expect_t expected);
    lane_item_t item;
    item.data = make_record(key, length);
    item.gap = gap;
    item.expected = expected;
    return item;
  endfunction

  function automatic lane_item_t random_item(input int lane);
    logic [95:0] key;
    expect_t expected;
    int gap;
    expected = expect_none();
    case (key_kind)
      KEYS_POOL: key = key_pool[$urandom_range(key_pool.size() - 1)];
      KEYS_ROUND: begin
        key = key_pool[pool_next];
        pool_next = (pool_next + 1) % key_pool.size();
      end
      KEYS_MIXED: begin
        if ($urandom_range(99) < mixed_percent) begin
          key = mixed_key;
          expected = mixed_expect;
        end else begin
          key = random_key();
        end
      end
      default: key = random_key();
    endcase
    gap = 0;
    while ($urandom_range(99) < lane_idle_percent[lane]) begin
      gap++;
    end
    return make_item(key, $urandom_range(length_max, length_min), gap, expected);
  endfunction

  task automatic drive_lane(input int lane);
    if (in_valid[lane] && lane_fired[lane]) begin
      in_valid[lane] = 1'b0;
    end
    if (!in_valid[lane]) begin
      if (!lane_has_staged[lane]) begin
        if (lane_queue[lane].size() > 0) begin
          lane_staged[lane] = lane_queue[lane].pop_front();
          lane_has_staged[lane] = 1'b1;
          lane_wait[lane] = lane_staged[lane].gap;
        end else if (lane_random[lane]) begin
          lane_staged[lane] = random_item(lane);
          lane_has_staged[lane] = 1'b1;
          lane_wait[lane] = lane_staged[lane].gap;
        end
      end
      if (lane_has_staged[lane]) begin
        if (lane_wait[lane] > 0) begin
          lane_wait[lane]--;
        end else begin
          in_valid[lane] = 1'b1;
          in_data[lane] = lane_staged[lane].data;
          lane_current[lane] = lane_staged[lane];
          lane_has_staged[lane] = 1'b0;
        end
      end
    end
    if (!in_valid[lane]) begin
      in_data[lane] = {random_key(), random_key()[63:0]};
    end
  endtask

  function automatic bit lanes_idle();
    return !in_valid[0] && !in_valid[1] && !lane_has_staged[0] && !lane_has_staged[1] &&
           lane_queue[0].size() == 0 && lane_queue[1].size() == 0 &&
           !lane_random[0] && !lane_random[1];
  endfunction

  // ---------------------------------------------------------------------------
  // Egress receivers
  // ---------------------------------------------------------------------------

  int ready_percent [2];
  bit ready_hold [2];

  task automatic drive_receiver(input int lane);
    out_ready[lane] = !ready_hold[lane] && ($urandom_range(99) < ready_percent[lane]);
  endtask

  always @(posedge clk) begin
    #(drive_ns);
    for (int lane = 0; lane < 2; lane++) begin
      drive_lane(lane);
      drive_receiver(lane);
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  int core_low_edges;
  int axi_low_edges;
  bit core_trusted;
  bit axi_trusted;
  bit sweep [2];
  longint release_edge;
  longint ready_rise_edge [2];
  int sweep_cycles;
  bit out_shown [2];
  logic [175:0] out_shown_data [2];
  longint out_appeared [2];
  bit axi_b_shown;
  bit axi_r_shown;
  logic [31:0] axi_r_shown_data;
  int axi_writes_open;
  int axi_reads_open;
  bit open_high [2];
  bit open_clean [2];
  longint open_rise [2];
  longint open_fall [2];

  always @(posedge sample_tick) begin
    monitor();
  end

  task automatic monitor();
    int flips;

    if (edge_count > watchdog_edges) begin
      $display("ERROR: watchdog: test %s still running after %0d edges", test_name, edge_count);
      bench_errors++;
      finish();
    end

    // trust outputs only once each reset has acted
    if (core_low_edges >= 1) begin
      if (!core_trusted) begin
        core_trusted = 1'b1;
      end
      if (core_low_edges == 1) begin
        sb.close_segment(1'b0);
        sb.settings_from(0, active_threshold, active_seed);
        flips_seen = 0;
        flip_edges.delete();
        interval_lengths.delete();
        out_shown[0] = 1'b0;
        out_shown[1] = 1'b0;
      end
      sweep[0] = 1'b1;
      sweep[1] = 1'b1;
    end
    if (axi_low_edges >= 1) begin
      axi_trusted = 1'b1;
    end

    // core reset and sweep
    if (core_trusted) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (core_low_edges >= 1 && (in_ready[lane] || out_valid[lane])) begin
          bench_error($sformatf("lane %0d: in_ready %0b out_valid %0b while the core is in reset",
                                lane, in_ready[lane], out_valid[lane]));
        end
        if (core_low_edges == 0 && sweep[lane]) begin
          if (out_valid[lane]) begin
            bench_error($sformatf("lane %0d: out_valid during the initialization sweep", lane));
          end
          if (in_ready[lane]) begin
            sweep[lane] = 1'b0;
            ready_rise_edge[lane] = edge_count;
            sweep_cycles = int'(edge_count - release_edge);
            $display("[edge %0d] lane %0d ready %0d cycles after the core reset ended",
                     edge_count, lane, sweep_cycles);
            if (sweep_cycles < SWEEP_CYCLES || sweep_cycles > SWEEP_MAX) begin
              bench_error($sformatf("lane %0d: in_ready rose %0d cycles after the core reset, expected %0d to %0d",
                                    lane, sweep_cycles, SWEEP_CYCLES, SWEEP_MAX));
            end
          end
        end
      end
    end

    // open time of each interval on a lane that neither traffic nor a held receiver disturbed
    if (core_trusted) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (core_low_edges >= 1) begin
          open_high[lane] = 1'b0;
          open_clean[lane] = 1'b0;
          open_fall[lane] = edge_count;
          continue;
        end
        if (in_ready[lane] && !open_high[lane]) begin
          open_rise[lane] = edge_count;
          open_clean[lane] = edge_count - open_fall[lane] >= longint'(SWEEP_CYCLES);
        end
        if (in_valid[lane] || !out_ready[0] || !out_ready[1]) begin
          open_clean[lane] = 1'b0;
        end
        if (!in_ready[lane] && open_high[lane]) begin
          open_fall[lane] = edge_count;
          if (open_clean[lane]) begin
            open_checked++;
            if (edge_count - open_rise[lane] != longint'(effective_interval(active_interval))) begin
              bench_error($sformatf("lane %0d: in_ready high for %0d cycles of an interval of %0d",
                                    lane, edge_count - open_rise[lane], effective_interval(active_interval)));
            end
          end
        end
        open_high[lane] = in_ready[lane];
      end
    end

    // ingress handshakes
    for (int lane = 0; lane < 2; lane++) begin
      lane_fired[lane] = core_trusted && core_low_edges == 0 && in_valid[lane] && in_ready[lane];
      if (lane_fired[lane]) begin
        void'(sb.accept(lane, in_data[lane], edge_count + 1, lane_current[lane].expected));
        lane_accepted[lane]++;
      end
    end

    // egress words
    for (int lane = 0; lane < 2; lane++) begin
      if (!core_trusted || core_low_edges >= 1) begin
        out_shown[lane] = 1'b0;
        continue;
      end
      if (out_shown[lane] && core_low_edges == 0) begin
        if (!out_valid[lane]) begin
          bench_error($sformatf("lane %0d: out_valid withdrawn before the word moved", lane));
        end else if (out_data[lane] !== out_shown_data[lane]) begin
          bench_error($sformatf("lane %0d: out_data changed while waiting for out_ready", lane));
        end
      end
      if (out_valid[lane]) begin
        if (!out_shown[lane]) begin
          out_appeared[lane] = edge_count;
        end
        if (out_ready[lane]) begin
          sb.egress(lane, out_data[lane], edge_count + 1, out_appeared[lane]);
          out_shown[lane] = 1'b0;
        end else begin
          out_shown[lane] = 1'b1;
          out_shown_data[lane] = out_data[lane];
        end
      end else begin
        out_shown[lane] = 1'b0;
      end
    end

    // apply a pending set at each epoch flip
    flips = (sb.markers[0] > sb.markers[1]) ? sb.markers[0] : sb.markers[1];
    if (flips > flips_seen) begin
      flips_seen = flips;
      flip_edges.push_back(edge_count);
      interval_lengths.push_back(effective_interval(active_interval));
      accepted_at_flip = lane_accepted[0] + lane_accepted[1];
      if (apply_pending) begin
        active_threshold = shadow_threshold;
        active_interval = shadow_interval;
        active_seed = shadow_seed;
        apply_pending = 1'b0;
        $display("[edge %0d] settings applied at interval end %0d: threshold %0d, interval %0d",
                 edge_count, flips - 1, active_threshold, active_interval);
      end
      sb.settings_from(flips, active_threshold, active_seed);
    end

    // AXI slave in reset
    if (axi_trusted && axi_low_edges >= 1) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        bench_error($sformatf("AXI slave in reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                              s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      axi_b_shown = 1'b0;
      axi_r_shown = 1'b0;
      axi_writes_open = 0;
      axi_reads_open = 0;
    end

    // AXI handshakes
    if (axi_trusted && axi_low_edges == 0 && axi_edge_next && s_axi_aresetn) begin
      if (axi_b_shown && !s_axi_bvalid) begin
        bench_error("AXI bvalid withdrawn before bready");
      end
      if (axi_r_shown && (!s_axi_rvalid || s_axi_rdata !== axi_r_shown_data)) begin
        bench_error("AXI rvalid withdrawn or rdata changed before rready");
      end
      if (s_axi_awvalid && s_axi_awready) begin
        axi_writes_open++;
      end
      if (s_axi_bvalid) begin
        if (s_axi_bresp !== 2'b00) begin
          bench_error($sformatf("AXI bresp %0d, expected OKAY", s_axi_bresp));
        end
        if (axi_writes_open == 0 && !(s_axi_awvalid && s_axi_awready)) begin
          bench_error("AXI bvalid without an accepted write");
        end
      end
      if (s_axi_bvalid && s_axi_bready) begin
        axi_writes_open--;
      end
      axi_b_shown = s_axi_bvalid && !s_axi_bready;
      if (s_axi_arvalid && s_axi_arready) begin
        axi_reads_open++;
      end
      if (s_axi_rvalid) begin
        if (s_axi_rresp !== 2'b00) begin
          bench_error($sformatf("AXI rresp %0d, expected OKAY", s_axi_rresp));
        end
        if (axi_reads_open == 0) begin
          bench_error("AXI rvalid without an accepted read");
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        axi_reads_open--;
      end
      axi_r_shown = s_axi_rvalid && !s_axi_rready;
      axi_r_shown_data = s_axi_rdata;
    end

    // reset bookkeeping for the coming edge
    if (!rst_n && !s_axi_aresetn) begin
      active_threshold = DEFAULT_THRESHOLD;
      active_interval = DEFAULT_INTERVAL;
      active_seed = DEFAULT_SEED;
      if (core_low_edges >= 1) begin
        sb.settings_from(0, active_threshold, active_seed);
      end
    end
    if (axi_edge_next) begin
      if (!s_axi_aresetn) begin
        axi_low_edges++;
        shadows_to_defaults();
      end else begin
        axi_low_edges = 0;
      end
    end
    if (!rst_n) begin
      core_low_edges++;
    end else begin
      if (core_low_edges > 0) begin
        release_edge = edge_count + 1;
      end
      core_low_edges = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------

  task automatic axi_wait_sample();
    do begin
      @(posedge sample_tick);
    end while (!axi_edge_next);
  endtask

  task automatic axi_drive_point();
    @(posedge s_axi_aclk);
    #(drive_ns);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 8'($urandom());
    s_axi_wdata = $urandom();
    s_axi_wstrb = 4'($urandom());
    s_axi_araddr = 8'($urandom());
  endtask

  // Write one register; done stays low if an AXI reset cut the transfer
  task automatic axi_write_try(input logic [7:0] address, input logic [31:0] data,
                               input logic [3:0] strobes, output bit done, input bit now = 1'b0);
    bit address_moved;
    bit data_moved;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int cycles;
    done = 1'b0;
    if (now) begin
      #(drive_ns - main_ns);
    end else begin
      axi_drive_point();
    end
    if (!s_axi_aresetn) begin
      return;
    end
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_bready = 1'b1;
    address_moved = 1'b0;
    data_moved = 1'b0;
    cycles = 0;
    forever begin
      axi_wait_sample();
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      response_fire = s_axi_bvalid && s_axi_bready;
      axi_drive_point();
      if (!s_axi_aresetn) begin
        axi_idle();
        return;
      end
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_moved = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_moved = 1'b1;
      end
      if (response_fire) begin
        if (!address_moved || !data_moved) begin
          bench_error($sformatf("AXI write 0x%02h: response before address and data moved", address));
        end
        s_axi_bready = 1'b0;
        model_write(address, data, strobes);
        done = 1'b1;
        axi_idle();
        return;
      end
      cycles++;
      if (cycles > 64) begin
        bench_error($sformatf("AXI write 0x%02h: no response within 64 cycles", address));
        axi_idle();
        return;
      end
    end
  endtask

  task automatic axi_read_try(input logic [7:0] address, output logic [31:0] data, output bit done);
    bit address_fire;
    bit data_fire;
    int cycles;
    done = 1'b0;
    data = '0;
    axi_drive_point();
    if (!s_axi_aresetn) begin
      return;
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    cycles = 0;
    forever begin
      axi_wait_sample();
      address_fire = s_axi_arvalid && s_axi_arready;
      data_fire = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      axi_drive_point();
      if (!s_axi_aresetn) begin
        axi_idle();
        return;
      end
      if (address_fire) begin
        s_axi_arvalid = 1'b0;
      end
      if (data_fire) begin
        done = 1'b1;
        axi_idle();
        return;
      end
      cycles++;
      if (cycles > 64) begin
        bench_error($sformatf("AXI read 0x%02h: no data within 64 cycles", address));
        axi_idle();
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF, input bit now = 1'b0);
    bit done;
    axi_write_try(address, data, strobes, done, now);
    if (!done) begin
      bench_error($sformatf("AXI write 0x%02h did not complete", address));
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    axi_read_try(address, data, done);
    if (!done) begin
      bench_error($sformatf("AXI read 0x%02h did not complete", address));
    end
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [31:0] data;
    logic [63:0] expected;
    expected = model_read(address);
    axi_read(address, data);
    if ((data & expected[63:32]) !== (expected[31:0] & expected[63:32])) begin
      bench_error($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                            address, data, expected[31:0], expected[63:32]));
    end
  endtask

  task automatic check_all_registers();
    for (int address = 0; address <= 'h20; address += 4) begin
      check_register(8'(address));
    end
  endtask

  task automatic read_intervals(output int intervals);
    logic [31:0] data;
    axi_read(ADDR_INTERVALS, data);
    intervals = int'(data);
  endtask

  task automatic program_settings(input logic [39:0] threshold, input logic [31:0] interval,
                                  input logic [127:0] seed);
    axi_write(ADDR_THRESH_LO, threshold[31:0]);
    axi_write(ADDR_THRESH_HI, {24'd0, threshold[39:32]});
    axi_write(ADDR_INTERVAL, interval);
    for (int n = 0; n < 4; n++) begin
      axi_write(8'(ADDR_SEED0 + 4 * n), seed[32*n +: 32]);
    end
    axi_write(ADDR_CONTROL, 32'd1);
    check_register(ADDR_CONTROL);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset(input int cycles);
    $display("[edge %0d] core reset for %0d cycles", edge_count, cycles);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    axi_step();
    $display("[edge %0d] AXI reset for %0d cycles of clk_axi", edge_count, cycles);
    s_axi_aresetn = 1'b0;
    repeat (cycles) axi_step();
    s_axi_aresetn = 1'b1;
  endtask

  // Both resets low on common edges, with a random lead and phase
  task automatic power_reset(input int core_cycles, input int axi_cycles, input bit random_order);
    int lead;
    int offset;
    lead = random_order ? $urandom_range(2) : 2;
    offset = random_order ? $urandom_range(3) : 0;
    step($urandom_range(1));
    $display("[edge %0d] both resets, lead %0d, offset %0d", edge_count, lead, offset);
    case (lead)
      0: begin
        rst_n = 1'b0;
        step(offset);
        axi_step();
        s_axi_aresetn = 1'b0;
        repeat (axi_cycles) axi_step();
        s_axi_aresetn = 1'b1;
        step(core_cycles);
        rst_n = 1'b1;
      end
      1: begin
        axi_step();
        s_axi_aresetn = 1'b0;
        step(offset);
        rst_n = 1'b0;
        step(core_cycles);
        rst_n = 1'b1;
        step(offset);
        axi_step();
        s_axi_aresetn = 1'b1;
      end
      default: begin
        axi_step();
        s_axi_aresetn = 1'b0;
        rst_n = 1'b0;
        repeat (axi_cycles) axi_step();
        if (core_cycles > 2 * axi_cycles) begin
          step(core_cycles - 2 * axi_cycles);
        end
        s_axi_aresetn = 1'b1;
        rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (sweep[0] || sweep[1] || rst_n == 1'b0) begin
      step();
      waited++;
      if (waited > limit) begin
        bench_error("in_ready did not rise after the core reset");
        return;
      end
    end
  endtask

  // Power-on: both resets at their minimum lengths or longer
  task automatic power_on();
    power_reset(16, 8, 1'b0);
    wait_ready(SWEEP_MAX + 50);
    check_register(ADDR_ID);
  endtask

  // ---------------------------------------------------------------------------
  // Keys
  // ---------------------------------------------------------------------------

  logic [271:0] case_lines [VECTOR_SLOTS];
  bit index_taken [4][4][256];
  bit set_taken [4][256];

  // Read one file of tests/cases; lines that the file leaves unwritten stay all ones
  task automatic read_case(input string name, input int least, output int count);
    for (int n = 0; n < VECTOR_SLOTS; n++) begin
      case_lines[n] = '1;
    end
    $readmemh({"tests/cases/", name}, case_lines);
    count = 0;
    while (count < VECTOR_SLOTS && case_lines[count] != '1) begin
      count++;
    end
    $display("Read %0d lines of tests/cases/%s", count, name);
    if (count < least) begin
      bench_error($sformatf("tests/cases/%s: %0d lines, at least %0d needed", name, count, least));
    end
  endtask

  task automatic check_hash_vectors();
    int count;
    read_case("hash_vectors.hex", 16, count);
    for (int n = 0; n < count; n++) begin
      logic [127:0] seed;
      logic [95:0] key;
      logic [47:0] h;
      seed = case_lines[n][271:144];
      key = case_lines[n][143:48];
      h = case_lines[n][47:0];
      if (hash_function::hash(seed, key) !== h) begin
        bench_error($sformatf("hash vector %0d: seed %032h key %024h gives %012h, file says %012h",
                              n, seed, key, hash_function::hash(seed, key), h));
      end
    end
    for (int n = 0; n < 16; n++) begin
      logic [95:0] value;
      value = random_key();
      if (hash_function::mix(hash_function::mix_inverse(value)) !== value) begin
        bench_error("mix inverse is wrong");
      end
    end
    $display("Hash: %0d vectors checked", count);
  endtask

  // Check a key of a case file against its stated hash
  function automatic bit case_key_hashes(input string name, input int line, input logic [95:0] key,
                                         input logic [47:0] h);
    if (hash_function::hash(DEFAULT_SEED, key) !== h) begin
      $display("ERROR: tests/cases/%s line %0d: key %024h hashes to %012h, file says %012h",
               name, line, key, hash_function::hash(DEFAULT_SEED, key), h);
      bench_errors++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Take four counter indexes that no crafted key used before
  function automatic logic [31:0] fresh_indexes(input logic [1:0] rotation, input int subbank = -1);
    logic [31:0] indexes;
    for (int row = 0; row < 4; row++) begin
      logic [7:0] index;
      do begin
        index = 8'($urandom());
        if (subbank >= 0) begin
          index[7] = 1'(subbank);
        end
      end while (index_taken[row][rotation][index]);
      index_taken[row][rotation][index] = 1'b1;
      indexes[8*row +: 8] = index;
    end
    return indexes;
  endfunction

  function automatic logic [7:0] fresh_set(input logic [1:0] home);
    logic [7:0] set;
    do begin
      set = 8'($urandom_range((1 << SET_BITS) - 1));
    end while (set_taken[home][set]);
    set_taken[home][set] = 1'b1;
    return set;
  endfunction

  function automatic logic [95:0] craft_key(input logic [127:0] seed, input logic [31:0] indexes,
                                            input logic [1:0] rotation, input logic [1:0] home,
                                            input logic [7:0] set);
    logic [47:0] h;
    logic [95:0] key;
    h = hash_function::compose(indexes, rotation, home, set, {$urandom(), 16'($urandom())});
    key = hash_function::key_for_hash(seed, h, {$urandom(), 16'($urandom())});
    if (hash_function::hash(seed, key) !== h) begin
      $display("ERROR: crafted key %024h does not hash to %012h", key, h);
      bench_errors++;
    end
    return key;
  endfunction

  function automatic logic [95:0] fresh_key(input logic [127:0] seed, input logic [1:0] rotation,
                                            input logic [1:0] home);
    return craft_key(seed, fresh_indexes(rotation), rotation, home, fresh_set(home));
  endfunction

  // ---------------------------------------------------------------------------
  // Test helpers
  // ---------------------------------------------------------------------------

  task automatic lanes_stop();
    lane_random[0] = 1'b0;
    lane_random[1] = 1'b0;
    while (!lanes_idle()) begin
      step();
    end
  endtask

  task automatic receivers(input int percent0, input int percent1);
    ready_percent[0] = percent0;
    ready_percent[1] = percent1;
  endtask

  // Wait until every accepted record has left; only for traffic that nothing absorbs
  task automatic wait_forwarded(input int limit);
    int waited;
    lanes_stop();
    waited = 0;
    while (sb.outstanding(0) > 0 || sb.outstanding(1) > 0 || out_valid[0] || out_valid[1]) begin
      step();
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%0d and %0d records still inside after %0d cycles",
                              sb.outstanding(0), sb.outstanding(1), limit));
        return;
      end
    end
    step(20);
  endtask

  task automatic wait_interval_end(input int count, input int limit);
    int waited;
    waited = 0;
    while (sb.markers[0] < count || sb.markers[1] < count) begin
      step();
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("interval end %0d: markers %0d and %0d after %0d cycles",
                              count - 1, sb.markers[0], sb.markers[1], limit));
        return;
      end
    end
  endtask

  // Wait for the next interval end unless the sequence fits before it
  task automatic clear_of_interval_end(input int cycles);
    longint start;
    int ended;
    start = (flip_edges.size() > 0) ? flip_edges[$] :
            ((ready_rise_edge[0] > ready_rise_edge[1]) ? ready_rise_edge[0] : ready_rise_edge[1]);
    if (edge_count + cycles + 100 > start + effective_interval(active_interval)) begin
      ended = sb.markers[0] > sb.markers[1] ? sb.markers[0] : sb.markers[1];
      wait_interval_end(ended + 1, effective_interval(active_interval) + 4 * INTERVAL_END_MAX);
      step(10);
    end
  endtask

  // Stop traffic, let the next interval end drain the table, then close the books
  task automatic close_with_drain();
    int target;
    lanes_stop();
    receivers(100, 100);
    ready_hold[0] = 1'b0;
    ready_hold[1] = 1'b0;
    step(100);
    target = sb.markers[0] > sb.markers[1] ? sb.markers[0] : sb.markers[1];
    wait_interval_end(target + 1, effective_interval(active_interval) + 4 * INTERVAL_END_MAX);
    step(50);
    sb.close_segment(1'b1);
  endtask

  task automatic close_without_drain();
    wait_forwarded(2000);
    sb.close_segment(1'b1);
  endtask

  // Program settings, then sit through the first interval so that they apply
  task automatic boot_programmed(input logic [39:0] threshold, input logic [31:0] interval,
                                 input logic [127:0] seed);
    int intervals;
    power_on();
    program_settings(threshold, interval, seed);
    $display("[edge %0d] waiting for the first interval end", edge_count);
    wait_interval_end(1, effective_interval(DEFAULT_INTERVAL) + 4 * INTERVAL_END_MAX);
    check_register(ADDR_CONTROL);
    read_intervals(intervals);
    if (intervals != 1) begin
      bench_error($sformatf("INTERVALS reads %0d after the first interval end", intervals));
    end
  endtask

  // Check the spacing of interval ends while no lane is held
  task automatic check_interval_spacing(input int first, input int last);
    for (int n = first; n < last && n + 1 < flip_edges.size(); n++) begin
      longint spacing;
      int length;
      spacing = flip_edges[n + 1] - flip_edges[n];
      length = interval_lengths[n + 1];
      $display("Interval end %0d to %0d: %0d cycles at a length of %0d", n, n + 1, spacing, length);
      if (spacing < length || spacing > length + INTERVAL_END_MAX) begin
        bench_error($sformatf("interval ends %0d and %0d are %0d cycles apart, expected %0d to %0d",
                              n, n + 1, spacing, length, length + INTERVAL_END_MAX));
      end
    end
  endtask

  // Start in an interval that no record has touched yet, with room for the sequence
  task automatic fresh_interval(input int cycles);
    if (flip_edges.size() == 0 || lane_accepted[0] + lane_accepted[1] != accepted_at_flip ||
        edge_count + cycles + 100 > flip_edges[$] + effective_interval(active_interval)) begin
      next_interval();
    end
  endtask

  // A pair of keys that share every counter under the seed, in different home banks
  task automatic shared_pair(input logic [127:0] seed, output logic [95:0] first,
                             output logic [95:0] second);
    logic [1:0] rotation;
    logic [1:0] home;
    logic [31:0] indexes;
    rotation = 2'($urandom());
    home = 2'($urandom());
    indexes = fresh_indexes(rotation);
    first = craft_key(seed, indexes, rotation, home, fresh_set(home));
    second = craft_key(seed, indexes, rotation, home + 2'd1, fresh_set(home + 2'd1));
  endtask

  // Wait for the interval end after the current one has begun
  task automatic next_interval();
    int ended;
    ended = sb.markers[0] > sb.markers[1] ? sb.markers[0] : sb.markers[1];
    wait_interval_end(ended + 1, effective_interval(active_interval) + 4 * INTERVAL_END_MAX);
    step(10);
  endtask

  // Check the length of the first interval after the sweep
  task automatic check_first_interval(input logic [31:0] interval);
    longint ready;
    longint length;
    ready = (ready_rise_edge[0] > ready_rise_edge[1]) ? ready_rise_edge[0] : ready_rise_edge[1];
    wait_interval_end(1, effective_interval(interval) + 4 * INTERVAL_END_MAX);
    length = flip_edges[0] - ready;
    $display("First interval end %0d cycles after in_ready rose", length);
    if (length < effective_interval(interval) || length > effective_interval(interval) + INTERVAL_END_MAX) begin
      bench_error($sformatf("first interval ended %0d cycles after the sweep, expected %0d to %0d",
                            length, effective_interval(interval),
                            effective_interval(interval) + INTERVAL_END_MAX));
    end
  endtask

  // Send 20 records of 512 bytes alternating two keys that share every counter
  // under the seed in force; the first heavy one shows the threshold.
  task automatic probe();
    logic [95:0] keys [2];
    longint first_heavy;
    clear_of_interval_end(120);
    shared_pair(active_seed, keys[0], keys[1]);
    first_heavy = (longint'(active_threshold) + 511) / 512;
    $display("[edge %0d] probe: threshold %0d, first heavy record %0d", edge_count, active_threshold,
             first_heavy <= 20 ? first_heavy : 0);
    for (int n = 1; n <= 20; n++) begin
      expect_t expected;
      if (n < first_heavy) begin
        expected = expect_flags(MASK_RECORD_FLAGS, 16'h0000, ROUTE_FORWARD);
      end else if (n == first_heavy || n == first_heavy + 1) begin
        expected = expect_flags(MASK_RECORD_FLAGS, MASK_HEAVY | MASK_INSERT, ROUTE_FORWARD);
      end else begin
        expected = expect_none();
      end
      lane_queue[0].push_back(make_item(keys[n % 2], 512, 0, expected));
    end
    lanes_stop();
    step(60);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Sustained uniform random traffic
  task automatic test_workload();
    longint start_edge;
    longint start_count;
    longint stop_count;
    int window;
    watchdog_edges = 60000;
    power_on();
    program_settings(DEFAULT_THRESHOLD, 32'h0100_0000, DEFAULT_SEED);
    key_kind = KEYS_UNIFORM;
    length_min = 64;
    length_max = 1518;
    receivers(100, 100);
    lane_random[0] = 1'b1;
    lane_random[1] = 1'b1;
    start_edge = edge_count;
    start_count = lane_accepted[0] + lane_accepted[1];

    // first interval at the default length, with its end
    wait_interval_end(1, effective_interval(DEFAULT_INTERVAL) + 4 * INTERVAL_END_MAX);
    $display("Workload: %0d records in %0d cycles of the first interval and its end",
             lane_accepted[0] + lane_accepted[1] - start_count, edge_count - start_edge);
    $display("FIGURE records_per_cycle_min_interval %0.3f",
             real'(lane_accepted[0] + lane_accepted[1] - start_count) / real'(edge_count - start_edge));

    // window inside the long second interval
    step(500);
    window = 16384;
    start_edge = edge_count;
    start_count = lane_accepted[0] + lane_accepted[1];
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    step(window);
    stop_count = lane_accepted[0] + lane_accepted[1];
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (flip_edges.size() != 1) begin
      bench_error($sformatf("%0d interval ends by the end of the window, expected 1", flip_edges.size()));
    end
    $display("Workload: %0d records in %0d cycles", stop_count - start_count, edge_count - start_edge);
    $display("FIGURE records_per_cycle %0.3f", real'(stop_count - start_count) / real'(edge_count - start_edge));
    close_without_drain();
  endtask

  // One record per home bank and rotation on each lane, alone in the block
  task automatic test_latency();
    logic [95:0] keys [16];
    int latencies [$];
    int first_id;
    int highest;
    int count;
    watchdog_edges = 20000;
    power_on();
    receivers(100, 100);
    read_case("keys_bank_home.hex", 16, count);
    for (int n = 0; n < 16; n++) begin
      logic [47:0] h;
      h = case_lines[n][143:96];
      keys[n] = case_lines[n][95:0];
      if (case_key_hashes("keys_bank_home.hex", n, keys[n], h) && h[35:32] != 4'(n)) begin
        bench_error($sformatf("keys_bank_home.hex line %0d: home %0d rotation %0d", n, h[35:34], h[33:32]));
      end
    end
    clear_of_interval_end(3000);
    first_id = sb.records.size();
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < 16; n++) begin
        lane_queue[lane].push_back(make_item(keys[n], 100, 40,
                                             expect_flags(MASK_RECORD_FLAGS, 16'h0000, ROUTE_FORWARD)));
        wait_forwarded(200);
      end
    end
    highest = 0;
    for (int id = first_id; id < sb.records.size(); id++) begin
      int latency;
      logic [47:0] h;
      latency = int'(sb.records[id].appeared - sb.records[id].accepted);
      h = hash_function::hash(DEFAULT_SEED, sb.records[id].data[95:0]);
      $display("Latency lane %0d home %0d rotation %0d: %0d cycles", sb.records[id].lane,
               h[35:34], h[33:32], latency);
      latencies.push_back(latency);
      if (latency > highest) begin
        highest = latency;
      end
    end
    $display("FIGURE latency_cycles %0d", highest);
    if (latencies.size() != 32) begin
      bench_error($sformatf("%0d latencies measured, expected 32", latencies.size()));
    end
    foreach (latencies[n]) begin
      if (latencies[n] != latencies[0]) begin
        bench_error($sformatf("latencies differ: %0d and %0d cycles", latencies[0], latencies[n]));
        break;
      end
    end
    if (highest > 18) begin
      bench_error($sformatf("latency %0d cycles exceeds 18", highest));
    end
    sb.close_segment(1'b1);
  endtask

  // One forwarding pattern; slots name the group key (1, 2 for the pair),
  // a filler (3) or idle (0) for each lane and cycle.
  task automatic forwarding_pattern(input string name, input int schedule [2][$],
                                    input logic [95:0] group [3], input logic [1:0] rotation,
                                    input logic [1:0] home);
    int events [$];
    int group_records;
    longint threshold;
    longint total;
    int cycles;
    int gap [2];
    int lengths [2][$];
    cycles = schedule[0].size();
    threshold = longint'(active_threshold);
    clear_of_interval_end(cycles + 100);

    // count group records per cycle
    group_records = 0;
    for (int c = 0; c < cycles; c++) begin
      int n;
      n = 0;
      for (int lane = 0; lane < 2; lane++) begin
        if (schedule[lane][c] == 1 || schedule[lane][c] == 2) begin
          n++;
        end
      end
      if (n > 0) begin
        events.push_back(n);
        group_records += n;
      end
    end

    // spread the threshold so that the last cycle with group records reaches it exactly
    begin
      longint before_last;
      longint per_record;
      longint remaining;
      int earlier;
      before_last = threshold - events[events.size() - 1];
      earlier = group_records - events[events.size() - 1];
      per_record = before_last / earlier;
      remaining = before_last;
      for (int c = 0; c < cycles; c++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (schedule[lane][c] == 1 || schedule[lane][c] == 2) begin
            int length;
            earlier--;
            if (remaining == 0) begin
              length = 1;
            end else if (earlier == 0) begin
              length = int'(remaining);
            end else begin
              length = int'(per_record);
            end
            if (length > 65535) begin
              bench_error($sformatf("pattern %s needs a record of %0d bytes", name, length));
            end
            if (remaining > 0) begin
              remaining -= length;
            end
            lengths[lane].push_back(length);
          end
        end
      end
    end

    // queue the records with their idle gaps
    total = 0;
    gap[0] = 0;
    gap[1] = 0;
    begin
      int position [2];
      position[0] = 0;
      position[1] = 0;
      for (int c = 0; c < cycles; c++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (schedule[lane][c] == 1 || schedule[lane][c] == 2) begin
            total += lengths[lane][position[lane]];
          end
        end
        for (int lane = 0; lane < 2; lane++) begin
          int slot;
          slot = schedule[lane][c];
          if (slot == 0) begin
            gap[lane]++;
          end else if (slot == 3) begin
            lane_queue[lane].push_back(make_item(craft_key(DEFAULT_SEED, fresh_indexes(rotation + 2'(lane + 1)),
                                                           rotation + 2'(lane + 1), home + 2'(lane + 1),
                                                           fresh_set(home + 2'(lane + 1))),
                                                 64, gap[lane], expect_flags(MASK_RECORD_FLAGS, 16'h0000, ROUTE_FORWARD)));
            gap[lane] = 0;
          end else begin
            logic [15:0] value;
            value = (total >= threshold) ? MASK_HEAVY : 16'h0000;
            lane_queue[lane].push_back(make_item(group[slot], lengths[lane][position[lane]], gap[lane],
                                                 expect_flags(MASK_HEAVY, value, ROUTE_FORWARD)));
            position[lane]++;
            gap[lane] = 0;
          end
        end
      end
    end
    $display("[edge %0d] forwarding pattern %s: %0d group records over %0d cycles", edge_count, name,
             group_records, cycles);
    lanes_stop();
    wait_forwarded(400);
    step(30);
  endtask

  // Send a case file of keys with lengths and expected estimates, in order on lane 0
  task automatic estimate_case(input string name, input int least);
    int count;
    int heavy;
    read_case(name, least, count);
    heavy = 0;
    fresh_interval(count + count / 4 + 200);
    $display("[edge %0d] %s in order on lane 0, threshold %0d", edge_count, name, active_threshold);
    for (int n = 0; n < count; n++) begin
      logic [95:0] key;
      logic [47:0] h;
      logic [15:0] value;
      key = case_lines[n][95:0];
      h = case_lines[n][143:96];
      void'(case_key_hashes(name, n, key, h));

      // keep later crafted keys out of the sets that a short case may fill
      if (count <= 64) begin
        set_taken[h[35:34]][h[36 +: SET_BITS]] = 1'b1;
      end
      value = (case_lines[n][199:160] >= active_threshold) ? MASK_HEAVY : 16'h0000;
      if (value != 0) begin
        heavy++;
      end
      lane_queue[0].push_back(make_item(key, int'(case_lines[n][159:144]), 0,
                                        expect_flags(MASK_HEAVY, value, ROUTE_FORWARD)));
    end
    lanes_stop();
    wait_forwarded(400);
    $display("[edge %0d] %s: %0d of %0d records expected heavy", edge_count, name, heavy, count);
  endtask

  // One counter carries the estimate, because a heavier key shares the other
  // three. The held count is 0x3FFF modulo 0x8000 and the next hit adds 1, so a
  // stale copy of the word merged into the hit after it would add 0x3FFF.
  task automatic held_row(input int row, input int subbank, input int distance);
    logic [95:0] own_key;
    logic [95:0] shared_key;
    logic [31:0] own_indexes;
    logic [31:0] shared_indexes;
    logic [1:0] rotation;
    logic [1:0] home;
    longint threshold;
    longint held;
    longint remaining;
    int shared_records;
    int gap;
    threshold = longint'(active_threshold);
    if (threshold < 64'h4002) begin
      bench_error($sformatf("held count: threshold %0d is too low for the pattern", threshold));
      return;
    end
    held = ((threshold - 3 - 64'h3FFF) / 64'h8000) * 64'h8000 + 64'h3FFF;
    shared_records = int'((threshold + 64'h8000 + 65534) / 65535);

    // share every row but one
    rotation = 2'($urandom());
    home = 2'($urandom());
    own_indexes = fresh_indexes(rotation, subbank);
    shared_indexes = fresh_indexes(rotation);
    for (int r = 0; r < 4; r++) begin
      if (r != row) begin
        shared_indexes[8*r +: 8] = own_indexes[8*r +: 8];
      end
    end
    own_key = craft_key(active_seed, own_indexes, rotation, home, fresh_set(home));
    shared_key = craft_key(active_seed, shared_indexes, rotation, home + 2'd1, fresh_set(home + 2'd1));
    clear_of_interval_end(shared_records + 4 * int'(held / 65535) + 40);
    $display("[edge %0d] held count in row %0d sub-bank %0d, hit at distance %0d: held %0d, threshold %0d",
             edge_count, row, subbank, distance, held, threshold);

    // raise the shared rows above the threshold
    for (int n = 0; n < shared_records; n++) begin
      lane_queue[0].push_back(make_item(shared_key, 65535, 0, expect_none()));
    end

    // hold a count, then hit it at the distance under test
    remaining = held;
    while (remaining > 0) begin
      int length;
      length = (remaining > 65535) ? 65535 : int'(remaining);
      lane_queue[0].push_back(make_item(own_key, length, 3,
                                        expect_flags(MASK_HEAVY, 16'h0000, ROUTE_FORWARD)));
      remaining -= length;
    end
    lane_queue[0].push_back(make_item(own_key, 1, 3, expect_flags(MASK_HEAVY, 16'h0000, ROUTE_FORWARD)));
    gap = distance - 1;
    lane_queue[0].push_back(make_item(own_key, int'(threshold - 2 - held), gap,
                                      expect_flags(MASK_HEAVY, 16'h0000, ROUTE_FORWARD)));
    lane_queue[0].push_back(make_item(own_key, 1, 0, expect_flags(MASK_HEAVY, MASK_HEAVY, ROUTE_FORWARD)));
    lanes_stop();
    wait_forwarded(400);
  endtask

  // One key on both lanes at full length, merged, until its estimate reaches
  // the threshold; the pair before the last stays below it.
  task automatic long_count();
    logic [95:0] key;
    logic [1:0] rotation;
    logic [1:0] home;
    longint pairs;
    longint waited;
    rotation = 2'($urandom());
    home = 2'($urandom());
    key = craft_key(active_seed, fresh_indexes(rotation, 1), rotation, home, fresh_set(home));
    pairs = (longint'(active_threshold) + 64'd131069) / 64'd131070;
    clear_of_interval_end(int'(pairs) + 200);
    $display("[edge %0d] long count: %0d merged pairs of 65535 bytes, threshold %0d", edge_count,
             pairs, active_threshold);
    for (longint n = 1; n <= pairs; n++) begin
      expect_t expected;
      expected = expect_flags(MASK_HEAVY, (n == pairs) ? MASK_HEAVY : 16'h0000, ROUTE_FORWARD);
      lane_queue[0].push_back(make_item(key, 65535, 0, expected));
      lane_queue[1].push_back(make_item(key, 65535, 0, expected));
    end

    // report progress while the lanes empty
    waited = 0;
    while (!lanes_idle()) begin
      step();
      waited++;
      if (waited % 32768 == 0) begin
        $display("[edge %0d] long count: %0d pairs left", edge_count, lane_queue[0].size());
      end
    end
    wait_forwarded(400);
  endtask

  // Counters at distances 1, 2 and 3, on one lane, across lanes and merged,
  // each macro as the estimate, and a count past 2^34 bytes
  task automatic test_forwarding();
    int schedule [2][$];
    logic [95:0] group [3];
    logic [1:0] rotation;
    logic [1:0] home;
    longint estimates [$];
    int count;
    watchdog_edges = 200000;
    power_on();
    sb.skew = 0;
    receivers(100, 100);

    // a threshold that half of the model's uniform estimates reach
    read_case("keys_uniform.hex", 1000, count);
    for (int n = 0; n < count; n++) begin
      estimates.push_back(longint'(case_lines[n][199:160]));
    end
    estimates.sort();
    program_settings(40'(estimates[count / 2]), DEFAULT_INTERVAL, DEFAULT_SEED);
    wait_interval_end(1, effective_interval(DEFAULT_INTERVAL) + 4 * INTERVAL_END_MAX);
    estimate_case("keys_uniform.hex", 1000);
    estimate_case("keys_same_counter.hex", 2);

    for (int variant = 0; variant < 15; variant++) begin
      string name;
      logic [31:0] indexes;
      rotation = 2'($urandom());
      home = 2'($urandom());
      indexes = fresh_indexes(rotation);
      group[1] = craft_key(DEFAULT_SEED, indexes, rotation, home, fresh_set(home));
      group[2] = craft_key(DEFAULT_SEED, indexes, rotation, home + 2'd3, fresh_set(home + 2'd3));
      schedule[0].delete();
      schedule[1].delete();
      case (variant)
        // one lane, distance 1, 2 and 3
        0, 1, 2: begin
          name = $sformatf("lane 0 distance %0d", variant + 1);
          for (int n = 0; n < 20; n++) begin
            for (int c = 0; c <= variant; c++) begin
              schedule[0].push_back(c == 0 ? 1 : 3);
              schedule[1].push_back(0);
            end
          end
        end
        // one lane, two keys sharing every counter, distance 1, 2 and 3
        3, 4, 5: begin
          name = $sformatf("lane 1 shared keys distance %0d", variant - 2);
          for (int n = 0; n < 20; n++) begin
            for (int c = 0; c <= variant - 3; c++) begin
              schedule[1].push_back(c == 0 ? 1 + n % 2 : 3);
              schedule[0].push_back(0);
            end
          end
        end
        // across lanes, distance 1, 2 and 3
        6, 7, 8: begin
          name = $sformatf("across lanes distance %0d", variant - 5);
          for (int n = 0; n < 20; n++) begin
            for (int c = 0; c <= variant - 6; c++) begin
              schedule[n % 2].push_back(c == 0 ? 1 + (n / 2) % 2 : 3);
              schedule[1 - n % 2].push_back(3);
            end
          end
        end
        // both lanes in one cycle, then again at distance 1, 2 and 3
        9, 10: begin
          name = (variant == 9) ? "merged, one key" : "merged, shared keys";
          for (int n = 0; n < 12; n++) begin
            schedule[0].push_back(1);
            schedule[1].push_back(variant == 9 ? 1 : 2);
            for (int c = 0; c < n % 3; c++) begin
              schedule[0].push_back(3);
              schedule[1].push_back(3);
            end
          end
        end
        // merged pair next to single records of either lane
        11: begin
          name = "merged and single";
          for (int n = 0; n < 12; n++) begin
            schedule[0].push_back(1);
            schedule[1].push_back(n % 3 == 0 ? 2 : 3);
            schedule[0].push_back(n % 2 == 0 ? 3 : 0);
            schedule[1].push_back(1);
          end
        end
        // idle gaps of one to three cycles keep the scrubber on the counters
        default: begin
          name = $sformatf("scrubber gaps %0d", variant - 11);
          for (int n = 0; n < 130; n++) begin
            int lane;
            lane = (variant == 12) ? 0 : (variant == 13) ? 1 : $urandom_range(1);
            schedule[lane].push_back(variant == 14 ? 1 + n % 2 : 1);
            schedule[1 - lane].push_back(0);
            repeat ($urandom_range(3, 1)) begin
              schedule[0].push_back(0);
              schedule[1].push_back(0);
            end
          end
        end
      endcase
      forwarding_pattern(name, schedule, group, rotation, home);
    end

    // each macro of a bank as the estimate, hit at distance 1 and 2
    for (int row = 0; row < 4; row++) begin
      for (int subbank = 0; subbank < 2; subbank++) begin
        for (int distance = 1; distance <= 2; distance++) begin
          held_row(row, subbank, distance);
        end
      end
    end

    // count past 2^34 bytes in an interval long enough for it
    program_settings(40'h04_0000_0000, 32'd134000, active_seed);
    close_with_drain();
    long_count();
    close_with_drain();
    sb.skew = 80;
  endtask

  // Heavy groups back to back and interleaved, then drained at the interval end
  task automatic heavy_group(input string name, input logic [95:0] key, input int pattern,
                             input int count);
    clear_of_interval_end(600);
    $display("[edge %0d] heavy group %s", edge_count, name);

    // reach the threshold: three light records, then the inserting one
    for (int n = 1; n <= 4; n++) begin
      lane_queue[0].push_back(
        make_item(key, 1024, 0, expect_flags(MASK_RECORD_FLAGS,
                                             n == 4 ? (MASK_HEAVY | MASK_INSERT) : 16'h0000,
                                             ROUTE_FORWARD)));
    end

    // keep the group coming while the insert is under way
    if (pattern == 3) begin
      lanes_stop();
    end
    for (int n = 0; n < count; n++) begin
      int lane;
      lane = (pattern == 3) ? n % 2 : 0;
      lane_queue[lane].push_back(make_item(key, $urandom_range(1500, 64), 0, expect_none()));
      if (pattern == 3 && n % 3 == 0) begin
        lane_queue[1 - lane].push_back(make_item(key, $urandom_range(1500, 64), 0, expect_none()));
      end
      for (int x = 0; x < pattern && pattern < 3; x++) begin
        lane_queue[lane].push_back(make_item(random_key(), 200, 0, expect_none()));
      end
    end
    lanes_stop();
    step(40);

    // once the slot exists every record of the group is absorbed
    for (int n = 0; n < count; n++) begin
      int lane;
      lane = (pattern == 3) ? n % 2 : 0;
      lane_queue[lane].push_back(make_item(key, $urandom_range(1500, 64), 0,
                                           expect_flags(16'h0000, 16'h0000, ROUTE_ABSORB)));
      if (pattern == 3 && n % 3 == 0) begin
        lane_queue[1 - lane].push_back(make_item(key, $urandom_range(1500, 64), 0,
                                                 expect_flags(16'h0000, 16'h0000, ROUTE_ABSORB)));
      end
      for (int x = 0; x < pattern && pattern < 3; x++) begin
        lane_queue[lane].push_back(make_item(random_key(), 200, 0, expect_none()));
      end
    end
    lanes_stop();
    step(40);
  endtask

  task automatic test_heavy();
    logic [95:0] keys [4];
    watchdog_edges = 60000;
    boot_programmed(40'd4096, 32'd8192, DEFAULT_SEED);
    receivers(100, 100);
    for (int n = 0; n < 4; n++) begin
      keys[n] = fresh_key(active_seed, 2'($urandom()), 2'($urandom()));
    end

    // the second round finds the counters and the table cleared
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        next_interval();
      end
      heavy_group("back to back", keys[0], 0, 24);
      heavy_group("G X G", keys[1], 1, 16);
      heavy_group("G X X G", keys[2], 2, 16);
      heavy_group("across lanes", keys[3], 3, 24);
    end
    close_with_drain();
  endtask

  // A heavy group against a full set, then a low threshold that fills the table
  task automatic test_full_set();
    logic [95:0] keys [EXACT_WAYS + 1];
    logic [47:0] first_h;
    longint start_count;
    longint start_edge;
    int window;
    int count;
    watchdog_edges = 60000;
    boot_programmed(40'd4096, 32'd8192, DEFAULT_SEED);
    receivers(100, 100);

    // keys of one home bank and set from the model
    read_case("keys_full_set.hex", EXACT_WAYS + 1, count);
    for (int way = 0; way <= EXACT_WAYS; way++) begin
      logic [47:0] h;
      keys[way] = case_lines[way][95:0];
      h = case_lines[way][143:96];
      if (way == 0) begin
        first_h = h;
      end
      if (case_key_hashes("keys_full_set.hex", way, keys[way], h) &&
          (h[35:34] != first_h[35:34] || h[36 +: SET_BITS] != first_h[36 +: SET_BITS])) begin
        bench_error($sformatf("keys_full_set.hex line %0d: another home bank or set", way));
      end
    end

    // fill the set with heavy groups
    clear_of_interval_end(5500);
    for (int way = 0; way <= EXACT_WAYS; way++) begin
      for (int n = 1; n <= 6; n++) begin
        logic [15:0] value;
        value = (n >= 4) ? MASK_HEAVY : 16'h0000;
        if (way < EXACT_WAYS && n == 4) begin
          value |= MASK_INSERT;
        end
        if (way == EXACT_WAYS) begin
          value |= 16'h0040;
        end
        lane_queue[0].push_back(make_item(keys[way], 1024, 0,
                                          expect_flags(way < EXACT_WAYS && n > 4 ? 16'h0000 : MASK_RECORD_FLAGS,
                                                       value, way < EXACT_WAYS && n > 4 ? ROUTE_ANY : ROUTE_FORWARD)));
      end
      lanes_stop();
      step(40);
    end

    // heavy group on the full set mixed with uniform keys
    key_kind = KEYS_MIXED;
    mixed_key = keys[EXACT_WAYS];
    mixed_percent = 50;
    mixed_expect = expect_flags(MASK_RECORD_FLAGS, MASK_HEAVY | 16'h0040, ROUTE_FORWARD);
    length_min = 64;
    length_max = 1518;
    lane_random[0] = 1'b1;
    lane_random[1] = 1'b1;
    step(200);
    window = 4096;
    start_count = lane_accepted[0] + lane_accepted[1];
    start_edge = edge_count;
    step(window);
    $display("FIGURE records_per_cycle_full_set %0.3f",
             real'(lane_accepted[0] + lane_accepted[1] - start_count) / real'(edge_count - start_edge));
    lanes_stop();

    // a low threshold from the next interval on
    axi_write(ADDR_THRESH_LO, 32'd1);
    axi_write(ADDR_THRESH_HI, 32'd0);
    axi_write(ADDR_CONTROL, 32'd1);
    next_interval();
    key_kind = KEYS_POOL;
    key_pool.delete();
    for (int n = 0; n < 4000; n++) begin
      key_pool.push_back(random_key());
    end
    lane_random[0] = 1'b1;
    lane_random[1] = 1'b1;
    step(1000);
    start_count = lane_accepted[0] + lane_accepted[1];
    start_edge = edge_count;
    step(window);
    $display("FIGURE records_per_cycle_low_threshold %0.3f",
             real'(lane_accepted[0] + lane_accepted[1] - start_count) / real'(edge_count - start_edge));
    close_with_drain();
  endtask

  // Long and random egress backpressure on each lane
  task automatic hold_lane(input int lane, input int cycles);
    longint free_before;
    int highest;
    ready_hold[lane] = 1'b1;
    free_before = lane_accepted[1 - lane];
    highest = 0;
    for (int c = 0; c < cycles; c++) begin
      step();
      if (sb.outstanding(lane) > highest) begin
        highest = sb.outstanding(lane);
      end
    end
    ready_hold[lane] = 1'b0;
    $display("[edge %0d] lane %0d held for %0d cycles: %0d records inside, other lane took %0d",
             edge_count, lane, cycles, highest, lane_accepted[1 - lane] - free_before);
    if (highest > DELAY_LINE_ENTRIES + 2) begin
      bench_error($sformatf("lane %0d held: %0d records inside, delay line has %0d entries",
                            lane, highest, DELAY_LINE_ENTRIES));
    end
    if (!ready_hold[1 - lane] && ready_percent[1 - lane] == 100 && cycles >= 100 &&
        lane_accepted[1 - lane] - free_before < cycles / 2) begin
      bench_error($sformatf("lane %0d took only %0d records while lane %0d was held for %0d cycles",
                            1 - lane, lane_accepted[1 - lane] - free_before, lane, cycles));
    end
  endtask

  task automatic test_backpressure();
    watchdog_edges = 60000;
    power_on();
    key_kind = KEYS_UNIFORM;
    length_min = 64;
    length_max = 1518;
    receivers(100, 100);
    lane_random[0] = 1'b1;
    lane_random[1] = 1'b1;
    step(200);
    hold_lane(0, 60);
    step(100);
    hold_lane(1, 45);
    step(100);
    hold_lane(0, 300);
    step(100);
    hold_lane(1, 300);
    step(100);
    ready_hold[1] = 1'b1;
    hold_lane(0, 50);
    ready_hold[1] = 1'b0;
    step(100);
    for (int phase = 0; phase < 6; phase++) begin
      int percents [6][2] = '{'{30, 100}, '{100, 30}, '{50, 50}, '{10, 90}, '{90, 10}, '{5, 5}};
      receivers(percents[phase][0], percents[phase][1]);
      $display("[edge %0d] random egress ready %0d%% and %0d%%", edge_count, percents[phase][0],
               percents[phase][1]);
      step(800);
    end
    receivers(100, 100);
    lane_idle_percent[0] = 30;
    lane_idle_percent[1] = 60;
    for (int n = 0; n < 20; n++) begin
      hold_lane(n % 2, $urandom_range(80, 40));
      step($urandom_range(30));
    end
    close_without_drain();
  endtask

  // Keys that share a rotation and sub-bank stall on most cycles
  task automatic test_stalls();
    int count;
    int clashes;
    watchdog_edges = 60000;
    power_on();

    // keys of one rotation from the model, with their clashing rows
    read_case("keys_same_rotation_subbank.hex", 16, count);
    key_pool.delete();
    clashes = 0;
    for (int n = 0; n < count; n++) begin
      logic [47:0] h;
      logic [47:0] next_h;
      logic [3:0] clash;
      h = case_lines[n][143:96];
      next_h = case_lines[(n + 1) % count][143:96];
      void'(case_key_hashes("keys_same_rotation_subbank.hex", n, case_lines[n][95:0], h));
      for (int row = 0; row < 4; row++) begin
        clash[row] = h[8*row +: 8] != next_h[8*row +: 8] && h[8*row + 7] == next_h[8*row + 7];
      end
      if (h[33:32] != next_h[33:32] || clash != case_lines[n][147:144]) begin
        bench_error($sformatf("keys_same_rotation_subbank.hex line %0d: rotation %0d, clash %04b, file says %04b",
                              n, h[33:32], clash, case_lines[n][147:144]));
      end
      if (clash != 0) begin
        clashes++;
      end
      key_pool.push_back(case_lines[n][95:0]);
    end
    $display("Stalls: %0d of %0d neighbouring key pairs clash", clashes, count);

    key_kind = KEYS_POOL;
    length_min = 64;
    length_max = 1518;
    lane_random[0] = 1'b1;
    lane_random[1] = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      longint start_count;
      start_count = lane_accepted[0] + lane_accepted[1];
      receivers(phase == 0 ? 100 : 40 + 20 * phase, phase == 0 ? 100 : 100 - 20 * phase);
      step(1500);
      $display("[edge %0d] stall phase %0d: %0.3f records per cycle", edge_count, phase,
               real'(lane_accepted[0] + lane_accepted[1] - start_count) / 1500.0);
    end
    for (int n = 0; n < 10; n++) begin
      hold_lane(n % 2, 50);
    end
    close_without_drain();
  endtask

  // Register map, apply, torn threshold and settings through each reset
  task automatic test_settings();
    logic [31:0] data;
    logic [127:0] seed;
    int intervals;
    watchdog_edges = 200000;
    power_on();
    receivers(100, 100);
    probe();

    // reset values and the read-only and unmapped registers
    $display("[edge %0d] register map", edge_count);
    check_all_registers();
    axi_read(ADDR_STATUS, data);
    if (data[2:0] !== 3'b010) begin
      bench_error($sformatf("STATUS reads 0x%08h after the sweep, expected epoch 0, ingress open, no interval end", data));
    end
    read_intervals(intervals);
    if (intervals != 0) begin
      bench_error($sformatf("INTERVALS reads %0d after power-on", intervals));
    end
    for (int address = 'h2C; address < 'h100; address += 4) begin
      if (address < 'h40 || address % 'h40 == 'h3C || address == 'h80) begin
        axi_write(8'(address), 32'hFFFF_FFFF);
        check_register(8'(address));
      end
    end
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_INTERVALS, 32'hFFFF_FFFF);
    check_all_registers();

    // byte strobes on every shadow
    for (int address = 'h08; address <= 'h20; address += 4) begin
      axi_write(8'(address), $urandom());
      check_register(8'(address));
      for (int strobes = 0; strobes < 16; strobes++) begin
        axi_write(8'(address), $urandom(), 4'(strobes));
      end
      check_register(8'(address));
    end

    // apply pending, writing zero, cancel by shadow writes, a strobed-off apply
    axi_write(ADDR_CONTROL, 32'd1);
    check_register(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'd0);
    check_register(ADDR_CONTROL);
    axi_write(ADDR_SEED0, 32'h0);
    check_register(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'd1);
    axi_write(ADDR_THRESH_HI, 32'hFFFF_FFFF, 4'b0000);
    check_register(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    check_register(ADDR_CONTROL);

    // an apply waits for the interval end
    seed = {$urandom(), $urandom(), $urandom(), $urandom()};
    program_settings(40'd4096, 32'd12000, seed);
    probe();
    next_interval();
    check_all_registers();
    read_intervals(intervals);
    if (intervals != sb.markers[0]) begin
      bench_error($sformatf("INTERVALS reads %0d after %0d interval ends", intervals, sb.markers[0]));
    end
    probe();

    // a pending apply cancelled by the first word of a new threshold
    axi_write(ADDR_INTERVAL, 32'd12000);
    axi_write(ADDR_CONTROL, 32'd1);
    axi_write(ADDR_THRESH_LO, 32'h0000_0800);
    check_register(ADDR_CONTROL);
    next_interval();
    probe();

    // the second word and the apply
    axi_write(ADDR_THRESH_HI, 32'h0000_0001);
    axi_write(ADDR_CONTROL, 32'd1);
    next_interval();
    probe();

    // a third threshold and a new seed
    seed = {$urandom(), $urandom(), $urandom(), $urandom()};
    program_settings(40'd3072, 32'd12000, seed);
    next_interval();
    probe();
    check_interval_spacing(0, flip_edges.size() - 1);
    close_with_drain();

    // a core reset alone keeps the active settings, not differing shadows
    axi_write(ADDR_THRESH_LO, 32'h0000_0800);
    core_reset(8);
    wait_ready(SWEEP_MAX + 50);
    check_all_registers();
    probe();
    check_first_interval(32'd12000);
    probe();
    close_with_drain();

    // a core reset keeps a pending apply for the first interval end after it
    program_settings(40'd2048, 32'd10000, seed);
    core_reset(8);
    wait_ready(SWEEP_MAX + 50);
    check_all_registers();
    probe();
    check_first_interval(32'd12000);
    check_register(ADDR_CONTROL);
    probe();
    close_with_drain();

    // an AXI reset alone cancels apply and clears shadows, not the active settings
    axi_write(ADDR_CONTROL, 32'd1);
    axi_reset(4);
    check_all_registers();
    probe();
    close_with_drain();
    probe();
    check_interval_spacing(0, flip_edges.size() - 1);
    close_with_drain();

    // both resets load the defaults
    power_reset(8, 4, 1'b1);
    wait_ready(SWEEP_MAX + 50);
    check_all_registers();
    probe();
    check_first_interval(DEFAULT_INTERVAL);
    probe();
    close_with_drain();
  endtask

  // A record of lane 1 taken in the last open cycle, while lane 0 is full, must
  // be absorbed by a slot in the first key word that the drain reads.
  task automatic last_open_record();
    logic [95:0] key;
    logic [1:0] rotation;
    longint target;
    longint accepted_before;
    int markers_before;
    lanes_stop();
    receivers(100, 100);
    ready_hold[0] = 1'b0;
    ready_hold[1] = 1'b0;
    next_interval();

    // insert a group into set 0 of bank 0, then show that the slot absorbs
    rotation = 2'($urandom());
    key = craft_key(active_seed, fresh_indexes(rotation), rotation, 2'd0, 8'd0);
    $display("[edge %0d] last open cycle: group %024h in set 0 of bank 0", edge_count, key);
    for (int n = 1; n <= 4; n++) begin
      lane_queue[0].push_back(make_item(key, 1024, 0,
                                        expect_flags(MASK_RECORD_FLAGS, n == 4 ? (MASK_HEAVY | MASK_INSERT) : 16'h0000,
                                                     ROUTE_FORWARD)));
    end
    lanes_stop();
    step(40);
    lane_queue[0].push_back(make_item(key, 300, 0, expect_flags(16'h0000, 16'h0000, ROUTE_ABSORB)));
    lanes_stop();
    step(40);

    // fill lane 0 behind its held receiver, so that its ready is low at the interval end
    if (!open_high[1] || !open_clean[1]) begin
      bench_error($sformatf("last open cycle: lane 1 open %0b, undisturbed since its interval began %0b",
                            open_high[1], open_clean[1]));
    end
    ready_hold[0] = 1'b1;
    for (int n = 0; n < DELAY_LINE_ENTRIES + 8; n++) begin
      lane_queue[0].push_back(make_item(random_key(), 64, 0, expect_none()));
    end
    step(200);
    if (in_ready[0]) begin
      bench_error("last open cycle: lane 0 still ready behind its held receiver");
    end

    // offer one record of the group on lane 1 in the last cycle of ready
    target = open_rise[1] + longint'(effective_interval(active_interval)) - 1;
    while (edge_count < target) begin
      step();
    end
    accepted_before = lane_accepted[1];
    lane_queue[1].push_back(make_item(key, 700, 0, expect_flags(16'h0000, 16'h0000, ROUTE_ABSORB)));
    step(2);
    if (lane_accepted[1] != accepted_before + 1 || in_ready[1]) begin
      bench_error($sformatf("last open cycle: lane 1 took %0d records at edge %0d, ready now %0b",
                            lane_accepted[1] - accepted_before, target + 1, in_ready[1]));
    end
    $display("[edge %0d] last open cycle: lane 1 record taken at edge %0d", edge_count, target + 1);

    // release lane 0 once the drain and lane 1's marker have passed
    markers_before = sb.markers[1];
    while (sb.markers[1] == markers_before) begin
      step();
      if (edge_count > target + 4 * INTERVAL_END_MAX) begin
        bench_error("last open cycle: no marker on lane 1 while lane 0 was held");
        break;
      end
    end
    ready_hold[0] = 1'b0;
    wait_interval_end(markers_before + 1, 2000);
  endtask

  // Egress lanes held across interval ends
  task automatic test_interval();
    logic [95:0] group;
    int lane0_before;
    watchdog_edges = 120000;
    boot_programmed(40'd4096, 32'd8192, DEFAULT_SEED);
    key_pool.delete();
    for (int n = 0; n < 400; n++) begin
      key_pool.push_back(random_key());
    end
    key_kind = KEYS_POOL;
    length_min = 500;
    length_max = 1500;
    receivers(100, 100);
    lane_random[0] = 1'b1;
    lane_random[1] = 1'b1;

    // a new seed at the end of interval 1
    axi_write(ADDR_SEED0, $urandom());
    axi_write(ADDR_CONTROL, 32'd1);

    // lane 1 held across the end of interval 1 with a heavy group inside, in a set that no pool key uses
    foreach (key_pool[n]) begin
      logic [47:0] h;
      h = hash_function::hash(active_seed, key_pool[n]);
      set_taken[h[35:34]][h[36 +: SET_BITS]] = 1'b1;
    end
    step(int'(flip_edges[0] + 7600 - edge_count));
    $display("[edge %0d] lane 1 held across the interval end", edge_count);
    ready_hold[1] = 1'b1;
    group = fresh_key(active_seed, 2'($urandom()), 2'($urandom()));
    for (int n = 1; n <= 12; n++) begin
      lane_queue[1].push_back(make_item(group, 1500, 0,
                                        expect_flags(16'h0078, n >= 3 ? 16'h0028 : 16'h0000, ROUTE_FORWARD)));
    end
    while (sb.markers[0] < 2) begin
      step();
      if (edge_count > flip_edges[0] + 8192 + 4 * INTERVAL_END_MAX) begin
        bench_error("lane 0 sent no marker while lane 1 was held");
        break;
      end
    end
    lane0_before = int'(lane_accepted[0]);
    step(300);
    if (lane_accepted[0] == lane0_before) begin
      bench_error("lane 0 took no record after its marker while lane 1 was held");
    end
    if (sb.markers[1] != 1) begin
      bench_error($sformatf("lane 1 sent marker %0d while held", sb.markers[1] - 1));
    end
    for (int n = sb.segment_first_drained; n < sb.drained.size(); n++) begin
      if (sb.drained[n].interval == 1 && sb.drained[n].lane != 0) begin
        bench_error("a slot drained at the interval end left on the held lane");
        break;
      end
    end
    ready_hold[1] = 1'b0;
    wait_interval_end(2, 2000);

    // lane 1 held for longer than an interval
    $display("[edge %0d] lane 1 held for 12000 cycles", edge_count);
    ready_hold[1] = 1'b1;
    step(12000);
    if (sb.markers[0] != 3 || sb.markers[1] != 2) begin
      bench_error($sformatf("after a held interval: markers %0d and %0d, expected 3 and 2",
                            sb.markers[0], sb.markers[1]));
    end
    ready_hold[1] = 1'b0;
    receivers(60, 60);
    wait_interval_end(4, 8192 + 4 * INTERVAL_END_MAX);
    last_open_record();
    close_with_drain();
  endtask

  // Resets alone, together, in mid-traffic and across AXI transfers
  task automatic axi_transfer_under_reset(input bit write, input bit core, input int offset);
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    value = $urandom();
    fork
      begin
        if (write) begin
          axi_write_try(ADDR_INTERVAL, value, 4'hF, done);
        end else begin
          axi_read_try(ADDR_THRESH_LO, data, done);
        end
      end
      begin
        repeat (offset) axi_step();
        if (core) begin
          step($urandom_range(1));
          core_reset(8);
        end else begin
          axi_reset(4);
        end
      end
    join
    if (core && !done) begin
      bench_error($sformatf("AXI %s cut by a core reset %0d cycles in", write ? "write" : "read", offset));
    end
    if (!core) begin
      // first write in the first cycle after the AXI reset
      axi_write(ADDR_THRESH_LO, value, 4'hF, 1'b1);
    end
    check_all_registers();
    wait_ready(SWEEP_MAX + 50);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    watchdog_edges = 100000;

    // power-on with random order and phase
    for (int n = 0; n < 4; n++) begin
      if (n > 0) begin
        axi_write(ADDR_THRESH_LO, 32'h1234_5678);
        axi_write(ADDR_CONTROL, 32'd1);
      end
      power_reset(8, 4, 1'b1);
      wait_ready(SWEEP_MAX + 50);
      check_all_registers();
    end

    key_kind = KEYS_UNIFORM;
    length_min = 64;
    length_max = 1518;
    receivers(80, 80);
    lane_random[0] = 1'b1;
    lane_random[1] = 1'b1;
    step(300);

    // core reset alone in mid-traffic
    for (int n = 0; n < 4; n++) begin
      step($urandom_range(100, 20));
      core_reset(8 + (n == 3 ? 5 : 0));
      wait_ready(SWEEP_MAX + 50);
      step($urandom_range(100, 20));
    end

    // STATUS and INTERVALS read zero while the core is in reset
    wait_interval_end(1, effective_interval(active_interval) + 4 * INTERVAL_END_MAX);
    rst_n = 1'b0;
    step(4);
    axi_read(ADDR_STATUS, data);
    if (data != 0) begin
      bench_error($sformatf("STATUS reads 0x%08h while the core is in reset", data));
    end
    axi_read(ADDR_INTERVALS, data);
    if (data != 0) begin
      bench_error($sformatf("INTERVALS reads %0d while the core is in reset", data));
    end
    step(20);
    rst_n = 1'b1;
    wait_ready(SWEEP_MAX + 50);

    // AXI transfers across each reset, starting in each cycle
    for (int offset = 0; offset < 6; offset++) begin
      axi_transfer_under_reset(1'b1, 1'b1, offset);
      axi_transfer_under_reset(1'b0, 1'b1, offset);
      axi_transfer_under_reset(1'b1, 1'b0, offset);
      axi_transfer_under_reset(1'b0, 1'b0, offset);
    end

    // both resets together in mid-traffic, at minimum length
    for (int n = 0; n < 3; n++) begin
      step($urandom_range(100, 20));
      power_reset(8, 4, 1'b1);
      wait_ready(SWEEP_MAX + 50);
      check_all_registers();
    end
    step(300);
    close_without_drain();
  endtask

  // Full-table drains at the minimum interval with traffic
  task automatic test_drains();
    watchdog_edges = 80000;
    boot_programmed(40'd1, 32'd100, DEFAULT_SEED);

    // two more keys than ways for every set of every bank, sent in turn
    key_pool.delete();
    for (int home = 0; home < 4; home++) begin
      for (int set = 0; set < (1 << SET_BITS); set++) begin
        for (int way = 0; way < EXACT_WAYS + 2; way++) begin
          key_pool.push_back(craft_key(DEFAULT_SEED, $urandom(), 2'($urandom()), 2'(home), 8'(set)));
        end
      end
    end
    key_pool.shuffle();
    pool_next = 0;
    key_kind = KEYS_ROUND;
    length_min = 64;
    length_max = 1518;
    receivers(100, 100);
    lane_random[0] = 1'b1;
    lane_random[1] = 1'b1;
    wait_interval_end(4, 3 * (8192 + 4 * INTERVAL_END_MAX));
    check_interval_spacing(1, 3);
    for (int interval = 1; interval <= 3; interval++) begin
      int slots;
      slots = 0;
      for (int n = sb.segment_first_drained; n < sb.drained.size(); n++) begin
        if (sb.drained[n].interval == interval) begin
          slots++;
        end
      end
      $display("Interval %0d drained %0d slots", interval, slots);
      if (slots != 4 * 256) begin
        bench_error($sformatf("interval %0d drained %0d slots of a full table of %0d",
                              interval, slots, 4 * 256));
      end
    end
    close_with_drain();
  endtask

  // Random mix of pool keys, idle gaps, backpressure and register reads
  task automatic test_mix();
    logic [31:0] data;
    watchdog_edges = 80000;
    boot_programmed(40'd20000, 32'd8192, DEFAULT_SEED);
    key_pool.delete();
    for (int n = 0; n < 300; n++) begin
      key_pool.push_back(random_key());
    end
    key_kind = KEYS_POOL;
    length_min = 0;
    length_max = 4000;
    lane_idle_percent[0] = 20;
    lane_idle_percent[1] = 10;
    lane_random[0] = 1'b1;
    lane_random[1] = 1'b1;
    for (int n = 0; n < 60; n++) begin
      receivers($urandom_range(100, 30), $urandom_range(100, 30));
      axi_read(ADDR_STATUS, data);
      step($urandom_range(600, 200));
    end
    close_with_drain();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    bench_errors = 0;
    watchdog_edges = 100000;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    record_sequence = 0;
    for (int lane = 0; lane < 2; lane++) begin
      in_valid[lane] = 1'b0;
      in_data[lane] = '0;
      out_ready[lane] = 1'b0;
      lane_has_staged[lane] = 1'b0;
      lane_random[lane] = 1'b0;
      lane_idle_percent[lane] = 0;
      lane_fired[lane] = 1'b0;
      lane_accepted[lane] = 0;
      ready_percent[lane] = 100;
      ready_hold[lane] = 1'b0;
      sweep[lane] = 1'b0;
      out_shown[lane] = 1'b0;
      open_high[lane] = 1'b0;
      open_clean[lane] = 1'b0;
      open_rise[lane] = 0;
      open_fall[lane] = 0;
    end
    open_checked = 0;
    for (int row = 0; row < 4; row++) begin
      for (int rotation = 0; rotation < 4; rotation++) begin
        for (int index = 0; index < 256; index++) begin
          index_taken[row][rotation][index] = 1'b0;
        end
      end
      for (int set = 0; set < 256; set++) begin
        set_taken[row][set] = 1'b0;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_current[lane].expected = expect_none();
      lane_wait[lane] = 0;
      ready_rise_edge[lane] = 0;
    end
    core_low_edges = 0;
    axi_low_edges = 0;
    axi_b_shown = 1'b0;
    axi_r_shown = 1'b0;
    axi_writes_open = 0;
    axi_reads_open = 0;
    release_edge = 0;
    accepted_at_flip = 0;
    mixed_percent = 0;
    mixed_key = '0;
    mixed_expect = expect_none();
    core_trusted = 1'b0;
    axi_trusted = 1'b0;
    axi_idle();
    shadows_to_defaults();
    active_threshold = DEFAULT_THRESHOLD;
    active_interval = DEFAULT_INTERVAL;
    active_seed = DEFAULT_SEED;
    flips_seen = 0;
    pool_next = 0;
    key_kind = KEYS_UNIFORM;
    length_min = 64;
    length_max = 1518;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("Test %s", test_name);
    check_hash_vectors();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "forwarding": test_forwarding();
      "heavy": test_heavy();
      "full_set": test_full_set();
      "backpressure": test_backpressure();
      "stalls": test_stalls();
      "settings": test_settings();
      "interval": test_interval();
      "resets": test_resets();
      "drains": test_drains();
      "mix": test_mix();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
