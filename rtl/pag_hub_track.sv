// Dispatch facts aligned with the banks

module pag_hub_track (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            port_reset_n,

  input  logic [1:0]      lane_valid,
  input  logic [1:0][4:0] lane_entry,
  input  logic [1:0][1:0] lane_home,
  input  logic            table_merged,
  input  logic            drain_valid,
  input  logic [1:0]      drain_bank,
  input  logic            drain_lane,
  input  logic            drain_last,
  input  logic            launch,

  output logic            lookup_due,
  output logic [3:0]      drain_due,

  output logic [1:0]      record_valid,
  output logic [1:0][4:0] record_entry,
  output logic [1:0][1:0] record_home,
  output logic            record_table_merged,

  output logic [1:0]      half_valid,
  output logic [1:0][1:0] half_bank,
  output logic [1:0]      half_lane,
  output logic            half_last,

  output logic            busy
);

  // stage 5 meets the capture registers, stage 6 the second drained half
  localparam int STAGES = 7;
  localparam int CAPTURE = 5;
  localparam int HISTORY = 9;

  logic [1:0]      valid_stage       [STAGES];
  logic [1:0][4:0] entry_stage       [STAGES];
  logic [1:0][1:0] home_stage        [STAGES];
  logic            table_stage       [STAGES];
  logic            drain_stage       [STAGES];
  logic [1:0]      drain_bank_stage  [STAGES];
  logic            drain_lane_stage  [STAGES];
  logic            drain_last_stage  [STAGES];
  logic [HISTORY-1:0] history;

  // Shift the valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_stage[s] <= 2'b00;
        drain_stage[s] <= 1'b0;
      end
      history <= '0;
    end else begin
      valid_stage[0] <= lane_valid;
      drain_stage[0] <= drain_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid_stage[s] <= valid_stage[s-1];
        drain_stage[s] <= drain_stage[s-1];
      end
      history <= {history[HISTORY-2:0], launch};
    end
  end

  // Shift the facts beside them
  always_ff @(posedge clk) begin
    entry_stage[0] <= lane_entry;
    home_stage[0] <= lane_home;
    table_stage[0] <= table_merged;
    drain_bank_stage[0] <= drain_bank;
    drain_lane_stage[0] <= drain_lane;
    drain_last_stage[0] <= drain_last;
    for (int s = 1; s < STAGES; s++) begin
      entry_stage[s] <= entry_stage[s-1];
      home_stage[s] <= home_stage[s-1];
      table_stage[s] <= table_stage[s-1];
      drain_bank_stage[s] <= drain_bank_stage[s-1];
      drain_lane_stage[s] <= drain_lane_stage[s-1];
      drain_last_stage[s] <= drain_last_stage[s-1];
    end
  end

  // Enable the capture registers one cycle ahead
  assign lookup_due = |valid_stage[CAPTURE-1];

  for (genvar b = 0; b < 4; b++) begin : g_drain_due
    assign drain_due[b] = (drain_stage[CAPTURE-1] & (drain_bank_stage[CAPTURE-1] == 2'(b)))
                        | (drain_stage[CAPTURE] & (drain_bank_stage[CAPTURE] == 2'(b)));
  end

  assign record_valid = valid_stage[CAPTURE];
  assign record_entry = entry_stage[CAPTURE];
  assign record_home = home_stage[CAPTURE];
  assign record_table_merged = table_stage[CAPTURE];

  assign half_valid = {drain_stage[CAPTURE+1], drain_stage[CAPTURE]};
  assign half_bank = {drain_bank_stage[CAPTURE+1], drain_bank_stage[CAPTURE]};
  assign half_lane = {drain_lane_stage[CAPTURE+1], drain_lane_stage[CAPTURE]};
  assign half_last = drain_stage[CAPTURE+1] & drain_last_stage[CAPTURE+1];

  assign busy = |history;

  // Check that the two drained halves of one cycle use different lanes
  // The check also waits for the reset pin, because the core's reset
  // register starts at any value and the drain stages only clear one edge
  // after it.
  track_halves_apart: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !(&half_valid) || ((half_lane[0] != half_lane[1]) && (half_bank[0] != half_bank[1])));

endmodule
