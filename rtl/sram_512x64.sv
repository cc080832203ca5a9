module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable_to_macro;
  logic        write_to_macro;
  logic [8:0]  addr_to_macro;
  logic        macro_enable;
  logic        read_enable;
  logic        write_enable;
  logic        read_pending;
  logic        capture_clk;
  logic        macro_clk;
  logic [63:0] macro_dout;
  logic [63:0] dout_q;

  // input row at the pin edge, so that every access reaches the macro one cycle after its request
  // write data comes from the frame's own data row, loaded at the same edge as this row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_to_macro <= 1'b0;
      write_to_macro <= 1'b0;
    end else if (!stall) begin
      enable_to_macro <= enable;
      write_to_macro <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      addr_to_macro <= addr;
    end
  end

  assign macro_enable = enable_to_macro & ~stall & ~test_mode;
  assign read_enable = macro_enable & ~write_to_macro;
  assign write_enable = macro_enable & write_to_macro;

  // the macro's clock pin hangs on a branch gated by its own access, so that no idle cycle clocks it
  clock_gate u_macro_gate (
    .clk(clk),
    .enable(macro_enable),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  // the window memories always write whole words
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(macro_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(addr_to_macro),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // the macro keeps its output until the next access, so a stalled capture is taken late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable | (read_pending & stall);
    end
  end

  // the capture row is gated rather than muxed, because the macro's slow clock-to-output leaves no room for a hold mux
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending & ~stall),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout_q <= macro_dout;
  end

  assign rdata = dout_q;

endmodule
