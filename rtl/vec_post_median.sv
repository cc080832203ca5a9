module vec_post_median #(
  parameter int WIDTH = 6
) (
  input  logic                    clk,
  input  logic [9*WIDTH-1:0]      values,
  output logic signed [WIDTH-1:0] median
);

  // exchange network of nineteen pairs; the first of a pair takes the smaller value
  function automatic int pair_low(input int p);
    case (p)
      0: pair_low = 1;
      1: pair_low = 4;
      2: pair_low = 7;
      3: pair_low = 0;
      4: pair_low = 3;
      5: pair_low = 6;
      6: pair_low = 1;
      7: pair_low = 4;
      8: pair_low = 7;
      9: pair_low = 0;
      10: pair_low = 5;
      11: pair_low = 4;
      12: pair_low = 3;
      13: pair_low = 1;
      14: pair_low = 2;
      15: pair_low = 4;
      16: pair_low = 4;
      17: pair_low = 6;
      18: pair_low = 4;
      default: pair_low = 0;
    endcase
  endfunction

  function automatic int pair_high(input int p);
    case (p)
      0: pair_high = 2;
      1: pair_high = 5;
      2: pair_high = 8;
      3: pair_high = 1;
      4: pair_high = 4;
      5: pair_high = 7;
      6: pair_high = 2;
      7: pair_high = 5;
      8: pair_high = 8;
      9: pair_high = 3;
      10: pair_high = 8;
      11: pair_high = 7;
      12: pair_high = 6;
      13: pair_high = 4;
      14: pair_high = 5;
      15: pair_high = 7;
      16: pair_high = 2;
      17: pair_high = 4;
      18: pair_high = 2;
      default: pair_high = 0;
    endcase
  endfunction

  logic signed [WIDTH-1:0] first [9];
  logic signed [WIDTH-1:0] second [9];
  logic signed [WIDTH-1:0] third [9];
  logic signed [WIDTH-1:0] first_q [9];
  logic signed [WIDTH-1:0] second_q [9];
  logic signed [WIDTH-1:0] third_q [9];
  logic signed [WIDTH-1:0] low [3];
  logic signed [WIDTH-1:0] high [3];

  // three layers per stage
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      first[i] = values[i*WIDTH +: WIDTH];
    end
    for (int p = 0; p < 9; p++) begin
      low[0] = (first[pair_low(p)] > first[pair_high(p)]) ? first[pair_high(p)] : first[pair_low(p)];
      high[0] = (first[pair_low(p)] > first[pair_high(p)]) ? first[pair_low(p)] : first[pair_high(p)];
      first[pair_low(p)] = low[0];
      first[pair_high(p)] = high[0];
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      second[i] = first_q[i];
    end
    for (int p = 9; p < 16; p++) begin
      low[1] = (second[pair_low(p)] > second[pair_high(p)]) ? second[pair_high(p)] : second[pair_low(p)];
      high[1] = (second[pair_low(p)] > second[pair_high(p)]) ? second[pair_low(p)] : second[pair_high(p)];
      second[pair_low(p)] = low[1];
      second[pair_high(p)] = high[1];
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      third[i] = second_q[i];
    end
    for (int p = 16; p < 19; p++) begin
      low[2] = (third[pair_low(p)] > third[pair_high(p)]) ? third[pair_high(p)] : third[pair_low(p)];
      high[2] = (third[pair_low(p)] > third[pair_high(p)]) ? third[pair_low(p)] : third[pair_high(p)];
      third[pair_low(p)] = low[2];
      third[pair_high(p)] = high[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      first_q[i] <= first[i];
      second_q[i] <= second[i];
      third_q[i] <= third[i];
    end
  end

  assign median = third_q[4];

endmodule
