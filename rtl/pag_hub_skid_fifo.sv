// Skid FIFO in front of dispatch

module pag_hub_skid_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  // entries behind the head register
  localparam int SPARE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SPARE);
  localparam int COUNT_BITS = $clog2(SPARE + 1);

  logic [WIDTH-1:0]        spare [SPARE];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   spare_count;
  logic                    spare_empty;
  logic                    head_load;
  logic                    head_from_push;
  logic                    spare_push;
  logic                    spare_pop;
  logic                    head_enable;
  logic                    head_clk;

  // Keep the head in its own register, so the lane compare starts at a flop
  // and a pop only reloads the head instead of shifting every entry.
  assign empty = ~head_valid;
  assign spare_empty = spare_count == '0;
  assign head_load = pop | (~head_valid & push);
  assign head_from_push = spare_empty;
  assign spare_pop = pop & ~spare_empty;
  assign spare_push = push & ~(spare_empty & (pop | ~head_valid));

  // The pop is decoded from the head record itself, late in the cycle, so it
  // selects the head's data rather than enabling its clock gate. The gate
  // opens whenever a head is held or a record arrives, and the head keeps
  // its value on the open edges without a load.
  assign head_enable = head_valid | push;

  pag_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_data <= head_from_push ? push_data : spare[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= ~head_from_push | push;
    end
  end

  // Write the spare entries in a ring. Each push writes the entry at the
  // write pointer, so that no gate's enable waits for the pop. A push that
  // goes straight to the head writes it too, but then every entry is free
  // and the pointer stays, so the value is never read.
  for (genvar i = 0; i < SPARE; i++) begin : g_spare
    logic             spare_clk;
    logic [WIDTH-1:0] value;

    pag_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      value <= push_data;
    end

    assign spare[i] = value;
  end

  // Advance the ring pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      spare_count <= '0;
    end else begin
      if (spare_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(SPARE - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      if (spare_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(SPARE - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      spare_count <= spare_count + COUNT_BITS'(spare_push) - COUNT_BITS'(spare_pop);
    end
  end

  // Check the occupancy
  skid_no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !spare_push || spare_pop || (spare_count < COUNT_BITS'(SPARE)));
  skid_pop_only_head: assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    !pop || head_valid);

endmodule
