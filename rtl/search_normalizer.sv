module search_normalizer #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic [LANES-1:0][13:0]     result_sad,
  input  logic [LANES-1:0][6:0]      result_count,
  input  logic [$clog2(LANES)-1:0]   lane,
  output logic [7:0]                 mad,
  output logic                       counted
);

  logic [6:0]  count;
  logic [15:0] recip;
  logic [13:0] sad_q;
  logic [15:0] recip_q;
  logic        counted_q;
  logic [21:0] low_product_q;
  logic [21:0] high_product_q;
  logic        counted_product_q;
  logic [29:0] product;
  logic [7:0]  mad_q;
  logic        counted_mad_q;

  assign count = result_count[lane];

  recip_table u_recip (
    .count(count),
    .recip(recip)
  );

  // lane select and reciprocal
  always_ff @(posedge clk) begin
    sad_q <= result_sad[lane];
    recip_q <= recip;
    counted_q <= (count != '0);
  end

  // multiply, first half
  always_ff @(posedge clk) begin
    low_product_q <= 22'(sad_q) * 22'(recip_q[7:0]);
    high_product_q <= 22'(sad_q) * 22'(recip_q[15:8]);
    counted_product_q <= counted_q;
  end

  // multiply, second half; the product stays below 2^23 since sad <= 255 * count
  assign product = 30'(low_product_q) + {high_product_q, 8'd0};

  always_ff @(posedge clk) begin
    mad_q <= product[22:15];
    counted_mad_q <= counted_product_q;
  end

  assign mad = mad_q;
  assign counted = counted_mad_q;

endmodule
