module mmt_descriptor_fifo #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entries [16];
  logic [3:0]       write_index;
  logic [3:0]       read_index;
  logic [4:0]       count;

  assign head_valid = count != 5'd0;
  assign head_data  = entries[read_index];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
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
