// APB slave on pclk that hands each transfer to the main clock domain by request and acknowledge.
module tmx_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,        // APB reset, synchronized to pclk
  input  logic        main_rst_n,   // main reset as seen on pclk
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  // The response is registered from apb_psel alone, address bits 1:0 are
  // ignored and no register holds write data bits 31:16.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  // HANDSHAKE CONTROL

  // The acknowledge synchronizer resets high, so after an APB reset the bridge
  // starts only once a real sample has shown the acknowledge low.
  logic ack_seen;

  tmx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  logic armed;     // request and acknowledge both seen low
  logic start;
  logic finish;
  logic refuse;
  logic complete_ok;

  assign start = armed & apb_psel & main_rst_n;
  assign finish = req & (ack_seen | ~main_rst_n);
  assign refuse = apb_psel & ~req & ~apb_pready & ~main_rst_n;
  assign complete_ok = finish & main_rst_n;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      armed <= 1'b0;
    end else begin
      req <= start | (req & ~finish);
      armed <= main_rst_n & ~ack_seen & ~req & ~start;
    end
  end

  // APB RESPONSE

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= finish | refuse;
      apb_pslverr <= (finish & ~main_rst_n) | refuse;
      apb_prdata <= ack_rdata & {32{complete_ok}};
    end
  end

  // HELD TRANSFER

  // No reset, so a reset in either domain never leaves a partly cleared
  // address or data word in front of the main side.
  logic hold_clk;

  tmx_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_write <= apb_pwrite;
    req_addr <= apb_paddr[11:2];
    req_wdata <= apb_pwdata[15:0];
  end

endmodule
