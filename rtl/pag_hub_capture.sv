// Capture registers of one bank

module pag_hub_capture
  import pag_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       lookup_due,
  input  logic                       drain_due,

  input  logic [BYTE_COUNT_BITS-1:0] rsp_cm0_bytes,
  input  logic [BYTE_COUNT_BITS-1:0] rsp_cm1_bytes,
  input  logic [1:0]                 rsp_ex0_answer,
  input  logic [1:0]                 rsp_ex1_answer,
  input  logic                       rsp_dr_valid,
  input  logic [KEY_BITS-1:0]        rsp_dr_key,
  input  logic [SUM_BITS-1:0]        rsp_dr_sum,
  input  logic [COUNT_BITS-1:0]      rsp_dr_count,
  input  logic                       rsp_ready,
  input  logic                       rsp_swept,

  output logic [1:0][BYTE_COUNT_BITS-1:0] cm_bytes,
  output logic [1:0][1:0]            ex_answer,
  output logic                       dr_valid,
  output logic [KEY_BITS-1:0]        dr_key,
  output logic [SUM_BITS-1:0]        dr_sum,
  output logic [COUNT_BITS-1:0]      dr_count,
  output logic                       ready,
  output logic                       swept
);

  logic lookup_clk;
  logic drain_clk;

  // Register the status bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      swept <= 1'b0;
    end else begin
      ready <= rsp_ready;
      swept <= rsp_swept;
    end
  end

  // Capture the lookup responses
  pag_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (lookup_due),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    cm_bytes[0] <= rsp_cm0_bytes;
    cm_bytes[1] <= rsp_cm1_bytes;
    ex_answer[0] <= rsp_ex0_answer;
    ex_answer[1] <= rsp_ex1_answer;
  end

  // Capture the drained halves
  pag_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_due),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    dr_valid <= rsp_dr_valid;
    dr_key <= rsp_dr_key;
    dr_sum <= rsp_dr_sum;
    dr_count <= rsp_dr_count;
  end

endmodule
