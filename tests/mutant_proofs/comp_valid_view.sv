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
  output picture_cfg_t comp_cfg,
  output progress_t    comp_progress,
  output logic         vectors_request,
  output logic [7:0]   vectors_addr,
  output logic         luma_prev_request,
  output logic [8:0]   luma_prev_addr_even,
  output logic [8:0]   luma_prev_addr_odd,
  output logic         luma_next_request,
  output logic [8:0]   luma_next_addr_even,
  output logic [8:0]   luma_next_addr_odd,
  output logic         chroma_prev_request,
  output logic [8:0]   chroma_prev_addr,
  output logic         chroma_next_request,
  output logic [8:0]   chroma_next_addr,
  output logic         pixel_valid,
  output logic [7:0]   pixel,
  output logic         pixel_picture_first,
  output logic         pixel_row_first,
  output logic [1:0]   pixel_phase,
  output logic         pixel_block_last,
  output logic         pixel_picture_last
);

  logic [7:0] unit_pixel;
  logic [5:0] unit_marks;

  // the three stall inputs are copies of one registered flag
  always_comb begin
    assume (stall_north == stall);
    assume (stall_south == stall);
  end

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
    .comp_cfg(comp_cfg),
    .comp_progress(comp_progress),
    .vectors_request(vectors_request),
    .vectors_addr(vectors_addr),
    .vectors_grant(vectors_grant),
    .vectors_rdata(vectors_rdata),
    .luma_prev_request(luma_prev_request),
    .luma_prev_addr_even(luma_prev_addr_even),
    .luma_prev_addr_odd(luma_prev_addr_odd),
    .luma_prev_grant(luma_prev_grant),
    .luma_prev_rdata_even(luma_prev_rdata_even),
    .luma_prev_rdata_odd(luma_prev_rdata_odd),
    .luma_next_request(luma_next_request),
    .luma_next_addr_even(luma_next_addr_even),
    .luma_next_addr_odd(luma_next_addr_odd),
    .luma_next_grant(luma_next_grant),
    .luma_next_rdata_even(luma_next_rdata_even),
    .luma_next_rdata_odd(luma_next_rdata_odd),
    .chroma_prev_request(chroma_prev_request),
    .chroma_prev_addr(chroma_prev_addr),
    .chroma_prev_grant(chroma_prev_grant),
    .chroma_prev_rdata(chroma_prev_rdata),
    .chroma_next_request(chroma_next_request),
    .chroma_next_addr(chroma_next_addr),
    .chroma_next_grant(chroma_next_grant),
    .chroma_next_rdata(chroma_next_rdata),
    .pixel_valid(pixel_valid),
    .pixel(unit_pixel),
    .pixel_picture_first(unit_marks[0]),
    .pixel_row_first(unit_marks[1]),
    .pixel_phase(unit_marks[3:2]),
    .pixel_block_last(unit_marks[4]),
    .pixel_picture_last(unit_marks[5])
  );

  // pixel and marks are compared only with pixel_valid
  assign pixel = pixel_valid ? unit_pixel : 8'd0;
  assign {pixel_picture_last, pixel_block_last, pixel_phase, pixel_row_first, pixel_picture_first} = pixel_valid ? unit_marks : 6'd0;

  // the N sample is used only with a weight
  (* keep *) logic sample_next_used;

  assign sample_next_used = u_unit.sample_valid && u_unit.sample_next_weight != 3'd0;

  // invariants of the original, which the induction needs
  // job states 0 to 5 are idle, wait, read, data, scale and place
  always_comb begin
    if (u_unit.job_valid) begin
      assert (u_unit.job_state == 3'd0 || u_unit.job_state == 3'd1);
    end
    if (u_unit.comp_cfg.pass_through) begin
      assert (u_unit.job_state != 3'd2 && u_unit.job_state != 3'd3);
    end
    if (u_unit.blend_active && !u_unit.job_valid) begin
      assert (u_unit.job_luma_prev_u == u_unit.blend_luma_prev_u);
      assert (u_unit.job_luma_prev_t == u_unit.blend_luma_prev_t);
      assert (u_unit.job_luma_next_u == u_unit.blend_luma_next_u);
      assert (u_unit.job_luma_next_t == u_unit.blend_luma_next_t);
      assert (u_unit.job_chroma_prev_u == u_unit.blend_chroma_prev_u);
      assert (u_unit.job_chroma_prev_t == u_unit.blend_chroma_prev_t);
      assert (u_unit.job_chroma_next_u == u_unit.blend_chroma_next_u);
      assert (u_unit.job_chroma_next_t == u_unit.blend_chroma_next_t);
      assert (u_unit.job_prev_weight == u_unit.blend_prev_weight);
      assert (u_unit.job_next_weight == u_unit.blend_next_weight);
      assert (u_unit.job_phase_mark == u_unit.blend_phase_mark);
      assert (u_unit.job_picture_first == u_unit.blend_picture_first);
      assert (u_unit.job_row_first == u_unit.blend_row_first);
      assert (u_unit.job_picture_last == u_unit.blend_picture_last);
    end
    if ((u_unit.job_state == 3'd4 || u_unit.job_state == 3'd5) && u_unit.comp_cfg.pass_through) begin
      assert (u_unit.vector_class == CLASS_COVERED);
    end
    if (u_unit.job_valid && u_unit.comp_cfg.pass_through) begin
      assert (u_unit.job_next_weight == 3'd0);
    end
    if (u_unit.job_valid || u_unit.job_state != 3'd0) begin
      assert (u_unit.comp_progress.busy);
    end
    if (u_unit.job_valid && u_unit.job_picture_last) begin
      assert (u_unit.job_state == 3'd0);
    end
    if (u_unit.blend_active && u_unit.blend_next_weight != 3'd0) begin
      assert (u_unit.blend_next);
    end
    if (u_unit.select_valid && u_unit.select_next_weight != 3'd0) begin
      assert (u_unit.select_next_on);
    end
    if (u_unit.across_valid && u_unit.across_next_weight != 3'd0) begin
      assert (u_unit.across_next_on);
    end
    if (u_unit.select_next_on) begin
      assert (u_unit.select_valid);
    end
    if (u_unit.across_next_on) begin
      assert (u_unit.across_valid);
    end
  end

endmodule
