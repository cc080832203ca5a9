module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic first_q;
  logic second_q;

  // no reset pin on these two, so assertion is also taken on a clock edge
  always_ff @(posedge clk) begin
    first_q <= reset_n;
    second_q <= first_q;
  end

  assign sync_reset_n = test_mode ? reset_n : second_q;

endmodule
