module search_group #(
  parameter int GROUP = 0,
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic [127:0]           span_next,
  input  logic [15:0]            span_valid_next,
  input  logic [63:0]            current_next,
  input  logic                   vertical,
  input  logic                   horizontal,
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

  always_ff @(posedge clk) begin
    span_copy_q <= span_next;
    span_valid_copy_q <= span_valid_next;
    current_copy_q <= current_next;
  end

  assign chain[0] = chain_in;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    search_lane #(
      .LANE(GROUP * LANES + k)
    ) u_lane (
      .clk(clk),
      .vertical(vertical),
      .horizontal(horizontal),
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
