module search_group #(
  parameter int GROUP = 0,
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   clock_enable,
  input  logic                   test_enable,
  input  logic                   rst_n,
  input  logic [127:0]           span_next,
  input  logic [15:0]            span_valid_next,
  input  logic [63:0]            current_next,
  input  logic                   vertical_next,
  input  logic                   horizontal_next,
  input  logic [LANES-1:0]       first,
  input  logic [LANES-1:0]       last,
  input  logic [63:0]            chain_in,
  output logic [63:0]            chain_out,
  output logic [LANES-1:0][13:0] result_sad,
  output logic [LANES-1:0][6:0]  result_count
);

  // local copies of the broadcast rows, placed at this group's lanes
  logic [127:0] span_copy_q;
  logic [15:0]  span_valid_copy_q;
  logic [63:0]  current_copy_q;
  logic [63:0]  chain [LANES+1];
  logic         vertical_q;
  logic         horizontal_q;

  always_ff @(posedge clk) begin
    span_copy_q <= span_next;
    span_valid_copy_q <= span_valid_next;
    current_copy_q <= current_next;
  end

  // The pass flags reach every pixel of every lane, so each group registers its own copy of them beside its lanes.
  // keep stops synthesis from merging the two groups' equal copies.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_q <= 1'b0;
      horizontal_q <= 1'b0;
    end else begin
      vertical_q <= vertical_next;
      horizontal_q <= horizontal_next;
    end
  end

  assign chain[0] = chain_in;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    search_lane #(
      .LANE(GROUP * LANES + k)
    ) u_lane (
      .clk(clk),
      .free_clk(free_clk),
      .clock_enable(clock_enable),
      .test_enable(test_enable),
      .vertical(vertical_q),
      .horizontal(horizontal_q),
      .first(first[k]),
      .last(last[k]),
      .current_copy(current_copy_q),
      .chain_in(chain[k]),
      .span(span_copy_q),
      .span_valid(span_valid_copy_q),
      .chain_out(chain[k + 1]),
      .result_sad(result_sad[k]),
      .result_count(result_count[k])
    );
  end

  assign chain_out = chain[LANES];

endmodule
