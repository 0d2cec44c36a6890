// Trigger matrix top level, wiring only.
module dornie_tmx #(
  parameter int STAGE_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  ev_valid,
  input  logic [383:0] ev_time,
  input  logic [95:0]  ev_code,
  input  logic [95:0]  ev_seq,
  input  logic         ev_sync,
  output logic [11:0]  ev_ready,
  output logic [7:0]   trig_valid,
  output logic [47:0]  trig_fine,
  output logic [63:0]  trig_code,
  input  logic [143:0] vec_in,
  output logic [143:0] vec_out,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int PORTS = 12;
  localparam int OUTPUTS = 8;
  localparam int MACROS = 10;

  // RESETS

  logic main_rst_n;           // rst_n on clk
  logic apb_rst_n;            // presetn on pclk
  logic main_rst_n_on_pclk;
  logic main_rst_n_seen;      // main reset as a pclk-domain signal
  logic apb_rst_n_on_clk;
  logic apb_rst_n_seen;       // APB reset as a clk-domain signal

  tmx_reset_sync u_rst_sync_main (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (main_rst_n)
  );

  tmx_reset_sync u_rst_sync_apb (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_n_sync (apb_rst_n)
  );

  tmx_reset_sync u_rst_sync_main_to_apb (
    .clk        (pclk),
    .rst_n      (rst_n),
    .rst_n_sync (main_rst_n_on_pclk)
  );

  // Resets to running, so an access in the first cycle after an APB reset
  // waits for the acknowledge sample rather than taking an error.
  tmx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_rst_seen_main_to_apb (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (main_rst_n_on_pclk),
    .q     (main_rst_n_seen)
  );

  tmx_reset_sync u_rst_sync_apb_to_main (
    .clk        (clk),
    .rst_n      (presetn),
    .rst_n_sync (apb_rst_n_on_clk)
  );

  tmx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_rst_seen_apb_to_main (
    .clk   (clk),
    .rst_n (main_rst_n),
    .d     (apb_rst_n_on_clk),
    .q     (apb_rst_n_seen)
  );

  // BIST MODE

  logic mbist_mode;

  tmx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_mbist_sync (
    .clk   (clk),
    .rst_n (main_rst_n),
    .d     (mbist_en),
    .q     (mbist_mode)
  );

  // TIMEBASE

  logic [25:0] now;
  logic        flush;
  logic        hold;
  logic        sweep_busy;
  logic [7:0]  sweep_addr;
  logic        bist_busy;

  tmx_timebase u_timebase (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .ev_sync    (ev_sync),
    .mbist_mode (mbist_mode),
    .bist_busy  (bist_busy),
    .now        (now),
    .flush      (flush),
    .hold       (hold),
    .sweep_busy (sweep_busy),
    .sweep_addr (sweep_addr)
  );

  // CONFIGURATION AND COUNTERS

  logic [15:0]           cfg_lead;
  logic [15:0]           cfg_horizon;
  logic [15:0]           cfg_dead;
  logic [PORTS*16-1:0]   cfg_deskew;
  logic [PORTS*8-1:0]    cfg_route;
  logic [OUTPUTS*8-1:0]  cfg_match_value;
  logic [OUTPUTS*8-1:0]  cfg_match_mask;
  logic [OUTPUTS*16-1:0] cfg_offset;
  logic [PORTS*4-1:0]    flags_clear;
  logic [PORTS*32-1:0]   accepted_count;
  logic [PORTS*32-1:0]   refused_count;
  logic [PORTS*4-1:0]    flags;
  logic [OUTPUTS*32-1:0] sent_count;
  logic [OUTPUTS*32-1:0] window_drop_count;
  logic [OUTPUTS*32-1:0] overflow_count;
  logic [OUTPUTS*32-1:0] merge_count;

  // EVENT PORTS

  logic [PORTS*8-1:0]    port_req;
  logic [PORTS*48-1:0]   port_rec;
  logic [PORTS*8-1:0]    port_grant;     // port p, column k at bit p*8+k
  logic [OUTPUTS*12-1:0] column_req;     // column k, port p at bit k*12+p
  logic [OUTPUTS*12-1:0] column_grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    tmx_port #(
      .PORT_ID     (p),
      .STAGE_DEPTH (STAGE_DEPTH)
    ) u_port (
      .clk             (clk),
      .rst_n           (main_rst_n),
      .scan_en         (scan_en),
      .ev_valid        (ev_valid[p]),
      .ev_time         (ev_time[p*32 +: 32]),
      .ev_code         (ev_code[p*8 +: 8]),
      .ev_seq          (ev_seq[p*8 +: 8]),
      .now             (now),
      .flush           (flush),
      .hold            (hold),
      .cfg_deskew      (cfg_deskew[p*16 +: 16]),
      .cfg_lead        (cfg_lead),
      .cfg_horizon     (cfg_horizon),
      .cfg_dead        (cfg_dead),
      .cfg_route       (cfg_route[p*8 +: 8]),
      .cfg_match_value (cfg_match_value),
      .cfg_match_mask  (cfg_match_mask),
      .grant           (port_grant[p*8 +: 8]),
      .ev_ready        (ev_ready[p]),
      .req             (port_req[p*8 +: 8]),
      .rec             (port_rec[p*48 +: 48]),
      .accepted_count  (accepted_count[p*32 +: 32]),
      .refused_count   (refused_count[p*32 +: 32]),
      .flags           (flags[p*4 +: 4]),
      .flags_clear     (flags_clear[p*4 +: 4])
    );

    for (genvar k = 0; k < OUTPUTS; k++) begin : g_link
      assign column_req[k*12 + p] = port_req[p*8 + k];
      assign port_grant[p*8 + k] = column_grant[k*12 + p];
    end
  end

  // CROSSBAR COLUMNS

  logic [OUTPUTS-1:0]    column_valid;
  logic [OUTPUTS*48-1:0] column_rec;
  logic [OUTPUTS*4-1:0]  column_port;

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_column
    tmx_xbar_column #(
      .COLUMN_ID (k)
    ) u_column (
      .clk       (clk),
      .rst_n     (main_rst_n),
      .now       (now[1:0]),
      .flush     (flush),
      .hold      (hold),
      .req       (column_req[k*12 +: 12]),
      .rec       (port_rec),
      .grant     (column_grant[k*12 +: 12]),
      .out_valid (column_valid[k]),
      .out_rec   (column_rec[k*48 +: 48]),
      .out_port  (column_port[k*4 +: 4])
    );
  end

  // TRIGGER OUTPUTS

  logic [OUTPUTS-1:0]    calendar_men;
  logic [OUTPUTS-1:0]    calendar_wen;
  logic [OUTPUTS-1:0]    calendar_ren;
  logic [OUTPUTS*8-1:0]  calendar_addr;
  logic [OUTPUTS*64-1:0] calendar_din;
  logic [OUTPUTS-1:0]    rel_valid;
  logic [OUTPUTS*56-1:0] rel_record;
  logic [MACROS*64-1:0]  macro_dout;     // calendars 0 to 7, then history banks 0 and 1

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_output
    tmx_output #(
      .OUTPUT_ID (k)
    ) u_output (
      .clk               (clk),
      .rst_n             (main_rst_n),
      .scan_en           (scan_en),
      .now               (now),
      .flush             (flush),
      .hold              (hold),
      .sweep_busy        (sweep_busy),
      .sweep_addr        (sweep_addr),
      .in_valid          (column_valid[k]),
      .in_rec            (column_rec[k*48 +: 48]),
      .in_port           (column_port[k*4 +: 4]),
      .cfg_offset        (cfg_offset[k*16 +: 16]),
      .sram_men          (calendar_men[k]),
      .sram_wen          (calendar_wen[k]),
      .sram_ren          (calendar_ren[k]),
      .sram_addr         (calendar_addr[k*8 +: 8]),
      .sram_din          (calendar_din[k*64 +: 64]),
      .sram_dout         (macro_dout[k*64 +: 64]),
      .trig_valid        (trig_valid[k]),
      .trig_fine         (trig_fine[k*6 +: 6]),
      .trig_code         (trig_code[k*8 +: 8]),
      .rel_valid         (rel_valid[k]),
      .rel_record        (rel_record[k*56 +: 56]),
      .sent_count        (sent_count[k*32 +: 32]),
      .window_drop_count (window_drop_count[k*32 +: 32]),
      .overflow_count    (overflow_count[k*32 +: 32]),
      .merge_count       (merge_count[k*32 +: 32])
    );
  end

  // MEMORY BIST

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [MACROS-1:0] fail_mask;

  tmx_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .scan_en    (scan_en),
    .mbist_mode (mbist_mode),
    .bist_busy  (bist_busy),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .dout       (macro_dout),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .fail_mask  (fail_mask)
  );

  // CALENDARS

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_calendar
    tmx_sram u_calendar (
      .clk       (clk),
      .men       (calendar_men[k]),
      .wen       (calendar_wen[k]),
      .ren       (calendar_ren[k]),
      .addr      (calendar_addr[k*8 +: 8]),
      .din       (calendar_din[k*64 +: 64]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .dout      (macro_dout[k*64 +: 64])
    );
  end

  // HISTORY

  logic        swap_request;
  logic        release_request;
  logic        history_read_valid;
  logic [7:0]  history_read_addr;
  logic [63:0] history_read_data;
  logic [8:0]  fill_count;
  logic [8:0]  drain_count;
  logic        drain_released;
  logic        swap_pending;
  logic        filling_bank;
  logic [31:0] missed_count;
  logic        bank0_men;
  logic        bank0_wen;
  logic        bank0_ren;
  logic [7:0]  bank0_addr;
  logic [63:0] bank0_din;
  logic        bank1_men;
  logic        bank1_wen;
  logic        bank1_ren;
  logic [7:0]  bank1_addr;
  logic [63:0] bank1_din;

  tmx_history u_history (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .mbist_mode      (mbist_mode),
    .rel_valid       (rel_valid),
    .rel_record      (rel_record),
    .swap_request    (swap_request),
    .release_request (release_request),
    .read_valid      (history_read_valid),
    .read_addr       (history_read_addr),
    .read_data       (history_read_data),
    .fill_count      (fill_count),
    .drain_count     (drain_count),
    .drain_released  (drain_released),
    .swap_pending    (swap_pending),
    .filling_bank    (filling_bank),
    .missed_count    (missed_count),
    .bank0_men       (bank0_men),
    .bank0_wen       (bank0_wen),
    .bank0_ren       (bank0_ren),
    .bank0_addr      (bank0_addr),
    .bank0_din       (bank0_din),
    .bank0_dout      (macro_dout[8*64 +: 64]),
    .bank1_men       (bank1_men),
    .bank1_wen       (bank1_wen),
    .bank1_ren       (bank1_ren),
    .bank1_addr      (bank1_addr),
    .bank1_din       (bank1_din),
    .bank1_dout      (macro_dout[9*64 +: 64])
  );

  tmx_sram u_history_bank_0 (
    .clk       (clk),
    .men       (bank0_men),
    .wen       (bank0_wen),
    .ren       (bank0_ren),
    .addr      (bank0_addr),
    .din       (bank0_din),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout      (macro_dout[8*64 +: 64])
  );

  tmx_sram u_history_bank_1 (
    .clk       (clk),
    .men       (bank1_men),
    .wen       (bank1_wen),
    .ren       (bank1_ren),
    .addr      (bank1_addr),
    .din       (bank1_din),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout      (macro_dout[9*64 +: 64])
  );

  // REGISTER ACCESS

  logic        apb_req;
  logic        apb_req_write;
  logic [11:2] apb_req_addr;
  logic [15:0] apb_req_wdata;
  logic        apb_ack;
  logic [31:0] apb_ack_rdata;

  tmx_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .main_rst_n  (main_rst_n_seen),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (apb_req),
    .req_write   (apb_req_write),
    .req_addr    (apb_req_addr),
    .req_wdata   (apb_req_wdata),
    .ack         (apb_ack),
    .ack_rdata   (apb_ack_rdata)
  );

  tmx_regfile #(
    .PORTS   (PORTS),
    .OUTPUTS (OUTPUTS)
  ) u_regfile (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .apb_rst_n          (apb_rst_n_seen),
    .req                (apb_req),
    .req_write          (apb_req_write),
    .req_addr           (apb_req_addr),
    .req_wdata          (apb_req_wdata),
    .ack                (apb_ack),
    .ack_rdata          (apb_ack_rdata),
    .cfg_lead           (cfg_lead),
    .cfg_horizon        (cfg_horizon),
    .cfg_dead           (cfg_dead),
    .cfg_deskew         (cfg_deskew),
    .cfg_route          (cfg_route),
    .cfg_match_value    (cfg_match_value),
    .cfg_match_mask     (cfg_match_mask),
    .cfg_offset         (cfg_offset),
    .flags_clear        (flags_clear),
    .accepted_count     (accepted_count),
    .refused_count      (refused_count),
    .flags              (flags),
    .sent_count         (sent_count),
    .window_drop_count  (window_drop_count),
    .overflow_count     (overflow_count),
    .merge_count        (merge_count),
    .now                (now),
    .sweep_busy         (sweep_busy),
    .mbist_mode         (mbist_mode),
    .bist_busy          (bist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .fail_mask          (fail_mask),
    .swap_request       (swap_request),
    .release_request    (release_request),
    .history_read_valid (history_read_valid),
    .history_read_addr  (history_read_addr),
    .history_read_data  (history_read_data),
    .fill_count         (fill_count),
    .drain_count        (drain_count),
    .drain_released     (drain_released),
    .swap_pending       (swap_pending),
    .filling_bank       (filling_bank),
    .missed_count       (missed_count)
  );

  // VECTOR BUS

  logic [143:0] vec_middle;

  tmx_vector_stage u_vec_stage_north (
    .clk (clk),
    .d   (vec_in),
    .q   (vec_middle)
  );

  tmx_vector_stage u_vec_stage_south (
    .clk (clk),
    .d   (vec_middle),
    .q   (vec_out)
  );

endmodule
