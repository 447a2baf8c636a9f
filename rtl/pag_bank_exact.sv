// Exact table of one bank

module pag_bank_exact #(
  parameter int EXACT_WAYS = pag_pkg::EXACT_WAYS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sweep,
  input  logic [6:0]       sweep_address,

  input  logic [1:0]       lane_valid,
  input  logic [1:0][95:0] lane_key,
  input  logic [1:0][7:0]  lane_set,
  input  logic [1:0][16:0] lane_bytes,
  input  logic [1:0][1:0]  lane_packets,
  input  logic             lane1_merged,

  input  logic [1:0]       table_op,
  input  logic [95:0]      table_key,
  input  logic [7:0]       table_set,

  output logic [1:0][1:0]  rsp_answer,
  output logic             rsp_drain_valid,
  output logic [95:0]      rsp_drain_key,
  output logic [39:0]      rsp_drain_sum,
  output logic [23:0]      rsp_drain_count
);

  // Request decode
  logic [1:0][1:0]   lane_uses;
  logic [1:0][5:0]   lane_word;
  logic [1:0]        lane_macro;
  logic [1:0]        lane_half;
  logic              insert;
  logic              drain;
  logic [1:0]        insert_uses;
  logic [1:0]        drain_uses;
  logic [5:0]        insert_word;
  logic              insert_macro;
  logic              insert_half;

  // Lookup stage
  logic [1:0][95:0]  stage_key;
  logic [1:0]        stage_lane_valid;
  logic [1:0]        stage_lane_macro;
  logic [1:0]        stage_lane_half;
  logic [1:0][5:0]   stage_lane_word;
  logic [1:0][16:0]  stage_lane_bytes;
  logic [1:0][1:0]   stage_lane_packets;
  logic              stage_merged;
  logic              stage_insert;
  logic              stage_insert_macro;
  logic              stage_insert_half;
  logic [5:0]        stage_insert_word;
  logic              stage_drain;
  logic              stage_drain_macro;
  logic [5:0]        stage_drain_word;

  // Macro read data
  logic [1:0][255:0] key_data;
  logic [1:0][1:0]   slot_valid;
  logic [1:0][1:0]   slot_match;
  logic [1:0][63:0]  total_data;

  // Answer stage
  logic [1:0]        lane_hit;
  logic [1:0]        lane_full;
  logic [1:0]        lane_hit_macro;
  logic [1:0]        lane_hit_half;
  logic [1:0][1:0]   answer;
  logic [1:0]        update_valid;
  logic [1:0]        update_macro;
  logic [1:0][6:0]   update_address;
  logic [1:0][16:0]  update_bytes;
  logic [1:0][1:0]   update_packets;
  logic              answer_merged;
  logic [1:0]        unused_free_macro;
  logic [1:0]        unused_free_half;
  logic              unused_set_top;

  // Insert write stage
  logic              insert_present;
  logic              insert_full;
  logic              insert_free_macro;
  logic              insert_free_half;
  logic              insert_unused_macro;
  logic              insert_unused_half;
  logic              insert_accept;
  logic              write_insert;
  logic              write_macro;
  logic              write_half;
  logic [5:0]        write_word;
  logic [95:0]       write_key;
  logic [96:0]       hold_slot;
  logic [96:0]       hold_low;
  logic [96:0]       hold_high;
  logic [1:0][61:0]  unused_padding;
  logic              hold_macro;
  logic              hold_half;
  logic              write_clock;
  logic              hold_clock;
  logic [255:0]      key_write_data;
  logic [2:0]        insert_history;

  // Drain stages
  logic              drain_second;
  logic              drain_second_macro;
  logic              drain_third;
  logic [96:0]       drain_slot;
  logic [63:0]       hold_total;
  logic              total_clock;

  // Decode the set of each lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_decode
    if (EXACT_WAYS == 1) begin : g_one
      assign lane_macro[lane] = lane_set[lane][7];
      assign lane_half[lane] = lane_set[lane][0];
      assign lane_word[lane] = lane_set[lane][6:1];
      assign lane_uses[lane] = lane_valid[lane] ? (lane_set[lane][7] ? 2'b10 : 2'b01) : 2'b00;
    end else if (EXACT_WAYS == 2) begin : g_two
      assign lane_macro[lane] = lane_set[lane][6];
      assign lane_half[lane] = 1'b0;
      assign lane_word[lane] = lane_set[lane][5:0];
      assign lane_uses[lane] = lane_valid[lane] ? (lane_set[lane][6] ? 2'b10 : 2'b01) : 2'b00;
    end else begin : g_four
      assign lane_macro[lane] = 1'b0;
      assign lane_half[lane] = 1'b0;
      assign lane_word[lane] = lane_set[lane][5:0];
      assign lane_uses[lane] = {2{lane_valid[lane]}};
    end
  end

  assign unused_set_top = table_set[7];

  // Decode the table operation
  assign insert = table_op == pag_pkg::TABLE_INSERT;
  assign drain = table_op == pag_pkg::TABLE_DRAIN;
  assign drain_uses = drain ? (table_set[6] ? 2'b10 : 2'b01) : 2'b00;

  if (EXACT_WAYS == 1) begin : g_insert_one
    assign insert_macro = table_set[7];
    assign insert_half = table_set[0];
    assign insert_word = table_set[6:1];
    assign insert_uses = insert ? (table_set[7] ? 2'b10 : 2'b01) : 2'b00;
  end else if (EXACT_WAYS == 2) begin : g_insert_two
    assign insert_macro = table_set[6];
    assign insert_half = 1'b0;
    assign insert_word = table_set[5:0];
    assign insert_uses = insert ? (table_set[6] ? 2'b10 : 2'b01) : 2'b00;
  end else begin : g_insert_four
    assign insert_macro = 1'b0;
    assign insert_half = 1'b0;
    assign insert_word = table_set[5:0];
    assign insert_uses = {2{insert}};
  end

  // Register the lookups and the table operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_lane_valid <= '0;
      stage_insert <= 1'b0;
      stage_drain <= 1'b0;
    end else begin
      stage_lane_valid <= lane_valid;
      stage_insert <= insert;
      stage_drain <= drain;
    end
  end

  always_ff @(posedge clk) begin
    stage_lane_macro <= lane_macro;
    stage_lane_half <= lane_half;
    stage_lane_word <= lane_word;
    stage_lane_bytes <= lane_bytes;
    stage_lane_packets <= lane_packets;
    stage_merged <= lane1_merged;
    stage_insert_macro <= insert_macro;
    stage_insert_half <= insert_half;
    stage_insert_word <= insert_word;
    stage_drain_macro <= table_set[6];
    stage_drain_word <= table_set[5:0];
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_key
    logic         key_clock;
    logic [95:0]  key;
    logic         read;
    logic         write;
    logic [5:0]   read_address;
    logic [5:0]   write_address;
    logic [6:0]   users;

    // Hold the key that each macro compares against
    pag_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (lane_uses[0][macro] || lane_uses[1][macro] || insert_uses[macro]),
      .test_enable (scan_en),
      .gated_clk   (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= lane_uses[0][macro] ? lane_key[0]
           : lane_uses[1][macro] ? lane_key[1]
           : table_key;
    end

    assign stage_key[macro] = key;

    // Drive the single port from its one user
    assign read = lane_uses[0][macro] || lane_uses[1][macro] || insert_uses[macro] || drain_uses[macro];
    assign read_address = ({6{lane_uses[0][macro]}} & lane_word[0])
                        | ({6{lane_uses[1][macro]}} & lane_word[1])
                        | ({6{insert_uses[macro]}} & insert_word)
                        | ({6{drain_uses[macro]}} & table_set[5:0]);
    assign write = (write_insert && (write_macro == 1'(macro)))
                 || (stage_drain && (stage_drain_macro == 1'(macro)))
                 || sweep;
    assign write_address = ({6{write_insert && (write_macro == 1'(macro))}} & write_word)
                         | ({6{stage_drain && (stage_drain_macro == 1'(macro))}} & stage_drain_word)
                         | ({6{sweep}} & sweep_address[5:0]);

    pag_ram_64x256 u_ram (
      .clk          (clk),
      .enable       (read || write),
      .write_enable (write),
      .address      (write ? write_address : read_address),
      .write_data   (key_write_data),
      .read_data    (key_data[macro])
    );

    assign unused_padding[macro] = {key_data[macro][255:225], key_data[macro][127:97]};

    // Compare both slots of the word
    for (genvar half = 0; half < 2; half++) begin : g_slot
      assign slot_valid[macro][half] = key_data[macro][128 * half + 96];
      assign slot_match[macro][half] = slot_valid[macro][half]
                                       && (key_data[macro][128 * half +: 96] == stage_key[macro]);
    end

    // Check that the port has one user per cycle
    assign users = {lane_uses[0][macro], lane_uses[1][macro], insert_uses[macro], drain_uses[macro],
                    write_insert && (write_macro == 1'(macro)),
                    stage_drain && (stage_drain_macro == 1'(macro)), sweep};

    assert property (@(posedge clk) disable iff (!rst_n)
      (users & (users - 7'd1)) == 7'd0);
  end

  // Answer each lookup
  for (genvar lane = 0; lane < 2; lane++) begin : g_answer
    pag_bank_set #(
      .EXACT_WAYS (EXACT_WAYS)
    ) u_set (
      .slot_valid (slot_valid),
      .slot_match (slot_match),
      .macro      (stage_lane_macro[lane]),
      .half       (stage_lane_half[lane]),
      .hit        (lane_hit[lane]),
      .full       (lane_full[lane]),
      .hit_macro  (lane_hit_macro[lane]),
      .hit_half   (lane_hit_half[lane]),
      .free_macro (unused_free_macro[lane]),
      .free_half  (unused_free_half[lane])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_valid[lane] <= 1'b0;
      end else begin
        update_valid[lane] <= stage_lane_valid[lane] && lane_hit[lane];
      end
    end

    always_ff @(posedge clk) begin
      answer[lane] <= lane_hit[lane] ? pag_pkg::ANSWER_HIT
                    : lane_full[lane] ? pag_pkg::ANSWER_FULL
                    : pag_pkg::ANSWER_ABSENT;
      update_macro[lane] <= lane_hit_macro[lane];
      update_address[lane] <= {stage_lane_word[lane], lane_hit_half[lane]};
      update_bytes[lane] <= stage_lane_bytes[lane];
      update_packets[lane] <= stage_lane_packets[lane];
    end
  end

  always_ff @(posedge clk) begin
    answer_merged <= stage_merged;
    rsp_answer[0] <= answer[0];
    rsp_answer[1] <= answer_merged ? answer[0] : answer[1];
  end

  // Place the insert in the lowest free way
  pag_bank_set #(
    .EXACT_WAYS (EXACT_WAYS)
  ) u_insert_set (
    .slot_valid (slot_valid),
    .slot_match (slot_match),
    .macro      (stage_insert_macro),
    .half       (stage_insert_half),
    .hit        (insert_present),
    .full       (insert_full),
    .hit_macro  (insert_unused_macro),
    .hit_half   (insert_unused_half),
    .free_macro (insert_free_macro),
    .free_half  (insert_free_half)
  );

  assign insert_accept = stage_insert && !insert_present && !insert_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_insert <= 1'b0;
    end else begin
      write_insert <= insert_accept;
    end
  end

  pag_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage_insert),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_macro <= insert_free_macro;
    write_half <= insert_free_half;
    write_word <= stage_insert_word;
    write_key <= stage_key[insert_free_macro];
  end

  // Keep the other slot for the insert, or half 1 for the drain.
  // The drain takes both halves from the key macro output two edges after
  // its read, because the clear write in between leaves the output unchanged.
  assign hold_macro = drain_second ? drain_second_macro : insert_free_macro;
  assign hold_half = drain_second || !insert_free_half;

  assign hold_low = hold_macro ? key_data[1][96:0] : key_data[0][96:0];
  assign hold_high = hold_macro ? key_data[1][224:128] : key_data[0][224:128];
  assign drain_slot = drain_second_macro ? key_data[1][96:0] : key_data[0][96:0];

  pag_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage_insert || drain_second),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_slot <= hold_half ? hold_high : hold_low;
  end

  // Build the key word to write
  for (genvar half = 0; half < 2; half++) begin : g_write_half
    assign key_write_data[128 * half +: 128] = !write_insert ? 128'd0
                                             : (write_half == 1'(half)) ? {31'd0, 1'b1, write_key}
                                             : {31'd0, hold_slot};
  end

  // Update SUM and COUNT of every hit, and clear them for the drain and the sweep
  for (genvar macro = 0; macro < 2; macro++) begin : g_total
    logic        lane0;
    logic        lane1;
    logic        first;
    logic        second;
    logic        op_valid;
    logic        op_clear;
    logic [6:0]  op_address;
    logic [16:0] op_bytes;
    logic [1:0]  op_packets;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [4:0]  sources;

    assign lane0 = update_valid[0] && (update_macro[0] == 1'(macro));
    assign lane1 = update_valid[1] && (update_macro[1] == 1'(macro));
    assign first = drain_uses[macro];
    assign second = stage_drain && (stage_drain_macro == 1'(macro));

    assign op_valid = lane0 || lane1 || first || second || sweep;
    assign op_clear = first || second || sweep;
    assign op_address = ({7{lane0}} & update_address[0])
                      | ({7{lane1}} & update_address[1])
                      | ({7{first}} & {table_set[5:0], 1'b0})
                      | ({7{second}} & {stage_drain_word, 1'b1})
                      | ({7{sweep}} & sweep_address);
    assign op_bytes = ({17{lane0}} & update_bytes[0]) | ({17{lane1}} & update_bytes[1]);
    assign op_packets = ({2{lane0}} & update_packets[0]) | ({2{lane1}} & update_packets[1]);

    pag_ram_128x64 u_ram (
      .clk           (clk),
      .read_enable   (op_valid),
      .read_address  (op_address),
      .read_data     (total_data[macro]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );

    pag_bank_update #(
      .ADDRESS_BITS  (7),
      .HIGH_BITS     (pag_pkg::SUM_BITS),
      .HIGH_ADD_BITS (17),
      .LOW_BITS      (pag_pkg::COUNT_BITS),
      .LOW_ADD_BITS  (2),
      .HAS_EPOCH     (1'b0)
    ) u_update (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .op_valid       (op_valid),
      .op_clear       (op_clear),
      .op_epoch       (1'b0),
      .op_address     (op_address),
      .op_high        (op_bytes),
      .op_low         (op_packets),
      .read_data      (total_data[macro]),
      .result_valid   (write_enable),
      .result_address (write_address),
      .result_word    (write_data)
    );

    // Check that one source drives the update per cycle
    assign sources = {lane0, lane1, first, second, sweep};

    assert property (@(posedge clk) disable iff (!rst_n)
      (sources & (sources - 5'd1)) == 5'd0);
  end

  // Follow the drain to its two response cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_second <= 1'b0;
      drain_third <= 1'b0;
    end else begin
      drain_second <= stage_drain;
      drain_third <= drain_second;
    end
  end

  always_ff @(posedge clk) begin
    drain_second_macro <= stage_drain_macro;
  end

  pag_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_drain || drain_second),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    hold_total <= total_data[stage_drain ? stage_drain_macro : drain_second_macro];
  end

  // Register the drained slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_drain_valid <= 1'b0;
    end else begin
      rsp_drain_valid <= (drain_second && drain_slot[96])
                      || (drain_third && hold_slot[96]);
    end
  end

  always_ff @(posedge clk) begin
    rsp_drain_key <= drain_second ? drain_slot[95:0] : hold_slot[95:0];
    rsp_drain_sum <= hold_total[63:24];
    rsp_drain_count <= hold_total[23:0];
  end

  // Check the hub's scheduling rules
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_history <= '0;
    end else begin
      insert_history <= {insert_history[1:0], insert};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(insert && (insert_history != 3'b000)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(lane1_merged && lane_valid[1]));

  assert property (@(posedge clk) disable iff (!rst_n)
    (lane_uses[0] & lane_uses[1]) == 2'b00);

  assert property (@(posedge clk) disable iff (!rst_n)
    !drain || (!stage_drain && (lane_valid == 2'b00) && (stage_lane_valid == 2'b00)
               && (update_valid == 2'b00)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !sweep || ((lane_valid == 2'b00) && (table_op == pag_pkg::TABLE_NONE)));

endmodule
