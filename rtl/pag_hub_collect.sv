// Estimate and lookup decision

module pag_hub_collect
  import pag_pkg::*;
(
  input  logic [3:0][1:0][BYTE_COUNT_BITS-1:0] cm_bytes,
  input  logic [3:0][1:0][1:0]                 ex_answer,
  input  logic [BYTE_COUNT_BITS-1:0]           threshold,

  input  logic [1:0]                           record_valid,
  input  logic [1:0][4:0]                      record_entry,
  input  logic [1:0][1:0]                      record_home,
  input  logic                                 record_table_merged,

  output logic [1:0]                           result_valid,
  output logic [1:0][4:0]                      result_entry,
  output logic [1:0]                           result_absorb,
  output logic [1:0]                           result_absent,
  output logic [1:0]                           result_heavy,
  output logic [1:0]                           result_saturated
);

  localparam logic [BYTE_COUNT_BITS-1:0] BYTE_COUNT_MAX = '1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0] at_threshold;
    logic [3:0] at_maximum;
    logic [1:0] answer;

    // Compare each row's count with the threshold and the maximum
    // The minimum of four counts reaches a bound exactly when all four do, so
    // no minimum tree is built. A merged lane 1 gets lane 0's count from the bank.
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign at_threshold[b] = cm_bytes[b][lane] >= threshold;
      assign at_maximum[b] = cm_bytes[b][lane] == BYTE_COUNT_MAX;
    end

    // Take the answer from the home bank
    if (lane == 1) begin : g_second_answer
      assign answer = record_table_merged ? ex_answer[record_home[1]][0] : ex_answer[record_home[1]][1];
    end else begin : g_first_answer
      assign answer = ex_answer[record_home[0]][0];
    end

    // Pass the decision to the result store
    assign result_valid[lane] = record_valid[lane];
    assign result_entry[lane] = record_entry[lane];
    assign result_absorb[lane] = answer == ANSWER_HIT;
    assign result_absent[lane] = answer == ANSWER_ABSENT;
    assign result_heavy[lane] = &at_threshold;
    assign result_saturated[lane] = &at_maximum;
  end

endmodule
