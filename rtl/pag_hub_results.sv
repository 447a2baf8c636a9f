// Result store of one lane

module pag_hub_results #(
  parameter int ENTRIES = 32
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       port_reset_n,
  input  logic       scan_en,

  input  logic       allocate,
  input  logic [4:0] allocate_entry,
  input  logic       allocate_arrived,

  input  logic       result_valid,
  input  logic [4:0] result_entry,
  input  logic       result_absorb,
  input  logic       result_heavy,
  input  logic       result_absent,
  input  logic       result_saturated,

  input  logic [4:0] read_entry,
  output logic       read_arrived,
  output logic       read_absorb,
  output logic       read_heavy,
  output logic       read_absent,
  output logic       read_saturated
);

  logic [ENTRIES-1:0] arrived;
  logic [ENTRIES-1:0] absorb;
  logic [ENTRIES-1:0] heavy;
  logic [ENTRIES-1:0] absent;
  logic [ENTRIES-1:0] saturated;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate_here;
    logic result_here;
    logic entry_clk;
    logic entry_arrived;
    logic entry_absorb;
    logic entry_heavy;
    logic entry_absent;
    logic entry_saturated;

    assign allocate_here = allocate & (allocate_entry == 5'(e));
    assign result_here = result_valid & (result_entry == 5'(e));

    pag_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_here | result_here | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Clear an entry when it is written, fill it when its result arrives
    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        entry_arrived <= 1'b0;
      end else if (result_here) begin
        entry_arrived <= 1'b1;
      end else begin
        entry_arrived <= allocate_arrived;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (result_here) begin
        entry_absorb <= result_absorb;
        entry_heavy <= result_heavy;
        entry_absent <= result_absent;
        entry_saturated <= result_saturated;
      end else begin
        entry_absorb <= 1'b0;
        entry_heavy <= 1'b0;
        entry_absent <= 1'b0;
        entry_saturated <= 1'b0;
      end
    end

    assign arrived[e] = entry_arrived;
    assign absorb[e] = entry_absorb;
    assign heavy[e] = entry_heavy;
    assign absent[e] = entry_absent;
    assign saturated[e] = entry_saturated;
  end

  // Read the entry at the egress pointer
  assign read_arrived = arrived[read_entry];
  assign read_absorb = absorb[read_entry];
  assign read_heavy = heavy[read_entry];
  assign read_absent = absent[read_entry];
  assign read_saturated = saturated[read_entry];

  // Check that one entry never takes two writes in one cycle
  results_one_write: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !(allocate && result_valid) || (allocate_entry != result_entry));

endmodule
