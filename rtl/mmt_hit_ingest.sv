module mmt_hit_ingest #(
  parameter int SIDE = 0,
  localparam int CW = (SIDE == 0) ? 2 : 3,
  localparam int SW = (SIDE == 0) ? 1 : 2,
  localparam int DW = 19 + 4 * CW
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hit_valid,
  output logic          hit_ready,
  input  logic [31:0]   hit_data,
  input  logic [9:0]    cycle,
  input  logic          stop_en,
  input  logic [7:0]    stop_event,
  input  logic          stop_known,
  input  logic          flush,
  output logic          stopped,
  output logic [7:0]    begun_event,
  output logic          begun_known,
  output logic          mask_request,
  output logic [7:0]    mask_address,
  input  logic          mask_grant,
  input  logic [31:0]   lookup_word,
  output logic          buf_a_men,
  output logic          buf_a_wen,
  output logic [7:0]    buf_a_addr,
  output logic [31:0]   buf_a_din,
  output logic [31:0]   buf_a_bm,
  output logic          commit,
  output logic [1:0]    commit_plane,
  output logic [SW-1:0] commit_slot,
  output logic [11:0]   commit_position,
  output logic [7:0]    write_pointer,
  output logic          desc_push,
  output logic [DW-1:0] desc_data,
  output logic [4*CW-1:0] event_counts,
  input  logic          desc_pop,
  input  logic          release_event,
  input  logic [4:0]    release_hits,
  output logic          masked_inc,
  output logic          excess_inc,
  output logic          busy
);

  localparam logic [CW-1:0] PLANE_MAX = (SIDE == 0) ? CW'(2) : CW'(4);

  typedef struct packed {
    logic [9:0]  stamp;
    logic        last;
    logic        empty;
    logic [1:0]  plane;
    logic [11:0] position;
    logic [7:0]  number;
  } word_t;

  // input register, straight from the pins
  logic        input_valid;
  logic        ready_last;

  // bits 15:8 of a hit word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] input_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      ready_last  <= 1'b0;
    end else begin
      input_valid <= hit_valid;
      ready_last  <= hit_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= hit_data;
  end

  logic  accepted;
  logic  discarding;
  logic  live;
  word_t input_word;

  assign accepted            = input_valid && ready_last;
  assign live                = accepted && !discarding;
  assign input_word.stamp    = cycle - 10'd1;
  assign input_word.last     = input_data[31];
  assign input_word.empty    = input_data[31] && input_data[30];
  assign input_word.plane    = input_data[29:28];
  assign input_word.position = input_data[27:16];
  assign input_word.number   = input_data[7:0];

  // discard after reset up to the first last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
    end else if (accepted && input_word.last) begin
      discarding <= 1'b0;
    end
  end

  // event boundary and begun event
  logic       boundary;
  logic       known;
  logic [7:0] completed;
  logic       boundary_next;
  logic       known_next;
  logic [7:0] completed_next;

  always_comb begin
    boundary_next  = boundary;
    known_next     = known;
    completed_next = completed;
    if (accepted) begin
      boundary_next = input_word.last;
      if (input_word.last) begin
        known_next     = 1'b1;
        completed_next = input_word.number;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary  <= 1'b0;
      known     <= 1'b0;
      completed <= 8'd0;
    end else begin
      boundary  <= boundary_next;
      known     <= known_next;
      completed <= completed_next;
    end
  end

  assign begun_known = known_next;

  // nothing accepted since reset or flush
  logic fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (flush) begin
      fresh <= 1'b1;
    end else if (accepted) begin
      fresh <= 1'b0;
    end
  end
  assign begun_event = boundary_next ? completed_next : completed_next + 8'd1;

  // skid buffer ahead of the mask port
  // The head select has its own register, so that the grant path does not
  // share the count's fanout. A word arrives only while the skid holds at
  // most one, so the second entry takes every arriving word unless it is
  // occupied.
  word_t      skid [2];
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_held;
  logic       head_valid;
  logic       head_empty;
  word_t      head;
  logic       advance;

  assign head_valid   = skid_held || live;
  assign head_empty   = skid_held ? skid[0].empty : input_word.empty;
  assign head         = skid_held ? skid[0] : input_word;
  assign mask_request = head_valid && !head_empty;
  assign mask_address = {SIDE[0], head.plane, head.position[11:7]};
  assign advance      = head_valid && (head_empty || mask_grant);

  always_comb begin
    skid_count_next = skid_count + 2'(live) - 2'(advance);
    if (flush) begin
      skid_count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_count == 2'd0 || advance) begin
      skid[0] <= skid_count[1] ? skid[1] : input_word;
    end
    if (!skid_count[1]) begin
      skid[1] <= input_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_held  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_held  <= skid_count_next != 2'd0;
    end
  end

  // mask read, two cycles
  logic  stage_valid [2];
  word_t stage [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[0] <= advance && !flush;
      stage_valid[1] <= stage_valid[0] && !flush;
    end
  end

  // The strip and plane selects of the decision stage are decoded one
  // stage early, so that the keep decision is a short AND-OR.
  logic [31:0] strip_select;
  logic [3:0]  plane_select;

  always_ff @(posedge clk) begin
    stage[0]     <= head;
    stage[1]     <= stage[0];
    strip_select <= 32'd1 << stage[0].position[6:2];
    plane_select <= 4'd1 << stage[0].plane;
  end

  // dead strip, plane count and excess
  word_t            decision;
  logic             is_hit;
  logic             dead;
  logic             full;
  logic             keep;
  logic             excess;
  logic [CW-1:0]    counts [4];
  logic [CW-1:0]    plane_count;
  logic             excess_flag;
  logic [4*CW-1:0]  counts_next;

  logic [3:0]       plane_full;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_full[p] = counts[p] == PLANE_MAX;
    end
  end

  assign decision    = stage[1];
  assign is_hit      = stage_valid[1] && !decision.empty;
  assign dead        = |(lookup_word & strip_select);
  assign plane_count = counts[decision.plane];
  assign full        = |(plane_full & plane_select);
  assign keep        = is_hit && !dead && !full;
  assign excess      = is_hit && !dead && full;
  assign masked_inc  = is_hit && dead;
  assign excess_inc  = excess;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      counts_next[p*CW +: CW] = counts[p] + CW'(keep && decision.plane == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts        <= '{default: '0};
      excess_flag   <= 1'b0;
      write_pointer <= 8'd0;
    end else if (flush) begin
      counts        <= '{default: '0};
      excess_flag   <= 1'b0;
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 8'(keep);
      if (desc_push) begin
        counts      <= '{default: '0};
        excess_flag <= 1'b0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          counts[p] <= counts_next[p*CW +: CW];
        end
        excess_flag <= excess_flag || excess;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      event_counts[p*CW +: CW] = counts[p];
    end
  end

  // descriptor at the last word
  assign desc_push = stage_valid[1] && decision.last;
  assign desc_data = {counts_next, excess_flag || excess, decision.number, decision.stamp};

  // Every hit is written at the write pointer, which only advances on a kept
  // hit, so the write enable does not wait for the mask lookup.
  assign buf_a_men  = is_hit;
  assign buf_a_wen  = is_hit;
  assign buf_a_addr = write_pointer;
  assign buf_a_din  = {2'b00, decision.plane, decision.position, 6'd0, 2'(plane_count), 8'd0};
  assign buf_a_bm   = 32'hFFFF_FFFF;

  assign commit          = keep;
  assign commit_plane    = decision.plane;
  assign commit_slot     = plane_count[SW-1:0];
  assign commit_position = decision.position;

  // buffer and descriptor reservations for words in flight
  logic [8:0] hits_reserved;
  logic [8:0] hits_reserved_next;
  logic [4:0] descs_reserved;
  logic [4:0] descs_reserved_next;

  always_comb begin
    hits_reserved_next  = hits_reserved + 9'(live) - 9'(stage_valid[1] && !keep);
    if (release_event) begin
      hits_reserved_next = hits_reserved_next - 9'(release_hits);
    end
    descs_reserved_next = descs_reserved + 5'(live && input_word.last) - 5'(desc_pop);
    if (flush) begin
      hits_reserved_next  = 9'd0;
      descs_reserved_next = 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_reserved  <= 9'd0;
      descs_reserved <= 5'd0;
    end else begin
      hits_reserved  <= hits_reserved_next;
      descs_reserved <= descs_reserved_next;
    end
  end

  // hold stop
  logic [7:0] stop_distance;
  logic       stop_behind;
  logic       stopped_next;

  assign stop_distance = stop_event - completed_next;
  assign stop_behind   = stop_distance != 8'd0 && !stop_distance[7];
  // With no stopping event known yet, no stream has completed an event,
  // so a stream that has taken nothing stops where it is.
  assign stopped_next  = stop_en && !hit_ready && !flush
                         && ((known_next && boundary_next && !stop_behind)
                             || (!stop_known && fresh && !accepted));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stopped_next;
    end
  end

  // Ready is registered, so a word can arrive in the cycle after each
  // decision. While a stop is pending, ready is high at most every other
  // cycle, so that a word is always seen before the next one is accepted.
  logic ready_next;

  assign ready_next = 10'(hits_reserved_next) + 10'(hit_ready) <= 10'd255
                   && 6'(descs_reserved_next) + 6'(hit_ready) <= 6'd15
                   && 3'(skid_count_next) + 3'(hit_ready) <= 3'd1
                   && !(stop_en && hit_ready)
                   && !stopped_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= ready_next;
    end
  end

  assign busy = live || skid_count != 2'd0 || stage_valid[0] || stage_valid[1]
             || (!boundary && !discarding);

endmodule
