// Exact-table set view

module pag_bank_set #(
  parameter int EXACT_WAYS = pag_pkg::EXACT_WAYS
) (
  input  logic [1:0][1:0] slot_valid,
  input  logic [1:0][1:0] slot_match,
  input  logic            macro,
  input  logic            half,

  output logic            hit,
  output logic            full,
  output logic            hit_macro,
  output logic            hit_half,
  output logic            free_macro,
  output logic            free_half
);

  logic [EXACT_WAYS-1:0] way_valid;
  logic [EXACT_WAYS-1:0] way_match;

  // Gather the ways of the set
  if (EXACT_WAYS == 1) begin : g_one
    assign way_valid[0] = slot_valid[macro][half];
    assign way_match[0] = slot_match[macro][half];
    assign hit_macro = macro;
    assign hit_half = half;
    assign free_macro = macro;
    assign free_half = half;
  end else if (EXACT_WAYS == 2) begin : g_two
    assign way_valid = slot_valid[macro];
    assign way_match = slot_match[macro];
    assign hit_macro = macro;
    assign hit_half = !way_match[0];
    assign free_macro = macro;
    assign free_half = way_valid[0];

    logic unused_half;
    assign unused_half = half;
  end else begin : g_four
    logic [1:0] hit_way;
    logic [1:0] free_way;
    logic       unused_select;

    assign unused_select = macro ^ half;

    assign way_valid = {slot_valid[1], slot_valid[0]};
    assign way_match = {slot_match[1], slot_match[0]};

    // Pick the lowest matching and the lowest free way
    always_comb begin
      hit_way = 2'd3;
      for (int way = 2; way >= 0; way--) begin
        if (way_match[way]) begin
          hit_way = 2'(way);
        end
      end
      free_way = 2'd3;
      for (int way = 2; way >= 0; way--) begin
        if (!way_valid[way]) begin
          free_way = 2'(way);
        end
      end
    end

    assign hit_macro = hit_way[1];
    assign hit_half = hit_way[0];
    assign free_macro = free_way[1];
    assign free_half = free_way[0];
  end

  // Answer from the ways
  assign hit = |way_match;
  assign full = &way_valid;

endmodule
