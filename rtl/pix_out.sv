module pix_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        test_enable,

  input  logic        pixel_valid,
  input  logic [7:0]  pixel,
  input  logic        pixel_picture_first,
  input  logic        pixel_row_first,
  input  logic [1:0]  pixel_phase,
  input  logic        pixel_block_last,
  input  logic        pixel_picture_last,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [3:0]  m_axis_tuser,

  output logic [3:0]  level,
  output logic        push,
  output logic        pop,

  input  logic        picture_start,
  output logic        flight_full,
  output logic        busy,
  output logic        done_pulse,
  output logic [31:0] done_cycles,
  output logic [31:0] done_stalls
);

  logic [2:0]  pack_count;
  logic [55:0] pack_pixels;
  logic [3:0]  pack_user;
  logic [3:0]  beat_user;
  logic        pack_clk;

  logic [63:0] entry_data [8];
  logic [3:0]  entry_user [8];
  logic        entry_last [8];
  logic        entry_picture_last [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  logic        done_event;
  logic        done_event_q;
  logic        done_event_second;
  logic [1:0]  in_flight;
  logic        start_slot;
  logic        done_slot;
  logic [31:0] now_cycles;
  logic [31:0] now_stalls;
  logic [31:0] start_cycles [2];
  logic [31:0] start_stalls [2];
  logic        counting;
  logic        cycles_clk;
  logic        stalls_clk;
  logic        cycles_high_clk;
  logic        stalls_high_clk;
  logic        start_clk;
  logic        done_clk;

  // packing, eight pixels a beat, first pixel ending in the low byte
  assign beat_user = (pack_count == 3'd0) ? {pixel_phase, pixel_row_first, pixel_picture_first} : pack_user;
  assign push = pixel_valid & (pack_count == 3'd7) & ~stall;

  // The gates of flops with a reset open in reset, so that a reset present from time zero still acts. Hold
  // conditions stay on state that must survive test mode, which opens every gate.
  clock_gate u_pack_gate (
    .clk(clk),
    .enable(pixel_valid & ~stall | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= '0;
    end else if (pixel_valid & ~stall) begin
      pack_count <= pack_count + 3'd1;
    end
  end

  // each pixel goes straight to its byte, so a byte changes once a beat
  always_ff @(posedge pack_clk) begin
    for (int k = 0; k < 7; k++) begin
      if (pack_count == 3'(k)) begin
        pack_pixels[k*8 +: 8] <= pixel;
      end
    end
    pack_user <= beat_user;
  end

  // fifo entries, one gate each
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data_q;
    logic [3:0]  user_q;
    logic        last_q;
    logic        picture_last_q;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_pointer == e[2:0])),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= {pixel, pack_pixels};
      user_q <= pack_user;
      last_q <= pixel_block_last;
      picture_last_q <= pixel_picture_last;
    end

    assign entry_data[e] = data_q;
    assign entry_user[e] = user_q;
    assign entry_last[e] = last_q;
    assign entry_picture_last[e] = picture_last_q;
  end

  assign pop = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      level <= level + {3'd0, push} - {3'd0, pop};
    end
  end

  assign m_axis_tvalid = level != 4'd0;
  assign m_axis_tdata = entry_data[read_pointer];
  assign m_axis_tuser = m_axis_tvalid ? entry_user[read_pointer] : 4'd0;
  assign m_axis_tlast = m_axis_tvalid & entry_last[read_pointer];

  // picture accounting
  assign done_event = pop & entry_picture_last[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_event_q <= 1'b0;
      in_flight <= '0;
      start_slot <= 1'b0;
      done_slot <= 1'b0;
    end else begin
      done_event_q <= done_event;
      in_flight <= in_flight + {1'b0, picture_start} - {1'b0, done_event_q};
      if (picture_start) begin
        start_slot <= ~start_slot;
      end
      if (done_event_q) begin
        done_slot <= ~done_slot;
      end
    end
  end

  // A picture counts once done_event_q is set, that is, once its last output beat is accepted at an edge before the
  // one at which this domain enters reset. From there the report and its figures have no reset, so that a reset of
  // clk that acts while they cross to reg_clk does not lose them; the register domain's reset acts on regs alone.
  always_ff @(posedge clk) begin
    done_event_second <= done_event_q;
    done_pulse <= done_event_q | done_event_second;
  end

  // time counters, stopped while no picture is in flight
  // Only differences of the counters are used, and they advance at every edge from the one that takes a start to the
  // one after the last output beat, so a stopped counter changes neither CYCLES nor STALLS.
  assign counting = picture_start | busy;

  clock_gate u_cycles_gate (
    .clk(clk),
    .enable(counting | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(cycles_clk)
  );

  clock_gate u_stalls_gate (
    .clk(clk),
    .enable(counting & stall | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(stalls_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      now_cycles[3:0] <= '0;
    end else begin
      now_cycles[3:0] <= now_cycles[3:0] + 4'd1;
    end
  end

  always_ff @(posedge stalls_clk or negedge rst_n) begin
    if (!rst_n) begin
      now_stalls[3:0] <= '0;
    end else if (stall) begin
      now_stalls[3:0] <= now_stalls[3:0] + 4'd1;
    end
  end

  // upper counter bits, clocked at the carry out of the lower four
  clock_gate u_cycles_high_gate (
    .clk(clk),
    .enable(counting & now_cycles[3:0] == 4'hf | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(cycles_high_clk)
  );

  clock_gate u_stalls_high_gate (
    .clk(clk),
    .enable(counting & stall & now_stalls[3:0] == 4'hf | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(stalls_high_clk)
  );

  always_ff @(posedge cycles_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      now_cycles[31:4] <= '0;
    end else if (now_cycles[3:0] == 4'hf) begin
      now_cycles[31:4] <= now_cycles[31:4] + 28'd1;
    end
  end

  always_ff @(posedge stalls_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      now_stalls[31:4] <= '0;
    end else if (stall & now_stalls[3:0] == 4'hf) begin
      now_stalls[31:4] <= now_stalls[31:4] + 28'd1;
    end
  end

  // start and finish of a picture
  clock_gate u_start_gate (
    .clk(clk),
    .enable(picture_start),
    .test_enable(test_enable),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (picture_start) begin
      start_cycles[start_slot] <= now_cycles;
      start_stalls[start_slot] <= now_stalls;
    end
  end

  // the figures wait here for done_pulse, with no reset, as the report does
  clock_gate u_done_gate (
    .clk(clk),
    .enable(done_event_q),
    .test_enable(test_enable),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (done_event_q) begin
      done_cycles <= now_cycles - start_cycles[done_slot];
      done_stalls <= now_stalls - start_stalls[done_slot];
    end
  end

  assign flight_full = in_flight == 2'd2;
  assign busy = in_flight != 2'd0;

endmodule
