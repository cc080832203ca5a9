module search #(
  parameter int SAD_LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stall,
  input  logic                   test_enable,
  input  memc_pkg::picture_cfg_t write_cfg,
  input  memc_pkg::progress_t    write_progress,
  output memc_pkg::picture_cfg_t search_cfg,
  output memc_pkg::progress_t    search_progress,
  output logic [3:0]             luma_read,
  output logic [3:0][8:0]        luma_addr,
  input  logic [3:0][63:0]       luma_rdata,
  output logic                   vectors_enable,
  output logic                   vectors_write,
  output logic [7:0]             vectors_addr,
  output logic [47:0]            vectors_wdata,
  output logic [47:0]            vectors_mask,
  input  logic [47:0]            vectors_rdata,
  output logic                   winner_late
);

  import memc_pkg::*;

  // the schedule below is written for eight lanes in two groups
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = SAD_LANES / GROUP_LANES;
  localparam int LANE_BITS = $clog2(SAD_LANES);
  localparam int STAGES = 10;

  typedef struct packed {
    logic                 lo_valid;
    logic                 hi_valid;
    logic                 lo_odd;
    logic                 next_frame;
    logic [2:0]           shift;
    logic                 horizontal;
    logic                 vertical;
    logic                 current_backward;
    logic                 current_buffer;
    logic [2:0]           current_row;
    logic [SAD_LANES-1:0] first;
    logic [SAD_LANES-1:0] last;
    logic                 load_forward;
    logic                 load_backward;
    logic                 load_odd;
    logic                 load_buffer;
    logic [2:0]           load_row;
    logic                 slot_valid;
    logic                 slot_backward;
    logic [LANE_BITS-1:0] slot_lane;
    logic [5:0]           slot_dx;
    logic [3:0]           slot_dy;
    logic                 slot_in_range;
    logic                 slot_first;
    logic                 slot_end;
    logic                 slot_final;
  } control_t;

  typedef struct packed {
    logic [4:0] line_slot;
    logic [4:0] lo_half;
    logic [4:0] hi_half;
    logic [4:0] load_slot;
    logic [4:0] load_half;
  } address_t;

  // sequencer, on its own gate
  picture_cfg_t cfg;
  progress_t    progress;
  logic         fill_active;
  logic         run_active;
  logic [2:0]   fill_cycle;
  logic [7:0]   cycle;
  logic [5:0]   block;
  logic [7:0]   row;
  logic [4:0]   row_slot;
  logic         buffer;
  logic         first_row;
  logic         last_row;
  logic         first_block;
  logic         last_block;
  logic [5:0]   block_last;
  logic         sequencer_enable;
  logic         sequencer_clk;
  logic         gate_enable;
  logic         datapath_clk;
  logic         block_written;

  clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(sequencer_enable),
    .test_enable(test_enable),
    .gated_clk(sequencer_clk)
  );

  search_sequencer u_sequencer (
    .clk(sequencer_clk),
    .rst_n(rst_n),
    .stall(stall),
    .write_cfg(write_cfg),
    .write_progress(write_progress),
    .block_written(block_written),
    .cfg(cfg),
    .progress(progress),
    .fill_active(fill_active),
    .run_active(run_active),
    .fill_cycle(fill_cycle),
    .cycle(cycle),
    .block(block),
    .row(row),
    .row_slot(row_slot),
    .buffer(buffer),
    .first_row(first_row),
    .last_row(last_row),
    .first_block(first_block),
    .last_block(last_block),
    .block_last(block_last),
    .sequencer_enable(sequencer_enable),
    .gate_enable(gate_enable)
  );

  assign search_cfg = cfg;
  assign search_progress = progress;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(datapath_clk)
  );

  // candidate generator state
  logic [5:0]  centre_dx_q [2];
  logic [3:0]  centre_dy_q [2];
  logic [19:0] top_q;
  logic [19:0] top_right_q;
  logic [19:0] top_right_next_q;

  typedef enum logic [1:0] {
    SLOT_NONE,
    SLOT_PREDICTOR,
    SLOT_HORIZONTAL,
    SLOT_VERTICAL
  } slot_kind_t;

  typedef struct packed {
    logic       run;
    logic       predictors;
    logic       horizontal;
    logic       vertical;
    logic       backward;
    logic       backward_vertical;
    logic [2:0] row_index;
    logic [1:0] predictor_index;
    logic [2:0] group;
    logic [4:0] vertical_index;
    logic [5:0] predictor_dx;
    logic [3:0] predictor_dy;
    logic [5:0] centre_dx;
    logic [3:0] centre_dy;
    logic [5:0] block;
    logic [4:0] row_slot;
    logic       first_row;
    logic       last_row;
    logic       buffer;
    logic       load_forward;
    logic       load_backward;
    logic [2:0] load_row;
    logic [5:0] load_word;
    logic       load_buffer;
    slot_kind_t slot_kind;
    logic       slot_valid;
    logic       slot_backward;
    logic [5:0] slot_index;
    logic [5:0] slot_centre_dx;
    logic [3:0] slot_centre_dy;
  } step_t;

  // step of the block schedule
  logic       forward_predictors;
  logic       backward_predictors;
  logic       forward_horizontal;
  logic       backward_horizontal;
  logic       forward_vertical;
  logic       backward_vertical;
  logic       backward;
  logic [7:0] horizontal_index;
  logic [7:0] vertical_index;

  assign forward_predictors = run_active & (cycle < 8'd32);
  assign backward_predictors = run_active & (cycle >= 8'd32) & (cycle < 8'd64);
  assign forward_horizontal = run_active & (cycle >= 8'd64) & (cycle < 8'd104);
  assign backward_horizontal = run_active & (cycle >= 8'd104) & (cycle < 8'd144);
  assign forward_vertical = run_active & (cycle >= 8'd144) & (cycle < 8'd164);
  assign backward_vertical = run_active & (cycle >= 8'd164);
  assign backward = backward_predictors | backward_horizontal | backward_vertical;
  assign horizontal_index = cycle - (backward ? 8'd104 : 8'd64);
  assign vertical_index = cycle - (backward ? 8'd164 : 8'd144);

  // predictor of this cycle: left, top, top-right, zero
  logic [5:0] predictor_dx;
  logic [3:0] predictor_dy;

  always_comb begin
    predictor_dx = '0;
    predictor_dy = '0;
    case (cycle[4:3])
      2'd0: begin
        if (!first_block) begin
          predictor_dx = centre_dx_q[backward];
          predictor_dy = centre_dy_q[backward];
        end
      end
      2'd1: begin
        if (!first_row) begin
          predictor_dx = backward ? top_q[15:10] : top_q[5:0];
          predictor_dy = backward ? top_q[19:16] : top_q[9:6];
        end
      end
      2'd2: begin
        if (!first_row && !last_block) begin
          predictor_dx = backward ? top_right_q[15:10] : top_right_q[5:0];
          predictor_dy = backward ? top_right_q[19:16] : top_right_q[9:6];
        end
      end
      default: begin
      end
    endcase
  end

  // schedule decode, registered ahead of the arithmetic
  step_t step;
  step_t step_q;

  always_comb begin
    step = '0;
    step.run = run_active;
    step.predictors = forward_predictors | backward_predictors;
    step.horizontal = forward_horizontal | backward_horizontal;
    step.vertical = forward_vertical | backward_vertical;
    step.backward = backward;
    step.backward_vertical = backward_vertical;
    step.row_index = cycle[2:0];
    step.predictor_index = cycle[4:3];
    step.group = horizontal_index[5:3];
    step.vertical_index = vertical_index[4:0];
    step.predictor_dx = predictor_dx;
    step.predictor_dy = predictor_dy;
    step.centre_dx = centre_dx_q[backward];
    step.centre_dy = centre_dy_q[backward];
    step.block = block;
    step.row_slot = row_slot;
    step.first_row = first_row;
    step.last_row = last_row;
    step.buffer = buffer;
    step.load_forward = fill_active | (run_active & (cycle < 8'd8) & ~last_block);
    step.load_backward = fill_active | (run_active & (cycle >= 8'd32) & (cycle < 8'd40) & ~last_block);
    step.load_row = fill_active ? fill_cycle : cycle[2:0];
    step.load_word = fill_active ? block : block + 6'd1;
    step.load_buffer = fill_active ? buffer : ~buffer;

    // candidate whose result reaches the normalizer with this cycle
    if (run_active && (cycle < 8'd64)) begin
      step.slot_kind = SLOT_PREDICTOR;
      step.slot_valid = (cycle[2:0] == 3'd7);
      step.slot_backward = cycle[5];
      step.slot_index = {4'd0, cycle[4:3]};
    end else if (run_active && (cycle >= 8'd71) && (cycle < 8'd151)) begin
      step.slot_kind = SLOT_HORIZONTAL;
      step.slot_backward = (cycle >= 8'd111);
      step.slot_index = 6'(cycle - ((cycle >= 8'd111) ? 8'd111 : 8'd71));
      step.slot_valid = (step.slot_index <= 6'd32);
    end else if (run_active && (((cycle >= 8'd151) && (cycle < 8'd164)) || (cycle >= 8'd171))) begin
      step.slot_kind = SLOT_VERTICAL;
      step.slot_backward = (cycle >= 8'd171);
      step.slot_index = 6'(cycle - ((cycle >= 8'd171) ? 8'd171 : 8'd151));
      step.slot_valid = 1'b1;
    end
    step.slot_centre_dx = centre_dx_q[step.slot_backward];
    step.slot_centre_dy = centre_dy_q[step.slot_backward];
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= step;
    end
  end

  // reference row of this cycle
  logic signed [5:0] step_predictor_dx;
  logic signed [3:0] step_predictor_dy;
  logic signed [5:0] step_centre_dx;
  logic signed [3:0] step_centre_dy;
  logic              predictor_in_range;
  logic signed [6:0] line_offset;
  logic signed [7:0] word;
  logic [2:0]        shift;
  logic signed [7:0] line_sum;
  logic [4:0]        line_slot;
  logic              line_valid;
  logic signed [7:0] word_low;
  logic signed [7:0] word_high;
  logic signed [7:0] hi_word;
  logic              reference_needed;
  logic              hi_needed;
  logic              lo_valid;
  logic              hi_valid;

  assign step_predictor_dx = step_q.predictor_dx;
  assign step_predictor_dy = step_q.predictor_dy;
  assign step_centre_dx = step_q.centre_dx;
  assign step_centre_dy = step_q.centre_dy;
  assign predictor_in_range = (step_predictor_dx >= -6'sd16) & (step_predictor_dx <= 6'sd16)
                            & (step_predictor_dy >= -4'sd6) & (step_predictor_dy <= 4'sd6);

  always_comb begin
    if (step_q.predictors) begin
      line_offset = 7'($signed({1'b0, step_q.row_index})) + 7'(step_predictor_dy);
      word = $signed({2'b00, step_q.block}) + 8'(step_predictor_dx >>> 3);
      shift = step_predictor_dx[2:0];
    end else if (step_q.horizontal) begin
      line_offset = 7'($signed({1'b0, step_q.row_index})) + 7'(step_centre_dy);
      word = $signed({2'b00, step_q.block}) - 8'sd2 + $signed({5'd0, step_q.group});
      shift = 3'd0;
    end else begin
      line_offset = 7'(step_centre_dy) - 7'sd6 + $signed({2'b00, step_q.vertical_index});
      word = $signed({2'b00, step_q.block}) + 8'(step_centre_dx >>> 3);
      shift = step_centre_dx[2:0];
    end
  end

  assign line_sum = $signed({3'b000, step_q.row_slot}) + 8'(line_offset);
  assign line_slot = (line_sum < 0) ? 5'(line_sum + 8'sd28) : (line_sum >= 8'sd28) ? 5'(line_sum - 8'sd28) : 5'(line_sum);
  assign line_valid = (line_offset >= (step_q.first_row ? 7'sd0 : -7'sd6)) & (line_offset <= (step_q.last_row ? 7'sd7 : 7'sd13));

  // only words b - 2 to b + 2 are read: the upper word is skipped when no eligible candidate uses it
  assign word_low = cfg.left_edge ? 8'sd2 : 8'sd0;
  assign word_high = cfg.right_edge ? 8'sd31 : 8'sd33;
  assign hi_word = word + 8'sd1;
  assign reference_needed = step_q.run & line_valid & (~step_q.predictors | predictor_in_range);
  assign hi_needed = step_q.horizontal ? (step_q.group != 3'd4) : (shift != 3'd0);
  assign lo_valid = reference_needed & (word >= word_low) & (word <= word_high);
  assign hi_valid = reference_needed & hi_needed & (hi_word >= word_low) & (hi_word <= word_high);

  // lane schedule
  logic [SAD_LANES-1:0] lane_first;
  logic [SAD_LANES-1:0] lane_last;

  always_comb begin
    lane_first = '0;
    lane_last = '0;
    if (step_q.predictors) begin
      lane_first[{1'b0, step_q.predictor_index}] = (step_q.row_index == 3'd0);
      lane_last[{1'b0, step_q.predictor_index}] = (step_q.row_index == 3'd7);
    end else if (step_q.horizontal) begin
      lane_first = {SAD_LANES{step_q.row_index == 3'd0}};
      lane_last = {SAD_LANES{step_q.row_index == 3'd7}};
    end else if (step_q.vertical) begin
      for (int j = 0; j < SAD_LANES; j++) begin
        lane_first[j] = (step_q.vertical_index == 5'(j)) | ((j <= 4) & (step_q.vertical_index == 5'(j + 8)));
        lane_last[j] = (step_q.vertical_index == 5'(j + 7)) | ((j <= 4) & (step_q.vertical_index == 5'(j + 15)));
      end
    end
  end

  // current block loads for this block (fill) or the next one in the row
  logic [5:0] load_sum;
  logic [4:0] load_slot;

  assign load_sum = {1'b0, step_q.row_slot} + {3'd0, step_q.load_row};
  assign load_slot = (load_sum >= 6'd28) ? 5'(load_sum - 6'd28) : 5'(load_sum);

  // candidate of this cycle's normalizer slot
  logic [LANE_BITS-1:0] slot_lane;
  logic signed [5:0]    slot_dx;
  logic signed [4:0]    slot_dy;
  logic                 slot_in_range;
  logic                 slot_first;
  logic                 slot_end;
  logic                 slot_final;
  logic signed [6:0]    slot_distance;
  logic signed [5:0]    slot_centre_dx;
  logic signed [3:0]    slot_centre_dy;

  assign slot_centre_dx = step_q.slot_centre_dx;
  assign slot_centre_dy = step_q.slot_centre_dy;

  always_comb begin
    slot_lane = LANE_BITS'(step_q.slot_index[2:0]);
    slot_dx = '0;
    slot_dy = '0;
    slot_in_range = 1'b0;
    slot_first = 1'b0;
    slot_end = 1'b0;
    slot_final = 1'b0;
    slot_distance = '0;
    case (step_q.slot_kind)
      SLOT_PREDICTOR: begin
        slot_dx = step_predictor_dx;
        slot_dy = 5'(step_predictor_dy);
        slot_in_range = predictor_in_range;
        slot_first = (step_q.slot_index[1:0] == 2'd0);
        slot_end = (step_q.slot_index[1:0] == 2'd3);
      end
      SLOT_HORIZONTAL: begin
        slot_dx = 6'(step_q.slot_index) - 6'sd16;
        slot_dy = 5'(slot_centre_dy);
        slot_distance = 7'(slot_dx) - 7'(slot_centre_dx);
        slot_in_range = (slot_distance >= -7'sd16) & (slot_distance <= 7'sd16);
        slot_end = (step_q.slot_index == 6'd32);
      end
      SLOT_VERTICAL: begin
        slot_dx = slot_centre_dx;
        slot_dy = 5'(slot_centre_dy) - 5'sd6 + $signed({1'b0, step_q.slot_index[3:0]});
        slot_in_range = (slot_dy >= -5'sd6) & (slot_dy <= 5'sd6);
        slot_end = (step_q.slot_index == 6'd12);
        slot_final = slot_end;
      end
      default: begin
      end
    endcase
  end

  // vector memory reads of the predictors of row n - 1
  logic       vector_read;
  logic [7:0] vector_read_addr;
  logic [1:0] vector_target;
  logic [1:0] above_row;

  assign above_row = 2'(row - 8'd1);

  always_comb begin
    vector_read = 1'b0;
    vector_read_addr = '0;
    vector_target = 2'd0;
    if (fill_active && (fill_cycle == 3'd0) && !first_row) begin
      vector_read = 1'b1;
      vector_read_addr = 8'({above_row, 5'(block - 6'd1)});
      vector_target = 2'd0;
    end else if (fill_active && (fill_cycle == 3'd1) && !first_row && !last_block) begin
      vector_read = 1'b1;
      vector_read_addr = 8'({above_row, 5'(block)});
      vector_target = 2'd1;
    end else if (run_active && (cycle == 8'd40) && !first_row && (block + 6'd2 <= block_last)) begin
      vector_read = 1'b1;
      vector_read_addr = 8'({above_row, 5'(block + 6'd1)});
      vector_target = 2'd2;
    end
  end

  // generator stage
  control_t control_d;
  address_t address_d;
  control_t generated;
  address_t generated_address;

  always_comb begin
    generated = '0;
    generated.lo_valid = lo_valid;
    generated.hi_valid = hi_valid;
    generated.lo_odd = word[0];
    generated.next_frame = ~step_q.backward;
    generated.shift = shift;
    generated.horizontal = step_q.horizontal;
    generated.vertical = step_q.vertical;
    generated.current_backward = step_q.backward;
    generated.current_buffer = step_q.buffer;
    generated.current_row = step_q.backward_vertical ? step_q.row_index + 3'd4 : step_q.row_index;
    generated.first = lane_first;
    generated.last = lane_last;
    generated.load_forward = step_q.load_forward;
    generated.load_backward = step_q.load_backward;
    generated.load_odd = step_q.load_word[0];
    generated.load_buffer = step_q.load_buffer;
    generated.load_row = step_q.load_row;
    generated.slot_valid = step_q.slot_valid;
    generated.slot_backward = step_q.slot_backward;
    generated.slot_lane = slot_lane;
    generated.slot_dx = slot_dx;
    generated.slot_dy = 4'(slot_dy);
    generated.slot_in_range = slot_in_range;
    generated.slot_first = slot_first;
    generated.slot_end = slot_end;
    generated.slot_final = slot_final;
    generated_address.line_slot = line_slot;
    generated_address.lo_half = 5'(word >>> 1);
    generated_address.hi_half = 5'(hi_word >> 1);
    generated_address.load_slot = load_slot;
    generated_address.load_half = step_q.load_word[5:1];
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_d <= '0;
      address_d <= '0;
    end else begin
      control_d <= generated;
      address_d <= generated_address;
    end
  end

  // predictor registers
  logic       vector_read_q;
  logic [1:0] vector_target_q;
  logic [2:0] vector_tag_q [2];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_read_q <= 1'b0;
      vector_tag_q[0] <= '0;
      vector_tag_q[1] <= '0;
    end else begin
      vector_read_q <= vector_read;
      vector_tag_q[0] <= {vector_read_q, vector_target_q};
      vector_tag_q[1] <= vector_tag_q[0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    vector_target_q <= vector_target;
  end

  always_ff @(posedge datapath_clk) begin
    if (vector_tag_q[1][2]) begin
      case (vector_tag_q[1][1:0])
        2'd0: top_q <= vectors_rdata[19:0];
        2'd1: top_right_q <= vectors_rdata[19:0];
        default: top_right_next_q <= vectors_rdata[19:0];
      endcase
    end else if (run_active && (cycle == 8'd0) && !first_block) begin
      top_q <= top_right_q;
      top_right_q <= top_right_next_q;
    end
  end

  // bank addresses
  logic [8:0] line_base;
  logic [8:0] lo_addr;
  logic [8:0] hi_addr;
  logic [8:0] load_addr;
  logic [3:0] bank_read;
  logic [3:0][8:0] bank_addr;

  assign line_base = {address_d.line_slot, 4'd0} + 9'(address_d.line_slot);
  assign lo_addr = line_base + 9'(address_d.lo_half);
  assign hi_addr = line_base + 9'(address_d.hi_half);
  assign load_addr = {address_d.load_slot, 4'd0} + 9'(address_d.load_slot) + 9'(address_d.load_half);

  // bank i: bit 1 is the frame (1 for N), bit 0 the word parity
  logic [3:0] lo_hit;
  logic [3:0] hi_hit;
  logic [3:0] load_hit;

  for (genvar i = 0; i < 4; i++) begin : g_bank
    assign lo_hit[i] = control_d.lo_valid & (control_d.next_frame == i[1]) & (control_d.lo_odd == i[0]);
    assign hi_hit[i] = control_d.hi_valid & (control_d.next_frame == i[1]) & (control_d.lo_odd != i[0]);
    assign load_hit[i] = (i[1] ? control_d.load_backward : control_d.load_forward) & (control_d.load_odd == i[0]);
    assign bank_read[i] = lo_hit[i] | hi_hit[i] | load_hit[i];
    assign bank_addr[i] = lo_hit[i] ? lo_addr : hi_hit[i] ? hi_addr : load_addr;
  end

  control_t control_q [STAGES];
  control_t stage0;
  control_t stage2;
  control_t stage3;
  control_t stage5;
  control_t stage6;

  assign stage0 = control_q[0];
  assign stage2 = control_q[2];
  assign stage3 = control_q[3];
  assign stage5 = control_q[5];
  assign stage6 = control_q[6];

  // the wrappers' input rows are the read stage, so the bank decode leaves the unit unregistered
  assign luma_read = bank_read;
  assign luma_addr = bank_addr;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        control_q[k] <= '0;
      end
    end else begin
      control_q[0] <= control_d;
      for (int k = 1; k < STAGES; k++) begin
        control_q[k] <= control_q[k - 1];
      end
    end
  end

  // current block buffers, read two stages ahead of the lanes
  logic [63:0] current_row;
  logic [63:0] forward_data;
  logic [63:0] backward_data;

  assign forward_data = stage2.load_odd ? luma_rdata[1] : luma_rdata[0];
  assign backward_data = stage2.load_odd ? luma_rdata[3] : luma_rdata[2];

  search_buffer u_buffer (
    .clk(clk),
    .clock_enable(gate_enable),
    .test_enable(test_enable),
    .load_forward(stage2.load_forward),
    .load_backward(stage2.load_backward),
    .load_buffer(stage2.load_buffer),
    .load_row(stage2.load_row),
    .forward_data(forward_data),
    .backward_data(backward_data),
    .read_backward(stage0.current_backward),
    .read_buffer(stage0.current_buffer),
    .read_row(stage0.current_row),
    .read_data(current_row)
  );

  // the central row register feeds the group copies
  logic [63:0] current_row_q;

  always_ff @(posedge datapath_clk) begin
    current_row_q <= current_row;
  end

  // reference span: bank order, then the offset of predictor and vertical rows
  logic [63:0]  lo_data;
  logic [63:0]  hi_data;
  logic [127:0] span;
  logic [15:0]  span_valid;

  always_comb begin
    if (stage2.next_frame) begin
      lo_data = stage2.lo_odd ? luma_rdata[3] : luma_rdata[2];
      hi_data = stage2.lo_odd ? luma_rdata[2] : luma_rdata[3];
    end else begin
      lo_data = stage2.lo_odd ? luma_rdata[1] : luma_rdata[0];
      hi_data = stage2.lo_odd ? luma_rdata[0] : luma_rdata[1];
    end
  end

  assign span = {hi_data, lo_data} >> {stage2.shift, 3'd0};
  assign span_valid = {{8{stage2.hi_valid}}, {8{stage2.lo_valid}}} >> stage2.shift;

  // lanes
  logic [SAD_LANES-1:0][13:0] result_sad;
  logic [SAD_LANES-1:0][6:0]  result_count;
  logic [63:0]                chain [GROUPS+1];

  assign chain[0] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    search_group #(
      .GROUP(g),
      .LANES(GROUP_LANES)
    ) u_group (
      .clk(datapath_clk),
      .span_next(span),
      .span_valid_next(span_valid),
      .current_next(current_row_q),
      .vertical(stage2.vertical),
      .horizontal(stage3.horizontal),
      .first(stage5.first[g * GROUP_LANES +: GROUP_LANES]),
      .last(stage5.last[g * GROUP_LANES +: GROUP_LANES]),
      .chain_in(chain[g]),
      .chain_out(chain[g + 1]),
      .result_sad(result_sad[g * GROUP_LANES +: GROUP_LANES]),
      .result_count(result_count[g * GROUP_LANES +: GROUP_LANES])
    );
  end

  // normalizer
  logic [7:0] mad;
  logic       counted;

  search_normalizer #(
    .LANES(SAD_LANES)
  ) u_normalizer (
    .clk(datapath_clk),
    .result_sad(result_sad),
    .result_count(result_count),
    .lane(stage6.slot_lane),
    .mad(mad),
    .counted(counted)
  );

  // winner compare, first minimum in candidate order
  control_t   candidate;
  logic       found_q [2];
  logic [7:0] best_mad_q [2];
  logic [5:0] best_dx_q [2];
  logic [3:0] best_dy_q [2];
  logic       previous_found;
  logic [7:0] previous_mad;
  logic [5:0] previous_dx;
  logic [3:0] previous_dy;
  logic       take;
  logic       pass_end_q;
  logic       pass_end_backward_q;
  logic       block_end_q;

  assign candidate = control_q[9];
  assign previous_found = candidate.slot_first ? 1'b0 : found_q[candidate.slot_backward];
  assign previous_mad = candidate.slot_first ? 8'd255 : best_mad_q[candidate.slot_backward];
  assign previous_dx = candidate.slot_first ? 6'd0 : best_dx_q[candidate.slot_backward];
  assign previous_dy = candidate.slot_first ? 4'd0 : best_dy_q[candidate.slot_backward];
  assign take = candidate.slot_valid & candidate.slot_in_range & counted & (~previous_found | (mad < previous_mad));

  always_ff @(posedge datapath_clk) begin
    if (candidate.slot_valid) begin
      found_q[candidate.slot_backward] <= previous_found | take;
      best_mad_q[candidate.slot_backward] <= take ? mad : previous_mad;
      best_dx_q[candidate.slot_backward] <= take ? candidate.slot_dx : previous_dx;
      best_dy_q[candidate.slot_backward] <= take ? candidate.slot_dy : previous_dy;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_q <= 1'b0;
      pass_end_backward_q <= 1'b0;
      block_end_q <= 1'b0;
    end else begin
      pass_end_q <= candidate.slot_valid & candidate.slot_end;
      pass_end_backward_q <= candidate.slot_backward;
      block_end_q <= candidate.slot_valid & candidate.slot_final & candidate.slot_backward;
    end
  end

  // next pass's centre; after the vertical pass it is the block's final vector
  always_ff @(posedge datapath_clk) begin
    if (pass_end_q) begin
      centre_dx_q[pass_end_backward_q] <= best_dx_q[pass_end_backward_q];
      centre_dy_q[pass_end_backward_q] <= best_dy_q[pass_end_backward_q];
    end
  end

  // raw fields of the block, written through the mask after both directions
  vector_word_t vector_word;
  logic         vector_write_q;
  logic [7:0]   vector_write_addr;

  always_comb begin
    vector_word = '0;
    vector_word.forward_dx = best_dx_q[0];
    vector_word.forward_dy = best_dy_q[0];
    vector_word.backward_dx = best_dx_q[1];
    vector_word.backward_dy = best_dy_q[1];
    vector_word.forward_mad = best_mad_q[0];
    vector_word.backward_mad = best_mad_q[1];
  end

  // the vector memory's input row registers the port, so reads and the write leave the unit a cycle early
  assign vector_write_addr = 8'({progress.rows_done[1:0], 5'(progress.block - 6'd1)});
  assign vectors_enable = vector_read | block_end_q;
  assign vectors_write = block_end_q;
  assign vectors_addr = block_end_q ? vector_write_addr : vector_read_addr;
  assign vectors_wdata = vector_word;
  assign vectors_mask = {12'd0, {36{1'b1}}};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_write_q <= 1'b0;
    end else begin
      vector_write_q <= block_end_q;
    end
  end

  assign block_written = vector_write_q;

  // winner latency: centre loaded within 14 cycles of the pass's last row address
  logic [3:0] latency_q [2];
  logic       latency_pending_q [2];
  logic       late;
  logic       winner_late_q;

  always_comb begin
    late = 1'b0;
    for (int d = 0; d < 2; d++) begin
      if (latency_pending_q[d] && (latency_q[d] >= 4'd14)) begin
        late = 1'b1;
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        latency_q[d] <= '0;
        latency_pending_q[d] <= 1'b0;
      end
      winner_late_q <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (stage0.slot_valid && stage0.slot_end && (stage0.slot_backward == d[0])) begin
          latency_q[d] <= 4'd1;
          latency_pending_q[d] <= 1'b1;
        end else if (latency_pending_q[d]) begin
          latency_q[d] <= latency_q[d] + 4'd1;
          if ((pass_end_q && (pass_end_backward_q == d[0])) || (latency_q[d] >= 4'd14)) begin
            latency_pending_q[d] <= 1'b0;
          end
        end
      end
      winner_late_q <= late;
    end
  end

  assign winner_late = winner_late_q;

  assert property (@(posedge datapath_clk) disable iff (!rst_n) !late);
  assert property (@(posedge datapath_clk) disable iff (!rst_n) !(vector_read && block_end_q));

endmodule
