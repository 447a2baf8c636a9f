// Dispatch compare, merge and stall

module pag_hub_dispatch
  import pag_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         port_reset_n,

  input  logic [1:0]                   head_valid,
  input  logic [1:0][KEY_BITS-1:0]     head_key,
  input  logic [1:0][LENGTH_BITS-1:0]  head_length,
  input  logic [1:0][3:0][7:0]         head_index,
  input  logic [1:0][1:0]              head_rotation,
  input  logic [1:0][1:0]              head_home,
  input  logic [1:0][7:0]              head_set,
  output logic [1:0]                   go,

  input  logic [3:0]                   insert_loaded,
  input  logic [3:0][7:0]              insert_set,
  output logic [3:0]                   insert_issue,

  input  logic                         drain_valid,
  input  logic [1:0]                   drain_bank,
  input  logic [7:0]                   drain_set,

  output logic [1:0]                   cm_load,
  output logic [3:0][1:0]              ex_load,
  output logic [3:0][1:0]              cm_valid,
  output logic [3:0][1:0][1:0]         cm_row,
  output logic [3:0][1:0][7:0]         cm_index,
  output logic [3:0][LENGTH_BITS:0]    cm0_bytes,
  output logic [3:0][1:0]              cm0_packets,
  output logic [3:0]                   cm1_merged,
  output logic [3:0][1:0]              ex_valid,
  output logic [3:0]                   ex1_merged,
  output logic [LENGTH_BITS:0]         ex0_bytes,
  output logic [1:0]                   ex0_packets,
  output logic [3:0][1:0]              tb_op,
  output logic [3:0][7:0]              tb_set,
  output logic                         table_merged
);

  // set bit of the key macro; with 4 ways a lookup reads both macros
  localparam int MACRO_BIT = (EXACT_WAYS == 1) ? 7 : 6;

  logic                   same_rotation;
  logic [3:0]             same_counter;
  logic [3:0]             same_sub_bank;
  logic                   counter_clash;
  logic                   same_key;
  logic                   same_home;
  logic [1:0][1:0]        lane_macros;
  logic                   table_clash;
  logic [LENGTH_BITS:0]   length_sum;

  logic [3:0][1:0]        insert_macros;
  logic [3:0][1:0]        held_one;
  logic [3:0][1:0]        held_two;
  logic [3:0][1:0]        held_three;
  logic [3:0][1:0]        reserved;
  logic [1:0]             blocked;
  logic [1:0]             eligible;
  logic                   clash;
  logic                   priority_lane;
  logic                   both;

  // Compare the count-min rows
  assign same_rotation = head_rotation[0] == head_rotation[1];

  for (genvar i = 0; i < 4; i++) begin : g_row
    assign same_counter[i] = head_index[0][i] == head_index[1][i];
    assign same_sub_bank[i] = head_index[0][i][7] == head_index[1][i][7];
  end

  assign counter_clash = same_rotation & |(same_sub_bank & ~same_counter);

  // Compare the exact lookups
  assign same_key = head_key[0] == head_key[1];
  assign same_home = head_home[0] == head_home[1];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_macros[l] = (EXACT_WAYS == 4) ? 2'b11 : (head_set[l][MACRO_BIT] ? 2'b10 : 2'b01);
  end

  assign table_clash = same_home & |(lane_macros[0] & lane_macros[1]) & ~same_key;

  // Add both lengths for a merged request
  assign length_sum = {1'b0, head_length[0]} + {1'b0, head_length[1]};

  // Issue each loaded insert four cycles after the previous one of its bank
  for (genvar b = 0; b < 4; b++) begin : g_insert
    assign insert_macros[b] = (EXACT_WAYS == 4) ? 2'b11 : (insert_set[b][MACRO_BIT] ? 2'b10 : 2'b01);
    assign insert_issue[b] = insert_loaded[b] & ~|held_one[b] & ~|held_two[b] & ~|held_three[b];
    assign reserved[b] = (insert_issue[b] ? insert_macros[b] : 2'b00) | held_two[b];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_one <= '0;
      held_two <= '0;
      held_three <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        held_one[b] <= insert_issue[b] ? insert_macros[b] : 2'b00;
      end
      held_two <= held_one;
      held_three <= held_two;
    end
  end

  // Stall lookups on key macros that an insert holds
  assign blocked[0] = |(reserved[head_home[0]] & lane_macros[0]);
  assign blocked[1] = |(reserved[head_home[1]] & lane_macros[1]);
  assign eligible = head_valid & ~blocked;

  // Stall the lane without priority on a clash
  assign clash = &eligible & (counter_clash | table_clash);
  assign go[0] = eligible[0] & ~(clash & priority_lane);
  assign go[1] = eligible[1] & ~(clash & ~priority_lane);
  assign both = &go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_lane <= 1'b0;
    end else if (clash) begin
      priority_lane <= ~priority_lane;
    end
  end

  // Merge lookups of one key
  assign table_merged = both & same_key;
  assign ex0_bytes = table_merged ? length_sum : {1'b0, head_length[0]};
  assign ex0_packets = table_merged ? 2'd2 : 2'd1;

  // Load the launch data of every valid head, so only the valids wait for the compare
  assign cm_load = head_valid;

  // Route row (b - rotation) of each lane to bank b
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] row0;
    logic [1:0] row1;

    assign row0 = 2'(b) - head_rotation[0];
    assign row1 = 2'(b) - head_rotation[1];

    assign cm1_merged[b] = both & same_rotation & same_counter[row0];
    assign cm_valid[b][0] = go[0];
    assign cm_valid[b][1] = go[1] & ~cm1_merged[b];
    assign cm_row[b][0] = row0;
    assign cm_row[b][1] = row1;
    assign cm_index[b][0] = head_index[0][row0];
    assign cm_index[b][1] = head_index[1][row1];
    assign cm0_bytes[b] = cm1_merged[b] ? length_sum : {1'b0, head_length[0]};
    assign cm0_packets[b] = cm1_merged[b] ? 2'd2 : 2'd1;

    assign ex_load[b][0] = head_valid[0] & (head_home[0] == 2'(b));
    assign ex_load[b][1] = head_valid[1] & (head_home[1] == 2'(b));
    assign ex_valid[b][0] = go[0] & (head_home[0] == 2'(b));
    assign ex_valid[b][1] = go[1] & (head_home[1] == 2'(b)) & ~table_merged;
    assign ex1_merged[b] = table_merged & (head_home[0] == 2'(b));

    // Send a drain operation or an insert through the table port
    always_comb begin
      tb_op[b] = TABLE_NONE;
      tb_set[b] = insert_set[b];
      if (drain_valid && drain_bank == 2'(b)) begin
        tb_op[b] = TABLE_DRAIN;
        tb_set[b] = drain_set;
      end else if (insert_issue[b]) begin
        tb_op[b] = TABLE_INSERT;
      end
    end
  end

  // Check the dispatch invariants
  dispatch_one_lookup_per_macro: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !(both && same_home) || table_merged || !(|(lane_macros[0] & lane_macros[1])));
  dispatch_one_counter_per_sub_bank: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !(both && same_rotation) || ((same_counter | ~same_sub_bank) == 4'hf));
  dispatch_no_lookup_on_held_macro: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !(go[0] && blocked[0]) && !(go[1] && blocked[1]));
  dispatch_drain_alone: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !drain_valid || ((head_valid == 2'b00) && (insert_loaded == 4'h0)));

endmodule
