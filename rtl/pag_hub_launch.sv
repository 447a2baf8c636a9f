// Launch registers of one bank

module pag_hub_launch
  import pag_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        epoch,
  input  logic [1:0]                  cm_load,
  input  logic [1:0]                  ex_load,
  input  logic [1:0]                  cm_valid,
  input  logic [1:0][1:0]             cm_row,
  input  logic [1:0][7:0]             cm_index,
  input  logic [LENGTH_BITS:0]        cm0_bytes_next,
  input  logic [1:0]                  cm0_packets_next,
  input  logic                        cm1_merged_next,
  input  logic [1:0]                  ex_valid,
  input  logic                        ex1_merged_next,
  input  logic [1:0][KEY_BITS-1:0]    key,
  input  logic [1:0][7:0]             set,
  input  logic [LENGTH_BITS-1:0]      length1,
  input  logic [LENGTH_BITS:0]        ex0_bytes_next,
  input  logic [1:0]                  ex0_packets_next,
  input  logic [1:0]                  tb_op_next,
  input  logic [7:0]                  tb_set_next,

  output logic                        req_epoch,
  output logic                        req_cm0_valid,
  output logic [1:0]                  req_cm0_row,
  output logic [7:0]                  req_cm0_index,
  output logic [LENGTH_BITS:0]        req_cm0_bytes,
  output logic [1:0]                  req_cm0_packets,
  output logic                        req_cm1_valid,
  output logic [1:0]                  req_cm1_row,
  output logic [7:0]                  req_cm1_index,
  output logic [LENGTH_BITS:0]        req_cm1_bytes,
  output logic [1:0]                  req_cm1_packets,
  output logic                        req_cm1_merged,
  output logic                        req_ex0_valid,
  output logic [KEY_BITS-1:0]         req_ex0_key,
  output logic [7:0]                  req_ex0_set,
  output logic [LENGTH_BITS:0]        req_ex0_bytes,
  output logic [1:0]                  req_ex0_packets,
  output logic                        req_ex1_valid,
  output logic [KEY_BITS-1:0]         req_ex1_key,
  output logic [7:0]                  req_ex1_set,
  output logic [LENGTH_BITS:0]        req_ex1_bytes,
  output logic [1:0]                  req_ex1_packets,
  output logic                        req_ex1_merged,
  output logic [1:0]                  req_tb_op,
  output logic [7:0]                  req_tb_set
);

  logic cm0_clk;
  logic cm1_clk;
  logic ex0_clk;
  logic ex1_clk;
  logic tb_clk;
  logic tb_load;

  // Register the valids and the epoch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_epoch <= 1'b0;
      req_cm0_valid <= 1'b0;
      req_cm1_valid <= 1'b0;
      req_cm1_merged <= 1'b0;
      req_ex0_valid <= 1'b0;
      req_ex1_valid <= 1'b0;
      req_ex1_merged <= 1'b0;
      req_tb_op <= TABLE_NONE;
    end else begin
      req_epoch <= epoch;
      req_cm0_valid <= cm_valid[0];
      req_cm1_valid <= cm_valid[1];
      req_cm1_merged <= cm1_merged_next;
      req_ex0_valid <= ex_valid[0];
      req_ex1_valid <= ex_valid[1];
      req_ex1_merged <= ex1_merged_next;
      req_tb_op <= tb_op_next;
    end
  end

  // Load the count-min requests
  pag_clock_gate u_gate_cm0 (
    .clk         (clk),
    .enable      (cm_load[0]),
    .test_enable (scan_en),
    .gated_clk   (cm0_clk)
  );

  always_ff @(posedge cm0_clk) begin
    req_cm0_row <= cm_row[0];
    req_cm0_index <= cm_index[0];
    req_cm0_bytes <= cm0_bytes_next;
    req_cm0_packets <= cm0_packets_next;
  end

  pag_clock_gate u_gate_cm1 (
    .clk         (clk),
    .enable      (cm_load[1]),
    .test_enable (scan_en),
    .gated_clk   (cm1_clk)
  );

  always_ff @(posedge cm1_clk) begin
    req_cm1_row <= cm_row[1];
    req_cm1_index <= cm_index[1];
    req_cm1_bytes <= {1'b0, length1};
  end

  assign req_cm1_packets = 2'd1;

  // Load the exact lookups
  pag_clock_gate u_gate_ex0 (
    .clk         (clk),
    .enable      (ex_load[0]),
    .test_enable (scan_en),
    .gated_clk   (ex0_clk)
  );

  always_ff @(posedge ex0_clk) begin
    req_ex0_key <= key[0];
    req_ex0_set <= set[0];
    req_ex0_bytes <= ex0_bytes_next;
    req_ex0_packets <= ex0_packets_next;
  end

  pag_clock_gate u_gate_ex1 (
    .clk         (clk),
    .enable      (ex_load[1]),
    .test_enable (scan_en),
    .gated_clk   (ex1_clk)
  );

  always_ff @(posedge ex1_clk) begin
    req_ex1_key <= key[1];
    req_ex1_set <= set[1];
    req_ex1_bytes <= {1'b0, length1};
  end

  assign req_ex1_packets = 2'd1;

  // Load the table operation; the insert key comes straight from the insert register
  assign tb_load = tb_op_next != TABLE_NONE;

  pag_clock_gate u_gate_tb (
    .clk         (clk),
    .enable      (tb_load),
    .test_enable (scan_en),
    .gated_clk   (tb_clk)
  );

  always_ff @(posedge tb_clk) begin
    req_tb_set <= tb_set_next;
  end

endmodule
