module pix_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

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

  // packing, eight pixels a beat, first pixel ending in the low byte
  assign beat_user = (pack_count == 3'd0) ? {pixel_phase, pixel_row_first, pixel_picture_first} : pack_user;
  assign push = pixel_valid & (pack_count == 3'd7) & ~stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= '0;
    end else if (pixel_valid & ~stall) begin
      pack_count <= pack_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid & ~stall) begin
      pack_pixels <= {pixel, pack_pixels[55:8]};
      pack_user <= beat_user;
    end
  end

  // fifo
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= {pixel, pack_pixels};
      entry_user[write_pointer] <= pack_user;
      entry_last[write_pointer] <= pixel_block_last;
      entry_picture_last[write_pointer] <= pixel_picture_last;
    end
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
      now_cycles <= '0;
      now_stalls <= '0;
      done_event_q <= 1'b0;
      done_event_second <= 1'b0;
      done_pulse <= 1'b0;
      in_flight <= '0;
      start_slot <= 1'b0;
      done_slot <= 1'b0;
      done_cycles <= '0;
      done_stalls <= '0;
    end else begin
      now_cycles <= now_cycles + 32'd1;
      now_stalls <= now_stalls + {31'd0, stall};
      done_event_q <= done_event;
      done_event_second <= done_event_q;
      done_pulse <= done_event_q | done_event_second;
      in_flight <= in_flight + {1'b0, picture_start} - {1'b0, done_event_q};
      if (picture_start) begin
        start_slot <= ~start_slot;
      end
      if (done_event_q) begin
        done_slot <= ~done_slot;
        done_cycles <= now_cycles - start_cycles[done_slot];
        done_stalls <= now_stalls - start_stalls[done_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (picture_start) begin
      start_cycles[start_slot] <= now_cycles;
      start_stalls[start_slot] <= now_stalls;
    end
  end

  assign flight_full = in_flight == 2'd2;
  assign busy = in_flight != 2'd0;

endmodule
