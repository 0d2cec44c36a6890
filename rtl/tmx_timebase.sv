// Site cycle count, flush pulse and calendar sweep control.
module tmx_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_sync,
  input  logic        mbist_mode,
  input  logic        bist_busy,
  output logic [25:0] now,
  output logic        flush,
  output logic        hold,
  output logic        sweep_busy,
  output logic [7:0]  sweep_addr
);

  logic macros_taken;
  logic macros_taken_last;

  assign macros_taken = mbist_mode || bist_busy;

  // CYCLE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      flush <= 1'b0;
    end else begin
      now <= ev_sync ? 26'd0 : now + 26'd1;
      flush <= ev_sync;
    end
  end

  // CALENDAR SWEEP
  // The sweep starts in the cycle of the flush pulse and in the cycle after
  // BIST hands the macros back. A flush while BIST owns the macros is left to
  // the sweep that follows the hand-back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
      macros_taken_last <= 1'b0;
    end else begin
      macros_taken_last <= macros_taken;
      if (macros_taken) begin
        sweep_busy <= 1'b0;
        sweep_addr <= '0;
      end else if (ev_sync || macros_taken_last) begin
        sweep_busy <= 1'b1;
        sweep_addr <= '0;
      end else if (sweep_busy) begin
        sweep_busy <= sweep_addr != 8'd255;
        sweep_addr <= sweep_addr + 8'd1;
      end
    end
  end

  // Hold covers the cycle between the hand-back and the first sweep write.
  assign hold = sweep_busy || macros_taken || macros_taken_last;

endmodule
