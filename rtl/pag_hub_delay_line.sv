// Delay line of one lane

module pag_hub_delay_line #(
  parameter int WIDTH = 184
) (
  input  logic             clk,
  input  logic             read_enable,
  input  logic [4:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data
);

  localparam int MACRO_BITS = 46;
  localparam int MACROS = (WIDTH + MACRO_BITS - 1) / MACRO_BITS;

  logic [MACROS*MACRO_BITS-1:0] wide_write;
  logic [MACROS*MACRO_BITS-1:0] wide_read;

  assign wide_write = (MACROS*MACRO_BITS)'(write_data);

  // Place the macros side by side
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    pag_ram_32x46 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (wide_read[m*MACRO_BITS +: MACRO_BITS]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (wide_write[m*MACRO_BITS +: MACRO_BITS])
    );
  end

  assign read_data = wide_read[WIDTH-1:0];

endmodule
