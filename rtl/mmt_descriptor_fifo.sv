module mmt_descriptor_fifo #(
  parameter int WIDTH = 40,
  parameter int STAMP_MSB = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             stale_mark,
  input  logic             stale_half,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_stale,
  input  logic [4:0]       load_offset,
  output logic             load_valid,
  output logic [WIDTH-1:0] load_data
);

  logic [WIDTH-1:0] entries [16];
  logic [15:0]      stale;
  logic [3:0]       write_index;
  logic [3:0]       read_index;
  logic [4:0]       count;

  assign head_valid = count != 5'd0;
  assign head_data  = entries[read_index];
  assign head_stale = stale[read_index];

  // the event that the loader reads next, behind the parked ones
  assign load_valid = count > load_offset;
  assign load_data  = entries[read_index + load_offset[3:0]];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  // An entry whose stamp has the marked half is marked stale, so that a
  // stamp kept past a wrap of the cycle counter is never taken as new.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (push && write_index == 4'(i)) begin
        stale[i] <= 1'b0;
      end else if (stale_mark && entries[i][STAMP_MSB] == stale_half) begin
        stale[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      count       <= 5'd0;
    end else if (flush) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      count       <= 5'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

endmodule
