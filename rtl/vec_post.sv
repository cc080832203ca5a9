module vec_post
  import memc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         test_enable,

  input  picture_cfg_t search_cfg,
  input  progress_t    search_progress,
  output picture_cfg_t post_cfg,
  output progress_t    post_progress,

  output logic         vectors_request,
  output logic         vectors_write,
  output logic [7:0]   vectors_addr,
  output logic [47:0]  vectors_wdata,
  output logic [47:0]  vectors_mask,
  input  logic         vectors_grant,
  input  logic [47:0]  vectors_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    READ,
    MEDIAN,
    LAND,
    CLASSIFY,
    WRITE
  } state_t;

  state_t      state;
  logic        gated_clk;
  logic        gate_enable;
  logic        starting;
  logic        ready;

  logic [5:0]  block;
  logic [7:0]  row;
  logic [5:0]  first_block;
  logic [5:0]  last_block;
  logic [7:0]  last_row;
  logic [5:0]  wait_block;

  logic [3:0]  issued;
  logic [3:0]  received;
  logic [3:0]  read_count;
  logic        issue;
  logic [1:0]  issue_column;
  logic [1:0]  issue_row;
  logic [5:0]  column_raw;
  logic [5:0]  column;
  logic [7:0]  read_row;
  logic        flight_valid [3];
  logic [3:0]  flight_tag [3];
  logic        landing_read;

  logic signed [5:0] window_dx [3][3];
  logic signed [3:0] window_dy [3][3];
  logic [15:0] window_mad [3];

  logic [2:0]  median_delay;
  logic signed [5:0] median_dx;
  logic signed [3:0] median_dy;
  logic signed [5:0] filtered_dx;
  logic signed [3:0] filtered_dy;
  logic signed [6:0] landing_dx;
  logic signed [4:0] landing_dy;
  logic signed [7:0] landing_block_raw;
  logic signed [8:0] landing_row_raw;
  logic [5:0]  landing_block;
  logic [7:0]  landing_row;
  logic signed [5:0] backward_dx;
  logic signed [3:0] backward_dy;
  logic signed [6:0] sum_x;
  logic signed [4:0] sum_y;
  logic [5:0]  error;
  logic [8:0]  forward_mad;
  logic [8:0]  backward_mad;
  logic [1:0]  class_code;

  // dependency on search
  assign first_block = post_cfg.left_edge ? 6'd2 : 6'd1;
  assign last_block = post_cfg.right_edge ? 6'd31 : 6'd32;
  assign last_row = post_cfg.rows - 8'd1;
  assign wait_block = (block + 6'd2 > last_block) ? last_block : block + 6'd2;
  assign starting = state == IDLE && search_progress.seq != post_progress.seq;
  assign ready = search_progress.seq != post_progress.seq
               || (row == last_row ? search_progress.rows_done > row
                                   : (search_progress.rows_done > row + 8'd1
                                      || (search_progress.rows_done == row + 8'd1 && search_progress.block > wait_block)));
  // open in reset, so a simulator that starts with the reset already low still resets the flops behind it
  assign gate_enable = ~rst_n | ~stall & (starting | (state == WAIT ? ready : state != IDLE));

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      post_cfg <= '0;
      post_progress <= '0;
      block <= 6'd2;
      row <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (starting) begin
            post_cfg <= search_cfg;
            post_progress.seq <= search_progress.seq;
            post_progress.busy <= ~search_cfg.pass_through;
            post_progress.rows_done <= search_cfg.pass_through ? search_cfg.rows : 8'd0;
            post_progress.block <= 6'd2;
            block <= 6'd2;
            row <= '0;
            if (!search_cfg.pass_through) begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (ready) begin
            state <= READ;
          end
        end
        READ: begin
          if (received == read_count) begin
            state <= MEDIAN;
          end
        end
        MEDIAN: begin
          if (median_delay == 3'd4) begin
            state <= LAND;
          end
        end
        LAND: begin
          if (received == 4'd1) begin
            state <= CLASSIFY;
          end
        end
        CLASSIFY: begin
          state <= WRITE;
        end
        WRITE: begin
          if (vectors_grant) begin
            state <= WAIT;
            block <= block + 6'd1;
            post_progress.block <= block + 6'd1;
            if (block == LAST_STRIPE_BLOCK[5:0]) begin
              block <= 6'd2;
              row <= row + 8'd1;
              post_progress.block <= 6'd2;
              post_progress.rows_done <= row + 8'd1;
              if (row == last_row) begin
                post_progress.busy <= 1'b0;
                state <= IDLE;
              end
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // neighbour reads; the first block of a row loads all three columns
  assign read_count = (state == LAND) ? 4'd1 : (block == 6'd2) ? 4'd9 : 4'd3;
  assign issue_column = (block == 6'd2) ? 2'(issued / 4'd3) : 2'd2;
  assign issue_row = (block == 6'd2) ? 2'(issued % 4'd3) : 2'(issued);
  assign column_raw = block - 6'd1 + {4'd0, issue_column};
  assign column = (column_raw < first_block) ? first_block : (column_raw > last_block) ? last_block : column_raw;
  assign read_row = (issue_row == 2'd0) ? ((row == 8'd0) ? row : row - 8'd1)
                  : (issue_row == 2'd1) ? row
                  : ((row == last_row) ? row : row + 8'd1);
  assign landing_read = state == LAND;
  assign issue = (state == READ || state == LAND) && issued != read_count;

  always_comb begin
    vectors_request = issue || state == WRITE;
    vectors_write = state == WRITE;
    vectors_mask = 48'hFFF0_0000_0000;
    vectors_wdata = {filtered_dy, filtered_dx, class_code, 36'd0};
    if (state == WRITE) begin
      vectors_addr = {1'b0, row[1:0], 5'(block - 6'd1)};
    end else if (landing_read) begin
      vectors_addr = {1'b0, landing_row[1:0], 5'(landing_block - 6'd1)};
    end else begin
      vectors_addr = {1'b0, read_row[1:0], 5'(column - 6'd1)};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      received <= '0;
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
      flight_valid[2] <= 1'b0;
    end else begin
      flight_valid[0] <= issue & vectors_grant;
      flight_valid[1] <= flight_valid[0];
      flight_valid[2] <= flight_valid[1];
      if (issue & vectors_grant) begin
        issued <= issued + 4'd1;
      end
      if (flight_valid[2]) begin
        received <= received + 4'd1;
      end
      if ((state == READ && received == read_count) || (state == LAND && received == 4'd1)) begin
        issued <= '0;
        received <= '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    flight_tag[0] <= {issue_column, issue_row};
    flight_tag[1] <= flight_tag[0];
    flight_tag[2] <= flight_tag[1];
  end

  // window, slid one column per block
  always_ff @(posedge gated_clk) begin
    if (state == WAIT && ready && block != 6'd2) begin
      for (int r = 0; r < 3; r++) begin
        window_dx[0][r] <= window_dx[1][r];
        window_dy[0][r] <= window_dy[1][r];
        window_dx[1][r] <= window_dx[2][r];
        window_dy[1][r] <= window_dy[2][r];
      end
      window_mad[0] <= window_mad[1];
      window_mad[1] <= window_mad[2];
    end
    if (state == READ && flight_valid[2]) begin
      window_dx[flight_tag[2][3:2]][flight_tag[2][1:0]] <= vectors_rdata[5:0];
      window_dy[flight_tag[2][3:2]][flight_tag[2][1:0]] <= vectors_rdata[9:6];
      if (flight_tag[2][1:0] == 2'd1) begin
        window_mad[flight_tag[2][3:2]] <= vectors_rdata[35:20];
      end
    end
    if (state == LAND && flight_valid[2]) begin
      backward_dx <= vectors_rdata[15:10];
      backward_dy <= vectors_rdata[19:16];
    end
  end

  // medians
  vec_post_median #(.WIDTH(6)) u_median_dx (
    .clk(gated_clk),
    .values({window_dx[0][0], window_dx[0][1], window_dx[0][2],
             window_dx[1][0], window_dx[1][1], window_dx[1][2],
             window_dx[2][0], window_dx[2][1], window_dx[2][2]}),
    .median(median_dx)
  );

  vec_post_median #(.WIDTH(4)) u_median_dy (
    .clk(gated_clk),
    .values({window_dy[0][0], window_dy[0][1], window_dy[0][2],
             window_dy[1][0], window_dy[1][1], window_dy[1][2],
             window_dy[2][0], window_dy[2][1], window_dy[2][2]}),
    .median(median_dy)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      median_delay <= '0;
    end else if (state == MEDIAN) begin
      median_delay <= median_delay + 3'd1;
    end else begin
      median_delay <= '0;
    end
  end

  // landing block of the filtered vector
  assign landing_dx = 7'(filtered_dx) + 7'sd4;
  assign landing_dy = 5'(filtered_dy) + 5'sd4;
  assign landing_block_raw = $signed({2'b00, block}) + 8'(landing_dx >>> 3);
  assign landing_row_raw = $signed({1'b0, row}) + 9'(landing_dy >>> 3);

  always_ff @(posedge gated_clk) begin
    if (state == MEDIAN && median_delay == 3'd4) begin
      filtered_dx <= median_dx;
      filtered_dy <= median_dy;
    end
  end

  assign landing_block = (landing_block_raw < $signed({2'b00, first_block})) ? first_block
                       : (landing_block_raw > $signed({2'b00, last_block})) ? last_block
                       : landing_block_raw[5:0];
  assign landing_row = (landing_row_raw < 9'sd0) ? 8'd0
                     : (landing_row_raw > $signed({1'b0, last_row})) ? last_row
                     : landing_row_raw[7:0];

  // consistency and class
  assign sum_x = 7'(filtered_dx) + 7'(backward_dx);
  assign sum_y = 5'(filtered_dy) + 5'(backward_dy);
  assign forward_mad = {1'b0, window_mad[1][7:0]};
  assign backward_mad = {1'b0, window_mad[1][15:8]};

  always_ff @(posedge gated_clk) begin
    if (state == CLASSIFY) begin
      error <= 6'(sum_x < 0 ? -sum_x : sum_x) + 6'(sum_y < 0 ? -sum_y : sum_y);
    end
  end

  always_comb begin
    if (error <= {1'b0, post_cfg.cons}) begin
      class_code = CLASS_NORMAL;
    end else if (forward_mad >= backward_mad + {1'b0, post_cfg.occ}) begin
      class_code = CLASS_COVERED;
    end else if (backward_mad >= forward_mad + {1'b0, post_cfg.occ}) begin
      class_code = CLASS_UNCOVERED;
    end else begin
      class_code = CLASS_NORMAL;
    end
  end

endmodule
