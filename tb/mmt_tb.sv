`timescale 1ns/1ps

module mmt_tb;

  localparam int STREAM_DEPTH = 32768;
  localparam int LIST_DEPTH = 8192;
  localparam int LATENCY_LIMIT = 76;
  localparam int AXI_TIMEOUT = 4000;
  localparam int POLL_LIMIT = 2000;
  localparam int STALL_LIMIT = 20000;
  localparam int DRAIN_LIMIT = 2000;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int QUIET_CYCLES = 200;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 6;
  localparam int RO_RESET_CYCLES = 8;
  localparam int MAX_FAILURES = 20;

  localparam logic [12:0] ID = 13'h000;
  localparam logic [12:0] CONTROL = 13'h004;
  localparam logic [12:0] STATUS = 13'h008;
  localparam logic [12:0] EVENTS = 13'h010;
  localparam logic [12:0] TRIGGERS = 13'h014;
  localparam logic [12:0] OVERFLOWS = 13'h018;
  localparam logic [12:0] REALIGNS = 13'h01C;
  localparam logic [12:0] FITS = 13'h02C;
  localparam logic [12:0] VERTEX_WINDOW = 13'h108;
  localparam logic [12:0] MASK_BASE = 13'h0400;
  localparam logic [12:0] MAP_BASE = 13'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4D4D_5401;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int HELD = 0;
  localparam int COMMIT_BUSY = 1;
  localparam int BIST_ACTIVE = 4;

  // clocks and resets
  real period_ns = 7.518;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_ro = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_ro_n = 1'b0;
  int cycle = 0;

  // streams
  logic [2:0] source_valid = 3'b000;
  logic [31:0] source_data [3] = '{default: 32'h0};
  wire hit_up_ready;
  wire hit_dn_ready;
  wire tower_ready;
  wire [2:0] source_ready = {tower_ready, hit_dn_ready, hit_up_ready};
  wire decision_valid;
  wire [39:0] decision_word;

  // axi4-lite
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [12:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [12:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // bist
  logic bist_en = 1'b0;
  logic [3:0] bist_sel = '0;
  logic [7:0] bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] bist_bm = '0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  wire [31:0] bist_dout;

  // readout bus and scan
  logic [135:0] ro_in = '0;
  wire [135:0] ro_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  mmt dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .clk_ro         (clk_ro),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .rst_ro_n       (rst_ro_n),
    .hit_up_valid   (source_valid[0]),
    .hit_up_ready   (hit_up_ready),
    .hit_up_data    (source_data[0]),
    .hit_dn_valid   (source_valid[1]),
    .hit_dn_ready   (hit_dn_ready),
    .hit_dn_data    (source_data[1]),
    .tower_valid    (source_valid[2]),
    .tower_ready    (tower_ready),
    .tower_data     (source_data[2]),
    .decision_valid (decision_valid),
    .decision_word  (decision_word),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_dout      (bist_dout),
    .ro_in          (ro_in),
    .ro_out         (ro_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clk_axi toggles on every clk_core rising edge, so its rising edges are aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.518;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      clk_ro = 1'b1;
      #5.0;
      clk_ro = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // failures, with +max_failures=N for a diagnosis run that goes on past MAX_FAILURES
  int failures = 0;
  int failure_limit = MAX_FAILURES;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, reason);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", failures);
    $finish;
  endtask

  // case files
  string case_name = "workload";
  string test_name = "";
  string case_dir = "";
  logic [39:0] up_list [STREAM_DEPTH];
  logic [39:0] dn_list [STREAM_DEPTH];
  logic [39:0] tower_list [STREAM_DEPTH];
  logic [51:0] expect_list [LIST_DEPTH];
  logic [47:0] cfg_list [LIST_DEPTH];
  logic [47:0] post_cfg_list [LIST_DEPTH];
  logic [47:0] commit_list [LIST_DEPTH];
  logic [31:0] fits_list [LIST_DEPTH];
  int stream_count [3] = '{default: 0};
  int expect_count = 0;
  int expect_decisions = 0;
  int action_decisions = 0;
  int cfg_count = 0;
  int post_cfg_count = 0;
  int commit_count = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit require_file(input string name);
    if (file_exists({case_dir, name}))
      return 1'b1;
    fail($sformatf("case file %s%s is missing", case_dir, name));
    return 1'b0;
  endfunction

  task automatic load_case();
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      up_list[i] = '1;
      dn_list[i] = '1;
      tower_list[i] = '1;
    end
    for (int i = 0; i < LIST_DEPTH; i++) begin
      expect_list[i] = '1;
      cfg_list[i] = '1;
      post_cfg_list[i] = '1;
      commit_list[i] = '1;
      fits_list[i] = '1;
    end

    if (require_file("up.hex"))
      $readmemh({case_dir, "up.hex"}, up_list);
    if (require_file("dn.hex"))
      $readmemh({case_dir, "dn.hex"}, dn_list);
    if (require_file("tower.hex"))
      $readmemh({case_dir, "tower.hex"}, tower_list);
    if (require_file("expect.hex"))
      $readmemh({case_dir, "expect.hex"}, expect_list);
    if (require_file("cfg.hex"))
      $readmemh({case_dir, "cfg.hex"}, cfg_list);
    if (require_file("fits.hex"))
      $readmemh({case_dir, "fits.hex"}, fits_list);
    if (file_exists({case_dir, "post_cfg.hex"}))
      $readmemh({case_dir, "post_cfg.hex"}, post_cfg_list);
    if (file_exists({case_dir, "commit.hex"}))
      $readmemh({case_dir, "commit.hex"}, commit_list);
    if (failures != 0)
      finish_run();

    while (stream_count[0] < STREAM_DEPTH && up_list[stream_count[0]] != '1)
      stream_count[0]++;
    while (stream_count[1] < STREAM_DEPTH && dn_list[stream_count[1]] != '1)
      stream_count[1]++;
    while (stream_count[2] < STREAM_DEPTH && tower_list[stream_count[2]] != '1)
      stream_count[2]++;
    while (expect_count < LIST_DEPTH && expect_list[expect_count] != '1)
      expect_count++;
    while (cfg_count < LIST_DEPTH && cfg_list[cfg_count] != '1)
      cfg_count++;
    while (post_cfg_count < LIST_DEPTH && post_cfg_list[post_cfg_count] != '1)
      post_cfg_count++;
    while (commit_count < LIST_DEPTH && commit_list[commit_count] != '1)
      commit_count++;

    for (int i = 0; i < expect_count; i += expect_list[i][41] ? 2 : 1) begin
      expect_decisions++;
      if (expect_list[i][50:43] == '0 && action_decisions == expect_decisions - 1)
        action_decisions++;
    end
    if (expect_decisions == 0)
      fail("expect.hex holds no decision");

    $display("case %s test %s: %0d up, %0d dn, %0d tower words, %0d decisions, %0d cfg, %0d post_cfg, %0d commit writes",
             case_name, test_name, stream_count[0], stream_count[1], stream_count[2], expect_decisions,
             cfg_count, post_cfg_count, commit_count);
  endtask

  function automatic logic [39:0] stream_entry(input int s, input int index);
    if (index >= STREAM_DEPTH)
      return '1;
    case (s)
      0: return up_list[index];
      1: return dn_list[index];
      default: return tower_list[index];
    endcase
  endfunction

  // progress and watchdogs
  bit monitor_on = 1'b0;
  int progress_cycle = 0;

  always @(negedge clk_core) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (monitor_on && cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no handshake, decision or AXI response for %0d cycles", STALL_LIMIT));
      finish_run();
    end
  end

  // stream sources
  bit [2:0] source_go = 3'b000;
  bit [2:0] source_done = 3'b000;
  bit [2:0] source_at_marker = 3'b000;
  bit [2:0] source_release = 3'b000;
  bit expect_stopped = 1'b0;
  int commit_requests = 0;
  int hold_requests = 0;
  int accepted_words [3] = '{default: 0};
  int accepted_lasts [3] = '{default: 0};
  int event_words [3] = '{default: 0};
  logic [31:0] last_accepted [3] = '{default: 32'h0};
  logic [7:0] last_event [3] = '{default: 8'h0};
  logic [63:0] up_last_words [$];
  logic [63:0] dn_last_words [$];
  bit bounded_hold_kinds [$];
  int bounded_holds_done = 0;

  // hit last words by event number, and the stream actions 0x20 to 0x23:
  // 0x20 holds the next word until T + offset (bits 15:8) of the event in
  // bits 23:16, 0x21 idles for the cycles in bits 31:8, and 0x22 waits
  // until every stream is there and then idles for the cycles in bits 31:8.
  // 0x23 is 0x20 with the word to be accepted exactly at T + offset.
  bit [1:0] skip_first_last = 2'b11;
  longint hit_last_cycle [2][256];
  longint hit_first_cycle [2][256];
  longint event_first_cycle [2] = '{default: 0};
  logic [31:0] timed_hold_actions [$];
  logic [31:0] tower_mark_actions [$];
  logic [31:0] timed_commit_actions [$];
  logic [31:0] phased_commit_actions [$];
  int commit_write_requests = 0;
  int timed_commits_asked = 0;
  int phased_commits_asked = 0;
  int timed_holds_asked = 0;
  int tower_marks_asked = 0;
  int barrier_arrivals = 0;
  int barrier_round = 0;
  int phase_arrivals = 0;
  int phase_round = 0;
  int phase_distance = 0;
  longint phase_target = -1;

  function automatic void stream_timing_reset();
    skip_first_last = 2'b11;
    for (int s = 0; s < 2; s++)
      for (int n = 0; n < 256; n++) begin
        hit_last_cycle[s][n] = -1;
        hit_first_cycle[s][n] = -1;
      end
  endfunction

  initial
    stream_timing_reset();

  // each stream drops its first last word after a core reset, so that word
  // gets no decision and is no T; bit 56 of a queued last word marks a full
  // half (two hits on every upstream plane or four on every downstream plane,
  // none on a dead strip)
  function automatic void note_hit_last_word(input int s, input logic [7:0] number, input bit full_half);
    if (!rst_core_n)
      return;
    if (skip_first_last[s]) begin
      skip_first_last[s] = 1'b0;
      return;
    end
    hit_last_cycle[s][number] = cycle;
    if (s == 0)
      up_last_words.push_back({7'h00, full_half, number, 48'(cycle)});
    else
      dn_last_words.push_back({7'h00, full_half, number, 48'(cycle)});
  endfunction

  task automatic stream_action(input logic [31:0] action, output longint held_t, output int held_offset);
    logic [7:0] number;
    int round;
    held_t = -1;
    held_offset = 0;
    if (action[7:0] == 8'h20 || action[7:0] == 8'h23) begin
      number = action[23:16];
      while (hit_last_cycle[0][number] < 0 || hit_last_cycle[1][number] < 0)
        @(negedge clk_core);
      held_t = hit_last_cycle[0][number] > hit_last_cycle[1][number] ? hit_last_cycle[0][number]
                                                                      : hit_last_cycle[1][number];
      held_offset = int'(action[15:8]);
      while (cycle < held_t + held_offset)
        @(negedge clk_core);
      return;
    end
    if (action[7:0] == 8'h22) begin
      round = barrier_round;
      barrier_arrivals++;
      if (barrier_arrivals == 3) begin
        barrier_arrivals = 0;
        barrier_round++;
      end else begin
        wait (barrier_round != round);
      end
    end
    repeat (int'(action[31:8])) @(negedge clk_core);
  endtask

  function automatic void check_held_word(input int s, input longint held_t, input int held_offset,
                                         input bit exact);
    if (cycle > held_t + held_offset + 2 || (exact && cycle != held_t + held_offset))
      fail($sformatf("stream %0d word held for T + %0d of its event was accepted at T + %0d", s, held_offset,
                     cycle - held_t));
  endfunction

  function automatic void note_accept(input int s, input logic [31:0] word);
    bit full_half;
    full_half = (s < 2) ? count_hit(s, word) : 1'b0;
    if (s < 2 && event_words[s] == 0)
      event_first_cycle[s] = cycle;
    if (s < 2 && word[31])
      hit_first_cycle[s][word[7:0]] = event_first_cycle[s];
    accepted_words[s]++;
    event_words[s] = word[31] ? 0 : event_words[s] + 1;
    last_accepted[s] = word;
    progress_cycle = cycle;
    if (expect_stopped)
      fail($sformatf("stream %0d accepted word %h while the block is held", s, word));
    if (word[31]) begin
      accepted_lasts[s]++;
      last_event[s] = (s == 2) ? word[23:16] : word[7:0];
      if (s < 2)
        note_hit_last_word(s, word[7:0], full_half);
    end
  endfunction

  // sources drive and sample at the falling edge, so a word counts as taken
  // at the next rising edge exactly when valid and ready are both high
  task automatic run_source(input int s);
    int index;
    logic [39:0] entry;
    longint held_t;
    int held_offset;
    bit held_exact;
    index = 0;
    held_t = -1;
    held_exact = 1'b0;
    wait (source_go[s]);
    forever begin
      entry = stream_entry(s, index);
      if (entry == '1)
        break;
      index++;

      if (entry[39:32] == 8'hFE) begin
        source_valid[s] = 1'b0;
        case (entry[7:0])
          8'h01: begin
            source_at_marker[s] = 1'b1;
            wait (source_release[s]);
            source_release[s] = 1'b0;
            source_at_marker[s] = 1'b0;
          end
          8'h02: commit_requests++;
          8'h03: hold_requests++;
          8'h20, 8'h21, 8'h22: stream_action(entry[31:0], held_t, held_offset);
          8'h23: begin
            stream_action(entry[31:0], held_t, held_offset);
            held_exact = 1'b1;
          end
          8'h11, 8'h12: bounded_hold_kinds.push_back(entry[7:0] == 8'h11);
          8'h13: wait (bounded_holds_done > int'(entry[15:8]));
          8'h14: partial_tower_wait();
          8'h15, 8'h18: begin
            hit_last_cycle[0][entry[23:16]] = -1;
            hit_last_cycle[1][entry[23:16]] = -1;
            timed_holds_asked++;
            timed_hold_actions.push_back(entry[31:0]);
          end
          8'h16: begin
            tower_marks_asked++;
            tower_mark_actions.push_back(entry[31:0]);
          end
          8'h17: begin
            int round;
            round = phase_round;
            phase_distance = int'(entry[31:8]);
            phase_arrivals++;
            wait (phase_round != round);
          end
          8'h19: commit_write_requests++;
          8'h1A: begin
            hit_last_cycle[0][entry[23:16]] = -1;
            hit_last_cycle[1][entry[23:16]] = -1;
            timed_commits_asked++;
            timed_commit_actions.push_back(entry[31:0]);
          end
          8'h1B: begin
            hit_last_cycle[0][entry[23:16]] = -1;
            hit_last_cycle[1][entry[23:16]] = -1;
            phased_commits_asked++;
            phased_commit_actions.push_back(entry[31:0]);
          end
          default: fail($sformatf("stream %0d: unknown scenario action %h", s, entry[7:0]));
        endcase
        continue;
      end

      source_valid[s] = 1'b0;
      repeat (int'(entry[39:32])) @(negedge clk_core);
      source_data[s] = entry[31:0];
      source_valid[s] = 1'b1;
      while (!source_ready[s])
        @(negedge clk_core);
      note_accept(s, entry[31:0]);
      if (held_t >= 0) begin
        check_held_word(s, held_t, held_offset, held_exact);
        held_t = -1;
        held_exact = 1'b0;
      end
      @(negedge clk_core);
    end
    source_valid[s] = 1'b0;
    source_done[s] = 1'b1;
  endtask

  initial begin
    fork
      run_source(0);
      run_source(1);
      run_source(2);
    join_none
  end

  // decision monitor
  int expect_index = 0;
  int decisions_seen = 0;
  int decisions_since_reset = 0;
  int triggers_since_reset = 0;
  int overflows_since_reset = 0;
  int realigns_since_reset = 0;
  int fitted_since_reset = 0;
  longint fits_since_reset = 0;
  bit fits_unknown = 1'b0;
  int unmatched_latency = 0;
  int max_latency = 0;
  int first_steady_cycle = 0;
  int last_decision_cycle = 0;
  logic [7:0] last_decision_event = 8'h00;
  localparam int STEADY_SKIP = 4;

  // bits 50:43 of an expect.hex entry name the case that the decision belongs to
  function automatic string case_name_of(input logic [7:0] label);
    string stream;
    stream = "upstream";
    if (label >= 8'd13)
      stream = "downstream";
    case (label)
      8'd17: return "commit pending at a take with a full event begun behind it";
      8'd18: return "commit pending at a take with a two-hit event begun behind it";
      8'd19: return "commit pending at a take with a two-hit event loaded behind it";
      8'd20: return "commit pending at a take with the next event begun after it";
      8'd21: return "commit pending at a take with the next event's first upstream hit near it";
      8'd22: return "commit pending at a take with the next event's first downstream hit near it";
      8'd23: return "commit pending at a take, the next event's upstream half loaded as it arrives and left with an empty plane by a dead last word";
      8'd24: return "full event 48 cycles after two small events waiting behind a full event";
      8'd25: return "full event 48 cycles after three small events waiting behind a full event";
      8'd26: return "decisions at their last issue cycle, each with one tower event ahead of its own";
      8'd27: return "decision at its last issue cycle with two tower events ahead of its own";
      8'd28: return "commit with unchanged settings while an event waits, then a full event 51 cycles later";
      8'd29: return "decisions that wait for their own tower event in every tower slot, half of them after discarding four complete tower events";
      8'd30: return "full event 48 cycles after six three-plane events that queued for the loaders behind a full event";
      8'd31: return "full event 53 cycles after a fitted event, behind an event that the upstream stream lacks, loaded ahead of its discard";
      8'd32: return "full event 48 cycles after seven one-hit events that queued for the loaders behind a full event";
      8'd33, 8'd34, 8'd35:
        return $sformatf("commit among full events every 56 cycles, the upstream stream %0d cycles ahead",
                         label == 8'd33 ? 11 : label == 8'd34 ? 28 : 48);
      8'd36, 8'd37:
        return $sformatf("full event 48 to 50 cycles after ten three-plane events sent back to back, the upstream stream %0d cycles ahead",
                         label == 8'd36 ? 40 : 30);
      8'd38: return "three-plane events queued behind a full event's fits, in rounds that meet every phase of the stamp count";
      8'd1, 8'd2, 8'd3, 8'd4:
        return $sformatf("full event %0d cycles after a small event that waited for the lanes", 47 + int'(label));
      8'd5: return "hold reached inside the next event's tower event";
      8'd6: return "next event's tower event ended while a hold is pending";
      8'd7: return "tower events ahead of a decision's own at its last issue cycle";
      8'd8: return "hold reached inside the next event's tower event, BIST mode while held";
      8'd9, 8'd10, 8'd11, 8'd12, 8'd13, 8'd14, 8'd15, 8'd16:
        return $sformatf("full event %0d cycles after an event that the %s stream lost, loaded ahead of its discard",
                         48 + (int'(label) - 9) % 4, stream);
      default: return $sformatf("case %0d", label);
    endcase
  endfunction

  function automatic string label_text(input logic [7:0] label);
    if (label == '0)
      return "";
    return {" [", case_name_of(label), "]"};
  endfunction

  function automatic bit decision_matches(input logic [39:0] word, input logic [51:0] entry);
    logic [39:0] expected;
    logic [39:0] overflow_form;
    logic [39:0] compare_mask;
    expected = entry[39:0];
    compare_mask = entry[42] ? 40'hFF_03E0_0000 : '1;
    if (((word ^ expected) & compare_mask) == '0)
      return 1'b1;
    if (entry[40]) begin
      overflow_form = '0;
      overflow_form[39:32] = expected[39:32];
      overflow_form[25] = 1'b1;
      overflow_form[22] = expected[22];
      overflow_form[21] = expected[21];
      // an overflow decision may also carry tower_error
      if ((word & ~(40'h1 << 23)) == overflow_form)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int find_last_word(input int s, input logic [7:0] number);
    int depth;
    logic [63:0] item;
    depth = (s == 0) ? up_last_words.size() : dn_last_words.size();
    for (int i = 0; i < depth && i < 64; i++) begin
      item = (s == 0) ? up_last_words[i] : dn_last_words[i];
      if (item[55:48] == number)
        return i;
    end
    return -1;
  endfunction

  function automatic longint drop_last_words(input int s, input int index);
    logic [63:0] item;
    item = '0;
    for (int i = 0; i <= index; i++)
      item = (s == 0) ? up_last_words.pop_front() : dn_last_words.pop_front();
    return longint'(item[47:0]);
  endfunction

  // latest arrival of the events decided since reset: T, or a discarded event's
  // own last word, or -1 before the first one
  localparam int FULL_EVENT_SPACING = 48;
  longint latest_arrival = -1;
  bit arrival_unknown = 1'b0;
  int full_spaced_events = 0;

  function automatic void check_latency(input logic [39:0] word, input string label);
    int up_index;
    int dn_index;
    longint handshake;
    longint other;
    int latency;
    string action;
    bit full_event;
    longint previous;
    up_index = find_last_word(0, word[39:32]);
    dn_index = find_last_word(1, word[39:32]);
    full_event = 1'b0;
    previous = arrival_unknown ? -1 : latest_arrival;
    if (word[24]) begin
      // a discard needs the other stream's next last word, so its T is the
      // later of that word and its own
      other = -1;
      if (up_index >= 0 && (dn_index < 0 || up_index <= dn_index)) begin
        handshake = drop_last_words(0, up_index);
        if (dn_last_words.size() != 0)
          other = longint'(dn_last_words[0][47:0]);
      end else if (dn_index >= 0) begin
        handshake = drop_last_words(1, dn_index);
        if (up_last_words.size() != 0)
          other = longint'(up_last_words[0][47:0]);
      end
      if (up_index < 0 && dn_index < 0)
        arrival_unknown = 1'b1;
      else if (handshake > latest_arrival)
        latest_arrival = handshake;
      if (other < 0) begin
        unmatched_latency++;
        return;
      end
    end else begin
      if (up_index < 0 || dn_index < 0) begin
        arrival_unknown = 1'b1;
        unmatched_latency++;
        return;
      end
      full_event = up_last_words[up_index][56] && dn_last_words[dn_index][56];
      handshake = drop_last_words(0, up_index);
      other = drop_last_words(1, dn_index);
      if (other > handshake)
        handshake = other;

      // Clear arrival_unknown at a paired event. Its T is later than the last word of every event
      // decided before it, because each stream is paired in order.
      if (handshake > latest_arrival)
        latest_arrival = handshake;
      arrival_unknown = 1'b0;

      // a full event at least 48 cycles after every earlier event must be fitted
      if (full_event && previous >= 0 && handshake - previous >= FULL_EVENT_SPACING) begin
        full_spaced_events++;
        if (word[25])
          fail($sformatf("full event %0d overflowed %0d cycles after the previous event, expected fitted from %0d cycles on%s",
                         word[39:32], handshake - previous, FULL_EVENT_SPACING, label));
      end
    end
    if (other > handshake)
      handshake = other;
    latency = cycle - int'(handshake);
    if (!word[24] && latency > max_latency)
      max_latency = latency;
    if (latency > LATENCY_LIMIT) begin
      action = word[24] ? "discarded" : "decided";
      fail($sformatf("event %0d %s %0d cycles after its last hit word (limit %0d)%s", word[39:32], action, latency,
                     LATENCY_LIMIT, label));
    end
  endfunction

  function automatic void check_decision(input logic [39:0] word);
    logic [51:0] entry;
    logic [51:0] other;
    int position;
    progress_cycle = cycle;
    decisions_seen++;
    decisions_since_reset++;
    if (word[31])
      triggers_since_reset++;
    if (word[25])
      overflows_since_reset++;
    if (word[24])
      realigns_since_reset++;
    if (!word[25] && !word[24])
      fitted_since_reset++;
    if (decisions_seen == STEADY_SKIP + 1)
      first_steady_cycle = cycle;
    last_decision_cycle = cycle;
    last_decision_event = word[39:32];

    if (expect_index >= expect_count) begin
      fail($sformatf("decision %0d (%h) beyond the %0d expected", decisions_seen, word, expect_decisions));
      return;
    end
    position = expect_index;
    entry = expect_list[expect_index];
    if (entry[41]) begin
      other = expect_list[expect_index + 1];
      if (entry[21] != word[21] && other[21] == word[21]) begin
        entry = other;
        position++;
      end
      expect_index += 2;
    end else begin
      expect_index += 1;
    end
    if (entry[42])
      fits_unknown = 1'b1;
    else if (!word[25])
      fits_since_reset += longint'(fits_list[position][31:16]) + longint'(fits_list[position][15:0]);
    if (!decision_matches(word, entry))
      fail($sformatf("decision %0d (expect.hex entry %0d): got %h, expected %h with flags %h%s",
                     decisions_seen, position, word, entry[39:0], entry[50:40], label_text(entry[50:43])));
    watch_decision(word, label_text(entry[50:43]));
    check_latency(word, label_text(entry[50:43]));
  endfunction

  // the commit_realign run judges each sub-run's decisions itself
  logic [71:0] realign_seen [$];

  always @(negedge clk_core)
    if (monitor_on && decision_valid) begin
      if (test_name == "commit_realign")
        realign_seen.push_back({32'(cycle), decision_word});
      else
        check_decision(decision_word);
    end

  // downstream events queued ahead of the upstream stream
  localparam int DESCRIPTOR_DEPTH = 16;
  int max_lead = 0;
  int full_stalls = 0;

  // the lead also counts events lost on one stream, and the cases after the
  // first stream barrier lose many, so it is measured only ahead of it
  always @(negedge clk_core) begin
    int lead;
    lead = accepted_lasts[1] - accepted_lasts[0];
    if (barrier_round == 0 && barrier_arrivals == 0) begin
      if (lead > max_lead)
        max_lead = lead;
      if (lead >= DESCRIPTOR_DEPTH && source_valid[1] && !hit_dn_ready)
        full_stalls++;
    end
  end

  // readies and outputs while a domain is in reset
  localparam int CORE_CLEAR_EDGES = 4;
  int core_reset_age = 0;
  int axi_reset_age = 0;
  bit ready_history [8] = '{default: 1'b0};

  // clk_core edges taken with rst_core_n low, counted at the edge so that
  // the count does not depend on which process sees the fall first; the
  // core has cleared once CORE_CLEAR_EDGES of them have passed
  always @(posedge clk_core)
    core_reset_age = rst_core_n ? 0 : core_reset_age + 1;

  always @(negedge clk_core) begin
    ready_history[cycle % 8] = hit_up_ready;
    if (core_reset_age >= CORE_CLEAR_EDGES && source_ready != 3'b000)
      fail($sformatf("stream ready %b during core reset, %0d edges after rst_core_n fell", source_ready,
                     core_reset_age));
    if (core_reset_age >= CORE_CLEAR_EDGES && decision_valid)
      fail($sformatf("decision_valid during core reset, %0d edges after rst_core_n fell", core_reset_age));
    if (core_reset_age >= CORE_CLEAR_EDGES && (axi_awready || axi_wready || axi_arready))
      fail($sformatf("AXI ready high while the core is in reset, %0d edges after rst_core_n fell",
                     core_reset_age));
  end

  // commit watch, in the commit run
  // A commit is watched from its write address until a STATUS read shows COMMIT_BUSY clear. Until
  // then a fitted decision may carry either epoch, but not the old one after the new one, nor for
  // an event whose first hit words on both streams came after the response. Every other decision
  // carries the epoch that STATUS last read. Every unit has applied its group once the first
  // new-epoch event leaves, so a STATUS read BUSY_BOUND cycles later must show COMMIT_BUSY clear.
  // The bound covers the busy flag's register and the read sampling STATUS after its handshake.
  localparam int BUSY_BOUND = 4;
  longint write_address_cycle = -1;
  longint read_address_cycle = -1;
  bit commit_write_watched = 1'b0;
  bit epoch_known = 1'b0;
  bit epoch_now = 1'b0;
  bit watch_open = 1'b0;
  bit watch_answered = 1'b0;
  bit watch_old = 1'b0;
  bit watch_busy_failed = 1'b0;
  int watch_commits = 0;
  longint watch_address = -1;
  longint watch_response = -1;
  longint watch_first_new = -1;
  logic [7:0] watch_first_new_event = 8'h00;
  int watch_late_old = 0;
  int watch_back_to_old = 0;

  function automatic void commit_address_taken(input longint address_cycle);
    if (test_name != "commit" || !epoch_known || watch_open)
      return;
    commit_write_watched = 1'b1;
    watch_open = 1'b1;
    watch_answered = 1'b0;
    watch_old = epoch_now;
    watch_busy_failed = 1'b0;
    watch_commits++;
    watch_address = address_cycle;
    watch_response = -1;
    watch_first_new = -1;
    watch_late_old = 0;
    watch_back_to_old = 0;
  endfunction

  function automatic void commit_answered(input logic [1:0] response, input longint response_cycle);
    if (response != OKAY) begin
      watch_open = 1'b0;
      return;
    end
    watch_answered = 1'b1;
    watch_response = response_cycle;
  endfunction

  function automatic void close_watch(input longint read_cycle);
    watch_open = 1'b0;
    if (watch_first_new < 0)
      $display("note: commit %0d, address %0d, response %0d: not busy at %0d, no new epoch decided before",
               watch_commits, watch_address, watch_response, read_cycle);
    else
      $display("note: commit %0d, address %0d, response %0d: first new epoch at cycle %0d (event %0d), not busy at %0d",
               watch_commits, watch_address, watch_response, watch_first_new, watch_first_new_event, read_cycle);
    if (watch_late_old > 1 || watch_back_to_old > 1)
      $display("note: commit %0d: %0d old-epoch decisions of events after its response, %0d old after a new one",
               watch_commits, watch_late_old, watch_back_to_old);
  endfunction

  function automatic void watch_status(input logic [31:0] status, input longint read_cycle);
    if (test_name != "commit")
      return;
    if (!status[COMMIT_BUSY]) begin
      if (watch_open) begin
        if (status[2] == watch_old)
          fail($sformatf("commit %0d: STATUS.EPOCH reads %0d once COMMIT_BUSY is clear, expected %0d", watch_commits,
                         status[2], !watch_old));
        close_watch(read_cycle);
      end
      epoch_now = status[2];
      epoch_known = 1'b1;
      return;
    end
    if (watch_open && watch_first_new >= 0 && read_cycle >= watch_first_new + BUSY_BOUND && !watch_busy_failed) begin
      watch_busy_failed = 1'b1;
      fail($sformatf("commit %0d: COMMIT_BUSY set at a read at cycle %0d, %0d after event %0d had the new epoch (bound %0d)%s",
                     watch_commits, read_cycle, read_cycle - watch_first_new, watch_first_new_event, BUSY_BOUND,
                     event_label(watch_first_new_event)));
    end
  endfunction

  function automatic void watch_decision(input logic [39:0] word, input string label);
    logic [7:0] number;
    bit fitted;
    bit epoch;
    longint up_first;
    longint dn_first;
    if (test_name != "commit" || !epoch_known)
      return;
    number = word[39:32];
    fitted = !word[25] && !word[24];
    epoch = word[21];
    if (!watch_open) begin
      if (epoch != epoch_now)
        fail($sformatf("event %0d decided with epoch %0d while no commit is in progress (epoch %0d)%s", number, epoch,
                       epoch_now, label));
      return;
    end
    if (epoch != watch_old) begin
      if (fitted && watch_first_new < 0) begin
        watch_first_new = longint'(cycle);
        watch_first_new_event = number;
      end
      return;
    end
    if (!fitted)
      return;
    if (watch_first_new >= 0) begin
      watch_back_to_old++;
      if (watch_back_to_old == 1)
        fail($sformatf("commit %0d: event %0d decided with the old epoch %0d after event %0d had the new one%s",
                       watch_commits, number, epoch, watch_first_new_event, label));
    end
    up_first = hit_first_cycle[0][number];
    dn_first = hit_first_cycle[1][number];
    if (watch_answered && up_first > watch_response && dn_first > watch_response) begin
      watch_late_old++;
      if (watch_late_old == 1)
        fail($sformatf("commit %0d: event %0d, first hit words at %0d and %0d after the response at %0d, has the old epoch %0d%s",
                       watch_commits, number, up_first, dn_first, watch_response, epoch, label));
    end
  endfunction

  // axi4-lite master
  bit write_waiting = 1'b0;
  int last_response_cycle = 0;
  bit read_waiting = 1'b0;

  // axi inputs change and outputs are read at the clk_core falling edge in
  // the first half of each clk_axi cycle, clear of both clocks' rising edges
  int axi_point = -1;

  task automatic axi_tick();
    @(posedge clk_axi);
    @(negedge clk_core);
    axi_point = cycle;
  endtask

  task automatic axi_align();
    if (axi_point != cycle || !clk_axi || clk_core)
      axi_tick();
  endtask

  always @(negedge clk_core) begin
    if (clk_axi) begin
      if (!rst_axi_n)
        axi_reset_age++;
      else
        axi_reset_age = 0;
      if (axi_reset_age > 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("AXI ready or response valid during AXI reset");
      if (monitor_on && rst_axi_n && axi_bvalid && !write_waiting)
        fail("write response with no write outstanding");
      if (monitor_on && rst_axi_n && axi_rvalid && !read_waiting)
        fail("read response with no read outstanding");
    end
  end

  task automatic axi_write_start(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output bit accepted);
    bit address_done;
    bit data_done;
    bit take_address;
    bit take_data;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    accepted = 1'b0;
    axi_align();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      take_address = axi_awvalid && axi_awready;
      take_data = axi_wvalid && axi_wready;
      if (take_address)
        write_address_cycle = longint'(cycle + 1);
      axi_tick();
      if (take_address) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (take_data) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    write_waiting = 1'b1;
    accepted = 1'b1;
    commit_write_watched = 1'b0;
    if (address == CONTROL && data[0] && strobe[0])
      commit_address_taken(write_address_cycle);
  endtask

  task automatic axi_write_finish(input logic [12:0] address, output logic [1:0] response);
    int waited;
    waited = 0;
    response = 2'b01;
    axi_bready = 1'b1;
    while (!axi_bvalid) begin
      axi_tick();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h got no response", address));
        axi_bready = 1'b0;
        write_waiting = 1'b0;
        return;
      end
    end
    response = axi_bresp;
    // taken at the next clk_axi edge, which is cycle + 1 in the numbering of stream handshakes
    last_response_cycle = cycle + 1;
    if (commit_write_watched)
      commit_answered(response, longint'(last_response_cycle));
    commit_write_watched = 1'b0;
    axi_tick();
    axi_bready = 1'b0;
    write_waiting = 1'b0;
    progress_cycle = cycle;
  endtask

  task automatic axi_read_start(input logic [12:0] address, output bit accepted);
    int waited;
    waited = 0;
    accepted = 1'b0;
    axi_align();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (!axi_arready) begin
      axi_tick();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    read_address_cycle = longint'(cycle + 1);
    axi_tick();
    axi_arvalid = 1'b0;
    read_waiting = 1'b1;
    accepted = 1'b1;
  endtask

  task automatic axi_read_finish(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    data = '0;
    response = 2'b01;
    axi_rready = 1'b1;
    while (!axi_rvalid) begin
      axi_tick();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h got no response", address));
        axi_rready = 1'b0;
        read_waiting = 1'b0;
        return;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    axi_tick();
    axi_rready = 1'b0;
    read_waiting = 1'b0;
    progress_cycle = cycle;
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit accepted;
    response = 2'b01;
    axi_write_start(address, data, strobe, accepted);
    if (accepted)
      axi_write_finish(address, response);
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    bit accepted;
    data = '0;
    response = 2'b01;
    axi_read_start(address, accepted);
    if (accepted)
      axi_read_finish(address, data, response);
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "none";
    endcase
  endfunction

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != expected)
      fail($sformatf("%s: write of %h to %h gave %s, expected %s", what, data, address,
                     response_name(response), response_name(expected)));
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [1:0] expected, input string what,
                             output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (address == STATUS && response == OKAY)
      watch_status(data, read_address_cycle);
    if (response != expected)
      fail($sformatf("%s: read of %h gave %s, expected %s", what, address,
                     response_name(response), response_name(expected)));
  endtask

  task automatic read_value(input logic [12:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_expect(address, OKAY, what, data);
    if (data != expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic wait_status(input int position, input bit level, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    forever begin
      read_expect(STATUS, OKAY, what, status);
      if (status[position] == level)
        return;
      if (++reads > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS bit %0d stayed %b (STATUS %h)", what, position, !level, status));
        return;
      end
    end
  endtask

  // holding and applied register images
  logic [31:0] holding_image [256] = '{default: 32'h0};
  logic [31:0] applied_image [256] = '{default: 32'h0};
  bit written_image [256] = '{default: 1'b0};
  logic [31:0] mask_image [256] = '{default: 32'h0};
  bit mask_known [256] = '{default: 1'b0};
  logic [31:0] map_image [1024] = '{default: 32'h0};
  bit map_known [1024] = '{default: 1'b0};

  // hits of the event in progress on each hit stream, by plane
  int plane_hits [2][4];
  bit dead_hit [2];

  function automatic bit count_hit(input int s, input logic [31:0] word);
    bit full_half;
    if (!(word[31] && word[30])) begin
      plane_hits[s][word[29:28]]++;
      if (mask_image[{1'(s), word[29:28], word[27:23]}][word[22:18]])
        dead_hit[s] = 1'b1;
    end
    if (!word[31])
      return 1'b0;
    full_half = !dead_hit[s];
    for (int plane = 0; plane < 4; plane++) begin
      if (plane_hits[s][plane] != (s == 0 ? 2 : 4))
        full_half = 1'b0;
      plane_hits[s][plane] = 0;
    end
    dead_hit[s] = 1'b0;
    return full_half;
  endfunction

  function automatic bit is_processing(input logic [15:0] address);
    if (address >= 16'h100 && address <= 16'h124)
      return 1'b1;
    if (address >= 16'h200 && address <= 16'h3FF && address[7:5] <= 3'd4)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] field_mask(input logic [15:0] address);
    case (address[11:0] & 12'hFFC)
      12'h100, 12'h104: return 32'hFFFF_FFFF;
      12'h108: return 32'h0000_0FFF;
      12'h10C: return 32'h0007_FFFF;
      12'h110, 12'h114: return 32'h0007_1FFF;
      12'h118: return 32'h0000_FFFF;
      12'h11C: return 32'h0000_03FF;
      12'h120: return 32'h000F_FFFF;
      12'h124: return 32'h0FFF_0FFF;
      default: return 32'h3FFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void note_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] bits;
    bits = strobe_mask(strobe);
    if (is_processing(address)) begin
      holding_image[address[9:2]] = (holding_image[address[9:2]] & ~bits) | (data & bits);
      written_image[address[9:2]] = 1'b1;
    end else if (address >= 16'h400 && address <= 16'h7FF) begin
      mask_image[address[9:2]] = (mask_image[address[9:2]] & ~bits) | (data & bits);
      mask_known[address[9:2]] = (strobe == 4'hF) || mask_known[address[9:2]];
    end else if (address >= 16'h1000 && address <= 16'h1FFF) begin
      map_image[address[11:2]] = (map_image[address[11:2]] & ~bits) | (data & bits);
      map_known[address[11:2]] = (strobe == 4'hF) || map_known[address[11:2]];
    end
  endfunction

  function automatic void note_commit();
    for (int i = 0; i < 256; i++)
      applied_image[i] = holding_image[i];
  endfunction

  function automatic void clear_register_images();
    for (int i = 0; i < 256; i++) begin
      holding_image[i] = '0;
      applied_image[i] = '0;
      written_image[i] = 1'b0;
    end
  endfunction

  task automatic readback_registers(input string what, input int last_index = 255);
    logic [15:0] address;
    for (int i = 64; i <= last_index; i++) begin
      if (!written_image[i])
        continue;
      address = 16'(i * 4);
      read_value(address[12:0], applied_image[i] & field_mask(address), what);
    end
  endtask

  // configuration write; HOLD waits for HELD, COMMIT for COMMIT_BUSY to
  // clear, and a release for HELD to clear
  task automatic config_write(input logic [47:0] entry, input string what);
    logic [15:0] address;
    logic [31:0] data;
    address = entry[47:32];
    data = entry[31:0];
    write_expect(address[12:0], data, 4'hF, OKAY, what);
    note_write(address, data, 4'hF);
    if (address == 16'(CONTROL)) begin
      if (data[0]) begin
        wait_status(COMMIT_BUSY, 1'b0, {what, " commit"});
        note_commit();
      end
      if (data[1])
        wait_status(HELD, 1'b1, {what, " hold"});
      else
        wait_status(HELD, 1'b0, {what, " release"});
    end
  endtask

  task automatic replay_cfg();
    for (int i = 0; i < cfg_count; i++)
      config_write(cfg_list[i], "cfg.hex");
  endtask

  task automatic replay_post_cfg();
    for (int i = 0; i < post_cfg_count; i++)
      config_write(post_cfg_list[i], "post_cfg.hex");
  endtask

  // bist port
  bit bist_expected_active = 1'b0;
  int bist_quiet_age = 100;

  always @(negedge clk_core) begin
    if (bist_expected_active)
      bist_quiet_age = 0;
    else if (bist_quiet_age < 100)
      bist_quiet_age++;
    if (monitor_on && rst_core_n && bist_quiet_age > 4 && bist_dout != '0)
      fail($sformatf("bist_dout %h while BIST mode is not active", bist_dout));
  end

  // inputs are set at the falling edge before rising edge k and read data
  // is sampled at the falling edge after edge k + 3
  task automatic bist_access(input logic [3:0] select, input logic [7:0] address, input bit write,
                             input logic [31:0] data, input logic [31:0] bit_mask, output logic [31:0] read_data);
    bist_sel = select;
    bist_addr = address;
    bist_din = data;
    bist_bm = bit_mask;
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    @(negedge clk_core);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    repeat (3) @(negedge clk_core);
    read_data = bist_dout;
    progress_cycle = cycle;
  endtask

  task automatic bist_read_check(input logic [3:0] select, input logic [7:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    bist_access(select, address, 1'b0, '0, '0, data);
    if (data != expected)
      fail($sformatf("%s: BIST read of macro %0d port %0d address %h gave %h, expected %h",
                     what, select[2:0], select[3], address, data, expected));
  endtask

  task automatic bist_write(input logic [3:0] select, input logic [7:0] address, input logic [31:0] data,
                            input logic [31:0] bit_mask);
    logic [31:0] ignored;
    bist_access(select, address, 1'b1, data, bit_mask, ignored);
  endtask

  // readout bus: ro_out must repeat the ro_in driven two clk_ro cycles earlier
  int ro_tick = 0;
  int ro_assert_tick = 0;
  int ro_release_tick = -1;
  bit ro_reset_request = 1'b0;
  bit ro_reset_busy = 1'b0;
  int ro_checked = 0;
  logic [135:0] ro_driven [8] = '{default: '0};

  function automatic logic [135:0] random_bus();
    return {$urandom(), $urandom(), $urandom(), $urandom(), 8'($urandom())};
  endfunction

  bit ro_started = 1'b0;

  // around a readout reset ro_out may be zero or the delayed bus while the
  // synchronisers act; it must be zero from four ticks after assertion until
  // two ticks after release, and repeat the bus again from five ticks after
  always @(negedge clk_ro) begin
    logic [135:0] expected;
    bit in_reset;
    bit zero_only;
    bit either;
    ro_tick++;
    expected = ro_driven[(ro_tick - 2) % 8];
    in_reset = ro_assert_tick > ro_release_tick;
    zero_only = 1'b0;
    either = 1'b0;
    if (!ro_started && rst_ro_n && ro_tick > ro_release_tick + 4)
      ro_started = 1'b1;
    if (ro_tick > ro_assert_tick && (in_reset || ro_tick <= ro_release_tick + 4)) begin
      if (ro_tick <= ro_assert_tick + 3)
        either = 1'b1;
      else if (in_reset || ro_tick < ro_release_tick + 2)
        zero_only = 1'b1;
      else
        either = 1'b1;
    end
    if (ro_started) begin
      if (zero_only && ro_out != '0)
        fail($sformatf("ro_out %h during readout reset", ro_out));
      else if (either && ro_out != '0 && ro_out != expected)
        fail($sformatf("ro_out %h around readout reset, expected zero or %h", ro_out, expected));
      else if (!zero_only && !either && ro_out != expected)
        fail($sformatf("ro_out %h, expected %h", ro_out, expected));
      ro_checked++;
    end

    if (ro_reset_request && rst_ro_n) begin
      rst_ro_n = 1'b0;
      ro_assert_tick = ro_tick;
      ro_reset_request = 1'b0;
    end else if (!rst_ro_n && ro_tick - ro_assert_tick >= RO_RESET_CYCLES) begin
      rst_ro_n = 1'b1;
      ro_release_tick = ro_tick;
      ro_reset_busy = 1'b0;
    end
    ro_driven[ro_tick % 8] = random_bus();
    ro_in = ro_driven[ro_tick % 8];
  end

  // resets
  task automatic core_reset_bookkeeping();
    up_last_words.delete();
    dn_last_words.delete();
    latest_arrival = -1;
    arrival_unknown = 1'b0;
    stream_timing_reset();
    decisions_since_reset = 0;
    triggers_since_reset = 0;
    overflows_since_reset = 0;
    realigns_since_reset = 0;
    fitted_since_reset = 0;
    fits_since_reset = 0;
    fits_unknown = 1'b0;
    clear_register_images();
  endtask

  task automatic wait_quiet();
    int quiet_since;
    quiet_since = cycle;
    while (cycle - quiet_since < QUIET_CYCLES) begin
      @(negedge clk_core);
      if (decision_valid)
        quiet_since = cycle;
    end
  endtask

  task automatic first_access_after_reset(input string what);
    axi_tick();
    read_value(ID, ID_VALUE, {"first access after ", what});
  endtask

  task automatic release_markers();
    @(negedge clk_core);
    for (int s = 0; s < 3; s++)
      if (source_at_marker[s])
        source_release[s] = 1'b1;
    wait (source_at_marker == 3'b000);
  endtask

  // the core reset falls delay core cycles after the half cycle before the
  // EVENTS read is taken, so that the sweep also meets a read that the core
  // is serving; OKAY is allowed only for a response registered while
  // hit_up_ready still showed the core out of reset, and then its data must
  // be right
  localparam int ACCESS_RESET_DELAYS = 6;
  bit core_reset_access_done = 1'b0;
  bit access_reset_released = 1'b0;

  task automatic core_reset_during_access(input int delay);
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    int count_before;
    bit core_was_running;
    count_before = decisions_since_reset;
    core_reset_access_done = 1'b1;
    waited = 0;
    axi_tick();
    axi_araddr = EVENTS;
    axi_arvalid = 1'b1;
    while (!axi_arready) begin
      axi_tick();
      if (++waited > AXI_TIMEOUT) begin
        fail("EVENTS read before the core reset not accepted");
        axi_arvalid = 1'b0;
        return;
      end
    end
    access_reset_released = 1'b0;
    fork
      begin
        repeat (delay + 1) @(negedge clk_core);
        rst_core_n = 1'b0;
        core_reset_bookkeeping();
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        access_reset_released = 1'b1;
      end
    join_none
    axi_tick();
    axi_arvalid = 1'b0;
    read_waiting = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    while (!axi_rvalid) begin
      axi_tick();
      if (++waited > AXI_TIMEOUT) begin
        fail("read accepted before the core reset never completed");
        axi_rready = 1'b0;
        read_waiting = 1'b0;
        return;
      end
    end
    core_was_running = ready_history[(cycle + 7) % 8];
    data = axi_rdata;
    response = axi_rresp;
    axi_tick();
    axi_rready = 1'b0;
    read_waiting = 1'b0;
    if (response == SLVERR)
      $display("note: reset delay %0d, read accepted before the core reset completed with SLVERR", delay);
    else if (response == OKAY && core_was_running) begin
      $display("note: reset delay %0d, read completed before the core entered reset", delay);
      if (data != 32'(count_before))
        fail($sformatf("EVENTS read across the core reset gave %0d, expected %0d", data, count_before));
    end else
      fail($sformatf("read accepted before the core reset gave %s, expected SLVERR", response_name(response)));

    wait (access_reset_released);
    first_access_after_reset("core reset");
    read_value(EVENTS, 32'h0, "EVENTS after core reset");
  endtask

  task automatic core_reset_sweep();
    for (int delay = 0; delay < ACCESS_RESET_DELAYS; delay++)
      core_reset_during_access(delay);
    core_reset_phase_sweep();
  endtask

  task automatic plain_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_bookkeeping();
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    first_access_after_reset("core reset");
  endtask

  // scenario action 0x01: every stream waits at its marker
  int core_resets = 0;

  task automatic marker_core_reset();
    $display("note: core reset at cycle %0d, streams at last words %0d/%0d/%0d, %0d decisions",
             cycle, accepted_lasts[0], accepted_lasts[1], accepted_lasts[2], decisions_seen);
    wait_quiet();
    if (test_name == "axi_reset")
      core_reset_sweep();
    else
      plain_core_reset();
    core_resets++;
    replay_post_cfg();
    readback_registers("post_cfg.hex readback");
    release_markers();
  endtask

  // scenario action 0x02: one group of commit.hex, up to and including its COMMIT
  int commit_index = 0;
  int commits_started = 0;
  int commit_refusals = 0;

  task automatic commit_group();
    logic [47:0] entry;
    logic [15:0] address;
    logic [31:0] data;
    logic [15:0] probe_address;
    logic [31:0] probe_value;
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [31:0] status;
    logic [1:0] response;
    bit have_probe;
    int paired;
    int waited;
    logic [15:0] group_registers [$];
    commits_started++;
    have_probe = 1'b0;
    probe_address = '0;
    probe_value = '0;
    wait_status(COMMIT_BUSY, 1'b0, "commit.hex group start");
    while (commit_index < commit_count) begin
      entry = commit_list[commit_index];
      commit_index++;
      address = entry[47:32];
      data = entry[31:0];
      if (address == 16'(CONTROL) && data[0]) begin
        // written but not yet committed, so every register still reads its applied value
        foreach (group_registers[i])
          read_value(group_registers[i][12:0], applied_image[group_registers[i][9:2]] & field_mask(group_registers[i]),
                     "register written before the commit");

        // commit just after an event has entered the block on both hit
        // streams, so that it is still in progress when the probe arrives
        paired = accepted_lasts[0] < accepted_lasts[1] ? accepted_lasts[0] : accepted_lasts[1];
        waited = 0;
        while ((accepted_lasts[0] < accepted_lasts[1] ? accepted_lasts[0] : accepted_lasts[1]) == paired
               && source_done != 3'b111 && waited < STALL_LIMIT) begin
          @(negedge clk_core);
          waited++;
        end
        write_expect(CONTROL, data, 4'hF, OKAY, "commit.hex COMMIT");
        if (have_probe) begin
          old_value = applied_image[probe_address[9:2]] & field_mask(probe_address);
          axi_write(probe_address[12:0], probe_value ^ 32'h1, 4'hF, response);
          if (response == SLVERR) begin
            commit_refusals++;
          end else begin
            read_expect(STATUS, OKAY, "commit probe", status);
            if (response != OKAY || status[COMMIT_BUSY])
              fail($sformatf("holding write to %h during COMMIT_BUSY gave %s", probe_address,
                             response_name(response)));
            else
              $display("note: commit finished before the holding write probe");
            write_expect(probe_address[12:0], probe_value, 4'hF, OKAY, "commit probe restore");
          end
          read_expect(probe_address[12:0], OKAY, "register read during a commit", read_data);
          if (read_data != old_value && read_data != (probe_value & field_mask(probe_address)))
            fail($sformatf("%h read during a commit gave %h, expected %h or %h", probe_address, read_data,
                           old_value, probe_value & field_mask(probe_address)));
        end
        wait_status(COMMIT_BUSY, 1'b0, "commit.hex commit");
        note_commit();
        read_expect(STATUS, OKAY, "STATUS after a commit", status);
        $display("note: commit %0d applied at cycle %0d, STATUS %h", commits_started, cycle, status);
        if (have_probe)
          read_value(probe_address[12:0], probe_value & field_mask(probe_address), "value after commit");
        return;
      end
      write_expect(address[12:0], data, 4'hF, OKAY, "commit.hex");
      note_write(address, data, 4'hF);
      if (is_processing(address)) begin
        have_probe = 1'b1;
        probe_address = address;
        probe_value = holding_image[address[9:2]];
        if (address < 16'h200)
          group_registers.push_back(address);
      end
    end
    fail("commit.hex ran out before a COMMIT write");
  endtask

  // scenario action 0x19: the next group of commit.hex is written up to its COMMIT. Action 0x1A
  // then has that COMMIT answered at T + bits 15:8 of the event in bits 23:16, which needs an
  // action 0x17 ahead of the event. The cases place it so that no event is taken before the STATUS
  // read that follows the answer, so the commit must still be pending then.
  int commit_writes_done = 0;
  int timed_commits = 0;

  task automatic commit_writes();
    logic [47:0] entry;
    commit_writes_done++;
    wait_status(COMMIT_BUSY, 1'b0, "commit.hex group start");
    while (commit_index < commit_count) begin
      entry = commit_list[commit_index];
      if (entry[47:32] == 16'(CONTROL) && entry[0])
        return;
      commit_index++;
      write_expect(entry[44:32], entry[31:0], 4'hF, OKAY, "commit.hex");
      note_write(entry[47:32], entry[31:0], 4'hF);
    end
    fail("commit.hex ran out before a COMMIT write");
  endtask

  task automatic timed_commit(input logic [31:0] action);
    logic [7:0] number;
    logic [47:0] entry;
    logic [31:0] status;
    longint t;
    number = action[23:16];
    timed_commits++;
    if (commit_index >= commit_count) begin
      fail("commit.hex ran out before a timed COMMIT");
      return;
    end
    entry = commit_list[commit_index];
    commit_index++;
    while (hit_last_cycle[0][number] < 0 || hit_last_cycle[1][number] < 0)
      @(negedge clk_core);
    t = hit_last_cycle[0][number] > hit_last_cycle[1][number] ? hit_last_cycle[0][number]
                                                                : hit_last_cycle[1][number];
    control_write_at(entry[31:0], t + longint'(action[15:8]),
                     $sformatf("commit at T + %0d of event %0d", action[15:8], number));
    read_expect(STATUS, OKAY, "STATUS after a timed commit", status);
    if (!status[COMMIT_BUSY])
      fail($sformatf("commit at T + %0d of event %0d no longer pending at T + %0d%s", action[15:8], number,
                     cycle - t, event_label(number)));
    wait_status(COMMIT_BUSY, 1'b0, "timed commit");
    note_commit();
    $display("note: timed commit %0d applied by cycle %0d", timed_commits, cycle);
  endtask

  // scenario action 0x1B: the COMMIT of the group that action 0x19 wrote is answered at the cycle
  // that the last action 0x17 aimed at, which must be T - bits 15:8 of the event in bits 23:16. An
  // event begun ahead of the commit is still in the block then, so the commit must be pending, and
  // it must apply later.
  int phased_commits = 0;

  task automatic phased_commit(input logic [31:0] action);
    logic [7:0] number;
    logic [47:0] entry;
    logic [31:0] status;
    longint answered;
    longint t;
    number = action[23:16];
    phased_commits++;
    if (commit_index >= commit_count || phase_target < 0) begin
      fail("commit.hex ran out, or no stream phase was set, before a phased COMMIT");
      return;
    end
    entry = commit_list[commit_index];
    commit_index++;
    control_write_at(entry[31:0], phase_target, $sformatf("commit ahead of event %0d", number));
    answered = longint'(last_response_cycle);
    read_expect(STATUS, OKAY, "STATUS after a phased commit", status);
    if (!status[COMMIT_BUSY])
      fail($sformatf("commit answered ahead of event %0d's last hit word no longer pending at cycle %0d%s", number,
                     cycle, event_label(number)));
    wait_status(COMMIT_BUSY, 1'b0, "phased commit");
    note_commit();
    while (hit_last_cycle[0][number] < 0 || hit_last_cycle[1][number] < 0)
      @(negedge clk_core);
    t = hit_last_cycle[0][number] > hit_last_cycle[1][number] ? hit_last_cycle[0][number]
                                                                : hit_last_cycle[1][number];
    $display("note: phased commit %0d answered at T - %0d of event %0d, applied by T + %0d", phased_commits,
             t - answered, number, longint'(cycle) - t);
    if (t - answered > longint'(action[15:8]) + 1 || t - answered < longint'(action[15:8]) - 1)
      fail($sformatf("commit answered at T - %0d of event %0d, not at T - %0d%s", t - answered, number,
                     action[15:8], event_label(number)));
  endtask

  // axi reset alone, with one access left outstanding
  task automatic axi_reset_now();
    rst_axi_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    write_waiting = 1'b0;
    read_waiting = 1'b0;
    repeat (AXI_RESET_CYCLES) axi_tick();
    rst_axi_n = 1'b1;
  endtask

  task automatic axi_reset_during_read();
    bit accepted;
    $display("note: AXI reset during a read at cycle %0d", cycle);
    axi_read_start(VERTEX_WINDOW, accepted);
    if (!accepted)
      return;
    axi_reset_now();
    first_access_after_reset("AXI reset");
    repeat (16) axi_tick();
    readback_registers("after AXI reset", 73);
  endtask

  task automatic axi_reset_during_write();
    bit accepted;
    $display("note: AXI reset during a write at cycle %0d", cycle);
    axi_write_start(VERTEX_WINDOW, holding_image[VERTEX_WINDOW[9:2]], 4'hF, accepted);
    if (!accepted)
      return;
    axi_reset_now();
    first_access_after_reset("AXI reset");
    repeat (16) axi_tick();
    readback_registers("after AXI reset", 73);
  endtask

  // the map read is still waiting on its macro when the AXI side enters reset
  task automatic axi_reset_during_map_read();
    bit accepted;
    logic [31:0] original;
    read_expect(MAP_BASE + 13'h40, OKAY, "map read while held", original);
    $display("note: AXI reset during a map read at cycle %0d", cycle);
    axi_read_start(MAP_BASE + 13'h40, accepted);
    if (!accepted)
      return;
    axi_reset_now();
    first_access_after_reset("AXI reset");
    read_value(MAP_BASE + 13'h40, original, "map word after an AXI reset during its read");
  endtask

  // writes with the address and the data apart, while held. The trailing half
  // is offered a set number of clk_axi cycles after the edge that took the
  // leading half. No response time is specified, so SPLIT_BOUND is only a
  // timeout after which the access counts as lost.
  localparam int SPLIT_BOUND = 100;
  localparam int SPLIT_SETTLE = 8;
  localparam int SPLIT_WRITES = 14;
  int split_accesses = 0;
  int split_longest = 0;

  task automatic split_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit data_first, input int distance, input bit read_gap, output bit lost);
    logic [31:0] original;
    logic [31:0] expected;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    string what;
    bit address_done;
    bit data_done;
    bit read_done;
    bit take_address;
    bit take_data;
    bit take_read;
    bit trailing_raised;
    bit read_raised;
    int lead_tick;
    int both_tick;
    int read_raise_tick;
    int done_tick;
    int responses;
    int read_responses;
    int tick;

    what = $sformatf("address leading by %0d, %h", distance, address);
    if (data_first)
      what = $sformatf("data leading by %0d, %h", distance, address);
    if (read_gap)
      what = {what, ", a read between"};
    lost = 1'b0;
    split_accesses++;
    read_expect(address, OKAY, {"read before a write with ", what}, original);
    expected = (original & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));

    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    trailing_raised = 1'b0;
    read_raised = 1'b0;
    lead_tick = -1;
    both_tick = -1;
    read_raise_tick = -1;
    done_tick = -1;
    responses = 0;
    read_responses = 0;
    write_response = 2'b01;
    read_response = 2'b01;
    read_data = '0;
    tick = 0;

    // leading half
    axi_align();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_araddr = address;
    axi_bready = 1'b1;
    axi_rready = read_gap;
    if (data_first)
      axi_wvalid = 1'b1;
    else
      axi_awvalid = 1'b1;

    forever begin
      if (lead_tick >= 0 && !trailing_raised && tick >= lead_tick + distance - 1) begin
        trailing_raised = 1'b1;
        if (data_first)
          axi_awvalid = 1'b1;
        else
          axi_wvalid = 1'b1;
      end
      if (read_gap && lead_tick >= 0 && !trailing_raised && !read_raised) begin
        read_raised = 1'b1;
        read_raise_tick = tick;
        axi_arvalid = 1'b1;
      end

      // bready and rready stay high, so every sample with a valid is one response
      take_address = axi_awvalid && axi_awready;
      take_data = axi_wvalid && axi_wready;
      take_read = axi_arvalid && axi_arready;
      if (axi_bvalid) begin
        if (!(address_done && data_done))
          fail($sformatf("write with %s: response with address taken %b and data taken %b", what, address_done,
                         data_done));
        if (responses == 0)
          write_response = axi_bresp;
        responses++;
      end
      if (read_gap && axi_rvalid) begin
        if (read_responses == 0) begin
          read_response = axi_rresp;
          read_data = axi_rdata;
        end
        read_responses++;
      end

      axi_tick();
      tick++;
      if (take_address) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (take_data) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (take_read) begin
        read_done = 1'b1;
        axi_arvalid = 1'b0;
      end
      if (lead_tick < 0 && (data_first ? data_done : address_done))
        lead_tick = tick;
      if (both_tick < 0 && address_done && data_done)
        both_tick = tick;
      write_waiting = address_done && data_done && responses == 0;
      read_waiting = read_done && read_responses == 0;

      if (responses == 1 && tick - both_tick > split_longest)
        split_longest = tick - both_tick;
      if (done_tick < 0 && responses > 0 && (!read_raised || read_responses > 0))
        done_tick = tick;
      if (done_tick >= 0 && tick >= done_tick + SPLIT_SETTLE)
        break;
      if (both_tick < 0 && tick > (lead_tick < 0 ? 0 : lead_tick) + distance + SPLIT_BOUND) begin
        fail($sformatf("write with %s: address taken %b, data taken %b after %0d clk_axi cycles", what,
                       address_done, data_done, tick));
        lost = 1'b1;
        break;
      end
      if (both_tick >= 0 && responses == 0 && tick > both_tick + SPLIT_BOUND) begin
        fail($sformatf("write with %s: no response %0d clk_axi cycles after both halves were taken", what,
                       SPLIT_BOUND));
        lost = 1'b1;
        break;
      end
      if (read_raised && read_responses == 0 && tick > read_raise_tick + distance + SPLIT_BOUND) begin
        fail($sformatf("read between the halves of a write with %s: taken %b, no response", what, read_done));
        lost = 1'b1;
        break;
      end
    end

    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    write_waiting = 1'b0;
    read_waiting = 1'b0;
    progress_cycle = cycle;
    if (lost)
      return;

    if (responses != 1 || write_response != OKAY)
      fail($sformatf("write with %s: %0d responses, the first %s, expected one OKAY", what, responses,
                     response_name(write_response)));
    // a read between the halves meets no pending write, so either value is right
    if (read_raised) begin
      if (read_responses != 1 || read_response != OKAY)
        fail($sformatf("read between the halves of a write with %s: %0d responses, the first %s, expected one OKAY",
                       what, read_responses, response_name(read_response)));
      else if (read_data != original && read_data != expected)
        fail($sformatf("read between the halves of a write with %s gave %h, neither the old %h nor the new %h",
                       what, read_data, original, expected));
      else
        $display("note: read between the halves of a write with %s returned the %s value", what,
                 read_data == expected ? "new" : "old");
    end
    read_value(address, expected, {"readback of a write with ", what});
    write_expect(address, original, 4'hF, OKAY, {"restore after a write with ", what});
    read_value(address, original, {"restored after a write with ", what});
  endtask

  task automatic split_writes();
    int distances [4] = '{1, 2, 5, 20};
    int index;
    bit lost;
    $display("note: AXI writes with the address and the data apart at cycle %0d", cycle);
    index = 0;
    for (int order = 0; order < 2; order++) begin
      foreach (distances[i]) begin
        split_write(MASK_BASE + 13'((240 + index) * 4), 32'h3C96_A50F ^ 32'(index * 32'h0101_0101), 4'hF, order[0],
                    distances[i], 1'b0, lost);
        index++;
        if (lost)
          return;
      end
    end
    for (int order = 0; order < 2; order++) begin
      split_write(MASK_BASE + 13'((240 + index) * 4), 32'hE1D2_C3B4, 4'h5, order[0], 5, 1'b0, lost);
      index++;
      if (lost)
        return;
      split_write(MASK_BASE + 13'((240 + index) * 4), 32'h1E2D_3C4B, 4'hF, order[0], 5, 1'b1, lost);
      index++;
      if (lost)
        return;
      split_write(MAP_BASE + 13'((7 * 32 + 9 + order) * 4), 32'hB00C_0000 | 32'(index), 4'hF, order[0], 20, 1'b1,
                  lost);
      if (lost)
        return;
    end
    $display("note: longest write response %0d clk_axi cycles after the later half, against %0d", split_longest,
             SPLIT_BOUND);
  endtask

  // register map outcomes, before traffic
  task automatic register_map_checks();
    logic [31:0] original;
    logic [31:0] data;
    original = applied_image[VERTEX_WINDOW[9:2]];

    read_value(ID, ID_VALUE, "ID");
    write_expect(ID, 32'h0, 4'hF, SLVERR, "write to ID");
    read_value(ID, ID_VALUE, "ID after write");
    write_expect(STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to STATUS");
    write_expect(EVENTS, 32'h1234_5678, 4'hF, SLVERR, "write to EVENTS");
    read_value(EVENTS, 32'h0, "EVENTS after write");
    write_expect(FITS, 32'h1, 4'hF, SLVERR, "write to FITS");

    read_expect(13'h00C, DECERR, "hole at 0x00C", data);
    read_expect(13'h030, DECERR, "hole at 0x030", data);
    read_expect(13'h0FC, DECERR, "hole at 0x0FC", data);
    read_expect(13'h128, DECERR, "hole at 0x128", data);
    read_expect(13'h1FC, DECERR, "hole at 0x1FC", data);
    read_expect(13'h2A0, DECERR, "upstream set 5", data);
    read_expect(13'h2FC, DECERR, "upstream set 7", data);
    read_expect(13'h3C4, DECERR, "downstream set 6", data);
    read_expect(13'h800, DECERR, "hole at 0x800", data);
    read_expect(13'hFFC, DECERR, "hole at 0xFFC", data);
    write_expect(13'h030, 32'h1, 4'hF, DECERR, "write to hole at 0x030");
    write_expect(13'h04C, 32'hFFFF_FFFF, 4'hF, DECERR, "write to hole at 0x04C");
    read_expect(13'h04C, DECERR, "hole at 0x04C", data);
    write_expect(13'h2E0, 32'h1, 4'hF, DECERR, "write to upstream set 7");

    read_expect(MASK_BASE, SLVERR, "mask read while running", data);
    write_expect(MASK_BASE + 13'h3FC, 32'hFFFF_FFFF, 4'hF, SLVERR, "mask write while running");
    read_expect(MAP_BASE + 13'hFFC, SLVERR, "map read while running", data);
    write_expect(MAP_BASE, 32'h0000_FFFF, 4'hF, SLVERR, "map write while running");

    // unused bits, byte strobes, HOLD with COMMIT; four commits keep the epoch
    write_expect(VERTEX_WINDOW, 32'hFFFF_FFFF, 4'hF, OKAY, "VERTEX_WINDOW all ones");
    note_write(16'(VERTEX_WINDOW), 32'hFFFF_FFFF, 4'hF);
    read_value(VERTEX_WINDOW, original & field_mask(16'(VERTEX_WINDOW)), "VERTEX_WINDOW before commit");
    config_write({16'(CONTROL), 32'h1}, "commit");
    read_value(VERTEX_WINDOW, 32'h0000_0FFF, "VERTEX_WINDOW unused bits");
    write_expect(VERTEX_WINDOW, 32'h0, 4'h2, OKAY, "VERTEX_WINDOW byte 1");
    note_write(16'(VERTEX_WINDOW), 32'h0, 4'h2);
    config_write({16'(CONTROL), 32'h1}, "commit");
    read_value(VERTEX_WINDOW, 32'h0000_00FF, "VERTEX_WINDOW byte strobe");
    write_expect(VERTEX_WINDOW, original, 4'hF, OKAY, "VERTEX_WINDOW restore");
    note_write(16'(VERTEX_WINDOW), original, 4'hF);
    config_write({16'(CONTROL), 32'h3}, "commit and hold");
    read_value(VERTEX_WINDOW, original & field_mask(16'(VERTEX_WINDOW)), "commit taken with hold");
    read_value(CONTROL, 32'h2, "CONTROL while held");
    axi_reset_during_map_read();
    split_writes();
    config_write({16'(CONTROL), 32'h1}, "commit and release");
    read_value(CONTROL, 32'h0, "CONTROL after release");
    readback_registers("readback after the register map checks");
  endtask

  // byte strobes of every coefficient word, before cfg.hex: each word is
  // written whole, then bytes 0 and 2 with one value and bytes 1 and 3 with
  // another, so that a byte whose strobe is lost or inverted reads back wrong
  // after the commit. Every word is then cleared and committed again, which
  // leaves the reset state and the epoch as they were.
  task automatic coefficient_strobes();
    logic [15:0] address;
    for (int side = 0; side < 2; side++) begin
      for (int word = 0; word < 40; word++) begin
        address = 16'h200 + 16'(side * 256 + word * 4);
        write_expect(address[12:0], 32'h1111_1111 * 32'(word % 15 + 1), 4'hF, OKAY, "coefficient word whole");
        note_write(address, 32'h1111_1111 * 32'(word % 15 + 1), 4'hF);
        write_expect(address[12:0], 32'h5A5A_5A5A ^ 32'(word), 4'h5, OKAY, "coefficient bytes 0 and 2");
        note_write(address, 32'h5A5A_5A5A ^ 32'(word), 4'h5);
        write_expect(address[12:0], 32'hA5C3_A5C3 ^ {32'(word), 8'h0}, 4'hA, OKAY, "coefficient bytes 1 and 3");
        note_write(address, 32'hA5C3_A5C3 ^ {32'(word), 8'h0}, 4'hA);
      end
    end
    config_write({16'(CONTROL), 32'h1}, "commit of the coefficient strobes");
    readback_registers("coefficient strobes");
    for (int side = 0; side < 2; side++) begin
      for (int word = 0; word < 40; word++) begin
        address = 16'h200 + 16'(side * 256 + word * 4);
        write_expect(address[12:0], 32'h0, 4'hF, OKAY, "coefficient word cleared");
        note_write(address, 32'h0, 4'hF);
      end
    end
    config_write({16'(CONTROL), 32'h1}, "commit of the cleared coefficients");
    readback_registers("coefficients cleared");
  endtask

  // memory accesses and BIST while running, and a hold withdrawn before HELD
  int attack_mask_word = 0;
  int attack_map_word = 16 * 32 + 16;

  task automatic choose_attack_words();
    logic [39:0] entry;
    logic [31:0] word;
    for (int i = 0; i < stream_count[0]; i++) begin
      entry = up_list[i];
      word = entry[31:0];
      if (entry[39:32] != 8'hFE && !word[30])
        attack_mask_word = int'({1'b0, word[29:28], word[27:23]});
    end
  endtask

  task automatic running_checks();
    logic [31:0] data;
    logic [31:0] status;
    $display("note: memory and BIST accesses while running at cycle %0d", cycle);
    write_expect(MASK_BASE + 13'(attack_mask_word * 4), 32'hFFFF_FFFF, 4'hF, SLVERR, "mask write while running");
    read_expect(MASK_BASE + 13'(attack_mask_word * 4), SLVERR, "mask read while running", data);
    write_expect(MAP_BASE + 13'(attack_map_word * 4), 32'h0000_FFFF, 4'hF, SLVERR, "map write while running");
    read_expect(MAP_BASE + 13'(attack_map_word * 4), SLVERR, "map read while running", data);

    @(negedge clk_core);
    bist_en = 1'b1;
    repeat (4) @(negedge clk_core);
    read_expect(STATUS, OKAY, "STATUS with bist_en while running", status);
    if (status[BIST_ACTIVE])
      fail("BIST_ACTIVE set while the block is running");
    bist_write(4'd0, 8'(attack_mask_word), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    bist_write(4'd1, 8'h88, 32'h0000_FFFF, 32'hFFFF_FFFF);
    bist_write(4'd5, 8'h00, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    bist_read_check(4'd0, 8'(attack_mask_word), 32'h0, "BIST read while running");
    bist_read_check(4'd13, 8'h00, 32'h0, "BIST read while running");
    @(negedge clk_core);
    bist_en = 1'b0;
    repeat (4) @(negedge clk_core);

    write_expect(CONTROL, 32'h2, 4'hF, OKAY, "hold request");
    write_expect(CONTROL, 32'h0, 4'hF, OKAY, "hold withdrawn");
    repeat (100) @(negedge clk_core);
    read_expect(STATUS, OKAY, "STATUS after a withdrawn hold", status);
    if (status[HELD] || status[3])
      fail($sformatf("STATUS %h after the hold was withdrawn", status));
  endtask

  // every stream stopped after the last word of one event, and its decision left
  function automatic void check_stopping_event();
    for (int s = 0; s < 3; s++)
      if (!last_accepted[s][31] || last_event[s] != last_event[0])
        fail($sformatf("held with stream %0d at word %h, event %0d, other streams at event %0d", s,
                       last_accepted[s], last_event[s], last_event[0]));
    if (last_decision_event != last_event[0])
      fail($sformatf("held after decision %0d, the stopping event is %0d", last_decision_event, last_event[0]));
    $display("note: held after event %0d", last_event[0]);
  endfunction

  // scenario action 0x03: hold while the streams keep sending, then release
  int marker_holds = 0;

  task automatic marker_hold();
    marker_holds++;
    $display("note: hold at a marker at cycle %0d, streams at last words %0d/%0d/%0d", cycle,
             accepted_lasts[0], accepted_lasts[1], accepted_lasts[2]);
    write_expect(CONTROL, 32'h2, 4'hF, OKAY, "hold at a marker");
    wait_status(HELD, 1'b1, "hold at a marker");
    expect_stopped = 1'b1;
    check_stopping_event();
    repeat (20) @(negedge clk_core);
    expect_stopped = 1'b0;
    write_expect(CONTROL, 32'h0, 4'hF, OKAY, "release at a marker");
    wait_status(HELD, 1'b0, "release at a marker");
  endtask

  // hold in mid-traffic, memory and BIST work while held, then release
  task automatic mask_word_test(input int word);
    logic [12:0] address;
    logic [31:0] original;
    logic [31:0] pattern;
    address = MASK_BASE + 13'(word * 4);
    read_expect(address, OKAY, "mask read while held", original);
    if (mask_known[word] && original != mask_image[word])
      fail($sformatf("mask word %0d reads %h, written %h", word, original, mask_image[word]));
    pattern = 32'hC3A5_5A3C ^ 32'(word);
    write_expect(address, pattern, 4'h5, OKAY, "mask write with strobes");
    read_value(address, (original & 32'hFF00_FF00) | (pattern & 32'h00FF_00FF), "mask byte strobes");
    write_expect(address, original, 4'hF, OKAY, "mask restore");
    read_value(address, original, "mask restored");
  endtask

  task automatic map_word_test(input int word);
    logic [12:0] address;
    logic [31:0] original;
    logic [31:0] pattern;
    address = MAP_BASE + 13'(word * 4);
    read_expect(address, OKAY, "map read while held", original);
    if (map_known[word] && original != map_image[word])
      fail($sformatf("map word %0d reads %h, written %h", word, original, map_image[word]));
    pattern = 32'h9E37_0000 | 32'(word * 7);
    write_expect(address, pattern, 4'hF, OKAY, "map write");
    read_value(address, pattern, "map write readback");
    write_expect(address, original, 4'hF, OKAY, "map restore");
    read_value(address, original, "map restored");
  endtask

  task automatic write_and_read_together(input int word, input logic [31:0] pattern);
    logic [12:0] address;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit address_done;
    bit data_done;
    bit read_done;
    bit take_address;
    bit take_data;
    bit take_read;
    bit have_write;
    bit have_read;
    int waited;
    address = MASK_BASE + 13'(word * 4);
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    have_write = 1'b0;
    have_read = 1'b0;
    write_response = 2'b01;
    read_response = 2'b01;
    data = '0;
    waited = 0;
    axi_tick();
    axi_awaddr = address;
    axi_wdata = pattern;
    axi_wstrb = 4'hF;
    axi_araddr = address;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    while (!(have_write && have_read)) begin
      take_address = axi_awvalid && axi_awready;
      take_data = axi_wvalid && axi_wready;
      take_read = axi_arvalid && axi_arready;
      if (axi_bvalid && !have_write) begin
        have_write = 1'b1;
        write_response = axi_bresp;
      end
      if (axi_rvalid && !have_read) begin
        have_read = 1'b1;
        read_response = axi_rresp;
        data = axi_rdata;
      end
      axi_tick();
      if (take_address) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (take_data) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (take_read) begin
        read_done = 1'b1;
        axi_arvalid = 1'b0;
      end
      write_waiting = address_done && data_done && !have_write;
      read_waiting = read_done && !have_read;
      if (have_write)
        axi_bready = 1'b0;
      if (have_read)
        axi_rready = 1'b0;
      if (++waited > AXI_TIMEOUT) begin
        fail("write and read pending together did not both complete");
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    write_waiting = 1'b0;
    read_waiting = 1'b0;
    progress_cycle = cycle;
    if (write_response != OKAY || read_response != OKAY)
      fail($sformatf("write and read together gave %s and %s", response_name(write_response),
                     response_name(read_response)));
    else if (data != pattern)
      fail($sformatf("read pending with a write returned %h, expected the written %h", data, pattern));
  endtask

  task automatic bist_memory_test(input logic [3:0] select, input logic [7:0] address, input logic [31:0] known,
                                  input bit is_known);
    logic [31:0] original;
    logic [31:0] pattern;
    bist_access(select, address, 1'b0, '0, '0, original);
    if (is_known && original != known)
      fail($sformatf("BIST read of macro %0d address %h gave %h, written over AXI as %h",
                     select, address, original, known));
    pattern = 32'h5A3C_C3A5 ^ {24'h0, address};
    bist_write(select, address, pattern, 32'hFFFF_FFFF);
    bist_read_check(select, address, pattern, "BIST write");
    bist_write(select, address, ~pattern, 32'hFFFF_0000);
    bist_read_check(select, address, {~pattern[31:16], pattern[15:0]}, "BIST bit mask");
    bist_write(select, address, original, 32'hFFFF_FFFF);
    bist_read_check(select, address, original, "BIST restore");
  endtask

  task automatic bist_buffer_test(input logic [2:0] macro, input logic [7:0] address);
    logic [31:0] pattern;
    pattern = 32'hA5C3_3C5A ^ {21'h0, macro, address};
    bist_write({1'b0, macro}, address, pattern, 32'hFFFF_FFFF);
    bist_read_check({1'b1, macro}, address, pattern, "BIST port A write, port B read");
  endtask

  function automatic int map_bank(input int word);
    return 2 * (word / 32 % 2) + word % 32 % 2;
  endfunction

  function automatic logic [7:0] map_bank_address(input int word);
    return {4'(word / 64), 4'(word % 32 / 2)};
  endfunction

  task automatic hold_and_bist();
    logic [31:0] status;
    logic [31:0] data;
    int test_mask_word;
    int map_words [3];
    test_mask_word = attack_mask_word;
    map_words[0] = 0;
    map_words[1] = 5 * 32 + 6;
    map_words[2] = 31 * 32 + 31;
    $display("note: hold at cycle %0d, streams at words %0d/%0d/%0d, last words %0d/%0d/%0d",
             cycle, accepted_words[0], accepted_words[1], accepted_words[2],
             accepted_lasts[0], accepted_lasts[1], accepted_lasts[2]);

    write_expect(CONTROL, 32'h2, 4'hF, OKAY, "hold");
    wait_status(HELD, 1'b1, "hold in traffic");
    expect_stopped = 1'b1;
    check_stopping_event();

    mask_word_test(test_mask_word);
    mask_word_test(255);
    map_word_test(map_words[0]);
    map_word_test(map_words[2]);
    read_expect(MASK_BASE + 13'((test_mask_word ^ 1) * 4), OKAY, "mask read while held", data);
    write_and_read_together(test_mask_word ^ 1, 32'h0F1E_2D3C);
    write_expect(MASK_BASE + 13'((test_mask_word ^ 1) * 4), data, 4'hF, OKAY, "mask restore");
    read_value(MASK_BASE + 13'((test_mask_word ^ 1) * 4), data, "mask restored");

    @(negedge clk_core);
    bist_en = 1'b1;
    bist_expected_active = 1'b1;
    @(negedge clk_core);
    @(negedge clk_core);
    bist_memory_test(4'd0, 8'(test_mask_word), mask_image[test_mask_word], mask_known[test_mask_word]);
    for (int i = 0; i < 3; i++)
      bist_memory_test(4'(1 + map_bank(map_words[i])), map_bank_address(map_words[i]), map_image[map_words[i]],
                       map_known[map_words[i]]);
    bist_buffer_test(3'd5, 8'h21);
    bist_buffer_test(3'd6, 8'hFE);
    bist_buffer_test(3'd7, 8'd180);
    read_expect(STATUS, OKAY, "STATUS in BIST mode", status);
    if (!status[BIST_ACTIVE])
      fail($sformatf("BIST_ACTIVE clear in BIST mode (STATUS %h)", status));
    read_expect(MASK_BASE + 13'(test_mask_word * 4), SLVERR, "mask read while bist_en", data);
    write_expect(MAP_BASE, 32'hFFFF_FFFF, 4'hF, SLVERR, "map write while bist_en");
    @(negedge clk_core);
    bist_en = 1'b0;
    bist_expected_active = 1'b0;
    repeat (6) @(negedge clk_core);
    read_expect(STATUS, OKAY, "STATUS after BIST mode", status);
    if (status[BIST_ACTIVE])
      fail("BIST_ACTIVE still set after bist_en fell");
    bist_write_with_enable_low(test_mask_word, 0);
    bist_write_with_enable_low(255, 1);
    bist_write_after_enable_blip(test_mask_word);

    mask_word_test(test_mask_word);
    map_word_test(map_words[0]);
    map_word_test(attack_map_word);

    expect_stopped = 1'b0;
    write_expect(CONTROL, 32'h0, 4'hF, OKAY, "release");
    wait_status(HELD, 1'b0, "release");
  endtask

  // stream readies while a hold is pending: a CONTROL write with HOLD set
  // counts from its OKAY response, and a write with HOLD clear ends it at its
  // data handshake, before it can take effect
  bit hold_asked = 1'b0;
  bit control_write_open = 1'b0;
  bit control_hold_bit = 1'b0;
  logic [2:0] ready_before = 3'b000;
  bit [2:0] pending_ready_reported = 3'b000;

  always @(posedge clk_core) begin
    if (clk_axi && rst_axi_n) begin
      if (axi_wvalid && axi_wready) begin
        control_write_open = axi_awaddr[12:2] == CONTROL[12:2];
        control_hold_bit = axi_wdata[1];
        if (control_write_open && !axi_wdata[1])
          hold_asked = 1'b0;
      end
      if (axi_bvalid && axi_bready && control_write_open) begin
        control_write_open = 1'b0;
        if (axi_bresp == OKAY && control_hold_bit && !hold_asked) begin
          hold_asked = 1'b1;
          pending_ready_reported = 3'b000;
        end
      end
    end
    if (!rst_core_n)
      hold_asked = 1'b0;
  end

  // the first case of a stream fails the run, later ones are noted
  string ready_names [3] = '{"hit_up_ready", "hit_dn_ready", "tower_ready"};
  bit [2:0] pending_ready_failed = 3'b000;

  always @(negedge clk_core) begin
    for (int s = 0; s < 3; s++)
      if (hold_asked && source_ready[s] && ready_before[s] && !pending_ready_reported[s]) begin
        pending_ready_reported[s] = 1'b1;
        if (!pending_ready_failed[s])
          fail($sformatf("%s high on consecutive cycles while a hold is pending", ready_names[s]));
        else
          $display("note: %s high on consecutive cycles at cycle %0d while a hold is pending",
                   ready_names[s], cycle);
        pending_ready_failed[s] = 1'b1;
      end
    ready_before = source_ready;
  end

  // axi readies at every clk_axi edge after the one at which the core
  // clears, the fourth clk_core edge after rst_core_n falls, until rst_core_n
  // rises, so that no access is accepted by a cleared core; the first case
  // fails the run, later ones are noted
  localparam int RESET_EFFECT_EDGE = CORE_CLEAR_EDGES + 1;
  int core_reset_edges = 0;
  bit reset_ready_reported = 1'b0;
  bit reset_ready_failed = 1'b0;

  always @(posedge clk_core) begin
    string text;
    if (!rst_core_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
      reset_ready_reported = 1'b0;
    end
    if (clk_axi && core_reset_edges >= RESET_EFFECT_EDGE && !reset_ready_reported
        && (axi_awready || axi_wready || axi_arready)) begin
      reset_ready_reported = 1'b1;
      text = $sformatf("AXI ready (aw %b, w %b, ar %b) at the clk_axi edge %0d clk_core edges after rst_core_n fell",
                       axi_awready, axi_wready, axi_arready, core_reset_edges);
      if (!reset_ready_failed)
        fail(text);
      else
        $display("note: %s, at cycle %0d", text, cycle);
      reset_ready_failed = 1'b1;
    end
  end

  // hit words taken on dead strips, by the written mask; compared only in
  // the empty_plane run, which has no core reset
  int masked_words = 0;

  always @(posedge clk_core) begin
    logic [31:0] word;
    logic [7:0] mask_word;
    if (!rst_core_n)
      masked_words = 0;
    for (int s = 0; s < 2; s++) begin
      word = source_data[s];
      mask_word = {1'(s), word[29:28], word[27:23]};
      if (rst_core_n && source_valid[s] && source_ready[s] && !(word[31] && word[30])
          && mask_image[mask_word][word[22:18]])
        masked_words++;
    end
  end

  // scenario actions 0x11 and 0x12: hold, then HELD within HELD_BOUND cycles
  // of the later of the hold's response and the stopping event's decision.
  // With 0x12 the stopping event's tower event is missing or held at the
  // port, so the tower stream may stop behind it. Action 0x13 makes a stream
  // wait until the bounded hold numbered in its bits 15:8 has ended.
  localparam int HELD_BOUND = 16;
  localparam int STOP_WAIT = 1000;
  int bounded_holds = 0;
  int blocked_holds = 0;

  function automatic bit event_ahead(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance != 8'd0 && !distance[7];
  endfunction

  function automatic logic [7:0] newest_begun();
    logic [7:0] newest;
    logic [7:0] begun;
    newest = last_accepted[0][31] ? last_event[0] : last_event[0] + 8'd1;
    for (int s = 1; s < 3; s++) begin
      begun = last_accepted[s][31] ? last_event[s] : last_event[s] + 8'd1;
      if (event_ahead(begun, newest))
        newest = begun;
    end
    return newest;
  endfunction

  function automatic bit hits_stopped_at(input logic [7:0] number);
    return last_accepted[0][31] && last_accepted[1][31] && last_event[0] == number && last_event[1] == number;
  endfunction

  task automatic bounded_hold(input bit tower_strict);
    bounded_hold_steps(tower_strict);
    bounded_holds_done++;
  endtask

  task automatic bounded_hold_steps(input bit tower_strict);
    logic [7:0] begun_before;
    logic [7:0] begun_after;
    logic [7:0] stopping;
    logic [31:0] status;
    int asked_at;
    int waited;
    bit found;
    bounded_holds++;
    if (!tower_strict)
      blocked_holds++;
    begun_before = newest_begun();
    write_expect(CONTROL, 32'h2, 4'hF, OKAY, "hold with a bound");
    asked_at = cycle;
    begun_after = newest_begun();
    $display("note: bounded hold at cycle %0d, newest event begun %0d (%0d when written), last words %0d/%0d/%0d",
             cycle, begun_after, begun_before, accepted_lasts[0], accepted_lasts[1], accepted_lasts[2]);

    // the stopping event is the newest begun while the write was served
    found = 1'b0;
    stopping = begun_after;
    for (waited = 0; waited < STOP_WAIT && !found; waited++) begin
      if (hits_stopped_at(begun_before) && last_decision_event == begun_before && decisions_seen > 0) begin
        found = 1'b1;
        stopping = begun_before;
      end else if (hits_stopped_at(begun_after) && last_decision_event == begun_after && decisions_seen > 0) begin
        found = 1'b1;
        stopping = begun_after;
      end else begin
        @(negedge clk_core);
      end
    end
    if (!found) begin
      fail($sformatf("hold written with event %0d begun: hits and decisions did not stop there (%0d/%0d, decision %0d)",
                     begun_after, last_event[0], last_event[1], last_decision_event));
      withdraw_hold();
      return;
    end

    while (cycle < asked_at + HELD_BOUND || cycle < last_decision_cycle + HELD_BOUND)
      @(negedge clk_core);
    if (event_ahead(newest_begun(), begun_after)) begin
      fail($sformatf("a stream took a word of event %0d after the stopping event %0d (last words %h, %h, %h)",
                     newest_begun(), stopping, last_accepted[0], last_accepted[1], last_accepted[2]));
      withdraw_hold();
      return;
    end
    read_expect(STATUS, OKAY, "STATUS after the stopping event", status);
    if (!status[HELD]) begin
      fail($sformatf("HELD clear %0d cycles after the decision of stopping event %0d, %0d after the hold (STATUS %h)",
                     cycle - last_decision_cycle, stopping, cycle - asked_at, status));
      withdraw_hold();
      return;
    end
    expect_stopped = 1'b1;
    if (tower_strict ? !(last_accepted[2][31] && last_event[2] == stopping)
                     : !(last_accepted[2][31] && !event_ahead(last_event[2], stopping)))
      fail($sformatf("held at event %0d with the tower stream at word %h of event %0d", stopping,
                     last_accepted[2], last_event[2]));
    $display("note: held after event %0d at cycle %0d", stopping, cycle);
    repeat (20) @(negedge clk_core);
    if (!hits_stopped_at(stopping) || last_decision_event != stopping)
      fail($sformatf("held at event %0d, but the streams or decisions moved on", stopping));
    expect_stopped = 1'b0;
    write_expect(CONTROL, 32'h0, 4'hF, OKAY, "release after a bounded hold");
    wait_status(HELD, 1'b0, "release after a bounded hold");
  endtask

  task automatic withdraw_hold();
    write_expect(CONTROL, 32'h0, 4'hF, OKAY, "hold withdrawn after a missed bound");
    wait_status(HELD, 1'b0, "hold withdrawn after a missed bound");
  endtask

  // bist_en sampled high at three edges, then a BIST write sampled with it
  // low, at the same edge (lag 0) or one edge later (lag 1); the word is
  // restored if it changed, so that later decisions keep their mask
  task automatic bist_write_with_enable_low(input int word, input int lag);
    logic [12:0] address;
    logic [31:0] original;
    logic [31:0] data;
    address = MASK_BASE + 13'(word * 4);
    read_expect(address, OKAY, "mask read before a BIST write with bist_en low", original);
    @(negedge clk_core);
    bist_en = 1'b1;
    bist_expected_active = 1'b1;
    repeat (3) @(negedge clk_core);
    bist_en = 1'b0;
    repeat (lag) @(negedge clk_core);
    bist_sel = 4'd0;
    bist_addr = 8'(word);
    bist_din = ~original;
    bist_bm = 32'hFFFF_FFFF;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    @(negedge clk_core);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_expected_active = 1'b0;
    repeat (8) @(negedge clk_core);
    read_expect(address, OKAY, "mask read after a BIST write with bist_en low", data);
    if (data != original) begin
      fail($sformatf("BIST write sampled %0d edges after bist_en went low changed mask word %0d from %h to %h",
                     lag, word, original, data));
      write_expect(address, original, 4'hF, OKAY, "mask restore");
    end
  endtask

  // scenario action 0x14, on the tower stream inside the stopping event's
  // tower event: the hold is written there, and the rest of that tower event
  // is offered only once HELD is set, so that it waits at the port while held
  localparam logic [12:0] TOWER_ERRORS = 13'h020;
  int partial_hold_requests = 0;
  int partial_holds = 0;
  bit partial_hold_offer = 1'b0;

  task automatic partial_tower_wait();
    partial_hold_requests++;
    wait (partial_hold_offer);
    partial_hold_offer = 1'b0;
  endtask

  task automatic partial_tower_hold();
    bit resumed;
    partial_tower_hold_steps(resumed);
    if (!resumed) begin
      partial_hold_offer = 1'b1;
      bounded_holds_done++;
    end
  endtask

  task automatic partial_tower_hold_steps(output bit resumed);
    logic [7:0] stopping;
    logic [31:0] status;
    logic [31:0] errors_held;
    logic [31:0] errors_after;
    int asked_at;
    int tower_words_held;
    int tower_lasts_held;
    int decisions_held;
    int waited;
    resumed = 1'b0;
    partial_holds++;
    stopping = newest_begun();
    if (last_accepted[2][31] || stopping != last_event[2] + 8'd1)
      fail($sformatf("hold inside a tower event, but the tower stream is at word %h", last_accepted[2]));
    write_expect(CONTROL, 32'h2, 4'hF, OKAY, "hold inside a partly accepted tower event");
    asked_at = cycle;
    $display("note: hold at cycle %0d with %0d words of tower event %0d accepted, last words %0d/%0d/%0d", cycle,
             event_words[2], stopping, accepted_lasts[0], accepted_lasts[1], accepted_lasts[2]);

    waited = 0;
    while (!(hits_stopped_at(stopping) && last_decision_event == stopping) && waited < STOP_WAIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= STOP_WAIT) begin
      fail($sformatf("hold inside tower event %0d: hits and decisions did not stop there (%0d/%0d, decision %0d)",
                     stopping, last_event[0], last_event[1], last_decision_event));
      withdraw_hold();
      return;
    end
    while (cycle < asked_at + HELD_BOUND || cycle < last_decision_cycle + HELD_BOUND)
      @(negedge clk_core);
    read_expect(STATUS, OKAY, "STATUS with the stopping event's tower event partly in", status);
    if (!status[HELD]) begin
      fail($sformatf("HELD clear %0d cycles after the decision of stopping event %0d, its tower event partly in (STATUS %h)",
                     cycle - last_decision_cycle, stopping, status));
      withdraw_hold();
      return;
    end

    // the rest of the tower event waits at the port
    expect_stopped = 1'b1;
    tower_words_held = accepted_words[2];
    tower_lasts_held = accepted_lasts[2];
    read_expect(TOWER_ERRORS, OKAY, "TOWER_ERRORS while held", errors_held);
    partial_hold_offer = 1'b1;
    repeat (30) @(negedge clk_core);
    if (!source_valid[2])
      fail("the rest of the stopping event's tower event is not offered while held");
    if (accepted_words[2] != tower_words_held || !hits_stopped_at(stopping) || last_decision_event != stopping)
      fail($sformatf("held at event %0d, but the streams or decisions moved on", stopping));
    expect_stopped = 1'b0;
    decisions_held = decisions_seen;
    write_expect(CONTROL, 32'h0, 4'hF, OKAY, "release with a tower event partly in");
    wait_status(HELD, 1'b0, "release with a tower event partly in");

    // the rest completes the kept tower event, too late for the stopping
    // event's decision, so the next decision discards it and counts it
    waited = 0;
    while (accepted_lasts[2] == tower_lasts_held && waited < STOP_WAIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= STOP_WAIT) begin
      fail("the rest of the stopping event's tower event was not taken after the release");
      return;
    end
    bounded_holds_done++;
    resumed = 1'b1;
    waited = 0;
    while (decisions_seen == decisions_held && waited < STOP_WAIT) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (4) @(negedge clk_core);
    read_expect(TOWER_ERRORS, OKAY, "TOWER_ERRORS after the release", errors_after);
    if (errors_after != errors_held + 32'd1)
      fail($sformatf("TOWER_ERRORS rose by %0d over the first decision after the release, expected 1 for tower event %0d",
                     errors_after - errors_held, stopping));
  endtask

  // scenario action 0x15: a hold answered at T + bits 15:8 of the event in bits 23:16, with STATUS
  // read back to back from then on. Once HELD reads set, both hit streams must stand at the last
  // word of the last decision's event, the tower stream must not have ended an event past it, and
  // no stream may take a word and no decision leave until the release. The release is answered at
  // T + bits 31:24, or 20 cycles after HELD reads set when those bits are zero. Action 0x18 is 0x15
  // with BIST mode entered once HELD reads set and left ahead of the release.
  //
  // An idle slave raises axi_awready at every other clk_axi edge, so a write can be answered only
  // every fourth core cycle. Action 0x17 holds every stream until a cycle from which a write can
  // be answered exactly bits 31:8 cycles later, so that the hold meets the event at the cycle set.
  localparam int CONTROL_WRITE_CYCLES = 11;
  string stream_names [3] = '{"upstream hit", "downstream hit", "tower"};
  int timed_holds = 0;
  int bist_timed_holds = 0;

  task automatic phase_release();
    int distance;
    int first_ready;
    distance = phase_distance;
    phase_arrivals = 0;
    axi_align();
    while (!axi_awready)
      axi_tick();
    first_ready = cycle;
    while ((cycle + distance - first_ready - CONTROL_WRITE_CYCLES) % 4 != 0)
      @(negedge clk_core);
    phase_target = longint'(cycle + distance);
    phase_round++;
  endtask

  function automatic string event_label(input logic [7:0] number);
    for (int i = expect_index; i < expect_count; i++)
      if (expect_list[i][39:32] == number && expect_list[i][50:43] != '0)
        return label_text(expect_list[i][50:43]);
    return "";
  endfunction

  task automatic control_write_at(input logic [31:0] data, input longint target, input string what);
    int raised;
    while (cycle < target - CONTROL_WRITE_CYCLES - 4)
      @(negedge clk_core);
    axi_align();
    while (!axi_awready || cycle + CONTROL_WRITE_CYCLES < target)
      axi_tick();
    raised = cycle;
    write_expect(CONTROL, data, 4'hF, OKAY, what);
    $display("note: %s raised at cycle %0d, answered at cycle %0d, %0d from the cycle set", what, raised,
             last_response_cycle, longint'(last_response_cycle) - target);
    if (longint'(last_response_cycle) > target + 1 || longint'(last_response_cycle) < target - 1)
      fail($sformatf("%s answered at cycle %0d, not at cycle %0d", what, last_response_cycle, target));
  endtask

  // reads of the tower buffer and of a mask word while held, then bist_en low
  task automatic bist_while_held(input string label);
    logic [31:0] status;
    logic [31:0] data;
    bist_timed_holds++;
    @(negedge clk_core);
    bist_en = 1'b1;
    bist_expected_active = 1'b1;
    repeat (2) @(negedge clk_core);
    bist_access(4'hF, 8'd0, 1'b0, '0, '0, data);
    if (mask_known[255])
      bist_read_check(4'd0, 8'd255, mask_image[255], {"BIST read while held", label});
    read_expect(STATUS, OKAY, "STATUS in BIST mode while held", status);
    if (!status[BIST_ACTIVE] || !status[HELD])
      fail($sformatf("BIST mode not active while held (STATUS %h)%s", status, label));
    @(negedge clk_core);
    bist_en = 1'b0;
    bist_expected_active = 1'b0;
    repeat (2) @(negedge clk_core);
    $display("note: BIST mode left at cycle %0d", cycle);
  endtask

  task automatic timed_hold(input logic [31:0] action);
    logic [7:0] number;
    logic [7:0] stopping;
    logic [31:0] status;
    longint t;
    int reads;
    int words_held [3];
    int decisions_held;
    string label;
    number = action[23:16];
    label = event_label(number);
    timed_holds++;
    while (hit_last_cycle[0][number] < 0 || hit_last_cycle[1][number] < 0)
      @(negedge clk_core);
    t = hit_last_cycle[0][number] > hit_last_cycle[1][number] ? hit_last_cycle[0][number]
                                                                : hit_last_cycle[1][number];
    control_write_at(32'h2, t + longint'(action[15:8]),
                     $sformatf("hold at T + %0d of event %0d", action[15:8], number));

    reads = 0;
    forever begin
      read_expect(STATUS, OKAY, "STATUS after a timed hold", status);
      if (status[HELD])
        break;
      if (action[31:24] != '0 && cycle + 2 * CONTROL_WRITE_CYCLES >= t + longint'(action[31:24])) begin
        fail($sformatf("HELD still clear at T + %0d of stopping event %0d, with its decision out at cycle %0d%s",
                       cycle - t, number, last_decision_cycle, label));
        control_write_at(32'h0, t + longint'(action[31:24]), "release before HELD");
        wait_status(HELD, 1'b0, "release before HELD");
        return;
      end
      if (++reads > POLL_LIMIT) begin
        fail($sformatf("HELD never set after the hold at event %0d%s", number, label));
        withdraw_hold();
        return;
      end
    end

    stopping = last_event[0];
    if (!hits_stopped_at(stopping) || last_decision_event != stopping)
      fail($sformatf("HELD read set at T + %0d with the hit streams at words %h and %h and the last decision for event %0d%s",
                     cycle - t, last_accepted[0], last_accepted[1], last_decision_event, label));
    else if (last_accepted[2][31] && event_ahead(last_event[2], stopping))
      fail($sformatf("HELD read set at T + %0d with the hits stopped at event %0d and the tower stream past it at event %0d%s",
                     cycle - t, stopping, last_event[2], label));
    $display("note: held at T + %0d of event %0d, hit streams at event %0d, tower stream at word %h", cycle - t,
             number, stopping, last_accepted[2]);
    for (int s = 0; s < 3; s++)
      words_held[s] = accepted_words[s];
    decisions_held = decisions_seen;
    if (action[7:0] == 8'h18)
      bist_while_held(label);

    if (action[31:24] != '0) begin
      while (cycle < t + longint'(action[31:24]) - CONTROL_WRITE_CYCLES - 4)
        @(negedge clk_core);
    end else begin
      repeat (20) @(negedge clk_core);
    end
    for (int s = 0; s < 3; s++)
      if (accepted_words[s] != words_held[s])
        fail($sformatf("%s stream took %0d words while HELD was set after event %0d%s", stream_names[s],
                       accepted_words[s] - words_held[s], stopping, label));
    if (decisions_seen != decisions_held)
      fail($sformatf("%0d decisions left while HELD was set after event %0d%s", decisions_seen - decisions_held,
                     stopping, label));
    if (action[31:24] != '0)
      control_write_at(32'h0, t + longint'(action[31:24]),
                       $sformatf("release at T + %0d of event %0d", action[31:24], number));
    else
      write_expect(CONTROL, 32'h0, 4'hF, OKAY, "release after a timed hold");
    wait_status(HELD, 1'b0, "release after a timed hold");
  endtask

  // scenario action 0x16: TOWER_ERRORS is read, and with bit 24 set it must have risen by bits 15:8
  // since the previous mark; bits 20:16 name the case
  int tower_marks = 0;
  logic [31:0] tower_mark_count = '0;

  task automatic tower_error_mark(input logic [31:0] action);
    logic [31:0] count;
    read_expect(TOWER_ERRORS, OKAY, "TOWER_ERRORS at a mark", count);
    if (action[24] && count - tower_mark_count != 32'(action[15:8]))
      fail($sformatf("TOWER_ERRORS rose by %0d over the case, expected %0d%s", count - tower_mark_count, action[15:8],
                     label_text(action[20:16])));
    $display("note: TOWER_ERRORS %0d at cycle %0d", count, cycle);
    tower_marks++;
    tower_mark_count = count;
  endtask

  // BIST mode with the hold still asked, bist_en low for exactly one cycle,
  // and a BIST write sampled at the next edge with bist_en high again; BIST
  // mode ended at the low sample, so the write must not reach the macro
  task automatic bist_write_after_enable_blip(input int word);
    logic [12:0] address;
    logic [31:0] original;
    logic [31:0] data;
    logic [31:0] status;
    address = MASK_BASE + 13'(word * 4);
    read_expect(address, OKAY, "mask read before a bist_en blip", original);
    @(negedge clk_core);
    bist_en = 1'b1;
    bist_expected_active = 1'b1;
    repeat (3) @(negedge clk_core);
    read_expect(STATUS, OKAY, "STATUS before a bist_en blip", status);
    if (!status[BIST_ACTIVE] || !status[HELD])
      fail($sformatf("BIST mode not active before a bist_en blip (STATUS %h)", status));
    @(negedge clk_core);
    bist_en = 1'b0;
    @(negedge clk_core);
    bist_en = 1'b1;
    bist_sel = 4'd0;
    bist_addr = 8'(word);
    bist_din = ~original;
    bist_bm = 32'hFFFF_FFFF;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    @(negedge clk_core);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    repeat (6) @(negedge clk_core);
    bist_read_check(4'd0, 8'(word), original, "BIST read after a bist_en blip");
    @(negedge clk_core);
    bist_en = 1'b0;
    bist_expected_active = 1'b0;
    repeat (6) @(negedge clk_core);
    read_expect(address, OKAY, "mask read after a bist_en blip", data);
    if (data != original) begin
      fail($sformatf("BIST write sampled with bist_en high again after one low cycle changed mask word %0d from %h to %h",
                     word, original, data));
      write_expect(address, original, 4'hF, OKAY, "mask restore");
    end
  endtask

  // core reset falling a set number of clk_core cycles after an AXI
  // handshake, on both clk_axi phases; each access is run after zero and
  // after one extra read, so that it carries each request tag
  bit phase_reset_released = 1'b0;
  int phase_resets = 0;

  task automatic reset_after_handshake(input int delay);
    phase_reset_released = 1'b0;
    phase_resets++;
    fork
      begin
        repeat (delay) @(negedge clk_core);
        rst_core_n = 1'b0;
        core_reset_bookkeeping();
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        phase_reset_released = 1'b1;
      end
    join_none
  endtask

  task automatic id_read_across_reset(input int delay, input int extra);
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    repeat (extra) read_value(ID, ID_VALUE, "ID read ahead of a core reset");
    axi_align();
    axi_araddr = ID;
    axi_arvalid = 1'b1;
    waited = 0;
    while (!axi_arready) begin
      axi_tick();
      if (++waited > AXI_TIMEOUT) begin
        fail("ID read before a core reset not accepted");
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_tick();
    axi_arvalid = 1'b0;
    read_waiting = 1'b1;
    reset_after_handshake(delay);
    axi_read_finish(ID, data, response);
    if (response == OKAY && data != ID_VALUE)
      fail($sformatf("ID read accepted %0d cycles before rst_core_n fell (extra reads %0d) gave OKAY with %h",
                     delay, extra, data));
    else if (response != OKAY && response != SLVERR)
      fail($sformatf("ID read accepted %0d cycles before rst_core_n fell gave %s", delay,
                     response_name(response)));
    wait (phase_reset_released);
    first_access_after_reset("core reset after an ID read");
  endtask

  task automatic mask_write_across_reset(input int delay, input int extra);
    localparam int WORD = 254;
    logic [12:0] address;
    logic [31:0] original;
    logic [31:0] pattern;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    bit accepted;
    address = MASK_BASE + 13'(WORD * 4);

    // every step is a fixed number of requests, so that the tag follows extra
    write_expect(CONTROL, 32'h2, 4'hF, OKAY, "hold before a mask write across a core reset");
    repeat (40) @(negedge clk_core);
    read_expect(STATUS, OKAY, "STATUS before a mask write across a core reset", status);
    if (!status[HELD])
      fail($sformatf("not held 40 cycles after a hold with idle streams (STATUS %h)", status));
    read_expect(address, OKAY, "mask read before a core reset", original);
    repeat (extra) read_value(ID, ID_VALUE, "ID read ahead of a core reset");
    pattern = original ^ 32'h5A5A_A5A5;
    axi_write_start(address, pattern, 4'hF, accepted);
    if (!accepted)
      return;
    reset_after_handshake(delay);
    axi_write_finish(address, response);
    wait (phase_reset_released);
    first_access_after_reset("core reset after a mask write");

    write_expect(CONTROL, 32'h2, 4'hF, OKAY, "hold after a mask write across a core reset");
    repeat (40) @(negedge clk_core);
    read_expect(STATUS, OKAY, "STATUS after a mask write across a core reset", status);
    if (!status[HELD])
      fail($sformatf("not held 40 cycles after a hold with idle streams (STATUS %h)", status));
    read_expect(address, OKAY, "mask read after a core reset", data);
    if (response == OKAY && data != pattern)
      fail($sformatf("mask write %0d cycles before rst_core_n fell (extra reads %0d): OKAY, word %h, written %h",
                     delay, extra, data, pattern));
    else if (response == SLVERR && data != pattern && data != original)
      fail($sformatf("mask write across a core reset gave SLVERR and left %h, neither %h nor %h", data, original,
                     pattern));
    else if (response != OKAY && response != SLVERR)
      fail($sformatf("mask write accepted %0d cycles before rst_core_n fell gave %s", delay,
                     response_name(response)));
    write_expect(address, original, 4'hF, OKAY, "mask restore after a core reset");
    write_expect(CONTROL, 32'h0, 4'hF, OKAY, "release after a mask write across a core reset");
    repeat (40) @(negedge clk_core);
    read_expect(STATUS, OKAY, "STATUS after a release", status);
    if (status[HELD])
      fail($sformatf("still held 40 cycles after a release (STATUS %h)", status));
  endtask

  task automatic core_reset_phase_sweep();
    $display("note: core resets after ID reads and mask writes at cycle %0d", cycle);
    for (int delay = 1; delay <= 4; delay++)
      for (int extra = 0; extra < 2; extra++)
        id_read_across_reset(delay, extra);
    for (int delay = 3; delay <= 6; delay++)
      for (int extra = 0; extra < 2; extra++)
        mask_write_across_reset(delay, extra);
    read_value(EVENTS, 32'h0, "EVENTS after the core reset sweep");
  endtask

  localparam logic [12:0] MASKED_HITS = 13'h024;

  task automatic control_end_checks();
    if (test_name == "empty_plane")
      read_value(MASKED_HITS, 32'(masked_words), "MASKED_HITS against the written mask");
    if (test_name == "hold_bist" && (bounded_holds == blocked_holds || blocked_holds == 0))
      fail("the bounded holds did not run");
    if (test_name == "axi_reset" && phase_resets == 0)
      fail("the core resets across accesses did not run");
    if (test_name == "axi_reset" && split_accesses < SPLIT_WRITES)
      fail($sformatf("%0d of %0d writes with the address and the data apart ran", split_accesses, SPLIT_WRITES));
    if (test_name == "hold_bist" && partial_holds == 0)
      fail("the hold inside a partly accepted tower event did not run");
    if (timed_holds != timed_holds_asked)
      fail($sformatf("%0d of %0d timed holds ran", timed_holds, timed_holds_asked));
    if (tower_marks != tower_marks_asked)
      fail($sformatf("%0d of %0d TOWER_ERRORS marks were read", tower_marks, tower_marks_asked));
    if (test_name == "hold_bist" && (timed_holds == 0 || bist_timed_holds == 0))
      fail("the timed holds did not run");
    if ((test_name == "worst_latency" || test_name == "hold_bist") && tower_marks < 2)
      fail("the TOWER_ERRORS marks did not run");
  endtask

  task automatic readout_reset();
    $display("note: readout reset at cycle %0d", cycle);
    ro_reset_busy = 1'b1;
    ro_reset_request = 1'b1;
    wait (!ro_reset_busy);
    repeat (4) @(negedge clk_ro);
    $display("note: readout bus checked for %0d clk_ro cycles", ro_checked);
  endtask

  // bench-side actions, placed by decision count
  bit [3:0] action_done = 4'b0000;

  function automatic bit streams_apart();
    for (int s = 0; s < 3; s++)
      if (!last_accepted[s][31] || accepted_lasts[s] != accepted_lasts[0])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_actions();
    if (test_name == "axi_reset") begin
      if (!action_done[0] && decisions_seen >= action_decisions / 4) begin
        action_done[0] = 1'b1;
        axi_reset_during_read();
      end
      if (!action_done[1] && decisions_seen >= action_decisions / 2) begin
        action_done[1] = 1'b1;
        axi_reset_during_write();
      end
    end
    if (test_name == "readout" && !action_done[0] && decisions_seen >= action_decisions / 2) begin
      action_done[0] = 1'b1;
      readout_reset();
    end
    if (test_name == "hold_bist") begin
      if (!action_done[0] && decisions_seen >= action_decisions / 5) begin
        action_done[0] = 1'b1;
        running_checks();
      end
      // the hold is requested early in a tower event that ends close to T + 40,
      // so the pending hold must not slow the tower stream
      if (!action_done[1] && decisions_seen >= 2 * action_decisions / 5 && streams_apart()
          && event_words[2] >= 1 && event_words[2] <= 8) begin
        action_done[1] = 1'b1;
        hold_and_bist();
      end
      if (!action_done[1] && decisions_seen >= 4 * action_decisions / 5) begin
        action_done[1] = 1'b1;
        $display("note: the streams never stood apart early in a tower event; holding anyway");
        hold_and_bist();
      end
    end
  endtask

  // end of run
  task automatic check_counters();
    read_value(EVENTS, 32'(decisions_since_reset), "EVENTS");
    read_value(TRIGGERS, 32'(triggers_since_reset), "TRIGGERS");
    read_value(OVERFLOWS, 32'(overflows_since_reset), "OVERFLOWS");
    read_value(REALIGNS, 32'(realigns_since_reset), "REALIGNS");
    if (fits_unknown)
      $display("note: FITS not compared, a decision after the reset had no known fit count");
    else
      read_value(FITS, 32'(fits_since_reset), "FITS against fits.hex");
  endtask

  task automatic workload_figures();
    logic [31:0] fits;
    real interval;
    read_expect(FITS, OKAY, "FITS", fits);
    if (decisions_seen <= STEADY_SKIP + 1 || fitted_since_reset == 0) begin
      fail("too few decisions for the workload figures");
      return;
    end
    interval = real'(last_decision_cycle - first_steady_cycle) / real'(decisions_seen - STEADY_SKIP - 1);
    $display("FIGURE event_interval_cycles %0.2f", interval);
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE fits_per_event %0.2f", real'(fits) / real'(fitted_since_reset));
  endtask

  task automatic end_checks();
    if (expect_index < expect_count)
      fail($sformatf("%0d decisions seen, %0d expected", decisions_seen, expect_decisions));
    if (test_name == "commit") begin
      if (commits_started == 0)
        fail("commit run without a commit action");
      else if (commit_refusals == 0)
        fail("no holding write met COMMIT_BUSY");
      if (timed_commits == 0 || timed_commits != timed_commits_asked || commit_writes_done != commit_write_requests)
        fail("the timed commits did not run");
      if (phased_commits == 0 || phased_commits != phased_commits_asked)
        fail("the commit ahead of a waiting event did not run");
      config_write({16'(CONTROL), 32'h1}, "final commit");
      readback_registers("final commit readback");
    end
    if (test_name == "axi_reset" && !(action_done[0] && action_done[1]))
      fail("the AXI resets did not run");
    if (test_name == "readout" && !action_done[0])
      fail("the readout reset did not run");
    if (test_name == "hold_bist" && !(action_done[0] && action_done[1] && marker_holds > 0))
      fail("the holds did not run");
    if (test_name == "core_reset" && core_resets == 0)
      fail("the core reset action did not run");
    if (test_name == "burst") begin
      $display("note: downstream stream up to %0d events ahead, %0d cycles stalled with %0d or more queued",
               max_lead, full_stalls, DESCRIPTOR_DEPTH);
      if (max_lead < DESCRIPTOR_DEPTH)
        fail($sformatf("the downstream stream never ran %0d events ahead", DESCRIPTOR_DEPTH));
      else if (full_stalls == 0)
        fail($sformatf("hit_dn_ready never dropped with %0d events queued", DESCRIPTOR_DEPTH));
    end
    check_counters();
    control_end_checks();
    if (test_name == "workload")
      workload_figures();
    if (test_name == "axi_reset" && !core_reset_access_done) begin
      wait_quiet();
      core_reset_sweep();
    end
    $display("%0d decisions, %0d without a latency match, max latency %0d cycles, %0d readout cycles checked",
             decisions_seen, unmatched_latency, max_latency, ro_checked);
    $display("%0d full events at least %0d cycles after the previous event", full_spaced_events, FULL_EVENT_SPACING);
  endtask

  // commit_realign run: the case's events A, B and C once for each commit point, each time after a
  // core reset. Word cycles come from the case files, counted from B's first word (cycle c), and B's
  // words may move to the downstream stream at the same cycles. Events are indexed 0 for the word
  // dropped after the reset, then 1 for A, 2 for B and 3 for C.
  localparam int REALIGN_WORDS = 128;
  localparam int REALIGN_BEFORE = -60;
  localparam int REALIGN_AFTER = 150;
  localparam int REALIGN_STEP = 10;
  localparam int REALIGN_LAST = 120;
  localparam int REALIGN_MARGIN = 8;
  localparam int REALIGN_DRAIN = 200;
  string carrier_names [2] = '{"upstream", "downstream"};

  int case_size [3] = '{default: 0};
  int case_offset [3][REALIGN_WORDS];
  logic [31:0] case_word [3][REALIGN_WORDS];
  int case_event [3][REALIGN_WORDS];
  int realign_start = 0;

  int plan_size [3] = '{default: 0};
  int plan_cycle [3][REALIGN_WORDS];
  logic [31:0] plan_word [3][REALIGN_WORDS];
  int plan_event [3][REALIGN_WORDS];
  int first_taken [2][4];
  int last_taken [2][4];
  string late_text = "";
  int realign_taken = 0;
  logic [1:0] realign_response = OKAY;

  function automatic bit read_realign_case();
    logic [39:0] entry;
    logic [7:0] numbers [3][4];
    int time_now;
    int events;
    int c_file;
    c_file = -1;
    for (int s = 0; s < 3; s++) begin
      time_now = -1;
      events = 0;
      for (int i = 0; i < stream_count[s]; i++) begin
        entry = stream_entry(s, i);
        if (entry[39:32] == 8'hFE || case_size[s] == REALIGN_WORDS) begin
          fail($sformatf("commit_realign: stream %0d holds a scenario action or more than %0d words", s,
                         REALIGN_WORDS));
          return 1'b0;
        end
        time_now += int'(entry[39:32]) + 1;
        case_offset[s][case_size[s]] = time_now;
        case_word[s][case_size[s]] = entry[31:0];
        case_event[s][case_size[s]] = (s > 0 && events >= 2) ? events + 1 : events;
        if (s == 0 && events == 2 && c_file < 0)
          c_file = time_now;
        if (entry[31]) begin
          numbers[s][case_event[s][case_size[s]]] = (s == 2) ? entry[23:16] : entry[7:0];
          events++;
        end
        case_size[s]++;
      end
      if (events != (s == 0 ? 4 : 3)) begin
        fail($sformatf("commit_realign: stream %0d holds %0d events, expected %0d", s, events, s == 0 ? 4 : 3));
        return 1'b0;
      end
    end

    // A and C on every stream, B = A + 1 and C = A + 2 on the upstream one only
    if (numbers[1][1] != numbers[0][1] || numbers[2][1] != numbers[0][1] || numbers[1][3] != numbers[0][3]
        || numbers[2][3] != numbers[0][3] || numbers[0][2] != numbers[0][1] + 8'd1
        || numbers[0][3] != numbers[0][1] + 8'd2) begin
      fail("commit_realign: the case's event numbers are not A, A + 1 and A + 2");
      return 1'b0;
    end
    if (expect_count != 4 || !expect_list[2][41] || expect_list[2][21] == expect_list[3][21]) begin
      fail("commit_realign: expect.hex must hold A, B, C with the old settings and C with the new ones");
      return 1'b0;
    end
    if (post_cfg_count == 0 || commit_count < 2 || commit_list[commit_count - 1] != {16'(CONTROL), 32'h1}) begin
      fail("commit_realign: post_cfg.hex or commit.hex missing, or commit.hex does not end with its COMMIT");
      return 1'b0;
    end

    for (int s = 0; s < 3; s++)
      for (int i = 0; i < case_size[s]; i++) begin
        case_offset[s][i] -= c_file;
        if (-case_offset[s][i] > realign_start)
          realign_start = -case_offset[s][i];
      end
    return 1'b1;
  endfunction

  function automatic void plan_point(input int c, input int carrier);
    int target;
    int k;
    for (int s = 0; s < 3; s++)
      plan_size[s] = 0;
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < case_size[s]; i++) begin
        target = (s == 0 && case_event[s][i] == 2) ? carrier : s;
        k = plan_size[target];
        plan_cycle[target][k] = c + case_offset[s][i];
        plan_word[target][k] = case_word[s][i];
        plan_event[target][k] = case_event[s][i];
        plan_size[target]++;
      end

    // B's words go between A's and C's on the downstream stream
    for (int i = 1; i < plan_size[carrier]; i++)
      for (int j = i; j > 0 && plan_cycle[carrier][j] < plan_cycle[carrier][j - 1]; j--) begin
        plan_cycle[carrier][j] ^= plan_cycle[carrier][j - 1];
        plan_cycle[carrier][j - 1] ^= plan_cycle[carrier][j];
        plan_cycle[carrier][j] ^= plan_cycle[carrier][j - 1];
        plan_word[carrier][j] ^= plan_word[carrier][j - 1];
        plan_word[carrier][j - 1] ^= plan_word[carrier][j];
        plan_word[carrier][j] ^= plan_word[carrier][j - 1];
        plan_event[carrier][j] ^= plan_event[carrier][j - 1];
        plan_event[carrier][j - 1] ^= plan_event[carrier][j];
        plan_event[carrier][j] ^= plan_event[carrier][j - 1];
      end

    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 4; e++) begin
        first_taken[s][e] = -1;
        last_taken[s][e] = -1;
      end
    late_text = "";
  endfunction

  // each word is offered from its cycle; A, B and C must be taken exactly then
  task automatic drive_plan(input int s);
    int event_index;
    for (int i = 0; i < plan_size[s]; i++) begin
      while (cycle < plan_cycle[s][i])
        @(negedge clk_core);
      source_data[s] = plan_word[s][i];
      source_valid[s] = 1'b1;
      while (!source_ready[s])
        @(negedge clk_core);
      event_index = plan_event[s][i];
      if (event_index > 0 && cycle != plan_cycle[s][i] && late_text == "")
        late_text = $sformatf("; a word of event %0d on stream %0d was taken at cycle %0d, %0d late", event_index, s,
                              cycle, cycle - plan_cycle[s][i]);
      if (s < 2 && first_taken[s][event_index] < 0)
        first_taken[s][event_index] = cycle;
      if (s < 2 && plan_word[s][i][31])
        last_taken[s][event_index] = cycle;
      progress_cycle = cycle;
      @(negedge clk_core);
      source_valid[s] = 1'b0;
    end
  endtask

  // c is placed on the AXI phase, so the write is raised where awready is high
  task automatic realign_commit(input int target);
    while (cycle < target - 12)
      @(negedge clk_core);
    axi_align();
    while (cycle + 1 < target)
      axi_tick();
    axi_write(CONTROL, 32'h1, 4'hF, realign_response);
    realign_taken = int'(write_address_cycle);
  endtask

  task automatic realign_point(input int offset, input int carrier, output bit passed);
    logic [31:0] status;
    logic [39:0] word;
    logic [39:0] seen [4];
    int seen_at [4];
    int order [$];
    bit old_epoch;
    bit new_epoch;
    bit new_required;
    int c;
    int ready_cycle;
    int t_a;
    int t_c;
    int c_first;
    int index;
    logic [7:0] distance;
    string problems;
    string c_text;
    string c_expected;

    // old settings applied, new ones held
    problems = "";
    plain_core_reset();
    replay_post_cfg();
    for (int i = 0; i < commit_count - 1; i++) begin
      write_expect(commit_list[i][44:32], commit_list[i][31:0], 4'hF, OKAY, "commit.hex");
      note_write(commit_list[i][47:32], commit_list[i][31:0], 4'hF);
    end
    read_expect(STATUS, OKAY, "STATUS ahead of a commit point", status);
    old_epoch = status[2];
    if (status[COMMIT_BUSY] || !old_epoch)
      problems = {problems, $sformatf("; STATUS %h after the first commit, expected EPOCH 1, COMMIT_BUSY 0", status)};

    // c such that an address offered at c + offset meets awready, which an idle slave raises every fourth cycle
    axi_align();
    while (!axi_awready)
      axi_tick();
    ready_cycle = cycle;
    c = cycle + REALIGN_MARGIN + realign_start;
    c += ((ready_cycle + 1 - offset - c) % 4 + 4) % 4;
    plan_point(c, carrier);
    realign_seen.delete();
    fork
      drive_plan(0);
      drive_plan(1);
      drive_plan(2);
      realign_commit(c + offset);
    join

    t_a = last_taken[0][1] > last_taken[1][1] ? last_taken[0][1] : last_taken[1][1];
    t_c = last_taken[0][3] > last_taken[1][3] ? last_taken[0][3] : last_taken[1][3];
    c_first = first_taken[0][3] < first_taken[1][3] ? first_taken[0][3] : first_taken[1][3];
    while (cycle < t_c + LATENCY_LIMIT + 4 || (realign_seen.size() < 3 && cycle < t_c + REALIGN_DRAIN))
      @(negedge clk_core);
    wait_status(COMMIT_BUSY, 1'b0, "commit point");
    read_expect(STATUS, OKAY, "STATUS after a commit point", status);
    new_epoch = status[2];

    // decisions by event
    for (int e = 0; e < 4; e++)
      seen_at[e] = -1;
    foreach (realign_seen[i]) begin
      word = realign_seen[i][39:0];
      distance = word[39:32] - expect_list[0][39:32];
      index = int'(distance) + 1;
      if (index < 1 || index > 3 || seen_at[index] >= 0) begin
        problems = {problems, $sformatf("; unexpected decision %h at cycle %0d", word, realign_seen[i][71:40])};
        continue;
      end
      seen[index] = word;
      seen_at[index] = int'(realign_seen[i][71:40]);
      order.push_back(index);
    end
    if (order.size() == 3 && !(order[0] == 1 && order[1] == 2 && order[2] == 3))
      problems = {problems, $sformatf("; decisions in the order %0d, %0d, %0d of A, B, C", order[0], order[1], order[2])};

    // A with the old settings, before c
    if (seen_at[1] < 0)
      problems = {problems, "; no decision for A"};
    else if (seen[1] != expect_list[0][39:0] || seen_at[1] >= c || seen_at[1] - t_a > LATENCY_LIMIT)
      problems = {problems, $sformatf("; A decided %h at c %s %0d (T + %0d), expected %h before c", seen[1],
                                      seen_at[1] < c ? "-" : "+", seen_at[1] < c ? c - seen_at[1] : seen_at[1] - c,
                                      seen_at[1] - t_a, expect_list[0][39:0])};

    // B discarded, either epoch
    if (seen_at[2] < 0)
      problems = {problems, "; no decision for B"};
    else if (((seen[2] ^ expect_list[1][39:0]) & ~(40'h1 << 21)) != '0)
      problems = {problems, $sformatf("; B decided %h, expected realign %h with either epoch", seen[2],
                                      expect_list[1][39:0])};

    // C fitted by T + 76, with the epoch of the set that its word shows
    new_required = realign_taken < c_first;
    if (new_required)
      c_expected = $sformatf("fitted by T + %0d with the new epoch %0d, word %h", LATENCY_LIMIT, !old_epoch,
                             expect_list[3][39:0]);
    else
      c_expected = $sformatf("fitted by T + %0d, word %h with the old epoch or %h with the new one", LATENCY_LIMIT,
                             expect_list[2][39:0], expect_list[3][39:0]);
    if (seen_at[3] < 0) begin
      c_text = $sformatf("no decision for C by T + %0d", cycle - t_c);
      problems = {problems, $sformatf("; %s, expected C %s", c_text, c_expected)};
    end else begin
      c_text = $sformatf("C decided at T + %0d with overflow %0d, realign %0d, epoch %0d, word %h", seen_at[3] - t_c,
                         seen[3][25], seen[3][24], seen[3][21], seen[3]);
      if (seen[3][25] || seen[3][24] || seen_at[3] - t_c > LATENCY_LIMIT || (new_required && seen[3][21] == old_epoch)
          || seen[3] != (seen[3][21] == old_epoch ? expect_list[2][39:0] : expect_list[3][39:0]))
        problems = {problems, $sformatf("; %s, expected %s", c_text, c_expected)};
    end

    if (new_epoch == old_epoch)
      problems = {problems, $sformatf("; STATUS.EPOCH %0d after the commit, expected %0d", new_epoch, !old_epoch)};
    if (realign_response != OKAY)
      problems = {problems, $sformatf("; COMMIT answered %s", response_name(realign_response))};
    if (realign_taken != c + offset)
      problems = {problems, $sformatf("; commit address taken at c + %0d, not c + %0d", realign_taken - c, offset)};
    problems = {problems, late_text};

    $display("note: d = %0d, B on the %s stream: A at c - %0d, B %h at its last word + %0d, %s; STATUS.EPOCH %0d to %0d",
             offset, carrier_names[carrier], c - seen_at[1], seen[2], seen_at[2] - last_taken[carrier][2], c_text,
             old_epoch, new_epoch);
    passed = problems == "";
    if (!passed)
      fail($sformatf("d = %0d, B on the %s stream%s", offset, carrier_names[carrier], problems));
  endtask

  task automatic commit_realign_run();
    int offsets [$];
    int failed;
    int points;
    bit passed;
    if (!read_realign_case())
      return;
    offsets.push_back(REALIGN_BEFORE);
    for (int offset = 0; offset <= REALIGN_LAST; offset += REALIGN_STEP)
      offsets.push_back(offset);
    offsets.push_back(REALIGN_AFTER);

    // every point is reported, so the failure limit allows one line for each
    failure_limit += 2 * offsets.size();
    failed = 0;
    points = 0;
    for (int carrier = 0; carrier < 2; carrier++)
      foreach (offsets[i]) begin
        realign_point(offsets[i], carrier, passed);
        points++;
        if (!passed)
          failed++;
      end
    $display("note: commit_realign: %0d of %0d commit points failed", failed, points);
  endtask

  // main sequence
  initial begin
    logic [31:0] data;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      test_name = case_name;
    if (!$value$plusargs("max_failures=%d", failure_limit))
      failure_limit = MAX_FAILURES;
    case_dir = {"tests/cases/", case_name, "/"};
    case (test_name)
      "workload", "random", "burst", "worst_latency", "upstream_tracks", "empty_plane", "commit", "core_reset",
      "axi_reset", "readout", "hold_bist", "map_edges", "commit_realign": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    load_case();
    choose_attack_words();

    repeat (16) @(negedge clk_core);
    while (!clk_axi)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (8) axi_tick();
    progress_cycle = cycle;
    monitor_on = 1'b1;

    read_value(ID, ID_VALUE, "ID after reset");
    if (test_name == "axi_reset")
      coefficient_strobes();
    replay_cfg();
    read_expect(STATUS, OKAY, "STATUS after cfg.hex", data);
    $display("note: STATUS after cfg.hex %h", data);
    readback_registers("cfg.hex readback");
    if (test_name == "axi_reset")
      register_map_checks();
    if (test_name == "commit_realign") begin
      commit_realign_run();
      finish_run();
    end

    @(negedge clk_core);
    $display("note: traffic starts at cycle %0d", cycle);
    source_go = 3'b111;
    forever begin
      @(negedge clk_core);
      if (commit_requests > commits_started)
        commit_group();
      if (hold_requests > marker_holds)
        marker_hold();
      if (bounded_hold_kinds.size() != 0)
        bounded_hold(bounded_hold_kinds.pop_front());
      if (partial_hold_requests > partial_holds)
        partial_tower_hold();
      if (phase_arrivals == 3)
        phase_release();
      if (timed_hold_actions.size() != 0)
        timed_hold(timed_hold_actions.pop_front());
      if (tower_mark_actions.size() != 0)
        tower_error_mark(tower_mark_actions.pop_front());
      if (commit_write_requests > commit_writes_done)
        commit_writes();
      if (timed_commit_actions.size() != 0)
        timed_commit(timed_commit_actions.pop_front());
      if (phased_commit_actions.size() != 0)
        phased_commit(phased_commit_actions.pop_front());
      if (source_at_marker != 3'b000 && (source_at_marker | source_done) == 3'b111)
        marker_core_reset();
      test_actions();
      if (source_done == 3'b111 && expect_index >= expect_count)
        break;
      // decisions that never come are counted by the end checks, which still run
      if (source_done == 3'b111 && cycle - progress_cycle > DRAIN_LIMIT)
        break;
    end
    repeat (QUIET_CYCLES) @(negedge clk_core);
    end_checks();
    finish_run();
  end

endmodule
