module mmt_hit_front #(
  parameter int BANKS = 5,
  localparam int BW = $clog2(BANKS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hit_up_valid,
  output logic          hit_up_ready,
  input  logic [31:0]   hit_up_data,
  input  logic          hit_dn_valid,
  output logic          hit_dn_ready,
  input  logic [31:0]   hit_dn_data,
  input  logic [9:0]    cycle,
  input  logic [1199:0] coef_up,
  input  logic [1199:0] coef_dn,
  input  logic [1199:0] coef_next_up,
  input  logic [1199:0] coef_next_dn,
  input  logic          commit_wait,
  input  logic          commit_first,
  output logic [4:0]    up_old_count,
  output logic [4:0]    dn_old_count,
  output logic          up_load_we,
  output logic [1:0]    up_load_plane,
  output logic          up_load_slot,
  output logic [65:0]   up_load_terms,
  output logic [BW-1:0] up_load_bank,
  output logic [BW-1:0] up_fit_bank,
  output logic          dn_load_we,
  output logic [1:0]    dn_load_plane,
  output logic [1:0]    dn_load_slot,
  output logic [65:0]   dn_load_terms,
  output logic [BW-1:0] dn_load_bank,
  output logic [BW-1:0] dn_fit_bank,
  output logic          up_event_valid,
  output logic [4:0]    up_event_wait,
  output logic [7:0]    up_event_number,
  output logic [9:0]    up_event_age,
  output logic [7:0]    up_event_counts,
  output logic          up_event_excess,
  input  logic          up_event_take,
  input  logic          up_event_discard,
  output logic          up_loading,
  output logic [7:0]    up_begun_event,
  output logic          up_begun_known,
  input  logic          up_stop_en,
  input  logic [7:0]    up_stop_event,
  input  logic          up_stop_known,
  output logic          up_stopped,
  output logic          up_empty,
  output logic          dn_event_valid,
  output logic [4:0]    dn_event_wait,
  output logic [7:0]    dn_event_number,
  output logic [9:0]    dn_event_age,
  output logic [11:0]   dn_event_counts,
  output logic          dn_event_excess,
  input  logic          dn_event_take,
  input  logic          dn_event_discard,
  output logic          dn_loading,
  output logic [7:0]    dn_begun_event,
  output logic          dn_begun_known,
  input  logic          dn_stop_en,
  input  logic [7:0]    dn_stop_event,
  input  logic          dn_stop_known,
  output logic          dn_stopped,
  output logic          dn_empty,
  input  logic          flush,
  output logic          up_masked_inc,
  output logic          up_excess_inc,
  output logic          dn_masked_inc,
  output logic          dn_excess_inc,
  input  logic          mask_cfg_req,
  input  logic          mask_cfg_we,
  input  logic [7:0]    mask_cfg_addr,
  input  logic [31:0]   mask_cfg_wdata,
  input  logic [31:0]   mask_cfg_bm,
  output logic [31:0]   mask_cfg_rdata,
  output logic          mask_men,
  output logic          mask_wen,
  output logic          mask_ren,
  output logic [7:0]    mask_addr,
  output logic [31:0]   mask_din,
  output logic [31:0]   mask_bm,
  input  logic [31:0]   mask_q,
  output logic          up_buf_a_men,
  output logic          up_buf_a_wen,
  output logic [7:0]    up_buf_a_addr,
  output logic [31:0]   up_buf_a_din,
  output logic [31:0]   up_buf_a_bm,
  output logic          up_buf_b_men,
  output logic          up_buf_b_ren,
  output logic [7:0]    up_buf_b_addr,
  input  logic [31:0]   up_buf_b_q,
  output logic          dn_buf_a_men,
  output logic          dn_buf_a_wen,
  output logic [7:0]    dn_buf_a_addr,
  output logic [31:0]   dn_buf_a_din,
  output logic [31:0]   dn_buf_a_bm,
  output logic          dn_buf_b_men,
  output logic          dn_buf_b_ren,
  output logic [7:0]    dn_buf_b_addr,
  input  logic [31:0]   dn_buf_b_q
);

  localparam int UP_DW = 27;
  localparam int DN_DW = 31;

  // shared strip mask
  logic        up_mask_request;
  logic [7:0]  up_mask_address;
  logic        up_mask_grant;
  logic        dn_mask_request;
  logic [7:0]  dn_mask_address;
  logic        dn_mask_grant;
  logic [31:0] lookup_word;

  mmt_mask_lookup u_mask_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .up_request     (up_mask_request),
    .up_address     (up_mask_address),
    .up_grant       (up_mask_grant),
    .dn_request     (dn_mask_request),
    .dn_address     (dn_mask_address),
    .dn_grant       (dn_mask_grant),
    .mask_cfg_req   (mask_cfg_req),
    .mask_cfg_we    (mask_cfg_we),
    .mask_cfg_addr  (mask_cfg_addr),
    .mask_cfg_wdata (mask_cfg_wdata),
    .mask_cfg_bm    (mask_cfg_bm),
    .mask_cfg_rdata (mask_cfg_rdata),
    .mask_men       (mask_men),
    .mask_wen       (mask_wen),
    .mask_ren       (mask_ren),
    .mask_addr      (mask_addr),
    .mask_din       (mask_din),
    .mask_bm        (mask_bm),
    .mask_q         (mask_q),
    .lookup_word    (lookup_word)
  );

  // Stamps are kept modulo 1,024 cycles. Three cycles before each half of
  // the count begins, queued stamps of the other half are marked stale, so a
  // marked stamp is at least 511 cycles old and an unmarked one at most
  // 1,021.
  logic stale_mark;
  logic stale_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_mark <= 1'b0;
      stale_half <= 1'b0;
    end else begin
      stale_mark <= cycle[8:0] == 9'd508;
      stale_half <= !cycle[9];
    end
  end

  // upstream stream
  logic             up_commit;
  logic [1:0]       up_commit_plane;
  logic             up_commit_slot;
  logic [11:0]      up_commit_position;
  logic [7:0]       up_write_pointer;
  logic             up_desc_push;
  logic [UP_DW-1:0] up_desc_data;
  logic             up_desc_pop;
  logic             up_head_valid;
  logic [UP_DW-1:0] up_head_data;
  logic             up_head_stale;
  logic [4:0]       up_load_offset;
  logic             up_load_valid;
  logic [UP_DW-1:0] up_load_data;
  logic [7:0]      up_ingest_counts;
  logic             up_release;
  logic [4:0]       up_release_hits;
  logic             up_busy;

  mmt_hit_ingest #(
    .SIDE (0)
  ) u_ingest_up (
    .clk             (clk),
    .rst_n           (rst_n),
    .hit_valid       (hit_up_valid),
    .hit_ready       (hit_up_ready),
    .hit_data        (hit_up_data),
    .cycle           (cycle),
    .stop_en         (up_stop_en),
    .stop_event      (up_stop_event),
    .stop_known      (up_stop_known),
    .flush           (flush),
    .stopped         (up_stopped),
    .begun_event     (up_begun_event),
    .begun_known     (up_begun_known),
    .mask_request    (up_mask_request),
    .mask_address    (up_mask_address),
    .mask_grant      (up_mask_grant),
    .lookup_word     (lookup_word),
    .buf_a_men       (up_buf_a_men),
    .buf_a_wen       (up_buf_a_wen),
    .buf_a_addr      (up_buf_a_addr),
    .buf_a_din       (up_buf_a_din),
    .buf_a_bm        (up_buf_a_bm),
    .commit          (up_commit),
    .commit_plane    (up_commit_plane),
    .commit_slot     (up_commit_slot),
    .commit_position (up_commit_position),
    .write_pointer   (up_write_pointer),
    .desc_push       (up_desc_push),
    .desc_data       (up_desc_data),
    .event_counts    (up_ingest_counts),
    .desc_pop        (up_release),
    .release_event   (up_release),
    .release_hits    (up_release_hits),
    .masked_inc      (up_masked_inc),
    .excess_inc      (up_excess_inc),
    .busy            (up_busy)
  );

  mmt_descriptor_fifo #(
    .WIDTH (UP_DW)
  ) u_descriptors_up (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .push        (up_desc_push),
    .push_data   (up_desc_data),
    .pop         (up_desc_pop),
    .stale_mark  (stale_mark),
    .stale_half  (stale_half),
    .head_valid  (up_head_valid),
    .head_data   (up_head_data),
    .head_stale  (up_head_stale),
    .load_offset (up_load_offset),
    .load_valid  (up_load_valid),
    .load_data   (up_load_data)
  );

  mmt_hit_loader #(
    .SIDE  (0),
    .BANKS (BANKS)
  ) u_loader_up (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .cycle           (cycle),
    .coefficients      (coef_up),
    .coefficients_next (coef_next_up),
    .commit_wait       (commit_wait),
    .commit_first      (commit_first),
    .old_other         (dn_old_count),
    .old_count         (up_old_count),
    .commit          (up_commit),
    .commit_plane    (up_commit_plane),
    .commit_slot     (up_commit_slot),
    .commit_position (up_commit_position),
    .write_pointer   (up_write_pointer),
    .ingest_counts   (up_ingest_counts),
    .desc_push       (up_desc_push),
    .head_valid      (up_head_valid),
    .head_data       (up_head_data),
    .head_stale      (up_head_stale),
    .load_offset     (up_load_offset),
    .load_valid      (up_load_valid),
    .load_data       (up_load_data),
    .desc_pop        (up_desc_pop),
    .release_event   (up_release),
    .release_hits    (up_release_hits),
    .buf_b_men       (up_buf_b_men),
    .buf_b_ren       (up_buf_b_ren),
    .buf_b_addr      (up_buf_b_addr),
    .buf_b_q         (up_buf_b_q),
    .load_we         (up_load_we),
    .load_plane      (up_load_plane),
    .load_slot       (up_load_slot),
    .load_terms      (up_load_terms),
    .load_bank       (up_load_bank),
    .fit_bank        (up_fit_bank),
    .event_valid     (up_event_valid),
    .event_wait      (up_event_wait),
    .event_number    (up_event_number),
    .event_age       (up_event_age),
    .event_counts    (up_event_counts),
    .event_excess    (up_event_excess),
    .event_take      (up_event_take),
    .event_discard   (up_event_discard)
  );

  assign up_loading = up_busy || up_head_valid;
  assign up_empty   = !up_loading && !up_event_valid;

  // downstream stream
  logic             dn_commit;
  logic [1:0]       dn_commit_plane;
  logic [1:0]       dn_commit_slot;
  logic [11:0]      dn_commit_position;
  logic [7:0]       dn_write_pointer;
  logic             dn_desc_push;
  logic [DN_DW-1:0] dn_desc_data;
  logic             dn_desc_pop;
  logic             dn_head_valid;
  logic [DN_DW-1:0] dn_head_data;
  logic             dn_head_stale;
  logic [4:0]       dn_load_offset;
  logic             dn_load_valid;
  logic [DN_DW-1:0] dn_load_data;
  logic [11:0]      dn_ingest_counts;
  logic             dn_release;
  logic [4:0]       dn_release_hits;
  logic             dn_busy;

  mmt_hit_ingest #(
    .SIDE (1)
  ) u_ingest_dn (
    .clk             (clk),
    .rst_n           (rst_n),
    .hit_valid       (hit_dn_valid),
    .hit_ready       (hit_dn_ready),
    .hit_data        (hit_dn_data),
    .cycle           (cycle),
    .stop_en         (dn_stop_en),
    .stop_event      (dn_stop_event),
    .stop_known      (dn_stop_known),
    .flush           (flush),
    .stopped         (dn_stopped),
    .begun_event     (dn_begun_event),
    .begun_known     (dn_begun_known),
    .mask_request    (dn_mask_request),
    .mask_address    (dn_mask_address),
    .mask_grant      (dn_mask_grant),
    .lookup_word     (lookup_word),
    .buf_a_men       (dn_buf_a_men),
    .buf_a_wen       (dn_buf_a_wen),
    .buf_a_addr      (dn_buf_a_addr),
    .buf_a_din       (dn_buf_a_din),
    .buf_a_bm        (dn_buf_a_bm),
    .commit          (dn_commit),
    .commit_plane    (dn_commit_plane),
    .commit_slot     (dn_commit_slot),
    .commit_position (dn_commit_position),
    .write_pointer   (dn_write_pointer),
    .desc_push       (dn_desc_push),
    .desc_data       (dn_desc_data),
    .event_counts    (dn_ingest_counts),
    .desc_pop        (dn_release),
    .release_event   (dn_release),
    .release_hits    (dn_release_hits),
    .masked_inc      (dn_masked_inc),
    .excess_inc      (dn_excess_inc),
    .busy            (dn_busy)
  );

  mmt_descriptor_fifo #(
    .WIDTH (DN_DW)
  ) u_descriptors_dn (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .push        (dn_desc_push),
    .push_data   (dn_desc_data),
    .pop         (dn_desc_pop),
    .stale_mark  (stale_mark),
    .stale_half  (stale_half),
    .head_valid  (dn_head_valid),
    .head_data   (dn_head_data),
    .head_stale  (dn_head_stale),
    .load_offset (dn_load_offset),
    .load_valid  (dn_load_valid),
    .load_data   (dn_load_data)
  );

  mmt_hit_loader #(
    .SIDE  (1),
    .BANKS (BANKS)
  ) u_loader_dn (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .cycle           (cycle),
    .coefficients      (coef_dn),
    .coefficients_next (coef_next_dn),
    .commit_wait       (commit_wait),
    .commit_first      (commit_first),
    .old_other         (up_old_count),
    .old_count         (dn_old_count),
    .commit          (dn_commit),
    .commit_plane    (dn_commit_plane),
    .commit_slot     (dn_commit_slot),
    .commit_position (dn_commit_position),
    .write_pointer   (dn_write_pointer),
    .ingest_counts   (dn_ingest_counts),
    .desc_push       (dn_desc_push),
    .head_valid      (dn_head_valid),
    .head_data       (dn_head_data),
    .head_stale      (dn_head_stale),
    .load_offset     (dn_load_offset),
    .load_valid      (dn_load_valid),
    .load_data       (dn_load_data),
    .desc_pop        (dn_desc_pop),
    .release_event   (dn_release),
    .release_hits    (dn_release_hits),
    .buf_b_men       (dn_buf_b_men),
    .buf_b_ren       (dn_buf_b_ren),
    .buf_b_addr      (dn_buf_b_addr),
    .buf_b_q         (dn_buf_b_q),
    .load_we         (dn_load_we),
    .load_plane      (dn_load_plane),
    .load_slot       (dn_load_slot),
    .load_terms      (dn_load_terms),
    .load_bank       (dn_load_bank),
    .fit_bank        (dn_fit_bank),
    .event_valid     (dn_event_valid),
    .event_wait      (dn_event_wait),
    .event_number    (dn_event_number),
    .event_age       (dn_event_age),
    .event_counts    (dn_event_counts),
    .event_excess    (dn_event_excess),
    .event_take      (dn_event_take),
    .event_discard   (dn_event_discard)
  );

  assign dn_loading = dn_busy || dn_head_valid;
  assign dn_empty   = !dn_loading && !dn_event_valid;

endmodule
