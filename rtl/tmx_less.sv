// Signed comparison a < b, kept as its own unit so that synthesis maps its carry chain for speed. Inside
// the port, the area mapping left the judge's comparisons as ripple chains, on the worst paths into the
// accept and refuse clock gates at sign-off (trial T27).
module tmx_less #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  assign less = $signed(a) < $signed(b);

endmodule
