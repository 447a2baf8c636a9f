// Egress of one lane

module pag_hub_egress
  import pag_pkg::*;
#(
  parameter int TAG_BITS = 24
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            port_reset_n,
  input  logic                            scan_en,

  input  logic [5:0]                      write_pointer,
  output logic [4:0]                      read_entry,
  input  logic                            read_arrived,
  input  logic                            read_absorb,
  input  logic                            read_heavy,
  input  logic                            read_absent,
  input  logic                            read_saturated,

  output logic                            line_read_enable,
  input  logic [RECORD_BITS+TAG_BITS-1:0] line_read_data,

  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [EGRESS_BITS-1:0]          out_data,

  output logic                            entry_freed,

  input  logic                            flip,
  input  logic [7:0]                      current_interval,
  output logic                            marker_pending,

  output logic                            insert_request,
  output logic [1:0]                      insert_home,
  output logic [KEY_BITS-1:0]             insert_key,
  output logic [7:0]                      insert_set,
  input  logic                            insert_grant
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_DRAINED = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  logic [5:0]             pointer;
  logic                   occupied;
  logic                   entry_ready;
  logic                   skip;
  logic                   issue;
  logic                   pop;
  logic [1:0]             occupancy;
  logic                   room;

  logic                   inflight;
  logic                   inflight_heavy;
  logic                   inflight_absent;
  logic                   inflight_saturated;

  logic [TAG_BITS-1:0]    tag;
  logic [1:0]             kind;
  logic [7:0]             interval;
  logic                   is_record;
  logic                   insert_due;
  logic                   unused_tag;
  logic [15:0]            flags;
  logic [EGRESS_BITS-1:0] word;

  logic                   spare_valid;
  logic [EGRESS_BITS-1:0] spare_data;
  logic                   out_load;
  logic                   spare_load;
  logic                   out_clk;
  logic                   spare_clk;

  // Look at the oldest entry
  assign read_entry = pointer[4:0];
  assign occupied = pointer != write_pointer;
  assign line_read_enable = occupied;
  assign entry_ready = occupied & read_arrived;
  assign skip = entry_ready & read_absorb;

  // Read it only when the word will find a register
  assign pop = out_valid & out_ready;
  assign occupancy = 2'(out_valid) + 2'(spare_valid) + 2'(inflight);
  assign room = (occupancy <= 2'd1) | pop;
  assign issue = entry_ready & ~read_absorb & room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
      inflight <= 1'b0;
      entry_freed <= 1'b0;
    end else begin
      if (skip | issue) begin
        pointer <= pointer + 6'd1;
      end
      inflight <= issue;
      entry_freed <= skip | issue;
    end
  end

  // Keep the result of the word in flight
  always_ff @(posedge clk) begin
    inflight_heavy <= read_heavy;
    inflight_absent <= read_absent;
    inflight_saturated <= read_saturated;
  end

  // Form the egress word from the delay line and the result
  assign tag = line_read_data[RECORD_BITS +: TAG_BITS];
  assign kind = tag[1:0];
  assign interval = tag[19:12];
  assign is_record = kind == KIND_RECORD;
  assign unused_tag = ^tag[TAG_BITS-1:21];

  // Ask for an insert for a heavy record that found its group absent with a free way
  // A record of an earlier interval found its home bank and set under the
  // old seed, so its insert is dropped.
  assign insert_due = inflight & is_record & inflight_absent & inflight_heavy;
  assign insert_request = insert_due & (interval == current_interval);
  assign insert_home = tag[3:2];
  assign insert_set = tag[11:4];
  assign insert_key = line_read_data[KEY_BITS-1:0];

  // Set the flags of the word's kind
  always_comb begin
    flags = '0;
    flags[FLAG_EPOCH] = interval[0];
    flags[FLAG_DRAINED] = kind == KIND_DRAINED;
    flags[FLAG_MARKER] = kind == KIND_MARKER;
    flags[FLAG_HEAVY] = is_record & inflight_heavy;
    flags[FLAG_INSERT] = insert_request & insert_grant;
    flags[FLAG_INSERT_DROPPED] = insert_due & ~(insert_request & insert_grant);
    // A forwarded record never hit, so not absent means set full
    flags[FLAG_SET_FULL] = is_record & ~inflight_absent;
    flags[FLAG_SATURATED] = is_record ? inflight_saturated : (kind == KIND_DRAINED) & tag[20];
    flags[FLAG_INTERVAL +: 8] = interval;
  end

  assign word = {flags, line_read_data[RECORD_BITS-1:0]};

  // Queue the words in the egress register and one spare behind it
  assign out_load = (inflight & (~out_valid | pop)) | (pop & spare_valid);
  assign spare_load = inflight & out_valid & ~pop;

  pag_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : word;
  end

  pag_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= word;
  end

  // Drop valid at the first edge of a core reset, from the pin itself,
  // because the core's own reset register acts one edge later
  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~pop) | spare_valid | inflight;
      spare_valid <= (spare_valid & ~pop) | spare_load;
    end
  end

  // Track the marker of the last flip until it leaves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_pending <= 1'b0;
    end else if (flip) begin
      marker_pending <= 1'b1;
    end else if (pop & out_data[RECORD_BITS + FLAG_MARKER]) begin
      marker_pending <= 1'b0;
    end
  end

  // Check the egress queue
  egress_no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !(inflight && spare_valid) && (occupancy <= 2'd2));
  egress_word_held: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !(out_load && out_valid && !pop));

endmodule
