// Delay-line write side of one lane

module pag_hub_writer
  import pag_pkg::*;
#(
  parameter int TAG_BITS = 24
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          port_reset_n,

  input  logic                          record_valid,
  input  logic [RECORD_BITS-1:0]        record,
  input  logic [1:0]                    record_home,
  input  logic [7:0]                    record_set,
  input  logic [7:0]                    interval,

  input  logic                          drain_write,
  input  logic [KEY_BITS-1:0]           drain_key,
  input  logic [SUM_BITS-1:0]           drain_sum,
  input  logic [COUNT_BITS-1:0]         drain_count,
  input  logic                          drain_saturated,

  input  logic                          marker_write,
  input  logic [31:0]                   marker_interval,

  output logic [5:0]                    write_pointer,
  output logic [5:0]                    written_pointer,
  output logic [4:0]                    record_entry,

  output logic                          line_write_enable,
  output logic [4:0]                    line_write_address,
  output logic [RECORD_BITS+TAG_BITS-1:0] line_write_data,

  output logic                          allocate,
  output logic                          allocate_arrived
);

  // entry kinds in the tag
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_DRAINED = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  logic [RECORD_BITS-1:0] payload;
  logic [1:0]             kind;
  logic [1:0]             home;
  logic [7:0]             set;
  logic [7:0]             tag_interval;
  logic                   saturated;

  // Pick the one source that writes in this cycle
  // The record is tested first because record_valid is a register, so the
  // wide mux is steered by registers. At most one source writes in a
  // cycle, so the order changes nothing that is written.
  always_comb begin
    payload = {drain_sum, drain_count, drain_key};
    kind = KIND_DRAINED;
    home = record_home;
    set = record_set;
    tag_interval = interval;
    saturated = drain_saturated;
    if (record_valid) begin
      payload = record;
      kind = KIND_RECORD;
      saturated = 1'b0;
    end else if (marker_write) begin
      payload = {{(RECORD_BITS-32){1'b0}}, marker_interval};
      kind = KIND_MARKER;
      tag_interval = marker_interval[7:0];
      saturated = 1'b0;
    end
  end

  // The write reaches the delay line and the result store a cycle after
  // its source, from registers, so that the wide mux above and the wire to
  // the memories have a cycle of their own. In run pag-10 the path from the
  // drain's lane select through the mux to the memories' write data missed
  // setup by 104 ps at SS. written_pointer counts the writes that have
  // reached the delay line, so that the egress reads no entry before it is
  // written.
  logic write_now;

  assign write_now = record_valid | drain_write | marker_write;
  assign record_entry = write_pointer[4:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_write_enable <= 1'b0;
      written_pointer <= '0;
    end else begin
      line_write_enable <= write_now;
      written_pointer <= write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    line_write_address <= write_pointer[4:0];
    line_write_data <= {{(TAG_BITS-21){1'b0}}, saturated, tag_interval, set, home, kind, payload};
    allocate_arrived <= ~record_valid;
  end

  assign allocate = line_write_enable;

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (write_now) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // Check that the sources never meet
  writer_one_source: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    (32'(record_valid) + 32'(drain_write) + 32'(marker_write)) <= 32'd1);

endmodule
