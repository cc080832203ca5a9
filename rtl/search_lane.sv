module search_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         vertical,
  input  logic         horizontal,
  input  logic         first,
  input  logic         last,
  input  logic [63:0]  current_copy,
  input  logic [63:0]  chain_in,
  input  logic [127:0] span,
  input  logic [15:0]  span_valid,
  output logic [63:0]  chain_out,
  output logic [13:0]  result_sad,
  output logic [6:0]   result_count
);

  logic [63:0]     current_q;
  logic [63:0]     reference;
  logic [7:0]      valid;
  logic [7:0][7:0] difference;
  logic [7:0]      greater;
  logic [3:0]      valid_count;
  logic [7:0][7:0] difference_q;
  logic [7:0]      greater_q;
  logic [3:0]      valid_count_q;
  logic [9:0]      low_sum_q;
  logic [9:0]      high_sum_q;
  logic [3:0]      row_count_q;
  logic [10:0]     row_sum;
  logic [13:0]     sad_next;
  logic [6:0]      count_next;
  logic [13:0]     sad_q;
  logic [6:0]      count_q;
  logic [13:0]     result_sad_q;
  logic [6:0]      result_count_q;

  // current row, passed down the lanes in the vertical pass
  always_ff @(posedge clk) begin
    if (vertical && (LANE != 0)) begin
      current_q <= chain_in;
    end else begin
      current_q <= current_copy;
    end
  end

  assign chain_out = current_q;

  // reference row of this lane's candidate
  assign reference = horizontal ? span[8 * LANE +: 64] : span[63:0];
  assign valid = horizontal ? span_valid[LANE +: 8] : span_valid[7:0];

  // |a - b| is taken as the magnitude below plus the carry, which the adder tree adds back
  for (genvar i = 0; i < 8; i++) begin : g_pixel
    logic [8:0] sum;

    assign sum = {1'b0, current_q[8 * i +: 8]} + {1'b0, ~reference[8 * i +: 8]};
    assign difference[i] = (sum[8] ? sum[7:0] : ~sum[7:0]) & {8{valid[i]}};
    assign greater[i] = sum[8] & valid[i];
  end

  assign valid_count = 4'(valid[0]) + 4'(valid[1]) + 4'(valid[2]) + 4'(valid[3])
                     + 4'(valid[4]) + 4'(valid[5]) + 4'(valid[6]) + 4'(valid[7]);

  // absolute differences
  always_ff @(posedge clk) begin
    difference_q <= difference;
    greater_q <= greater;
    valid_count_q <= valid_count;
  end

  // adder tree, first half
  always_ff @(posedge clk) begin
    low_sum_q <= 10'(difference_q[0]) + 10'(difference_q[1]) + 10'(difference_q[2]) + 10'(difference_q[3])
               + 10'(greater_q[0]) + 10'(greater_q[1]) + 10'(greater_q[2]) + 10'(greater_q[3]);
    high_sum_q <= 10'(difference_q[4]) + 10'(difference_q[5]) + 10'(difference_q[6]) + 10'(difference_q[7])
                + 10'(greater_q[4]) + 10'(greater_q[5]) + 10'(greater_q[6]) + 10'(greater_q[7]);
    row_count_q <= valid_count_q;
  end

  // adder tree, second half, and accumulator
  assign row_sum = 11'(low_sum_q) + 11'(high_sum_q);
  assign sad_next = (first ? 14'd0 : sad_q) + 14'(row_sum);
  assign count_next = (first ? 7'd0 : count_q) + 7'(row_count_q);

  always_ff @(posedge clk) begin
    sad_q <= sad_next;
    count_q <= count_next;
  end

  always_ff @(posedge clk) begin
    if (last) begin
      result_sad_q <= sad_next;
      result_count_q <= count_next;
    end
  end

  assign result_sad = result_sad_q;
  assign result_count = result_count_q;

endmodule
