module mmt_enumerator #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fit_start,
  input  logic [8:0]           fit_tag,
  input  logic [7:0]           fit_up_counts,
  input  logic [11:0]          fit_dn_counts,
  input  logic [3:0]           fit_issue_up,
  input  logic [5:0]           fit_issue_dn,
  output logic                 fit_ready,
  output logic                 issue_active,
  output logic                 issue_side,
  output logic                 issue_first,
  output logic                 issue_last,
  output logic [8:0]           issue_tag,
  output logic [3:0]           issue_present,
  output logic                 side_switch,
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES*8-1:0]   lane_digits,
  output logic [3:0]           fits_inc
);

  // mixed-radix digits of a small number
  // Plane 3 is the least significant digit. Bit 8 is set when the number
  // reaches the product of the radices.
  function automatic logic [8:0] radix_digits(input logic [3:0] number, input logic [11:0] radix);
    logic [3:0] rest;
    logic [7:0] digits;
    rest = number;
    digits = '0;
    for (int p = 3; p >= 0; p--) begin
      case (radix[3*p +: 3])
        3'd2: begin
          digits[2*p +: 2] = {1'b0, rest[0]};
          rest = {1'b0, rest[3:1]};
        end
        3'd3: begin
          digits[2*p +: 2] = 2'(rest % 4'd3);
          rest = rest / 4'd3;
        end
        3'd4: begin
          digits[2*p +: 2] = rest[1:0];
          rest = {2'b00, rest[3:2]};
        end
        default: begin
          digits[2*p +: 2] = 2'd0;
        end
      endcase
    end
    radix_digits = {rest != 4'd0, digits};
  endfunction

  // digit-wise sum of two mixed-radix numbers
  // Each digit's sum and wrap are formed for both carries in, so that the
  // carry only ripples through one select per digit.
  function automatic logic [8:0] radix_sum(input logic [7:0] augend, input logic [7:0] addend, input logic [11:0] radix);
    logic [2:0] plain;
    logic [2:0] raised;
    logic       wrap [2];
    logic [1:0] digit [2];
    logic       carry;
    logic [7:0] sum;
    carry = 1'b0;
    sum = '0;
    for (int p = 3; p >= 0; p--) begin
      plain = {1'b0, augend[2*p +: 2]} + {1'b0, addend[2*p +: 2]};
      raised = plain + 3'd1;
      wrap[0] = plain >= radix[3*p +: 3];
      wrap[1] = raised >= radix[3*p +: 3];
      digit[0] = wrap[0] ? 2'(plain - radix[3*p +: 3]) : plain[1:0];
      digit[1] = wrap[1] ? 2'(raised - radix[3*p +: 3]) : raised[1:0];
      sum[2*p +: 2] = carry ? digit[1] : digit[0];
      carry = carry ? wrap[1] : wrap[0];
    end
    radix_sum = {carry, sum};
  endfunction

  function automatic logic [11:0] up_radix(input logic [7:0] counts);
    for (int p = 0; p < 4; p++) begin
      up_radix[3*p +: 3] = counts[2*p +: 2] == 2'd0 ? 3'd1 : {1'b0, counts[2*p +: 2]};
    end
  endfunction

  function automatic logic [11:0] dn_radix(input logic [11:0] counts);
    for (int p = 0; p < 4; p++) begin
      dn_radix[3*p +: 3] = counts[3*p +: 3] == 3'd0 ? 3'd1 : counts[3*p +: 3];
    end
  endfunction

  logic        active;
  logic        side;
  logic        first;
  logic [5:0]  remaining;
  logic [8:0]  tag;
  logic [7:0]  up_counts;
  logic [11:0] dn_counts;
  logic [5:0]  dn_issue;
  logic        last_cycle;
  logic [11:0] radix;
  logic [11:0] up_start_radix;
  logic [11:0] dn_start_radix;
  logic [8:0]  up_step;
  logic [8:0]  dn_step;
  logic [8:0]  step;
  logic [3:0]  up_present;
  logic [3:0]  dn_present;

  logic        switch_next;

  assign last_cycle = remaining == 6'd1;
  assign fit_ready = !active || (side && last_cycle);

  assign radix = side ? dn_radix(dn_counts) : up_radix(up_counts);
  assign up_start_radix = up_radix(fit_up_counts);
  assign dn_start_radix = dn_radix(dn_counts);
  assign step = side ? dn_step : up_step;

  // Every register but active and the switch register is loaded for a start
  // in each cycle in which a start would be accepted, so that the late
  // fit_start drives two flip-flops only. While the enumerator is idle, every
  // user of its other outputs is gated by issue_active or lane_valid.

  // event operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      up_counts <= '0;
      dn_counts <= '0;
      dn_issue <= '0;
      up_step <= '0;
      dn_step <= '0;
    end else if (fit_ready) begin
      tag <= fit_tag;
      up_counts <= fit_up_counts;
      dn_counts <= fit_dn_counts;
      dn_issue <= fit_issue_dn;
      up_step <= radix_digits(4'(LANES), up_radix(fit_up_counts));
      dn_step <= radix_digits(4'(LANES), dn_radix(fit_dn_counts));
    end
  end

  // issue sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (fit_start) begin
      active <= 1'b1;
    end else if (fit_ready) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side <= 1'b0;
      first <= 1'b0;
      remaining <= '0;
    end else if (fit_ready) begin
      side <= 1'b0;
      first <= 1'b1;
      remaining <= {2'b00, fit_issue_up};
    end else if (!last_cycle) begin
      first <= 1'b0;
      remaining <= remaining - 6'd1;
    end else begin
      side <= 1'b1;
      first <= 1'b1;
      remaining <= dn_issue;
    end
  end

  // side switch register
  // The switch (active, upstream side, last cycle) is decoded one cycle
  // ahead into a flip-flop of its own, because it selects 528 hit table
  // registers and enables the hit table's gate copies, whose clock arrives
  // early. It equals active && !side && last_cycle in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_next <= 1'b0;
    end else if (fit_ready) begin
      switch_next <= fit_start && fit_issue_up == 4'd1;
    end else begin
      switch_next <= !side && remaining == 6'd2;
    end
  end

  assign side_switch = switch_next;

  // lane l starts at combination l and steps by LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0] digits;
    logic       valid;
    logic [8:0] up_start;
    logic [8:0] dn_start;
    logic [8:0] advanced;

    assign up_start = radix_digits(4'(l), up_start_radix);
    assign dn_start = radix_digits(4'(l), dn_start_radix);
    assign advanced = radix_sum(digits, step[7:0], radix);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        digits <= '0;
        valid <= 1'b0;
      end else if (fit_ready) begin
        digits <= up_start[7:0];
        valid <= !up_start[8];
      end else if (side_switch) begin
        digits <= dn_start[7:0];
        valid <= !dn_start[8];
      end else begin
        digits <= advanced[7:0];
        valid <= valid && !advanced[8] && !step[8];
      end
    end

    assign lane_valid[l] = active && valid;
    assign lane_digits[l*8 +: 8] = digits;
  end

  for (genvar p = 0; p < 4; p++) begin : g_present
    assign up_present[p] = up_counts[2*p +: 2] != 2'd0;
    assign dn_present[p] = dn_counts[3*p +: 3] != 3'd0;
  end

  assign issue_active = active;
  assign issue_side = side;
  assign issue_first = first;
  assign issue_last = last_cycle;
  assign issue_tag = tag;
  assign issue_present = side ? dn_present : up_present;

  // fits counter increment
  logic [3:0] issued;

  always_comb begin
    issued = '0;
    for (int l = 0; l < LANES; l++) begin
      issued = issued + {3'b000, lane_valid[l]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fits_inc <= '0;
    end else begin
      fits_inc <= issued;
    end
  end

endmodule
