module mmt #(
  parameter int LANES = 6
) (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         clk_ro,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         rst_ro_n,

  input  logic         hit_up_valid,
  output logic         hit_up_ready,
  input  logic [31:0]  hit_up_data,
  input  logic         hit_dn_valid,
  output logic         hit_dn_ready,
  input  logic [31:0]  hit_dn_data,
  input  logic         tower_valid,
  output logic         tower_ready,
  input  logic [31:0]  tower_data,
  output logic         decision_valid,
  output logic [39:0]  decision_word,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [12:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [12:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         bist_en,
  input  logic [3:0]   bist_sel,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_din,
  input  logic [31:0]  bist_bm,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  output logic [31:0]  bist_dout,

  input  logic [135:0] ro_in,
  output logic [135:0] ro_out,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  // These must equal the fit core's own tail latencies and the kick unit's
  // latency, because event control schedules deadlines from them.
  localparam int FIT_TAIL = 10;
  localparam int UP_TAIL = 8;
  localparam int KICK_LAT = 10;

  // term banks per loader
  localparam int TERM_BANKS = 5;
  localparam int BANK_BITS = $clog2(TERM_BANKS);

  // scan chains are stitched by the flow
  assign scan_out = 6'b0;

  // resets
  logic core_reset_early_n;
  logic core_reset_n;
  logic axi_reset_n;
  logic ro_reset_n;

  // The core clears one stage after the AXI slave sees the reset. The slave's
  // readies change only on clk_axi edges, and on one phase they fall a cycle
  // after the early stage, so the core stays up until then.
  mmt_reset_sync #(.CLEAR_STAGES(4)) u_core_reset_sync (
    .clk           (clk_core),
    .scan_mode     (scan_mode),
    .rst_pin_n     (rst_core_n),
    .reset_early_n (core_reset_early_n),
    .reset_n       (core_reset_n)
  );

  mmt_reset_sync u_axi_reset_sync (
    .clk           (clk_axi),
    .scan_mode     (scan_mode),
    .rst_pin_n     (rst_axi_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .reset_early_n (),
    /* verilator lint_on PINCONNECTEMPTY */
    .reset_n       (axi_reset_n)
  );

  mmt_reset_sync u_ro_reset_sync (
    .clk           (clk_ro),
    .scan_mode     (scan_mode),
    .rst_pin_n     (rst_ro_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .reset_early_n (),
    /* verilator lint_on PINCONNECTEMPTY */
    .reset_n       (ro_reset_n)
  );

  // cycle counter and event halves
  logic [9:0]    cycle;

  logic          up_load_we;
  logic [1:0]    up_load_plane;
  logic          up_load_slot;
  logic [65:0]   up_load_terms;
  logic [BANK_BITS-1:0] up_load_bank;
  logic [BANK_BITS-1:0] up_fit_bank;
  logic          dn_load_we;
  logic [1:0]    dn_load_plane;
  logic [1:0]    dn_load_slot;
  logic [65:0]   dn_load_terms;
  logic [BANK_BITS-1:0] dn_load_bank;
  logic [BANK_BITS-1:0] dn_fit_bank;

  logic          up_event_valid;
  logic [4:0]    up_event_wait;
  logic [7:0]    up_event_number;
  logic [9:0]    up_event_age;
  logic [7:0]    up_event_counts;
  logic          up_event_excess;
  logic          up_event_take;
  logic          up_event_discard;
  logic          up_loading;
  logic [7:0]    up_begun_event;
  logic          up_begun_known;
  logic          up_stop_en;
  logic [7:0]    up_stop_event;
  logic          up_stop_known;
  logic          up_stopped;
  logic          up_empty;

  logic          dn_event_valid;
  logic [4:0]    dn_event_wait;
  logic [7:0]    dn_event_number;
  logic [9:0]    dn_event_age;
  logic [11:0]   dn_event_counts;
  logic          dn_event_excess;
  logic          dn_event_take;
  logic          dn_event_discard;
  logic          dn_loading;
  logic [7:0]    dn_begun_event;
  logic          dn_begun_known;
  logic          dn_stop_en;
  logic [7:0]    dn_stop_event;
  logic          dn_stop_known;
  logic          dn_stopped;
  logic          dn_empty;

  logic          flush;
  logic          up_masked_inc;
  logic          up_excess_inc;
  logic          dn_masked_inc;
  logic          dn_excess_inc;

  // fit core
  logic          fit_ready;
  logic          fit_start;
  logic [8:0]    fit_tag;
  logic [7:0]    fit_up_counts;
  logic [11:0]   fit_dn_counts;
  logic [3:0]    fit_issue_up;
  logic [5:0]    fit_issue_dn;
  logic          upbest_valid;
  logic [8:0]    upbest_tag;
  logic          upbest_found;
  logic [12:0]   upbest_pos;
  logic [12:0]   upbest_slope;
  logic          result_valid;
  logic [8:0]    result_tag;
  logic          result_found;
  logic [1:0]    result_quality;
  logic [18:0]   result_chi2;
  logic [12:0]   result_pos;
  logic [12:0]   result_slope;
  logic [12:0]   result_up_slope;
  logic [3:0]    fits_inc;
  logic          fit_idle;

  // kick results
  logic          kick_valid;
  logic [8:0]    kick_tag;
  logic          kick_inside;
  logic [19:0]   kick_thr;
  logic          kick_idle;

  // configuration
  logic [1199:0] coef_up;
  logic [1199:0] coef_dn;
  logic [31:0]   cfg_up_window;
  logic [31:0]   cfg_dn_window;
  logic [11:0]   cfg_vertex_window;
  logic [18:0]   cfg_chi2_cut;
  logic [15:0]   cfg_map_row;
  logic [15:0]   cfg_map_col;
  logic [15:0]   cfg_kick_scale;
  logic [9:0]    cfg_zcal;
  logic [15:0]   cfg_tower_origin;
  logic [3:0]    cfg_tower_shift;
  logic [11:0]   cfg_mip_lo;
  logic [11:0]   cfg_mip_hi;
  logic          cfg_apply_all;
  logic [1199:0] coef_next_up;
  logic [1199:0] coef_next_dn;
  logic          commit_wait;
  logic          commit_first;
  logic [4:0]    up_old_count;
  logic [4:0]    dn_old_count;
  logic          take_epoch;
  logic          set_mismatch;
  logic          cfg_epoch;

  logic [31:0]   a_applied_up_window;
  logic [31:0]   a_applied_dn_window;
  logic [11:0]   a_applied_vertex_window;
  logic [18:0]   a_applied_chi2_cut;
  logic          a_applied_epoch;
  logic [9:0]    b2_applied_zcal;
  logic [15:0]   b2_applied_tower_origin;
  logic [3:0]    b2_applied_tower_shift;
  logic [11:0]   b2_applied_mip_lo;
  logic [11:0]   b2_applied_mip_hi;
  logic          b2_applied_epoch;
  logic [15:0]   kick_applied_map_row;
  logic [15:0]   kick_applied_map_col;
  logic [15:0]   kick_applied_kick_scale;
  logic          kick_applied_epoch;

  logic          block_idle;
  logic          hold_req;
  logic          hold_request;
  logic          held;
  logic          hold_pending;
  logic          events_inc;
  logic          triggers_inc;
  logic          overflows_inc;
  logic          realigns_inc;
  logic [2:0]    tower_errors_inc;

  logic          mask_cfg_req;
  logic          mask_cfg_we;
  logic [7:0]    mask_cfg_addr;
  logic [31:0]   mask_cfg_wdata;
  logic [31:0]   mask_cfg_bm;
  logic [31:0]   mask_cfg_rdata;
  logic          map_cfg_req;
  logic          map_cfg_we;
  logic [9:0]    map_cfg_addr;
  logic [31:0]   map_cfg_wdata;
  logic [31:0]   map_cfg_bm;
  logic [31:0]   map_cfg_rdata;
  logic          cfg_mem_busy;

  // axi requests
  logic          axi_req_valid;
  logic          axi_req_tag;
  logic          axi_req_write;
  logic [10:0]   axi_req_addr;
  logic [31:0]   axi_req_wdata;
  logic [3:0]    axi_req_wstrb;
  logic          cfg_resp_tag;
  logic [1:0]    cfg_resp_code;
  logic [31:0]   cfg_resp_rdata;

  // bist
  logic          bist_active;
  logic          bist_guard;
  logic          bist_hold;
  logic          macro_bist_en;
  logic [10:0]   port_bist_men;
  logic          shared_bist_wen;
  logic          shared_bist_ren;
  logic [7:0]    shared_bist_addr;
  logic [31:0]   shared_bist_din;
  logic [31:0]   shared_bist_bm;
  logic [10:0]   port_bist_men_gated;
  logic [10:0][31:0] port_q;

  // sram ports of the units
  logic          mask_men;
  logic          mask_wen;
  logic          mask_ren;
  logic [7:0]    mask_addr;
  logic [31:0]   mask_din;
  logic [31:0]   mask_bm;
  logic [31:0]   mask_q;

  logic          up_buf_a_men;
  logic          up_buf_a_wen;
  logic [7:0]    up_buf_a_addr;
  logic [31:0]   up_buf_a_din;
  logic [31:0]   up_buf_a_bm;
  logic          up_buf_b_men;
  logic          up_buf_b_ren;
  logic [7:0]    up_buf_b_addr;
  logic [31:0]   up_buf_b_q;
  logic [31:0]   up_buf_a_q;

  logic          dn_buf_a_men;
  logic          dn_buf_a_wen;
  logic [7:0]    dn_buf_a_addr;
  logic [31:0]   dn_buf_a_din;
  logic [31:0]   dn_buf_a_bm;
  logic          dn_buf_b_men;
  logic          dn_buf_b_ren;
  logic [7:0]    dn_buf_b_addr;
  logic [31:0]   dn_buf_b_q;
  logic [31:0]   dn_buf_a_q;

  logic          tw_a_men;
  logic          tw_a_wen;
  logic [7:0]    tw_a_addr;
  logic [31:0]   tw_a_din;
  logic [31:0]   tw_a_bm;
  logic          tw_b_men;
  logic          tw_b_ren;
  logic [7:0]    tw_b_addr;
  logic [31:0]   tw_b_q;
  logic [31:0]   tw_a_q;

  logic [3:0]    map_men;
  logic [3:0]    map_wen;
  logic [3:0]    map_ren;
  logic [3:0][7:0] map_addr;
  logic [31:0]   map_din;
  logic [31:0]   map_bm;
  logic [3:0][31:0] map_q;

  // Enables are forced low from the early reset, one cycle before the
  // units clear, so that no macro sees an access cut by the reset.
  logic          mask_men_gated;
  logic          up_buf_a_men_gated;
  logic          up_buf_b_men_gated;
  logic          dn_buf_a_men_gated;
  logic          dn_buf_b_men_gated;
  logic          tw_a_men_gated;
  logic          tw_b_men_gated;
  logic [3:0]    map_men_gated;

  assign mask_men_gated = mask_men & core_reset_early_n;
  assign up_buf_a_men_gated = up_buf_a_men & core_reset_early_n;
  assign up_buf_b_men_gated = up_buf_b_men & core_reset_early_n;
  assign dn_buf_a_men_gated = dn_buf_a_men & core_reset_early_n;
  assign dn_buf_b_men_gated = dn_buf_b_men & core_reset_early_n;
  assign tw_a_men_gated = tw_a_men & core_reset_early_n;
  assign tw_b_men_gated = tw_b_men & core_reset_early_n;
  assign map_men_gated = map_men & {4{core_reset_early_n}};
  assign port_bist_men_gated = port_bist_men & {11{core_reset_early_n}};

  // hit front end
  mmt_hit_front #(
    .BANKS (TERM_BANKS)
  ) u_hit_front (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .hit_up_valid     (hit_up_valid),
    .hit_up_ready     (hit_up_ready),
    .hit_up_data      (hit_up_data),
    .hit_dn_valid     (hit_dn_valid),
    .hit_dn_ready     (hit_dn_ready),
    .hit_dn_data      (hit_dn_data),
    .cycle            (cycle),
    .coef_up          (coef_up),
    .coef_dn          (coef_dn),
    .coef_next_up     (coef_next_up),
    .coef_next_dn     (coef_next_dn),
    .commit_wait      (commit_wait),
    .commit_first     (commit_first),
    .up_old_count     (up_old_count),
    .dn_old_count     (dn_old_count),
    .up_load_we       (up_load_we),
    .up_load_plane    (up_load_plane),
    .up_load_slot     (up_load_slot),
    .up_load_terms    (up_load_terms),
    .up_load_bank     (up_load_bank),
    .up_fit_bank      (up_fit_bank),
    .dn_load_we       (dn_load_we),
    .dn_load_plane    (dn_load_plane),
    .dn_load_slot     (dn_load_slot),
    .dn_load_terms    (dn_load_terms),
    .dn_load_bank     (dn_load_bank),
    .dn_fit_bank      (dn_fit_bank),
    .up_event_valid   (up_event_valid),
    .up_event_wait    (up_event_wait),
    .up_event_number  (up_event_number),
    .up_event_age     (up_event_age),
    .up_event_counts  (up_event_counts),
    .up_event_excess  (up_event_excess),
    .up_event_take    (up_event_take),
    .up_event_discard (up_event_discard),
    .up_loading       (up_loading),
    .up_begun_event   (up_begun_event),
    .up_begun_known   (up_begun_known),
    .up_stop_en       (up_stop_en),
    .up_stop_event    (up_stop_event),
    .up_stop_known    (up_stop_known),
    .up_stopped       (up_stopped),
    .up_empty         (up_empty),
    .dn_event_valid   (dn_event_valid),
    .dn_event_wait    (dn_event_wait),
    .dn_event_number  (dn_event_number),
    .dn_event_age     (dn_event_age),
    .dn_event_counts  (dn_event_counts),
    .dn_event_excess  (dn_event_excess),
    .dn_event_take    (dn_event_take),
    .dn_event_discard (dn_event_discard),
    .dn_loading       (dn_loading),
    .dn_begun_event   (dn_begun_event),
    .dn_begun_known   (dn_begun_known),
    .dn_stop_en       (dn_stop_en),
    .dn_stop_event    (dn_stop_event),
    .dn_stop_known    (dn_stop_known),
    .dn_stopped       (dn_stopped),
    .dn_empty         (dn_empty),
    .flush            (flush),
    .up_masked_inc    (up_masked_inc),
    .up_excess_inc    (up_excess_inc),
    .dn_masked_inc    (dn_masked_inc),
    .dn_excess_inc    (dn_excess_inc),
    .mask_cfg_req     (mask_cfg_req),
    .mask_cfg_we      (mask_cfg_we),
    .mask_cfg_addr    (mask_cfg_addr),
    .mask_cfg_wdata   (mask_cfg_wdata),
    .mask_cfg_bm      (mask_cfg_bm),
    .mask_cfg_rdata   (mask_cfg_rdata),
    .mask_men         (mask_men),
    .mask_wen         (mask_wen),
    .mask_ren         (mask_ren),
    .mask_addr        (mask_addr),
    .mask_din         (mask_din),
    .mask_bm          (mask_bm),
    .mask_q           (mask_q),
    .up_buf_a_men     (up_buf_a_men),
    .up_buf_a_wen     (up_buf_a_wen),
    .up_buf_a_addr    (up_buf_a_addr),
    .up_buf_a_din     (up_buf_a_din),
    .up_buf_a_bm      (up_buf_a_bm),
    .up_buf_b_men     (up_buf_b_men),
    .up_buf_b_ren     (up_buf_b_ren),
    .up_buf_b_addr    (up_buf_b_addr),
    .up_buf_b_q       (up_buf_b_q),
    .dn_buf_a_men     (dn_buf_a_men),
    .dn_buf_a_wen     (dn_buf_a_wen),
    .dn_buf_a_addr    (dn_buf_a_addr),
    .dn_buf_a_din     (dn_buf_a_din),
    .dn_buf_a_bm      (dn_buf_a_bm),
    .dn_buf_b_men     (dn_buf_b_men),
    .dn_buf_b_ren     (dn_buf_b_ren),
    .dn_buf_b_addr    (dn_buf_b_addr),
    .dn_buf_b_q       (dn_buf_b_q)
  );

  // fit core
  mmt_fit_core #(
    .LANES (LANES),
    .BANKS (TERM_BANKS)
  ) u_fit_core (
    .clk                     (clk_core),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .up_load_we              (up_load_we),
    .up_load_plane           (up_load_plane),
    .up_load_slot            (up_load_slot),
    .up_load_terms           (up_load_terms),
    .up_load_bank            (up_load_bank),
    .up_fit_bank             (up_fit_bank),
    .dn_load_we              (dn_load_we),
    .dn_load_plane           (dn_load_plane),
    .dn_load_slot            (dn_load_slot),
    .dn_load_terms           (dn_load_terms),
    .dn_load_bank            (dn_load_bank),
    .dn_fit_bank             (dn_fit_bank),
    .fit_ready               (fit_ready),
    .fit_start               (fit_start),
    .fit_tag                 (fit_tag),
    .fit_up_counts           (fit_up_counts),
    .fit_dn_counts           (fit_dn_counts),
    .fit_issue_up            (fit_issue_up),
    .fit_issue_dn            (fit_issue_dn),
    .upbest_valid            (upbest_valid),
    .upbest_tag              (upbest_tag),
    .upbest_found            (upbest_found),
    .upbest_pos              (upbest_pos),
    .upbest_slope            (upbest_slope),
    .result_valid            (result_valid),
    .result_tag              (result_tag),
    .result_found            (result_found),
    .result_quality          (result_quality),
    .result_chi2             (result_chi2),
    .result_pos              (result_pos),
    .result_slope            (result_slope),
    .result_up_slope         (result_up_slope),
    .fits_inc                (fits_inc),
    .fit_idle                (fit_idle),
    .cfg_up_window           (cfg_up_window),
    .cfg_dn_window           (cfg_dn_window),
    .cfg_vertex_window       (cfg_vertex_window),
    .cfg_chi2_cut            (cfg_chi2_cut),
    .cfg_apply_all           (cfg_apply_all),
    .cfg_epoch               (cfg_epoch),
    .a_applied_up_window     (a_applied_up_window),
    .a_applied_dn_window     (a_applied_dn_window),
    .a_applied_vertex_window (a_applied_vertex_window),
    .a_applied_chi2_cut      (a_applied_chi2_cut),
    .a_applied_epoch         (a_applied_epoch)
  );

  // event control, calorimeter matcher and decision
  mmt_back_end #(
    .LANES    (LANES),
    .FIT_TAIL (FIT_TAIL),
    .UP_TAIL  (UP_TAIL),
    .KICK_LAT (KICK_LAT)
  ) u_back_end (
    .clk                     (clk_core),
    .rst_n                   (core_reset_n),
    .tower_valid             (tower_valid),
    .tower_ready             (tower_ready),
    .tower_data              (tower_data),
    .decision_valid          (decision_valid),
    .decision_word           (decision_word),
    .cycle                   (cycle),
    .up_event_valid          (up_event_valid),
    .up_event_wait           (up_event_wait),
    .up_event_number         (up_event_number),
    .up_event_age            (up_event_age),
    .up_event_counts         (up_event_counts),
    .up_event_excess         (up_event_excess),
    .up_event_take           (up_event_take),
    .up_event_discard        (up_event_discard),
    .up_loading              (up_loading),
    .up_begun_event          (up_begun_event),
    .up_begun_known          (up_begun_known),
    .up_stop_en              (up_stop_en),
    .up_stop_event           (up_stop_event),
    .up_stop_known           (up_stop_known),
    .up_stopped              (up_stopped),
    .up_empty                (up_empty),
    .dn_event_valid          (dn_event_valid),
    .dn_event_wait           (dn_event_wait),
    .dn_event_number         (dn_event_number),
    .dn_event_age            (dn_event_age),
    .dn_event_counts         (dn_event_counts),
    .dn_event_excess         (dn_event_excess),
    .dn_event_take           (dn_event_take),
    .dn_event_discard        (dn_event_discard),
    .dn_loading              (dn_loading),
    .dn_begun_event          (dn_begun_event),
    .dn_begun_known          (dn_begun_known),
    .dn_stop_en              (dn_stop_en),
    .dn_stop_event           (dn_stop_event),
    .dn_stop_known           (dn_stop_known),
    .dn_stopped              (dn_stopped),
    .dn_empty                (dn_empty),
    .flush                   (flush),
    .fit_ready               (fit_ready),
    .fit_start               (fit_start),
    .fit_tag                 (fit_tag),
    .fit_up_counts           (fit_up_counts),
    .fit_dn_counts           (fit_dn_counts),
    .fit_issue_up            (fit_issue_up),
    .fit_issue_dn            (fit_issue_dn),
    .upbest_valid            (upbest_valid),
    .upbest_tag              (upbest_tag),
    .upbest_found            (upbest_found),
    .upbest_pos              (upbest_pos),
    .upbest_slope            (upbest_slope),
    .result_valid            (result_valid),
    .result_tag              (result_tag),
    .result_found            (result_found),
    .result_quality          (result_quality),
    .result_chi2             (result_chi2),
    .result_pos              (result_pos),
    .result_slope            (result_slope),
    .result_up_slope         (result_up_slope),
    .fit_idle                (fit_idle),
    .kick_valid              (kick_valid),
    .kick_tag                (kick_tag),
    .kick_inside             (kick_inside),
    .kick_thr                (kick_thr),
    .kick_idle               (kick_idle),
    .cfg_zcal                (cfg_zcal),
    .cfg_tower_origin        (cfg_tower_origin),
    .cfg_tower_shift         (cfg_tower_shift),
    .cfg_mip_lo              (cfg_mip_lo),
    .cfg_mip_hi              (cfg_mip_hi),
    .cfg_apply_all           (cfg_apply_all),
    .cfg_epoch               (cfg_epoch),
    .b2_applied_zcal         (b2_applied_zcal),
    .b2_applied_tower_origin (b2_applied_tower_origin),
    .b2_applied_tower_shift  (b2_applied_tower_shift),
    .b2_applied_mip_lo       (b2_applied_mip_lo),
    .b2_applied_mip_hi       (b2_applied_mip_hi),
    .b2_applied_epoch        (b2_applied_epoch),
    .take_epoch              (take_epoch),
    .set_mismatch            (set_mismatch),
    .block_idle              (block_idle),
    .hold_req                (hold_req),
    .held                    (held),
    .bist_active             (bist_active),
    .hold_pending            (hold_pending),
    .events_inc              (events_inc),
    .triggers_inc            (triggers_inc),
    .overflows_inc           (overflows_inc),
    .realigns_inc            (realigns_inc),
    .tower_errors_inc        (tower_errors_inc),
    .tw_a_men                (tw_a_men),
    .tw_a_wen                (tw_a_wen),
    .tw_a_addr               (tw_a_addr),
    .tw_a_din                (tw_a_din),
    .tw_a_bm                 (tw_a_bm),
    .tw_b_men                (tw_b_men),
    .tw_b_ren                (tw_b_ren),
    .tw_b_addr               (tw_b_addr),
    .tw_b_q                  (tw_b_q)
  );

  // kick unit
  mmt_kick u_kick (
    .clk                     (clk_core),
    .rst_n                   (core_reset_n),
    .upbest_valid            (upbest_valid),
    .upbest_tag              (upbest_tag),
    .upbest_found            (upbest_found),
    .upbest_pos              (upbest_pos),
    .upbest_slope            (upbest_slope),
    .cfg_map_row             (cfg_map_row),
    .cfg_map_col             (cfg_map_col),
    .cfg_kick_scale          (cfg_kick_scale),
    .cfg_apply_all           (cfg_apply_all),
    .cfg_epoch               (cfg_epoch),
    .kick_applied_map_row    (kick_applied_map_row),
    .kick_applied_map_col    (kick_applied_map_col),
    .kick_applied_kick_scale (kick_applied_kick_scale),
    .kick_applied_epoch      (kick_applied_epoch),
    .kick_valid              (kick_valid),
    .kick_tag                (kick_tag),
    .kick_inside             (kick_inside),
    .kick_thr                (kick_thr),
    .kick_idle               (kick_idle),
    .map_cfg_req             (map_cfg_req),
    .map_cfg_we              (map_cfg_we),
    .map_cfg_addr            (map_cfg_addr),
    .map_cfg_wdata           (map_cfg_wdata),
    .map_cfg_bm              (map_cfg_bm),
    .map_cfg_rdata           (map_cfg_rdata),
    .map_men                 (map_men),
    .map_wen                 (map_wen),
    .map_ren                 (map_ren),
    .map_addr                (map_addr),
    .map_din                 (map_din),
    .map_bm                  (map_bm),
    .map_q                   (map_q)
  );

  // configuration
  mmt_axi_slave u_axi_slave (
    .clk         (clk_axi),
    .rst_n       (axi_reset_n),
    .core_active (core_reset_early_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .req_valid   (axi_req_valid),
    .req_tag     (axi_req_tag),
    .req_write   (axi_req_write),
    .req_addr    (axi_req_addr),
    .req_wdata   (axi_req_wdata),
    .req_wstrb   (axi_req_wstrb),
    .resp_tag    (cfg_resp_tag),
    .resp_code   (cfg_resp_code),
    .resp_rdata  (cfg_resp_rdata)
  );

  mmt_config u_config (
    .clk                     (clk_core),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .req_valid               (axi_req_valid),
    .req_tag                 (axi_req_tag),
    .req_write               (axi_req_write),
    .req_addr                (axi_req_addr),
    .req_wdata               (axi_req_wdata),
    .req_wstrb               (axi_req_wstrb),
    .resp_tag                (cfg_resp_tag),
    .resp_code               (cfg_resp_code),
    .resp_rdata              (cfg_resp_rdata),
    .coef_up                 (coef_up),
    .coef_dn                 (coef_dn),
    .coef_next_up            (coef_next_up),
    .coef_next_dn            (coef_next_dn),
    .cfg_up_window           (cfg_up_window),
    .cfg_dn_window           (cfg_dn_window),
    .cfg_vertex_window       (cfg_vertex_window),
    .cfg_chi2_cut            (cfg_chi2_cut),
    .cfg_map_row             (cfg_map_row),
    .cfg_map_col             (cfg_map_col),
    .cfg_kick_scale          (cfg_kick_scale),
    .cfg_zcal                (cfg_zcal),
    .cfg_tower_origin        (cfg_tower_origin),
    .cfg_tower_shift         (cfg_tower_shift),
    .cfg_mip_lo              (cfg_mip_lo),
    .cfg_mip_hi              (cfg_mip_hi),
    .cfg_apply_all           (cfg_apply_all),
    .cfg_epoch               (cfg_epoch),
    .commit_wait             (commit_wait),
    .commit_first            (commit_first),
    .take_epoch              (take_epoch),
    .set_mismatch            (set_mismatch),
    .a_applied_up_window     (a_applied_up_window),
    .a_applied_dn_window     (a_applied_dn_window),
    .a_applied_vertex_window (a_applied_vertex_window),
    .a_applied_chi2_cut      (a_applied_chi2_cut),
    .a_applied_epoch         (a_applied_epoch),
    .b2_applied_zcal         (b2_applied_zcal),
    .b2_applied_tower_origin (b2_applied_tower_origin),
    .b2_applied_tower_shift  (b2_applied_tower_shift),
    .b2_applied_mip_lo       (b2_applied_mip_lo),
    .b2_applied_mip_hi       (b2_applied_mip_hi),
    .b2_applied_epoch        (b2_applied_epoch),
    .kick_applied_map_row    (kick_applied_map_row),
    .kick_applied_map_col    (kick_applied_map_col),
    .kick_applied_kick_scale (kick_applied_kick_scale),
    .kick_applied_epoch      (kick_applied_epoch),
    .up_old_count            (up_old_count),
    .dn_old_count            (dn_old_count),
    .block_idle              (block_idle),
    .hold_req                (hold_req),
    .hold_request            (hold_request),
    .held                    (held),
    .hold_pending            (hold_pending),
    .bist_active             (bist_active),
    .bist_guard              (bist_guard),
    .bist_hold               (bist_hold),
    .events_inc              (events_inc),
    .triggers_inc            (triggers_inc),
    .overflows_inc           (overflows_inc),
    .realigns_inc            (realigns_inc),
    .tower_errors_inc        (tower_errors_inc),
    .up_masked_inc           (up_masked_inc),
    .dn_masked_inc           (dn_masked_inc),
    .up_excess_inc           (up_excess_inc),
    .dn_excess_inc           (dn_excess_inc),
    .fits_inc                (fits_inc),
    .mask_cfg_req            (mask_cfg_req),
    .mask_cfg_we             (mask_cfg_we),
    .mask_cfg_addr           (mask_cfg_addr),
    .mask_cfg_wdata          (mask_cfg_wdata),
    .mask_cfg_bm             (mask_cfg_bm),
    .mask_cfg_rdata          (mask_cfg_rdata),
    .map_cfg_req             (map_cfg_req),
    .map_cfg_we              (map_cfg_we),
    .map_cfg_addr            (map_cfg_addr),
    .map_cfg_wdata           (map_cfg_wdata),
    .map_cfg_bm              (map_cfg_bm),
    .map_cfg_rdata           (map_cfg_rdata),
    .cfg_mem_busy            (cfg_mem_busy)
  );

  // bist access
  assign port_q[0] = mask_q;
  assign port_q[1] = map_q[0];
  assign port_q[2] = map_q[1];
  assign port_q[3] = map_q[2];
  assign port_q[4] = map_q[3];
  assign port_q[5] = up_buf_a_q;
  assign port_q[6] = dn_buf_a_q;
  assign port_q[7] = tw_a_q;
  assign port_q[8] = up_buf_b_q;
  assign port_q[9] = dn_buf_b_q;
  assign port_q[10] = tw_b_q;

  mmt_bist u_bist (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_dout     (bist_dout),
    .held          (held),
    .hold_request  (hold_request),
    .cfg_mem_busy  (cfg_mem_busy),
    .bist_active   (bist_active),
    .bist_guard    (bist_guard),
    .bist_hold     (bist_hold),
    .macro_bist_en (macro_bist_en),
    .port_men      (port_bist_men),
    .port_wen      (shared_bist_wen),
    .port_ren      (shared_bist_ren),
    .port_addr     (shared_bist_addr),
    .port_din      (shared_bist_din),
    .port_bm       (shared_bist_bm),
    .port_q        (port_q)
  );

  // readout bus stages
  mmt_readout u_readout (
    .clk    (clk_ro),
    .rst_n  (ro_reset_n),
    .ro_in  (ro_in),
    .ro_out (ro_out)
  );

  // memories
  mmt_sram_1p u_strip_mask (
    .clk       (clk_core),
    .men       (mask_men_gated),
    .wen       (mask_wen),
    .ren       (mask_ren),
    .addr      (mask_addr),
    .din       (mask_din),
    .bm        (mask_bm),
    .q         (mask_q),
    .bist_en   (macro_bist_en),
    .bist_men  (port_bist_men_gated[0]),
    .bist_wen  (shared_bist_wen),
    .bist_ren  (shared_bist_ren),
    .bist_addr (shared_bist_addr),
    .bist_din  (shared_bist_din),
    .bist_bm   (shared_bist_bm)
  );

  mmt_sram_1p u_map_bank0 (
    .clk       (clk_core),
    .men       (map_men_gated[0]),
    .wen       (map_wen[0]),
    .ren       (map_ren[0]),
    .addr      (map_addr[0]),
    .din       (map_din),
    .bm        (map_bm),
    .q         (map_q[0]),
    .bist_en   (macro_bist_en),
    .bist_men  (port_bist_men_gated[1]),
    .bist_wen  (shared_bist_wen),
    .bist_ren  (shared_bist_ren),
    .bist_addr (shared_bist_addr),
    .bist_din  (shared_bist_din),
    .bist_bm   (shared_bist_bm)
  );

  mmt_sram_1p u_map_bank1 (
    .clk       (clk_core),
    .men       (map_men_gated[1]),
    .wen       (map_wen[1]),
    .ren       (map_ren[1]),
    .addr      (map_addr[1]),
    .din       (map_din),
    .bm        (map_bm),
    .q         (map_q[1]),
    .bist_en   (macro_bist_en),
    .bist_men  (port_bist_men_gated[2]),
    .bist_wen  (shared_bist_wen),
    .bist_ren  (shared_bist_ren),
    .bist_addr (shared_bist_addr),
    .bist_din  (shared_bist_din),
    .bist_bm   (shared_bist_bm)
  );

  mmt_sram_1p u_map_bank2 (
    .clk       (clk_core),
    .men       (map_men_gated[2]),
    .wen       (map_wen[2]),
    .ren       (map_ren[2]),
    .addr      (map_addr[2]),
    .din       (map_din),
    .bm        (map_bm),
    .q         (map_q[2]),
    .bist_en   (macro_bist_en),
    .bist_men  (port_bist_men_gated[3]),
    .bist_wen  (shared_bist_wen),
    .bist_ren  (shared_bist_ren),
    .bist_addr (shared_bist_addr),
    .bist_din  (shared_bist_din),
    .bist_bm   (shared_bist_bm)
  );

  mmt_sram_1p u_map_bank3 (
    .clk       (clk_core),
    .men       (map_men_gated[3]),
    .wen       (map_wen[3]),
    .ren       (map_ren[3]),
    .addr      (map_addr[3]),
    .din       (map_din),
    .bm        (map_bm),
    .q         (map_q[3]),
    .bist_en   (macro_bist_en),
    .bist_men  (port_bist_men_gated[4]),
    .bist_wen  (shared_bist_wen),
    .bist_ren  (shared_bist_ren),
    .bist_addr (shared_bist_addr),
    .bist_din  (shared_bist_din),
    .bist_bm   (shared_bist_bm)
  );

  // Port A of each two-port macro only writes and port B only reads, so
  // the unused controls are tied off; BIST uses both ports.
  mmt_sram_2p u_hit_buf_up (
    .clk         (clk_core),
    .a_men       (up_buf_a_men_gated),
    .a_wen       (up_buf_a_wen),
    .a_ren       (1'b0),
    .a_addr      (up_buf_a_addr),
    .a_din       (up_buf_a_din),
    .a_bm        (up_buf_a_bm),
    .a_q         (up_buf_a_q),
    .a_bist_en   (macro_bist_en),
    .a_bist_men  (port_bist_men_gated[5]),
    .a_bist_wen  (shared_bist_wen),
    .a_bist_ren  (shared_bist_ren),
    .a_bist_addr (shared_bist_addr),
    .a_bist_din  (shared_bist_din),
    .a_bist_bm   (shared_bist_bm),
    .b_men       (up_buf_b_men_gated),
    .b_wen       (1'b0),
    .b_ren       (up_buf_b_ren),
    .b_addr      (up_buf_b_addr),
    .b_din       (32'b0),
    .b_bm        (32'b0),
    .b_q         (up_buf_b_q),
    .b_bist_en   (macro_bist_en),
    .b_bist_men  (port_bist_men_gated[8]),
    .b_bist_wen  (shared_bist_wen),
    .b_bist_ren  (shared_bist_ren),
    .b_bist_addr (shared_bist_addr),
    .b_bist_din  (shared_bist_din),
    .b_bist_bm   (shared_bist_bm)
  );

  mmt_sram_2p u_hit_buf_dn (
    .clk         (clk_core),
    .a_men       (dn_buf_a_men_gated),
    .a_wen       (dn_buf_a_wen),
    .a_ren       (1'b0),
    .a_addr      (dn_buf_a_addr),
    .a_din       (dn_buf_a_din),
    .a_bm        (dn_buf_a_bm),
    .a_q         (dn_buf_a_q),
    .a_bist_en   (macro_bist_en),
    .a_bist_men  (port_bist_men_gated[6]),
    .a_bist_wen  (shared_bist_wen),
    .a_bist_ren  (shared_bist_ren),
    .a_bist_addr (shared_bist_addr),
    .a_bist_din  (shared_bist_din),
    .a_bist_bm   (shared_bist_bm),
    .b_men       (dn_buf_b_men_gated),
    .b_wen       (1'b0),
    .b_ren       (dn_buf_b_ren),
    .b_addr      (dn_buf_b_addr),
    .b_din       (32'b0),
    .b_bm        (32'b0),
    .b_q         (dn_buf_b_q),
    .b_bist_en   (macro_bist_en),
    .b_bist_men  (port_bist_men_gated[9]),
    .b_bist_wen  (shared_bist_wen),
    .b_bist_ren  (shared_bist_ren),
    .b_bist_addr (shared_bist_addr),
    .b_bist_din  (shared_bist_din),
    .b_bist_bm   (shared_bist_bm)
  );

  mmt_sram_2p u_tower_buf (
    .clk         (clk_core),
    .a_men       (tw_a_men_gated),
    .a_wen       (tw_a_wen),
    .a_ren       (1'b0),
    .a_addr      (tw_a_addr),
    .a_din       (tw_a_din),
    .a_bm        (tw_a_bm),
    .a_q         (tw_a_q),
    .a_bist_en   (macro_bist_en),
    .a_bist_men  (port_bist_men_gated[7]),
    .a_bist_wen  (shared_bist_wen),
    .a_bist_ren  (shared_bist_ren),
    .a_bist_addr (shared_bist_addr),
    .a_bist_din  (shared_bist_din),
    .a_bist_bm   (shared_bist_bm),
    .b_men       (tw_b_men_gated),
    .b_wen       (1'b0),
    .b_ren       (tw_b_ren),
    .b_addr      (tw_b_addr),
    .b_din       (32'b0),
    .b_bm        (32'b0),
    .b_q         (tw_b_q),
    .b_bist_en   (macro_bist_en),
    .b_bist_men  (port_bist_men_gated[10]),
    .b_bist_wen  (shared_bist_wen),
    .b_bist_ren  (shared_bist_ren),
    .b_bist_addr (shared_bist_addr),
    .b_bist_din  (shared_bist_din),
    .b_bist_bm   (shared_bist_bm)
  );

endmodule
