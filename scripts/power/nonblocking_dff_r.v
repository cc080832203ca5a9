module nonblocking_dff_r (q, v, clk, d, r, xcr);
  output reg q;
  input v, clk, d, r, xcr;

  always @(posedge clk or posedge r)
    if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule
