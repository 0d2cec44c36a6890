// One pipeline stage of the pattern vector bus.
module tmx_vector_stage (
  input  logic         clk,
  input  logic [143:0] d,
  output logic [143:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
