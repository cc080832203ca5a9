module pix_in
  import memc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tuser,

  input  logic [1:0]   reg_mode,
  input  logic [1:0]   reg_phase,
  input  logic         reg_left_edge,
  input  logic         reg_right_edge,
  input  logic [7:0]   reg_rows,
  input  logic [4:0]   reg_cons,
  input  logic [7:0]   reg_occ,
  input  logic         flight_full,

  input  logic         pop,
  output logic [63:0]  head_data,
  output logic [3:0]   level,
  output picture_cfg_t input_cfg,
  output logic         picture_start,
  output logic         framing_pulse
);

  logic [63:0] entries [8];
  logic [63:0] offered_data;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        accept;
  logic        push;
  logic        starting;
  logic        position_clk;
  logic        settings_clk;

  logic        in_picture;
  logic [7:0]  tile_row;
  logic [6:0]  tile;
  logic [3:0]  beat;
  logic [3:0]  tile_beats;
  logic        last_beat;
  logic        last_tile;
  logic        last_row;
  logic        expect_first_picture;
  logic        expect_first_row;
  logic [1:0]  expect_kind;
  logic        mismatch;
  logic        framing_event;
  logic        framing_event_q;

  // acceptance
  assign s_axis_tready = rst_n & (level != 4'd8) & (in_picture | ~flight_full);
  assign accept = s_axis_tvalid & s_axis_tready;
  assign starting = accept & ~in_picture & s_axis_tuser[0];
  assign push = accept & (in_picture | s_axis_tuser[0]);

  // fifo entries, one gate each
  // The data is held at zero while tvalid is low, because the source may change it freely then and it reaches
  // the inputs of all 512 entry flops.
  assign offered_data = s_axis_tdata & {64{s_axis_tvalid}};

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_q;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_pointer == e[2:0])),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= offered_data;
    end

    assign entries[e] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      level <= level + {3'd0, push} - {3'd0, pop};
    end
  end

  assign head_data = entries[read_pointer];

  // stream position
  assign last_beat = beat == tile_beats - 4'd1;
  assign last_tile = tile == 7'd101;
  assign last_row = tile_row == input_cfg.rows - 8'd1;

  // write pointer and position
  // The gates of flops with a reset open in reset, so that a reset present from time zero still acts. The hold
  // conditions stay behind the gates, because test mode opens every gate and the state must survive it.
  clock_gate u_position_gate (
    .clk(clk),
    .enable(push | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_picture <= 1'b0;
      tile_row <= '0;
      tile <= '0;
      beat <= '0;
      tile_beats <= 4'd14;
    end else if (accept & (in_picture | starting)) begin
      in_picture <= 1'b1;
      beat <= beat + 4'd1;
      if (last_beat) begin
        beat <= '0;
        tile <= tile + 7'd1;
        if (last_tile) begin
          tile <= '0;
          tile_row <= tile_row + 8'd1;
          tile_beats <= (tile_row + 8'd2 == input_cfg.rows) ? 4'd2 : 4'd8;
          if (last_row) begin
            in_picture <= 1'b0;
            tile_row <= '0;
            tile_beats <= 4'd14;
          end
        end
      end
    end
  end

  // marks check
  assign expect_first_row = tile == 7'd0 && beat == 4'd0;
  assign expect_first_picture = expect_first_row && tile_row == 8'd0;
  assign expect_kind = {tile >= 7'd68, tile[0]};
  assign mismatch = s_axis_tuser[0] != expect_first_picture
                  || s_axis_tuser[1] != expect_first_row
                  || s_axis_tuser[3:2] != expect_kind
                  || s_axis_tlast != last_beat;
  assign framing_event = accept & (in_picture ? mismatch : (~s_axis_tuser[0] | mismatch));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_start <= 1'b0;
    end else begin
      picture_start <= starting;
    end
  end

  // two-cycle pulse so that one reg_clk edge samples it. It has no reset, so that a beat accepted at any edge is
  // reported even when this domain enters reset before the pulse reaches reg_clk; no beat is accepted in reset.
  always_ff @(posedge clk) begin
    framing_event_q <= framing_event;
    framing_pulse <= framing_event | framing_event_q;
  end

  // settings of the picture, clamped
  clock_gate u_settings_gate (
    .clk(clk),
    .enable(starting | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_cfg <= '0;
    end else if (starting) begin
      input_cfg.pass_through <= reg_mode[1];
      input_cfg.two_d <= reg_mode == MODE_2D;
      input_cfg.phase <= (reg_phase == 2'd0) ? 2'd2 : reg_phase;
      input_cfg.left_edge <= reg_left_edge;
      input_cfg.right_edge <= reg_right_edge;
      input_cfg.rows <= (reg_rows < 8'd2) ? 8'd2 : (reg_rows > 8'd135) ? 8'd135 : reg_rows;
      input_cfg.cons <= reg_cons;
      input_cfg.occ <= reg_occ;
    end
  end

endmodule
