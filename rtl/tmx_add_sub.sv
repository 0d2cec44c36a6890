// Sum of two operands less a third, kept as its own unit so that synthesis maps its carry chain for speed.
// One carry-save level takes a + b + ~c, and a single carry chain adds the carries and the one that turns
// ~c into -c. Inside the port, the area mapping left these chains as ripple chains, on the near-critical
// paths into the judge's difference registers at sign-off (trial T27).
module tmx_add_sub #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] result
);

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-2:0] partial_carry;

  assign partial_sum   = a ^ b ^ ~c;
  assign partial_carry = (WIDTH - 1)'((a & b) | (a & ~c) | (b & ~c));
  assign result        = partial_sum + {partial_carry, 1'b1};

endmodule
