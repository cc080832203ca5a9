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
    .pixel_picture_first(pixel_picture_first),
    .pixel_row_first(pixel_row_first),
    .pixel_phase(pixel_phase),
    .pixel_block_last(pixel_block_last),
    .pixel_picture_last(pixel_picture_last)
  );

  // the pixel is compared only with pixel_valid, the rest always
  assign pixel = pixel_valid ? unit_pixel : 8'd0;

  // what the blend can still read from the p chroma engine
  (* keep *) logic span_high_used;
  (* keep *) logic blue_row_used_0;
  (* keep *) logic blue_row_used_1;
  (* keep *) logic blue_row_used_2;
  (* keep *) logic blue_row_used_3;
  (* keep *) logic blue_row_used_4;
  (* keep *) logic red_row_used_0;
  (* keep *) logic red_row_used_1;
  (* keep *) logic red_row_used_2;
  (* keep *) logic red_row_used_3;
  (* keep *) logic red_row_used_4;
  logic [2:0] blue_shifts;
  logic [2:0] red_shifts;

  assign span_high_used = u_unit.u_chroma_prev.span_valid && u_unit.u_chroma_prev.two_words;

  // blend shifts so far, at counts 67, 71, 75 and 79 for cb and 83, 87, 91 and 95 for cr
  assign blue_shifts = (u_unit.blend_active && u_unit.blend_count >= 7'd68 && u_unit.blend_count < 7'd80)
                     ? 3'((u_unit.blend_count - 7'd64) >> 2) : 3'd0;
  assign red_shifts = (u_unit.blend_active && u_unit.blend_count >= 7'd84) ? 3'((u_unit.blend_count - 7'd80) >> 2) : 3'd0;

  // a filled plane until its shifts, else the rows of this fetch so far
  function automatic logic row_used(input logic filled, input logic [2:0] shifts, input logic [3:0] shifted,
                                    input logic [3:0] plane_end, input logic [2:0] position);
    row_used = filled ? 4'(position) + 4'(shifts) <= 4'd4 : shifted < plane_end && shifted + 4'(position) >= plane_end;
  endfunction

  assign blue_row_used_0 = row_used(u_unit.u_chroma_prev.blue_filled, blue_shifts, u_unit.u_chroma_prev.shifted, 4'd5, 3'd0);
  assign blue_row_used_1 = row_used(u_unit.u_chroma_prev.blue_filled, blue_shifts, u_unit.u_chroma_prev.shifted, 4'd5, 3'd1);
  assign blue_row_used_2 = row_used(u_unit.u_chroma_prev.blue_filled, blue_shifts, u_unit.u_chroma_prev.shifted, 4'd5, 3'd2);
  assign blue_row_used_3 = row_used(u_unit.u_chroma_prev.blue_filled, blue_shifts, u_unit.u_chroma_prev.shifted, 4'd5, 3'd3);
  assign blue_row_used_4 = row_used(u_unit.u_chroma_prev.blue_filled, blue_shifts, u_unit.u_chroma_prev.shifted, 4'd5, 3'd4);
  assign red_row_used_0 = row_used(u_unit.u_chroma_prev.red_filled, red_shifts, u_unit.u_chroma_prev.shifted, 4'd10, 3'd0);
  assign red_row_used_1 = row_used(u_unit.u_chroma_prev.red_filled, red_shifts, u_unit.u_chroma_prev.shifted, 4'd10, 3'd1);
  assign red_row_used_2 = row_used(u_unit.u_chroma_prev.red_filled, red_shifts, u_unit.u_chroma_prev.shifted, 4'd10, 3'd2);
  assign red_row_used_3 = row_used(u_unit.u_chroma_prev.red_filled, red_shifts, u_unit.u_chroma_prev.shifted, 4'd10, 3'd3);
  assign red_row_used_4 = row_used(u_unit.u_chroma_prev.red_filled, red_shifts, u_unit.u_chroma_prev.shifted, 4'd10, 3'd4);

  // rows of the fetch by position: span, then the words in flight, oldest first
  logic [3:0] span_row;
  logic [3:0] flight_row [3];
  logic [3:0] pending_rows;

  assign span_row = u_unit.u_chroma_prev.shifted;
  assign flight_row[2] = span_row + 4'(u_unit.u_chroma_prev.span_valid);
  assign flight_row[1] = flight_row[2] + 4'(u_unit.u_chroma_prev.flight[2] & u_unit.u_chroma_prev.flight_end[2]);
  assign flight_row[0] = flight_row[1] + 4'(u_unit.u_chroma_prev.flight[1] & u_unit.u_chroma_prev.flight_end[1]);
  assign pending_rows = flight_row[0] + 4'(u_unit.u_chroma_prev.flight[0] & u_unit.u_chroma_prev.flight_end[0]) - span_row;

  // invariants of the original, which the induction needs
  // fetch states 0 to 3 are idle, setup, issue and drain
  always_comb begin
    if (u_unit.u_chroma_prev.state == 2'd0 || u_unit.u_chroma_prev.state == 2'd1) begin
      assert (!u_unit.u_chroma_prev.span_valid);
      assert (!u_unit.u_chroma_prev.flight[0] && !u_unit.u_chroma_prev.flight[1] && !u_unit.u_chroma_prev.flight[2]);
    end
    if (u_unit.u_chroma_prev.state == 2'd2) begin
      assert (u_unit.u_chroma_prev.row <= 3'd4);
      assert (span_row + pending_rows == (u_unit.u_chroma_prev.plane ? 4'd5 : 4'd0) + 4'(u_unit.u_chroma_prev.row));
    end else begin
      assert (!u_unit.u_chroma_prev.second_word);
    end
    if (u_unit.u_chroma_prev.state == 2'd3) begin
      assert (span_row + pending_rows == 4'd10);
    end
    if ((u_unit.u_chroma_prev.state == 2'd2 || u_unit.u_chroma_prev.state == 2'd3) && !u_unit.u_chroma_prev.two_words) begin
      assert (!u_unit.u_chroma_prev.index[0][3] && !u_unit.u_chroma_prev.index[1][3] && !u_unit.u_chroma_prev.index[2][3]
              && !u_unit.u_chroma_prev.index[3][3] && !u_unit.u_chroma_prev.index[4][3]);
    end
    if (u_unit.u_chroma_prev.span_valid) begin
      assert (u_unit.u_chroma_prev.span_plane == (span_row >= 4'd5));
    end
    for (int k = 0; k < 3; k++) begin
      if (u_unit.u_chroma_prev.flight[k]) begin
        assert (u_unit.u_chroma_prev.flight_end[k] == (!u_unit.u_chroma_prev.two_words || u_unit.u_chroma_prev.flight_second[k]));
        assert (u_unit.u_chroma_prev.flight_plane[k] == (flight_row[k] >= 4'd5));
      end
    end
    // the second word follows the first
    if (u_unit.u_chroma_prev.flight[1] && !u_unit.u_chroma_prev.flight_end[1]) begin
      assert (u_unit.u_chroma_prev.flight[0] ? u_unit.u_chroma_prev.flight_end[0] : u_unit.u_chroma_prev.second_word);
    end
    if (u_unit.u_chroma_prev.flight[0] && !u_unit.u_chroma_prev.flight_end[0]) begin
      assert (u_unit.u_chroma_prev.second_word);
    end
    assert (u_unit.u_chroma_prev.shifted <= 4'd10);
    if (u_unit.u_chroma_prev.blue_filled) begin
      assert (u_unit.u_chroma_prev.shifted >= 4'd5 && u_unit.u_chroma_prev.state != 2'd1);
    end
    if (u_unit.u_chroma_prev.red_filled) begin
      assert (u_unit.u_chroma_prev.shifted == 4'd10
              || u_unit.u_chroma_prev.state == 2'd2 && (!u_unit.u_chroma_prev.plane || u_unit.u_chroma_prev.row == 3'd0));
    end
    if (u_unit.blend_active) begin
      assert (u_unit.blend_count <= 7'd95);
      assert (u_unit.u_chroma_prev.red_filled);
    end
    if (u_unit.blend_active && u_unit.blend_count < 7'd80) begin
      assert (u_unit.u_chroma_prev.blue_filled);
    end
  end

endmodule
