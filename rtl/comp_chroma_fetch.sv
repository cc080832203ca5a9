module comp_chroma_fetch (
  input  logic              clk,
  input  logic              clock_enable,
  input  logic              rst_n,
  input  logic              stall,
  input  logic              test_enable,

  input  logic              job_valid,
  input  logic signed [8:0]  origin_x,
  input  logic signed [10:0] origin_y,
  input  logic [9:0]        row_line,
  input  logic [3:0]        row_slot,
  input  logic [9:0]        last_line,
  input  logic              left_edge,
  input  logic              right_edge,

  output logic              request,
  output logic [8:0]        addr,
  input  logic              grant,
  input  logic [63:0]       rdata,

  input  logic              shift_blue,
  input  logic              shift_red,
  input  logic              consume_blue,
  input  logic              consume_red,
  output logic [39:0]       blue_top,
  output logic [39:0]       blue_second,
  output logic [39:0]       red_top,
  output logic [39:0]       red_second,
  output logic              filled,
  output logic              done,
  output logic              active
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ISSUE,
    DRAIN
  } state_t;

  state_t      state;
  logic        starting;
  logic        blue_filled;
  logic        red_filled;

  logic [8:0]  low_x;
  logic [8:0]  high_x;
  logic [8:0]  column [5];
  logic [8:0]  first_column;
  logic signed [10:0] clamped_y;
  logic signed [10:0] slot_sum;
  logic [3:0]  start_slot;
  logic [4:0]  first_word;
  logic        two_words;
  logic [3:0]  index [5];
  logic [3:0]  slot;
  logic signed [10:0] line;
  logic        plane;
  logic [2:0]  row;
  logic        second_word;
  logic        row_end;
  logic        issue_blocked;
  logic [3:0]  shifted;
  logic [4:0]  line_slot;
  logic        flight [3];
  logic        flight_second [3];
  logic        flight_end [3];
  logic        flight_plane [3];
  logic        span_valid;
  logic        span_plane;
  logic [63:0] span_low;
  logic [63:0] span_high;
  logic [127:0] span;
  logic [39:0] fetched_row;

  logic        unit_clk;
  logic        load_clk;
  logic        blue_clk;
  logic        red_clk;
  logic        blue_enable;
  logic        red_enable;
  logic [39:0] blue_chain [5];
  logic [39:0] red_chain [5];

  assign starting = state == IDLE && job_valid && !done && !blue_filled;
  assign active = starting || state != IDLE;
  assign filled = blue_filled & red_filled;

  // clamped columns of the five buffer columns
  assign low_x = left_edge ? 9'd8 : 9'd0;
  assign high_x = right_edge ? 9'd127 : 9'd135;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      if (origin_x + 9'(c) < $signed(low_x)) begin
        column[c] = low_x;
      end else if (origin_x + 9'(c) > $signed(high_x)) begin
        column[c] = high_x;
      end else begin
        column[c] = 9'(origin_x + 9'(c));
      end
    end
  end

  // unit gate, a copy of the compensator's own beside this engine's registers
  clock_gate u_unit_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(unit_clk)
  );

  assign first_column = column[0];

  assign clamped_y = (origin_y < 11'sd0) ? 11'sd0
                   : (origin_y > $signed({1'b0, last_line})) ? $signed({1'b0, last_line})
                   : origin_y;
  assign slot_sum = $signed({7'd0, row_slot}) + clamped_y - $signed({1'b0, row_line});

  // a row takes one word, or two when the span crosses a word
  assign row_end = !two_words || second_word;
  assign issue_blocked = plane && red_filled;
  assign request = state == ISSUE && !issue_blocked;
  assign line_slot = {slot, plane};
  assign addr = {line_slot, 4'd0} + {4'd0, line_slot} + {4'd0, first_word} + {8'd0, second_word};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      blue_filled <= 1'b0;
      red_filled <= 1'b0;
      first_word <= '0;
      two_words <= 1'b0;
      start_slot <= '0;
      slot <= '0;
      line <= '0;
      plane <= 1'b0;
      row <= '0;
      second_word <= 1'b0;
      shifted <= '0;
    end else begin
      if (!job_valid) begin
        done <= 1'b0;
      end
      if (consume_blue) begin
        blue_filled <= 1'b0;
      end
      if (consume_red) begin
        red_filled <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (starting) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          first_word <= first_column[7:3];
          two_words <= column[4][8:3] != first_column[8:3];
          start_slot <= (slot_sum < 11'sd0) ? 4'(slot_sum + 11'sd14)
                      : (slot_sum > 11'sd13) ? 4'(slot_sum - 11'sd14)
                      : 4'(slot_sum);
          slot <= (slot_sum < 11'sd0) ? 4'(slot_sum + 11'sd14)
                : (slot_sum > 11'sd13) ? 4'(slot_sum - 11'sd14)
                : 4'(slot_sum);
          line <= origin_y;
          plane <= 1'b0;
          row <= '0;
          second_word <= 1'b0;
          shifted <= '0;
          state <= ISSUE;
        end
        ISSUE: begin
          if (request && grant) begin
            second_word <= !row_end;
            if (row_end) begin
              row <= row + 3'd1;
              line <= line + 11'sd1;
              if (line + 11'sd1 >= 11'sd1 && line + 11'sd1 <= $signed({1'b0, last_line})) begin
                slot <= (slot == 4'd13) ? 4'd0 : slot + 4'd1;
              end
              if (row == 3'd4) begin
                row <= '0;
                line <= origin_y;
                slot <= start_slot;
                plane <= 1'b1;
                if (plane) begin
                  state <= DRAIN;
                end
              end
            end
          end
        end
        DRAIN: begin
          if (shifted == 4'd10) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (span_valid) begin
        shifted <= shifted + 4'd1;
        if (shifted == 4'd4) begin
          blue_filled <= 1'b1;
        end
        if (shifted == 4'd9) begin
          red_filled <= 1'b1;
        end
      end
    end
  end

  // column offsets and read span
  clock_gate u_load_gate (
    .clk(clk),
    .enable(clock_enable & (state == SETUP | flight[2])),
    .test_enable(test_enable),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (state == SETUP) begin
      for (int c = 0; c < 5; c++) begin
        index[c] <= 4'(column[c] - {first_column[8:3], 3'd0});
      end
    end
  end

  // read data tracking
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight[0] <= 1'b0;
      flight[1] <= 1'b0;
      flight[2] <= 1'b0;
      span_valid <= 1'b0;
    end else begin
      flight[0] <= request & grant;
      flight[1] <= flight[0];
      flight[2] <= flight[1];
      span_valid <= flight[2] & flight_end[2];
    end
  end

  always_ff @(posedge unit_clk) begin
    flight_second[0] <= second_word;
    flight_second[1] <= flight_second[0];
    flight_second[2] <= flight_second[1];
    flight_end[0] <= row_end;
    flight_end[1] <= flight_end[0];
    flight_end[2] <= flight_end[1];
    flight_plane[0] <= plane;
    flight_plane[1] <= flight_plane[0];
    flight_plane[2] <= flight_plane[1];
  end

  always_ff @(posedge load_clk) begin
    if (flight[2] & ~flight_second[2]) begin
      span_low <= rdata;
    end
    if (flight[2] & flight_second[2]) begin
      span_high <= rdata;
    end
    if (flight[2]) begin
      span_plane <= flight_plane[2];
    end
  end

  assign span = {span_high, span_low};

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      fetched_row[c*8 +: 8] = span[index[c]*8 +: 8];
    end
  end

  // buffer rows of each plane
  assign blue_enable = ~stall & ((span_valid & ~span_plane) | shift_blue);
  assign red_enable = ~stall & ((span_valid & span_plane) | shift_red);

  clock_gate u_blue_gate (
    .clk(clk),
    .enable(clock_enable & blue_enable),
    .test_enable(test_enable),
    .gated_clk(blue_clk)
  );

  clock_gate u_red_gate (
    .clk(clk),
    .enable(clock_enable & red_enable),
    .test_enable(test_enable),
    .gated_clk(red_clk)
  );

  always_ff @(posedge blue_clk) begin
    for (int r = 0; r < 4; r++) begin
      blue_chain[r] <= blue_chain[r + 1];
    end
    blue_chain[4] <= fetched_row;
  end

  always_ff @(posedge red_clk) begin
    for (int r = 0; r < 4; r++) begin
      red_chain[r] <= red_chain[r + 1];
    end
    red_chain[4] <= fetched_row;
  end

  assign blue_top = blue_chain[0];
  assign blue_second = blue_chain[1];
  assign red_top = red_chain[0];
  assign red_second = red_chain[1];

endmodule
