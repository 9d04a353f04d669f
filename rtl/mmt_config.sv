module mmt_config (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          req_valid,
  input  logic          req_tag,
  input  logic          req_write,
  input  logic [10:0]   req_addr,
  input  logic [31:0]   req_wdata,
  input  logic [3:0]    req_wstrb,
  output logic          resp_tag,
  output logic [1:0]    resp_code,
  output logic [31:0]   resp_rdata,

  output logic [1199:0] coef_up,
  output logic [1199:0] coef_dn,
  output logic [1199:0] coef_next_up,
  output logic [1199:0] coef_next_dn,
  output logic [31:0]   cfg_up_window,
  output logic [31:0]   cfg_dn_window,
  output logic [11:0]   cfg_vertex_window,
  output logic [18:0]   cfg_chi2_cut,
  output logic [15:0]   cfg_map_row,
  output logic [15:0]   cfg_map_col,
  output logic [15:0]   cfg_kick_scale,
  output logic [9:0]    cfg_zcal,
  output logic [15:0]   cfg_tower_origin,
  output logic [3:0]    cfg_tower_shift,
  output logic [11:0]   cfg_mip_lo,
  output logic [11:0]   cfg_mip_hi,
  output logic          cfg_apply_all,
  output logic          cfg_epoch,
  output logic          commit_wait,
  output logic          commit_first,
  output logic          take_epoch,
  output logic          set_mismatch,

  input  logic [31:0]   a_applied_up_window,
  input  logic [31:0]   a_applied_dn_window,
  input  logic [11:0]   a_applied_vertex_window,
  input  logic [18:0]   a_applied_chi2_cut,
  input  logic          a_applied_epoch,
  input  logic [9:0]    b2_applied_zcal,
  input  logic [15:0]   b2_applied_tower_origin,
  input  logic [3:0]    b2_applied_tower_shift,
  input  logic [11:0]   b2_applied_mip_lo,
  input  logic [11:0]   b2_applied_mip_hi,
  input  logic          b2_applied_epoch,
  input  logic [15:0]   kick_applied_map_row,
  input  logic [15:0]   kick_applied_map_col,
  input  logic [15:0]   kick_applied_kick_scale,
  input  logic          kick_applied_epoch,

  input  logic [4:0]    up_old_count,
  input  logic [4:0]    dn_old_count,
  input  logic          block_idle,
  output logic          hold_req,
  output logic          hold_request,
  input  logic          held,
  input  logic          hold_pending,
  input  logic          bist_active,
  input  logic          bist_guard,
  input  logic          bist_hold,

  input  logic          events_inc,
  input  logic          triggers_inc,
  input  logic          overflows_inc,
  input  logic          realigns_inc,
  input  logic [2:0]    tower_errors_inc,
  input  logic          up_masked_inc,
  input  logic          dn_masked_inc,
  input  logic          up_excess_inc,
  input  logic          dn_excess_inc,
  input  logic [3:0]    fits_inc,

  output logic          mask_cfg_req,
  output logic          mask_cfg_we,
  output logic [7:0]    mask_cfg_addr,
  output logic [31:0]   mask_cfg_wdata,
  output logic [31:0]   mask_cfg_bm,
  input  logic [31:0]   mask_cfg_rdata,
  output logic          map_cfg_req,
  output logic          map_cfg_we,
  output logic [9:0]    map_cfg_addr,
  output logic [31:0]   map_cfg_wdata,
  output logic [31:0]   map_cfg_bm,
  input  logic [31:0]   map_cfg_rdata,
  output logic          cfg_mem_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4D4D_5401;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  // mask read data arrives 3 cycles after the request, map read data 5
  localparam int MASK_LATENCY = 3;
  localparam int MAP_LATENCY = 5;

  // used bits of the processing registers
  localparam logic [319:0] PROC_USED = {
    32'h0FFF_0FFF,
    32'h000F_FFFF,
    32'h0000_03FF,
    32'h0000_FFFF,
    32'h0007_1FFF,
    32'h0007_1FFF,
    32'h0007_FFFF,
    32'h0000_0FFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF
  };

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_EXEC,
    OP_MEMORY,
    OP_REPLY
  } op_state_t;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_COUNT,
    COMMIT_WAIT_POINT,
    COMMIT_WAIT_UNITS
  } commit_state_t;

  // request capture
  op_state_t   op_state;
  logic        op_tag;
  logic        op_write;
  logic [10:0] op_addr;
  logic [31:0] op_wdata;
  logic [3:0]  op_wstrb;
  logic        op_aborted;
  logic [2:0]  memory_wait;
  logic        memory_is_map;
  logic        new_request;
  logic        dropped;

  assign new_request = req_valid & (req_tag != resp_tag);
  assign dropped = op_aborted | ~req_valid;

  // address decode
  logic [5:0]  index;
  logic        in_control;
  logic        in_processing;
  logic        in_coefficients;
  logic        in_mask;
  logic        in_map;
  logic        coef_side;
  logic [5:0]  coef_word;
  logic        coef_valid;
  logic        processing_valid;
  logic [31:0] byte_mask;

  assign index = op_addr[5:0];
  assign in_control = (op_addr[10:6] == 5'b00000);
  assign in_processing = (op_addr[10:6] == 5'b00001);
  assign in_coefficients = (op_addr[10:7] == 4'b0001);
  assign in_mask = (op_addr[10:8] == 3'b001);
  assign in_map = op_addr[10];
  assign coef_side = op_addr[6];
  assign coef_word = op_addr[5:0];
  assign coef_valid = in_coefficients & (op_addr[5:3] < 3'd5);
  assign processing_valid = in_processing & (index < 6'd10);
  assign byte_mask = {{8{op_wstrb[3]}}, {8{op_wstrb[2]}}, {8{op_wstrb[1]}}, {8{op_wstrb[0]}}};

  // state
  commit_state_t commit_state;
  logic          commit_busy;
  logic          control_hold;
  logic [31:0]   counter [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [319:0]  proc_hold;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1199:0] coef_hold_up;
  logic [1199:0] coef_hold_dn;

  assign commit_busy = (commit_state != COMMIT_IDLE);
  assign hold_request = control_hold;
  assign hold_req = control_hold | bist_hold;

  // register read-back
  logic [31:0] read_value;
  logic        read_known;
  logic [31:0] status;
  logic [29:0] coef_read;

  assign status = {27'b0, bist_active, hold_pending, cfg_epoch, commit_busy, held};

  // A register read takes one cycle more than a write, which the AXI side
  // does not see. The coefficient word is picked first, by a one-hot select
  // decoded when the request is taken, and the register group second (timing).
  // The same select enables the coefficient holding registers' clock gates on
  // a write. It is loaded with op_addr, on the same condition and from the
  // same reset, so coef_pick_up[w] equals coef_valid & ~coef_side &
  // (coef_word == w) at every cycle, and coef_pick_dn[w] the same with
  // coef_side set.
  logic [39:0] coef_pick_up;
  logic [39:0] coef_pick_dn;
  logic [29:0] coef_gather;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_pick_up <= '0;
      coef_pick_dn <= '0;
    end else if (op_state == OP_IDLE && new_request) begin
      for (int w = 0; w < 40; w++) begin
        coef_pick_up[w] <= req_addr[10:7] == 4'b0001 && !req_addr[6] && req_addr[5:0] == 6'(w);
        coef_pick_dn[w] <= req_addr[10:7] == 4'b0001 && req_addr[6] && req_addr[5:0] == 6'(w);
      end
    end
  end

  always_comb begin
    coef_gather = '0;
    for (int w = 0; w < 40; w++) begin
      coef_gather = coef_gather | ({30{coef_pick_up[w]}} & coef_up[w * 30 +: 30]) | ({30{coef_pick_dn[w]}} & coef_dn[w * 30 +: 30]);
    end
  end

  always_ff @(posedge clk) begin
    coef_read <= coef_gather;
  end

  always_comb begin
    read_value = 32'b0;
    read_known = 1'b1;
    if (in_control) begin
      case (index)
        6'd0: read_value = ID_VALUE;
        6'd1: read_value = {30'b0, control_hold, 1'b0};
        6'd2: read_value = status;
        6'd4: read_value = counter[0];
        6'd5: read_value = counter[1];
        6'd6: read_value = counter[2];
        6'd7: read_value = counter[3];
        6'd8: read_value = counter[4];
        6'd9: read_value = counter[5];
        6'd10: read_value = counter[6];
        6'd11: read_value = counter[7];
        default: read_known = 1'b0;
      endcase
    end else if (in_processing) begin
      case (index)
        6'd0: read_value = a_applied_up_window;
        6'd1: read_value = a_applied_dn_window;
        6'd2: read_value = {20'b0, a_applied_vertex_window};
        6'd3: read_value = {13'b0, a_applied_chi2_cut};
        6'd4: read_value = {13'b0, kick_applied_map_row[15:13], 3'b0, kick_applied_map_row[12:0]};
        6'd5: read_value = {13'b0, kick_applied_map_col[15:13], 3'b0, kick_applied_map_col[12:0]};
        6'd6: read_value = {16'b0, kick_applied_kick_scale};
        6'd7: read_value = {22'b0, b2_applied_zcal};
        6'd8: read_value = {12'b0, b2_applied_tower_shift, b2_applied_tower_origin};
        6'd9: read_value = {4'b0, b2_applied_mip_hi, 4'b0, b2_applied_mip_lo};
        default: read_known = 1'b0;
      endcase
    end else if (coef_valid) begin
      read_value = {2'b0, coef_read};
    end else begin
      read_known = 1'b0;
    end
  end

  // access outcome
  logic        memory_allowed;
  logic        is_memory;
  logic        control_write;
  logic        commit_write;
  logic        holding_write;
  logic        readonly_write;
  logic [1:0]  exec_code;
  logic        exec_perform;

  assign memory_allowed = held & ~bist_guard;
  assign is_memory = in_mask | in_map;
  assign control_write = in_control & (index == 6'd1);
  assign commit_write = control_write & op_wstrb[0] & op_wdata[0];
  assign readonly_write = in_control & ((index == 6'd0) | (index == 6'd2) | ((index >= 6'd4) & (index <= 6'd11)));
  assign exec_perform = (op_state == OP_EXEC) & ~dropped;

  always_comb begin
    if (is_memory) begin
      exec_code = memory_allowed ? OKAY : SLVERR;
    end else if (!op_write) begin
      exec_code = read_known ? OKAY : DECERR;
    end else if (control_write) begin
      exec_code = (commit_write & commit_busy) ? SLVERR : OKAY;
    end else if (readonly_write) begin
      exec_code = SLVERR;
    end else if (processing_valid | coef_valid) begin
      exec_code = commit_busy ? SLVERR : OKAY;
    end else begin
      exec_code = DECERR;
    end
  end

  assign holding_write = exec_perform & op_write & (processing_valid | coef_valid) & ~commit_busy;

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
      op_tag <= 1'b0;
      op_write <= 1'b0;
      op_addr <= 11'b0;
      op_aborted <= 1'b0;
      memory_wait <= 3'b0;
      memory_is_map <= 1'b0;
      resp_tag <= 1'b0;
      resp_code <= OKAY;
      resp_rdata <= 32'b0;
      mask_cfg_req <= 1'b0;
      map_cfg_req <= 1'b0;
      cfg_mem_busy <= 1'b0;
    end else begin
      mask_cfg_req <= 1'b0;
      map_cfg_req <= 1'b0;
      if (op_state != OP_IDLE && !req_valid) begin
        op_aborted <= 1'b1;
      end
      case (op_state)
        OP_IDLE: begin
          if (new_request) begin
            op_state <= OP_EXEC;
            op_tag <= req_tag;
            op_write <= req_write;
            op_addr <= req_addr;
            op_aborted <= 1'b0;
          end
        end
        OP_EXEC: begin
          if (dropped) begin
            op_state <= OP_IDLE;
          end else if (!op_write && !is_memory) begin
            op_state <= OP_REPLY;
          end else if (is_memory && memory_allowed) begin
            op_state <= OP_MEMORY;
            mask_cfg_req <= in_mask;
            map_cfg_req <= in_map;
            memory_is_map <= in_map;
            memory_wait <= in_map ? 3'(MAP_LATENCY) : 3'(MASK_LATENCY);
            cfg_mem_busy <= 1'b1;
          end else begin
            op_state <= OP_IDLE;
            resp_tag <= op_tag;
            resp_code <= exec_code;
            resp_rdata <= 32'b0;
          end
        end
        OP_REPLY: begin
          op_state <= OP_IDLE;
          if (!dropped) begin
            resp_tag <= op_tag;
            resp_code <= exec_code;
            resp_rdata <= read_known ? read_value : 32'b0;
          end
        end
        OP_MEMORY: begin
          if (memory_wait != 3'd0) begin
            memory_wait <= memory_wait - 3'd1;
          end else begin
            op_state <= OP_IDLE;
            cfg_mem_busy <= 1'b0;
            if (!dropped) begin
              resp_tag <= op_tag;
              resp_code <= OKAY;
              if (op_write) begin
                resp_rdata <= 32'b0;
              end else if (memory_is_map) begin
                resp_rdata <= map_cfg_rdata;
              end else begin
                resp_rdata <= mask_cfg_rdata;
              end
            end
          end
        end
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_IDLE && new_request) begin
      op_wdata <= req_wdata;
      op_wstrb <= req_wstrb;
    end
  end

  // memory port to the strip mask and the map
  assign mask_cfg_we = op_write;
  assign mask_cfg_addr = op_addr[7:0];
  assign mask_cfg_wdata = op_wdata;
  assign mask_cfg_bm = byte_mask;
  assign map_cfg_we = op_write;
  assign map_cfg_addr = op_addr[9:0];
  assign map_cfg_wdata = op_wdata;
  assign map_cfg_bm = byte_mask;

  // control register and commit
  logic commit_start;
  logic units_on_epoch;

  assign commit_start = exec_perform & op_write & commit_write & ~commit_busy;
  assign units_on_epoch = (a_applied_epoch == cfg_epoch) & (b2_applied_epoch == cfg_epoch) & (kick_applied_epoch == cfg_epoch);
  // While a commit waits, the loaders load later events from the holding
  // registers and count the events that they hold with the old
  // coefficients. The new ones are applied once neither holds any.
  logic coef_apply;
  logic loaders_drained;
  logic apply_point;

  assign commit_wait     = commit_state == COMMIT_COUNT || commit_state == COMMIT_WAIT_POINT;
  assign commit_first    = commit_state == COMMIT_COUNT;
  assign loaders_drained = up_old_count == 5'd0 && dn_old_count == 5'd0;
  assign apply_point     = commit_state == COMMIT_WAIT_POINT && loaders_drained && !cfg_apply_all;
  assign coef_apply      = cfg_apply_all | (apply_point & ~block_idle);
  assign take_epoch      = cfg_epoch ^ apply_point;

  // Only a realign discard inside the commit leaves one loader with events of
  // the old coefficients where the other has none, and the event at the
  // heads then has halves of both sets.
  assign set_mismatch = commit_state == COMMIT_WAIT_POINT && ((up_old_count == 5'd0) != (dn_old_count == 5'd0));

  assign coef_next_up = coef_hold_up;
  assign coef_next_dn = coef_hold_dn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_hold <= 1'b0;
    end else if (exec_perform && op_write && control_write && op_wstrb[0] && !(commit_write && commit_busy)) begin
      control_hold <= op_wdata[1];
    end
  end

  // A commit that meets an idle block is applied everywhere at once;
  // otherwise it waits for the loaders' boundary. Either way the epoch
  // toggles once per commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      cfg_epoch <= 1'b0;
      cfg_apply_all <= 1'b0;
    end else begin
      cfg_apply_all <= 1'b0;
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_start) begin
            commit_state <= COMMIT_COUNT;
          end
        end
        COMMIT_COUNT: begin
          commit_state <= COMMIT_WAIT_POINT;
        end
        COMMIT_WAIT_POINT: begin
          if (cfg_apply_all) begin
            commit_state <= COMMIT_IDLE;
          end else if (block_idle) begin
            cfg_apply_all <= 1'b1;
            cfg_epoch <= ~cfg_epoch;
          end else if (loaders_drained) begin
            commit_state <= COMMIT_WAIT_UNITS;
            cfg_epoch <= ~cfg_epoch;
          end
        end
        COMMIT_WAIT_UNITS: begin
          if (cfg_apply_all || units_on_epoch) begin
            commit_state <= COMMIT_IDLE;
          end else if (block_idle) begin
            cfg_apply_all <= 1'b1;
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  // processing holding registers, one clock gate per used byte
  for (genvar r = 0; r < 10; r++) begin : g_proc
    for (genvar b = 0; b < 4; b++) begin : g_byte
      if (PROC_USED[r * 32 + b * 8 +: 8] != 8'b0) begin : g_used
        logic       gated_clk;
        logic [7:0] value;

        mmt_clock_gate u_gate (
          .clk         (clk),
          .enable      (holding_write & in_processing & (index == 6'(r)) & op_wstrb[b]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= 8'b0;
          end else begin
            value <= op_wdata[b * 8 +: 8] & PROC_USED[r * 32 + b * 8 +: 8];
          end
        end

        assign proc_hold[r * 32 + b * 8 +: 8] = value;
      end else begin : g_unused
        assign proc_hold[r * 32 + b * 8 +: 8] = 8'b0;
      end
    end
  end

  assign cfg_up_window = proc_hold[0 +: 32];
  assign cfg_dn_window = proc_hold[32 +: 32];
  assign cfg_vertex_window = proc_hold[64 +: 12];
  assign cfg_chi2_cut = proc_hold[96 +: 19];
  assign cfg_map_row = {proc_hold[128 + 16 +: 3], proc_hold[128 +: 13]};
  assign cfg_map_col = {proc_hold[160 + 16 +: 3], proc_hold[160 +: 13]};
  assign cfg_kick_scale = proc_hold[192 +: 16];
  assign cfg_zcal = proc_hold[224 +: 10];
  assign cfg_tower_origin = proc_hold[256 +: 16];
  assign cfg_tower_shift = proc_hold[256 + 16 +: 4];
  assign cfg_mip_lo = proc_hold[288 +: 12];
  assign cfg_mip_hi = proc_hold[288 + 16 +: 12];

  // coefficient holding registers, one clock gate per byte of a word
  // Each gate's enable takes the registered word select instead of decoding
  // op_addr: the decode ran 14 gates deep to 320 gates, and the gates' clock
  // arrives about 0.7 ns ahead of the registers that launch it, which left
  // their enables 0.36 ns short at the slow corner after clock tree synthesis.
  for (genvar side = 0; side < 2; side++) begin : g_coef_side
    for (genvar word = 0; word < 40; word++) begin : g_word
      for (genvar b = 0; b < 4; b++) begin : g_byte
        localparam int WIDTH = (b == 3) ? 6 : 8;
        logic             gated_clk;
        logic [WIDTH-1:0] value;

        mmt_clock_gate u_gate (
          .clk         (clk),
          .enable      (holding_write & (side == 0 ? coef_pick_up[word] : coef_pick_dn[word]) & op_wstrb[b]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else begin
            value <= op_wdata[b * 8 +: WIDTH];
          end
        end

        if (side == 0) begin : g_up
          assign coef_hold_up[word * 30 + b * 8 +: WIDTH] = value;
        end else begin : g_dn
          assign coef_hold_dn[word * 30 + b * 8 +: WIDTH] = value;
        end
      end
    end
  end

  // applied coefficients, one clock gate per set and side
  for (genvar set = 0; set < 5; set++) begin : g_coef_set
    logic           gated_clk;
    logic [239:0]   up_value;
    logic [239:0]   dn_value;

    mmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (coef_apply),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        up_value <= '0;
        dn_value <= '0;
      end else begin
        up_value <= coef_hold_up[set * 240 +: 240];
        dn_value <= coef_hold_dn[set * 240 +: 240];
      end
    end

    assign coef_up[set * 240 +: 240] = up_value;
    assign coef_dn[set * 240 +: 240] = dn_value;
  end

  // counters. The upper half only chooses between its value and its
  // increment, so that the carry does not ripple through 32 bits (timing).
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [3:0] step);
    logic        carry;
    logic [15:0] low;
    logic [15:0] high;
    carry = (&value[15:4]) && 5'(value[3:0]) + 5'(step) >= 5'd16;
    low = value[15:0] + 16'(step);
    high = carry ? value[31:16] + 16'd1 : value[31:16];
    return {high, low};
  endfunction

  logic       events_q;
  logic       triggers_q;
  logic       overflows_q;
  logic       realigns_q;
  logic [2:0] tower_errors_q;
  logic [1:0] masked_q;
  logic [1:0] excess_q;
  logic [3:0] fits_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= 1'b0;
      triggers_q <= 1'b0;
      overflows_q <= 1'b0;
      realigns_q <= 1'b0;
      tower_errors_q <= 3'b0;
      masked_q <= 2'b0;
      excess_q <= 2'b0;
      fits_q <= 4'b0;
    end else begin
      events_q <= events_inc;
      triggers_q <= triggers_inc;
      overflows_q <= overflows_inc;
      realigns_q <= realigns_inc;
      tower_errors_q <= tower_errors_inc;
      masked_q <= {1'b0, up_masked_inc} + {1'b0, dn_masked_inc};
      excess_q <= {1'b0, up_excess_inc} + {1'b0, dn_excess_inc};
      fits_q <= fits_inc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        counter[i] <= 32'b0;
      end
    end else begin
      counter[0] <= count_up(counter[0], {3'b0, events_q});
      counter[1] <= count_up(counter[1], {3'b0, triggers_q});
      counter[2] <= count_up(counter[2], {3'b0, overflows_q});
      counter[3] <= count_up(counter[3], {3'b0, realigns_q});
      counter[4] <= count_up(counter[4], {1'b0, tower_errors_q});
      counter[5] <= count_up(counter[5], {2'b0, masked_q});
      counter[6] <= count_up(counter[6], {2'b0, excess_q});
      counter[7] <= count_up(counter[7], fits_q);
    end
  end

endmodule
