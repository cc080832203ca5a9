module search_sequencer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stall,
  input  memc_pkg::picture_cfg_t write_cfg,
  input  memc_pkg::progress_t    write_progress,
  input  logic                   block_written,
  output memc_pkg::picture_cfg_t cfg,
  output memc_pkg::progress_t    progress,
  output logic                   fill_active,
  output logic                   run_active,
  output logic [2:0]             fill_cycle,
  output logic [7:0]             cycle,
  output logic [5:0]             block,
  output logic [7:0]             row,
  output logic [4:0]             row_slot,
  output logic                   buffer,
  output logic                   first_row,
  output logic                   last_row,
  output logic                   first_block,
  output logic                   last_block,
  output logic [5:0]             block_last,
  output logic                   sequencer_enable,
  output logic                   gate_enable
);

  import memc_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ROW,
    FILL,
    RUN,
    WAIT_BLOCK
  } state_t;

  localparam logic [7:0] LAST_CYCLE = 8'(BLOCK_CYCLES - 1);
  localparam logic [4:0] DRAIN_CYCLES = 5'd20;

  state_t     state_q;
  logic [7:0] cycle_q;
  logic [2:0] fill_q;
  logic [5:0] block_q;
  logic [7:0] row_q;
  logic [4:0] row_slot_q;
  logic       buffer_q;
  logic [4:0] drain_q;

  picture_cfg_t cfg_q;
  progress_t    progress_q;

  logic [5:0] block_first;
  logic [5:0] start_first;
  logic       issuing;
  logic [5:0] wanted_block;
  logic [5:0] wanted_word;
  logic       wanted_ready;
  logic [4:0] next_row_slot;

  assign block_first = cfg_q.left_edge ? 6'd2 : 6'd1;
  assign block_last = cfg_q.right_edge ? 6'd31 : 6'd32;
  assign start_first = write_cfg.left_edge ? 6'd2 : 6'd1;

  // writer dependency of the block that starts next
  assign wanted_block = (state_q == RUN) ? block_q + 6'd1 : block_q;
  assign wanted_word = (wanted_block > 6'd31) ? 6'd33 : wanted_block + 6'd2;
  assign wanted_ready = (write_progress.seq != progress_q.seq)
                      | (write_progress.rows_done > row_q)
                      | ((write_progress.rows_done == row_q) & (write_progress.block > wanted_word));

  assign next_row_slot = (row_slot_q >= 5'd20) ? row_slot_q - 5'd20 : row_slot_q + 5'd8;

  assign issuing = (state_q == FILL) | (state_q == RUN);

  // block sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      cycle_q <= '0;
      fill_q <= '0;
      block_q <= '0;
      row_q <= '0;
      row_slot_q <= '0;
      buffer_q <= 1'b0;
      cfg_q <= '0;
    end else if (!stall) begin
      case (state_q)
        IDLE: begin
          if (!progress_q.busy && (write_progress.seq != progress_q.seq)) begin
            cfg_q <= write_cfg;
            block_q <= start_first;
            row_q <= '0;
            row_slot_q <= '0;
            if (!write_cfg.pass_through) begin
              state_q <= WAIT_ROW;
            end
          end
        end
        WAIT_ROW: begin
          if ((progress_q.rows_done == row_q) && wanted_ready) begin
            state_q <= FILL;
            fill_q <= '0;
          end
        end
        FILL: begin
          fill_q <= fill_q + 3'd1;
          if (fill_q == 3'd7) begin
            state_q <= RUN;
            cycle_q <= '0;
          end
        end
        RUN: begin
          cycle_q <= cycle_q + 8'd1;
          if (cycle_q == LAST_CYCLE) begin
            cycle_q <= '0;
            if (block_q == block_last) begin
              block_q <= block_first;
              row_q <= row_q + 8'd1;
              row_slot_q <= next_row_slot;
              if (row_q + 8'd1 == cfg_q.rows) begin
                state_q <= IDLE;
              end else begin
                state_q <= WAIT_ROW;
              end
            end else begin
              block_q <= block_q + 6'd1;
              buffer_q <= ~buffer_q;
              if (!wanted_ready) begin
                state_q <= WAIT_BLOCK;
              end
            end
          end
        end
        WAIT_BLOCK: begin
          if (wanted_ready) begin
            state_q <= RUN;
            cycle_q <= '0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // progress, advanced by each vector memory write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress_q <= '0;
    end else if (!stall) begin
      if ((state_q == IDLE) && !progress_q.busy && (write_progress.seq != progress_q.seq)) begin
        progress_q.seq <= progress_q.seq + 2'd1;
        if (write_cfg.pass_through) begin
          progress_q.busy <= 1'b0;
          progress_q.rows_done <= write_cfg.rows;
          progress_q.block <= '0;
        end else begin
          progress_q.busy <= 1'b1;
          progress_q.rows_done <= '0;
          progress_q.block <= start_first;
        end
      end else if (block_written) begin
        if (progress_q.block == block_last) begin
          progress_q.rows_done <= progress_q.rows_done + 8'd1;
          if (progress_q.rows_done + 8'd1 == cfg_q.rows) begin
            progress_q.busy <= 1'b0;
            progress_q.block <= '0;
          end else begin
            progress_q.block <= block_first;
          end
        end else begin
          progress_q.block <= progress_q.block + 6'd1;
        end
      end
    end
  end

  // datapath clock stays on until the last block's write has left the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (!stall) begin
      if (issuing) begin
        drain_q <= DRAIN_CYCLES;
      end else if (drain_q != '0) begin
        drain_q <= drain_q - 5'd1;
      end
    end
  end

  // own gate, closed while idle between pictures and through pass-through
  assign sequencer_enable = ~rst_n | ~stall & (state_q != IDLE | progress_q.busy | drain_q != '0
                                              | write_progress.seq != progress_q.seq);

  // open in reset, so a simulator that starts with the reset already low still resets the flops behind it
  assign gate_enable = ~rst_n | ~stall & (issuing | (drain_q != '0));

  assign cfg = cfg_q;
  assign progress = progress_q;
  assign fill_active = (state_q == FILL);
  assign run_active = (state_q == RUN);
  assign fill_cycle = fill_q;
  assign cycle = cycle_q;
  assign block = block_q;
  assign row = row_q;
  assign row_slot = row_slot_q;
  assign buffer = buffer_q;
  assign first_row = (row_q == '0);
  assign last_row = (row_q + 8'd1 == cfg_q.rows);
  assign first_block = (block_q == block_first);
  assign last_block = (block_q == block_last);

endmodule
