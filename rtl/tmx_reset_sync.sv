// Reset synchronizer, asserted at once and released after two clock edges.
module tmx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic release_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      release_stage <= 1'b1;
      rst_n_sync <= release_stage;
    end
  end

endmodule
