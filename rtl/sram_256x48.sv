module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  input  logic [47:0] mask,
  output logic [47:0] rdata
);

  logic        enable_to_macro;
  logic        write_to_macro;
  logic [7:0]  addr_to_macro;
  logic [47:0] wdata_to_macro;
  logic [47:0] mask_to_macro;
  logic        data_clk;
  logic        macro_enable;
  logic        read_enable;
  logic        write_enable;
  logic        read_pending;
  logic        capture_clk;
  logic        macro_clk;
  logic [47:0] macro_dout;
  logic [47:0] dout_q;

  // input row at the pin edge, so that every access reaches the macro one cycle after its request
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

  // the data row is clocked by writes alone, because most accesses are reads
  clock_gate u_data_gate (
    .clk(clk),
    .enable(enable & write & ~stall),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    wdata_to_macro <= wdata;
    mask_to_macro <= mask;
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

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(macro_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(addr_to_macro),
    .A_DIN(wdata_to_macro),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(mask_to_macro),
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
