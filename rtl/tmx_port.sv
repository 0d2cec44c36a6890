// Event port with deskew, judge, staging FIFO and column request.
module tmx_port #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT_ID     = 0,  // names the instance only
  /* verilator lint_on UNUSEDPARAM */
  parameter int STAGE_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ev_valid,
  input  logic [31:0] ev_time,
  input  logic [7:0]  ev_code,
  input  logic [7:0]  ev_seq,
  output logic        ev_ready,

  input  logic [25:0] now,
  input  logic        flush,
  input  logic        hold,

  input  logic [15:0] cfg_deskew,
  input  logic [15:0] cfg_lead,
  input  logic [15:0] cfg_horizon,
  input  logic [15:0] cfg_dead,
  input  logic [7:0]  cfg_route,
  input  logic [63:0] cfg_match_value,
  input  logic [63:0] cfg_match_mask,

  input  logic [7:0]  grant,
  output logic [7:0]  req,
  output logic [47:0] rec,

  output logic [31:0] accepted_count,
  output logic [31:0] refused_count,
  output logic [3:0]  flags,
  input  logic [3:0]  flags_clear
);

  localparam int CAPACITY      = STAGE_DEPTH + 3;
  localparam int CREDIT_WIDTH  = $clog2(CAPACITY + 1);
  localparam int POINTER_WIDTH = (STAGE_DEPTH > 1) ? $clog2(STAGE_DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(STAGE_DEPTH + 1);

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(STAGE_DEPTH - 1)) begin
      next_pointer = '0;
    end else begin
      next_pointer = pointer + 1'b1;
    end
  endfunction

  // Records are {time[31:0], code[7:0], seq[7:0]}
  logic        transfer;
  logic        input_valid;
  logic [47:0] input_record;
  logic        deskewed_valid;
  logic [47:0] deskewed_record;
  logic        judged_valid;
  logic [47:0] judged_record;
  logic        judged_accept;
  logic [7:0]  judged_targets;

  logic        input_leave;
  logic        deskewed_leave;
  logic        deskewed_free;
  logic        judged_leave;
  logic        judged_free;
  logic        fifo_room;
  logic        push;
  logic        pop;
  logic        refused_exit;

  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [7:0]               grant_return;
  logic [STAGE_DEPTH-1:0][7:0]  entry_pending;
  logic [STAGE_DEPTH-1:0][47:0] entry_record;
  logic [7:0]               head_pending;
  logic [47:0]              head_record;

  // ELASTIC STAGE CONTROL
  // Each stage moves on whenever the stage after it is empty or moving, so no gap is ever held.
  assign transfer       = ev_valid & ev_ready;
  assign fifo_room      = (fifo_count != COUNT_WIDTH'(STAGE_DEPTH)) | pop;
  assign judged_leave   = judged_valid & (~judged_accept | fifo_room);
  assign judged_free    = ~judged_valid | judged_leave;
  assign deskewed_leave = deskewed_valid & judged_free;
  assign deskewed_free  = ~deskewed_valid | deskewed_leave;
  assign input_leave    = input_valid & deskewed_free;
  assign push           = judged_leave & judged_accept;
  assign refused_exit   = judged_leave & ~judged_accept;

  // An accepted transfer always finds the input register empty or moving on, so no record is overwritten.
  staging_keeps_record: assert property (@(posedge clk) disable iff (!rst_n) transfer |-> !input_valid || input_leave);

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (flush) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer | (input_valid & ~input_leave);
    end
  end

  logic input_clock;

  tmx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_record <= {ev_time, ev_code, ev_seq};
  end

  // DESKEW
  logic [31:0] input_time;
  logic [31:0] deskew;
  logic [31:0] deskewed_time;

  assign input_time    = input_record[47:16];
  assign deskew        = {{16{cfg_deskew[15]}}, cfg_deskew};

  // The deskew add is a unit of its own: mapped inside the port, it became a ripple chain, the worst path
  // of the stitched placement P10 (-0.439 ns from input_record to deskewed_record).
  tmx_adder u_deskew_adder (
    .a   (input_time),
    .b   (deskew),
    .sum (deskewed_time)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deskewed_valid <= 1'b0;
    end else if (flush) begin
      deskewed_valid <= 1'b0;
    end else begin
      deskewed_valid <= input_leave | (deskewed_valid & ~deskewed_leave);
    end
  end

  logic deskewed_clock;

  tmx_clock_gate u_deskewed_gate (
    .clk         (clk),
    .enable      (input_leave),
    .test_enable (scan_en),
    .gated_clk   (deskewed_clock)
  );

  always_ff @(posedge deskewed_clock) begin
    deskewed_record <= {deskewed_time, input_record[15:0]};
  end

  // JUDGE
  logic [25:0] now_before;
  logic [25:0] cycle_difference;
  logic [31:0] candidate_time;
  logic [7:0]  candidate_code;
  logic        expiry_reached;
  logic        judged_below_dead;
  logic        last_below_dead;
  logic [31:0] last_time;
  logic        last_valid;
  logic        last_expired;
  logic        is_late;
  logic        is_beyond;
  logic        is_dead;
  logic        no_route;
  logic        accept;
  logic        judge;
  logic [7:0]  targets;
  logic [3:0]  reason;
  logic [31:0] difference_to_judged;
  logic [31:0] difference_to_last;
  logic        judged_became_last;

  assign candidate_time = deskewed_record[47:16];
  assign candidate_code = deskewed_record[15:8];

  // Each signed comparison is a unit of its own (tmx_less): mapped inside the port, they became ripple
  // chains on the worst paths into the accept and refuse clock gates at sign-off (trial T27).
  tmx_less #(.WIDTH(26)) u_late (
    .a    (cycle_difference),
    .b    ({10'd0, cfg_lead}),
    .less (is_late)
  );

  tmx_less #(.WIDTH(26)) u_beyond (
    .a    ({10'd0, cfg_horizon}),
    .b    (cycle_difference),
    .less (is_beyond)
  );

  // Both registered differences are compared, and the choice between them is made after the comparison,
  // so that no multiplexer stands in front of a carry chain.
  tmx_less #(.WIDTH(32)) u_judged_dead (
    .a    (difference_to_judged),
    .b    ({16'd0, cfg_dead}),
    .less (judged_below_dead)
  );

  tmx_less #(.WIDTH(32)) u_last_dead (
    .a    (difference_to_last),
    .b    ({16'd0, cfg_dead}),
    .less (last_below_dead)
  );

  assign is_dead = last_valid & (judged_became_last ? judged_below_dead : last_below_dead);

  for (genvar k = 0; k < 8; k++) begin : g_route
    logic [7:0] match_value;
    logic [7:0] match_mask;

    assign match_value = cfg_match_value[k*8 +: 8];
    assign match_mask  = cfg_match_mask[k*8 +: 8];
    assign targets[k]  = cfg_route[k] & ((candidate_code & match_mask) == (match_value & match_mask));
  end

  assign no_route = targets == 8'd0;
  assign accept   = ~is_late & ~is_beyond & ~is_dead & ~no_route;
  assign judge    = deskewed_leave & ~flush;

  // Refusal reason, one bit, late first
  assign reason[0] = is_late;
  assign reason[1] = ~is_late & is_beyond;
  assign reason[2] = ~is_late & ~is_beyond & is_dead;
  assign reason[3] = ~is_late & ~is_beyond & ~is_dead & no_route;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judged_valid  <= 1'b0;
      judged_accept <= 1'b0;
    end else if (flush) begin
      judged_valid  <= 1'b0;
      judged_accept <= 1'b0;
    end else begin
      judged_valid <= deskewed_leave | (judged_valid & ~judged_leave);
      if (deskewed_leave) begin
        judged_accept <= accept;
      end
    end
  end

  logic judged_clock;

  tmx_clock_gate u_judged_gate (
    .clk         (clk),
    .enable      (deskewed_leave),
    .test_enable (scan_en),
    .gated_clk   (judged_clock)
  );

  always_ff @(posedge judged_clock) begin
    judged_record  <= deskewed_record;
    judged_targets <= targets;
  end

  // ACCEPT AND REFUSE CLOCKS
  logic record_accepted;
  logic record_refused;
  logic accepted_clock;
  logic refused_clock;

  assign record_accepted = judge & accept;
  assign record_refused  = judge & ~accept;

  // DIFFERENCES FOR THE JUDGE
  // The judge's two subtractions are made as a record enters the deskewed stage, so the judge itself only
  // compares. The cycle difference is taken against now of the cycle that follows (the copy of the timebase
  // is one cycle old, so that is now_before + 2, held as now_ahead) and counts down while the record waits.
  // The difference to the last accepted time is taken against the record being judged in the same cycle
  // when that record is accepted, since it then becomes the last accepted time. No record is judged in the
  // flush cycle, the one cycle where the copy of the timebase is not now - 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_before <= '0;
    end else begin
      now_before <= now;
    end
  end

  // now_ahead is now_before + 2 and now_next is now_before + 1, both counted from the copy a cycle early so
  // that no increment sits in front of the differences. They are off only in the cycle after a flush, when
  // the pipeline is empty and ready is low.
  logic [25:0] now_ahead;
  logic [25:0] now_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_ahead <= 26'd2;
      now_next  <= 26'd1;
    end else begin
      now_ahead <= now_before + 26'd3;
      now_next  <= now_before + 26'd2;
    end
  end

  ahead_tracks_now: assert property (@(posedge clk) disable iff (!rst_n) input_leave |-> now_ahead == now_before + 26'd2);

  // Subtracting a whole number of cycles leaves the fine step alone, so bits [31:6] of this sum are the
  // deskewed cycle minus now_ahead.
  // The deskewed time less now_ahead, and the differences below, are units of their own (tmx_add_sub): one
  // carry-save level ahead of a single carry chain keeps a second chain out of the deskew stage, where the
  // deskew add and a difference share one cycle.
  logic [31:0] time_to_now;

  tmx_add_sub u_time_to_now (
    .a      (input_time),
    .b      (deskew),
    .c      ({now_ahead, 6'd0}),
    .result (time_to_now)
  );

  always_ff @(posedge clk) begin
    if (input_leave) begin
      cycle_difference <= time_to_now[31:6];
    end else if (deskewed_valid) begin
      cycle_difference <= cycle_difference - 26'd1;
    end
  end

  // Both differences are registered and chosen after the register. A choice ahead of the register would let
  // synthesis share one subtractor behind a multiplexer and put the accept decision back in front of it.
  logic [31:0] next_difference_to_judged;
  logic [31:0] next_difference_to_last;

  tmx_add_sub u_judged_difference (
    .a      (input_time),
    .b      (deskew),
    .c      (candidate_time),
    .result (next_difference_to_judged)
  );

  tmx_add_sub u_last_difference (
    .a      (input_time),
    .b      (deskew),
    .c      (last_time),
    .result (next_difference_to_last)
  );

  always_ff @(posedge deskewed_clock) begin
    difference_to_judged <= next_difference_to_judged;
    difference_to_last   <= next_difference_to_last;
    judged_became_last   <= record_accepted;
  end

  // The counter gates also open during reset, so the counters clear from any start state in simulation
  // even when the synchronized reset never falls. The last accepted time shares the accept counter's clock.
  tmx_clock_gate u_accepted_gate (
    .clk         (clk),
    .enable      (record_accepted | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accepted_clock)
  );

  tmx_clock_gate u_refused_gate (
    .clk         (clk),
    .enable      (record_refused | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (refused_clock)
  );

  // LAST ACCEPTED TIME
  // Expiry is registered and acts one cycle later. An expired time lies more than DEAD before any time that
  // is not late, so the extra cycle shows only where the difference wraps, 2^25 cycles on.
  // The subtraction and its comparison are a unit of their own (tmx_expiry): mapped inside the port, both
  // became ripple chains, the worst path at sign-off (trial T27, last_time to last_expired, -0.144 ns).
  tmx_expiry u_expiry (
    .now     ({now_next, 6'd0}),
    .since   (last_time),
    .limit   (cfg_dead),
    .reached (expiry_reached)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_expired <= 1'b0;
    end else begin
      last_expired <= ~record_accepted & expiry_reached;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= record_accepted | (last_valid & ~flush & ~last_expired);
    end
  end

  always_ff @(posedge accepted_clock) begin
    last_time <= candidate_time;
  end

  // COUNTERS AND FLAGS
  tmx_counter u_accepted_counter (
    .clk   (accepted_clock),
    .rst_n (rst_n),
    .step  (1'b1),
    .count (accepted_count)
  );

  tmx_counter u_refused_counter (
    .clk   (refused_clock),
    .rst_n (rst_n),
    .step  (1'b1),
    .count (refused_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | (reason & {4{judge}});
    end
  end

  // STAGING FIFO
  assign pop = (fifo_count != '0) & ((head_pending & ~grant_return) == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      fifo_count <= '0;
    end else if (flush) begin
      head       <= '0;
      tail       <= '0;
      fifo_count <= '0;
    end else begin
      if (pop) begin
        head <= next_pointer(head);
      end
      if (push) begin
        tail <= next_pointer(tail);
      end
      if (push & ~pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (pop & ~push) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // An entry's pending mask is zero exactly when the entry is free, so the head mask needs no valid qualifier.
  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_entry
    logic        write_entry;
    logic        is_head;
    logic        entry_clock;
    logic [7:0]  pending;
    logic [47:0] record;

    assign write_entry = push & (tail == POINTER_WIDTH'(i));
    assign is_head     = head == POINTER_WIDTH'(i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= '0;
      end else if (flush) begin
        pending <= '0;
      end else if (write_entry) begin
        pending <= judged_targets;
      end else if (is_head) begin
        pending <= pending & ~grant_return;
      end
    end

    tmx_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      record <= judged_record;
    end

    assign entry_pending[i] = pending;
    assign entry_record[i]  = record;
  end

  always_comb begin
    head_pending = '0;
    head_record  = '0;
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      if (head == POINTER_WIDTH'(i)) begin
        head_pending = entry_pending[i];
        head_record  = entry_record[i];
      end
    end
  end

  // COLUMN REQUEST AND GRANT RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req          <= '0;
      grant_return <= '0;
    end else if (flush) begin
      req          <= '0;
      grant_return <= '0;
    end else begin
      req          <= head_pending;
      grant_return <= grant;
    end
  end

  always_ff @(posedge clk) begin
    rec <= head_record;
  end

  // CREDITS
  // Ready is registered, so it is computed from the occupancy after this cycle's departures and arrival.
  // The timebase raises hold in the flush cycle, which keeps ready low while the pipeline empties.
  logic [CREDIT_WIDTH-1:0] occupancy;
  logic [CREDIT_WIDTH-1:0] occupancy_kept;
  logic                    room_after_transfer;
  logic                    room_without_transfer;

  assign occupancy = CREDIT_WIDTH'(input_valid) + CREDIT_WIDTH'(deskewed_valid) + CREDIT_WIDTH'(judged_valid)
                   + CREDIT_WIDTH'(fifo_count);
  assign occupancy_kept        = occupancy - CREDIT_WIDTH'(refused_exit) - CREDIT_WIDTH'(pop);
  assign room_after_transfer   = occupancy_kept < CREDIT_WIDTH'(CAPACITY - 1);
  assign room_without_transfer = occupancy_kept < CREDIT_WIDTH'(CAPACITY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
    end else if (transfer) begin
      ev_ready <= ~hold & room_after_transfer;
    end else begin
      ev_ready <= ~hold & room_without_transfer;
    end
  end

endmodule
