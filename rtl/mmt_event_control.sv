module mmt_event_control #(
  parameter int LANES = 6,
  parameter int FIT_TAIL = 11,
  parameter int UP_TAIL = 10,
  parameter int KICK_LAT = 12,
  parameter int BACK_LAT = 6
) (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic        dn_stopped,
  input  logic        dn_empty,

  output logic        flush,

  input  logic [7:0]  tw_begun_event,
  input  logic        tw_begun_known,
  input  logic        tw_stopped,
  output logic        tw_stop_en,
  output logic [7:0]  tw_stop_event,
  output logic        tw_stop_known,

  input  logic        fit_ready,
  output logic        fit_start,
  output logic [8:0]  fit_tag,
  output logic [7:0]  fit_up_counts,
  output logic [11:0] fit_dn_counts,
  output logic [3:0]  fit_issue_up,
  output logic [5:0]  fit_issue_dn,
  input  logic        fit_idle,
  input  logic        kick_idle,

  input  logic        take_epoch,
  input  logic        set_mismatch,
  output logic        block_idle,
  input  logic        hold_req,
  output logic        held,
  output logic        hold_pending,

  output logic        ticket_valid,
  output logic        ticket_fit,
  output logic        ticket_overflow,
  output logic        ticket_realign,
  output logic [8:0]  ticket_tag,
  output logic        ticket_excess,
  output logic [9:0]  ticket_age,
  input  logic        ticket_pop,
  input  logic        matcher_idle
);

  localparam int TICKET_DEPTH = 16;
  localparam int FIT_LIMIT = 8;
  localparam int DEADLINE = 76;
  localparam int UP_PATH = UP_TAIL + KICK_LAT;

  // issue cycles per side, ceil(N / LANES)
  function automatic logic [3:0] up_issue(input logic [2:0] doubles);
    logic [3:0] value;
    value = '0;
    for (int k = 0; k <= 4; k++) begin
      if (doubles == 3'(k)) begin
        value = 4'(((1 << k) + LANES - 1) / LANES);
      end
    end
    return value;
  endfunction

  function automatic logic [5:0] dn_issue(input logic [3:0] twos, input logic [2:0] threes);
    logic [5:0] value;
    int power3;
    value = '0;
    power3 = 1;
    for (int j = 0; j <= 4; j++) begin
      for (int i = 0; i <= 8; i++) begin
        if (twos == 4'(i) && threes == 3'(j)) begin
          value = 6'((((1 << i) * power3) + LANES - 1) / LANES);
        end
      end
      power3 = power3 * 3;
    end
    return value;
  endfunction

  // cycles left for the wait before a start, from the downstream side alone
  function automatic logic signed [7:0] dn_room(input logic [3:0] twos, input logic [2:0] threes);
    int fit_path;
    fit_path = int'(dn_issue(twos, threes)) + FIT_TAIL;
    if (fit_path < UP_PATH) begin
      fit_path = UP_PATH;
    end
    return 8'(DEADLINE - BACK_LAT - fit_path);
  endfunction

  function automatic logic ahead_of(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference != 8'd0 && !difference[7];
  endfunction

  // free-running cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 10'd1;
    end
  end

  // per-side plane statistics
  logic [2:0] up_doubles;
  logic [2:0] up_empties;
  logic [3:0] dn_twos;
  logic [2:0] dn_threes;
  logic [2:0] dn_empties;

  always_comb begin
    up_doubles = '0;
    up_empties = '0;
    dn_twos = '0;
    dn_threes = '0;
    dn_empties = '0;
    for (int p = 0; p < 4; p++) begin
      if (up_event_counts[2*p +: 2] == 2'd0) begin
        up_empties = up_empties + 3'd1;
      end
      if (up_event_counts[2*p +: 2] >= 2'd2) begin
        up_doubles = up_doubles + 3'd1;
      end
      case (dn_event_counts[3*p +: 3])
        3'd0: dn_empties = dn_empties + 3'd1;
        3'd1: ;
        3'd2: dn_twos = dn_twos + 4'd1;
        3'd3: dn_threes = dn_threes + 3'd1;
        default: dn_twos = dn_twos + 4'd2;
      endcase
    end
  end

  // pairing stage: register the comparison and the fit size
  // Events are paired from their descriptors, before or while they load, so
  // that an event which is not fitted costs no load.
  logic       evaluating;
  logic       pair_equal;
  logic       pair_up_behind;
  logic       pair_fittable;
  logic [9:0] pair_age;
  logic signed [10:0] pair_slack;
  logic [3:0] pair_issue_up;
  logic [5:0] pair_issue_dn;

  logic [7:0] number_difference;
  logic       equal_now;
  logic       up_behind_now;
  logic [9:0] later_age;
  logic signed [7:0] room;
  logic       capture;

  assign number_difference = dn_event_number - up_event_number;
  assign equal_now = number_difference == 8'd0;
  assign up_behind_now = !equal_now && !number_difference[7];
  assign later_age = (dn_event_age < up_event_age) ? dn_event_age : up_event_age;
  assign room = dn_room(dn_twos, dn_threes) - 8'(up_issue(up_doubles));
  assign capture = !evaluating && up_event_valid && dn_event_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_equal <= 1'b0;
      pair_up_behind <= 1'b0;
      pair_fittable <= 1'b0;
      pair_issue_up <= '0;
      pair_issue_dn <= '0;
    end else if (capture) begin
      pair_equal <= equal_now;
      pair_up_behind <= up_behind_now;
      pair_fittable <= up_empties <= 3'd1 && dn_empties <= 3'd1;
      pair_issue_up <= up_issue(up_doubles);
      pair_issue_dn <= dn_issue(dn_twos, dn_threes);
    end
  end

  // Age of the event the ticket will carry: T, the later last word, for a
  // pair, or the discarded event's own last word. It stops at 512, beyond
  // any deadline, so that a ticket's age never wraps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_age <= '0;
    end else if (capture) begin
      if (equal_now) begin
        pair_age <= later_age;
      end else begin
        pair_age <= up_behind_now ? up_event_age : dn_event_age;
      end
    end else if (!pair_age[9]) begin
      pair_age <= pair_age + 10'd1;
    end
  end

  // Cycles left before the last start that lands the decision by T + 76,
  // found when the pair is captured and counted down to -1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_slack <= '0;
    end else if (capture) begin
      pair_slack <= $signed({{3{room[7]}}, room}) - $signed({1'b0, later_age});
    end else if (!pair_slack[10]) begin
      pair_slack <= pair_slack - 11'sd1;
    end
  end

  // deadline: start now only if in time, and give up as soon as either half
  // cannot be loaded in time
  logic in_time;
  logic up_late;
  logic dn_late;
  logic late;
  logic loaded;

  assign in_time = !pair_slack[10];
  assign up_late = pair_slack[9:5] == 5'd0 && up_event_wait > pair_slack[4:0];
  assign dn_late = pair_slack[9:5] == 5'd0 && dn_event_wait > pair_slack[4:0];
  assign late = !in_time || up_late || dn_late;
  assign loaded = up_event_wait == 5'd0 && dn_event_wait == 5'd0;

  // ticket queue
  logic [TICKET_DEPTH-1:0]      queue_fit;
  logic [TICKET_DEPTH-1:0]      queue_overflow;
  logic [TICKET_DEPTH-1:0]      queue_realign;
  logic [TICKET_DEPTH-1:0]      queue_excess;
  logic [TICKET_DEPTH-1:0][8:0] queue_tag;
  logic [TICKET_DEPTH-1:0][9:0] queue_time;
  logic [3:0]                   queue_write;
  logic [TICKET_DEPTH-1:0]      queue_follow;
  logic [4:0]                   queue_count;
  logic [3:0]                   fits_outstanding;

  logic       queue_space;
  logic       push;
  logic       push_fit;
  logic       push_overflow;
  logic       push_realign;
  logic [8:0] push_tag;
  logic       push_excess;
  logic [9:0] push_time;

  assign queue_space = queue_count != 5'(TICKET_DEPTH);

  // pairing actions
  logic realign_action;
  logic nofit_action;
  logic overflow_action;
  logic fit_action;
  logic pair_action;

  assign realign_action = evaluating && !pair_equal && queue_space;
  assign nofit_action = evaluating && pair_equal && !pair_fittable && queue_space;
  assign overflow_action = evaluating && pair_equal && pair_fittable && (late || (set_mismatch && loaded)) && queue_space;
  assign fit_action = evaluating && pair_equal && pair_fittable && in_time && loaded && !set_mismatch
                      && queue_space && fit_ready && fits_outstanding != 4'(FIT_LIMIT);
  assign pair_action = nofit_action || overflow_action || fit_action;

  assign up_event_take = pair_action;
  assign dn_event_take = pair_action;
  assign up_event_discard = realign_action && pair_up_behind;
  assign dn_event_discard = realign_action && !pair_up_behind;

  assign fit_start = fit_action;
  assign fit_tag = {take_epoch, up_event_number};
  assign fit_up_counts = up_event_counts;
  assign fit_dn_counts = dn_event_counts;
  assign fit_issue_up = pair_issue_up;
  assign fit_issue_dn = pair_issue_dn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluating <= 1'b0;
    end else begin
      if (capture) begin
        evaluating <= 1'b1;
      end else if (realign_action || pair_action || !(up_event_valid && dn_event_valid)) begin
        evaluating <= 1'b0;
      end
    end
  end

  assign push = realign_action || pair_action;
  assign push_fit = fit_action;
  assign push_overflow = overflow_action;
  assign push_realign = realign_action;
  assign push_tag = {take_epoch, (realign_action && !pair_up_behind) ? dn_event_number : up_event_number};
  assign push_excess = realign_action ? (pair_up_behind ? up_event_excess : dn_event_excess)
                                      : (up_event_excess || dn_event_excess);
  assign push_time = cycle - pair_age;

  // The slot at the write pointer is never read before its push, since the
  // head has its own register, so it is written in every cycle (timing).
  always_ff @(posedge clk) begin
    queue_fit[queue_write] <= push_fit;
    queue_overflow[queue_write] <= push_overflow;
    queue_realign[queue_write] <= push_realign;
    queue_excess[queue_write] <= push_excess;
    queue_tag[queue_write] <= push_tag;
    queue_time[queue_write] <= push_time;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_follow <= TICKET_DEPTH'(2);
      queue_count <= '0;
      fits_outstanding <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (ticket_pop) begin
        queue_follow <= {queue_follow[TICKET_DEPTH-2:0], queue_follow[TICKET_DEPTH-1]};
      end
      queue_count <= queue_count + 5'(push) - 5'(ticket_pop);
      fits_outstanding <= fits_outstanding + 4'(fit_action) - 4'(ticket_pop && ticket_fit);
    end
  end

  // registered copy of the head entry, loaded from the next entry on a pop
  // or from the pushed ticket when the queue runs empty, so that the
  // matcher never sees the read pointer's select (timing)
  logic       head_valid;
  logic       head_fit;
  logic       head_overflow;
  logic       head_realign;
  logic       head_excess;
  logic [8:0] head_tag;
  logic [9:0] head_age;
  logic       follow_fit;
  logic       follow_overflow;
  logic       follow_realign;
  logic       follow_excess;
  logic [8:0] follow_tag;
  logic [9:0] follow_time;
  logic       head_from_push;
  logic       head_from_queue;
  logic [9:0] cycle_next;

  assign head_from_push = push && (queue_count == 5'd0 || (queue_count == 5'd1 && ticket_pop));
  assign head_from_queue = ticket_pop && queue_count >= 5'd2;
  assign cycle_next = cycle + 10'd1;

  // the entry after the head, picked by a one-hot pointer
  always_comb begin
    follow_fit = |(queue_fit & queue_follow);
    follow_overflow = |(queue_overflow & queue_follow);
    follow_realign = |(queue_realign & queue_follow);
    follow_excess = |(queue_excess & queue_follow);
    follow_tag = '0;
    follow_time = '0;
    for (int i = 0; i < TICKET_DEPTH; i++) begin
      follow_tag = follow_tag | ({9{queue_follow[i]}} & queue_tag[i]);
      follow_time = follow_time | ({10{queue_follow[i]}} & queue_time[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push || queue_count >= 5'd2 || (queue_count == 5'd1 && !ticket_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_queue) begin
      head_fit <= follow_fit;
      head_overflow <= follow_overflow;
      head_realign <= follow_realign;
      head_excess <= follow_excess;
      head_tag <= follow_tag;
      head_age <= cycle_next - follow_time;
    end else if (head_from_push) begin
      head_fit <= push_fit;
      head_overflow <= push_overflow;
      head_realign <= push_realign;
      head_excess <= push_excess;
      head_tag <= push_tag;
      head_age <= pair_age + 10'd1;
    end else begin
      head_age <= head_age + 10'd1;
    end
  end

  assign ticket_valid = head_valid;
  assign ticket_fit = head_fit;
  assign ticket_overflow = head_overflow;
  assign ticket_realign = head_realign;
  assign ticket_excess = head_excess;
  assign ticket_tag = head_tag;
  assign ticket_age = head_age;

  // idle and drain status
  logic halves_idle;

  assign halves_idle = !up_event_valid && !dn_event_valid && !up_loading && !dn_loading && up_empty && dn_empty;
  assign block_idle = halves_idle && !evaluating && queue_count == 5'd0 && matcher_idle && fit_idle && kick_idle;

  // hold: stopping event is the newest begun on any stream
  logic       stop_en;
  logic       target_known;
  logic [7:0] target;
  logic [1:0] target_age;
  logic       held_q;
  logic       flush_q;

  logic       merge_known;
  logic [7:0] merge_event;
  logic       merge_moved;

  // The streams are merged in the order up, dn, tw. Every comparison is
  // made in parallel and only the choice is chained (timing).
  logic       target_in;
  logic       up_over_target;
  logic       dn_over_target;
  logic       dn_over_up;
  logic       tw_over_target;
  logic       tw_over_up;
  logic       tw_over_dn;
  logic       take_up;
  logic       take_dn;
  logic       take_tw;
  logic       known_up;
  logic       known_dn;

  assign target_in = target_known && stop_en;
  assign up_over_target = ahead_of(up_begun_event, target);
  assign dn_over_target = ahead_of(dn_begun_event, target);
  assign dn_over_up = ahead_of(dn_begun_event, up_begun_event);
  assign tw_over_target = ahead_of(tw_begun_event, target);
  assign tw_over_up = ahead_of(tw_begun_event, up_begun_event);
  assign tw_over_dn = ahead_of(tw_begun_event, dn_begun_event);

  assign take_up = up_begun_known && (!target_in || up_over_target);
  assign known_up = target_in || up_begun_known;
  assign take_dn = dn_begun_known && (!known_up || (take_up ? dn_over_up : dn_over_target));
  assign known_dn = known_up || dn_begun_known;
  assign take_tw = tw_begun_known && (!known_dn || (take_dn ? tw_over_dn : (take_up ? tw_over_up : tw_over_target)));

  always_comb begin
    merge_known = known_dn || tw_begun_known;
    merge_event = target;
    merge_moved = 1'b0;
    if (take_tw) begin
      merge_event = tw_begun_event;
      merge_moved = tw_begun_event != target;
    end else if (take_dn) begin
      merge_event = dn_begun_event;
      merge_moved = dn_begun_event != target;
    end else if (take_up) begin
      merge_event = up_begun_event;
      merge_moved = up_begun_event != target;
    end
  end

  // A stream can begin a newer event before its stop takes effect, so the
  // target follows the newest begun event until the block is held. The
  // block is never held in a cycle in which the target changes, since the
  // streams are then given an event that has not drained.
  logic drained;
  logic target_change;

  assign target_change = !stop_en || merge_known != target_known || merge_moved;

  assign drained = up_stopped && dn_stopped && tw_stopped && halves_idle && !evaluating
                   && queue_count == 5'd0 && matcher_idle && fit_idle && kick_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_en <= 1'b0;
      target_known <= 1'b0;
      target <= '0;
      target_age <= '0;
      held_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= held_q && !hold_req;
      if (!hold_req) begin
        stop_en <= 1'b0;
        target_known <= 1'b0;
        target_age <= '0;
        held_q <= 1'b0;
      end else if (!held_q) begin
        stop_en <= 1'b1;
        target_known <= merge_known;
        target <= merge_event;
        if (target_change) begin
          target_age <= '0;
        end else if (target_age != 2'd3) begin
          target_age <= target_age + 2'd1;
        end
        held_q <= !target_change && target_age == 2'd3 && drained;
      end
    end
  end

  assign up_stop_en = stop_en;
  assign dn_stop_en = stop_en;
  assign tw_stop_en = stop_en;
  assign up_stop_event = target;
  assign dn_stop_event = target;
  assign tw_stop_event = target;
  assign tw_stop_known = target_known;
  assign held = held_q;
  assign hold_pending = stop_en && !held_q;
  assign flush = flush_q;

endmodule
