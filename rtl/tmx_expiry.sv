// Whether a time lies at least a limit before now, as a signed difference, kept as its own unit so that
// synthesis maps its subtraction and comparison for speed. Inside the port, the area mapping left both as
// ripple chains, the worst path at sign-off (trial T27: last_time to last_expired, -0.144 ns).
module tmx_expiry #(
  parameter int WIDTH       = 32,
  parameter int LIMIT_WIDTH = 16
) (
  input  logic [WIDTH-1:0]       now,
  input  logic [WIDTH-1:0]       since,
  input  logic [LIMIT_WIDTH-1:0] limit,
  output logic                   reached
);

  logic [WIDTH-1:0] elapsed;

  assign elapsed = now - since;
  assign reached = $signed(elapsed) >= $signed({{(WIDTH - LIMIT_WIDTH){1'b0}}, limit});

endmodule
