module search_buffer (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        load_forward,
  input  logic        load_backward,
  input  logic        load_buffer,
  input  logic [2:0]  load_row,
  input  logic [63:0] forward_data,
  input  logic [63:0] backward_data,
  input  logic        read_backward,
  input  logic        read_buffer,
  input  logic [2:0]  read_row,
  output logic [63:0] read_data
);

  logic [63:0] row_data [2][2][8];

  // one gate per stored row, since each row is written once per block
  // the gates take the free clock with the search enable folded in, so that no gate sits behind another in the tree
  for (genvar d = 0; d < 2; d++) begin : g_direction
    for (genvar s = 0; s < 2; s++) begin : g_buffer
      for (genvar r = 0; r < 8; r++) begin : g_row
        logic        row_enable;
        logic        row_clk;
        logic [63:0] stored_q;

        assign row_enable = clock_enable
                          & ((d == 0) ? load_forward : load_backward)
                          & (load_buffer == s[0])
                          & (load_row == r[2:0]);

        clock_gate u_row_gate (
          .clk(clk),
          .enable(row_enable),
          .test_enable(test_enable),
          .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
          stored_q <= (d == 0) ? forward_data : backward_data;
        end

        assign row_data[d][s][r] = stored_q;
      end
    end
  end

  assign read_data = row_data[read_backward][read_buffer][read_row];

endmodule
