module win_write
  import memc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         test_enable,

  input  logic [3:0]   fifo_level,
  input  logic [63:0]  fifo_data,
  output logic         pop,
  input  picture_cfg_t input_cfg,

  input  picture_cfg_t comp_cfg,
  input  progress_t    comp_progress,
  output picture_cfg_t write_cfg,
  output progress_t    write_progress,
  output logic         need_beat,

  output logic         write_request,
  output logic [5:0]   write_target,
  output logic [8:0]   write_addr,
  output logic [63:0]  write_data,
  input  logic         write_grant
);

  logic        gated_clk;
  logic        gate_enable;
  logic        want_q;
  logic        want_next;
  logic        starting;
  logic        written;

  logic        active;
  logic [7:0]  tile_row;
  logic [6:0]  tile;
  logic [3:0]  beat;
  logic [3:0]  tile_beats;
  logic [4:0]  luma_base;
  logic [4:0]  luma_slot;
  logic [3:0]  chroma_base;
  logic [3:0]  chroma_slot;
  logic        plane;

  logic        is_luma;
  logic [5:0]  word;
  logic [4:0]  chroma_word;
  logic        last_beat;
  logic        last_tile;
  logic        last_row;
  logic [4:0]  chroma_line_slot;
  logic [8:0]  luma_addr;
  logic [8:0]  chroma_addr;

  logic        buffer_word_done;
  logic        buffer_row_done;
  logic        buffer_picture_done;
  logic [5:0]  buffer_words;

  logic [5:0]  threshold;
  logic [7:0]  release_row;
  logic [1:0]  previous_seq;
  logic        release_same;
  logic        release_previous;
  logic        release_ok;
  logic        release_ok_q;
  logic        position_settled;

  // root gate; the beat request stays on the free-running clock
  assign starting = ~write_progress.busy & ~write_request & fifo_level != 4'd0;
  // open in reset, so a simulator that starts with the reset already low still resets the flops behind it
  assign gate_enable = ~rst_n | ~stall & (want_q | write_request | starting);

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // position decode
  assign is_luma = tile < 7'd68;
  assign word = tile[6:1];
  assign chroma_word = 5'(tile[6:1] - 6'd34);
  assign last_beat = beat == tile_beats - 4'd1;
  assign last_tile = tile == 7'd101;
  assign last_row = tile_row == write_cfg.rows - 8'd1;
  assign chroma_line_slot = {chroma_slot, plane};
  assign luma_addr = {luma_slot, 4'd0} + {4'd0, luma_slot} + {4'd0, word[5:1]};
  assign chroma_addr = {chroma_line_slot, 4'd0} + {4'd0, chroma_line_slot} + {4'd0, chroma_word};

  // release rule
  assign threshold = is_luma ? word + 6'd2 : {chroma_word, 1'b0} + 6'd3;
  assign release_row = tile_row - 8'd2;
  assign previous_seq = write_progress.seq - 2'd1;
  assign release_same = comp_progress.seq == write_progress.seq
                      && (comp_progress.rows_done > release_row
                          || (comp_progress.rows_done == release_row && comp_progress.block > threshold));
  assign release_previous = comp_progress.seq == write_progress.seq
                          || (comp_progress.seq == previous_seq
                              && (~comp_progress.busy
                                  || (comp_progress.rows_done + 8'd1 == comp_cfg.rows && comp_progress.block > threshold)));
  assign release_ok = (tile_row >= 8'd2) ? release_same : release_previous;

  // beat request, at most one pop every third cycle. A request waits while the FIFO is empty; the input flag stalls
  // the engine for it only while a single picture is in flight, and then the FIFO holds a beat once the stall drops.
  assign pop = want_q & ~stall & fifo_level != 4'd0;
  assign written = write_request & write_grant & ~stall;
  assign want_next = active & release_ok_q & position_settled & ~pop & ~write_request;
  assign need_beat = stall ? want_q : want_next;

  // the release check is registered to keep the compensator's progress off the stall path;
  // it is used only once the position it was taken from has settled for a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_q <= 1'b0;
      release_ok_q <= 1'b0;
      position_settled <= 1'b0;
    end else if (~stall) begin
      want_q <= want_next | want_q & ~pop;
      release_ok_q <= release_ok;
      position_settled <= ~pop & ~starting;
    end
  end

  // picture start and stream position
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cfg <= '0;
      active <= 1'b0;
      tile_row <= '0;
      tile <= '0;
      beat <= '0;
      tile_beats <= 4'd14;
      luma_base <= '0;
      luma_slot <= '0;
      chroma_base <= '0;
      chroma_slot <= '0;
      plane <= 1'b0;
    end else if (starting) begin
      write_cfg <= input_cfg;
      active <= 1'b1;
    end else if (pop) begin
      beat <= beat + 4'd1;
      luma_slot <= (luma_slot == 5'd27) ? 5'd0 : luma_slot + 5'd1;
      chroma_slot <= (chroma_slot == 4'd13) ? 4'd0 : chroma_slot + 4'd1;
      if (beat == {1'b0, tile_beats[3:1]} - 4'd1) begin
        chroma_slot <= chroma_base;
        plane <= 1'b1;
      end
      if (last_beat) begin
        beat <= '0;
        tile <= tile + 7'd1;
        luma_slot <= luma_base;
        chroma_slot <= chroma_base;
        plane <= 1'b0;
        if (last_tile) begin
          tile <= '0;
          tile_row <= tile_row + 8'd1;
          tile_beats <= (tile_row + 8'd2 == write_cfg.rows) ? 4'd2 : 4'd8;
          if (tile_row == 8'd0) begin
            luma_base <= 5'd14;
            luma_slot <= 5'd14;
            chroma_base <= 4'd7;
            chroma_slot <= 4'd7;
          end else begin
            luma_base <= (luma_base >= 5'd20) ? luma_base - 5'd20 : luma_base + 5'd8;
            luma_slot <= (luma_base >= 5'd20) ? luma_base - 5'd20 : luma_base + 5'd8;
            chroma_base <= (chroma_base >= 4'd10) ? chroma_base - 4'd10 : chroma_base + 4'd4;
            chroma_slot <= (chroma_base >= 4'd10) ? chroma_base - 4'd10 : chroma_base + 4'd4;
          end
          if (last_row) begin
            active <= 1'b0;
            tile_row <= '0;
            tile_beats <= 4'd14;
            luma_base <= '0;
            luma_slot <= '0;
            chroma_base <= '0;
            chroma_slot <= '0;
          end
        end
      end
    end
  end

  // write buffer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else if (pop) begin
      write_request <= 1'b1;
    end else if (written) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      write_data <= fifo_data;
      write_addr <= is_luma ? luma_addr : chroma_addr;
      write_target <= is_luma ? {2'b00, 4'b0001 << {tile[0], word[0]}} : {tile[0], ~tile[0], 4'b0000};
      buffer_word_done <= is_luma & tile[0] & last_beat;
      buffer_words <= word + 6'd1;
      buffer_row_done <= last_tile & last_beat;
      buffer_picture_done <= last_tile & last_beat & last_row;
    end
  end

  // progress counts only what the macros hold
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_progress <= '0;
    end else if (starting) begin
      write_progress.seq <= write_progress.seq + 2'd1;
      write_progress.busy <= 1'b1;
      write_progress.rows_done <= '0;
      write_progress.block <= '0;
    end else if (written) begin
      if (buffer_word_done) begin
        write_progress.block <= buffer_words;
      end
      if (buffer_row_done) begin
        write_progress.rows_done <= write_progress.rows_done + 8'd1;
        write_progress.block <= '0;
      end
      if (buffer_picture_done) begin
        write_progress.busy <= 1'b0;
      end
    end
  end

endmodule
