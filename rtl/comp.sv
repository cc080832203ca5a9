module comp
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
  output picture_cfg_t comp_cfg,
  output progress_t    comp_progress,

  output logic         vectors_request,
  output logic [7:0]   vectors_addr,
  input  logic         vectors_grant,
  input  logic [47:0]  vectors_rdata,

  output logic         luma_prev_request,
  output logic [8:0]   luma_prev_addr_even,
  output logic [8:0]   luma_prev_addr_odd,
  input  logic         luma_prev_grant,
  input  logic [63:0]  luma_prev_rdata_even,
  input  logic [63:0]  luma_prev_rdata_odd,
  output logic         luma_next_request,
  output logic [8:0]   luma_next_addr_even,
  output logic [8:0]   luma_next_addr_odd,
  input  logic         luma_next_grant,
  input  logic [63:0]  luma_next_rdata_even,
  input  logic [63:0]  luma_next_rdata_odd,
  output logic         chroma_prev_request,
  output logic [8:0]   chroma_prev_addr,
  input  logic         chroma_prev_grant,
  input  logic [63:0]  chroma_prev_rdata,
  output logic         chroma_next_request,
  output logic [8:0]   chroma_next_addr,
  input  logic         chroma_next_grant,
  input  logic [63:0]  chroma_next_rdata,

  output logic         pixel_valid,
  output logic [7:0]   pixel,
  output logic         pixel_picture_first,
  output logic         pixel_row_first,
  output logic [1:0]   pixel_phase,
  output logic         pixel_block_last,
  output logic         pixel_picture_last
);

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_WAIT,
    JOB_READ,
    JOB_DATA,
    JOB_SCALE,
    JOB_PLACE
  } job_state_t;

  job_state_t  job_state;
  logic        gated_clk;
  logic        gate_enable;
  logic        next_clk;
  logic        next_enable;
  logic        job_clk;
  logic        job_enable;
  logic        fetch_next;
  logic        starting;
  logic        ready;
  logic        job_work;

  // job sequence
  logic [5:0]  next_block;
  logic [7:0]  next_row;
  logic [1:0]  next_phase;
  logic [1:0]  first_phase;
  logic        next_last_phase;
  logic [10:0] next_line8;
  logic [9:0]  next_line4;
  logic [4:0]  next_slot8;
  logic [3:0]  next_slot4;
  logic        vector_flight [3];
  logic signed [5:0] vector_dx;
  logic signed [3:0] vector_dy;
  logic [1:0]  vector_class;
  logic signed [7:0] prev_x;
  logic signed [7:0] next_x;
  logic signed [5:0] prev_y;
  logic signed [5:0] next_y;
  logic signed [7:0] scaled_x;
  logic signed [5:0] scaled_y;
  logic signed [7:0] half_prev_x;
  logic signed [7:0] half_next_x;
  logic signed [5:0] half_prev_y;
  logic signed [5:0] half_next_y;

  // job parameters for the fetch, copied to the blend at its start
  logic        job_valid;
  logic [5:0]  job_block;
  logic [7:0]  job_row;
  logic        job_last_phase;
  logic [10:0] job_line8;
  logic [9:0]  job_line4;
  logic [4:0]  job_slot8;
  logic [3:0]  job_slot4;
  logic signed [9:0]  luma_prev_x;
  logic signed [11:0] luma_prev_y;
  logic signed [9:0]  luma_next_x;
  logic signed [11:0] luma_next_y;
  logic signed [8:0]  chroma_prev_x;
  logic signed [10:0] chroma_prev_y;
  logic signed [8:0]  chroma_next_x;
  logic signed [10:0] chroma_next_y;
  logic [1:0]  job_luma_prev_u;
  logic [1:0]  job_luma_prev_t;
  logic [1:0]  job_luma_next_u;
  logic [1:0]  job_luma_next_t;
  logic [1:0]  job_chroma_prev_u;
  logic [1:0]  job_chroma_prev_t;
  logic [1:0]  job_chroma_next_u;
  logic [1:0]  job_chroma_next_t;
  logic [2:0]  job_prev_weight;
  logic [2:0]  job_next_weight;
  logic [1:0]  job_phase_mark;
  logic        job_picture_first;
  logic        job_row_first;
  logic        job_picture_last;

  // fetch engines
  logic [10:0] last_line;
  logic [9:0]  last_chroma_line;
  logic [71:0] luma_prev_top;
  logic [71:0] luma_prev_second;
  logic [71:0] luma_next_top;
  logic [71:0] luma_next_second;
  logic [39:0] blue_prev_top;
  logic [39:0] blue_prev_second;
  logic [39:0] red_prev_top;
  logic [39:0] red_prev_second;
  logic [39:0] blue_next_top;
  logic [39:0] blue_next_second;
  logic [39:0] red_next_top;
  logic [39:0] red_next_second;
  logic        luma_prev_filled;
  logic        luma_next_filled;
  logic        chroma_prev_filled;
  logic        chroma_next_filled;
  logic        luma_prev_done;
  logic        luma_next_done;
  logic        chroma_prev_done;
  logic        chroma_next_done;
  logic        luma_prev_active;
  logic        luma_next_active;
  logic        chroma_prev_active;
  logic        chroma_next_active;

  // blend
  logic        blend_active;
  logic        blend_next;
  logic        blend_start;
  logic [6:0]  blend_count;
  logic        blend_luma;
  logic        blend_red;
  logic [3:0]  blend_column;
  logic        shift_luma;
  logic        shift_blue;
  logic        shift_red;
  logic        consume_luma;
  logic        consume_blue;
  logic        consume_red;
  logic [1:0]  blend_luma_prev_u;
  logic [1:0]  blend_luma_prev_t;
  logic [1:0]  blend_luma_next_u;
  logic [1:0]  blend_luma_next_t;
  logic [1:0]  blend_chroma_prev_u;
  logic [1:0]  blend_chroma_prev_t;
  logic [1:0]  blend_chroma_next_u;
  logic [1:0]  blend_chroma_next_t;
  logic [2:0]  blend_prev_weight;
  logic [2:0]  blend_next_weight;
  logic [1:0]  blend_phase_mark;
  logic        blend_picture_first;
  logic        blend_row_first;
  logic        blend_picture_last;
  logic [71:0] prev_top;
  logic [71:0] prev_second;
  logic [71:0] next_top;
  logic [71:0] next_second;

  logic        select_valid;
  logic        select_next_on;
  logic [7:0]  select_prev [4];
  logic [7:0]  select_next [4];
  logic [1:0]  select_prev_u;
  logic [1:0]  select_prev_t;
  logic [1:0]  select_next_u;
  logic [1:0]  select_next_t;
  logic [2:0]  select_prev_weight;
  logic [2:0]  select_next_weight;
  logic [5:0]  select_marks;
  logic        across_valid;
  logic        across_next_on;
  logic [9:0]  across_prev [2];
  logic [9:0]  across_next [2];
  logic [1:0]  across_prev_t;
  logic [1:0]  across_next_t;
  logic [2:0]  across_prev_weight;
  logic [2:0]  across_next_weight;
  logic [5:0]  across_marks;
  logic        sample_valid;
  logic [7:0]  sample_prev;
  logic [7:0]  sample_next;
  logic [2:0]  sample_prev_weight;
  logic [2:0]  sample_next_weight;
  logic [5:0]  sample_marks;
  logic        weigh_valid;
  logic [9:0]  weigh_prev;
  logic [9:0]  weigh_next;
  logic [5:0]  weigh_marks;

  // root gate
  assign starting = job_state == JOB_IDLE && !comp_progress.busy && post_progress.seq != comp_progress.seq;
  assign ready = comp_cfg.pass_through
               ? (write_progress.seq != comp_progress.seq || write_progress.rows_done > next_row)
               : (post_progress.seq != comp_progress.seq || post_progress.rows_done > next_row
                  || (post_progress.rows_done == next_row && post_progress.block > next_block));
  assign job_work = starting
                  || (job_state == JOB_WAIT && !job_valid && (ready || next_phase != first_phase))
                  || (job_state != JOB_IDLE && job_state != JOB_WAIT);
  assign fetch_next = ~comp_cfg.pass_through;
  assign blend_start = job_valid && !blend_active && luma_prev_filled && chroma_prev_filled
                     && (luma_next_filled && chroma_next_filled || !fetch_next);
  // open in reset, so a simulator that starts with the reset already low still resets the flops behind it
  assign gate_enable = ~rst_n | ~stall & (job_work | blend_start | blend_active | select_valid | across_valid | sample_valid
                                 | weigh_valid | pixel_valid | luma_prev_active | luma_next_active
                                 | chroma_prev_active | chroma_next_active);

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // job parameter gate
  assign job_enable = ~stall & (job_state == JOB_SCALE | job_state == JOB_PLACE | blend_start);

  clock_gate u_job_gate (
    .clk(clk),
    .enable(job_enable),
    .test_enable(test_enable),
    .gated_clk(job_clk)
  );

  // n frame gate
  // Pass-through sends P unchanged, so the N fetch engines and the N half of the bilinear stages stay stopped.
  assign next_enable = ~rst_n | ~stall_south & (luma_next_active | chroma_next_active | blend_active & blend_next
                                                | select_next_on | across_next_on);

  clock_gate u_next_gate (
    .clk(clk),
    .enable(next_enable),
    .test_enable(test_enable),
    .gated_clk(next_clk)
  );

  // job sequence
  assign first_phase = comp_cfg.two_d ? 2'd1 : comp_cfg.phase;
  assign next_last_phase = ~comp_cfg.two_d | next_phase == 2'd3;
  assign vectors_request = job_state == JOB_READ;
  assign vectors_addr = {1'b0, next_row[1:0], 5'(next_block - 6'd1)};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      comp_cfg <= '0;
      next_block <= 6'd2;
      next_row <= '0;
      next_phase <= 2'd2;
      next_line8 <= '0;
      next_line4 <= '0;
      next_slot8 <= '0;
      next_slot4 <= '0;
      vector_flight[0] <= 1'b0;
      vector_flight[1] <= 1'b0;
      vector_flight[2] <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      vector_flight[0] <= vectors_request & vectors_grant;
      vector_flight[1] <= vector_flight[0];
      vector_flight[2] <= vector_flight[1];
      if (blend_start) begin
        job_valid <= 1'b0;
      end
      case (job_state)
        JOB_IDLE: begin
          if (starting) begin
            comp_cfg <= post_cfg;
            next_block <= 6'd2;
            next_row <= '0;
            next_phase <= post_cfg.two_d ? 2'd1 : post_cfg.phase;
            next_line8 <= '0;
            next_line4 <= '0;
            next_slot8 <= '0;
            next_slot4 <= '0;
            job_state <= JOB_WAIT;
          end
        end
        JOB_WAIT: begin
          if (!job_valid && next_phase != first_phase) begin
            job_state <= JOB_SCALE;
          end else if (!job_valid && ready && comp_cfg.pass_through) begin
            job_state <= JOB_SCALE;
          end else if (!job_valid && ready) begin
            job_state <= JOB_READ;
          end
        end
        JOB_READ: begin
          if (vectors_grant) begin
            job_state <= JOB_DATA;
          end
        end
        JOB_DATA: begin
          if (vector_flight[2]) begin
            job_state <= JOB_SCALE;
          end
        end
        JOB_SCALE: begin
          job_state <= JOB_PLACE;
        end
        JOB_PLACE: begin
          job_valid <= 1'b1;
          job_state <= JOB_WAIT;
          if (next_last_phase) begin
            next_phase <= first_phase;
            next_block <= next_block + 6'd1;
            if (next_block == LAST_STRIPE_BLOCK[5:0]) begin
              next_block <= 6'd2;
              next_row <= next_row + 8'd1;
              next_line8 <= next_line8 + 11'd8;
              next_line4 <= next_line4 + 10'd4;
              next_slot8 <= (next_slot8 >= 5'd20) ? next_slot8 - 5'd20 : next_slot8 + 5'd8;
              next_slot4 <= (next_slot4 >= 4'd10) ? next_slot4 - 4'd10 : next_slot4 + 4'd4;
              if (next_row == comp_cfg.rows - 8'd1) begin
                job_state <= JOB_IDLE;
              end
            end
          end else begin
            next_phase <= next_phase + 2'd1;
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_state == JOB_WAIT && comp_cfg.pass_through) begin
      vector_dx <= '0;
      vector_dy <= '0;
      vector_class <= CLASS_COVERED;
    end
    if (job_state == JOB_DATA && vector_flight[2]) begin
      vector_dx <= vectors_rdata[43:38];
      vector_dy <= vectors_rdata[47:44];
      vector_class <= vectors_rdata[37:36];
    end
  end

  // displacements at phase a: P along -a f, N along (4 - a) f
  assign scaled_x = (next_phase == 2'd1) ? 8'(vector_dx)
                  : (next_phase == 2'd2) ? 8'(vector_dx) <<< 1
                  : 8'(vector_dx) + (8'(vector_dx) <<< 1);
  assign scaled_y = (next_phase == 2'd1) ? 6'(vector_dy)
                  : (next_phase == 2'd2) ? 6'(vector_dy) <<< 1
                  : 6'(vector_dy) + (6'(vector_dy) <<< 1);

  always_ff @(posedge job_clk) begin
    if (job_state == JOB_SCALE) begin
      prev_x <= -scaled_x;
      prev_y <= -scaled_y;
      next_x <= (8'(vector_dx) <<< 2) - scaled_x;
      next_y <= (6'(vector_dy) <<< 2) - scaled_y;
    end
  end

  assign half_prev_x = prev_x >>> 1;
  assign half_next_x = next_x >>> 1;
  assign half_prev_y = prev_y >>> 1;
  assign half_next_y = next_y >>> 1;

  always_ff @(posedge job_clk) begin
    if (job_state == JOB_PLACE) begin
      job_block <= next_block;
      job_row <= next_row;
      job_last_phase <= next_last_phase;
      job_line8 <= next_line8;
      job_line4 <= next_line4;
      job_slot8 <= next_slot8;
      job_slot4 <= next_slot4;
      luma_prev_x <= $signed({1'b0, next_block, 3'd0}) + 10'(prev_x >>> 2);
      luma_prev_y <= $signed({1'b0, next_line8}) + 12'(prev_y >>> 2);
      luma_next_x <= $signed({1'b0, next_block, 3'd0}) + 10'(next_x >>> 2);
      luma_next_y <= $signed({1'b0, next_line8}) + 12'(next_y >>> 2);
      chroma_prev_x <= $signed({1'b0, next_block, 2'd0}) + 9'(half_prev_x >>> 2);
      chroma_prev_y <= $signed({1'b0, next_line4}) + 11'(half_prev_y >>> 2);
      chroma_next_x <= $signed({1'b0, next_block, 2'd0}) + 9'(half_next_x >>> 2);
      chroma_next_y <= $signed({1'b0, next_line4}) + 11'(half_next_y >>> 2);
      job_luma_prev_u <= prev_x[1:0];
      job_luma_prev_t <= prev_y[1:0];
      job_luma_next_u <= next_x[1:0];
      job_luma_next_t <= next_y[1:0];
      job_chroma_prev_u <= half_prev_x[1:0];
      job_chroma_prev_t <= half_prev_y[1:0];
      job_chroma_next_u <= half_next_x[1:0];
      job_chroma_next_t <= half_next_y[1:0];
      case (vector_class)
        CLASS_COVERED: begin
          job_prev_weight <= 3'd4;
          job_next_weight <= 3'd0;
        end
        CLASS_UNCOVERED: begin
          job_prev_weight <= 3'd0;
          job_next_weight <= 3'd4;
        end
        default: begin
          job_prev_weight <= 3'd4 - {1'b0, next_phase};
          job_next_weight <= {1'b0, next_phase};
        end
      endcase
      job_phase_mark <= comp_cfg.pass_through ? 2'd0 : next_phase;
      job_row_first <= next_block == 6'd2 && next_phase == first_phase;
      job_picture_first <= next_block == 6'd2 && next_phase == first_phase && next_row == 8'd0;
      job_picture_last <= next_block == LAST_STRIPE_BLOCK[5:0] && next_last_phase && next_row == comp_cfg.rows - 8'd1;
    end
  end

  // fetch engines
  assign last_line = {comp_cfg.rows, 3'd0} - 11'd1;
  assign last_chroma_line = {comp_cfg.rows, 2'd0} - 10'd1;

  comp_luma_fetch u_luma_prev (
    .clk(clk),
    .clock_enable(gate_enable),
    .rst_n(rst_n),
    .stall(stall_north),
    .test_enable(test_enable),
    .job_valid(job_valid),
    .origin_x(luma_prev_x),
    .origin_y(luma_prev_y),
    .row_line(job_line8),
    .row_slot(job_slot8),
    .last_line(last_line),
    .left_edge(comp_cfg.left_edge),
    .right_edge(comp_cfg.right_edge),
    .request(luma_prev_request),
    .addr_even(luma_prev_addr_even),
    .addr_odd(luma_prev_addr_odd),
    .grant(luma_prev_grant),
    .rdata_even(luma_prev_rdata_even),
    .rdata_odd(luma_prev_rdata_odd),
    .shift_up(shift_luma),
    .consume(consume_luma),
    .top_row(luma_prev_top),
    .second_row(luma_prev_second),
    .filled(luma_prev_filled),
    .done(luma_prev_done),
    .active(luma_prev_active)
  );

  comp_luma_fetch u_luma_next (
    .clk(clk),
    .clock_enable(next_enable),
    .rst_n(rst_n),
    .stall(stall_south),
    .test_enable(test_enable),
    .job_valid(job_valid & fetch_next),
    .origin_x(luma_next_x),
    .origin_y(luma_next_y),
    .row_line(job_line8),
    .row_slot(job_slot8),
    .last_line(last_line),
    .left_edge(comp_cfg.left_edge),
    .right_edge(comp_cfg.right_edge),
    .request(luma_next_request),
    .addr_even(luma_next_addr_even),
    .addr_odd(luma_next_addr_odd),
    .grant(luma_next_grant),
    .rdata_even(luma_next_rdata_even),
    .rdata_odd(luma_next_rdata_odd),
    .shift_up(shift_luma),
    .consume(consume_luma),
    .top_row(luma_next_top),
    .second_row(luma_next_second),
    .filled(luma_next_filled),
    .done(luma_next_done),
    .active(luma_next_active)
  );

  comp_chroma_fetch u_chroma_prev (
    .clk(clk),
    .clock_enable(gate_enable),
    .rst_n(rst_n),
    .stall(stall_north),
    .test_enable(test_enable),
    .job_valid(job_valid),
    .origin_x(chroma_prev_x),
    .origin_y(chroma_prev_y),
    .row_line(job_line4),
    .row_slot(job_slot4),
    .last_line(last_chroma_line),
    .left_edge(comp_cfg.left_edge),
    .right_edge(comp_cfg.right_edge),
    .request(chroma_prev_request),
    .addr(chroma_prev_addr),
    .grant(chroma_prev_grant),
    .rdata(chroma_prev_rdata),
    .shift_blue(shift_blue),
    .shift_red(shift_red),
    .consume_blue(consume_blue),
    .consume_red(consume_red),
    .blue_top(blue_prev_top),
    .blue_second(blue_prev_second),
    .red_top(red_prev_top),
    .red_second(red_prev_second),
    .filled(chroma_prev_filled),
    .done(chroma_prev_done),
    .active(chroma_prev_active)
  );

  comp_chroma_fetch u_chroma_next (
    .clk(clk),
    .clock_enable(next_enable),
    .rst_n(rst_n),
    .stall(stall_south),
    .test_enable(test_enable),
    .job_valid(job_valid & fetch_next),
    .origin_x(chroma_next_x),
    .origin_y(chroma_next_y),
    .row_line(job_line4),
    .row_slot(job_slot4),
    .last_line(last_chroma_line),
    .left_edge(comp_cfg.left_edge),
    .right_edge(comp_cfg.right_edge),
    .request(chroma_next_request),
    .addr(chroma_next_addr),
    .grant(chroma_next_grant),
    .rdata(chroma_next_rdata),
    .shift_blue(shift_blue),
    .shift_red(shift_red),
    .consume_blue(consume_blue),
    .consume_red(consume_red),
    .blue_top(blue_next_top),
    .blue_second(blue_next_second),
    .red_top(red_next_top),
    .red_second(red_next_second),
    .filled(chroma_next_filled),
    .done(chroma_next_done),
    .active(chroma_next_active)
  );

  // blend sequence: 64 luma, 16 cb, 16 cr, one pixel a cycle
  assign blend_luma = blend_count < 7'd64;
  assign blend_red = blend_count >= 7'd80;
  assign blend_column = blend_luma ? {1'b0, blend_count[2:0]} : {2'b00, blend_count[1:0]};
  assign shift_luma = blend_active & blend_luma & blend_count[2:0] == 3'd7;
  assign shift_blue = blend_active & ~blend_luma & ~blend_red & blend_count[1:0] == 2'd3;
  assign shift_red = blend_active & blend_red & blend_count[1:0] == 2'd3;
  assign consume_luma = blend_active & blend_count == 7'd63;
  assign consume_blue = blend_active & blend_count == 7'd79;
  assign consume_red = blend_active & blend_count == 7'd95;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_active <= 1'b0;
      blend_next <= 1'b0;
      blend_count <= '0;
      comp_progress <= '0;
    end else begin
      if (starting) begin
        comp_progress.seq <= post_progress.seq;
        comp_progress.busy <= 1'b1;
        comp_progress.rows_done <= '0;
        comp_progress.block <= 6'd2;
      end
      if (blend_start) begin
        blend_active <= 1'b1;
        blend_next <= fetch_next;
        blend_count <= '0;
        if (job_last_phase) begin
          comp_progress.block <= job_block + 6'd1;
          if (job_block == LAST_STRIPE_BLOCK[5:0]) begin
            comp_progress.block <= 6'd2;
            comp_progress.rows_done <= job_row + 8'd1;
          end
        end
        if (job_picture_last) begin
          comp_progress.busy <= 1'b0;
        end
      end else if (blend_active) begin
        blend_count <= blend_count + 7'd1;
        if (blend_count == 7'd95) begin
          blend_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge job_clk) begin
    if (blend_start) begin
      blend_luma_prev_u <= job_luma_prev_u;
      blend_luma_prev_t <= job_luma_prev_t;
      blend_luma_next_u <= job_luma_next_u;
      blend_luma_next_t <= job_luma_next_t;
      blend_chroma_prev_u <= job_chroma_prev_u;
      blend_chroma_prev_t <= job_chroma_prev_t;
      blend_chroma_next_u <= job_chroma_next_u;
      blend_chroma_next_t <= job_chroma_next_t;
      blend_prev_weight <= job_prev_weight;
      blend_next_weight <= job_next_weight;
      blend_phase_mark <= job_phase_mark;
      blend_picture_first <= job_picture_first;
      blend_row_first <= job_row_first;
      blend_picture_last <= job_picture_last;
    end
  end

  // pixel select
  assign prev_top = blend_luma ? luma_prev_top : {32'd0, blend_red ? red_prev_top : blue_prev_top};
  assign prev_second = blend_luma ? luma_prev_second : {32'd0, blend_red ? red_prev_second : blue_prev_second};
  assign next_top = blend_luma ? luma_next_top : {32'd0, blend_red ? red_next_top : blue_next_top};
  assign next_second = blend_luma ? luma_next_second : {32'd0, blend_red ? red_next_second : blue_next_second};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_next_on <= 1'b0;
      across_valid <= 1'b0;
      across_next_on <= 1'b0;
      sample_valid <= 1'b0;
      weigh_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      select_valid <= blend_active;
      select_next_on <= blend_active & blend_next;
      across_valid <= select_valid;
      across_next_on <= select_next_on;
      sample_valid <= across_valid;
      weigh_valid <= sample_valid;
      pixel_valid <= weigh_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    select_prev[0] <= prev_top[blend_column*8 +: 8];
    select_prev[1] <= prev_top[(blend_column + 4'd1)*8 +: 8];
    select_prev[2] <= prev_second[blend_column*8 +: 8];
    select_prev[3] <= prev_second[(blend_column + 4'd1)*8 +: 8];
    select_prev_u <= blend_luma ? blend_luma_prev_u : blend_chroma_prev_u;
    select_prev_t <= blend_luma ? blend_luma_prev_t : blend_chroma_prev_t;
    select_prev_weight <= blend_prev_weight;
    select_next_weight <= blend_next_weight;
    select_marks <= {blend_picture_last & blend_count == 7'd95,
                     blend_count == 7'd95,
                     blend_phase_mark,
                     blend_row_first & blend_count == 7'd0,
                     blend_picture_first & blend_count == 7'd0};
  end

  // bilinear across, then down, then the blend in quarters
  always_ff @(posedge gated_clk) begin
    across_prev[0] <= comp_lerp(select_prev[0], select_prev[1], select_prev_u);
    across_prev[1] <= comp_lerp(select_prev[2], select_prev[3], select_prev_u);
    across_prev_t <= select_prev_t;
    across_prev_weight <= select_prev_weight;
    across_next_weight <= select_next_weight;
    across_marks <= select_marks;

    sample_prev <= comp_down(across_prev[0], across_prev[1], across_prev_t);
    sample_prev_weight <= across_prev_weight;
    sample_next_weight <= across_next_weight;
    sample_marks <= across_marks;

    weigh_prev <= comp_weigh(sample_prev, sample_prev_weight);
    weigh_next <= comp_weigh(sample_next, sample_next_weight);
    weigh_marks <= sample_marks;

    pixel <= 8'((11'(weigh_prev) + 11'(weigh_next) + 11'd2) >> 2);
    {pixel_picture_last, pixel_block_last, pixel_phase, pixel_row_first, pixel_picture_first} <= weigh_marks;
  end

  // n half of the select, across and down stages
  always_ff @(posedge next_clk) begin
    select_next[0] <= next_top[blend_column*8 +: 8];
    select_next[1] <= next_top[(blend_column + 4'd1)*8 +: 8];
    select_next[2] <= next_second[blend_column*8 +: 8];
    select_next[3] <= next_second[(blend_column + 4'd1)*8 +: 8];
    select_next_u <= blend_luma ? blend_luma_next_u : blend_chroma_next_u;
    select_next_t <= blend_luma ? blend_luma_next_t : blend_chroma_next_t;

    across_next[0] <= comp_lerp(select_next[0], select_next[1], select_next_u);
    across_next[1] <= comp_lerp(select_next[2], select_next[3], select_next_u);
    across_next_t <= select_next_t;

    sample_next <= comp_down(across_next[0], across_next[1], across_next_t);
  end

  // A zero weight gives zero without the sample, which is left unknown in simulation until N is first fetched.
  function automatic logic [9:0] comp_weigh(input logic [7:0] sample, input logic [2:0] weight);
    case (weight)
      3'd0: comp_weigh = '0;
      3'd1: comp_weigh = 10'(sample);
      3'd2: comp_weigh = 10'(sample) << 1;
      3'd3: comp_weigh = 10'(sample) + (10'(sample) << 1);
      default: comp_weigh = 10'(sample) << 2;
    endcase
  endfunction

  function automatic logic [9:0] comp_lerp(input logic [7:0] left, input logic [7:0] right, input logic [1:0] fraction);
    comp_lerp = 10'(left) * (10'd4 - 10'(fraction)) + 10'(right) * 10'(fraction);
  endfunction

  function automatic logic [7:0] comp_down(input logic [9:0] upper, input logic [9:0] lower, input logic [1:0] fraction);
    comp_down = 8'((12'(upper) * (12'd4 - 12'(fraction)) + 12'(lower) * 12'(fraction) + 12'd8) >> 4);
  endfunction

endmodule
