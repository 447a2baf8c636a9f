// Bank partition testbench

module pag_bank_tb;

  parameter int WAYS = pag_pkg::EXACT_WAYS;
  parameter int SEED = 1;

  localparam longint BYTE_MAX = (64'd1 << 40) - 1;
  localparam longint PACKET_MAX = (64'd1 << 23) - 1;
  localparam longint COUNT_MAX = (64'd1 << 24) - 1;

  logic        clk;
  logic        rst_n;
  logic        req_epoch;
  logic        req_cm0_valid;
  logic [1:0]  req_cm0_row;
  logic [7:0]  req_cm0_index;
  logic [16:0] req_cm0_bytes;
  logic [1:0]  req_cm0_packets;
  logic        req_cm1_valid;
  logic [1:0]  req_cm1_row;
  logic [7:0]  req_cm1_index;
  logic [16:0] req_cm1_bytes;
  logic [1:0]  req_cm1_packets;
  logic        req_cm1_merged;
  logic        req_ex0_valid;
  logic [95:0] req_ex0_key;
  logic [7:0]  req_ex0_set;
  logic [16:0] req_ex0_bytes;
  logic [1:0]  req_ex0_packets;
  logic        req_ex1_valid;
  logic [95:0] req_ex1_key;
  logic [7:0]  req_ex1_set;
  logic [16:0] req_ex1_bytes;
  logic [1:0]  req_ex1_packets;
  logic        req_ex1_merged;
  logic [1:0]  req_tb_op;
  logic [95:0] req_tb_key;
  logic [7:0]  req_tb_set;
  logic [39:0] rsp_cm0_bytes;
  logic [39:0] rsp_cm1_bytes;
  logic [1:0]  rsp_ex0_answer;
  logic [1:0]  rsp_ex1_answer;
  logic        rsp_dr_valid;
  logic [95:0] rsp_dr_key;
  logic [39:0] rsp_dr_sum;
  logic [23:0] rsp_dr_count;
  logic        rsp_ready;
  logic        rsp_swept;
  logic [1:0]  scan_out;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  pag_bank #(
    .EXACT_WAYS (WAYS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .req_epoch       (req_epoch),
    .req_cm0_valid   (req_cm0_valid),
    .req_cm0_row     (req_cm0_row),
    .req_cm0_index   (req_cm0_index),
    .req_cm0_bytes   (req_cm0_bytes),
    .req_cm0_packets (req_cm0_packets),
    .req_cm1_valid   (req_cm1_valid),
    .req_cm1_row     (req_cm1_row),
    .req_cm1_index   (req_cm1_index),
    .req_cm1_bytes   (req_cm1_bytes),
    .req_cm1_packets (req_cm1_packets),
    .req_cm1_merged  (req_cm1_merged),
    .req_ex0_valid   (req_ex0_valid),
    .req_ex0_key     (req_ex0_key),
    .req_ex0_set     (req_ex0_set),
    .req_ex0_bytes   (req_ex0_bytes),
    .req_ex0_packets (req_ex0_packets),
    .req_ex1_valid   (req_ex1_valid),
    .req_ex1_key     (req_ex1_key),
    .req_ex1_set     (req_ex1_set),
    .req_ex1_bytes   (req_ex1_bytes),
    .req_ex1_packets (req_ex1_packets),
    .req_ex1_merged  (req_ex1_merged),
    .req_tb_op       (req_tb_op),
    .req_tb_key      (req_tb_key),
    .req_tb_set      (req_tb_set),
    .rsp_cm0_bytes   (rsp_cm0_bytes),
    .rsp_cm1_bytes   (rsp_cm1_bytes),
    .rsp_ex0_answer  (rsp_ex0_answer),
    .rsp_ex1_answer  (rsp_ex1_answer),
    .rsp_dr_valid    (rsp_dr_valid),
    .rsp_dr_key      (rsp_dr_key),
    .rsp_dr_sum      (rsp_dr_sum),
    .rsp_dr_count    (rsp_dr_count),
    .rsp_ready       (rsp_ready),
    .rsp_swept       (rsp_swept)
  );

  // Reference state
  longint      cm_bytes_model [8][128];
  longint      cm_packets_model [8][128];
  logic [95:0] slot_key [256];
  bit          slot_valid [256];
  longint      slot_sum [256];
  longint      slot_count [256];

  // Expected responses, indexed by the checking edge
  bit          expect_cm [16][2];
  longint      expect_cm_bytes [16][2];
  bit          expect_ex [16][2];
  logic [1:0]  expect_answer [16][2];
  bit          expect_dr [16];
  bit          expect_dr_valid [16];
  logic [95:0] expect_dr_key [16];
  longint      expect_dr_sum [16];
  longint      expect_dr_count [16];

  int          cycle;
  int          errors;
  int          checks;
  int          drained;
  int          random_state;
  bit          epoch;

  function automatic int random_below(int limit);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % limit;
  endfunction

  function automatic longint saturate(longint value, longint limit);
    return (value > limit) ? limit : value;
  endfunction

  // Report a mismatch
  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("[tb] cycle %0d: FAIL %s", cycle, what);
    end
  endtask

  // Compare the responses loaded at the last rising edge
  task automatic check_responses();
    int slot;

    slot = cycle % 16;
    for (int lane = 0; lane < 2; lane++) begin
      if (expect_cm[slot][lane]) begin
        checks++;
        if ((lane == 0 ? rsp_cm0_bytes : rsp_cm1_bytes) != expect_cm_bytes[slot][lane][39:0]) begin
          fail($sformatf("lane %0d count-min bytes %h, expected %h", lane,
                         lane == 0 ? rsp_cm0_bytes : rsp_cm1_bytes, expect_cm_bytes[slot][lane][39:0]));
        end
      end
      if (expect_ex[slot][lane]) begin
        checks++;
        if ((lane == 0 ? rsp_ex0_answer : rsp_ex1_answer) != expect_answer[slot][lane]) begin
          fail($sformatf("lane %0d answer %0d, expected %0d", lane,
                         lane == 0 ? rsp_ex0_answer : rsp_ex1_answer, expect_answer[slot][lane]));
        end
      end
      expect_cm[slot][lane] = 1'b0;
      expect_ex[slot][lane] = 1'b0;
    end
    if (expect_dr[slot]) begin
      checks++;
      drained += int'(expect_dr_valid[slot]);
      if (rsp_dr_valid != expect_dr_valid[slot]) begin
        fail($sformatf("drain valid %0d, expected %0d", rsp_dr_valid, expect_dr_valid[slot]));
      end else if (rsp_dr_valid && ((rsp_dr_key != expect_dr_key[slot])
                                    || (rsp_dr_sum != expect_dr_sum[slot][39:0])
                                    || (rsp_dr_count != expect_dr_count[slot][23:0]))) begin
        fail($sformatf("drained %h sum %0d count %0d, expected %h sum %0d count %0d",
                       rsp_dr_key, rsp_dr_sum, rsp_dr_count,
                       expect_dr_key[slot], expect_dr_sum[slot], expect_dr_count[slot]));
      end
    end else if (rsp_ready && rsp_dr_valid) begin
      fail("drain valid outside a drain");
    end
    expect_dr[slot] = 1'b0;
  endtask

  // Advance to the next falling edge and idle the request ports
  task automatic tick();
    @(negedge clk);
    cycle++;
    check_responses();
    req_cm0_valid = 1'b0;
    req_cm1_valid = 1'b0;
    req_cm1_merged = 1'b0;
    req_ex0_valid = 1'b0;
    req_ex1_valid = 1'b0;
    req_ex1_merged = 1'b0;
    req_tb_op = pag_pkg::TABLE_NONE;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // Launch count-min updates; lane 1 merges into lane 0 on the same counter
  task automatic launch_counters(bit valid0, int row0, int index0, longint bytes0,
                                 bit valid1, int row1, int index1, longint bytes1);
    int  macro0;
    int  macro1;
    bit  merged;
    int  due;

    macro0 = row0 * 2 + index0 / 128;
    macro1 = row1 * 2 + index1 / 128;
    merged = valid0 && valid1 && (macro0 == macro1) && (index0 == index1);
    due = (cycle + 4) % 16;
    if (valid0 && valid1 && (macro0 == macro1) && !merged) begin
      valid1 = 1'b0;
    end
    if (valid0) begin
      req_cm0_valid = 1'b1;
      req_cm0_row = 2'(row0);
      req_cm0_index = 8'(index0);
      req_cm0_bytes = 17'(merged ? bytes0 + bytes1 : bytes0);
      req_cm0_packets = merged ? 2'd2 : 2'd1;
      cm_bytes_model[macro0][index0 % 128] = saturate(cm_bytes_model[macro0][index0 % 128]
                                                      + (merged ? bytes0 + bytes1 : bytes0), BYTE_MAX);
      cm_packets_model[macro0][index0 % 128] = saturate(cm_packets_model[macro0][index0 % 128]
                                                        + (merged ? 2 : 1), PACKET_MAX);
      expect_cm[due][0] = 1'b1;
      expect_cm_bytes[due][0] = cm_bytes_model[macro0][index0 % 128];
    end
    if (merged) begin
      req_cm1_merged = 1'b1;
      expect_cm[due][1] = 1'b1;
      expect_cm_bytes[due][1] = cm_bytes_model[macro0][index0 % 128];
    end else if (valid1) begin
      req_cm1_valid = 1'b1;
      req_cm1_row = 2'(row1);
      req_cm1_index = 8'(index1);
      req_cm1_bytes = 17'(bytes1);
      req_cm1_packets = 2'd1;
      cm_bytes_model[macro1][index1 % 128] = saturate(cm_bytes_model[macro1][index1 % 128] + bytes1, BYTE_MAX);
      cm_packets_model[macro1][index1 % 128] = saturate(cm_packets_model[macro1][index1 % 128] + 1, PACKET_MAX);
      expect_cm[due][1] = 1'b1;
      expect_cm_bytes[due][1] = cm_bytes_model[macro1][index1 % 128];
    end
  endtask

  // Map a set and a way to a slot {macro, word, half}
  function automatic int slot_of(int set, int way);
    if (WAYS == 1) begin
      return set;
    end else if (WAYS == 2) begin
      return (set / 64) * 128 + (set % 64) * 2 + way;
    end
    return (way / 2) * 128 + (set % 64) * 2 + (way % 2);
  endfunction

  function automatic int key_macros(int set);
    if (WAYS == 1) begin
      return 1 << (set / 128);
    end else if (WAYS == 2) begin
      return 1 << (set / 64);
    end
    return 3;
  endfunction

  // Answer a lookup from the reference table and apply its hit
  function automatic logic [1:0] model_lookup(logic [95:0] key, int set, longint bytes, longint packets);
    int free;

    free = 0;
    for (int way = 0; way < WAYS; way++) begin
      int slot;
      slot = slot_of(set, way);
      if (slot_valid[slot] && (slot_key[slot] == key)) begin
        slot_sum[slot] = saturate(slot_sum[slot] + bytes, BYTE_MAX);
        slot_count[slot] = saturate(slot_count[slot] + packets, COUNT_MAX);
        return pag_pkg::ANSWER_HIT;
      end
      if (!slot_valid[slot]) begin
        free++;
      end
    end
    return (free == 0) ? pag_pkg::ANSWER_FULL : pag_pkg::ANSWER_ABSENT;
  endfunction

  // Launch lookups; lane 1 merges into lane 0 on the same key
  task automatic launch_lookups(bit valid0, logic [95:0] key0, int set0, longint bytes0,
                                bit valid1, logic [95:0] key1, int set1, longint bytes1);
    bit merged;
    int due;

    merged = valid0 && valid1 && (key0 == key1) && (set0 == set1);
    due = (cycle + 4) % 16;
    if (valid0 && valid1 && !merged && ((key_macros(set0) & key_macros(set1)) != 0)) begin
      valid1 = 1'b0;
    end
    if (valid0) begin
      req_ex0_valid = 1'b1;
      req_ex0_key = key0;
      req_ex0_set = 8'(set0);
      req_ex0_bytes = 17'(merged ? bytes0 + bytes1 : bytes0);
      req_ex0_packets = merged ? 2'd2 : 2'd1;
      expect_ex[due][0] = 1'b1;
      expect_answer[due][0] = model_lookup(key0, set0, merged ? bytes0 + bytes1 : bytes0, merged ? 2 : 1);
    end
    if (merged) begin
      req_ex1_merged = 1'b1;
      expect_ex[due][1] = 1'b1;
      expect_answer[due][1] = expect_answer[due][0];
    end else if (valid1) begin
      req_ex1_valid = 1'b1;
      req_ex1_key = key1;
      req_ex1_set = 8'(set1);
      req_ex1_bytes = 17'(bytes1);
      req_ex1_packets = 2'd1;
      expect_ex[due][1] = 1'b1;
      expect_answer[due][1] = model_lookup(key1, set1, bytes1, 1);
    end
  endtask

  // Launch an insert and keep the ports quiet around it
  task automatic insert(logic [95:0] key, int set);
    int slot;
    int target;

    target = -1;
    for (int way = WAYS - 1; way >= 0; way--) begin
      slot = slot_of(set, way);
      if (!slot_valid[slot]) begin
        target = slot;
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      slot = slot_of(set, way);
      if (slot_valid[slot] && (slot_key[slot] == key)) begin
        target = -1;
      end
    end
    if (target >= 0) begin
      slot_valid[target] = 1'b1;
      slot_key[target] = key;
    end
    tick();
    req_tb_op = pag_pkg::TABLE_INSERT;
    req_tb_key = key;
    req_tb_set = 8'(set);
    idle(3);
  endtask

  // Drain every word, alternating the key macros, and check each slot
  task automatic drain_all();
    for (int step = 0; step < 128; step++) begin
      int word;
      word = (step % 2) * 64 + step / 2;
      tick();
      req_tb_op = pag_pkg::TABLE_DRAIN;
      req_tb_set = 8'(word);
      for (int half = 0; half < 2; half++) begin
        int slot;
        int due;
        slot = word * 2 + half;
        due = (cycle + 4 + half) % 16;
        expect_dr[due] = 1'b1;
        expect_dr_valid[due] = slot_valid[slot];
        expect_dr_key[due] = slot_key[slot];
        expect_dr_sum[due] = slot_sum[slot];
        expect_dr_count[due] = slot_count[slot];
        slot_valid[slot] = 1'b0;
        slot_sum[slot] = 0;
        slot_count[slot] = 0;
      end
      tick();
    end
    idle(8);
    $display("[tb] drained 256 slots, %0d of them valid", drained);
    drained = 0;
  endtask

  function automatic logic [95:0] make_key(int number);
    return {32'h5ca1ab1e, 32'(number * 7919), 32'(number)};
  endfunction

  // Pick a set whose slots sit in key macro 0
  function automatic int low_set(int word);
    return (WAYS == 1) ? (word * 2) : word;
  endfunction

  int          ready_cycle;
  int          release_cycle;
  int          swept_wait;
  int          scrub2;
  int          scrub3;
  longint      preload_bytes;
  logic [63:0] stored;
  logic [95:0] keys [8];
  int          set_a;
  int          set_b;

  initial begin
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = SEED;
    end
    for (int macro = 0; macro < 8; macro++) begin
      for (int index = 0; index < 128; index++) begin
        cm_bytes_model[macro][index] = 0;
        cm_packets_model[macro][index] = 0;
      end
    end
    for (int slot = 0; slot < 256; slot++) begin
      slot_valid[slot] = 1'b0;
      slot_key[slot] = '0;
      slot_sum[slot] = 0;
      slot_count[slot] = 0;
    end
    for (int slot = 0; slot < 16; slot++) begin
      for (int lane = 0; lane < 2; lane++) begin
        expect_cm[slot][lane] = 1'b0;
        expect_ex[slot][lane] = 1'b0;
      end
      expect_dr[slot] = 1'b0;
    end
    $display("[tb] EXACT_WAYS %0d, seed %0d", WAYS, random_state);

    // Reset and sweep
    epoch = 1'b0;
    req_epoch = 1'b0;
    rst_n = 1'b0;
    ready_cycle = 0;
    idle(10);
    rst_n = 1'b1;
    release_cycle = cycle;
    while (!rsp_ready && (cycle < release_cycle + 400)) begin
      tick();
    end
    ready_cycle = cycle - release_cycle;
    $display("[tb] rsp_ready seen %0d edges after rst_n rose", ready_cycle);
    if (!rsp_ready || (ready_cycle < 128) || (ready_cycle > 136)) begin
      fail("rsp_ready did not rise right after a 128-cycle sweep");
    end
    if (!rsp_swept) begin
      fail("rsp_swept low after the sweep");
    end

    // Break the hub's rules on request, so the assertions must stop the run
    if ($test$plusargs("clash")) begin
      $display("[tb] sending both lanes to one count-min macro");
      tick();
      req_cm0_valid = 1'b1;
      req_cm0_index = 8'd1;
      req_cm1_valid = 1'b1;
      req_cm1_index = 8'd2;
      req_cm0_row = 2'd0;
      req_cm1_row = 2'd0;
      idle(4);
    end
    if ($test$plusargs("key_clash")) begin
      $display("[tb] sending a lookup and an insert to one key macro");
      tick();
      req_ex0_valid = 1'b1;
      req_ex0_set = 8'd0;
      req_tb_op = pag_pkg::TABLE_INSERT;
      req_tb_set = 8'd0;
      idle(4);
    end
    if ($test$plusargs("insert_burst")) begin
      $display("[tb] sending two inserts one cycle apart");
      tick();
      req_tb_op = pag_pkg::TABLE_INSERT;
      req_tb_set = 8'd0;
      tick();
      req_tb_op = pag_pkg::TABLE_INSERT;
      req_tb_set = 8'd1;
      idle(4);
    end

    // Same counter at distances 1, 2 and 3 on one lane and across lanes
    $display("[tb] count-min forwarding at distances 1 to 3");
    for (int distance = 1; distance <= 3; distance++) begin
      for (int other_lane = 0; other_lane < 2; other_lane++) begin
        tick();
        launch_counters(1'b1, 1, 9 + distance, 1000 * distance, 1'b0, 0, 0, 0);
        idle(distance - 1);
        tick();
        launch_counters(other_lane == 0, 1, 9 + distance, 300, other_lane == 1, 1, 9 + distance, 77);
        tick();
        launch_counters(1'b1, 1, 9 + distance, 5, 1'b0, 0, 0, 0);
        idle(6);
      end
    end

    // Merged update on one counter
    $display("[tb] merged count-min updates");
    tick();
    launch_counters(1'b1, 2, 200, 1500, 1'b1, 2, 200, 64);
    tick();
    launch_counters(1'b1, 2, 200, 10, 1'b1, 3, 200, 20);
    tick();
    launch_counters(1'b1, 2, 200, 60000, 1'b1, 2, 200, 60000);
    idle(6);

    // Random count-min traffic on a few counters, scrubber running
    $display("[tb] random count-min traffic, 3000 cycles");
    for (int step = 0; step < 3000; step++) begin
      int choice0;
      int choice1;
      tick();
      choice0 = random_below(6);
      choice1 = random_below(6);
      launch_counters(random_below(8) != 0, random_below(4), (choice0 % 2) * 128 + choice0 / 2,
                      random_below(65536), random_below(8) != 0, random_below(4),
                      (choice1 % 2) * 128 + choice1 / 2, random_below(65536));
    end
    idle(8);

    // Saturate a counter loaded close to its limits
    $display("[tb] count-min saturation");
    preload_bytes = BYTE_MAX - 50000;
    for (int poke = 0; poke < 2; poke++) begin
      dut.u_counters.g_macro[3].u_ram.u_macro.memory[77] = {epoch, 23'(PACKET_MAX - 1), 40'(preload_bytes)};
      idle(4);
    end
    cm_bytes_model[3][77] = preload_bytes;
    cm_packets_model[3][77] = PACKET_MAX - 1;
    tick();
    launch_counters(1'b1, 1, 128 + 77, 40000, 1'b0, 0, 0, 0);
    tick();
    launch_counters(1'b1, 1, 128 + 77, 40000, 1'b0, 0, 0, 0);
    tick();
    launch_counters(1'b1, 1, 128 + 77, 40000, 1'b0, 0, 0, 0);
    idle(8);
    stored = dut.u_counters.g_macro[3].u_ram.u_macro.memory[77];
    if (stored != {epoch, 23'(PACKET_MAX), 40'(BYTE_MAX)}) begin
      fail($sformatf("saturated counter word %h", stored));
    end

    // Give every word of macros 2 and 3 an old-epoch count
    $display("[tb] epoch change with scrubs in flight");
    for (int index = 0; index < 128; index++) begin
      tick();
      launch_counters(1'b1, 1, 128 + index, 1000, 1'b1, 1, index, 2000);
    end
    idle(8);
    swept_wait = 0;
    while (!rsp_swept && (swept_wait < 400)) begin
      tick();
      swept_wait++;
    end

    // Flip the epoch with updates one and two cycles behind a scrub of their word
    tick();
    scrub3 = int'(dut.u_counters.g_macro[3].scrub_address);
    scrub2 = int'(dut.u_counters.g_macro[2].scrub_address);
    epoch = !epoch;
    req_epoch = epoch;
    for (int macro = 0; macro < 8; macro++) begin
      for (int index = 0; index < 128; index++) begin
        cm_bytes_model[macro][index] = 0;
        cm_packets_model[macro][index] = 0;
      end
    end
    launch_counters(1'b1, 1, 128 + scrub3, 1234, 1'b1, 1, (scrub2 + 127) % 128, 4321);
    idle(4);
    if (rsp_swept) begin
      fail("rsp_swept stayed high after the epoch change");
    end
    swept_wait = 0;
    while (!rsp_swept && (swept_wait < 400)) begin
      tick();
      swept_wait++;
    end
    $display("[tb] rsp_swept rose %0d cycles after the update", swept_wait);
    if (!rsp_swept) begin
      fail("rsp_swept did not rise after the epoch change");
    end

    // Lookup answers, inserts and SUM and COUNT forwarding
    $display("[tb] exact lookups and inserts");
    for (int number = 0; number < 8; number++) begin
      keys[number] = make_key(number + 1);
    end
    set_a = low_set(5);
    tick();
    launch_lookups(1'b1, keys[0], set_a, 100, 1'b0, '0, 0, 0);
    idle(6);
    insert(keys[0], set_a);
    idle(2);
    for (int distance = 1; distance <= 3; distance++) begin
      tick();
      launch_lookups(1'b1, keys[0], set_a, 1000 + distance, 1'b0, '0, 0, 0);
      idle(distance - 1);
      tick();
      launch_lookups(distance != 2, keys[0], set_a, 2000 + distance, distance == 2, keys[0], set_a, 3000);
      tick();
      launch_lookups(1'b1, keys[0], set_a, 10, 1'b0, '0, 0, 0);
      idle(4);
    end
    insert(keys[0], set_a);
    idle(2);

    // Fill the set, then check full and a dropped insert
    for (int way = 1; way < WAYS; way++) begin
      insert(keys[way], set_a);
    end
    idle(2);
    tick();
    launch_lookups(1'b1, keys[6], set_a, 5, 1'b0, '0, 0, 0);
    idle(6);
    insert(keys[6], set_a);
    idle(2);
    tick();
    launch_lookups(1'b1, keys[6], set_a, 5, 1'b0, '0, 0, 0);
    tick();
    launch_lookups(1'b1, keys[WAYS - 1], set_a, 7, 1'b0, '0, 0, 0);
    idle(6);

    // Merged lookup and both lanes on different macros
    $display("[tb] merged lookups and two lanes at once");
    set_b = (WAYS == 1) ? 128 + 9 : (WAYS == 2) ? 64 + 9 : 9;
    insert(keys[7], set_b);
    idle(2);
    tick();
    launch_lookups(1'b1, keys[0], set_a, 400, 1'b1, keys[0], set_a, 500);
    tick();
    launch_lookups(1'b1, keys[0], set_a, 41, 1'b1, keys[7], set_b, 42);
    tick();
    launch_lookups(1'b1, keys[7], set_b, 43, 1'b1, keys[0], set_a, 44);
    idle(6);

    // Random lookups with hits back to back
    $display("[tb] random lookups, 2000 cycles");
    for (int step = 0; step < 2000; step++) begin
      int pick0;
      int pick1;
      tick();
      pick0 = random_below(4);
      pick1 = random_below(4);
      launch_lookups(random_below(4) != 0, pick0 == 3 ? keys[5] : pick0 == 2 ? keys[7] : keys[0],
                     pick0 == 2 ? set_b : set_a, random_below(65536),
                     random_below(4) != 0, pick1 == 3 ? keys[5] : pick1 == 2 ? keys[7] : keys[0],
                     pick1 == 2 ? set_b : set_a, random_below(65536));
    end
    idle(8);

    // Saturate SUM and COUNT of the first slot
    $display("[tb] SUM and COUNT saturation");
    dut.u_exact.g_total[0].u_ram.u_macro.memory[slot_of(set_a, 0) % 128] =
      {40'(BYTE_MAX - 70000), 24'(COUNT_MAX - 1)};
    slot_sum[slot_of(set_a, 0)] = BYTE_MAX - 70000;
    slot_count[slot_of(set_a, 0)] = COUNT_MAX - 1;
    tick();
    launch_lookups(1'b1, keys[0], set_a, 60000, 1'b0, '0, 0, 0);
    tick();
    launch_lookups(1'b1, keys[0], set_a, 60000, 1'b0, '0, 0, 0);
    idle(8);

    // Spread more keys over both macros and hit each once
    for (int number = 0; number < 24; number++) begin
      insert(make_key(100 + number), (number * 37) % (256 / WAYS));
    end
    idle(2);
    for (int number = 0; number < 24; number++) begin
      tick();
      launch_lookups(1'b1, make_key(100 + number), (number * 37) % (256 / WAYS), 200 + number, 1'b0, '0, 0, 0);
    end
    idle(6);

    // Drain the table, then drain it again empty
    $display("[tb] drain");
    drain_all();
    tick();
    launch_lookups(1'b1, keys[0], set_a, 9, 1'b0, '0, 0, 0);
    idle(6);
    drain_all();

    // Insert after the drain and find the key again
    insert(keys[3], set_b);
    idle(2);
    tick();
    launch_lookups(1'b1, keys[3], set_b, 11, 1'b0, '0, 0, 0);
    idle(8);
    drain_all();

    $display("[tb] %0d checks, %0d errors", checks, errors);
    if ((errors == 0) && (checks > 1000)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #400000;
    $display("[tb] time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
