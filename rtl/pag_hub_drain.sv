// Table drain at the interval end

module pag_hub_drain
  import pag_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              port_reset_n,

  input  logic                              drain_start,
  input  logic                              flip,
  output logic                              drain_done,

  input  logic [1:0]                        lane_room,
  output logic [1:0]                        lane_reserve,

  output logic                              op_valid,
  output logic [1:0]                        op_bank,
  output logic [7:0]                        op_set,
  output logic                              op_lane,
  output logic                              op_last,

  input  logic [1:0]                        half_valid,
  input  logic [1:0][1:0]                   half_bank,
  input  logic [1:0]                        half_lane,
  input  logic                              half_last,
  input  logic [3:0]                        slot_valid,
  input  logic [3:0][KEY_BITS-1:0]          slot_key,
  input  logic [3:0][SUM_BITS-1:0]          slot_sum,
  input  logic [3:0][COUNT_BITS-1:0]        slot_count,

  output logic [1:0]                        write,
  output logic [1:0]                        release_entry,
  output logic [1:0][KEY_BITS-1:0]          write_key,
  output logic [1:0][SUM_BITS-1:0]          write_sum,
  output logic [1:0][COUNT_BITS-1:0]        write_count,
  output logic [1:0]                        write_saturated
);

  // 4 banks x 2 key macros x 64 words
  localparam int OPERATIONS = 512;

  logic       running;
  logic [8:0] operation;
  logic       last_lane;
  logic       previous_issued;
  logic [1:0] allowed;
  logic       lane;

  // Keep each lane to one operation in two cycles, so its halves never meet
  assign allowed[0] = lane_room[0] & ~(previous_issued & ~last_lane);
  assign allowed[1] = lane_room[1] & ~(previous_issued & last_lane);

  // Prefer the lane that the previous operation did not use
  assign lane = allowed[~last_lane] ? ~last_lane : last_lane;

  // Issue the next operation when a lane has room for both halves
  assign op_valid = running & |allowed;
  assign op_bank = operation[1:0];
  assign op_set = {1'b0, operation[2], operation[8:3]};
  assign op_lane = lane;
  assign op_last = operation == 9'(OPERATIONS - 1);
  assign lane_reserve[0] = op_valid & ~lane;
  assign lane_reserve[1] = op_valid & lane;

  // Step through every key word of every bank, banks in rotation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      operation <= '0;
      last_lane <= 1'b1;
      previous_issued <= 1'b0;
    end else begin
      previous_issued <= op_valid;
      if (drain_start) begin
        running <= 1'b1;
        operation <= '0;
      end else if (op_valid) begin
        operation <= operation + 9'd1;
        last_lane <= lane;
        if (op_last) begin
          running <= 1'b0;
        end
      end
    end
  end

  localparam logic [SUM_BITS-1:0] SUM_MAX = '1;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic [3:0] slot_saturated;

  // Flag saturated slots ahead of the bank select
  // Compared after the select, the flag was the slowest bit written into
  // the delay line, 91 ps short at SS after global route.
  for (genvar b = 0; b < 4; b++) begin : g_slot
    assign slot_saturated[b] = (slot_sum[b] == SUM_MAX) | (slot_count[b] == COUNT_MAX);
  end

  // Route each returned half to the lane chosen for its operation
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic       first_here;
    logic       second_here;
    logic [1:0] bank;

    assign first_here = half_valid[0] & (half_lane[0] == 1'(l));
    assign second_here = half_valid[1] & (half_lane[1] == 1'(l));
    assign bank = first_here ? half_bank[0] : half_bank[1];

    assign write[l] = (first_here | second_here) & slot_valid[bank];
    assign release_entry[l] = (first_here | second_here) & ~slot_valid[bank];
    assign write_key[l] = slot_key[bank];
    assign write_sum[l] = slot_sum[bank];
    assign write_count[l] = slot_count[bank];
    assign write_saturated[l] = slot_saturated[bank];
  end

  // Finish when the second half of the last operation is written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_done <= 1'b0;
    end else if (flip) begin
      drain_done <= 1'b0;
    end else if (half_last) begin
      drain_done <= 1'b1;
    end
  end

  // Check the drain
  drain_not_restarted: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !(drain_start && running));
  drain_lane_has_room: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !op_valid || lane_room[lane]);

endmodule
