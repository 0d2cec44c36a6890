`timescale 1ns/1ps

module dornie_tmx_tb;

  // SIZES
  localparam int PORTS = 12;
  localparam int OUTPUTS = 8;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 2.9;
  localparam real APB_SKEW = 5.0;
  localparam logic [31:0] ID_VALUE = 32'h544D_5801;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LEAD = 12'h008;
  localparam logic [11:0] REG_HORIZON = 12'h00C;
  localparam logic [11:0] REG_DEAD = 12'h010;
  localparam logic [11:0] REG_NOW = 12'h014;
  localparam logic [11:0] REG_HIST_STATUS = 12'h020;
  localparam logic [11:0] REG_HIST_CTRL = 12'h024;
  localparam logic [11:0] REG_HIST_MISSED = 12'h028;
  localparam logic [11:0] REG_HIST_WINDOW = 12'h800;
  localparam int PORT_DESKEW = 0;
  localparam int PORT_ACCEPTED = 4;
  localparam int PORT_REFUSED = 8;
  localparam int PORT_FLAGS = 12;
  localparam int OUT_INPUT_MASK = 0;
  localparam int OUT_MATCH = 4;
  localparam int OUT_OFFSET = 8;
  localparam int OUT_SENT = 12;
  localparam int OUT_WINDOW_DROPS = 16;
  localparam int OUT_OVERFLOWS = 20;
  localparam int OUT_MERGES = 24;

  // EVENT KINDS AND VERDICTS
  localparam int KIND_NORMAL = 0;
  localparam int KIND_LATE = 1;
  localparam int KIND_HORIZON = 2;
  localparam int KIND_DEAD = 3;
  localparam int KIND_NO_ROUTE = 4;

  // TRAFFIC SETTINGS
  localparam int GATE_CYCLES = 560;       // workload records are offered this far ahead of their time
  localparam int AHEAD_SLOTS = 40;        // generated records target at least this many slots ahead
  localparam int WORKLOAD_SLOTS = 1100;
  localparam int PATTERN_CYCLES = 3000;

  // DUT PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [11:0] ev_valid = '0;
  logic [383:0] ev_time = '0;
  logic [95:0] ev_code = '0;
  logic [95:0] ev_seq = '0;
  logic ev_sync = 1'b0;
  wire [11:0] ev_ready;
  wire [7:0] trig_valid;
  wire [47:0] trig_fine;
  wire [63:0] trig_code;
  logic [143:0] vec_in = '0;
  wire [143:0] vec_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic mbist_en = 1'b0;
  wire mbist_done;
  wire mbist_fail;

  dornie_tmx dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ev_valid(ev_valid),
    .ev_time(ev_time),
    .ev_code(ev_code),
    .ev_seq(ev_seq),
    .ev_sync(ev_sync),
    .ev_ready(ev_ready),
    .trig_valid(trig_valid),
    .trig_fine(trig_fine),
    .trig_code(trig_code),
    .vec_in(vec_in),
    .vec_out(vec_out),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // CLOCKS
  real period_ns = 7.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // ERRORS AND VERDICT
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= 25)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void plan_error(string message);
    fail({"bench plan: ", message});
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic start_watchdog(real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
        finish_bench();
      end
    join_none
  endtask

  // CONFIGURATION SHADOW
  logic [15:0] shadow_lead;
  logic [15:0] shadow_horizon;
  logic [15:0] shadow_dead;
  logic [15:0] shadow_deskew [PORTS];
  logic [11:0] shadow_input_mask [OUTPUTS];
  logic [7:0] shadow_match_value [OUTPUTS];
  logic [7:0] shadow_match_mask [OUTPUTS];
  logic [15:0] shadow_offset [OUTPUTS];

  function automatic void shadow_reset();
    shadow_lead = 16'd17;
    shadow_horizon = 16'd1000;
    shadow_dead = 16'd64;
    for (int p = 0; p < PORTS; p++)
      shadow_deskew[p] = '0;
    for (int k = 0; k < OUTPUTS; k++) begin
      shadow_input_mask[k] = '0;
      shadow_match_value[k] = '0;
      shadow_match_mask[k] = '0;
      shadow_offset[k] = '0;
    end
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    if (address == REG_LEAD)
      shadow_lead = data[15:0];
    else if (address == REG_HORIZON)
      shadow_horizon = data[15:0];
    else if (address == REG_DEAD)
      shadow_dead = data[15:0];
    else if (address >= 12'h100 && address < 12'h1C0 && address[3:0] == 4'h0)
      shadow_deskew[(address - 12'h100) >> 4] = data[15:0];
    else if (address >= 12'h200 && address < 12'h300) begin
      int k = (address - 12'h200) >> 5;
      case (address[4:0])
        5'h00: shadow_input_mask[k] = data[11:0];
        5'h04: begin
          shadow_match_value[k] = data[7:0];
          shadow_match_mask[k] = data[15:8];
        end
        5'h08: shadow_offset[k] = data[15:0];
        default: ;
      endcase
    end
  endfunction

  function automatic int standard_offset(int k);
    case (k)
      0: return -40;
      1: return 25;
      2: return 7;
      3: return -13;
      4: return -10;
      5: return 50;
      6: return 30;
      default: return -45;
    endcase
  endfunction

  function automatic int standard_deskew(int p);
    case (p)
      0: return 0;
      1: return 37;
      2: return -70;
      3: return 130;
      4: return -5;
      5: return 64;
      6: return -129;
      7: return 12;
      8: return 255;
      9: return -300;
      10: return 77;
      default: return -1;
    endcase
  endfunction

  function automatic logic [7:0] route(int p, logic [7:0] code);
    logic [7:0] targets;
    for (int k = 0; k < OUTPUTS; k++)
      targets[k] = shadow_input_mask[k][p] && ((code & shadow_match_mask[k]) == (shadow_match_value[k] & shadow_match_mask[k]));
    return targets;
  endfunction

  function automatic logic [31:0] sign_extend(logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  // BENCH TIME
  longint cycle = 0;
  longint now_base = 0;
  bit now_known = 0;
  longint ref_base = 0;
  bit sync_request = 0;
  bit sync_driven = 0;
  longint sync_at [$];

  // HELD PORTS
  // cycles in which ev_ready must be low, each window up to but not including its end
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
  longint reset_held_until = 0;
  longint sync_held_from = 0;
  longint sync_held_until = 0;
  longint bist_held_from = 0;
  longint bist_held_until = 0;

  // now is 0 two cycles after rst_n rises, and ev_ready stays low up to now = 256
  longint released_at = 0;

  function automatic void reset_released();
    released_at = cycle;
    reset_held_until = cycle + 259;
    sync_held_until = 0;
  endfunction

  function automatic string held_by(longint at);
    if (rst_n !== 1'b1)
      return "in the main reset";
    if (at < reset_held_until)
      return "in the sweep after the main reset";
    if (at >= sync_held_from && at < sync_held_until)
      return "in the flush and sweep after ev_sync";
    if (at >= bist_held_from && at < bist_held_until)
      return "while BIST owns the macros or in the sweep after it";
    return "";
  endfunction

  function automatic longint now_of(longint at);
    return at - now_base;
  endfunction

  // PORT DRIVERS
  typedef struct {
    logic [31:0] time_value;
    logic [7:0] code;
    logic [7:0] seq;
    longint earliest;
    int kind;
  } event_t;

  // The port queues share one associative array, because Verilator loses entries of an array of queues.
  event_t port_store [longint];
  int port_head [PORTS];
  int port_tail [PORTS];
  typedef struct {
    int port;
    longint at;
  } handshake_t;

  function automatic longint store_key(int p, int index);
    return longint'(p) * 64'h1_0000_0000 + longint'(index);
  endfunction

  function automatic void queue_push(int p, event_t record);
    port_store[store_key(p, port_tail[p])] = record;
    port_tail[p]++;
  endfunction

  function automatic int queue_size(int p);
    return port_tail[p] - port_head[p];
  endfunction

  function automatic event_t queue_front(int p);
    return port_store[store_key(p, port_head[p])];
  endfunction

  function automatic void queue_pop(int p);
    port_store.delete(store_key(p, port_head[p]));
    port_head[p]++;
  endfunction

  function automatic void queue_clear(int p);
    while (queue_size(p) > 0)
      queue_pop(p);
  endfunction

  event_t current [PORTS];
  bit presenting [PORTS];
  handshake_t handshakes_seen [$];
  int taken_total [PORTS];
  longint taken_last [PORTS];
  int stall_cycles [PORTS];
  bit ports_enabled = 1;

  // every port offers a record in every cycle that no output takes
  bit offer_everywhere = 0;

  // generated records take the next free slot of their output
  bit generator_on = 0;
  longint generator_stop = 0;
  int generator_percent [PORTS];
  longint pointer_slot [OUTPUTS];
  longint generated_last [PORTS];
  bit generated_any [PORTS];
  logic [7:0] sequence_number [PORTS];

  // SCOREBOARD
  typedef struct {
    logic [5:0] fine;
    logic [7:0] code;
    logic [7:0] seq;
    logic [3:0] port;
    int fired;
  } expected_t;

  typedef struct {
    longint cycle;
    int channel;
    logic [5:0] fine;
    logic [7:0] code;
  } trigger_t;

  bit predict_on = 0;
  bit triggers_checked = 0;
  bit record_triggers = 0;
  expected_t expected [longint];
  int slot_use [longint];
  trigger_t observed [$];
  int fired_count [OUTPUTS];
  int predicted_accepted [PORTS];
  int predicted_refused [PORTS];
  logic [3:0] predicted_flags [PORTS];
  logic [31:0] last_time [PORTS];
  bit last_valid [PORTS];
  longint last_judge [PORTS];
  longint window_low = 0;
  longint window_high = 0;
  longint window_fires = 0;

  function automatic void scoreboard_clear();
    expected.delete();
    slot_use.delete();
    for (int p = 0; p < PORTS; p++) begin
      last_valid[p] = 0;
      last_time[p] = '0;
      last_judge[p] = 0;
    end
  endfunction

  function automatic void counts_clear();
    for (int p = 0; p < PORTS; p++) begin
      predicted_accepted[p] = 0;
      predicted_refused[p] = 0;
      predicted_flags[p] = '0;
      stall_cycles[p] = 0;
    end
    for (int k = 0; k < OUTPUTS; k++)
      fired_count[k] = 0;
  endfunction

  // judge two cycles after the handshake
  function automatic int judge(int p, event_t record, longint judge_now, output logic [7:0] targets, output logic [31:0] deskewed);
    logic signed [25:0] difference;
    logic [25:0] now_cycle;
    logic [31:0] expiry;
    bit valid_last;
    now_cycle = judge_now[25:0];
    deskewed = record.time_value + sign_extend(shadow_deskew[p]);
    difference = deskewed[31:6] - now_cycle;
    targets = route(p, record.code);
    valid_last = last_valid[p];
    if (valid_last && judge_now - 1 > last_judge[p]) begin
      expiry = {now_cycle - 26'd1, 6'd0} - last_time[p];
      if ($signed(expiry) >= $signed({16'd0, shadow_dead}))
        valid_last = 0;
    end
    if (int'(difference) < int'(shadow_lead))
      return KIND_LATE;
    if (int'(difference) > int'(shadow_horizon))
      return KIND_HORIZON;
    if (valid_last && $signed(deskewed - last_time[p]) < $signed({16'd0, shadow_dead}))
      return KIND_DEAD;
    if (targets == '0)
      return KIND_NO_ROUTE;
    last_time[p] = deskewed;
    last_valid[p] = 1;
    last_judge[p] = judge_now;
    return KIND_NORMAL;
  endfunction

  function automatic void predict(int p, event_t record, longint judge_now);
    logic [7:0] targets;
    logic [31:0] deskewed;
    logic [31:0] target;
    longint fire_cycle;
    longint key;
    int verdict;
    expected_t entry;
    verdict = judge(p, record, judge_now, targets, deskewed);
    if (record.kind != verdict)
      plan_error($sformatf("port %0d record %h meant as kind %0d is judged kind %0d", p, record.time_value, record.kind, verdict));
    if (verdict != KIND_NORMAL) begin
      predicted_refused[p]++;
      predicted_flags[p][verdict - 1] = 1'b1;
      return;
    end
    predicted_accepted[p]++;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (targets[k]) begin
        target = deskewed + sign_extend(shadow_offset[k]);
        fire_cycle = now_base + longint'(target[31:6]);
        key = fire_cycle * OUTPUTS + k;
        if (expected.exists(key))
          plan_error($sformatf("two records for output %0d in cycle %0d", k, now_of(fire_cycle)));
        if (slot_use.exists(longint'(target[31:8]) * OUTPUTS + k))
          plan_error($sformatf("two records for output %0d in slot of cycle %0d", k, now_of(fire_cycle)));
        slot_use[longint'(target[31:8]) * OUTPUTS + k] = 1;
        entry.fine = target[5:0];
        entry.code = record.code;
        entry.seq = record.seq;
        entry.port = 4'(p);
        entry.fired = 0;
        expected[key] = entry;
      end
    end
  endfunction

  function automatic void on_trigger(int k, logic [5:0] fine, logic [7:0] code);
    longint key;
    trigger_t seen;
    fired_count[k]++;
    if (now_known && now_of(cycle) >= window_low && now_of(cycle) < window_high)
      window_fires++;
    if (record_triggers) begin
      seen.cycle = cycle - ref_base;
      seen.channel = k;
      seen.fine = fine;
      seen.code = code;
      observed.push_back(seen);
    end
    if (!triggers_checked)
      return;
    key = cycle * OUTPUTS + k;
    if (!expected.exists(key)) begin
      fail($sformatf("output %0d fired at now %0d (fine %0d, code %02h) with nothing scheduled", k, now_of(cycle), fine, code));
      return;
    end
    expected[key].fired++;
    if (expected[key].fired > 1)
      fail($sformatf("output %0d fired twice for now %0d", k, now_of(cycle)));
    if (expected[key].fine != fine || expected[key].code != code)
      fail($sformatf("output %0d at now %0d: fine %0d code %02h, expected fine %0d code %02h",
                     k, now_of(cycle), fine, code, expected[key].fine, expected[key].code));
  endfunction

  // records due but not fired
  function automatic void missing_count(longint limit, output int missing [OUTPUTS]);
    for (int k = 0; k < OUTPUTS; k++)
      missing[k] = 0;
    foreach (expected[key])
      if (expected[key].fired == 0 && key / OUTPUTS < limit)
        missing[key % OUTPUTS]++;
  endfunction

  // EVENT GENERATION
  function automatic logic [7:0] standard_code(int p, bit both);
    logic [7:0] code;
    code = 8'($urandom);
    if (p < 4)
      code[6] = 1'b0;
    else if (p < 8)
      code[7] = 1'b1;
    else begin
      code[6] = 1'b0;
      code[7] = both;
    end
    return code;
  endfunction

  // record landing on output k at a target in fine steps
  function automatic event_t record_for(int p, int k, longint target, logic [7:0] code);
    event_t record;
    longint deskewed;
    deskewed = target - longint'(offset_of(k));
    record.time_value = 32'(deskewed) - sign_extend(shadow_deskew[p]);
    record.code = code;
    record.seq = sequence_number[p];
    sequence_number[p]++;
    record.earliest = 0;
    record.kind = KIND_NORMAL;
    return record;
  endfunction

  function automatic int offset_of(int k);
    return int'($signed(shadow_offset[k]));
  endfunction

  function automatic event_t pointer_record(int p);
    int k;
    longint slot;
    longint low;
    longint target;
    longint spaced;
    k = p % OUTPUTS;
    slot = (now_of(cycle) >> 2) + AHEAD_SLOTS;
    if (pointer_slot[k] > slot)
      slot = pointer_slot[k];
    low = slot * 256;
    if (generated_any[p]) begin
      // at least 64 fine steps apart, so a DEAD write in flight never changes a verdict
      spaced = generated_last[p] + (shadow_dead > 16'd64 ? longint'(shadow_dead) : 64) + longint'(offset_of(k));
      if (spaced > low)
        low = spaced;
    end
    if (low > slot * 256 + 255) begin
      slot = low / 256;
    end
    target = low + longint'($urandom_range(32'(slot * 256 + 255 - low)));
    pointer_slot[k] = slot + 1;
    generated_last[p] = target - longint'(offset_of(k));
    generated_any[p] = 1;
    return record_for(p, k, target, standard_code(p, 1'b0));
  endfunction

  // refused records take their time when offered
  function automatic event_t finish_record(int p, event_t record);
    longint at;
    event_t offered;
    at = now_of(cycle);
    offered = record;
    if (record.kind == KIND_LATE)
      offered.time_value = 32'((at - 40) * 64) - sign_extend(shadow_deskew[p]);
    else if (record.kind == KIND_HORIZON)
      offered.time_value = 32'((at + longint'(shadow_horizon) + 400) * 64) - sign_extend(shadow_deskew[p]);
    return offered;
  endfunction

  // Code 0x40 matches no output of the standard routing, and nothing is routed after reset.
  function automatic event_t unrouted_record(int p);
    event_t record;
    record.time_value = 32'((now_of(cycle) + 500) * 64);
    record.code = 8'h40;
    record.seq = sequence_number[p];
    sequence_number[p]++;
    record.earliest = 0;
    record.kind = KIND_NO_ROUTE;
    return record;
  endfunction

  // MAIN CLOCK PROCESS
  logic [143:0] vec_history [4];
  int vec_checked = 0;

  function automatic logic [143:0] vector_value(longint at);
    logic [143:0] value;
    for (int i = 0; i < 144; i++)
      value[i] = ((at + i) >> 1) % 2 == 1 ? ~i[0] : i[0];
    return value;
  endfunction

  function automatic void tick();
    logic [143:0] vec_seen;
    string held;
    cycle++;
    if (sync_driven) begin
      now_base = cycle;
      now_known = 1;
    end

    // outputs of this cycle
    vec_seen = vec_out;
    if (cycle >= 4) begin
      if (vec_seen !== vec_history[(cycle - 2) % 4])
        fail($sformatf("vec_out %h differs from vec_in of two cycles before %h", vec_seen, vec_history[(cycle - 2) % 4]));
      vec_checked++;
    end
    held = held_by(cycle);
    if (!rst_n && (trig_valid !== '0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0))
      fail($sformatf("trig_valid %02h, mbist_done %b, mbist_fail %b during main reset", trig_valid, mbist_done, mbist_fail));
    for (int k = 0; k < OUTPUTS; k++)
      if (trig_valid[k] === 1'b1)
        on_trigger(k, trig_fine[k * 6 +: 6], trig_code[k * 8 +: 8]);
      else if (trig_valid[k] !== 1'b0)
        fail($sformatf("trig_valid[%0d] is unknown", k));
      else if (trig_fine[k * 6 +: 6] !== '0 || trig_code[k * 8 +: 8] !== '0)
        fail($sformatf("output %0d shows fine %0d code %02h with trig_valid low", k, trig_fine[k * 6 +: 6], trig_code[k * 8 +: 8]));

    // ev_sync
    sync_driven = 0;
    if (sync_request || (sync_at.size() > 0 && sync_at[0] == cycle)) begin
      sync_driven = 1;
      sync_request = 0;
      if (sync_at.size() > 0 && sync_at[0] == cycle)
        void'(sync_at.pop_front());
      sync_held_from = cycle + 2;
      sync_held_until = cycle + 258;
    end
    ev_sync = sync_driven;

    // vector bus
    vec_in = vector_value(cycle);
    vec_history[cycle % 4] = vec_in;

    // event ports
    for (int p = 0; p < PORTS; p++) begin
      if (!presenting[p] && offer_everywhere) begin
        current[p] = unrouted_record(p);
        presenting[p] = 1;
      end else if (!presenting[p] && ports_enabled) begin
        if (queue_size(p) > 0) begin
          if (queue_front(p).earliest <= cycle) begin
            current[p] = finish_record(p, queue_front(p));
            queue_pop(p);
            presenting[p] = 1;
          end
        end else if (generator_on && cycle < generator_stop && $urandom_range(99) < generator_percent[p]) begin
          current[p] = pointer_record(p);
          presenting[p] = 1;
        end
      end
      ev_valid[p] = presenting[p];
      ev_time[p * 32 +: 32] = current[p].time_value;
      ev_code[p * 8 +: 8] = current[p].code;
      ev_seq[p * 8 +: 8] = current[p].seq;
      if (held != "" && ev_ready[p] !== 1'b0)
        fail($sformatf("port %0d: ev_ready is %b in cycle %0d%s %s%s", p, ev_ready[p], cycle - ref_base,
                       now_known ? $sformatf(" (now %0d)", now_of(cycle)) : "", held,
                       presenting[p] ? ", and the record offered was taken" : ""));
      if (presenting[p]) begin
        if (ev_ready[p] === 1'b1) begin
          handshakes_seen.push_back('{port: p, at: cycle - ref_base});
          taken_total[p]++;
          taken_last[p] = cycle;
          if (predict_on)
            predict(p, current[p], now_of(cycle) + 2);
          presenting[p] = 0;
        end else begin
          stall_cycles[p]++;
        end
      end
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      tick();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0 + 0.1);
  endtask

  task automatic wait_now(longint target_now);
    while (now_of(cycle) < target_now)
      @(posedge clk);
    #(period_ns / 4.0 + 0.1);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(posedge clk);
      #(period_ns / 4.0 + 0.1);
    end
  endtask

  // every port took its last record in the given cycle
  function automatic void check_taken_in(longint at, string what);
    for (int p = 0; p < PORTS; p++)
      if (taken_last[p] != at)
        fail($sformatf("port %0d last took a record in cycle %0d, expected %0d, the %s", p, taken_last[p], at, what));
  endfunction

  task automatic wait_ready(int port, int limit, string what);
    int waited = 0;
    while (ev_ready[port] !== 1'b1 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (ev_ready[port] !== 1'b1)
      fail($sformatf("ev_ready[%0d] still low %0d cycles after %s", port, limit, what));
  endtask

  task automatic drop_ports();
    for (int p = 0; p < PORTS; p++) begin
      queue_clear(p);
      presenting[p] = 0;
    end
  endtask

  // APB MASTER
  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  logic apb_busy = 0;

  // returns aborted when presetn falls before the transfer completes
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    rdata = '0;
    error = 0;
    aborted = 1;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    @(posedge pclk);
    #(APB_SKEW);
    if (presetn !== 1'b1) begin
      apb_busy = 0;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge pclk);
    #(APB_SKEW);
    apb_penable = 1'b1;
    waits = 0;
    while (presetn === 1'b1 && apb_pready !== 1'b1 && waits < 64) begin
      @(posedge pclk);
      #(APB_SKEW);
      waits++;
    end
    if (presetn === 1'b1 && apb_pready === 1'b1) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if (waits + 2 > 16)
        fail($sformatf("APB %s of %03h took %0d pclk cycles", direction(write), address, waits + 2));
      @(posedge pclk);
      aborted = presetn !== 1'b1;
      #(APB_SKEW);
    end else if (presetn === 1'b1) begin
      fail($sformatf("APB %s of %03h: no pready after %0d cycles", direction(write), address, waits));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, unused, error, aborted);
    if (aborted || error)
      fail($sformatf("APB write of %03h: %s", address, aborted ? "aborted" : "pslverr"));
    shadow_write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted);
    if (aborted || error)
      fail($sformatf("APB read of %03h: %s", address, aborted ? "aborted" : "pslverr"));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected_value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected_value)
      fail($sformatf("%s (%03h) reads %h, expected %h", what, address, data, expected_value));
  endtask

  // BRING-UP
  // Both resets start high and fall, because flops on gated clocks see the reset only at its edge.
  task automatic bring_up(bit with_bist);
    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    mbist_en = with_bist;
    shadow_reset();
    scoreboard_clear();
    counts_clear();
    for (int p = 0; p < PORTS; p++) begin
      generator_percent[p] = 0;
      sequence_number[p] = 8'(p * 16);
      generated_any[p] = 0;
      generated_last[p] = 0;
      presenting[p] = 0;
      taken_total[p] = 0;
      taken_last[p] = -1;
    end
    for (int k = 0; k < OUTPUTS; k++)
      pointer_slot[k] = 0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    reset_released();
    bist_held_from = with_bist ? cycle : 0;
    bist_held_until = with_bist ? FOREVER : 0;
    @(posedge pclk);
    #(APB_SKEW);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // Output k < 4 takes ports k and k+8 for codes with bit 6 low. Output 4+i takes ports 4+i and 8+i for codes with bit 7 high.
  task automatic configure_standard();
    for (int k = 0; k < OUTPUTS; k++) begin
      logic [11:0] mask;
      mask = k < 4 ? 12'((1 << k) | (1 << (k + 8))) : 12'((1 << k) | (1 << (k + 4)));
      apb_write(12'h200 + 12'(32 * k) + 12'(OUT_INPUT_MASK), {20'h0, mask});
      apb_write(12'h200 + 12'(32 * k) + 12'(OUT_MATCH), k < 4 ? 32'h0000_4000 : 32'h0000_8080);
      apb_write(12'h200 + 12'(32 * k) + 12'(OUT_OFFSET), {16'h0, 16'(standard_offset(k))});
    end
    for (int p = 0; p < PORTS; p++)
      apb_write(12'h100 + 12'(16 * p) + 12'(PORT_DESKEW), {16'h0, 16'(standard_deskew(p))});
  endtask

  task automatic check_standard_configuration();
    for (int k = 0; k < OUTPUTS; k++) begin
      apb_check(12'h200 + 12'(32 * k) + 12'(OUT_INPUT_MASK), {20'h0, shadow_input_mask[k]}, $sformatf("INPUT_MASK[%0d]", k));
      apb_check(12'h200 + 12'(32 * k) + 12'(OUT_MATCH), {16'h0, shadow_match_mask[k], shadow_match_value[k]}, $sformatf("MATCH[%0d]", k));
      apb_check(12'h200 + 12'(32 * k) + 12'(OUT_OFFSET), {16'h0, shadow_offset[k]}, $sformatf("OFFSET[%0d]", k));
    end
    for (int p = 0; p < PORTS; p++)
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_DESKEW), {16'h0, shadow_deskew[p]}, $sformatf("DESKEW[%0d]", p));
    apb_check(REG_ID, ID_VALUE, "ID");
    apb_check(REG_LEAD, {16'h0, shadow_lead}, "LEAD");
    apb_check(REG_HORIZON, {16'h0, shadow_horizon}, "HORIZON");
    apb_check(REG_DEAD, {16'h0, shadow_dead}, "DEAD");
  endtask

  // pulse ev_sync and wait for now = 0
  task automatic synchronize();
    now_known = 0;
    scoreboard_clear();
    for (int k = 0; k < OUTPUTS; k++)
      pointer_slot[k] = 0;
    for (int p = 0; p < PORTS; p++)
      generated_any[p] = 0;
    sync_request = 1;
    while (!now_known)
      @(posedge clk);
    #(period_ns / 4.0 + 0.1);
  endtask

  // NOW read must fall between the cycles that bracket the transfer
  task automatic check_now_register();
    longint opening;
    longint after;
    logic [31:0] data;
    opening = now_of(cycle);
    apb_read(REG_NOW, data);
    after = now_of(cycle);
    if (longint'(data[25:0]) < opening || longint'(data[25:0]) > after || data[31:26] != '0)
      fail($sformatf("NOW reads %0d, outside the cycles %0d..%0d of the transfer", data, opening, after));
  endtask

  // COUNTER CHECKS
  task automatic check_counters(string what);
    int missing [OUTPUTS];
    missing_count(cycle - 2, missing);
    foreach (expected[key])
      if (key / OUTPUTS >= cycle - 2) begin
        plan_error($sformatf("%s: counters read while output %0d still has a record due at now %0d", what, key % OUTPUTS, now_of(key / OUTPUTS)));
        break;
      end
    for (int k = 0; k < OUTPUTS; k++) begin
      apb_check(12'h200 + 12'(32 * k) + 12'(OUT_SENT), 32'(fired_count[k]), $sformatf("%s SENT[%0d]", what, k));
      apb_check(12'h200 + 12'(32 * k) + 12'(OUT_WINDOW_DROPS), 32'(missing[k]), $sformatf("%s WINDOW_DROPS[%0d] (records that did not fire)", what, k));
      apb_check(12'h200 + 12'(32 * k) + 12'(OUT_OVERFLOWS), 32'h0, $sformatf("%s OVERFLOWS[%0d]", what, k));
      apb_check(12'h200 + 12'(32 * k) + 12'(OUT_MERGES), 32'h0, $sformatf("%s MERGES[%0d]", what, k));
      if (missing[k] != 0)
        fail($sformatf("%s: %0d records for output %0d never fired", what, missing[k], k));
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_ACCEPTED), 32'(predicted_accepted[p]), $sformatf("%s ACCEPTED[%0d]", what, p));
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_REFUSED), 32'(predicted_refused[p]), $sformatf("%s REFUSED[%0d]", what, p));
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_FLAGS), {28'h0, predicted_flags[p]}, $sformatf("%s FLAGS[%0d]", what, p));
    end
  endtask

  // writes to read-only registers change nothing, and a W1C write clears only the bits written
  task automatic check_register_writes();
    logic [31:0] sent_value;
    apb_read(12'h200 + 12'(OUT_SENT), sent_value);
    apb_write(12'h200 + 12'(OUT_SENT), 32'h0);
    apb_check(12'h200 + 12'(OUT_SENT), sent_value, "SENT[0] after a write");
    apb_write(REG_ID, 32'h0);
    apb_check(REG_ID, ID_VALUE, "ID after a write");
    apb_write(REG_NOW, 32'h0);
    check_now_register();
    apb_write(12'h02C, 32'hFFFF_FFFF);
    apb_check(12'h02C, 32'h0, "unlisted address 0x02C");
    apb_write(12'h1C0, 32'hFFFF_FFFF);
    apb_check(12'h1C0, 32'h0, "unlisted address 0x1C0");
    apb_check(REG_LEAD, {16'h0, shadow_lead}, "LEAD after writes to unlisted addresses");
    apb_check(REG_DEAD, {16'h0, shadow_dead}, "DEAD after writes to unlisted addresses");
    apb_check(REG_HIST_CTRL, 32'h0, "HIST_CTRL");
    for (int p = 0; p < 4; p++) begin
      apb_write(12'h100 + 12'(16 * p) + 12'(PORT_FLAGS), 32'h0000_0005);
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_FLAGS), {28'h0, predicted_flags[p] & 4'b1010}, $sformatf("FLAGS[%0d] after clearing bits 0 and 2", p));
      apb_write(12'h100 + 12'(16 * p) + 12'(PORT_FLAGS), 32'hFFFF_FFFF);
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_FLAGS), 32'h0, $sformatf("FLAGS[%0d] after clearing", p));
    end
  endtask

  // HISTORY
  task automatic read_history_word(int index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(REG_HIST_WINDOW + 12'(index * 8), low);
    apb_read(REG_HIST_WINDOW + 12'(index * 8 + 4), high);
    word = {high, low};
  endtask

  // history record against the fired trigger
  function automatic bit history_record_ok(logic [63:0] word, string where);
    longint key;
    key = (now_base + longint'(word[25:0])) * OUTPUTS + longint'(word[54:52]);
    if (word[63:56] != '0 || word[55] != 1'b0) begin
      fail($sformatf("%s: history record %h has its zero or merged bits set", where, word));
      return 0;
    end
    if (!expected.exists(key) || expected[key].fired == 0) begin
      fail($sformatf("%s: history record %h names no trigger that fired (now %0d, output %0d)", where, word, word[25:0], word[54:52]));
      return 0;
    end
    if (expected[key].fine != word[31:26] || expected[key].code != word[39:32] || expected[key].seq != word[47:40] || expected[key].port != word[51:48]) begin
      fail($sformatf("%s: history record %h, expected fine %0d code %02h seq %02h port %0d", where, word,
                     expected[key].fine, expected[key].code, expected[key].seq, expected[key].port));
      return 0;
    end
    return 1;
  endfunction

  // the logger takes the first release after the output it took last
  function automatic void check_rotation(logic [63:0] previous, logic [63:0] word, string where);
    int last;
    int chosen;
    longint at;
    last = int'(previous[54:52]);
    at = now_base + longint'(word[25:0]);
    chosen = -1;
    for (int step = 1; step <= OUTPUTS && chosen < 0; step++) begin
      int k = (last + step) % OUTPUTS;
      if (expected.exists(at * OUTPUTS + k) && expected[at * OUTPUTS + k].fired != 0)
        chosen = k;
    end
    if (chosen != int'(word[54:52]))
      fail($sformatf("%s: logger took output %0d after output %0d, rotating priority gives %0d", where, word[54:52], last, chosen));
  endfunction

  // WORKLOAD PLAN
  // Output k < 4 is fed by port k in even slots and by port k+8 in odd slots. Output 4+i is fed by port 4+i,
  // except in every fourth slot, where one record of port 8+i goes to outputs i and 4+i together.
  longint plan_last [PORTS];
  bit plan_any [PORTS];
  int plan_count [PORTS];

  task automatic plan_record(int p, int k, bit both, longint slot, int cycle_in_slot);
    longint base;
    longint low;
    longint high;
    longint target;
    longint deskewed;
    int delta;
    event_t record;
    event_t refused;
    low = 0;
    high = 63;
    base = slot * 256 + cycle_in_slot * 64;
    if (both) begin
      delta = standard_offset(k + 4) - standard_offset(k);
      if (-delta > low)
        low = -delta;
      if (63 - delta < high)
        high = 63 - delta;
    end
    if (plan_any[p] && plan_last[p] + longint'(shadow_dead) + standard_offset(k) - base > low)
      low = plan_last[p] + longint'(shadow_dead) + standard_offset(k) - base;
    if (low > high) begin
      plan_error($sformatf("no fine step left for port %0d in slot %0d", p, slot));
      return;
    end
    target = base + low + longint'($urandom_range(32'(high - low)));
    record = record_for(p, k, target, standard_code(p, both));
    deskewed = target - standard_offset(k);
    record.earliest = now_base + (deskewed >> 6) - GATE_CYCLES;
    queue_push(p, record);
    plan_last[p] = deskewed;
    plan_any[p] = 1;
    plan_count[p]++;

    // ports 0 to 3 also send refused records
    if (p < 4 && plan_count[p] % 6 == 0) begin
      refused = record;
      refused.seq = sequence_number[p];
      sequence_number[p]++;
      case ((plan_count[p] / 6) % 3)
        0: refused.kind = KIND_LATE;
        1: refused.kind = KIND_HORIZON;
        default: begin
          refused.kind = KIND_NO_ROUTE;
          refused.code[6] = 1'b1;
          refused.time_value = 32'(deskewed + 100) - sign_extend(shadow_deskew[p]);
        end
      endcase
      queue_push(p, refused);
    end
  endtask

  task automatic plan_workload(longint first_slot, int slots);
    for (int p = 0; p < PORTS; p++) begin
      plan_any[p] = 0;
      plan_count[p] = 0;
    end
    for (longint slot = first_slot; slot < first_slot + slots; slot++) begin
      int rotation = $urandom_range(3);
      for (int i = 0; i < 4; i++) begin
        int cycle_in_slot = (i + rotation) % 4;
        if (slot % 2 == 0)
          plan_record(i, i, 1'b0, slot, cycle_in_slot);
        else
          plan_record(8 + i, i, slot % 4 == 3, slot, cycle_in_slot);
        if (slot % 4 != 3)
          plan_record(4 + i, 4 + i, 1'b0, slot, cycle_in_slot);
      end
    end
  endtask

  // TEST: WORKLOAD
  bit history_stop = 0;
  bit history_done = 0;
  longint history_logged = 0;
  int history_banks = 0;
  longint plan_first_cycle = 0;
  longint plan_end_cycle = 0;

  // within the planned slots every cycle has two releases, so a bank holds consecutive cycles
  task automatic check_history_bank(int drained);
    logic [63:0] first;
    logic [63:0] word;
    logic [63:0] previous;
    int indexes [$];
    bit steady;
    string where;
    indexes = '{0, 1};
    if (drained > 2)
      indexes.push_back(drained - 1);
    first = '0;
    previous = '0;
    steady = 0;
    foreach (indexes[n]) begin
      if (indexes[n] >= drained)
        continue;
      where = $sformatf("history bank %0d word %0d", history_banks, indexes[n]);
      read_history_word(indexes[n], word);
      if (!history_record_ok(word, where))
        return;
      if (n == 0) begin
        first = word;
        steady = longint'(word[25:0]) >= plan_first_cycle && longint'(word[25:0]) + drained <= plan_end_cycle;
      end else if (indexes[n] == indexes[n - 1] + 1) begin
        check_rotation(previous, word, where);
        if (steady && word[25:0] != previous[25:0] + 26'd1)
          fail($sformatf("%s: release cycle %0d follows %0d, but every cycle has releases", where, word[25:0], previous[25:0]));
      end else if (steady && longint'(word[25:0]) != longint'(first[25:0]) + indexes[n]) begin
        fail($sformatf("%s: release cycle %0d, %0d words after word 0 at %0d", where, word[25:0], indexes[n], first[25:0]));
      end
      previous = word;
    end
  endtask

  task automatic history_service();
    logic [31:0] status;
    int drained;
    history_done = 0;
    while (!history_stop) begin
      apb_read(REG_HIST_STATUS, status);
      if (status[18] == 1'b0) begin
        drained = int'(status[17:9]);
        history_logged += drained;
        history_banks++;
        if (drained != 256)
          fail($sformatf("history bank %0d swapped with %0d records, no swap was requested", history_banks, drained));
        check_history_bank(drained);
        apb_write(REG_HIST_CTRL, 32'h2);
      end
    end
    history_done = 1;
  endtask

  task automatic finish_history(longint fired_total);
    logic [31:0] status;
    logic [31:0] missed;
    apb_read(REG_HIST_STATUS, status);
    if (status[18] == 1'b0) begin
      history_logged += int'(status[17:9]);
      history_banks++;
      check_history_bank(int'(status[17:9]));
      apb_write(REG_HIST_CTRL, 32'h2);
      apb_read(REG_HIST_STATUS, status);
    end
    apb_read(REG_HIST_MISSED, missed);
    if (history_logged + longint'(status[8:0]) + longint'(missed) != fired_total)
      fail($sformatf("history: %0d drained + %0d filling + %0d missed, but %0d triggers fired",
                     history_logged, status[8:0], missed, fired_total));
    $display("history: %0d banks drained, %0d records logged, %0d missed", history_banks, history_logged + status[8:0], missed);
    if (history_logged + longint'(status[8:0]) != plan_end_cycle - plan_first_cycle)
      plan_error($sformatf("history logged %0d records for %0d cycles with releases, so a bank was released late",
                           history_logged + status[8:0], plan_end_cycle - plan_first_cycle));
  endtask

  function automatic longint fired_total();
    longint total = 0;
    for (int k = 0; k < OUTPUTS; k++)
      total += fired_count[k];
    return total;
  endfunction

  task automatic report_rate(string name);
    longint rate;
    rate = window_high > window_low ? window_fires * 1000 / (window_high - window_low) : 0;
    $display("FIGURE %s %0d", name, rate);
    $display("%s: %0d triggers in now %0d..%0d", name, window_fires, window_low, window_high - 1);
    if (rate < 2000)
      fail($sformatf("%s %0d is under 2000", name, rate));
  endtask

  task automatic test_workload();
    longint first_slot;
    bring_up(1'b0);
    configure_standard();
    check_standard_configuration();
    synchronize();
    predict_on = 1;
    triggers_checked = 1;
    counts_clear();
    check_now_register();
    wait_ready(0, 400, "ev_sync");
    first_slot = (now_of(cycle) + GATE_CYCLES) / 4 + 2;
    plan_workload(first_slot, WORKLOAD_SLOTS);
    plan_first_cycle = first_slot * 4;
    plan_end_cycle = (first_slot + WORKLOAD_SLOTS) * 4;
    window_low = (first_slot + 8) * 4;
    window_high = (first_slot + WORKLOAD_SLOTS - 8) * 4;
    window_fires = 0;
    fork
      history_service();
    join_none
    wait_now(plan_end_cycle + 8);
    history_stop = 1;
    while (!history_done)
      @(posedge pclk);
    report_rate("triggers_per_kcycle");
    check_counters("workload");
    finish_history(fired_total());
    check_register_writes();
    if (vec_checked < 1000)
      fail("vec_out was checked too few times");
  endtask

  // TEST: DEPTH PATTERN
  task automatic test_depth_pattern();
    longint start;
    int stalled;
    bring_up(1'b0);
    configure_standard();
    synchronize();
    predict_on = 1;
    triggers_checked = 1;
    counts_clear();
    wait_ready(0, 400, "ev_sync");
    start = now_of(cycle);
    window_low = (start / 4 + AHEAD_SLOTS + 4) * 4;
    window_high = ((start + PATTERN_CYCLES) / 4 + AHEAD_SLOTS) * 4;
    window_fires = 0;
    for (int p = 0; p < PORTS; p++)
      generator_percent[p] = 100;
    generator_stop = cycle + PATTERN_CYCLES;
    generator_on = 1;
    wait_now(start + PATTERN_CYCLES + AHEAD_SLOTS * 4 + 200);
    generator_on = 0;
    report_rate("pattern_triggers_per_kcycle");
    check_counters("depth pattern");
    stalled = 0;
    for (int p = 0; p < PORTS; p++)
      if (p < 4 || p >= 8)
        stalled += stall_cycles[p];
    if (stalled == 0)
      fail("depth pattern: the shared ports never saw ev_ready low, so the staging was never full");
    check_standard_configuration();
    sync_with_offers();
  endtask

  // ev_sync with every port offering. A record taken two or more cycles before the sync cycle is judged
  // and counted, later ones are discarded, and every port takes a record again at now = 257.
  task automatic sync_with_offers();
    logic [31:0] accepted_before [PORTS];
    logic [31:0] refused_before [PORTS];
    longint sync_cycle;
    int counted [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      apb_read(12'h100 + 12'(16 * p) + 12'(PORT_ACCEPTED), accepted_before[p]);
      apb_read(12'h100 + 12'(16 * p) + 12'(PORT_REFUSED), refused_before[p]);
      counted[p] = 0;
    end
    predict_on = 0;
    handshakes_seen.delete();
    offer_everywhere = 1;
    wait_cycles(24);
    synchronize();
    sync_cycle = now_base - 1;
    check_taken_in(sync_cycle + 1, "flush cycle after ev_sync");
    wait_cycle(sync_cycle + 258);
    check_taken_in(sync_cycle + 258, "cycle with now = 257 after ev_sync");
    offer_everywhere = 0;
    wait_cycles(12);
    foreach (handshakes_seen[n])
      if (handshakes_seen[n].at <= sync_cycle - 2 || handshakes_seen[n].at >= sync_cycle + 258)
        counted[handshakes_seen[n].port]++;
    $display("ev_sync in cycle %0d with every port offering: %0d records taken, %0d of them counted", sync_cycle,
             handshakes_seen.size(), counted.sum());
    for (int p = 0; p < PORTS; p++) begin
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_ACCEPTED), accepted_before[p], $sformatf("ACCEPTED[%0d] after ev_sync with offers", p));
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_REFUSED), refused_before[p] + 32'(counted[p]),
                $sformatf("REFUSED[%0d] after ev_sync with offers", p));
    end
  endtask

  // TEST: MBIST
  // done must follow within 5,200 cycles of the BIST mode, which lags its cause by the synchronizers
  task automatic wait_bist_done(longint cause, int lag);
    while (mbist_done !== 1'b1 && cycle <= cause + lag + 5200)
      @(posedge clk);
    #(period_ns / 4.0 + 0.1);
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done still low %0d cycles after the BIST mode rose", 5200));
    else
      $display("memory BIST done %0d cycles after its cause", cycle - cause);
  endtask

  task automatic check_bist_status(bit mode, bit done, string what);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[1] !== mode || status[2] !== done || status[3] !== 1'b0 || status[25:16] !== '0)
      fail($sformatf("%s: STATUS %h, expected mbist mode %0d, done %0d, fail 0, fail mask 0", what, status, mode, done));
    if (mbist_done !== done || mbist_fail !== 1'b0)
      fail($sformatf("%s: mbist_done %b mbist_fail %b", what, mbist_done, mbist_fail));
  endtask

  // The BIST mode rises two cycles after mbist_en, and hold with it, so ev_ready is low from the next cycle.
  // After the mode falls, hold stays high for three more cycles and the 256-cycle sweep.
  task automatic set_bist(bit value);
    @(posedge clk);
    #(period_ns * 0.55);
    mbist_en = value;
    if (value) begin
      bist_held_from = cycle + 3;
      bist_held_until = FOREVER;
    end else begin
      bist_held_until = cycle + 263;
    end
  endtask

  // with every port offering, each takes its last record in the cycle in which the BIST mode rises
  task automatic enter_bist(string what, output longint start);
    set_bist(1'b1);
    start = cycle;
    if (offer_everywhere) begin
      wait_cycle(start + 3);
      check_taken_in(start + 2, {"cycle in which the BIST mode rose for ", what});
    end
  endtask

  // with every port offering, each takes its next record in the first cycle after the sweep that follows BIST
  task automatic leave_bist(string what);
    set_bist(1'b0);
    if (!offer_everywhere)
      drop_ports();
    wait_cycle(bist_held_until);
    if (offer_everywhere)
      check_taken_in(bist_held_until, {"first cycle after the sweep, ", what});
    else
      wait_ready(0, 200, what);
  endtask

  int short_pulses [4] = '{1, 2, 3, 4};

  task automatic test_mbist();
    longint cause;
    logic [31:0] status_word;
    triggers_checked = 1;
    offer_everywhere = 1;
    bring_up(1'b1);
    apb_read(REG_STATUS, status_word);
    if (status_word[1] !== 1'b1 || status_word[2] !== 1'b0)
      fail($sformatf("STATUS %h while BIST runs, expected mbist mode 1 and done 0", status_word));
    wait_bist_done(released_at, 4);
    check_bist_status(1'b1, 1'b1, "after BIST from reset");
    wait_cycles(50);
    check_bist_status(1'b1, 1'b1, "50 cycles after the end of BIST");
    leave_bist("mbist_en fell");
    check_bist_status(1'b0, 1'b1, "after mbist_en fell");

    // a run cut short clears the old results and leaves done low
    enter_bist("a cut BIST run", cause);
    wait_cycles(1500);
    check_bist_status(1'b1, 1'b0, "during a second BIST run");
    leave_bist("a cut BIST run");
    check_bist_status(1'b0, 1'b0, "after a cut BIST run");

    // a full run after it
    enter_bist("the third BIST run", cause);
    wait_bist_done(cause, 2);
    check_bist_status(1'b1, 1'b1, "after the third BIST run");
    leave_bist("the third BIST run");
    check_bist_status(1'b0, 1'b1, "after the third BIST run ended");

    // every record taken is judged once, and none is routed
    offer_everywhere = 0;
    wait_cycles(40);
    $display("BIST runs with every port offering: %0d records taken", taken_total.sum());
    for (int p = 0; p < PORTS; p++) begin
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_ACCEPTED), 32'h0, $sformatf("ACCEPTED[%0d] after BIST", p));
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_REFUSED), 32'(taken_total[p]), $sformatf("REFUSED[%0d] after BIST", p));
    end

    // The BIST mode lasts 1, 2 and 3 cycles, which end it in the first, second and third cycle in which the
    // engine waits to take the macros, and then 4, which ends it in the idle cycle before March C- starts.
    // Wherever the mode ends, the engine goes idle three cycles after its fall, so with every port offering,
    // each port takes its next record in the first cycle after the sweep, no earlier and no later. Each clears
    // the results and leaves done low.
    offer_everywhere = 1;
    foreach (short_pulses[n]) begin
      set_bist(1'b1);
      repeat (short_pulses[n] - 1) @(posedge clk);
      leave_bist($sformatf("a BIST mode of %0d cycles", short_pulses[n]));
      check_bist_status(1'b0, 1'b0, $sformatf("after a BIST mode of %0d cycles", short_pulses[n]));
    end
    offer_everywhere = 0;
    wait_cycles(4);
  endtask

  // TEST: BIST THEN TRAFFIC
  // records one per cycle at most, so the history logs every release
  longint scheduled_fires [$];

  task automatic schedule_sparse(longint first_now, int count, int spacing);
    for (int n = 0; n < count; n++) begin
      int p = (n * 5) % PORTS;
      int k = p % OUTPUTS;
      longint fire = first_now + n * spacing + (n % 3);
      longint target = fire * 64 + longint'($urandom_range(63));
      event_t record = record_for(p, k, target, standard_code(p, 1'b0));
      record.earliest = now_base + fire - 300;
      queue_push(p, record);
      scheduled_fires.push_back(fire);
    end
  endtask

  task automatic check_history_exact(int count, string what);
    logic [31:0] status;
    logic [63:0] word;
    logic [63:0] previous;
    apb_read(REG_HIST_STATUS, status);
    if (status[8:0] != 9'(count) || status[18] != 1'b1 || status[19] != 1'b0)
      fail($sformatf("%s: HIST_STATUS %h, expected %0d records filling, draining bank released, no swap pending", what, status, count));
    apb_write(REG_HIST_CTRL, 32'h1);
    apb_read(REG_HIST_STATUS, status);
    if (status[17:9] != 9'(count) || status[8:0] != 9'd0 || status[18] != 1'b0)
      fail($sformatf("%s: HIST_STATUS %h after a swap request, expected %0d records draining", what, status, count));
    previous = '0;
    for (int n = 0; n < count; n++) begin
      read_history_word(n, word);
      void'(history_record_ok(word, $sformatf("%s word %0d", what, n)));
      if (n > 0 && word[25:0] <= previous[25:0])
        fail($sformatf("%s word %0d: release cycle %0d not after %0d", what, n, word[25:0], previous[25:0]));
      previous = word;
    end
    apb_write(REG_HIST_CTRL, 32'h2);
  endtask

  task automatic test_bist_then_traffic();
    logic [31:0] status;
    longint bist_start;
    bring_up(1'b0);
    configure_standard();
    synchronize();
    predict_on = 1;
    triggers_checked = 1;
    counts_clear();
    wait_ready(0, 400, "ev_sync");

    // part of a bank, one record per cycle
    schedule_sparse(now_of(cycle) + 320, 30, 7);
    wait_now(scheduled_fires[$] + 20);
    check_counters("before BIST");
    apb_read(REG_HIST_STATUS, status);
    if (status[8:0] != 9'd30 || status[20] != 1'b0)
      fail($sformatf("HIST_STATUS %h before BIST, expected 30 records in bank 0", status));

    // BIST with no reset around it
    set_bist(1'b1);
    bist_start = cycle;
    wait_cycles(4);
    for (int p = 0; p < PORTS; p += 5)
      queue_push(p, record_for(p, p % OUTPUTS, (now_of(cycle) + 700) * 64, standard_code(p, 1'b0)));
    wait_bist_done(bist_start, 2);
    check_bist_status(1'b1, 1'b1, "after BIST");
    apb_read(REG_HIST_STATUS, status);
    if (status[19:0] != {1'b0, 1'b1, 9'd0, 9'd0})
      fail($sformatf("HIST_STATUS %h after BIST, expected both counts zero, bank released, no swap pending", status));
    leave_bist("mbist_en fell");
    check_bist_status(1'b0, 1'b1, "after mbist_en fell");
    check_now_register();

    // new traffic over a calendar revolution
    scheduled_fires.delete();
    schedule_sparse(now_of(cycle) + 320, 40, 29);
    wait_now(scheduled_fires[$] + 20);
    if (scheduled_fires[$] - scheduled_fires[0] < 1024)
      plan_error("the traffic after BIST spans less than a calendar revolution");
    check_counters("after BIST");
    check_history_exact(40, "history after BIST");
    check_bist_status(1'b0, 1'b1, "at the end");
  endtask

  // TEST: MAIN RESET
  // a transfer completes OKAY with correct data, or with pslverr and zero data
  function automatic void judge_outcome(string what, bit write, bit error, logic [31:0] data, logic [31:0] first_value, logic [31:0] second_value);
    if (error) begin
      if (data !== 32'h0)
        fail($sformatf("%s: pslverr with data %h, expected zero", what, data));
    end else if (!write && data !== first_value && data !== second_value) begin
      fail($sformatf("%s: OKAY with data %h, expected %h or %h", what, data, first_value, second_value));
    end
  endfunction

  // a reset lasts 40 ns, the least the specification allows, plus the given cycles
  task automatic assert_main_reset(real delay, int length);
    #(delay);
    rst_n = 1'b0;
    #(40.0);
    repeat (length) @(posedge clk);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    reset_released();
  endtask

  // a transfer with a main reset starting delay ns after its setup phase begins
  task automatic reset_during_transfer(bit write, logic [11:0] address, logic [31:0] wdata, real delay, int length,
                                       output logic [31:0] rdata, output bit error);
    bit aborted;
    @(posedge pclk);
    fork
      apb_transfer(write, address, wdata, rdata, error, aborted);
      assert_main_reset(APB_SKEW + PCLK_PERIOD + delay, length);
    join
    if (aborted)
      fail("an APB transfer was cut short without an APB reset");
  endtask

  function automatic event_t held_record(int p);
    event_t record;
    record.time_value = 32'((600 + 8 * p) * 64 + 5);
    record.code = 8'h11;
    record.seq = sequence_number[p];
    sequence_number[p]++;
    record.earliest = 0;
    record.kind = KIND_NO_ROUTE;
    return record;
  endfunction

  task automatic check_default_registers(string what);
    apb_check(REG_LEAD, 32'd17, {what, " LEAD"});
    apb_check(REG_HORIZON, 32'd1000, {what, " HORIZON"});
    apb_check(REG_DEAD, 32'd64, {what, " DEAD"});
    for (int k = 0; k < OUTPUTS; k++) begin
      apb_check(12'h200 + 12'(32 * k) + 12'(OUT_INPUT_MASK), 32'h0, $sformatf("%s INPUT_MASK[%0d]", what, k));
      apb_check(12'h200 + 12'(32 * k) + 12'(OUT_OFFSET), 32'h0, $sformatf("%s OFFSET[%0d]", what, k));
    end
    for (int p = 0; p < PORTS; p++)
      apb_check(12'h100 + 12'(16 * p) + 12'(PORT_DESKEW), 32'h0, $sformatf("%s DESKEW[%0d]", what, p));
  endtask

  task automatic test_reset_main();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    real duration;
    real start;
    int points;
    string what;
    bring_up(1'b0);
    configure_standard();
    synchronize();
    predict_on = 1;
    triggers_checked = 1;
    counts_clear();
    wait_ready(0, 400, "ev_sync");

    // main reset in mid-traffic
    for (int p = 0; p < PORTS; p++)
      generator_percent[p] = 30;
    generator_stop = cycle + 100000;
    generator_on = 1;
    wait_cycles(600);
    if (fired_total() == 0)
      plan_error("no trigger fired before the reset in mid-traffic");
    generator_on = 0;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    predict_on = 0;
    scoreboard_clear();
    counts_clear();
    shadow_reset();

    // every port offers a record through the reset and from the first cycle after it
    for (int p = 0; p < PORTS; p++) begin
      current[p] = held_record(p);
      presenting[p] = 1;
    end
    wait_cycles(6);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    reset_released();
    wait_cycles(12);
    synchronize();
    predict_on = 1;
    apb_check(REG_STATUS, 32'h0000_0001, "STATUS in the sweep after a main reset");
    apb_check(REG_HIST_STATUS, 32'h0004_0000, "HIST_STATUS after a main reset");
    check_now_register();
    check_default_registers("after the reset in mid-traffic");
    wait_now(300);
    for (int p = 0; p < PORTS; p++)
      if (presenting[p])
        fail($sformatf("port %0d did not take its record after the sweep", p));
    check_counters("records held across a main reset");

    // transfer length, for the sweep of reset times
    start = $realtime;
    apb_read(REG_ID, data);
    duration = $realtime - start;
    points = 0;
    for (real delay = 0.0; delay < duration + PCLK_PERIOD; delay += 4.3) begin
      int length = points % 2 == 0 ? 0 : 7;
      what = $sformatf("write with a main reset %0.1f ns into it", delay);
      apb_write(REG_DEAD, 32'h0000_0123);
      reset_during_transfer(1'b1, REG_LEAD, 32'h0000_1234, delay, length, data, error);
      judge_outcome(what, 1'b1, error, data, 32'h0, 32'h0);
      repeat (12) @(posedge pclk);
      apb_read(REG_LEAD, data);
      if (data !== 32'd17 && data !== 32'h1234)
        fail($sformatf("%s: LEAD reads %h, expected 0x11 or 0x1234", what, data));
      apb_check(REG_DEAD, 32'd64, {what, ": DEAD"});
      apb_check(REG_ID, ID_VALUE, {what, ": ID"});
      what = $sformatf("read with a main reset %0.1f ns into it", delay);
      apb_write(REG_DEAD, 32'h0000_0123);
      if (points % 4 < 2) begin
        reset_during_transfer(1'b0, REG_DEAD, 32'h0, delay, length, data, error);
        judge_outcome(what, 1'b0, error, data, 32'h0000_0123, 32'd64);
      end else begin
        reset_during_transfer(1'b0, REG_ID, 32'h0, delay, length, data, error);
        judge_outcome(what, 1'b0, error, data, ID_VALUE, ID_VALUE);
      end
      repeat (12) @(posedge pclk);
      apb_check(REG_ID, ID_VALUE, {what, ": ID"});
      points++;
    end
    $display("main reset swept over %0d points of a %0.0f ns transfer", points, duration);

    // an access in the first pclk cycle after a main reset ends
    for (int n = 0; n < 8; n++) begin
      bit write = n % 2 == 1;
      what = $sformatf("%s in the first cycle after main reset %0d", direction(write), n);
      apb_write(REG_DEAD, 32'h0000_0123);
      @(posedge pclk);
      #(APB_SKEW + 1.7 * n);
      rst_n = 1'b0;
      #(40.0);
      repeat (1 + 3 * n) @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b1;
      reset_released();
      // the main-reset indicator falls at least three pclk edges after rst_n, so this access fails
      apb_transfer(write, write ? REG_LEAD : REG_DEAD, 32'h0000_1234, data, error, aborted);
      if (!error || data !== 32'h0 || aborted)
        fail($sformatf("%s: pslverr %b data %h, expected pslverr and zero data", what, error, data));
      repeat (12) @(posedge pclk);
      apb_check(REG_LEAD, 32'd17, {what, ": LEAD"});
      apb_check(REG_DEAD, 32'd64, {what, ": DEAD"});
    end

    // transfers inside a long main reset end in pslverr and write nothing
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (10) @(posedge pclk);
    apb_transfer(1'b1, REG_HORIZON, 32'h0000_0777, data, error, aborted);
    if (!error || aborted)
      fail("a write during main reset completed without pslverr");
    apb_transfer(1'b0, REG_ID, 32'h0, data, error, aborted);
    if (!error || data !== 32'h0 || aborted)
      fail($sformatf("a read during main reset gave pslverr %b data %h", error, data));
    if (rst_n !== 1'b0)
      plan_error("the long main reset ended too early");
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    reset_released();
    repeat (12) @(posedge pclk);
    apb_check(REG_HORIZON, 32'd1000, "HORIZON after a write during main reset");

    // traffic after all resets
    shadow_reset();
    counts_clear();
    configure_standard();
    synchronize();
    predict_on = 1;
    wait_ready(0, 400, "ev_sync");
    generator_stop = cycle + 800;
    generator_on = 1;
    wait_cycles(800 + AHEAD_SLOTS * 4 + 100);
    generator_on = 0;
    if (fired_total() < 100)
      plan_error("too little traffic after the main resets");
    check_counters("after the main resets");
    apb_read(REG_STATUS, status);
    if (status[3:0] != 4'b0000)
      fail($sformatf("STATUS %h after the main resets", status));
  endtask

  // TEST: APB RESET
  logic [31:0] apb_reset_values [3];
  logic [11:0] apb_reset_addresses [3];

  task automatic assert_apb_reset(real delay, int length);
    #(delay);
    presetn = 1'b0;
    #(40.0);
    repeat (length) @(posedge pclk);
    @(posedge pclk);
    #(APB_SKEW);
    presetn = 1'b1;
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit aborted;
    real duration;
    real start;
    int points;
    int target;
    bring_up(1'b0);
    configure_standard();
    apb_reset_addresses = '{REG_LEAD, REG_HORIZON, REG_DEAD};
    apb_reset_values = '{32'h0000_0035, 32'h0000_0A55, 32'h0000_0015};
    for (int n = 0; n < 3; n++)
      apb_write(apb_reset_addresses[n], apb_reset_values[n]);
    synchronize();
    predict_on = 1;
    triggers_checked = 1;
    counts_clear();
    wait_ready(0, 400, "ev_sync");
    for (int p = 0; p < PORTS; p++)
      generator_percent[p] = 20;
    generator_stop = cycle + 1000000;
    generator_on = 1;
    wait_cycles(400);

    start = $realtime;
    apb_read(REG_ID, data);
    duration = $realtime - start;
    points = 0;
    for (real delay = 0.0; delay < duration + PCLK_PERIOD; delay += 4.3) begin
      bit write = points % 2 == 0;
      int length = points % 3 == 0 ? 0 : 3;
      target = (points / 2) % 3;
      old_value = apb_reset_values[target];
      new_value = old_value ^ (target == 0 ? 32'h007F : target == 1 ? 32'h0FFF : 32'h001F);
      @(posedge pclk);
      fork
        apb_transfer(write, apb_reset_addresses[target], new_value, data, error, aborted);
        assert_apb_reset(APB_SKEW + PCLK_PERIOD + delay, length);
      join
      if (!aborted)
        judge_outcome($sformatf("%s with an APB reset %0.1f ns into it", direction(write), delay), write, error, data,
                      old_value, old_value);
      // an access in the first pclk cycle after the reset ends
      apb_transfer(1'b0, apb_reset_addresses[(target + 1) % 3], 32'h0, data, error, aborted);
      if (error || aborted || data !== apb_reset_values[(target + 1) % 3])
        fail($sformatf("first read after an APB reset %0.1f ns into a transfer: pslverr %b data %h, expected OKAY with %h",
                       delay, error, data, apb_reset_values[(target + 1) % 3]));
      repeat (4) @(posedge pclk);
      apb_read(apb_reset_addresses[target], data);
      if (data !== old_value && !(write && data === new_value))
        fail($sformatf("register %03h reads %h after an APB reset cut a %s, expected %h or, for a write, %h",
                       apb_reset_addresses[target], data, direction(write), old_value, new_value));
      apb_reset_values[target] = data;
      shadow_write(apb_reset_addresses[target], data);
      for (int n = 0; n < 3; n++)
        if (n != target)
          apb_check(apb_reset_addresses[n], apb_reset_values[n], "register beside the one cut by an APB reset");
      apb_check(REG_ID, ID_VALUE, "ID after an APB reset");
      points++;
    end
    $display("APB reset swept over %0d points of a %0.0f ns transfer", points, duration);

    // a long APB reset in mid-traffic, with psel held by the bench
    @(posedge pclk);
    #(APB_SKEW);
    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_paddr = REG_ID;
    apb_pwrite = 1'b0;
    repeat (3) @(posedge pclk);
    #(APB_SKEW);
    apb_penable = 1'b1;
    repeat (20) @(posedge pclk);
    #(APB_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b1;
    apb_check(REG_ID, ID_VALUE, "ID after a long APB reset");

    generator_on = 0;
    wait_cycles(AHEAD_SLOTS * 4 + 200);
    for (int n = 0; n < 3; n++)
      apb_write(apb_reset_addresses[n], n == 0 ? 32'd17 : n == 1 ? 32'd1000 : 32'd64);
    check_counters("after the APB resets");
  endtask

  // APB OUTPUTS
  // pready, pslverr and prdata only where a transfer completes
  initial begin
    forever begin
      @(posedge pclk);
      #(APB_SKEW + 2.0);
      if (presetn === 1'b0 && apb_pready !== 1'b0)
        fail("apb_pready high during APB reset");
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
      if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
        fail("apb_pslverr high without apb_pready");
      if (apb_prdata !== 32'h0 && !(apb_pready === 1'b1 && !apb_pwrite))
        fail($sformatf("apb_prdata %h outside the cycle that completes a read", apb_prdata));
    end
  end

  // DIRECTED CASES
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct {
    longint at;
    logic [11:0] address;
    logic [31:0] data;
  } timed_access_t;

  access_t case_writes [$];
  timed_access_t case_timed_writes [$];
  access_t case_reads [$];
  handshake_t case_handshakes [$];
  trigger_t case_triggers [$];
  logic [63:0] case_history [int];
  longint case_end = -1;

  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    if (first > last)
      return "";
    return text.substr(first, last);
  endfunction

  // returns the number of lines read, or -1 when the file cannot be opened
  task automatic read_case_file(string path, bit stimulus, output int lines);
    int file;
    int fields;
    int number;
    string line;
    string tag;
    int values [3];
    logic [31:0] hex [4];
    logic [63:0] wide;
    event_t record;
    handshake_t handshake;
    trigger_t trigger;
    access_t access;
    timed_access_t timed;
    lines = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      lines = -1;
      return;
    end
    number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      number++;
      line = trim(line);
      if (line == "" || line[0] == "#")
        continue;
      tag = "";
      void'($sscanf(line, "%s", tag));
      fields = -1;
      if (stimulus && tag == "W") begin
        fields = $sscanf(line, "%s %h %h", tag, hex[0], hex[1]);
        access.address = hex[0][11:0];
        access.data = hex[1];
        case_writes.push_back(access);
        fields = fields == 3 && hex[0] < 32'h1000 ? 3 : -1;
      end else if (stimulus && tag == "E") begin
        fields = $sscanf(line, "%s %d %d %h %h %h", tag, values[0], values[1], hex[0], hex[1], hex[2]);
        record.time_value = hex[0];
        record.code = hex[1][7:0];
        record.seq = hex[2][7:0];
        record.earliest = values[0];
        record.kind = KIND_NORMAL;
        if (fields == 6 && values[1] >= 0 && values[1] < PORTS)
          queue_push(values[1], record);
        fields = fields == 6 && values[1] >= 0 && values[1] < PORTS ? 6 : -1;
      end else if (stimulus && tag == "S") begin
        fields = $sscanf(line, "%s %d", tag, values[0]);
        sync_at.push_back(values[0]);
        fields = fields == 2 ? 2 : -1;
      end else if (stimulus && tag == "A") begin
        fields = $sscanf(line, "%s %d %h %h", tag, values[0], hex[0], hex[1]);
        timed.at = values[0];
        timed.address = hex[0][11:0];
        timed.data = hex[1];
        case_timed_writes.push_back(timed);
        fields = fields == 4 && hex[0] < 32'h1000 ? 4 : -1;
      end else if (stimulus && tag == "END") begin
        fields = $sscanf(line, "%s %d", tag, values[0]);
        case_end = values[0];
        fields = fields == 2 ? 2 : -1;
      end else if (!stimulus && tag == "H") begin
        fields = $sscanf(line, "%s %d %d", tag, values[0], values[1]);
        handshake.port = values[0];
        handshake.at = values[1];
        case_handshakes.push_back(handshake);
        fields = fields == 3 && values[0] >= 0 && values[0] < PORTS ? 3 : -1;
      end else if (!stimulus && tag == "T") begin
        fields = $sscanf(line, "%s %d %d %d %d", tag, values[0], values[1], values[2], hex[0]);
        trigger.cycle = values[0];
        trigger.channel = values[1];
        trigger.fine = values[2][5:0];
        trigger.code = hex[0][7:0];
        case_triggers.push_back(trigger);
        fields = fields == 5 && values[1] >= 0 && values[1] < OUTPUTS && values[2] >= 0 && values[2] < 64 ? 5 : -1;
      end else if (!stimulus && tag == "R") begin
        fields = $sscanf(line, "%s %h %h", tag, hex[0], hex[1]);
        access.address = hex[0][11:0];
        access.data = hex[1];
        case_reads.push_back(access);
        fields = fields == 3 && hex[0] < 32'h1000 ? 3 : -1;
      end else if (!stimulus && tag == "M") begin
        fields = $sscanf(line, "%s %d %h", tag, values[0], wide);
        case_history[values[0]] = wide;
        fields = fields == 3 && values[0] >= 0 && values[0] < 256 ? 3 : -1;
      end
      if (fields < 0)
        fail($sformatf("%s line %0d cannot be read: '%s'", path, number, line));
      lines++;
    end
    $fclose(file);
  endtask

  task automatic run_timed_writes();
    foreach (case_timed_writes[n]) begin
      while (cycle < ref_base + case_timed_writes[n].at)
        @(posedge clk);
      apb_write(case_timed_writes[n].address, case_timed_writes[n].data);
    end
  endtask

  task automatic test_case(string name);
    int lines;
    int expected_per_port [PORTS];
    int seen_per_port [PORTS];
    logic [31:0] data;
    logic [63:0] word;
    int triggers;
    string folder;
    string stimulus_path;
    string expect_path;
    folder = "tests/cases";
    void'($value$plusargs("case_dir=%s", folder));
    stimulus_path = {folder, "/", name, ".stim"};
    expect_path = {folder, "/", name, ".expect"};
    read_case_file(stimulus_path, 1'b1, lines);
    if (lines < 0)
      return;
    read_case_file(expect_path, 1'b0, lines);
    if (lines < 0)
      return;
    if (case_end < 0) begin
      fail({stimulus_path, " has no END line"});
      return;
    end
    $display("case %s: %0d writes, %0d timed writes, %0d syncs, %0d handshakes, %0d triggers, %0d reads, %0d history words, end at %0d",
             name, case_writes.size(), case_timed_writes.size(), sync_at.size(), case_handshakes.size(), case_triggers.size(), case_reads.size(),
             case_history.num(), case_end);

    // hold the events back until ev_sync sets the reference cycle
    ports_enabled = 0;
    bring_up(1'b0);
    foreach (case_writes[n])
      apb_write(case_writes[n].address, case_writes[n].data);
    record_triggers = 1;
    sync_request = 1;
    while (!sync_driven)
      @(posedge clk);
    ref_base = cycle + 1;
    handshakes_seen.delete();
    foreach (port_store[key])
      port_store[key].earliest += ref_base;
    foreach (sync_at[n])
      sync_at[n] += ref_base;
    ports_enabled = 1;
    fork
      run_timed_writes();
    join_none
    while (cycle < ref_base + case_end)
      @(posedge clk);
    #(period_ns / 4.0 + 0.1);
    ports_enabled = 0;
    drop_ports();

    // handshakes per port, in stimulus order
    for (int p = 0; p < PORTS; p++) begin
      longint seen [$];
      longint wanted [$];
      foreach (handshakes_seen[n])
        if (handshakes_seen[n].port == p)
          seen.push_back(handshakes_seen[n].at);
      foreach (case_handshakes[n])
        if (case_handshakes[n].port == p)
          wanted.push_back(case_handshakes[n].at);
      if (seen.size() != wanted.size())
        fail($sformatf("port %0d made %0d handshakes, expected %0d", p, seen.size(), wanted.size()));
      foreach (wanted[n])
        if (n < seen.size() && seen[n] != wanted[n]) begin
          fail($sformatf("port %0d handshake %0d in cycle %0d, expected %0d", p, n, seen[n], wanted[n]));
          break;
        end
    end

    // register reads, then the history after a swap
    foreach (case_reads[n])
      apb_check(case_reads[n].address, case_reads[n].data, $sformatf("case read %0d", n));
    if (case_history.num() > 0) begin
      apb_write(REG_HIST_CTRL, 32'h1);
      wait_cycles(8);
      foreach (case_history[index]) begin
        read_history_word(index, word);
        if (word !== case_history[index])
          fail($sformatf("history word %0d is %h, expected %h", index, word, case_history[index]));
      end
    end

    // every trigger up to the end of the run
    triggers = 0;
    foreach (observed[n]) begin
      if (n >= case_triggers.size()) begin
        fail($sformatf("unexpected trigger: cycle %0d output %0d fine %0d code %02h",
                       observed[n].cycle, observed[n].channel, observed[n].fine, observed[n].code));
        break;
      end
      if (observed[n].cycle != case_triggers[n].cycle || observed[n].channel != case_triggers[n].channel ||
          observed[n].fine != case_triggers[n].fine || observed[n].code != case_triggers[n].code) begin
        fail($sformatf("trigger %0d: cycle %0d output %0d fine %0d code %02h, expected cycle %0d output %0d fine %0d code %02h", n,
                       observed[n].cycle, observed[n].channel, observed[n].fine, observed[n].code,
                       case_triggers[n].cycle, case_triggers[n].channel, case_triggers[n].fine, case_triggers[n].code));
        break;
      end
      triggers++;
    end
    if (observed.size() < case_triggers.size())
      fail($sformatf("%0d triggers fired, expected %0d; first missing: cycle %0d output %0d", observed.size(), case_triggers.size(),
                     case_triggers[observed.size()].cycle, case_triggers[observed.size()].channel));
    $display("case %s: %0d triggers matched", name, triggers);
  endtask

  // TEST SELECTION
  initial begin
    string test_name;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    for (int p = 0; p < PORTS; p++) begin
      presenting[p] = 0;
      stall_cycles[p] = 0;
      port_head[p] = 0;
      port_tail[p] = 0;
    end
    for (int n = 0; n < 4; n++)
      vec_history[n] = '0;
    shadow_reset();
    counts_clear();
    start_watchdog(400.0e3);
    case (test_name)
      "workload": test_workload();
      "depth_pattern": test_depth_pattern();
      "mbist": test_mbist();
      "bist_then_traffic": test_bist_then_traffic();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "lead", "sync", "merge", "history", "routing", "dead": test_case(test_name);
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
