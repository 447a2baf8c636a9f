// Active settings

module pag_settings (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         axi_reset_n,
  input  logic         scan_en,
  input  logic [39:0]  shadow_threshold,
  input  logic [31:0]  shadow_interval,
  input  logic [127:0] shadow_seed,
  input  logic         apply_pending,
  input  logic         flip,
  output logic         applied,
  output logic [39:0]  threshold,
  output logic [31:0]  interval_cycles,
  output logic [127:0] seed
);

  logic load_defaults;
  logic load_shadows;
  logic applied_hold;
  logic setting_enable;
  logic setting_clk;

  // Raise a short interval to the minimum
  function automatic logic [31:0] clamp_interval(input logic [31:0] cycles);
    return (cycles < pag_pkg::MIN_INTERVAL) ? pag_pkg::MIN_INTERVAL : cycles;
  endfunction

  // Choose the load
  // axi_reset_n comes from the AXI slave's own reset register, because the
  // pin's budget leaves no time for a path into the clk domain. Only both
  // resets together restore the defaults. A flip in a cycle of
  // core reset is ignored, so the apply stays pending.
  assign load_defaults = ~core_reset_n & ~axi_reset_n;
  assign load_shadows = core_reset_n & flip & apply_pending;
  assign setting_enable = load_defaults | load_shadows;

  pag_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_enable),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  // Load the active settings
  // The interval is clamped on the way in, so interval_cycles comes
  // straight from flops into the timer.
  always_ff @(posedge setting_clk) begin
    if (load_defaults) begin
      threshold <= pag_pkg::DEFAULT_THRESHOLD;
      interval_cycles <= clamp_interval(pag_pkg::DEFAULT_INTERVAL);
      seed <= pag_pkg::DEFAULT_SEED;
    end else if (load_shadows) begin
      threshold <= shadow_threshold;
      interval_cycles <= clamp_interval(shadow_interval);
      seed <= shadow_seed;
    end
  end

  // Hold applied for two cycles so that one clk_axi edge sees it
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      applied_hold <= 1'b0;
      applied <= 1'b0;
    end else begin
      applied_hold <= load_shadows;
      applied <= load_shadows | applied_hold;
    end
  end

endmodule
