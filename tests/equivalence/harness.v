`include "harness_defines.vh"

module harness;

  reg  clock = 1'b0;
  reg  first = 1'b1;
  reg  reset_past;
  wire reset_n = $anyseq;
  wire test_enable = $anyseq;
  wire trigger;

  // driven by the register pairing written after the flatten
  (* keep *) wire initial_equal;
  (* keep *) wire registers_equal;

  always @($global_clock) begin
    clock <= !clock;
    first <= 1'b0;
    reset_past <= reset_n;
  end

  miter u_miter (
    .`CLOCK(clock),
    .`RESET(reset_n),
`ifdef TEST
    .`TEST(test_enable),
`endif
`ifdef LOW
    `LOW
`endif
    .trigger(trigger)
  );

  // The reset comes from a synchronizer on the same clock, so it changes only after a rising edge.
  // It is moved to the falling step, because an input that changes at the rising step is taken as already
  // released by the flops that the edge clocks. Test mode is left free at every step.
  always @* begin
    if (first) begin
      assume (!reset_n);
      assume (initial_equal);
    end
    if (!first && clock) begin
      assume (reset_n == reset_past);
    end
    outputs_equal: assert (!trigger);
    registers_match: assert (registers_equal);
  end

endmodule
