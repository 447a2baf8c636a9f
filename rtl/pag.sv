// Pre-aggregator top level

module pag
  import pag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in0_valid,
  output logic                   in0_ready,
  input  logic [RECORD_BITS-1:0] in0_data,
  input  logic                   in1_valid,
  output logic                   in1_ready,
  input  logic [RECORD_BITS-1:0] in1_data,

  output logic                   out0_valid,
  input  logic                   out0_ready,
  output logic [EGRESS_BITS-1:0] out0_data,
  output logic                   out1_valid,
  input  logic                   out1_ready,
  output logic [EGRESS_BITS-1:0] out1_data,

  input  logic                   s_axi_aclk,
  input  logic                   s_axi_aresetn,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [7:0]             s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  input  logic                   scan_en,
  input  logic [9:0]             scan_in,
  output logic [9:0]             scan_out
);

  localparam int SKID_DEPTH = 5;
  localparam int TAG_BITS = 24;
  localparam int LINE_BITS = RECORD_BITS + TAG_BITS;
  localparam int HEAD_BITS = 5 + 8 + 2 + 2 + 32 + LENGTH_BITS + KEY_BITS;

  // core reset and settings
  logic                          core_reset_n;
  logic [39:0]                   shadow_threshold;
  logic [31:0]                   shadow_interval;
  logic [127:0]                  shadow_seed;
  logic                          apply_pending;
  logic                          applied;
  logic                          axi_reset_n;
  logic [BYTE_COUNT_BITS-1:0]    threshold;
  logic [31:0]                   interval_cycles;
  logic [127:0]                  seed;

  // interval sequencing
  logic                          open;
  logic                          ending;
  logic                          drain_start;
  logic                          flip;
  logic                          epoch;
  logic [31:0]                   interval_number;
  logic [31:0]                   ended_interval;
  logic                          banks_ready;
  logic                          banks_swept;
  logic                          markers_left;
  logic                          datapath_idle;
  logic                          drain_done;

  // lanes
  logic [1:0]                    in_valid;
  logic [1:0]                    in_ready;
  logic [1:0][RECORD_BITS-1:0]   in_data;
  logic [1:0]                    out_valid;
  logic [1:0]                    out_ready;
  logic [1:0][EGRESS_BITS-1:0]   out_data;
  logic [1:0]                    lane_empty;
  logic [1:0]                    marker_pending;
  logic [1:0]                    entry_freed;
  logic [1:0]                    drain_room;

  // dispatch heads
  logic [1:0]                    head_valid;
  logic [1:0][KEY_BITS-1:0]      head_key;
  logic [1:0][LENGTH_BITS-1:0]   head_length;
  logic [1:0][3:0][7:0]          head_index;
  logic [1:0][1:0]               head_rotation;
  logic [1:0][1:0]               head_home;
  logic [1:0][7:0]               head_set;
  logic [1:0][4:0]               head_entry;
  logic [1:0]                    go;
  logic                          table_merged;

  // launch controls
  logic [1:0]                    cm_load;
  logic [3:0][1:0]               ex_load;
  logic [3:0][1:0]               cm_valid;
  logic [3:0][1:0][1:0]          cm_row;
  logic [3:0][1:0][7:0]          cm_index;
  logic [3:0][LENGTH_BITS:0]     cm0_bytes;
  logic [3:0][1:0]               cm0_packets;
  logic [3:0]                    cm1_merged;
  logic [3:0][1:0]               ex_valid;
  logic [3:0]                    ex1_merged;
  logic [LENGTH_BITS:0]          ex0_bytes;
  logic [1:0]                    ex0_packets;
  logic [3:0][1:0]               tb_op;
  logic [3:0][7:0]               tb_set;
  logic                          launch;

  // bank requests
  logic [3:0]                    req_epoch;
  logic [3:0]                    req_cm0_valid;
  logic [3:0][1:0]               req_cm0_row;
  logic [3:0][7:0]               req_cm0_index;
  logic [3:0][LENGTH_BITS:0]     req_cm0_bytes;
  logic [3:0][1:0]               req_cm0_packets;
  logic [3:0]                    req_cm1_valid;
  logic [3:0][1:0]               req_cm1_row;
  logic [3:0][7:0]               req_cm1_index;
  logic [3:0][LENGTH_BITS:0]     req_cm1_bytes;
  logic [3:0][1:0]               req_cm1_packets;
  logic [3:0]                    req_cm1_merged;
  logic [3:0]                    req_ex0_valid;
  logic [3:0][KEY_BITS-1:0]      req_ex0_key;
  logic [3:0][7:0]               req_ex0_set;
  logic [3:0][LENGTH_BITS:0]     req_ex0_bytes;
  logic [3:0][1:0]               req_ex0_packets;
  logic [3:0]                    req_ex1_valid;
  logic [3:0][KEY_BITS-1:0]      req_ex1_key;
  logic [3:0][7:0]               req_ex1_set;
  logic [3:0][LENGTH_BITS:0]     req_ex1_bytes;
  logic [3:0][1:0]               req_ex1_packets;
  logic [3:0]                    req_ex1_merged;
  logic [3:0][1:0]               req_tb_op;
  logic [3:0][KEY_BITS-1:0]      req_tb_key;
  logic [3:0][7:0]               req_tb_set;

  // bank responses
  logic [3:0][BYTE_COUNT_BITS-1:0] rsp_cm0_bytes;
  logic [3:0][BYTE_COUNT_BITS-1:0] rsp_cm1_bytes;
  logic [3:0][1:0]               rsp_ex0_answer;
  logic [3:0][1:0]               rsp_ex1_answer;
  logic [3:0]                    rsp_dr_valid;
  logic [3:0][KEY_BITS-1:0]      rsp_dr_key;
  logic [3:0][SUM_BITS-1:0]      rsp_dr_sum;
  logic [3:0][COUNT_BITS-1:0]    rsp_dr_count;
  logic [3:0]                    rsp_ready;
  logic [3:0]                    rsp_swept;
  logic [3:0][1:0]               bank_scan_out;

  // captured responses
  logic [3:0][1:0][BYTE_COUNT_BITS-1:0] cap_cm_bytes;
  logic [3:0][1:0][1:0]          cap_ex_answer;
  logic [3:0]                    cap_dr_valid;
  logic [3:0][KEY_BITS-1:0]      cap_dr_key;
  logic [3:0][SUM_BITS-1:0]      cap_dr_sum;
  logic [3:0][COUNT_BITS-1:0]    cap_dr_count;
  logic [3:0]                    cap_ready;
  logic [3:0]                    cap_swept;

  // tracking
  logic                          lookup_due;
  logic [3:0]                    drain_due;
  logic [1:0]                    track_valid;
  logic [1:0][4:0]               track_entry;
  logic [1:0][1:0]               track_home;
  logic                          track_table_merged;
  logic [1:0]                    half_valid;
  logic [1:0][1:0]               half_bank;
  logic [1:0]                    half_lane;
  logic                          half_last;
  logic                          track_busy;

  // results
  logic [1:0]                    result_valid;
  logic [1:0][4:0]               result_entry;
  logic [1:0]                    result_absorb;
  logic [1:0]                    result_absent;
  logic [1:0]                    result_heavy;
  logic [1:0]                    result_saturated;

  // inserts
  logic [1:0]                    insert_request;
  logic [1:0][1:0]               insert_request_home;
  logic [1:0][KEY_BITS-1:0]      insert_request_key;
  logic [1:0][7:0]               insert_request_set;
  logic [1:0]                    insert_grant;
  logic [3:0]                    insert_loaded;
  logic [3:0][KEY_BITS-1:0]      insert_key;
  logic [3:0][7:0]               insert_set;
  logic [3:0]                    insert_issue;

  // drain
  logic [1:0]                    drain_reserve;
  logic                          drain_op_valid;
  logic [1:0]                    drain_op_bank;
  logic [7:0]                    drain_op_set;
  logic                          drain_op_lane;
  logic                          drain_op_last;
  logic [1:0]                    drain_write;
  logic [1:0]                    drain_release;
  logic [1:0][KEY_BITS-1:0]      drain_key;
  logic [1:0][SUM_BITS-1:0]      drain_sum;
  logic [1:0][COUNT_BITS-1:0]    drain_count;
  logic [1:0]                    drain_saturated;

  logic                          unused_scan;

  // Register the core reset once for the hub and the banks
  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  // AXI slave and active settings
  pag_axi u_axi (
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .scan_en            (scan_en),
    .shadow_threshold   (shadow_threshold),
    .shadow_interval    (shadow_interval),
    .shadow_seed        (shadow_seed),
    .apply_pending      (apply_pending),
    .reset_registered_n (axi_reset_n),
    .applied            (applied),
    .status_epoch       (epoch),
    .status_open        (open),
    .status_ending      (ending),
    .status_intervals   (interval_number)
  );

  pag_settings u_settings (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .axi_reset_n      (axi_reset_n),
    .scan_en          (scan_en),
    .shadow_threshold (shadow_threshold),
    .shadow_interval  (shadow_interval),
    .shadow_seed      (shadow_seed),
    .apply_pending    (apply_pending),
    .flip             (flip),
    .applied          (applied),
    .threshold        (threshold),
    .interval_cycles  (interval_cycles),
    .seed             (seed)
  );

  // Interval sequencer
  assign banks_ready = &cap_ready;
  assign banks_swept = &cap_swept;
  assign markers_left = ~|marker_pending;
  assign datapath_idle = &lane_empty & ~|insert_loaded & ~track_busy;

  pag_interval u_interval (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .banks_ready     (banks_ready),
    .interval_cycles (interval_cycles),
    .markers_left    (markers_left),
    .datapath_idle   (datapath_idle),
    .banks_swept     (banks_swept),
    .drain_done      (drain_done),
    .open            (open),
    .ending          (ending),
    .drain_start     (drain_start),
    .flip            (flip),
    .epoch           (epoch),
    .interval_number (interval_number)
  );

  // Keep the number of the interval that the markers close
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ended_interval <= '0;
    end else if (flip) begin
      ended_interval <= interval_number;
    end
  end

  // Gather the lane pins
  assign in_valid = {in1_valid, in0_valid};
  assign in_data = {in1_data, in0_data};
  assign in0_ready = in_ready[0];
  assign in1_ready = in_ready[1];
  assign out_ready = {out1_ready, out0_ready};
  assign out0_valid = out_valid[0];
  assign out1_valid = out_valid[1];
  assign out0_data = out_data[0];
  assign out1_data = out_data[1];

  // Lanes: ingress, hash, delay line, skid FIFO, results and egress
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [KEY_BITS-1:0]    hash_key;
    logic [47:0]            hash;
    logic                   record_valid;
    logic [RECORD_BITS-1:0] record;
    logic [7:0]             record_set;
    logic                   marker_write;
    logic [5:0]             write_pointer;
    logic [5:0]             written_pointer;
    logic [4:0]             record_entry;
    logic                   line_write_enable;
    logic [4:0]             line_write_address;
    logic [LINE_BITS-1:0]   line_write_data;
    logic                   line_read_enable;
    logic [4:0]             line_read_address;
    logic [LINE_BITS-1:0]   line_read_data;
    logic                   allocate;
    logic                   allocate_arrived;
    logic [HEAD_BITS-1:0]   push_data;
    logic [HEAD_BITS-1:0]   head_data;
    logic                   skid_empty;
    logic                   read_arrived;
    logic                   read_absorb;
    logic                   read_heavy;
    logic                   read_absent;
    logic                   read_saturated;
    logic                   unused_hash;

    pag_hub_ingress #(
      .SKID_DEPTH (SKID_DEPTH),
      .LINE_DEPTH (32)
    ) u_ingress (
      .clk           (clk),
      .reset_n       (core_reset_n),
      .port_reset_n  (rst_n),
      .scan_en       (scan_en),
      .in_valid      (in_valid[l]),
      .in_ready      (in_ready[l]),
      .in_data       (in_data[l]),
      .open          (open),
      .banks_ready   (banks_ready),
      .flip          (flip),
      .hash_key      (hash_key),
      .record_valid  (record_valid),
      .record        (record),
      .dispatched    (go[l]),
      .entry_freed   (entry_freed[l]),
      .drain_reserve (drain_reserve[l]),
      .drain_release (drain_release[l]),
      .marker_write  (marker_write),
      .drain_room    (drain_room[l]),
      .empty         (lane_empty[l])
    );

    pag_hash u_hash (
      .clk  (clk),
      .key  (hash_key),
      .seed (seed),
      .hash (hash)
    );

    // Split the hash into its fields
    assign record_set = 8'(hash[36 +: SET_BITS]);
    assign unused_hash = ^hash[47:36+SET_BITS];

    pag_hub_writer #(
      .TAG_BITS (TAG_BITS)
    ) u_writer (
      .clk                (clk),
      .reset_n            (core_reset_n),
      .port_reset_n       (rst_n),
      .record_valid       (record_valid),
      .record             (record),
      .record_home        (hash[35:34]),
      .record_set         (record_set),
      .interval           (interval_number[7:0]),
      .drain_write        (drain_write[l]),
      .drain_key          (drain_key[l]),
      .drain_sum          (drain_sum[l]),
      .drain_count        (drain_count[l]),
      .drain_saturated    (drain_saturated[l]),
      .marker_write       (marker_write),
      .marker_interval    (ended_interval),
      .write_pointer      (write_pointer),
      .written_pointer    (written_pointer),
      .record_entry       (record_entry),
      .line_write_enable  (line_write_enable),
      .line_write_address (line_write_address),
      .line_write_data    (line_write_data),
      .allocate           (allocate),
      .allocate_arrived   (allocate_arrived)
    );

    pag_hub_delay_line #(
      .WIDTH (LINE_BITS)
    ) u_line (
      .clk           (clk),
      .read_enable   (line_read_enable),
      .read_address  (line_read_address),
      .read_data     (line_read_data),
      .write_enable  (line_write_enable),
      .write_address (line_write_address),
      .write_data    (line_write_data)
    );

    // Queue what dispatch needs
    assign push_data = {record_entry, record_set, hash[35:34], hash[33:32], hash[31:0],
                        record[KEY_BITS +: LENGTH_BITS], record[KEY_BITS-1:0]};

    pag_hub_skid_fifo #(
      .WIDTH (HEAD_BITS),
      .DEPTH (SKID_DEPTH)
    ) u_skid (
      .clk        (clk),
      .reset_n    (core_reset_n),
      .port_reset_n (rst_n),
      .scan_en    (scan_en),
      .push       (record_valid),
      .push_data  (push_data),
      .pop        (go[l]),
      .head_valid (head_valid[l]),
      .head_data  (head_data),
      .empty      (skid_empty)
    );

    assign {head_entry[l], head_set[l], head_home[l], head_rotation[l], head_index[l],
            head_length[l], head_key[l]} = head_data;

    pag_hub_results u_results (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .port_reset_n     (rst_n),
      .scan_en          (scan_en),
      .allocate         (allocate),
      .allocate_entry   (line_write_address),
      .allocate_arrived (allocate_arrived),
      .result_valid     (result_valid[l]),
      .result_entry     (result_entry[l]),
      .result_absorb    (result_absorb[l]),
      .result_absent    (result_absent[l]),
      .result_heavy     (result_heavy[l]),
      .result_saturated (result_saturated[l]),
      .read_entry       (line_read_address),
      .read_arrived     (read_arrived),
      .read_absorb      (read_absorb),
      .read_heavy       (read_heavy),
      .read_absent      (read_absent),
      .read_saturated   (read_saturated)
    );

    pag_hub_egress #(
      .TAG_BITS (TAG_BITS)
    ) u_egress (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .port_reset_n     (rst_n),
      .scan_en          (scan_en),
      .write_pointer    (written_pointer),
      .read_entry       (line_read_address),
      .read_arrived     (read_arrived),
      .read_absorb      (read_absorb),
      .read_heavy       (read_heavy),
      .read_absent      (read_absent),
      .read_saturated   (read_saturated),
      .line_read_enable (line_read_enable),
      .line_read_data   (line_read_data),
      .out_valid        (out_valid[l]),
      .out_ready        (out_ready[l]),
      .out_data         (out_data[l]),
      .entry_freed      (entry_freed[l]),
      .flip             (flip),
      .current_interval (interval_number[7:0]),
      .marker_pending   (marker_pending[l]),
      .insert_request   (insert_request[l]),
      .insert_home      (insert_request_home[l]),
      .insert_key       (insert_request_key[l]),
      .insert_set       (insert_request_set[l]),
      .insert_grant     (insert_grant[l])
    );

    // Check that the skid FIFO drains before the interval end
    lane_skid_tracks_credit: assert property (@(posedge clk) disable iff (!core_reset_n || !rst_n)
      !lane_empty[l] || skid_empty);
  end

  // Dispatch
  pag_hub_dispatch u_dispatch (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (rst_n),
    .head_valid    (head_valid),
    .head_key      (head_key),
    .head_length   (head_length),
    .head_index    (head_index),
    .head_rotation (head_rotation),
    .head_home     (head_home),
    .head_set      (head_set),
    .go            (go),
    .insert_loaded (insert_loaded),
    .insert_set    (insert_set),
    .insert_issue  (insert_issue),
    .drain_valid   (drain_op_valid),
    .drain_bank    (drain_op_bank),
    .drain_set     (drain_op_set),
    .cm_load       (cm_load),
    .ex_load       (ex_load),
    .cm_valid      (cm_valid),
    .cm_row        (cm_row),
    .cm_index      (cm_index),
    .cm0_bytes     (cm0_bytes),
    .cm0_packets   (cm0_packets),
    .cm1_merged    (cm1_merged),
    .ex_valid      (ex_valid),
    .ex1_merged    (ex1_merged),
    .ex0_bytes     (ex0_bytes),
    .ex0_packets   (ex0_packets),
    .tb_op         (tb_op),
    .tb_set        (tb_set),
    .table_merged  (table_merged)
  );

  assign launch = |go | |insert_issue | drain_op_valid;

  pag_hub_track u_track (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (rst_n),
    .lane_valid          (go),
    .lane_entry          (head_entry),
    .lane_home           (head_home),
    .table_merged        (table_merged),
    .drain_valid         (drain_op_valid),
    .drain_bank          (drain_op_bank),
    .drain_lane          (drain_op_lane),
    .drain_last          (drain_op_last),
    .launch              (launch),
    .lookup_due          (lookup_due),
    .drain_due           (drain_due),
    .record_valid        (track_valid),
    .record_entry        (track_entry),
    .record_home         (track_home),
    .record_table_merged (track_table_merged),
    .half_valid          (half_valid),
    .half_bank           (half_bank),
    .half_lane           (half_lane),
    .half_last           (half_last),
    .busy                (track_busy)
  );

  // Bank launch and capture registers
  for (genvar b = 0; b < 4; b++) begin : g_bank
    pag_hub_launch u_launch (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .scan_en          (scan_en),
      .epoch            (epoch),
      .cm_load          (cm_load),
      .ex_load          (ex_load[b]),
      .cm_valid         (cm_valid[b]),
      .cm_row           (cm_row[b]),
      .cm_index         (cm_index[b]),
      .cm0_bytes_next   (cm0_bytes[b]),
      .cm0_packets_next (cm0_packets[b]),
      .cm1_merged_next  (cm1_merged[b]),
      .ex_valid         (ex_valid[b]),
      .ex1_merged_next  (ex1_merged[b]),
      .key              (head_key),
      .set              (head_set),
      .length1          (head_length[1]),
      .ex0_bytes_next   (ex0_bytes),
      .ex0_packets_next (ex0_packets),
      .tb_op_next       (tb_op[b]),
      .tb_set_next      (tb_set[b]),
      .req_epoch        (req_epoch[b]),
      .req_cm0_valid    (req_cm0_valid[b]),
      .req_cm0_row      (req_cm0_row[b]),
      .req_cm0_index    (req_cm0_index[b]),
      .req_cm0_bytes    (req_cm0_bytes[b]),
      .req_cm0_packets  (req_cm0_packets[b]),
      .req_cm1_valid    (req_cm1_valid[b]),
      .req_cm1_row      (req_cm1_row[b]),
      .req_cm1_index    (req_cm1_index[b]),
      .req_cm1_bytes    (req_cm1_bytes[b]),
      .req_cm1_packets  (req_cm1_packets[b]),
      .req_cm1_merged   (req_cm1_merged[b]),
      .req_ex0_valid    (req_ex0_valid[b]),
      .req_ex0_key      (req_ex0_key[b]),
      .req_ex0_set      (req_ex0_set[b]),
      .req_ex0_bytes    (req_ex0_bytes[b]),
      .req_ex0_packets  (req_ex0_packets[b]),
      .req_ex1_valid    (req_ex1_valid[b]),
      .req_ex1_key      (req_ex1_key[b]),
      .req_ex1_set      (req_ex1_set[b]),
      .req_ex1_bytes    (req_ex1_bytes[b]),
      .req_ex1_packets  (req_ex1_packets[b]),
      .req_ex1_merged   (req_ex1_merged[b]),
      .req_tb_op        (req_tb_op[b]),
      .req_tb_set       (req_tb_set[b])
    );

    pag_hub_capture u_capture (
      .clk            (clk),
      .reset_n        (core_reset_n),
      .scan_en        (scan_en),
      .lookup_due     (lookup_due),
      .drain_due      (drain_due[b]),
      .rsp_cm0_bytes  (rsp_cm0_bytes[b]),
      .rsp_cm1_bytes  (rsp_cm1_bytes[b]),
      .rsp_ex0_answer (rsp_ex0_answer[b]),
      .rsp_ex1_answer (rsp_ex1_answer[b]),
      .rsp_dr_valid   (rsp_dr_valid[b]),
      .rsp_dr_key     (rsp_dr_key[b]),
      .rsp_dr_sum     (rsp_dr_sum[b]),
      .rsp_dr_count   (rsp_dr_count[b]),
      .rsp_ready      (rsp_ready[b]),
      .rsp_swept      (rsp_swept[b]),
      .cm_bytes       (cap_cm_bytes[b]),
      .ex_answer      (cap_ex_answer[b]),
      .dr_valid       (cap_dr_valid[b]),
      .dr_key         (cap_dr_key[b]),
      .dr_sum         (cap_dr_sum[b]),
      .dr_count       (cap_dr_count[b]),
      .ready          (cap_ready[b]),
      .swept          (cap_swept[b])
    );
  end

  // Decide every returning record
  pag_hub_collect u_collect (
    .cm_bytes            (cap_cm_bytes),
    .ex_answer           (cap_ex_answer),
    .threshold           (threshold),
    .record_valid        (track_valid),
    .record_entry        (track_entry),
    .record_home         (track_home),
    .record_table_merged (track_table_merged),
    .result_valid        (result_valid),
    .result_entry        (result_entry),
    .result_absorb       (result_absorb),
    .result_absent       (result_absent),
    .result_heavy        (result_heavy),
    .result_saturated    (result_saturated)
  );

  // Insert registers; they drive the table key of each bank directly
  // A register is reloaded one edge after its insert launches at the earliest,
  // which is after the bank has taken the key.
  assign req_tb_key = insert_key;

  pag_hub_insert u_insert (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .port_reset_n (rst_n),
    .scan_en      (scan_en),
    .ending       (ending),
    .request      (insert_request),
    .request_home (insert_request_home),
    .request_key  (insert_request_key),
    .request_set  (insert_request_set),
    .grant        (insert_grant),
    .issue        (insert_issue),
    .loaded       (insert_loaded),
    .key          (insert_key),
    .set          (insert_set)
  );

  // Drain
  pag_hub_drain u_drain (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (rst_n),
    .drain_start   (drain_start),
    .flip          (flip),
    .drain_done    (drain_done),
    .lane_room     (drain_room),
    .lane_reserve  (drain_reserve),
    .op_valid      (drain_op_valid),
    .op_bank       (drain_op_bank),
    .op_set        (drain_op_set),
    .op_lane       (drain_op_lane),
    .op_last       (drain_op_last),
    .half_valid    (half_valid),
    .half_bank     (half_bank),
    .half_lane     (half_lane),
    .half_last     (half_last),
    .slot_valid    (cap_dr_valid),
    .slot_key      (cap_dr_key),
    .slot_sum      (cap_dr_sum),
    .slot_count    (cap_dr_count),
    .write         (drain_write),
    .release_entry (drain_release),
    .write_key     (drain_key),
    .write_sum     (drain_sum),
    .write_count   (drain_count),
    .write_saturated (drain_saturated)
  );

  // Bank partitions
  pag_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (bank_scan_out[0]),
    .req_epoch       (req_epoch[0]),
    .req_cm0_valid   (req_cm0_valid[0]),
    .req_cm0_row     (req_cm0_row[0]),
    .req_cm0_index   (req_cm0_index[0]),
    .req_cm0_bytes   (req_cm0_bytes[0]),
    .req_cm0_packets (req_cm0_packets[0]),
    .req_cm1_valid   (req_cm1_valid[0]),
    .req_cm1_row     (req_cm1_row[0]),
    .req_cm1_index   (req_cm1_index[0]),
    .req_cm1_bytes   (req_cm1_bytes[0]),
    .req_cm1_packets (req_cm1_packets[0]),
    .req_cm1_merged  (req_cm1_merged[0]),
    .req_ex0_valid   (req_ex0_valid[0]),
    .req_ex0_key     (req_ex0_key[0]),
    .req_ex0_set     (req_ex0_set[0]),
    .req_ex0_bytes   (req_ex0_bytes[0]),
    .req_ex0_packets (req_ex0_packets[0]),
    .req_ex1_valid   (req_ex1_valid[0]),
    .req_ex1_key     (req_ex1_key[0]),
    .req_ex1_set     (req_ex1_set[0]),
    .req_ex1_bytes   (req_ex1_bytes[0]),
    .req_ex1_packets (req_ex1_packets[0]),
    .req_ex1_merged  (req_ex1_merged[0]),
    .req_tb_op       (req_tb_op[0]),
    .req_tb_key      (req_tb_key[0]),
    .req_tb_set      (req_tb_set[0]),
    .rsp_cm0_bytes   (rsp_cm0_bytes[0]),
    .rsp_cm1_bytes   (rsp_cm1_bytes[0]),
    .rsp_ex0_answer  (rsp_ex0_answer[0]),
    .rsp_ex1_answer  (rsp_ex1_answer[0]),
    .rsp_dr_valid    (rsp_dr_valid[0]),
    .rsp_dr_key      (rsp_dr_key[0]),
    .rsp_dr_sum      (rsp_dr_sum[0]),
    .rsp_dr_count    (rsp_dr_count[0]),
    .rsp_ready       (rsp_ready[0]),
    .rsp_swept       (rsp_swept[0])
  );

  pag_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (bank_scan_out[1]),
    .req_epoch       (req_epoch[1]),
    .req_cm0_valid   (req_cm0_valid[1]),
    .req_cm0_row     (req_cm0_row[1]),
    .req_cm0_index   (req_cm0_index[1]),
    .req_cm0_bytes   (req_cm0_bytes[1]),
    .req_cm0_packets (req_cm0_packets[1]),
    .req_cm1_valid   (req_cm1_valid[1]),
    .req_cm1_row     (req_cm1_row[1]),
    .req_cm1_index   (req_cm1_index[1]),
    .req_cm1_bytes   (req_cm1_bytes[1]),
    .req_cm1_packets (req_cm1_packets[1]),
    .req_cm1_merged  (req_cm1_merged[1]),
    .req_ex0_valid   (req_ex0_valid[1]),
    .req_ex0_key     (req_ex0_key[1]),
    .req_ex0_set     (req_ex0_set[1]),
    .req_ex0_bytes   (req_ex0_bytes[1]),
    .req_ex0_packets (req_ex0_packets[1]),
    .req_ex1_valid   (req_ex1_valid[1]),
    .req_ex1_key     (req_ex1_key[1]),
    .req_ex1_set     (req_ex1_set[1]),
    .req_ex1_bytes   (req_ex1_bytes[1]),
    .req_ex1_packets (req_ex1_packets[1]),
    .req_ex1_merged  (req_ex1_merged[1]),
    .req_tb_op       (req_tb_op[1]),
    .req_tb_key      (req_tb_key[1]),
    .req_tb_set      (req_tb_set[1]),
    .rsp_cm0_bytes   (rsp_cm0_bytes[1]),
    .rsp_cm1_bytes   (rsp_cm1_bytes[1]),
    .rsp_ex0_answer  (rsp_ex0_answer[1]),
    .rsp_ex1_answer  (rsp_ex1_answer[1]),
    .rsp_dr_valid    (rsp_dr_valid[1]),
    .rsp_dr_key      (rsp_dr_key[1]),
    .rsp_dr_sum      (rsp_dr_sum[1]),
    .rsp_dr_count    (rsp_dr_count[1]),
    .rsp_ready       (rsp_ready[1]),
    .rsp_swept       (rsp_swept[1])
  );

  pag_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (bank_scan_out[2]),
    .req_epoch       (req_epoch[2]),
    .req_cm0_valid   (req_cm0_valid[2]),
    .req_cm0_row     (req_cm0_row[2]),
    .req_cm0_index   (req_cm0_index[2]),
    .req_cm0_bytes   (req_cm0_bytes[2]),
    .req_cm0_packets (req_cm0_packets[2]),
    .req_cm1_valid   (req_cm1_valid[2]),
    .req_cm1_row     (req_cm1_row[2]),
    .req_cm1_index   (req_cm1_index[2]),
    .req_cm1_bytes   (req_cm1_bytes[2]),
    .req_cm1_packets (req_cm1_packets[2]),
    .req_cm1_merged  (req_cm1_merged[2]),
    .req_ex0_valid   (req_ex0_valid[2]),
    .req_ex0_key     (req_ex0_key[2]),
    .req_ex0_set     (req_ex0_set[2]),
    .req_ex0_bytes   (req_ex0_bytes[2]),
    .req_ex0_packets (req_ex0_packets[2]),
    .req_ex1_valid   (req_ex1_valid[2]),
    .req_ex1_key     (req_ex1_key[2]),
    .req_ex1_set     (req_ex1_set[2]),
    .req_ex1_bytes   (req_ex1_bytes[2]),
    .req_ex1_packets (req_ex1_packets[2]),
    .req_ex1_merged  (req_ex1_merged[2]),
    .req_tb_op       (req_tb_op[2]),
    .req_tb_key      (req_tb_key[2]),
    .req_tb_set      (req_tb_set[2]),
    .rsp_cm0_bytes   (rsp_cm0_bytes[2]),
    .rsp_cm1_bytes   (rsp_cm1_bytes[2]),
    .rsp_ex0_answer  (rsp_ex0_answer[2]),
    .rsp_ex1_answer  (rsp_ex1_answer[2]),
    .rsp_dr_valid    (rsp_dr_valid[2]),
    .rsp_dr_key      (rsp_dr_key[2]),
    .rsp_dr_sum      (rsp_dr_sum[2]),
    .rsp_dr_count    (rsp_dr_count[2]),
    .rsp_ready       (rsp_ready[2]),
    .rsp_swept       (rsp_swept[2])
  );

  pag_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (bank_scan_out[3]),
    .req_epoch       (req_epoch[3]),
    .req_cm0_valid   (req_cm0_valid[3]),
    .req_cm0_row     (req_cm0_row[3]),
    .req_cm0_index   (req_cm0_index[3]),
    .req_cm0_bytes   (req_cm0_bytes[3]),
    .req_cm0_packets (req_cm0_packets[3]),
    .req_cm1_valid   (req_cm1_valid[3]),
    .req_cm1_row     (req_cm1_row[3]),
    .req_cm1_index   (req_cm1_index[3]),
    .req_cm1_bytes   (req_cm1_bytes[3]),
    .req_cm1_packets (req_cm1_packets[3]),
    .req_cm1_merged  (req_cm1_merged[3]),
    .req_ex0_valid   (req_ex0_valid[3]),
    .req_ex0_key     (req_ex0_key[3]),
    .req_ex0_set     (req_ex0_set[3]),
    .req_ex0_bytes   (req_ex0_bytes[3]),
    .req_ex0_packets (req_ex0_packets[3]),
    .req_ex1_valid   (req_ex1_valid[3]),
    .req_ex1_key     (req_ex1_key[3]),
    .req_ex1_set     (req_ex1_set[3]),
    .req_ex1_bytes   (req_ex1_bytes[3]),
    .req_ex1_packets (req_ex1_packets[3]),
    .req_ex1_merged  (req_ex1_merged[3]),
    .req_tb_op       (req_tb_op[3]),
    .req_tb_key      (req_tb_key[3]),
    .req_tb_set      (req_tb_set[3]),
    .rsp_cm0_bytes   (rsp_cm0_bytes[3]),
    .rsp_cm1_bytes   (rsp_cm1_bytes[3]),
    .rsp_ex0_answer  (rsp_ex0_answer[3]),
    .rsp_ex1_answer  (rsp_ex1_answer[3]),
    .rsp_dr_valid    (rsp_dr_valid[3]),
    .rsp_dr_key      (rsp_dr_key[3]),
    .rsp_dr_sum      (rsp_dr_sum[3]),
    .rsp_dr_count    (rsp_dr_count[3]),
    .rsp_ready       (rsp_ready[3]),
    .rsp_swept       (rsp_swept[3])
  );

  // Tie the scan chains off until stitching
  assign scan_out = '0;
  assign unused_scan = ^{scan_in[9:8], bank_scan_out};

endmodule
