module comp_view
  import memc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         stall_north,
  input  logic         stall_south,
  input  logic         test_enable,
  input  picture_cfg_t post_cfg,
  input  progress_t    post_progress,
  input  progress_t    write_progress,
  input  logic         vectors_grant,
  input  logic [47:0]  vectors_rdata,
  input  logic         luma_prev_grant,
  input  logic [63:0]  luma_prev_rdata_even,
  input  logic [63:0]  luma_prev_rdata_odd,
  input  logic         luma_next_grant,
  input  logic [63:0]  luma_next_rdata_even,
  input  logic [63:0]  luma_next_rdata_odd,
  input  logic         chroma_prev_grant,
  input  logic [63:0]  chroma_prev_rdata,
  input  logic         chroma_next_grant,
  input  logic [63:0]  chroma_next_rdata,
  output logic         pixel_picture_first,
  output logic         pixel_row_first,
  output logic [1:0]   pixel_phase,
  output logic         pixel_block_last,
  output logic         pixel_picture_last
);

  // the three stall inputs are copies of one registered flag
  always_comb begin
    assume (stall_north == stall);
    assume (stall_south == stall);
  end

  // only the marks that go with each pixel are compared
  comp u_unit (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall),
    .stall_north(stall_north),
    .stall_south(stall_south),
    .test_enable(test_enable),
    .post_cfg(post_cfg),
    .post_progress(post_progress),
    .write_progress(write_progress),
    .comp_cfg(),
    .comp_progress(),
    .vectors_request(),
    .vectors_addr(),
    .vectors_grant(vectors_grant),
    .vectors_rdata(vectors_rdata),
    .luma_prev_request(),
    .luma_prev_addr_even(),
    .luma_prev_addr_odd(),
    .luma_prev_grant(luma_prev_grant),
    .luma_prev_rdata_even(luma_prev_rdata_even),
    .luma_prev_rdata_odd(luma_prev_rdata_odd),
    .luma_next_request(),
    .luma_next_addr_even(),
    .luma_next_addr_odd(),
    .luma_next_grant(luma_next_grant),
    .luma_next_rdata_even(luma_next_rdata_even),
    .luma_next_rdata_odd(luma_next_rdata_odd),
    .chroma_prev_request(),
    .chroma_prev_addr(),
    .chroma_prev_grant(chroma_prev_grant),
    .chroma_prev_rdata(chroma_prev_rdata),
    .chroma_next_request(),
    .chroma_next_addr(),
    .chroma_next_grant(chroma_next_grant),
    .chroma_next_rdata(chroma_next_rdata),
    .pixel_valid(),
    .pixel(),
    .pixel_picture_first(pixel_picture_first),
    .pixel_row_first(pixel_row_first),
    .pixel_phase(pixel_phase),
    .pixel_block_last(pixel_block_last),
    .pixel_picture_last(pixel_picture_last)
  );

endmodule
