// The array is not modelled. Each macro keeps what it took in at its last edge, and the pairing holds that equal
// between the two designs, so both macros see the same accesses at the same edges. A read returns its own
// address and data, so that the read path is compared as well.

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic        seen_edge;
  logic [2:0]  seen_control;
  logic [8:0]  seen_address;
  logic [63:0] seen_data;
  logic [63:0] seen_mask;

  always_ff @(posedge A_CLK) begin
    seen_edge <= ~seen_edge;
    seen_control <= {A_MEN, A_MEN & A_WEN, A_MEN & A_REN};
    seen_address <= A_MEN ? A_ADDR : '0;
    seen_data <= (A_MEN & A_WEN) ? A_DIN : '0;
    seen_mask <= (A_MEN & A_WEN) ? A_BM : '0;
    if (A_MEN & A_REN) begin
      A_DOUT <= {A_ADDR, A_DIN[54:0]};
    end
  end

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  logic        seen_edge;
  logic [2:0]  seen_control;
  logic [7:0]  seen_address;
  logic [47:0] seen_data;
  logic [47:0] seen_mask;

  always_ff @(posedge A_CLK) begin
    seen_edge <= ~seen_edge;
    seen_control <= {A_MEN, A_MEN & A_WEN, A_MEN & A_REN};
    seen_address <= A_MEN ? A_ADDR : '0;
    seen_data <= (A_MEN & A_WEN) ? A_DIN : '0;
    seen_mask <= (A_MEN & A_WEN) ? A_BM : '0;
    if (A_MEN & A_REN) begin
      A_DOUT <= {A_ADDR, A_DIN[39:0]};
    end
  end

endmodule
