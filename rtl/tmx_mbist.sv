// March C- memory BIST over the ten macros through their BIST ports.
module tmx_mbist #(
  parameter int MACROS = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mbist_mode,
  output logic                bist_busy,
  output logic                bist_en,
  output logic                bist_men,
  output logic                bist_wen,
  output logic                bist_ren,
  output logic [7:0]          bist_addr,
  output logic [63:0]         bist_din,
  input  logic [MACROS*64-1:0] dout,
  output logic                done,
  output logic                fail,
  output logic [MACROS-1:0]   fail_mask
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    DRAIN,
    FINISHED,
    LEAVE
  } state_t;

  // The functional side may issue its last command in the second cycle of
  // mbist_mode, so A_BIST_EN rises in the fifth to leave the macros two idle
  // edges in front of it.
  localparam logic [1:0] ENTER_CYCLES = 2'd2;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  state_t     state;
  logic [1:0] wait_count;

  // MARCH SEQUENCE

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic       checkerboard;   // second background
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;

  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_value;
  logic       last_address;
  logic       element_done;
  logic       last_op;
  logic       even_bit;
  logic       odd_bit;

  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | second_op;
  assign op_value = op_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_done = last_address & (second_op | ~two_ops);
  assign last_op = element_done & (element == 3'd5) & checkerboard;

  // A checkerboard word is 0x5555... at even addresses for value 0
  assign even_bit = checkerboard ? ~(op_value ^ address[0]) : op_value;
  assign odd_bit = checkerboard ? (op_value ^ address[0]) : op_value;

  logic run_step;

  assign run_step = (state == RUN) & mbist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (state == IDLE) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (run_step) begin
      if (two_ops & ~second_op) begin
        second_op <= 1'b1;
      end else if (element_done) begin
        second_op <= 1'b0;
        if (element == 3'd5) begin
          checkerboard <= 1'b1;
          element <= 3'd0;
          address <= 8'd0;
        end else begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
        end
      end else begin
        second_op <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // SEQUENCER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      bist_busy <= 1'b0;
      bist_en <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_mode) begin
            state <= ENTER;
            wait_count <= ENTER_CYCLES;
            bist_busy <= 1'b1;
            done <= 1'b0;
          end
        end
        ENTER: begin
          if (!mbist_mode) begin
            state <= LEAVE;
            wait_count <= 2'd1;
          end else if (wait_count == 2'd0) begin
            state <= SETTLE;
            bist_en <= 1'b1;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        SETTLE: begin
          if (!mbist_mode) begin
            state <= LEAVE;
            wait_count <= 2'd1;
          end else begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!mbist_mode) begin
            state <= LEAVE;
            wait_count <= 2'd1;
          end else if (last_op) begin
            state <= DRAIN;
            wait_count <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          if (wait_count == 2'd0) begin
            state <= FINISHED;
            done <= 1'b1;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        FINISHED: begin
          if (!mbist_mode) begin
            state <= LEAVE;
            wait_count <= 2'd1;
          end
        end
        LEAVE: begin
          // One idle command with A_BIST_EN high, then one with it low
          if (wait_count == 2'd0) begin
            state <= IDLE;
            bist_busy <= 1'b0;
          end else begin
            bist_en <= 1'b0;
            wait_count <= wait_count - 2'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MACRO COMMAND

  // Address and data come from one register each, shared by all macros.
  // For a read the data register holds the expected word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_din <= '0;
    end else begin
      bist_men <= run_step;
      bist_wen <= run_step & op_write;
      bist_ren <= run_step & ~op_write;
      if (run_step) begin
        bist_addr <= address;
        bist_din <= {32{odd_bit, even_bit}};
      end
    end
  end

  // COMPARE PIPELINE

  logic capture;          // read data on the macro outputs
  logic compare;          // read data in the compare registers
  logic expect_even;
  logic expect_odd;
  logic compare_even;
  logic compare_odd;
  logic clear_results;

  assign clear_results = (state == IDLE) & mbist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      compare <= 1'b0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
      compare_even <= 1'b0;
      compare_odd <= 1'b0;
    end else begin
      capture <= bist_men & bist_ren;
      compare <= capture;
      expect_even <= bist_din[0];
      expect_odd <= bist_din[1];
      compare_even <= expect_even;
      compare_odd <= expect_odd;
    end
  end

  // Each macro's read register and fail bit are placed beside that macro
  for (genvar i = 0; i < MACROS; i++) begin : g_check
    logic        read_clk;
    logic [63:0] read_word;
    logic        mismatch;

    tmx_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= dout[i*64 +: 64];
    end

    assign mismatch = read_word != {32{compare_odd, compare_even}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_mask[i] <= 1'b0;
      end else if (clear_results) begin
        fail_mask[i] <= 1'b0;
      end else if (compare & mismatch) begin
        fail_mask[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= |fail_mask;
    end
  end

endmodule
