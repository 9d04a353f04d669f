module mmt_hit_loader #(
  parameter int SIDE = 0,
  parameter int BANKS = 5,
  localparam int UW = $clog2(BANKS + 1),
  localparam int BW = $clog2(BANKS),
  localparam int CW = (SIDE == 0) ? 2 : 3,
  localparam int SW = (SIDE == 0) ? 1 : 2,
  localparam int DW = 19 + 4 * CW
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,
  input  logic [9:0]    cycle,
  input  logic [1199:0] coefficients,
  input  logic [1199:0] coefficients_next,
  input  logic          commit_wait,
  input  logic          commit_first,
  input  logic [4:0]    old_other,
  output logic [4:0]    old_count,
  input  logic          commit,
  input  logic [1:0]    commit_plane,
  input  logic [SW-1:0] commit_slot,
  input  logic [11:0]   commit_position,
  input  logic [7:0]    write_pointer,
  input  logic [4*CW-1:0] ingest_counts,
  input  logic          desc_push,
  input  logic          head_valid,
  input  logic [DW-1:0] head_data,
  input  logic          head_stale,
  output logic [4:0]    load_offset,
  input  logic          load_valid,
  // only the counts of the next event are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DW-1:0] load_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          desc_pop,
  output logic          release_event,
  output logic [4:0]    release_hits,
  output logic          buf_b_men,
  output logic          buf_b_ren,
  output logic [7:0]    buf_b_addr,
  // a buffer word holds plane, position and slot only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   buf_b_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          load_we,
  output logic [1:0]    load_plane,
  output logic [SW-1:0] load_slot,
  output logic [65:0]   load_terms,
  output logic [BW-1:0] load_bank,
  output logic [BW-1:0] fit_bank,
  output logic          event_valid,
  output logic [4:0]    event_wait,
  output logic [7:0]    event_number,
  output logic [9:0]    event_age,
  output logic [4*CW-1:0] event_counts,
  output logic          event_excess,
  input  logic          event_take,
  input  logic          event_discard
);

  // descriptor fields
  logic [4*CW-1:0] head_counts;
  logic            head_excess;
  logic [7:0]      head_number;
  logic [9:0]      head_stamp;

  assign {head_counts, head_excess, head_number, head_stamp} = head_data;

  // the next event to load, behind the queued ones
  logic [4*CW-1:0] next_counts;

  assign next_counts = load_data[DW-1 -: 4*CW];

  // hits, single empty plane and coefficient set of a group of plane counts
  function automatic logic [8:0] summary(logic [4*CW-1:0] counts);
    logic [4:0] total;
    logic [3:0] empty;
    logic [2:0] set;
    logic       one;
    total = 5'd0;
    for (int p = 0; p < 4; p++) begin
      total    = total + 5'(counts[p*CW +: CW]);
      empty[p] = counts[p*CW +: CW] == '0;
    end
    one = 1'b1;
    set = 3'd0;
    case (empty)
      4'b0001: set = 3'd1;
      4'b0010: set = 3'd2;
      4'b0100: set = 3'd3;
      4'b1000: set = 3'd4;
      default: one = 1'b0;
    endcase
    return {total, one, set};
  endfunction

  // at most one empty plane, so that the side can be fitted
  function automatic logic fittable(logic [4*CW-1:0] counts);
    logic [2:0] empties;
    empties = 3'd0;
    for (int p = 0; p < 4; p++) begin
      empties = empties + 3'(counts[p*CW +: CW] == '0);
    end
    return empties <= 3'd1;
  endfunction

  // At the last word the summary is formed from the ingest's counts for
  // both outcomes of the mask lookup, so that the late keep decision only
  // selects between them.
  logic [4*CW-1:0] kept_counts;
  logic [8:0]      kept_summary;
  logic [8:0]      dropped_summary;
  logic [8:0]      next_summary;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      kept_counts[p*CW +: CW] = ingest_counts[p*CW +: CW] + CW'(commit_plane == 2'(p));
    end
  end

  assign kept_summary    = summary(kept_counts);
  assign dropped_summary = summary(ingest_counts);
  assign next_summary    = summary(next_counts);

  // event in progress
  logic       known;
  logic [4:0] known_count;
  logic       known_one;
  logic [2:0] known_set;
  logic       known_fittable;
  logic [7:0] event_start;
  logic [4:0] issued;
  logic       begun;
  logic       load_allowed;
  logic       loading;
  logic       capture;
  logic       active;
  logic       end_now;
  logic       end_known;
  logic [4:0] end_count;
  logic       end_one;
  logic       end_fittable;
  logic [4:0] committed;
  logic [4:0] available;
  logic       caught_up;
  logic       leave;
  logic       skip;

  // A descriptor stored before the loader reached its event is copied into
  // the registers in the cycle of its first read. An event is begun only
  // with a term bank free for it.
  assign begun     = known || issued != 5'd0;
  assign loading   = begun || load_allowed;
  assign capture   = loading && !known && load_valid;
  assign active    = loading && !capture;
  assign end_now   = loading && !known && !load_valid && desc_push;
  assign end_known = known || end_now;
  assign end_count = known ? known_count : (commit ? kept_summary[8:4] : dropped_summary[8:4]);
  assign end_one   = known ? known_one : (commit ? kept_summary[3] : dropped_summary[3]);
  assign end_fittable = known ? known_fittable : (commit ? fittable(kept_counts) : fittable(ingest_counts));
  assign committed = 5'(write_pointer - event_start);
  assign available = known ? known_count : committed;
  assign caught_up = !known && issued == committed;

  // Event control takes or discards an offered event, loaded or not. One
  // that leaves before all its hits are issued is skipped: its reads and
  // terms in flight are dropped and the loader moves to the next event at
  // once. Every event is loaded into a term bank of its own, so that the
  // loader goes on with the next event while earlier ones wait for the
  // lanes, and its descriptor stays in the queue until it leaves. An event
  // whose side cannot be fitted leaves its bank to the next one. The oldest
  // event is always the one offered.
  logic [4:0]    queued;
  logic [4:0]    pending;
  logic [4:0]    dropped;
  logic          loaded_head;
  logic          queue_leave;
  logic          pending_leave;
  logic [BW-1:0] bank_write;
  logic [BW-1:0] bank_read;
  logic [UW-1:0] banks_used;
  logic          bank_push;
  logic          bank_pop;
  logic          transfer;

  assign leave         = event_take || event_discard;
  assign queue_leave   = leave && queued != 5'd0;
  assign skip          = leave && queued == 5'd0;
  assign loaded_head   = queued != pending;
  assign pending_leave = queue_leave && !loaded_head;
  assign bank_push     = transfer && end_fittable;
  assign bank_pop      = queue_leave && fittable(event_counts);
  assign load_allowed  = banks_used != UW'(BANKS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued     <= 5'd0;
      bank_write <= '0;
      bank_read  <= '0;
      banks_used <= '0;
    end else if (flush) begin
      queued     <= 5'd0;
      bank_write <= '0;
      bank_read  <= '0;
      banks_used <= '0;
    end else begin
      queued     <= queued + 5'(transfer) - 5'(queue_leave);
      banks_used <= banks_used + UW'(bank_push) - UW'(bank_pop);
      if (bank_push) begin
        bank_write <= (bank_write == BW'(BANKS - 1)) ? '0 : bank_write + 1'b1;
      end
      if (bank_pop) begin
        bank_read <= (bank_read == BW'(BANKS - 1)) ? '0 : bank_read + 1'b1;
      end
    end
  end

  assign load_offset = queued;
  assign fit_bank    = bank_read;

  // cut-through read, registered once after the wrapper
  logic          read_valid [2];
  logic          buffer_valid;
  logic [13:0]   buffer_hit;
  logic [SW-1:0] buffer_slot;
  logic          reloading;
  logic [4:0]    reload_index;
  logic          read_issue;
  logic          reload_read;
  logic          bypass;

  logic          bypass_ready;
  logic          read_owned [2];
  logic          capture_read;
  logic          earlier_due;
  logic          read_known [2];
  logic [2:0]    read_set [2];
  logic          read_next [2];
  logic [BW-1:0] read_bank [2];
  logic          buffer_known;
  logic [2:0]    buffer_set;
  logic          buffer_next;
  logic [BW-1:0] buffer_bank;

  // The first hit of a captured event is read in the capture cycle.
  assign capture_read = capture && next_summary[8:4] != 5'd0;

  // A hit bypassed or recomputed now is written three cycles later, so it
  // waits while reads of an earlier event are still due after that.
  assign earlier_due = read_owned[0] || read_owned[1];
  assign bypass_ready = active && !reloading && caught_up && !buffer_valid && !earlier_due;
  assign bypass       = bypass_ready && commit;
  assign read_issue   = (active && !reloading && available != issued) || capture_read;
  assign reload_read  = reloading && reload_index != known_count;
  assign buf_b_men    = read_issue || reload_read;
  assign buf_b_ren    = read_issue || reload_read;
  assign buf_b_addr   = event_start + 8'(reloading ? reload_index : issued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      buffer_valid  <= 1'b0;
    end else if (flush || skip) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      buffer_valid  <= 1'b0;
    end else begin
      read_valid[0] <= buf_b_men;
      read_valid[1] <= read_valid[0];
      buffer_valid  <= read_valid[1];
    end
  end

  // reads in flight of events that have left the load stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_owned[0] <= 1'b0;
      read_owned[1] <= 1'b0;
    end else if (flush) begin
      read_owned[0] <= 1'b0;
      read_owned[1] <= 1'b0;
    end else begin
      read_owned[0] <= buf_b_men && transfer;
      read_owned[1] <= read_valid[0] && (read_owned[0] || transfer);
    end
  end

  // upstream raw positions for the recompute
  logic [11:0] raw_position [8];
  logic [7:0]  redo_mask;
  logic [2:0]  redo_index;
  logic        redo;

  always_comb begin
    redo_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (redo_mask[i]) begin
        redo_index = 3'(i);
      end
    end
  end

  // Known events never bypass, and an unknown one recomputes only when the
  // last word is dropped, so the recompute does not wait for the bypass.
  assign redo = SIDE == 0 && active && redo_mask != 8'd0 && !buffer_valid && !earlier_due
             && (known ? known_one : end_now && !commit && dropped_summary[3]);

  // commit boundary
  // While a commit waits, an event is loaded with the old coefficients when
  // it was begun before the commit, or when the other loader holds more
  // events of the old ones than this loader has ahead of it, so that both
  // halves of every event use one set.
  logic       begin_now;
  logic       begin_old;
  logic       old_leave;
  logic       load_new;
  logic       rule_new;
  logic       use_next;
  logic [4:0] begun_total;

  assign begin_now   = !begun && (capture || read_issue || bypass || end_now);
  assign rule_new    = commit_wait && !commit_first && load_offset >= old_other;
  assign begin_old   = begin_now && !rule_new;
  assign use_next    = commit_wait && (begun ? load_new : rule_new);
  assign old_leave   = leave && (old_count != 5'd0 || (begin_old && skip));
  assign begun_total = queued + 5'(begun || begin_now || skip) - 5'(leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_count <= 5'd0;
    end else if (flush || !commit_wait) begin
      old_count <= 5'd0;
    end else if (commit_first) begin
      old_count <= begun_total;
    end else begin
      old_count <= old_count + 5'(begin_old) - 5'(old_leave);
    end
  end

  // A read keeps the coefficient set, the set choice and the bank of its
  // event, since the event can leave the load stage before it arrives. A
  // read of an event whose end was not yet known takes the set at arrival.
  always_ff @(posedge clk) begin
    read_known[0] <= known || capture;
    read_set[0]   <= capture ? next_summary[2:0] : known_set;
    read_next[0]  <= use_next;
    read_bank[0]  <= bank_write;
    read_known[1] <= read_known[0];
    read_set[1]   <= read_set[0];
    read_next[1]  <= read_next[0];
    read_bank[1]  <= read_bank[0];
    buffer_known  <= read_known[1];
    buffer_set    <= read_set[1];
    buffer_next   <= read_next[1];
    buffer_bank   <= read_bank[1];
    buffer_hit    <= buf_b_q[29:16];
    buffer_slot   <= buf_b_q[8 +: SW];
  end

  logic [1199:0] load_coefficients;
  logic          arrival_next;

  assign arrival_next      = (buffer_valid && buffer_known) ? commit_wait && buffer_next : use_next;
  assign load_coefficients = arrival_next ? coefficients_next : coefficients;

  // coefficient row of a set and plane
  // The plane is selected first, because the set of a bypassed hit comes
  // from the ingest's counts and settles later.
  function automatic logic [59:0] coefficient_row(logic [1199:0] table_in, logic [2:0] set, logic [1:0] plane);
    logic [4:0][59:0] by_set;
    for (int s = 0; s < 5; s++) begin
      case (plane)
        2'd0: by_set[s] = table_in[(s*4)*60 +: 60];
        2'd1: by_set[s] = table_in[(s*4+1)*60 +: 60];
        2'd2: by_set[s] = table_in[(s*4+2)*60 +: 60];
        default: by_set[s] = table_in[(s*4+3)*60 +: 60];
      endcase
    end
    if (set[2]) begin
      coefficient_row = by_set[4];
    end else begin
      coefficient_row = by_set[set[1:0]];
    end
  endfunction

  // hit read from the buffer or bypassed from the ingest
  // The two are chosen by registered state, so the keep decision of a
  // bypassed hit gates its valid but never steers the coefficient select.
  logic [1:0]    arrival_plane;
  logic [SW-1:0] arrival_slot;
  logic [11:0]   arrival_position;
  logic [2:0]    arrival_set;
  logic          arrival_first_pass;
  logic [59:0]   arrival_coefficients;

  assign arrival_plane        = buffer_valid ? buffer_hit[13:12] : commit_plane;
  assign arrival_slot         = buffer_valid ? buffer_slot : commit_slot;
  assign arrival_position     = buffer_valid ? buffer_hit[11:0] : commit_position;
  assign arrival_first_pass   = buffer_valid ? !known && !buffer_known : !end_now;
  assign arrival_coefficients = coefficient_row(load_coefficients, arrival_set, arrival_plane);

  always_comb begin
    if (buffer_valid && buffer_known) begin
      arrival_set = buffer_set;
    end else if (buffer_valid) begin
      arrival_set = known ? known_set : 3'd0;
    end else begin
      arrival_set = end_now ? kept_summary[2:0] : 3'd0;
    end
  end

  // premultiply input
  logic          issue_valid;
  logic [1:0]    issue_plane;
  logic [SW-1:0] issue_slot;
  logic [11:0]   issue_position;
  logic [59:0]   issue_coefficients;

  assign issue_valid = buffer_valid || bypass || redo;

  if (SIDE == 0) begin : g_redo_select
    logic [2:0]  redo_set;
    logic [59:0] redo_coefficients;

    assign redo_set          = known ? known_set : dropped_summary[2:0];
    assign redo_coefficients = coefficient_row(load_coefficients, redo_set, redo_index[2:1]);

    assign issue_plane        = redo ? redo_index[2:1] : arrival_plane;
    assign issue_slot         = redo ? SW'(redo_index[0]) : arrival_slot;
    assign issue_position     = redo ? raw_position[redo_index] : arrival_position;
    assign issue_coefficients = redo ? redo_coefficients : arrival_coefficients;
  end else begin : g_arrival_select
    assign issue_plane        = arrival_plane;
    assign issue_slot         = arrival_slot;
    assign issue_position     = arrival_position;
    assign issue_coefficients = arrival_coefficients;
  end

  // hits loaded before the event's end was known
  logic [7:0] arrival_onehot;
  logic [7:0] redo_onehot;
  logic [7:0] redo_clear;
  logic [7:0] redo_add;
  logic [7:0] redo_next;

  assign arrival_onehot = 8'd1 << {arrival_plane, arrival_slot[0]};
  assign redo_onehot    = 8'd1 << redo_index;
  assign redo_clear     = redo ? redo_onehot : 8'd0;
  assign redo_add       = ((buffer_valid || bypass) && arrival_first_pass) ? arrival_onehot : 8'd0;
  assign redo_next      = (redo_mask & ~redo_clear) | redo_add;

  if (SIDE == 0) begin : g_raw
    always_ff @(posedge clk) begin
      if ((buffer_valid && !buffer_known) || bypass) begin
        raw_position[{arrival_plane, arrival_slot[0]}] <= arrival_position;
      end
    end
  end else begin : g_no_raw
    assign raw_position = '{default: '0};
  end

  // premultiply pipeline
  logic          stage_valid [2];
  logic [1:0]    stage_plane [2];
  logic [SW-1:0] stage_slot [2];
  logic [59:0]   stage_coefficients;
  logic [71:0]   stage_positions;
  logic          term_valid;
  logic [1:0]    term_plane;
  logic [SW-1:0] term_slot;
  logic [BW-1:0] stage_bank [2];
  logic [BW-1:0] term_bank;
  logic [BW-1:0] issue_bank;

  assign issue_bank = buffer_valid ? buffer_bank : bank_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      term_valid     <= 1'b0;
    end else if (flush || skip) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      term_valid     <= 1'b0;
    end else begin
      stage_valid[0] <= issue_valid;
      stage_valid[1] <= stage_valid[0];
      term_valid     <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_plane[0]     <= issue_plane;
    stage_slot[0]      <= issue_slot;
    stage_coefficients <= issue_coefficients;
    stage_plane[1]     <= stage_plane[0];
    stage_slot[1]      <= stage_slot[0];
    term_plane         <= stage_plane[1];
    term_slot          <= stage_slot[1];
    stage_bank[0]      <= issue_bank;
    stage_bank[1]      <= stage_bank[0];
    term_bank          <= stage_bank[1];
  end

  // One copy of the position per term, because each copy drives ten
  // partial products of two multipliers.
  for (genvar t = 0; t < 6; t++) begin : g_position
    (* keep *)
    always_ff @(posedge clk) begin
      stage_positions[t*12 +: 12] <= issue_position;
    end
  end

  mmt_premultiply u_premultiply (
    .clk          (clk),
    .coefficients (stage_coefficients),
    .positions    (stage_positions),
    .terms        (load_terms)
  );

  assign load_we    = term_valid;
  assign load_plane = term_plane;
  assign load_slot  = term_slot;
  assign load_bank  = term_bank;

  // end of the event
  logic [4:0] issued_read;
  logic [4:0] issued_next;
  logic       count_known;
  logic       count_kept;
  logic       count_dropped;
  logic       count_reached;
  logic       reads_in_flight;
  logic       inputs_done;
  logic       any_first_pass;
  logic       any_first_pass_next;
  logic       start_reload;
  logic       reload_done;
  logic       done;

  // The count is compared for both outcomes of the keep decision, which
  // then only selects the result.
  assign issued_read   = issued + 5'(read_issue);
  assign issued_next   = issued_read + 5'(bypass);
  assign count_known   = issued_read == known_count;
  assign count_kept    = issued_read + 5'(bypass_ready) == kept_summary[8:4];
  assign count_dropped = issued_read == dropped_summary[8:4];
  assign count_reached = known ? count_known : (commit ? count_kept : count_dropped);

  assign reads_in_flight     = buf_b_men || read_valid[0] || read_valid[1];
  assign inputs_done         = active && !reloading && end_known && count_reached && !reads_in_flight;
  assign any_first_pass_next = any_first_pass || ((buffer_valid || bypass) && arrival_first_pass);
  assign start_reload        = SIDE == 1 && inputs_done && end_one && any_first_pass_next;
  assign reload_done         = reloading && reload_index == known_count && !reads_in_flight;

  // An event known from its descriptor, with no hit issued before that,
  // leaves the load stage at its last read. Its reads in flight keep their
  // coefficient set and bank.
  logic early_done;
  logic unknown_reads;

  assign unknown_reads = (read_valid[0] && !read_known[0]) || (read_valid[1] && !read_known[1]);
  assign early_done    = known && !reloading && !any_first_pass && !unknown_reads
                      && issued_read == known_count && !(capture || end_now);

  always_comb begin
    if (SIDE == 0) begin
      done = inputs_done && !(end_one && redo_next != 8'd0);
    end else begin
      done = (inputs_done && !start_reload) || reload_done;
    end
  end

  assign transfer = (done || early_done) && !skip;

  // completion marks
  // An event that leaves the load stage with terms still due is loaded once
  // the youngest term in flight is written. Its mark rides on that term, so
  // events are loaded in order.
  logic [5:0] mark_at;
  logic       mark_due;
  logic [2:0] mark_read [2];
  logic [2:0] mark_buffer;
  logic [2:0] mark_stage [2];
  logic [2:0] mark_term;
  logic [2:0] landed;
  logic [2:0] drop_use;
  logic       head_landed;
  logic       drop_now;

  always_comb begin
    mark_at = 6'd0;
    if (buf_b_men) begin
      mark_at[0] = 1'b1;
    end else if (read_valid[0]) begin
      mark_at[1] = 1'b1;
    end else if (read_valid[1]) begin
      mark_at[2] = 1'b1;
    end else if (issue_valid) begin
      mark_at[3] = 1'b1;
    end else if (stage_valid[0]) begin
      mark_at[4] = 1'b1;
    end else if (stage_valid[1]) begin
      mark_at[5] = 1'b1;
    end
  end

  assign mark_due    = transfer && mark_at != 6'd0;
  assign landed      = term_valid ? mark_term : 3'd0;
  assign drop_use    = (5'(landed) > dropped) ? 3'(dropped) : landed;
  assign head_landed = landed != drop_use;
  assign drop_now    = pending_leave && !head_landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_read[0]  <= 3'd0;
      mark_read[1]  <= 3'd0;
      mark_buffer   <= 3'd0;
      mark_stage[0] <= 3'd0;
      mark_stage[1] <= 3'd0;
      mark_term     <= 3'd0;
      pending       <= 5'd0;
      dropped       <= 5'd0;
    end else if (flush || skip) begin
      mark_read[0]  <= 3'd0;
      mark_read[1]  <= 3'd0;
      mark_buffer   <= 3'd0;
      mark_stage[0] <= 3'd0;
      mark_stage[1] <= 3'd0;
      mark_term     <= 3'd0;
      pending       <= 5'd0;
      dropped       <= 5'd0;
    end else begin
      mark_read[0]  <= 3'(mark_due && mark_at[0]);
      mark_read[1]  <= mark_read[0] + 3'(mark_due && mark_at[1]);
      mark_buffer   <= mark_read[1] + 3'(mark_due && mark_at[2]);
      mark_stage[0] <= mark_buffer + 3'(mark_due && mark_at[3]);
      mark_stage[1] <= mark_stage[0] + 3'(mark_due && mark_at[4]);
      mark_term     <= mark_stage[1] + 3'(mark_due && mark_at[5]);
      pending       <= pending + 5'(mark_due) - 5'(landed - drop_use) - 5'(drop_now);
      dropped       <= dropped - 5'(drop_use) + 5'(drop_now);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known          <= 1'b0;
      known_count    <= 5'd0;
      known_one      <= 1'b0;
      known_set      <= 3'd0;
      known_fittable <= 1'b0;
      event_start    <= 8'd0;
      issued         <= 5'd0;
      redo_mask      <= 8'd0;
      any_first_pass <= 1'b0;
      reloading      <= 1'b0;
      reload_index   <= 5'd0;
      load_new       <= 1'b0;
    end else if (flush) begin
      known          <= 1'b0;
      known_count    <= 5'd0;
      known_one      <= 1'b0;
      known_set      <= 3'd0;
      known_fittable <= 1'b0;
      event_start    <= 8'd0;
      issued         <= 5'd0;
      redo_mask      <= 8'd0;
      any_first_pass <= 1'b0;
      reloading      <= 1'b0;
      reload_index   <= 5'd0;
      load_new       <= 1'b0;
    end else if (transfer || skip) begin
      event_start    <= event_start + 8'(end_count);
      known          <= 1'b0;
      issued         <= 5'd0;
      redo_mask      <= 8'd0;
      any_first_pass <= 1'b0;
      reloading      <= 1'b0;
      reload_index   <= 5'd0;
      load_new       <= 1'b0;
    end else begin
      if (capture) begin
        known          <= 1'b1;
        known_count    <= next_summary[8:4];
        known_one      <= next_summary[3];
        known_set      <= next_summary[2:0];
        known_fittable <= fittable(next_counts);
      end else if (end_now) begin
        known          <= 1'b1;
        known_count    <= end_count;
        known_one      <= end_one;
        known_set      <= commit ? kept_summary[2:0] : dropped_summary[2:0];
        known_fittable <= end_fittable;
      end
      if (begin_now) begin
        load_new <= rule_new;
      end
      issued         <= issued_next;
      redo_mask      <= redo_next;
      any_first_pass <= any_first_pass_next;
      if (done) begin
        reloading <= 1'b0;
      end else if (start_reload) begin
        reloading <= 1'b1;
      end
      if (reload_read) begin
        reload_index <= reload_index + 5'd1;
      end
    end
  end

  assign desc_pop = leave;

  // The buffer space is released a cycle after the pop, so that event
  // control's choice does not reach the ingest's ready (timing).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_event <= 1'b0;
    end else begin
      release_event <= desc_pop && !flush;
    end
  end

  logic [4:0] event_total;

  always_comb begin
    event_total = 5'd0;
    for (int p = 0; p < 4; p++) begin
      event_total = event_total + 5'(event_counts[p*CW +: CW]);
    end
  end

  always_ff @(posedge clk) begin
    release_hits <= event_total;
  end

  // event offered to event control from its descriptor, before its load
  // Its age is held one cycle ahead, as event control registers it, and
  // stops at 512, beyond any deadline. An unmarked stamp is at most 1,021
  // cycles old, so its age here is exact.
  logic [9:0] head_age;

  assign head_age = cycle + 10'd2 - head_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (flush) begin
      event_valid <= 1'b0;
    end else if (event_valid) begin
      event_valid <= !leave;
    end else begin
      event_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      if (!event_age[9]) begin
        event_age <= event_age + 10'd1;
      end
    end else begin
      event_number <= head_number;
      event_counts <= head_counts;
      event_excess <= head_excess;
      event_age    <= (head_stale || head_age[9]) ? 10'd512 : head_age;
    end
  end

  // Cycles until the event in the load stage is loaded. A descriptor taken
  // before the load begins is read back one hit a cycle from the capture,
  // and its last term is written six cycles after its last read (a half
  // without hits is never fitted, so its count does not matter). An event
  // loaded as it arrives counts one cycle until it leaves the load stage.
  logic [4:0] load_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wait <= 5'd1;
    end else if (flush || transfer || skip) begin
      load_wait <= 5'd1;
    end else if (capture) begin
      load_wait <= next_summary[8:4] + 5'd5;
    end else if (load_wait > 5'd1) begin
      load_wait <= load_wait - 5'd1;
    end
  end

  // an event still writing its terms counts down from its mark
  logic [4:0] mark_wait;

  always_comb begin
    if (mark_term != 3'd0) begin
      mark_wait = 5'd1;
    end else if (mark_stage[1] != 3'd0) begin
      mark_wait = 5'd2;
    end else if (mark_stage[0] != 3'd0) begin
      mark_wait = 5'd3;
    end else if (mark_buffer != 3'd0) begin
      mark_wait = 5'd4;
    end else if (mark_read[1] != 3'd0) begin
      mark_wait = 5'd5;
    end else if (mark_read[0] != 3'd0) begin
      mark_wait = 5'd6;
    end else begin
      mark_wait = 5'd1;
    end
  end

  assign event_wait = (queued == 5'd0) ? load_wait : (loaded_head ? 5'd0 : mark_wait);

endmodule
