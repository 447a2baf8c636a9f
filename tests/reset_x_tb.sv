// Reset X-propagation testbench
`timescale 1ps / 1ps

module reset_x_tb;

  localparam int RECORD_BITS = 160;
  localparam int EGRESS_BITS = 176;
  localparam int CONTROLS = 9;

  int cycles = 10000;

  logic                   clk;
  logic                   rst_n;
  logic                   in0_valid;
  logic                   in0_ready;
  logic [RECORD_BITS-1:0] in0_data;
  logic                   in1_valid;
  logic                   in1_ready;
  logic [RECORD_BITS-1:0] in1_data;
  logic                   out0_valid;
  logic                   out0_ready;
  logic [EGRESS_BITS-1:0] out0_data;
  logic                   out1_valid;
  logic                   out1_ready;
  logic [EGRESS_BITS-1:0] out1_data;
  logic                   s_axi_aclk;
  logic                   s_axi_aresetn;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [7:0]             s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [7:0]             s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic [9:0]             scan_out;

  pag dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in0_valid     (in0_valid),
    .in0_ready     (in0_ready),
    .in0_data      (in0_data),
    .in1_valid     (in1_valid),
    .in1_ready     (in1_ready),
    .in1_data      (in1_data),
    .out0_valid    (out0_valid),
    .out0_ready    (out0_ready),
    .out0_data     (out0_data),
    .out1_valid    (out1_valid),
    .out1_ready    (out1_ready),
    .out1_data     (out1_data),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  // Rise both clocks together at 500 ps, clk_axi at half the rate
  initial begin
    clk = 1'b0;
    #500;
    forever begin
      clk = ~clk;
      #500;
    end
  end

  initial begin
    s_axi_aclk = 1'b0;
    #500;
    forever begin
      s_axi_aclk = ~s_axi_aclk;
      #1000;
    end
  end

  // Hold every input idle from the start
  initial begin
    in0_valid = 1'b0;
    in0_data = '0;
    in1_valid = 1'b0;
    in1_data = '0;
    out0_ready = 1'b1;
    out1_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
  end

  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"in0_ready", "in1_ready", "out0_valid", "out1_valid", "s_axi_awready",
                              "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  assign controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                     out1_valid, out0_valid, in1_ready, in0_ready};

  int clk_edges;
  int axi_edges;
  initial begin
    clk_edges = 0;
    axi_edges = 0;
  end
  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge s_axi_aclk) axi_edges <= axi_edges + 1;

  // Release each reset after its minimum length, from the first edge
  // Both pins are low together for the first seven clk edges, which also
  // returns the active settings to their defaults.
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait (axi_edges == 4);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    $display("reset_x: s_axi_aresetn released after %0d clk_axi edges", axi_edges);
    wait (clk_edges == 8);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_x: rst_n released after %0d clk edges", clk_edges);
  end

  // Sample the controls in the middle of every clk cycle after the first edge
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int ready_cycle = -1;
  int words = 0;
  int failures;
  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin
      $display("reset_x: %0d cycles", cycles);
    end
    foreach (unknown[i]) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
    @(posedge clk);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      foreach (names[i]) begin
        if ($isunknown(controls[i])) begin
          unknown[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            $display("reset_x: %s is %b at cycle %0d", names[i], controls[i], cycle);
          end
        end
      end
      if (ready_cycle < 0 && in0_ready === 1'b1 && in1_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("reset_x: both lanes ready at cycle %0d, the initialization sweep has ended", cycle);
      end
      words += int'(out0_valid === 1'b1) + int'(out1_valid === 1'b1);
      if (cycle % 1000 == 0) begin
        $display("reset_x: cycle %0d, %0d egress words so far", cycle, words);
      end
    end

    // Report each control and the verdict
    failures = 0;
    foreach (names[i]) begin
      $display("reset_x: %-14s %0d unknown samples of %0d", names[i], unknown[i], cycles);
      if (unknown[i] > 0) begin
        failures++;
      end
    end
    if (ready_cycle < 0) begin
      $display("reset_x: the lanes never became ready, so the sweep's end was not reached");
      failures++;
    end
    if (failures == 0) begin
      $display("RESET X PASS: no control output unknown in %0d cycles, lanes ready at cycle %0d",
               cycles, ready_cycle);
      $finish;
    end
    $display("RESET X FAIL: %0d faults", failures);
    $fatal(1);
  end

endmodule
