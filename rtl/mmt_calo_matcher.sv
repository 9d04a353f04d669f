module mmt_calo_matcher (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic        result_epoch,
  input  logic        result_found,
  input  logic [1:0]  result_quality,
  input  logic [18:0] result_chi2,
  input  logic [12:0] result_pos,
  input  logic [12:0] result_slope,
  input  logic [12:0] result_up_slope,

  input  logic        kick_valid,
  input  logic        kick_inside,
  input  logic [19:0] kick_thr,

  input  logic [9:0]  cfg_zcal,
  input  logic [15:0] cfg_tower_origin,
  input  logic [3:0]  cfg_tower_shift,
  input  logic [11:0] cfg_mip_lo,
  input  logic [11:0] cfg_mip_hi,
  input  logic        cfg_apply_all,
  input  logic        cfg_epoch,
  output logic [9:0]  b2_applied_zcal,
  output logic [15:0] b2_applied_tower_origin,
  output logic [3:0]  b2_applied_tower_shift,
  output logic [11:0] b2_applied_mip_lo,
  output logic [11:0] b2_applied_mip_hi,
  output logic        b2_applied_epoch,

  input  logic        ticket_valid,
  input  logic        ticket_fit,
  input  logic        ticket_overflow,
  input  logic        ticket_realign,
  input  logic [8:0]  ticket_tag,
  input  logic        ticket_excess,
  input  logic [9:0]  ticket_age,
  output logic        ticket_pop,

  input  logic        slot_valid,
  input  logic [7:0]  slot_base,
  input  logic        slot_complete,
  input  logic        slot_match,
  input  logic        slot_good,
  input  logic [6:0]  slot_age,
  input  logic        slot_behind,
  output logic        slot_pop,
  output logic        slot_discard,

  output logic        tw_b_men,
  output logic        tw_b_ren,
  output logic [7:0]  tw_b_addr,
  input  logic [11:0] tw_b_energy,

  output logic        out_valid,
  output logic [7:0]  out_event,
  output logic        out_candidate,
  output logic        out_kick,
  output logic        out_mip,
  output logic [1:0]  out_quality,
  output logic        out_overflow,
  output logic        out_realign,
  output logic        out_tower_error,
  output logic        out_excess,
  output logic        out_epoch,
  output logic [5:0]  out_tower,
  output logic [14:0] out_chi2,
  output logic        matcher_idle
);

  localparam int TOWERS = 45;
  // a last tower word taken at T + 40 shows in the slot descriptor two cycles later
  localparam int TOWER_WAIT = 42;
  localparam int FIFO_DEPTH = 8;

  typedef struct packed {
    logic        found;
    logic [1:0]  quality;
    logic [14:0] chi2;
    logic [5:0]  tower;
    logic        in_range;
    logic [12:0] bend;
  } record_t;

  typedef struct packed {
    logic        in_range;
    logic [12:0] thr;
  } kick_t;

  // applied projection settings, switched by the first result of a new epoch
  logic       project_epoch;
  logic [9:0] zcal;
  logic [15:0] origin;
  logic [3:0] shift;
  logic       mip_epoch;
  logic [11:0] mip_lo;
  logic [11:0] mip_hi;

  logic        project_switch;
  logic [3:0]  shift_use;
  logic        mip_switch;
  logic        mip_switch_epoch;

  assign project_switch = result_valid && result_epoch != project_epoch;
  assign shift_use = project_switch ? cfg_tower_shift : shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      project_epoch <= 1'b0;
      zcal <= '0;
      origin <= '0;
      shift <= '0;
    end else if (cfg_apply_all) begin
      project_epoch <= cfg_epoch;
      zcal <= cfg_zcal;
      origin <= cfg_tower_origin;
      shift <= cfg_tower_shift;
    end else if (project_switch || (mip_switch && mip_switch_epoch != project_epoch)) begin
      project_epoch <= project_switch ? result_epoch : mip_switch_epoch;
      zcal <= cfg_zcal;
      origin <= cfg_tower_origin;
      shift <= cfg_tower_shift;
    end
  end

  // result stage 1: projection sum, kick difference
  logic               stage_valid;
  logic signed [17:0] stage_projected;
  logic signed [13:0] stage_bend;
  logic [3:0]         stage_shift;
  logic [20:0]        stage_limit;
  logic               stage_found;
  logic [1:0]         stage_quality;
  logic [14:0]        stage_chi2;

  // The offset is added at 64 times its weight in the product's sum, which
  // leaves stage 2 without an adder. Both settings are summed so that the
  // epoch select comes last (timing).
  logic signed [23:0] sum_applied;
  logic signed [23:0] sum_holding;

  logic signed [23:0] slope_wide;
  logic signed [23:0] pos_wide;

  assign slope_wide = 24'($signed(result_slope));
  assign pos_wide = 24'($signed(result_pos));
  assign sum_applied = slope_wide * 24'($signed(zcal)) + (pos_wide <<< 6) - (24'($signed(origin)) <<< 6);
  assign sum_holding = slope_wide * 24'($signed(cfg_zcal)) + (pos_wide <<< 6) - (24'($signed(cfg_tower_origin)) <<< 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      stage_projected <= 18'((project_switch ? sum_holding : sum_applied) >>> 6);
      stage_bend <= $signed(result_slope) - $signed(result_up_slope);
      stage_shift <= shift_use;
      stage_limit <= 21'(TOWERS) << shift_use;
      stage_found <= result_found;
      stage_quality <= result_quality;
      stage_chi2 <= result_chi2 > 19'd32767 ? 15'd32767 : result_chi2[14:0];
    end
  end

  // result stage 2: tower index and range
  logic [5:0]         tower_index;
  logic               index_inside;
  logic [12:0]        bend_abs;
  record_t            stage_record;

  // (projected >>> shift) < 45 is tested as projected < (45 << shift), so
  // the range check does not wait for the shifter (timing)
  assign tower_index = 6'(stage_projected >>> stage_shift);
  assign index_inside = !stage_projected[17] && {4'b0, stage_projected[16:0]} < stage_limit;
  assign bend_abs = 13'(stage_bend[13] ? -stage_bend : stage_bend);
  assign stage_record.found = stage_found;
  assign stage_record.quality = stage_quality;
  assign stage_record.chi2 = stage_chi2;
  assign stage_record.tower = tower_index;
  assign stage_record.in_range = index_inside;
  assign stage_record.bend = bend_abs;

  // result and kick queues, in fit order
  record_t [FIFO_DEPTH-1:0] record_fifo;
  logic [2:0] record_write;
  logic [2:0] record_read;
  logic [3:0] record_count;
  kick_t [FIFO_DEPTH-1:0] kick_fifo;
  logic [2:0] kick_write;
  logic [2:0] kick_read;
  logic [3:0] kick_count;

  kick_t   kick_record;
  record_t record;
  kick_t   kick;
  logic                   record_ready;
  logic                   kick_ready;
  logic                   record_queued;
  logic                   kick_queued;

  assign kick_record.in_range = kick_inside;
  assign kick_record.thr = kick_thr[19:13] != 7'd0 ? 13'h1fff : kick_thr[12:0];
  assign record_queued = record_count != 4'd0;
  assign kick_queued = kick_count != 4'd0;
  assign record_ready = record_queued || stage_valid;
  assign kick_ready = kick_queued || kick_valid;
  assign record = record_queued ? record_fifo[record_read] : stage_record;
  assign kick = kick_queued ? kick_fifo[kick_read] : kick_record;

  // head ticket against its tower event
  // The slot offered is the first one that is not behind the ticket, so the
  // ticket can issue with its own tower event in the cycle in which the
  // tower events behind it are discarded.
  logic       tower_done;
  logic       tower_match;
  logic       tower_timeout;
  logic       tower_in_time;
  logic       tower_used;
  logic       discard;
  logic       resolved;
  logic       issue;
  logic       issue_fit;
  logic       issue_read;
  logic       tower_error;

  assign tower_done = slot_valid && slot_complete;
  assign tower_match = tower_done && slot_match;
  assign tower_timeout = ticket_age >= 10'(TOWER_WAIT);
  assign tower_in_time = ticket_age <= 10'(slot_age) + 10'(TOWER_WAIT);
  assign tower_used = tower_match && slot_good && tower_in_time;
  assign discard = ticket_valid && slot_behind;
  assign resolved = tower_done || tower_timeout;

  assign issue = ticket_valid && resolved && (!ticket_fit || (record_ready && kick_ready));
  assign issue_fit = issue && ticket_fit;
  assign tower_error = !ticket_realign && !tower_used;
  assign issue_read = issue_fit && tower_used && record.found && record.in_range;

  assign ticket_pop = issue;
  assign slot_pop = issue && tower_match;
  assign slot_discard = discard;

  logic record_push;
  logic record_pop;
  logic kick_push;
  logic kick_pop;

  assign record_pop = issue_fit && record_queued;
  assign record_push = stage_valid && !(issue_fit && !record_queued);
  assign kick_pop = issue_fit && kick_queued;
  assign kick_push = kick_valid && !(issue_fit && !kick_queued);

  // entries are written whether or not they are queued, and only the
  // pointers wait for the issue decision (timing)
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      record_fifo[record_write] <= stage_record;
    end
    if (kick_valid) begin
      kick_fifo[kick_write] <= kick_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
      kick_write <= '0;
      kick_read <= '0;
      kick_count <= '0;
    end else begin
      if (record_push) begin
        record_write <= record_write + 3'd1;
      end
      if (record_pop) begin
        record_read <= record_read + 3'd1;
      end
      record_count <= record_count + 4'(record_push) - 4'(record_pop);
      if (kick_push) begin
        kick_write <= kick_write + 3'd1;
      end
      if (kick_pop) begin
        kick_read <= kick_read + 3'd1;
      end
      kick_count <= kick_count + 4'(kick_push) - 4'(kick_pop);
    end
  end

  // tower buffer read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_b_ren <= 1'b0;
      tw_b_addr <= '0;
    end else begin
      tw_b_ren <= issue_read;
      if (issue_read) begin
        tw_b_addr <= slot_base + 8'(record.tower);
      end
    end
  end

  assign tw_b_men = tw_b_ren;

  // decision pipeline: issue, read request, macro, capture, compare
  logic        issue_valid;
  logic [7:0]  issue_event;
  logic        issue_epoch;
  logic        issue_excess;
  logic        issue_overflow;
  logic        issue_realign;
  logic        issue_tower_error;
  logic        issue_candidate;
  logic [1:0]  issue_quality;
  logic [14:0] issue_chi2;
  logic [5:0]  issue_tower;
  logic [12:0] issue_bend;
  logic [12:0] issue_thr;
  logic        issue_mip_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  // loaded every cycle, read only behind issue_valid
  always_ff @(posedge clk) begin
    issue_event <= ticket_tag[7:0];
    issue_epoch <= ticket_tag[8];
    issue_excess <= ticket_excess;
    issue_overflow <= ticket_overflow;
    issue_realign <= ticket_realign;
    issue_tower_error <= tower_error;
    issue_candidate <= ticket_fit && record.found && record.in_range && kick.in_range;
    issue_quality <= record.quality;
    issue_chi2 <= record.chi2;
    issue_tower <= record.tower;
    issue_bend <= record.bend;
    issue_thr <= kick.thr;
    issue_mip_en <= issue_read;
  end

  typedef struct packed {
    logic [7:0]  event_number;
    logic        epoch;
    logic        excess;
    logic        overflow;
    logic        realign;
    logic        tower_error;
    logic        candidate;
    logic        kick;
    logic [1:0]  quality;
    logic [5:0]  tower;
    logic [14:0] chi2;
    logic        mip_en;
  } carry_t;

  logic   request_valid;
  carry_t request_carry;
  logic   macro_valid;
  carry_t macro_carry;
  logic   compare_valid;
  carry_t compare_carry;
  logic [11:0] energy;
  logic   bend_over;

  assign bend_over = issue_bend > issue_thr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      macro_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      request_valid <= issue_valid;
      macro_valid <= request_valid;
      compare_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_carry.event_number <= issue_event;
    request_carry.epoch <= issue_epoch;
    request_carry.excess <= issue_excess;
    request_carry.overflow <= issue_overflow;
    request_carry.realign <= issue_realign;
    request_carry.tower_error <= issue_tower_error;
    request_carry.candidate <= issue_candidate;
    request_carry.kick <= issue_candidate && bend_over;
    request_carry.quality <= issue_quality;
    request_carry.tower <= issue_tower;
    request_carry.chi2 <= issue_chi2;
    request_carry.mip_en <= issue_mip_en;
    macro_carry <= request_carry;
    compare_carry <= macro_carry;
    energy <= tw_b_energy;
  end

  // minimum-ionising window, switched by the first decision of a new epoch
  logic        compare_epoch;
  logic        pipeline_empty;
  logic [11:0] mip_lo_use;
  logic [11:0] mip_hi_use;

  assign compare_epoch = compare_carry.epoch;
  assign pipeline_empty = !stage_valid && !issue_valid && !request_valid && !macro_valid && !compare_valid
                          && !record_queued && !kick_queued;
  assign mip_switch = compare_valid ? compare_epoch != mip_epoch
                                    : !ticket_valid && pipeline_empty && cfg_epoch != mip_epoch;
  assign mip_switch_epoch = compare_valid ? compare_epoch : cfg_epoch;
  assign mip_lo_use = mip_switch ? cfg_mip_lo : mip_lo;
  assign mip_hi_use = mip_switch ? cfg_mip_hi : mip_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mip_epoch <= 1'b0;
      mip_lo <= '0;
      mip_hi <= '0;
    end else if (cfg_apply_all) begin
      mip_epoch <= cfg_epoch;
      mip_lo <= cfg_mip_lo;
      mip_hi <= cfg_mip_hi;
    end else if (mip_switch) begin
      mip_epoch <= mip_switch_epoch;
      mip_lo <= cfg_mip_lo;
      mip_hi <= cfg_mip_hi;
    end
  end

  assign out_valid = compare_valid;
  assign out_event = compare_carry.event_number;
  assign out_epoch = compare_carry.epoch;
  assign out_excess = compare_carry.excess;
  assign out_overflow = compare_carry.overflow;
  assign out_realign = compare_carry.realign;
  assign out_tower_error = compare_carry.tower_error;
  assign out_candidate = compare_carry.candidate;
  assign out_kick = compare_carry.kick;
  assign out_quality = compare_carry.quality;
  assign out_tower = compare_carry.tower;
  assign out_chi2 = compare_carry.chi2;
  assign out_mip = compare_carry.mip_en && energy >= mip_lo_use && energy <= mip_hi_use;
  assign matcher_idle = pipeline_empty;

  assign b2_applied_zcal = zcal;
  assign b2_applied_tower_origin = origin;
  assign b2_applied_tower_shift = shift;
  assign b2_applied_mip_lo = mip_lo;
  assign b2_applied_mip_hi = mip_hi;
  assign b2_applied_epoch = mip_epoch;

endmodule
