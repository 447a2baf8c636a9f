// AXI4-Lite register slave

module pag_axi (
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  output logic [39:0]  shadow_threshold,
  output logic [31:0]  shadow_interval,
  output logic [127:0] shadow_seed,
  output logic         apply_pending,
  output logic         reset_registered_n,
  input  logic         applied,
  input  logic         status_epoch,
  input  logic         status_open,
  input  logic         status_ending,
  input  logic [31:0]  status_intervals
);

  // word offsets
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_THRESH_LO = 6'h02;
  localparam logic [5:0] WORD_THRESH_HI = 6'h03;
  localparam logic [5:0] WORD_INTERVAL = 6'h04;
  localparam logic [5:0] WORD_SEED0 = 6'h05;
  localparam logic [5:0] WORD_SEED1 = 6'h06;
  localparam logic [5:0] WORD_SEED2 = 6'h07;
  localparam logic [5:0] WORD_SEED3 = 6'h08;
  localparam logic [5:0] WORD_STATUS = 6'h09;
  localparam logic [5:0] WORD_INTERVALS = 6'h0A;

  localparam logic [31:0] ID_VALUE = 32'h5041_4701;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  logic        out_of_reset;
  logic        write_address_held;
  logic [5:0]  write_word;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_response;
  logic        write_now;
  logic        shadow_write;
  logic        apply_write;
  logic        shadow_enable;
  logic        shadow_clk;
  logic        read_address_held;
  logic [5:0]  read_word;
  logic        read_response;
  logic [31:0] read_value;
  logic        unused_byte_offsets;

  // Replace the strobed bytes of one register
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  // Ignore the byte offset within a word
  assign unused_byte_offsets = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Hold every ready and valid low from the first edge in reset
  // The reset pin is not gated into the outputs, because a pin-to-pin path
  // cannot meet the input and output budgets. A master keeps its valid
  // signals low during reset, as AXI requires.
  always_ff @(posedge s_axi_aclk) begin
    out_of_reset <= s_axi_aresetn;
  end

  assign reset_registered_n = out_of_reset;

  assign s_axi_awready = out_of_reset & ~write_address_held & ~write_response;
  assign s_axi_wready = out_of_reset & ~write_data_held & ~write_response;
  assign s_axi_bvalid = out_of_reset & write_response;
  assign s_axi_arready = out_of_reset & ~read_address_held & ~read_response;
  assign s_axi_rvalid = out_of_reset & read_response;
  assign s_axi_bresp = RESP_OKAY;
  assign s_axi_rresp = RESP_OKAY;

  // Hold the write address and data until both have arrived
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response <= 1'b0;
    end else if (write_now) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response <= 1'b1;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
      end
      if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[7:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Decode the held write
  // A shadow write with every strobe low still cancels a pending apply.
  assign write_now = write_address_held & write_data_held;
  assign shadow_write = write_now & (write_word >= WORD_THRESH_LO) & (write_word <= WORD_SEED3);
  assign apply_write = write_now & (write_word == WORD_CONTROL) & write_strobe[0] & write_data[0];

  // Track the pending apply
  // An APPLY write wins over the core's acknowledge in the same cycle,
  // because that acknowledge belongs to the previous apply.
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      apply_pending <= 1'b0;
    end else if (apply_write) begin
      apply_pending <= 1'b1;
    end else if (shadow_write || applied) begin
      apply_pending <= 1'b0;
    end
  end

  // Gate the shadow clock on shadow writes and reset
  assign shadow_enable = shadow_write | ~s_axi_aresetn;

  pag_clock_gate u_shadow_gate (
    .clk         (s_axi_aclk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Write the shadow registers
  always_ff @(posedge shadow_clk) begin
    if (!s_axi_aresetn) begin
      shadow_threshold <= pag_pkg::DEFAULT_THRESHOLD;
      shadow_interval <= pag_pkg::DEFAULT_INTERVAL;
      shadow_seed <= pag_pkg::DEFAULT_SEED;
    end else if (shadow_write) begin
      case (write_word)
        WORD_THRESH_LO: shadow_threshold[31:0] <= merge_bytes(shadow_threshold[31:0], write_data, write_strobe);
        WORD_THRESH_HI: shadow_threshold[39:32] <= write_strobe[0] ? write_data[7:0] : shadow_threshold[39:32];
        WORD_INTERVAL: shadow_interval <= merge_bytes(shadow_interval, write_data, write_strobe);
        WORD_SEED0: shadow_seed[31:0] <= merge_bytes(shadow_seed[31:0], write_data, write_strobe);
        WORD_SEED1: shadow_seed[63:32] <= merge_bytes(shadow_seed[63:32], write_data, write_strobe);
        WORD_SEED2: shadow_seed[95:64] <= merge_bytes(shadow_seed[95:64], write_data, write_strobe);
        WORD_SEED3: shadow_seed[127:96] <= merge_bytes(shadow_seed[127:96], write_data, write_strobe);
        default: ;
      endcase
    end
  end

  // Hold the read address for one cycle, then register the data
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      read_address_held <= 1'b0;
      read_response <= 1'b0;
    end else if (read_address_held) begin
      read_address_held <= 1'b0;
      read_response <= 1'b1;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_held <= 1'b1;
      end
      if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[7:2];
    end
    if (read_address_held) begin
      s_axi_rdata <= read_value;
    end
  end

  // Select the read data
  always_comb begin
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {31'd0, apply_pending};
      WORD_THRESH_LO: read_value = shadow_threshold[31:0];
      WORD_THRESH_HI: read_value = {24'd0, shadow_threshold[39:32]};
      WORD_INTERVAL: read_value = shadow_interval;
      WORD_SEED0: read_value = shadow_seed[31:0];
      WORD_SEED1: read_value = shadow_seed[63:32];
      WORD_SEED2: read_value = shadow_seed[95:64];
      WORD_SEED3: read_value = shadow_seed[127:96];
      WORD_STATUS: read_value = {29'd0, status_ending, status_open, status_epoch};
      WORD_INTERVALS: read_value = status_intervals;
      default: read_value = 32'd0;
    endcase
  end

endmodule
