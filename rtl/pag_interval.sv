// Interval sequencer

module pag_interval (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        banks_ready,
  input  logic [31:0] interval_cycles,
  input  logic        markers_left,
  input  logic        datapath_idle,
  input  logic        banks_swept,
  input  logic        drain_done,
  output logic        open,
  output logic        ending,
  output logic        drain_start,
  output logic        flip,
  output logic        epoch,
  output logic [31:0] interval_number
);

  typedef enum logic [2:0] {
    PHASE_SWEEP,
    PHASE_OPEN,
    PHASE_SETTLE,
    PHASE_DRAIN,
    PHASE_FLIP
  } phase_t;

  phase_t      phase;
  logic        timer_start;
  logic [31:0] timer;
  logic        timer_expired;

  // Count down the open time
  // The timer loads in the first open cycle rather than at the flip, so
  // that it picks up an interval length applied at that flip. Counting
  // down to 2 instead of 1 makes up for that cycle, and open stays high
  // for exactly interval_cycles cycles.
  assign timer_expired = (timer == 32'd2);

  always_ff @(posedge clk) begin
    if (timer_start) begin
      timer <= interval_cycles;
    end else if (open && !timer_expired) begin
      timer <= timer - 32'd1;
    end
  end

  // Step through the interval end
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phase <= PHASE_SWEEP;
      open <= 1'b0;
      ending <= 1'b0;
      drain_start <= 1'b0;
      flip <= 1'b0;
      timer_start <= 1'b0;
      epoch <= 1'b0;
      interval_number <= 32'd0;
    end else begin
      drain_start <= 1'b0;
      flip <= 1'b0;
      timer_start <= 1'b0;
      case (phase)
        PHASE_SWEEP: begin
          if (banks_ready) begin
            phase <= PHASE_OPEN;
            open <= 1'b1;
            timer_start <= 1'b1;
          end
        end
        PHASE_OPEN: begin
          if (!timer_start && timer_expired && markers_left) begin
            phase <= PHASE_SETTLE;
            open <= 1'b0;
            ending <= 1'b1;
          end
        end
        PHASE_SETTLE: begin
          if (datapath_idle) begin
            phase <= PHASE_DRAIN;
            drain_start <= 1'b1;
          end
        end
        PHASE_DRAIN: begin
          // Ignore drain_done while drain_start is still on its way
          // The scrubber finishes its sweep beside the drain, so the flip
          // waits for both.
          if (!drain_start && drain_done && banks_swept) begin
            phase <= PHASE_FLIP;
            flip <= 1'b1;
          end
        end
        PHASE_FLIP: begin
          phase <= PHASE_OPEN;
          open <= 1'b1;
          ending <= 1'b0;
          timer_start <= 1'b1;
          epoch <= ~epoch;
          interval_number <= interval_number + 32'd1;
        end
        default: begin
          phase <= PHASE_SWEEP;
        end
      endcase
    end
  end

  // Check the shortest interval the timer can handle
  assert property (@(posedge clk) !core_reset_n || !timer_start || interval_cycles >= 32'd2);

endmodule
