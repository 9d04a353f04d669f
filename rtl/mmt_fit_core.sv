module mmt_fit_core #(
  parameter int LANES = 6,
  parameter int BANKS = 5,
  localparam int BW = $clog2(BANKS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        up_load_we,
  input  logic [1:0]  up_load_plane,
  input  logic        up_load_slot,
  input  logic [65:0] up_load_terms,
  input  logic [BW-1:0] up_load_bank,
  input  logic [BW-1:0] up_fit_bank,
  input  logic        dn_load_we,
  input  logic [1:0]  dn_load_plane,
  input  logic [1:0]  dn_load_slot,
  input  logic [65:0] dn_load_terms,
  input  logic [BW-1:0] dn_load_bank,
  input  logic [BW-1:0] dn_fit_bank,

  output logic        fit_ready,
  input  logic        fit_start,
  input  logic [8:0]  fit_tag,
  input  logic [7:0]  fit_up_counts,
  input  logic [11:0] fit_dn_counts,
  input  logic [3:0]  fit_issue_up,
  input  logic [5:0]  fit_issue_dn,
  output logic        upbest_valid,
  output logic [8:0]  upbest_tag,
  output logic        upbest_found,
  output logic [12:0] upbest_pos,
  output logic [12:0] upbest_slope,
  output logic        result_valid,
  output logic [8:0]  result_tag,
  output logic        result_found,
  output logic [1:0]  result_quality,
  output logic [18:0] result_chi2,
  output logic [12:0] result_pos,
  output logic [12:0] result_slope,
  output logic [12:0] result_up_slope,
  output logic [3:0]  fits_inc,
  output logic        fit_idle,

  input  logic [31:0] cfg_up_window,
  input  logic [31:0] cfg_dn_window,
  input  logic [11:0] cfg_vertex_window,
  input  logic [18:0] cfg_chi2_cut,
  input  logic        cfg_apply_all,
  input  logic        cfg_epoch,
  output logic [31:0] a_applied_up_window,
  output logic [31:0] a_applied_dn_window,
  output logic [11:0] a_applied_vertex_window,
  output logic [18:0] a_applied_chi2_cut,
  output logic        a_applied_epoch
);

  // With fit_start high in cycle S, upbest_valid is high in cycle
  // S + fit_issue_up + UP_TAIL and result_valid in cycle
  // S + fit_issue_up + fit_issue_dn + FIT_TAIL. Issue cycle t is S + 1 + t,
  // lane stage k holds it in S + 1 + t + k, the upstream best takes two cycles
  // after stage 6 and the selector two cycles after stage 8.
  localparam int UP_TAIL = 8;
  localparam int FIT_TAIL = 10;

  logic                 issue_active;
  logic                 issue_side;
  logic                 issue_first;
  logic                 issue_last;
  logic [8:0]           issue_tag;
  logic [3:0]           issue_present;
  logic                 side_switch;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*8-1:0]   lane_digits;
  logic [1055:0]        fit_entries;
  logic [3:0]           residual_present;
  logic [31:0]          residual_window;
  logic                 best_active;
  logic                 best_side;
  logic                 best_first;
  logic                 best_last;
  logic [8:0]           best_tag;
  logic                 select_active;
  logic                 select_side;
  logic                 select_first;
  logic                 select_last;
  logic [8:0]           select_tag;
  logic                 control_busy;
  logic                 best_busy;
  logic                 selector_busy;
  logic [17:0]          best_chi2;
  logic [13:0]          best_low;
  logic [13:0]          best_high;
  logic [19:0]          best_room;
  logic [LANES-1:0]     up_candidate;
  logic [LANES*2-1:0]   up_quality;
  logic [LANES*18-1:0]  up_chi2;
  logic [LANES*13-1:0]  up_pos;
  logic [LANES*13-1:0]  up_slope;
  logic [LANES-1:0]     dn_eligible;
  logic [LANES*2-1:0]   dn_quality;
  logic [LANES*19-1:0]  dn_chi2;
  logic [LANES*13-1:0]  dn_pos;
  logic [LANES*13-1:0]  dn_slope;

  mmt_hit_table #(
    .BANKS (BANKS)
  ) u_hit_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .up_load_we     (up_load_we),
    .up_load_plane  (up_load_plane),
    .up_load_slot   (up_load_slot),
    .up_load_terms  (up_load_terms),
    .up_load_bank   (up_load_bank),
    .up_fit_bank    (up_fit_bank),
    .dn_load_we     (dn_load_we),
    .dn_load_plane  (dn_load_plane),
    .dn_load_slot   (dn_load_slot),
    .dn_load_terms  (dn_load_terms),
    .dn_load_bank   (dn_load_bank),
    .dn_fit_bank    (dn_fit_bank),
    .fit_start      (fit_start),
    .fit_up_counts  (fit_up_counts),
    .fit_dn_counts  (fit_dn_counts),
    .side_switch    (side_switch),
    .fit_entries    (fit_entries)
  );

  mmt_enumerator #(
    .LANES (LANES)
  ) u_enumerator (
    .clk           (clk),
    .rst_n         (rst_n),
    .fit_start     (fit_start),
    .fit_tag       (fit_tag),
    .fit_up_counts (fit_up_counts),
    .fit_dn_counts (fit_dn_counts),
    .fit_issue_up  (fit_issue_up),
    .fit_issue_dn  (fit_issue_dn),
    .fit_ready     (fit_ready),
    .issue_active  (issue_active),
    .issue_side    (issue_side),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_tag     (issue_tag),
    .issue_present (issue_present),
    .side_switch   (side_switch),
    .lane_valid    (lane_valid),
    .lane_digits   (lane_digits),
    .fits_inc      (fits_inc)
  );

  mmt_fit_control u_fit_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_active        (issue_active),
    .issue_side          (issue_side),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_tag           (issue_tag),
    .issue_present       (issue_present),
    .cfg_up_window       (cfg_up_window),
    .cfg_dn_window       (cfg_dn_window),
    .cfg_apply_all       (cfg_apply_all),
    .cfg_epoch           (cfg_epoch),
    .residual_present    (residual_present),
    .residual_window     (residual_window),
    .best_active         (best_active),
    .best_side           (best_side),
    .best_first          (best_first),
    .best_last           (best_last),
    .best_tag            (best_tag),
    .select_active       (select_active),
    .select_side         (select_side),
    .select_first        (select_first),
    .select_last         (select_last),
    .select_tag          (select_tag),
    .a_applied_up_window (a_applied_up_window),
    .a_applied_dn_window (a_applied_dn_window),
    .busy                (control_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [263:0] lane_terms;

    mmt_crossbar u_crossbar (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .lane_valid  (lane_valid[l]),
      .lane_digits (lane_digits[l*8 +: 8]),
      .fit_entries (fit_entries),
      .lane_terms  (lane_terms)
    );

    mmt_fit_lane u_fit_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .lane_valid       (lane_valid[l]),
      .lane_terms       (lane_terms),
      .residual_present (residual_present),
      .residual_window  (residual_window),
      .best_found       (upbest_found),
      .best_chi2        (best_chi2),
      .best_low         (best_low),
      .best_high        (best_high),
      .best_room        (best_room),
      .up_candidate     (up_candidate[l]),
      .up_quality       (up_quality[l*2 +: 2]),
      .up_chi2          (up_chi2[l*18 +: 18]),
      .up_pos           (up_pos[l*13 +: 13]),
      .up_slope         (up_slope[l*13 +: 13]),
      .dn_eligible      (dn_eligible[l]),
      .dn_quality       (dn_quality[l*2 +: 2]),
      .dn_chi2          (dn_chi2[l*19 +: 19]),
      .dn_pos           (dn_pos[l*13 +: 13]),
      .dn_slope         (dn_slope[l*13 +: 13])
    );
  end

  mmt_upstream_best #(
    .LANES (LANES)
  ) u_upstream_best (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .lane_candidate          (up_candidate),
    .lane_quality            (up_quality),
    .lane_chi2               (up_chi2),
    .lane_pos                (up_pos),
    .lane_slope              (up_slope),
    .stage_active            (best_active),
    .stage_side              (best_side),
    .stage_first             (best_first),
    .stage_last              (best_last),
    .stage_tag               (best_tag),
    .cfg_vertex_window       (cfg_vertex_window),
    .cfg_chi2_cut            (cfg_chi2_cut),
    .cfg_apply_all           (cfg_apply_all),
    .cfg_epoch               (cfg_epoch),
    .upbest_valid            (upbest_valid),
    .upbest_tag              (upbest_tag),
    .upbest_found            (upbest_found),
    .upbest_pos              (upbest_pos),
    .upbest_slope            (upbest_slope),
    .best_chi2               (best_chi2),
    .best_low                (best_low),
    .best_high               (best_high),
    .best_room               (best_room),
    .a_applied_vertex_window (a_applied_vertex_window),
    .a_applied_chi2_cut      (a_applied_chi2_cut),
    .a_applied_epoch         (a_applied_epoch),
    .busy                    (best_busy)
  );

  mmt_selector #(
    .LANES (LANES)
  ) u_selector (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_eligible   (dn_eligible),
    .lane_quality    (dn_quality),
    .lane_chi2       (dn_chi2),
    .lane_pos        (dn_pos),
    .lane_slope      (dn_slope),
    .stage_active    (select_active),
    .stage_side      (select_side),
    .stage_first     (select_first),
    .stage_last      (select_last),
    .stage_tag       (select_tag),
    .upbest_slope    (upbest_slope),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_found    (result_found),
    .result_quality  (result_quality),
    .result_chi2     (result_chi2),
    .result_pos      (result_pos),
    .result_slope    (result_slope),
    .result_up_slope (result_up_slope),
    .busy            (selector_busy)
  );

  assign fit_idle = !(issue_active || control_busy || best_busy || selector_busy);

endmodule
