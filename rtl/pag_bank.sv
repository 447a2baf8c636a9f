// Bank partition

module pag_bank #(
  parameter int EXACT_WAYS = pag_pkg::EXACT_WAYS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        req_epoch,
  input  logic        req_cm0_valid,
  input  logic [1:0]  req_cm0_row,
  input  logic [7:0]  req_cm0_index,
  input  logic [16:0] req_cm0_bytes,
  input  logic [1:0]  req_cm0_packets,
  input  logic        req_cm1_valid,
  input  logic [1:0]  req_cm1_row,
  input  logic [7:0]  req_cm1_index,
  input  logic [16:0] req_cm1_bytes,
  input  logic [1:0]  req_cm1_packets,
  input  logic        req_cm1_merged,
  input  logic        req_ex0_valid,
  input  logic [95:0] req_ex0_key,
  input  logic [7:0]  req_ex0_set,
  input  logic [16:0] req_ex0_bytes,
  input  logic [1:0]  req_ex0_packets,
  input  logic        req_ex1_valid,
  input  logic [95:0] req_ex1_key,
  input  logic [7:0]  req_ex1_set,
  input  logic [16:0] req_ex1_bytes,
  input  logic [1:0]  req_ex1_packets,
  input  logic        req_ex1_merged,
  input  logic [1:0]  req_tb_op,
  input  logic [95:0] req_tb_key,
  input  logic [7:0]  req_tb_set,

  output logic [39:0] rsp_cm0_bytes,
  output logic [39:0] rsp_cm1_bytes,
  output logic [1:0]  rsp_ex0_answer,
  output logic [1:0]  rsp_ex1_answer,
  output logic        rsp_dr_valid,
  output logic [95:0] rsp_dr_key,
  output logic [39:0] rsp_dr_sum,
  output logic [23:0] rsp_dr_count,
  output logic        rsp_ready,
  output logic        rsp_swept
);

  logic             reset_n;
  logic             epoch;
  logic [1:0]       cm_valid;
  logic [1:0][1:0]  cm_row;
  logic [1:0][7:0]  cm_index;
  logic [1:0][16:0] cm_bytes;
  logic [1:0][1:0]  cm_packets;
  logic             cm1_merged;
  logic [1:0]       ex_valid;
  logic [1:0][95:0] ex_key;
  logic [1:0][7:0]  ex_set;
  logic [1:0][16:0] ex_bytes;
  logic [1:0][1:0]  ex_packets;
  logic             ex1_merged;
  logic [1:0]       tb_op;
  logic [95:0]      tb_key;
  logic [7:0]       tb_set;

  logic             sweep_active;
  logic             sweep_next;
  logic             sweep_counters;
  logic             sweep_exact;
  logic             counters_enable;
  logic             scrub_allowed;
  logic             sweep_last;
  logic [6:0]       sweep_address;

  logic [1:0][39:0] cm_response;
  logic [1:0][1:0]  ex_response;

  logic             unused_scan;

  // Register the reset. It is kept apart from the counters' copy, which
  // synthesis would otherwise merge with it, so that the reset's own tree
  // reaches no memory pin.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= 1'b0;
      cm_valid <= '0;
      cm1_merged <= 1'b0;
      ex_valid <= '0;
      ex1_merged <= 1'b0;
      tb_op <= pag_pkg::TABLE_NONE;
    end else begin
      epoch <= req_epoch;
      cm_valid <= {req_cm1_valid, req_cm0_valid};
      cm1_merged <= req_cm1_merged;
      ex_valid <= {req_ex1_valid, req_ex0_valid};
      ex1_merged <= req_ex1_merged;
      tb_op <= req_tb_op;
    end
  end

  always_ff @(posedge clk) begin
    cm_row <= {req_cm1_row, req_cm0_row};
    cm_index <= {req_cm1_index, req_cm0_index};
    cm_bytes <= {req_cm1_bytes, req_cm0_bytes};
    cm_packets <= {req_cm1_packets, req_cm0_packets};
    ex_key <= {req_ex1_key, req_ex0_key};
    ex_set <= {req_ex1_set, req_ex0_set};
    ex_bytes <= {req_ex1_bytes, req_ex0_bytes};
    ex_packets <= {req_ex1_packets, req_ex0_packets};
    tb_key <= req_tb_key;
    tb_set <= req_tb_set;
  end

  // Sweep every word once after the reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_address != 7'd127;
      sweep_address <= sweep_address + 7'd1;
    end
  end

  // Register the sweep select for each memory group.
  // The select comes from flops of its own, so that the reset register and
  // its large fanout stay off the setup paths into the memories' address
  // pins. Each copy takes the next state of reset_n && sweep_active and so
  // holds that value in every cycle.
  assign sweep_next = rst_n && (!reset_n || (sweep_active && (sweep_address != 7'd127)));

  // Mark both copies keep, or synthesis merges them as equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    sweep_counters <= sweep_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sweep_exact <= sweep_next;
  end

  assign sweep_last = sweep_counters && (sweep_address == 7'd127);

  // Register the counters' read enable and scrub select the same way, so
  // that the reset register reaches no memory pin
  (* keep *)
  always_ff @(posedge clk) begin
    counters_enable <= rst_n;
    scrub_allowed <= rst_n && !sweep_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= !sweep_active;
    end
  end

  // Count-min counters
  pag_bank_counters u_counters (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .read_enable   (counters_enable),
    .scrub_allowed (scrub_allowed),
    .sweep         (sweep_counters),
    .sweep_last    (sweep_last),
    .sweep_address (sweep_address),
    .epoch         (epoch),
    .lane_valid    (cm_valid),
    .lane_row      (cm_row),
    .lane_index    (cm_index),
    .lane_bytes    (cm_bytes),
    .lane_packets  (cm_packets),
    .lane1_merged  (cm1_merged),
    .rsp_bytes     (cm_response),
    .rsp_swept     (rsp_swept)
  );

  assign rsp_cm0_bytes = cm_response[0];
  assign rsp_cm1_bytes = cm_response[1];

  // Exact table
  pag_bank_exact #(
    .EXACT_WAYS (EXACT_WAYS)
  ) u_exact (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .sweep           (sweep_exact),
    .sweep_address   (sweep_address),
    .lane_valid      (ex_valid),
    .lane_key        (ex_key),
    .lane_set        (ex_set),
    .lane_bytes      (ex_bytes),
    .lane_packets    (ex_packets),
    .lane1_merged    (ex1_merged),
    .table_op        (tb_op),
    .table_key       (tb_key),
    .table_set       (tb_set),
    .rsp_answer      (ex_response),
    .rsp_drain_valid (rsp_dr_valid),
    .rsp_drain_key   (rsp_dr_key),
    .rsp_drain_sum   (rsp_dr_sum),
    .rsp_drain_count (rsp_dr_count)
  );

  assign rsp_ex0_answer = ex_response[0];
  assign rsp_ex1_answer = ex_response[1];

  // Tie the scan chains off until stitching
  assign scan_out = 2'b00;
  assign unused_scan = ^scan_in;

  // Check both copies against the unregistered select
  assert property (@(posedge clk)
    (sweep_counters == (reset_n && sweep_active)) && (sweep_exact == (reset_n && sweep_active)));
  assert property (@(posedge clk)
    (counters_enable == reset_n) && (scrub_allowed == (reset_n && !sweep_counters)));

  // Check that no request arrives before the sweep ends
  assert property (@(posedge clk) disable iff (!reset_n)
    rsp_ready || ((cm_valid == 2'b00) && (ex_valid == 2'b00) && (tb_op == pag_pkg::TABLE_NONE)));

endmodule
