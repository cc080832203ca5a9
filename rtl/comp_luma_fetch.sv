module comp_luma_fetch (
  input  logic              clk,
  input  logic              clock_enable,
  input  logic              rst_n,
  input  logic              stall,
  input  logic              test_enable,

  input  logic              job_valid,
  input  logic signed [9:0]  origin_x,
  input  logic signed [11:0] origin_y,
  input  logic [10:0]       row_line,
  input  logic [4:0]        row_slot,
  input  logic [10:0]       last_line,
  input  logic              left_edge,
  input  logic              right_edge,

  output logic              request,
  output logic [8:0]        addr_even,
  output logic [8:0]        addr_odd,
  input  logic              grant,
  input  logic [63:0]       rdata_even,
  input  logic [63:0]       rdata_odd,

  input  logic              shift_up,
  input  logic              consume,
  output logic [71:0]       top_row,
  output logic [71:0]       second_row,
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
  logic        chain_clk;
  logic        chain_enable;
  logic        unit_clk;
  logic        load_clk;

  logic [9:0]  low_x;
  logic [9:0]  high_x;
  logic signed [11:0] clamped_y;
  logic signed [11:0] slot_sum;
  logic [9:0]  column [9];
  logic [9:0]  first_column;
  logic [5:0]  first_word;
  logic [3:0]  index [9];
  logic [4:0]  slot;
  logic signed [11:0] line;
  logic [3:0]  issued;
  logic [3:0]  shifted;
  logic [8:0]  slot_addr;
  logic        flight [3];
  logic        span_valid;
  logic [127:0] span;
  logic [71:0] fetched_row;
  logic [71:0] chain [9];

  assign starting = state == IDLE && job_valid && !done && !filled;
  assign active = starting || state != IDLE;

  // clamped columns of the nine buffer columns
  assign low_x = left_edge ? 10'd16 : 10'd0;
  assign high_x = right_edge ? 10'd255 : 10'd271;

  always_comb begin
    for (int c = 0; c < 9; c++) begin
      if (origin_x + 10'(c) < $signed(low_x)) begin
        column[c] = low_x;
      end else if (origin_x + 10'(c) > $signed(high_x)) begin
        column[c] = high_x;
      end else begin
        column[c] = 10'(origin_x + 10'(c));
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

  assign clamped_y = (origin_y < 12'sd0) ? 12'sd0
                   : (origin_y > $signed({1'b0, last_line})) ? $signed({1'b0, last_line})
                   : origin_y;
  assign slot_sum = $signed({7'd0, row_slot}) + clamped_y - $signed({1'b0, row_line});

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      filled <= 1'b0;
      issued <= '0;
      shifted <= '0;
      slot <= '0;
      line <= '0;
      first_word <= '0;
    end else begin
      if (!job_valid) begin
        done <= 1'b0;
      end
      if (consume) begin
        filled <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (starting) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          first_word <= first_column[8:3];
          slot <= (slot_sum < 12'sd0) ? 5'(slot_sum + 12'sd28)
                : (slot_sum > 12'sd27) ? 5'(slot_sum - 12'sd28)
                : 5'(slot_sum);
          line <= origin_y;
          issued <= '0;
          shifted <= '0;
          state <= ISSUE;
        end
        ISSUE: begin
          if (grant) begin
            issued <= issued + 4'd1;
            line <= line + 12'sd1;
            if (line + 12'sd1 >= 12'sd1 && line + 12'sd1 <= $signed({1'b0, last_line})) begin
              slot <= (slot == 5'd27) ? 5'd0 : slot + 5'd1;
            end
            if (issued == 4'd8) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (shifted == 4'd9) begin
            state <= IDLE;
            done <= 1'b1;
            filled <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (span_valid) begin
        shifted <= shifted + 4'd1;
      end
    end
  end

  // one row is two words, one from each bank
  assign request = state == ISSUE;
  assign slot_addr = {slot, 4'd0} + {4'd0, slot};
  assign addr_odd = slot_addr + {4'd0, first_word[5:1]};
  assign addr_even = slot_addr + {4'd0, first_word[5:1]} + {8'd0, first_word[0]};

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
      span_valid <= flight[2];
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
      for (int c = 0; c < 9; c++) begin
        index[c] <= 4'(column[c] - {first_column[9:3], 3'd0});
      end
    end
  end

  always_ff @(posedge load_clk) begin
    if (flight[2]) begin
      span <= first_word[0] ? {rdata_even, rdata_odd} : {rdata_odd, rdata_even};
    end
  end

  always_comb begin
    for (int c = 0; c < 9; c++) begin
      fetched_row[c*8 +: 8] = span[index[c]*8 +: 8];
    end
  end

  // buffer rows, filled from the bottom and read from the top
  assign chain_enable = ~stall & (span_valid | shift_up);

  clock_gate u_chain_gate (
    .clk(clk),
    .enable(clock_enable & chain_enable),
    .test_enable(test_enable),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int r = 0; r < 8; r++) begin
      chain[r] <= chain[r + 1];
    end
    chain[8] <= fetched_row;
  end

  assign top_row = chain[0];
  assign second_row = chain[1];

endmodule
