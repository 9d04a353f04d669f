module mmt_back_end #(
  parameter int LANES = 6,
  parameter int FIT_TAIL = 11,
  parameter int UP_TAIL = 10,
  parameter int KICK_LAT = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tower_valid,
  output logic        tower_ready,
  input  logic [31:0] tower_data,
  output logic        decision_valid,
  output logic [39:0] decision_word,
  output logic [9:0]  cycle,

  input  logic        up_event_valid,
  input  logic [4:0]  up_event_wait,
  input  logic [7:0]  up_event_number,
  input  logic [9:0]  up_event_age,
  input  logic [7:0]  up_event_counts,
  input  logic        up_event_excess,
  output logic        up_event_take,
  output logic        up_event_discard,
  input  logic        up_loading,
  input  logic [7:0]  up_begun_event,
  input  logic        up_begun_known,
  output logic        up_stop_en,
  output logic [7:0]  up_stop_event,
  output logic        up_stop_known,
  input  logic        up_stopped,
  input  logic        up_empty,
  input  logic        dn_event_valid,
  input  logic [4:0]  dn_event_wait,
  input  logic [7:0]  dn_event_number,
  input  logic [9:0]  dn_event_age,
  input  logic [11:0] dn_event_counts,
  input  logic        dn_event_excess,
  output logic        dn_event_take,
  output logic        dn_event_discard,
  input  logic        dn_loading,
  input  logic [7:0]  dn_begun_event,
  input  logic        dn_begun_known,
  output logic        dn_stop_en,
  output logic [7:0]  dn_stop_event,
  output logic        dn_stop_known,
  input  logic        dn_stopped,
  input  logic        dn_empty,
  output logic        flush,

  input  logic        fit_ready,
  output logic        fit_start,
  output logic [8:0]  fit_tag,
  output logic [7:0]  fit_up_counts,
  output logic [11:0] fit_dn_counts,
  output logic [3:0]  fit_issue_up,
  output logic [5:0]  fit_issue_dn,
  // upstream best goes to the kick unit, not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        upbest_valid,
  input  logic [8:0]  upbest_tag,
  input  logic        upbest_found,
  input  logic [12:0] upbest_pos,
  input  logic [12:0] upbest_slope,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  result_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        result_found,
  input  logic [1:0]  result_quality,
  input  logic [18:0] result_chi2,
  input  logic [12:0] result_pos,
  input  logic [12:0] result_slope,
  input  logic [12:0] result_up_slope,
  input  logic        fit_idle,

  input  logic        kick_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  kick_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        kick_inside,
  input  logic [19:0] kick_thr,
  input  logic        kick_idle,

  input  logic [9:0]  cfg_zcal,
  input  logic [15:0] cfg_tower_origin,
  input  logic [3:0]  cfg_tower_shift,
  input  logic [11:0] cfg_mip_lo,
  input  logic [11:0] cfg_mip_hi,
  input  logic        cfg_apply_all,
  input  logic        cfg_epoch,
  input  logic        take_epoch,
  input  logic        set_mismatch,
  output logic [9:0]  b2_applied_zcal,
  output logic [15:0] b2_applied_tower_origin,
  output logic [3:0]  b2_applied_tower_shift,
  output logic [11:0] b2_applied_mip_lo,
  output logic [11:0] b2_applied_mip_hi,
  output logic        b2_applied_epoch,
  output logic        block_idle,
  input  logic        hold_req,
  output logic        held,
  input  logic        bist_active,
  output logic        hold_pending,
  output logic        events_inc,
  output logic        triggers_inc,
  output logic        overflows_inc,
  output logic        realigns_inc,
  output logic [2:0]  tower_errors_inc,

  output logic        tw_a_men,
  output logic        tw_a_wen,
  output logic [7:0]  tw_a_addr,
  output logic [31:0] tw_a_din,
  output logic [31:0] tw_a_bm,
  output logic        tw_b_men,
  output logic        tw_b_ren,
  output logic [7:0]  tw_b_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] tw_b_q
  /* verilator lint_on UNUSEDSIGNAL */
);

  // cycles from the later of result_valid and kick_valid to decision_valid
  localparam int BACK_LAT = 6;

  logic       tw_stop_en;
  logic [7:0] tw_stop_event;
  logic       tw_stop_known;
  logic [7:0] tw_begun_event;
  logic       tw_begun_known;
  logic       tw_stopped;

  logic       ticket_valid;
  logic       ticket_fit;
  logic       ticket_overflow;
  logic       ticket_realign;
  logic [8:0] ticket_tag;
  logic       ticket_excess;
  logic [9:0] ticket_age;
  logic       ticket_pop;
  logic       matcher_idle;

  logic       slot_valid;
  logic [7:0] slot_base;
  logic       slot_complete;
  logic       slot_match;
  logic       slot_behind;
  logic       slot_good;
  logic [6:0] slot_age;
  logic       slot_pop;
  logic       tw_halt;

  logic        out_valid;
  logic [7:0]  out_event;
  logic        out_candidate;
  logic        out_kick;
  logic        out_mip;
  logic [1:0]  out_quality;
  logic        out_overflow;
  logic        out_realign;
  logic        out_tower_error;
  logic        out_excess;
  logic        out_epoch;
  logic [5:0]  out_tower;
  logic [14:0] out_chi2;
  logic        slot_discard;
  logic [2:0]  discard_count;

  mmt_event_control #(
    .LANES    (LANES),
    .FIT_TAIL (FIT_TAIL),
    .UP_TAIL  (UP_TAIL),
    .KICK_LAT (KICK_LAT),
    .BACK_LAT (BACK_LAT)
  ) u_event_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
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
    .dn_stopped       (dn_stopped),
    .dn_empty         (dn_empty),
    .flush            (flush),
    .tw_begun_event   (tw_begun_event),
    .tw_begun_known   (tw_begun_known),
    .tw_stopped       (tw_stopped),
    .tw_stop_en       (tw_stop_en),
    .tw_stop_event    (tw_stop_event),
    .tw_stop_known    (tw_stop_known),
    .fit_ready        (fit_ready),
    .fit_start        (fit_start),
    .fit_tag          (fit_tag),
    .fit_up_counts    (fit_up_counts),
    .fit_dn_counts    (fit_dn_counts),
    .fit_issue_up     (fit_issue_up),
    .fit_issue_dn     (fit_issue_dn),
    .fit_idle         (fit_idle),
    .kick_idle        (kick_idle),
    .take_epoch       (take_epoch),
    .set_mismatch     (set_mismatch),
    .block_idle       (block_idle),
    .hold_req         (hold_req),
    .held             (held),
    .hold_pending     (hold_pending),
    .ticket_valid     (ticket_valid),
    .ticket_fit       (ticket_fit),
    .ticket_overflow  (ticket_overflow),
    .ticket_realign   (ticket_realign),
    .ticket_tag       (ticket_tag),
    .ticket_excess    (ticket_excess),
    .ticket_age       (ticket_age),
    .ticket_pop       (ticket_pop),
    .matcher_idle     (matcher_idle)
  );

  // a hold does not wait for the tower stream once the hit side has drained
  assign tw_halt = up_stopped && dn_stopped && block_idle;

  mmt_tower_ingest u_tower_ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .tower_valid   (tower_valid),
    .tower_ready   (tower_ready),
    .tower_data    (tower_data),
    .tw_a_men      (tw_a_men),
    .tw_a_wen      (tw_a_wen),
    .tw_a_addr     (tw_a_addr),
    .tw_a_din      (tw_a_din),
    .tw_a_bm       (tw_a_bm),
    .stop_en       (tw_stop_en),
    .stop_event    (tw_stop_event),
    .stop_known    (tw_stop_known),
    .flush         (flush),
    .halt          (tw_halt),
    .bist_active   (bist_active),
    .begun_event   (tw_begun_event),
    .begun_known   (tw_begun_known),
    .stopped       (tw_stopped),
    .slot_valid    (slot_valid),
    .slot_base     (slot_base),
    .slot_complete (slot_complete),
    .slot_match    (slot_match),
    .slot_good     (slot_good),
    .slot_age      (slot_age),
    .head_behind   (slot_behind),
    .slot_pop      (slot_pop),
    .slot_discard  (slot_discard),
    .ticket_number (ticket_tag[7:0]),
    .discard_count (discard_count)
  );

  mmt_calo_matcher u_calo_matcher (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .result_valid            (result_valid),
    .result_epoch            (result_tag[8]),
    .result_found            (result_found),
    .result_quality          (result_quality),
    .result_chi2             (result_chi2),
    .result_pos              (result_pos),
    .result_slope            (result_slope),
    .result_up_slope         (result_up_slope),
    .kick_valid              (kick_valid),
    .kick_inside             (kick_inside),
    .kick_thr                (kick_thr),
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
    .ticket_valid            (ticket_valid),
    .ticket_fit              (ticket_fit),
    .ticket_overflow         (ticket_overflow),
    .ticket_realign          (ticket_realign),
    .ticket_tag              (ticket_tag),
    .ticket_excess           (ticket_excess),
    .ticket_age              (ticket_age),
    .ticket_pop              (ticket_pop),
    .slot_valid              (slot_valid),
    .slot_base               (slot_base),
    .slot_complete           (slot_complete),
    .slot_match              (slot_match),
    .slot_good               (slot_good),
    .slot_age                (slot_age),
    .slot_behind             (slot_behind),
    .slot_pop                (slot_pop),
    .slot_discard            (slot_discard),
    .tw_b_men                (tw_b_men),
    .tw_b_ren                (tw_b_ren),
    .tw_b_addr               (tw_b_addr),
    .tw_b_energy             (tw_b_q[11:0]),
    .out_valid               (out_valid),
    .out_event               (out_event),
    .out_candidate           (out_candidate),
    .out_kick                (out_kick),
    .out_mip                 (out_mip),
    .out_quality             (out_quality),
    .out_overflow            (out_overflow),
    .out_realign             (out_realign),
    .out_tower_error         (out_tower_error),
    .out_excess              (out_excess),
    .out_epoch               (out_epoch),
    .out_tower               (out_tower),
    .out_chi2                (out_chi2),
    .matcher_idle            (matcher_idle)
  );

  mmt_decision_out u_decision_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (out_valid),
    .in_event         (out_event),
    .in_candidate     (out_candidate),
    .in_kick          (out_kick),
    .in_mip           (out_mip),
    .in_quality       (out_quality),
    .in_overflow      (out_overflow),
    .in_realign       (out_realign),
    .in_tower_error   (out_tower_error),
    .in_excess        (out_excess),
    .in_epoch         (out_epoch),
    .in_tower         (out_tower),
    .in_chi2          (out_chi2),
    .in_discard       (discard_count),
    .decision_valid   (decision_valid),
    .decision_word    (decision_word),
    .events_inc       (events_inc),
    .triggers_inc     (triggers_inc),
    .overflows_inc    (overflows_inc),
    .realigns_inc     (realigns_inc),
    .tower_errors_inc (tower_errors_inc)
  );

  assign up_stop_known = tw_stop_known;
  assign dn_stop_known = tw_stop_known;

endmodule
