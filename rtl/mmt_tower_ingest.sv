module mmt_tower_ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tower_valid,
  output logic        tower_ready,
  input  logic [31:0] tower_data,

  output logic        tw_a_men,
  output logic        tw_a_wen,
  output logic [7:0]  tw_a_addr,
  output logic [31:0] tw_a_din,
  output logic [31:0] tw_a_bm,

  input  logic        stop_en,
  input  logic [7:0]  stop_event,
  input  logic        stop_known,
  input  logic        flush,
  input  logic        halt,
  input  logic        bist_active,
  output logic [7:0]  begun_event,
  output logic        begun_known,
  output logic        stopped,

  output logic        slot_valid,
  output logic [7:0]  slot_base,
  output logic        slot_complete,
  output logic        slot_match,
  output logic        slot_good,
  output logic [6:0]  slot_age,
  output logic        head_behind,
  input  logic        slot_pop,
  input  logic        slot_discard,
  input  logic [7:0]  ticket_number,
  output logic [2:0]  discard_count
);

  localparam int SLOTS = 5;
  localparam int TOWERS = 45;

  function automatic logic [7:0] slot_start(input logic [2:0] slot);
    return 8'(TOWERS) * 8'(slot);
  endfunction

  function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(step);
    return sum >= 4'(SLOTS) ? 3'(sum - 4'(SLOTS)) : 3'(sum);
  endfunction

  // input register, no logic ahead of it
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      word_valid <= tower_valid;
      word_ready <= tower_ready;
    end
  end

  always_ff @(posedge clk) begin
    word <= tower_data;
  end

  logic       accept;
  logic       word_last;
  logic [5:0] word_index;
  logic [7:0] word_event;

  assign accept = word_valid && word_ready;
  assign word_last = word[31];
  assign word_index = word[29:24];
  assign word_event = word[23:16];

  // event and slot state
  logic                  synced;
  logic                  fresh;
  logic                  in_event;
  logic [5:0]            count;
  logic                  bad;
  logic [7:0]            completed;
  logic                  known;
  logic [2:0]            write_slot;
  logic [2:0]            read_slot;
  logic [2:0]            pending;
  logic [2:0]            used;
  logic [2:0]            release_q;
  logic                  tested;
  logic [SLOTS-1:0]      desc_complete;
  logic [SLOTS-1:0]      desc_good;
  logic [SLOTS-1:0][7:0] desc_number;
  logic [SLOTS-1:0][6:0] desc_age;

  // complete slots behind the head ticket, from the oldest on
  logic [SLOTS-1:0] slot_behind;
  logic [2:0]       behind_run;
  logic [2:0]       pop_count;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0] index;
      logic [7:0] difference;
      index = slot_add(read_slot, 3'(i));
      difference = ticket_number - desc_number[index];
      slot_behind[i] = 3'(i) < pending && desc_complete[index] && difference != 8'd0 && !difference[7];
    end
    behind_run = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      behind_run = slot_behind[i] ? behind_run + 3'd1 : 3'd0;
    end
  end

  assign discard_count = slot_discard ? behind_run : 3'd0;
  assign pop_count = discard_count + 3'(slot_pop);

  logic       store;
  logic [5:0] position;
  logic       word_bad;
  logic       event_bad;
  logic       allocate;

  assign store = accept && synced;
  assign position = in_event ? count : 6'd0;
  assign word_bad = word_index != position || position >= 6'(TOWERS) || word_last != (position == 6'(TOWERS - 1));
  assign event_bad = (in_event && bad) || word_bad;
  assign allocate = store && !in_event;

  // slot descriptors after this cycle's write
  logic [SLOTS-1:0]      complete_next;
  logic [SLOTS-1:0]      good_next;
  logic [SLOTS-1:0][7:0] number_next;
  logic [SLOTS-1:0][6:0] age_next;

  // cycles since the event completed, held at 127
  always_comb begin
    complete_next = desc_complete;
    good_next = desc_good;
    number_next = desc_number;
    for (int i = 0; i < SLOTS; i++) begin
      age_next[i] = &desc_age[i] ? desc_age[i] : desc_age[i] + 7'd1;
    end
    if (allocate) begin
      complete_next[write_slot] = 1'b0;
    end
    if (store && word_last) begin
      complete_next[write_slot] = 1'b1;
      good_next[write_slot] = !event_bad;
      number_next[write_slot] = word_event;
      age_next[write_slot] = '0;
    end
  end

  // next state, used by the ready logic
  logic       synced_next;
  logic       fresh_next;
  logic       in_event_next;
  logic [5:0] count_next;
  logic [7:0] completed_next;
  logic       known_next;
  logic [2:0] used_next;

  always_comb begin
    synced_next = synced;
    fresh_next = fresh && !accept;
    in_event_next = in_event;
    count_next = count;
    completed_next = completed;
    known_next = known;
    if (accept && !synced && word_last) begin
      synced_next = 1'b1;
      completed_next = word_event;
      known_next = 1'b1;
    end
    if (store) begin
      in_event_next = !word_last;
      count_next = position == 6'(TOWERS) ? position : position + 6'd1;
      if (word_last) begin
        completed_next = word_event;
        known_next = 1'b1;
      end
    end
    used_next = used + 3'(allocate) - release_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      fresh <= 1'b1;
      in_event <= 1'b0;
      count <= '0;
      bad <= 1'b0;
      completed <= '0;
      known <= 1'b0;
      write_slot <= '0;
      read_slot <= '0;
      pending <= '0;
      used <= '0;
      release_q <= '0;
      desc_complete <= '0;
      desc_good <= '0;
      desc_number <= '0;
      desc_age <= '0;
    end else begin
      synced <= synced_next;
      fresh <= fresh_next;
      completed <= completed_next;
      known <= known_next;
      // The flush keeps a tower event that the hold stopped part-way, with
      // its slot and words, and the rest of it completes it after the
      // release. A word carries its event number only at the end, so the
      // stream cannot tell whose event it is. BIST may have written the
      // buffer while held, and the event is then bad.
      if (flush) begin
        bad <= bad || tested;
        read_slot <= write_slot;
        pending <= 3'(in_event);
        used <= 3'(in_event);
        release_q <= '0;
        desc_complete <= '0;
      end else begin
        in_event <= in_event_next;
        count <= count_next;
        if (store) begin
          bad <= event_bad;
        end
        desc_complete <= complete_next;
        desc_good <= good_next;
        desc_number <= number_next;
        desc_age <= age_next;
        if (store && word_last) begin
          write_slot <= slot_add(write_slot, 3'd1);
        end
        read_slot <= slot_add(read_slot, pop_count);
        pending <= pending + 3'(allocate) - pop_count;
        used <= used_next;
        release_q <= pop_count;
      end
    end
  end

  // BIST mode seen since the last release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tested <= 1'b0;
    end else begin
      tested <= !flush && (tested || bist_active);
    end
  end

  // buffer write, registered toward the macro
  logic       write_en;
  logic [7:0] write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_addr <= '0;
    end else begin
      write_en <= store && position < 6'(TOWERS) && !flush;
      write_addr <= slot_start(write_slot) + 8'(position);
    end
  end

  always_ff @(posedge clk) begin
    tw_a_din <= word;
  end

  assign tw_a_men = write_en;
  assign tw_a_wen = write_en;
  assign tw_a_addr = write_addr;
  assign tw_a_bm = '1;

  // ready: room for the word that may be in flight and the one after it
  logic       halt_q;
  logic [2:0] free_next;
  logic [1:0] need;
  logic       boundary_next;
  logic       stop_point;
  logic       risky;
  logic       ready_next;

  assign free_next = 3'(SLOTS) - used_next;
  assign boundary_next = synced_next && !in_event_next;
  assign need = 2'(tower_ready && boundary_next) + 2'(tower_ready || boundary_next);

  // While a stop is pending, any word may end the stopping event, so every
  // accepted word is followed by an idle cycle. Once the rest of the block
  // has drained, the stream stops where it is.
  assign stop_point = stop_en && (boundary_next || fresh_next)
                      && (!stop_known || (known_next && (completed_next - stop_event) < 8'd128));
  assign risky = stop_en && tower_ready;
  assign ready_next = !flush && 3'(need) <= free_next && !stop_point && !risky && !halt_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_q <= 1'b0;
      tower_ready <= 1'b0;
      stopped <= 1'b0;
    end else begin
      // halt gathers the idle state of the whole block (timing)
      halt_q <= halt;
      tower_ready <= ready_next;
      stopped <= (stop_point || halt_q) && !tower_ready && !flush;
    end
  end

  assign begun_known = known;
  assign begun_event = in_event ? completed + 8'd1 : completed;

  // The matcher sees the first slot that is not behind its ticket, so that a
  // ticket can take its own tower event in the cycle in which the ones ahead
  // of it are discarded.
  logic [SLOTS-1:0] slot_first;
  logic             all_behind;

  always_comb begin
    all_behind = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      slot_first[i] = all_behind && 3'(i) < pending && !slot_behind[i];
      all_behind = all_behind && slot_behind[i];
    end
  end

  always_comb begin
    slot_complete = 1'b0;
    slot_match = 1'b0;
    slot_good = 1'b0;
    slot_age = '0;
    slot_base = '0;
    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0] index;
      index = slot_add(read_slot, 3'(i));
      if (slot_first[i]) begin
        slot_complete = slot_complete | desc_complete[index];
        slot_match = slot_match | (desc_complete[index] && desc_number[index] == ticket_number);
        slot_good = slot_good | desc_good[index];
        slot_age = slot_age | desc_age[index];
        slot_base = slot_base | slot_start(index);
      end
    end
  end

  assign slot_valid = |slot_first;
  assign head_behind = slot_behind[0];

endmodule
