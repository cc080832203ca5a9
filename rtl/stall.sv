module stall (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       need_beat,
  input  logic       flight_full,
  input  logic [3:0] input_level,
  input  logic       input_pop,
  input  logic [3:0] output_level,
  input  logic       output_push,
  input  logic       output_pop,

  output logic       stall_west,
  output logic       stall_lanes,
  output logic       stall_centre,
  output logic       stall_north,
  output logic       stall_south,
  output logic       stall_east
);

  logic input_flag_next;
  logic output_flag_next;

  logic input_flag_west;
  logic input_flag_lanes;
  logic input_flag_centre;
  logic input_flag_north;
  logic input_flag_south;
  logic input_flag_east;
  logic output_flag_west;
  logic output_flag_lanes;
  logic output_flag_centre;
  logic output_flag_north;
  logic output_flag_south;
  logic output_flag_east;

  // a beat arriving at this edge is not counted, to keep the port off this path. With two pictures in flight the
  // writer's demand is the newer picture's, and the writer waits for its beat without holding the older one's work.
  assign input_flag_next = need_beat & (input_level == {3'd0, input_pop}) & ~flight_full;
  assign output_flag_next = (output_level == 4'd8) | (output_level == 4'd7 & output_push);

  // copies stay apart so that each region gets its own driver
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_flag_west <= 1'b0;
    end else begin
      input_flag_west <= input_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_flag_lanes <= 1'b0;
    end else begin
      input_flag_lanes <= input_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_flag_centre <= 1'b0;
    end else begin
      input_flag_centre <= input_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_flag_north <= 1'b0;
    end else begin
      input_flag_north <= input_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_flag_south <= 1'b0;
    end else begin
      input_flag_south <= input_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_flag_east <= 1'b0;
    end else begin
      input_flag_east <= input_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_flag_west <= 1'b0;
    end else begin
      output_flag_west <= output_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_flag_lanes <= 1'b0;
    end else begin
      output_flag_lanes <= output_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_flag_centre <= 1'b0;
    end else begin
      output_flag_centre <= output_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_flag_north <= 1'b0;
    end else begin
      output_flag_north <= output_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_flag_south <= 1'b0;
    end else begin
      output_flag_south <= output_flag_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_flag_east <= 1'b0;
    end else begin
      output_flag_east <= output_flag_next;
    end
  end

  assign stall_west = input_flag_west | output_flag_west;
  assign stall_lanes = input_flag_lanes | output_flag_lanes;
  assign stall_centre = input_flag_centre | output_flag_centre;
  assign stall_north = input_flag_north | output_flag_north;
  assign stall_south = input_flag_south | output_flag_south;
  assign stall_east = input_flag_east | output_flag_east;

  // fifo bounds
  assert property (@(posedge clk) disable iff (!rst_n) !(output_push & ~output_pop & output_level == 4'd8));
  assert property (@(posedge clk) disable iff (!rst_n) !(input_pop & input_level == 4'd0));

endmodule
