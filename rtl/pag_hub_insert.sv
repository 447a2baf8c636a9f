// Insert registers, one for each bank

module pag_hub_insert
  import pag_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      port_reset_n,
  input  logic                      scan_en,

  input  logic                      ending,
  input  logic [1:0]                request,
  input  logic [1:0][1:0]           request_home,
  input  logic [1:0][KEY_BITS-1:0]  request_key,
  input  logic [1:0][7:0]           request_set,
  output logic [1:0]                grant,

  input  logic [3:0]                issue,
  output logic [3:0]                loaded,
  output logic [3:0][KEY_BITS-1:0]  key,
  output logic [3:0][7:0]           set
);

  // Grant lane 0 first when both lanes want one bank
  assign grant[0] = request[0] & ~ending & ~loaded[request_home[0]];
  assign grant[1] = request[1] & ~ending & ~loaded[request_home[1]]
                  & ~(grant[0] & (request_home[0] == request_home[1]));

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                load0;
    logic                load1;
    logic                bank_clk;
    logic [KEY_BITS-1:0] bank_key;
    logic [7:0]          bank_set;

    assign load0 = grant[0] & (request_home[0] == 2'(b));
    assign load1 = grant[1] & (request_home[1] == 2'(b));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        loaded[b] <= 1'b0;
      end else if (load0 | load1) begin
        loaded[b] <= 1'b1;
      end else if (issue[b]) begin
        loaded[b] <= 1'b0;
      end
    end

    pag_clock_gate u_gate (
      .clk         (clk),
      .enable      (load0 | load1),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (load0) begin
        bank_key <= request_key[0];
        bank_set <= request_set[0];
      end else begin
        bank_key <= request_key[1];
        bank_set <= request_set[1];
      end
    end

    assign key[b] = bank_key;
    assign set[b] = bank_set;
  end

  // Check that a loaded register is never overwritten
  insert_no_overwrite: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !(grant[0] && loaded[request_home[0]]) && !(grant[1] && loaded[request_home[1]]));

endmodule
