// Count-min counters of one bank

module pag_bank_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_enable,
  input  logic             scrub_allowed,

  input  logic             sweep,
  input  logic             sweep_last,
  input  logic [6:0]       sweep_address,
  input  logic             epoch,

  input  logic [1:0]       lane_valid,
  input  logic [1:0][1:0]  lane_row,
  input  logic [1:0][7:0]  lane_index,
  input  logic [1:0][16:0] lane_bytes,
  input  logic [1:0][1:0]  lane_packets,
  input  logic             lane1_merged,

  output logic [1:0][39:0] rsp_bytes,
  output logic             rsp_swept
);

  localparam int MACROS = 8;

  logic [1:0][2:0]        lane_macro;
  logic [1:0][MACROS-1:0] lane_hit;
  logic [1:0][2:0]        track_stage;
  logic [1:0][2:0]        track_result;

  logic                   epoch_seen;
  logic                   restart;
  logic [MACROS-1:0]      done;

  logic [MACROS-1:0][63:0] result_word;
  logic [MACROS-1:0][39:0] result_bytes;

  // Decode the macro of each lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_macro[lane] = {lane_row[lane], lane_index[lane][7]};

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_hit
      assign lane_hit[lane][macro] = lane_valid[lane] && (lane_macro[lane] == 3'(macro));
    end
  end

  // Restart the scrub on every epoch change
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_seen <= 1'b0;
    end else begin
      epoch_seen <= epoch;
    end
  end

  assign restart = epoch != epoch_seen;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic        scrub;
    logic [6:0]  scrub_address;
    logic        scrub_clock;
    logic        op_valid;
    logic [6:0]  op_address;
    logic [1:0]  op_packets;
    logic [16:0] op_bytes;
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_address;

    // Fill every cycle that no lane uses with a scrub
    assign scrub = scrub_allowed && !lane_hit[0][macro] && !lane_hit[1][macro];

    pag_clock_gate u_scrub_gate (
      .clk         (clk),
      .enable      (!rst_n || restart || scrub),
      .test_enable (scan_en),
      .gated_clk   (scrub_clock)
    );

    always_ff @(posedge scrub_clock) begin
      if (!rst_n || restart) begin
        scrub_address <= '0;
      end else begin
        scrub_address <= scrub_address + 7'd1;
      end
    end

    // Mark the macro done after its last word
    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        done[macro] <= 1'b0;
      end else if (sweep_last || (scrub && (scrub_address == 7'd127))) begin
        done[macro] <= 1'b1;
      end
    end

    // Select the lane, the sweep or the scrub
    assign op_valid = read_enable;
    assign op_address = ({7{lane_hit[0][macro]}} & lane_index[0][6:0])
                      | ({7{lane_hit[1][macro]}} & lane_index[1][6:0])
                      | ({7{sweep}} & sweep_address)
                      | ({7{scrub}} & scrub_address);
    assign op_packets = ({2{lane_hit[0][macro]}} & lane_packets[0])
                      | ({2{lane_hit[1][macro]}} & lane_packets[1]);
    assign op_bytes = ({17{lane_hit[0][macro]}} & lane_bytes[0])
                    | ({17{lane_hit[1][macro]}} & lane_bytes[1]);

    pag_ram_128x64 u_ram (
      .clk           (clk),
      .read_enable   (op_valid),
      .read_address  (op_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (result_word[macro])
    );

    assign result_bytes[macro] = result_word[macro][39:0];

    // Update the word, or clear it with epoch 0 during the sweep
    pag_bank_update #(
      .ADDRESS_BITS  (7),
      .HIGH_BITS     (pag_pkg::PACKET_COUNT_BITS),
      .HIGH_ADD_BITS (2),
      .LOW_BITS      (pag_pkg::BYTE_COUNT_BITS),
      .LOW_ADD_BITS  (17),
      .HAS_EPOCH     (1'b1)
    ) u_update (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .op_valid       (op_valid),
      .op_clear       (sweep),
      .op_epoch       (epoch && !sweep),
      .op_address     (op_address),
      .op_high        (op_packets),
      .op_low         (op_bytes),
      .read_data      (read_data),
      .result_valid   (write_enable),
      .result_address (write_address),
      .result_word    (result_word[macro])
    );
  end

  // Follow each lane's macro to its result
  always_ff @(posedge clk) begin
    track_stage[0] <= lane_macro[0];
    track_stage[1] <= lane1_merged ? lane_macro[0] : lane_macro[1];
    track_result <= track_stage;
  end

  // Register the responses
  always_ff @(posedge clk) begin
    rsp_bytes[0] <= result_bytes[track_result[0]];
    rsp_bytes[1] <= result_bytes[track_result[1]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_swept <= 1'b0;
    end else begin
      rsp_swept <= &done;
    end
  end

  // Check that two lanes never read one macro
  assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_valid[0] && lane_valid[1] && (lane_macro[0] == lane_macro[1])));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(lane1_merged && lane_valid[1]));

  assert property (@(posedge clk) disable iff (!rst_n)
    !sweep || (lane_valid == 2'b00));

endmodule
