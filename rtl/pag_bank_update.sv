// Read-modify-write update unit

module pag_bank_update #(
  parameter int  ADDRESS_BITS = 7,
  parameter int  HIGH_BITS = 23,
  parameter int  HIGH_ADD_BITS = 2,
  parameter int  LOW_BITS = 40,
  parameter int  LOW_ADD_BITS = 17,
  parameter bit  HAS_EPOCH = 1'b1,
  localparam int WORD_BITS = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    op_valid,
  input  logic                    op_clear,
  input  logic                    op_epoch,
  input  logic [ADDRESS_BITS-1:0] op_address,
  input  logic [HIGH_ADD_BITS-1:0] op_high,
  input  logic [LOW_ADD_BITS-1:0] op_low,

  input  logic [WORD_BITS-1:0]    read_data,

  output logic                    result_valid,
  output logic [ADDRESS_BITS-1:0] result_address,
  output logic [WORD_BITS-1:0]    result_word
);

  localparam int FIELD_BITS = HIGH_BITS + LOW_BITS;

  logic                     stage_valid;
  logic                     stage_epoch;
  logic [ADDRESS_BITS-1:0]  stage_address;
  logic [HIGH_ADD_BITS-1:0] stage_high;
  logic [LOW_ADD_BITS-1:0]  stage_low;
  logic                     take_result;
  logic                     take_write;
  logic                     take_memory;

  logic                     result_epoch;
  logic [FIELD_BITS-1:0]    write_fields;

  logic                     match_stage;
  logic                     match_result;
  logic                     memory_current;
  logic [FIELD_BITS-1:0]    base;
  logic [HIGH_BITS:0]       high_sum;
  logic [LOW_BITS:0]        low_sum;
  logic [HIGH_BITS-1:0]     high_saturated;
  logic [LOW_BITS-1:0]      low_saturated;

  logic                     result_clock;
  logic                     write_clock;

  // Compare the new operation with the two ahead of it
  assign match_stage = stage_valid && (op_address == stage_address) && (op_epoch == stage_epoch);
  assign match_result = result_valid && (op_address == result_address) && (op_epoch == result_epoch);

  // Register the operation and its forward selects.
  // A clear takes no copy of the word, so it writes back zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      take_result <= 1'b0;
      take_write <= 1'b0;
      take_memory <= 1'b0;
    end else begin
      stage_valid <= op_valid;
      take_result <= op_valid && !op_clear && match_stage;
      take_write <= op_valid && !op_clear && !match_stage && match_result;
      take_memory <= op_valid && !op_clear && !match_stage && !match_result;
    end
  end

  always_ff @(posedge clk) begin
    stage_epoch <= op_epoch;
    stage_address <= op_address;
    stage_high <= op_high;
    stage_low <= op_low;
  end

  // Treat a word of another epoch as zero
  if (HAS_EPOCH) begin : g_epoch
    assign memory_current = take_memory && (read_data[WORD_BITS-1] == stage_epoch);
  end else begin : g_plain
    assign memory_current = take_memory;
  end

  // Select the newest copy of the word
  assign base = ({FIELD_BITS{take_result}} & result_word[FIELD_BITS-1:0])
              | ({FIELD_BITS{take_write}} & write_fields)
              | ({FIELD_BITS{memory_current}} & read_data[FIELD_BITS-1:0]);

  // Add both fields and saturate on the carry
  assign high_sum = {1'b0, base[FIELD_BITS-1:LOW_BITS]}
                  + {{(HIGH_BITS + 1 - HIGH_ADD_BITS){1'b0}}, stage_high};
  assign low_sum = {1'b0, base[LOW_BITS-1:0]} + {{(LOW_BITS + 1 - LOW_ADD_BITS){1'b0}}, stage_low};
  assign high_saturated = high_sum[HIGH_BITS-1:0] | {HIGH_BITS{high_sum[HIGH_BITS]}};
  assign low_saturated = low_sum[LOW_BITS-1:0] | {LOW_BITS{low_sum[LOW_BITS]}};

  // Track the result register's control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid;
    end
  end

  // Load the result register
  pag_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  if (HAS_EPOCH) begin : g_result_epoch
    always_ff @(posedge result_clock) begin
      result_word <= {stage_epoch, high_saturated, low_saturated};
    end
    assign result_epoch = result_word[WORD_BITS-1];
  end else begin : g_result_plain
    always_ff @(posedge result_clock) begin
      result_word <= {high_saturated, low_saturated};
    end
    assign result_epoch = 1'b0;
  end

  always_ff @(posedge result_clock) begin
    result_address <= stage_address;
  end

  // Copy the result one cycle later for the second tap
  pag_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_fields <= result_word[FIELD_BITS-1:0];
  end

  // Check that a clear never meets an update of its own word
  assert property (@(posedge clk) disable iff (!rst_n)
    !(op_valid && op_clear && (match_stage || match_result)));

endmodule
