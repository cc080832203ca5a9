`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_CYCLES = 256;
  localparam int MATCH_BITS = 64;
  localparam int MAX_CYCLES = 1 << 14;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // both clocks in one process, so that their rising edges share a time step
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  end

  // shift mode, resets released, functional inputs still
  memc dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .s_axis_tdata(64'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(4'h0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .s_axil_awaddr(12'h0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'h0),
    .s_axil_wstrb(4'h0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'h0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  string clock_name [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // an unknown bit counts as a mismatch
  function automatic int mismatches(int chain, int delay, int cycles, bit first_only);
    int count = 0;
    for (int k = delay; k <= cycles; k++) begin
      if (observed[chain][k] !== (pattern[chain][k - delay] ^ inverting[chain]))
        count++;
      if (first_only && count > 0)
        return count;
    end
    return count;
  endfunction

  initial begin
    int cycles;
    int failures;
    logic [31:0] state;

    cycles = 0;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      string text;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverting%0d=%%d", chain), value));
      inverting[chain] = value[0];
      text = "?";
      void'($value$plusargs($sformatf("clock%0d=%%s", chain), text));
      clock_name[chain] = text;
      cycles = (length[chain] + EXTRA_CYCLES > cycles) ? length[chain] + EXTRA_CYCLES : cycles;
    end
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL chains longer than %0d flops", MAX_CYCLES - EXTRA_CYCLES - 1);
      $fatal(1);
    end

    // an xorshift sequence per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 * (chain + 1);
      for (int k = 0; k <= cycles; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][k] = state[0];
      end
    end

    // bit k enters at rising edge k + 1 and leaves a chain of n flops after edge k + n
    for (int k = 0; k <= cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = scan_out[chain];
        scan_in[chain] = pattern[chain][k];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = -1;
      for (int delay = 1; delay <= cycles - MATCH_BITS && measured < 0; delay++)
        if (mismatches(chain, delay, cycles, 1'b1) == 0)
          measured = delay;
      if (measured == length[chain]) begin
        $display("chain %0d  %-8s netlist %5d  shifted %5d  %0d bits compared  ok", chain, clock_name[chain],
                 length[chain], measured, cycles - measured + 1);
      end else begin
        $display("chain %0d  %-8s netlist %5d  shifted %5d  FAIL (%0d mismatches at the netlist's length)", chain,
                 clock_name[chain], length[chain], measured, mismatches(chain, length[chain], cycles, 1'b0));
        failures++;
      end
    end

    $display("%0d shift cycles at %0.1f ns", cycles + 1, PERIOD_NS);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL (%0d chains)", failures);
    $finish;
  end

endmodule
