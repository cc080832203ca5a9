`timescale 1ns / 1ps

module memc_tb;

  localparam int SAD_LANES = 8;
  localparam int MAX_PICTURES = 64;
  localparam int MAX_LINES = 1 << 17;
  localparam int BEATS_PER_TILE_ROW = 816;
  localparam int BEATS_PER_BLOCK = 12;
  localparam int PIXELS_PER_BLOCK = 96;
  // 32 searched blocks of 184 cycles and a fill of 23
  localparam int SEARCH_ROW_CYCLES = 5911;
  localparam int SETTLE_REGISTER_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int PROGRESS_LIMIT = 50000;
  localparam int RESPONSE_LIMIT = 200;
  // drip windows: one every 53 input beats, the first gap long enough to empty the input FIFO
  localparam int DRIP_PERIOD = 53;
  localparam int DRIP_BEATS = 17;
  localparam int DRIP_DRAIN_CYCLES = 40;
  // output drip: the FIFO fills in a long hold, then single pops of one to three beats
  localparam int POP_PERIOD = 41;
  localparam int POP_BURSTS = 24;
  localparam int POP_FILL_CYCLES = 120;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] ROWS_ADDRESS = 12'h008;
  localparam logic [11:0] THRESH_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] PICTURES_ADDRESS = 12'h014;
  localparam logic [11:0] CYCLES_ADDRESS = 12'h018;
  localparam logic [11:0] STALLS_ADDRESS = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4D45_4D43;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0008;
  localparam logic [31:0] ROWS_DEFAULT = 32'h0000_0087;
  localparam logic [31:0] THRESH_DEFAULT = 32'h0000_0804;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_013F;
  localparam logic [31:0] ROWS_FIELDS = 32'h0000_00FF;
  localparam logic [31:0] THRESH_FIELDS = 32'h0000_FF1F;
  localparam logic [31:0] IRQ_ENABLE = 32'h0000_0100;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
  localparam logic [31:0] STATUS_FRAMING = 32'h0000_0004;

  localparam logic [71:0] EMPTY_LINE = '1;
  localparam logic [159:0] EMPTY_PICTURE = '1;

  typedef enum int {
    COMMAND_WRITE,
    COMMAND_READ,
    COMMAND_READ_WRITE,
    COMMAND_WAIT,
    COMMAND_RESET,
    COMMAND_AWAIT_CORE,
    COMMAND_STATUS_RACE,
    COMMAND_FRAMING_RACE
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    // edges from the write to the read of a read-write pair, the variant of a status or framing race, or 1 on a write
    // timed against a picture's first beat
    int delay;
  } command_t;

  // clocks and resets
  real period_ns = 8.333;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // reg_clk is clk divided by two in the same process, so that their rising edges fall in one time step
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design ports
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [3:0] s_axis_tuser = '0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tlast;
  wire [3:0] m_axis_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  wire irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  memc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload_3d";
  string case_names = "";
  int unsigned seed = 1;
  bit measure_figures = 1'b0;
  bit passthrough_window = 1'b0;
  // input paced at a mode's real rate, 816 beats a block row over this many cycles (0: as fast as accepted)
  longint pace_row_cycles = 0;
  bit reset_core_test = 1'b0;
  bit reset_register_test = 1'b0;
  bit irq_enable = 1'b1;
  bit random_write_order = 1'b0;
  int input_gap_percent = 0;
  int output_stall_percent = 0;
  int response_ready_percent = 100;
  // a write may end once both halves are accepted, so the next one is offered while its response is still held
  bit pipeline_writes = 1'b0;
  int responses_owed = 0;
  bit own_response;
  int blank_cycles = 0;
  int wrong_mark_beat = -1;
  // single beats or single pops spaced wider than the pipeline's own rate, so each one meets a raised FIFO flag
  bit input_drip = 1'b0;
  bit output_drip = 1'b0;
  bit loaded = 1'b0;
  int error_limit = 20;

  // case contents
  logic [159:0] picture_lines [MAX_PICTURES];
  logic [71:0] input_lines [MAX_LINES];
  logic [71:0] output_lines [MAX_LINES];
  bit marks_differ [MAX_LINES];
  int picture_count = 0;
  int total_input = 0;
  int total_output = 0;
  string picture_case [MAX_PICTURES];
  logic [31:0] picture_ctrl [MAX_PICTURES];
  logic [31:0] picture_rows [MAX_PICTURES];
  logic [31:0] picture_thresh [MAX_PICTURES];
  int input_start [MAX_PICTURES + 1];
  int input_count [MAX_PICTURES];
  int output_start [MAX_PICTURES + 1];
  int output_count [MAX_PICTURES];
  int block_rows [MAX_PICTURES];
  int row_units [MAX_PICTURES];
  int picture_mode [MAX_PICTURES];
  int picture_phase [MAX_PICTURES];

  // errors
  int core_errors = 0;
  int register_errors = 0;
  int flow_errors = 0;

  function automatic int error_total();
    return core_errors + register_errors + flow_errors;
  endfunction

  function automatic void stop_run(string reason);
    $display("%0.1f ns: %s", $realtime, reason);
    $display("BENCH FAIL (%0d errors)", error_total());
    $finish;
  endfunction

  function automatic void core_error(string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    core_errors++;
    if (error_total() >= error_limit)
      stop_run("error limit reached");
  endfunction

  function automatic void register_error(string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    register_errors++;
    if (error_total() >= error_limit)
      stop_run("error limit reached");
  endfunction

  function automatic void flow_error(string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    flow_errors++;
    if (error_total() >= error_limit)
      stop_run("error limit reached");
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        value[8 * i +: 8] = data[8 * i +: 8];
    return value;
  endfunction

  function automatic string plane_name(int beat);
    if (beat < 8)
      return $sformatf("Y line %0d", beat);
    if (beat < 10)
      return $sformatf("Cb lines %0d-%0d", 2 * (beat - 8), 2 * (beat - 8) + 1);
    return $sformatf("Cr lines %0d-%0d", 2 * (beat - 10), 2 * (beat - 10) + 1);
  endfunction

  function automatic string beat_text(logic [71:0] line);
    return $sformatf("tlast %0d tuser %04b tdata %016h", line[68], line[67:64], line[63:0]);
  endfunction

  // the tile order of the pixel input, marked as the count places each beat
  function automatic int check_input_marks(int picture);
    int rows = block_rows[picture];
    int index = input_start[picture];
    int differing = 0;
    for (int row = 0; row < rows; row++) begin
      int luma_lines = (row == 0) ? 14 : (row == rows - 1) ? 2 : 8;
      int chroma_lines = (row == 0) ? 7 : (row == rows - 1) ? 1 : 4;
      for (int word = 0; word < 34; word++)
        for (int frame = 0; frame < 2; frame++)
          for (int line = 0; line < luma_lines; line++) begin
            logic [4:0] marks;
            marks[4] = (line == luma_lines - 1);
            marks[3:2] = frame[1:0];
            marks[1] = (word == 0 && frame == 0 && line == 0);
            marks[0] = marks[1] && row == 0;
            marks_differ[index] = (input_lines[index][68:64] != marks);
            differing += int'(marks_differ[index]);
            index++;
          end
      for (int word = 0; word < 17; word++)
        for (int frame = 0; frame < 2; frame++)
          for (int line = 0; line < 2 * chroma_lines; line++) begin
            logic [4:0] marks;
            marks[4] = (line == 2 * chroma_lines - 1);
            marks[3:2] = 2'(2 + frame);
            marks[1:0] = 2'b00;
            marks_differ[index] = (input_lines[index][68:64] != marks);
            differing += int'(marks_differ[index]);
            index++;
          end
    end
    if (index != input_start[picture] + input_count[picture])
      flow_error($sformatf("picture %0d: %0d input beats, the tile order gives %0d", picture, input_count[picture],
                           index - input_start[picture]));
    return differing;
  endfunction

  function automatic void load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int first_picture = picture_count;
    int first_input = total_input;
    int first_output = total_output;
    $readmemh({folder, "pictures.hex"}, picture_lines, first_picture);
    $readmemh({folder, "input.hex"}, input_lines, first_input);
    $readmemh({folder, "output.hex"}, output_lines, first_output);
    while (picture_count < MAX_PICTURES && picture_lines[picture_count] !== EMPTY_PICTURE) begin
      int picture = picture_count;
      logic [159:0] line = picture_lines[picture];
      int rows_used;
      picture_case[picture] = name;
      picture_ctrl[picture] = line[159:128];
      picture_rows[picture] = line[127:96];
      picture_thresh[picture] = line[95:64];
      input_count[picture] = int'(line[63:32]);
      output_count[picture] = int'(line[31:0]);
      input_start[picture] = total_input;
      output_start[picture] = total_output;
      total_input += input_count[picture];
      total_output += output_count[picture];
      input_start[picture + 1] = total_input;
      output_start[picture + 1] = total_output;
      block_rows[picture] = input_count[picture] / BEATS_PER_TILE_ROW;
      picture_mode[picture] = int'(picture_ctrl[picture][1:0]);
      row_units[picture] = (picture_mode[picture] == 1) ? 90 : 30;
      picture_phase[picture] = (picture_mode[picture] >= 2) ? 0 :
                               (picture_ctrl[picture][3:2] == 2'd0) ? 2 : int'(picture_ctrl[picture][3:2]);
      rows_used = int'(picture_rows[picture][7:0]);
      rows_used = (rows_used < 2) ? 2 : (rows_used > 135) ? 135 : rows_used;
      if (input_count[picture] != BEATS_PER_TILE_ROW * rows_used)
        flow_error($sformatf("case %s picture %0d: %0d input beats for ROWS %0d", name, picture - first_picture,
                             input_count[picture], picture_rows[picture]));
      if (output_count[picture] != BEATS_PER_BLOCK * row_units[picture] * block_rows[picture])
        flow_error($sformatf("case %s picture %0d: %0d output beats for CTRL %08h", name, picture - first_picture,
                             output_count[picture], picture_ctrl[picture]));
      picture_count++;
    end
    if (picture_count == first_picture)
      stop_run($sformatf("case %s holds no picture", name));
    if (input_lines[total_input - 1] === EMPTY_LINE || input_lines[total_input] !== EMPTY_LINE)
      stop_run($sformatf("case %s: input.hex does not hold %0d beats", name, total_input - first_input));
    if (output_lines[total_output - 1] === EMPTY_LINE || output_lines[total_output] !== EMPTY_LINE)
      stop_run($sformatf("case %s: output.hex does not hold %0d beats", name, total_output - first_output));
    for (int picture = first_picture; picture < picture_count; picture++) begin
      int differing = check_input_marks(picture);
      if (differing > 0)
        $display("NOTE case %s picture %0d: %0d input beats carry marks that differ from the count, STATUS.framing expected",
                 name, picture - first_picture, differing);
    end
  endfunction

  function automatic void load_cases();
    int start = 0;
    for (int i = 0; i < MAX_PICTURES; i++)
      picture_lines[i] = EMPTY_PICTURE;
    for (int i = 0; i < MAX_LINES; i++) begin
      input_lines[i] = EMPTY_LINE;
      output_lines[i] = EMPTY_LINE;
      marks_differ[i] = 1'b0;
    end
    for (int i = 0; i <= case_names.len(); i++)
      if (i == case_names.len() || case_names[i] == ",") begin
        if (i > start)
          load_case(case_names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // core domain
  longint cycle = 0;
  logic core_sync_first = 1'b1;
  logic core_sync_second = 1'b1;
  bit core_judged = 1'b0;
  bit core_was_quiet = 1'b0;
  bit core_ready = 1'b0;
  bit core_released = 1'b0;
  int core_hold = 12;
  int test_mode_edges = 0;
  logic [31:0] core_random = 32'h1;
  longint cycle_limit = 64'd2000000;
  longint progress_cycle = 0;

  int in_next = 0;
  int in_picture = 0;
  int pictures_started = 0;
  int pictures_in_flight = 0;
  longint busy_change_cycle = 0;
  int done_events = 0;
  int framing_events = 0;
  longint framing_event_cycle = 0;
  bit awaiting_picture = 1'b0;
  int out_next = 0;
  int out_picture = 0;
  int pictures_completed = 0;
  int completed_pictures [MAX_PICTURES];
  longint first_input_cycle [MAX_PICTURES];
  longint last_output_cycle [MAX_PICTURES];
  longint block_start_cycle = 0;

  int gap_cycles = 0;
  int stall_cycles = 0;
  int drip_count = 0;
  int pop_state = 0;
  int pop_cycles = 0;
  int pop_bursts = 0;
  int pop_count = 0;
  int pop_window_beat = 0;
  bit previous_tile_end = 1'b0;
  bit pause_active = 1'b0;
  int pause_cycles = 0;
  int pictures_paused = 0;
  real blanking_start_ns = 0.0;
  real blanking_end_ns = 0.0;

  int core_reset_point = -1;
  int core_reset_state = 0;
  int core_reset_count = 0;
  // the second core reset cuts a picture whose input and output both run
  int core_resets_planned = 1;
  int core_reset_round = 0;
  int core_resets_acted = 0;
  int second_cut_picture = 2;
  bit core_accesses_pending = 1'b0;
  int pictures_completed_at_reset = 0;
  longint last_input_cycle = 0;
  int register_reset_input_beats = 0;
  int register_reset_output_beats = 0;
  longint last_output_cycle_any = 0;
  longint core_release_cycle = 0;

  bit output_waiting = 1'b0;
  logic [71:0] output_waiting_line = '0;

  longint max_block_interval = 0;
  longint max_row_interval = 0;
  longint max_blend = 0;
  int block_intervals = 0;
  int row_intervals = 0;
  longint last_block_cycle = 0;
  int last_block_picture = -1;
  int last_block_row = -1;
  longint last_row_cycle = 0;
  int last_row_picture = -1;
  int last_row_index = -1;
  real workload_start_ns = 0.0;
  real workload_end_ns = 0.0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  int pictures_configured = 0;

  // a CTRL write that changes the register at the edge that accepts a picture's first beat
  bit start_write_test = 1'b0;
  int start_write_picture = 0;
  bit start_write_armed = 1'b0;
  longint start_write_cycle = 0;
  bit start_write_seen = 1'b0;

  // a picture's last output beat held, then released so that the status changes at a planned reg_clk edge
  bit status_race_test = 1'b0;
  bit race_hold = 1'b0;
  bit race_armed = 1'b0;
  longint race_start_cycle = 0;
  int race_timing = 0;
  int raced_pictures = 0;
  int races_run = 0;

  // a beat discarded between pictures, offered at a planned clk edge
  longint discard_offer_cycle = -1;
  bit discard_offered = 1'b0;
  int discards_accepted = 0;
  longint discard_accept_cycle = 0;

  // the last picture's last output beat held until the register domain is in its second reset
  bit completion_hold = 1'b0;
  bit completion_released = 1'b0;
  bit completion_reset_issued = 1'b0;
  int completion_reset_cycles = 0;
  bit completed_in_register_reset [MAX_PICTURES] = '{default: 1'b0};

  function automatic void note_input_beat();
    bit first = (in_next == input_start[in_picture]);
    if (core_reset_state == 2) begin
      $display("%0.1f ns: first input beat after the core reset accepted at edge %0d after rst_n rose", $realtime,
               cycle - core_release_cycle);
      if (cycle - core_release_cycle != 3)
        core_error($sformatf("first input beat after the core reset accepted at edge %0d after rst_n rose, not the third",
                             cycle - core_release_cycle));
      core_reset_state = 3;
    end
    if (first && start_write_test && in_picture == start_write_picture) begin
      $display("%0.1f ns: first beat of picture %0d accepted at edge %0d after the CTRL write's last half", $realtime,
               in_picture, cycle - start_write_cycle);
      if (!start_write_armed || cycle != start_write_cycle + 2)
        flow_error("the first beat did not meet the CTRL write at the edge where the register changes");
      start_write_seen = 1'b1;
    end
    if (first) begin
      if (awaiting_picture) begin
        awaiting_picture = 1'b0;
        out_next = output_start[in_picture];
        out_picture = in_picture;
      end
      pictures_started++;
      first_input_cycle[in_picture] = cycle;
      pictures_in_flight++;
      busy_change_cycle = cycle;
      if (passthrough_window && in_picture == picture_count - 1)
        window_start_ns = $realtime;
    end else if (awaiting_picture || marks_differ[in_next]) begin
      framing_events++;
      framing_event_cycle = cycle;
    end
    previous_tile_end = input_lines[in_next][68];
    in_next++;
    if (in_next == input_start[in_picture + 1])
      in_picture++;

    // drip windows
    if (input_drip && in_next > input_start[in_picture]) begin
      int position = (in_next - input_start[in_picture]) % DRIP_PERIOD;
      if (position == 0)
        gap_cycles = DRIP_DRAIN_CYCLES;
      else if (position < DRIP_BEATS) begin
        gap_cycles = 3 + drip_count % 6;
        drip_count++;
      end
    end
  endfunction

  function automatic void note_output_beat();
    logic [71:0] got = {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    logic [71:0] expected = output_lines[out_next];
    int picture = out_picture;
    int index = out_next - output_start[picture];
    int unit = index / BEATS_PER_BLOCK;
    int beat = index % BEATS_PER_BLOCK;
    int row = unit / row_units[picture];
    int unit_in_row = unit % row_units[picture];
    int block = 2 + ((picture_mode[picture] == 1) ? unit_in_row / 3 : unit_in_row);
    int phase = (picture_mode[picture] == 1) ? unit_in_row % 3 + 1 : picture_phase[picture];
    logic [4:0] marks;
    string place = $sformatf("picture %0d (%s) block row %0d block %0d phase %0d plane %s beat %0d", picture,
                             picture_case[picture], row, block, phase, plane_name(beat), beat);
    if (got !== expected)
      core_error($sformatf("mismatch at %s: expected %s, got %s", place, beat_text(expected), beat_text(got)));
    marks[4] = (beat == BEATS_PER_BLOCK - 1);
    marks[3:2] = phase[1:0];
    marks[1] = (unit_in_row == 0 && beat == 0);
    marks[0] = (index == 0);
    if ({m_axis_tlast, m_axis_tuser} != marks)
      core_error($sformatf("marks at %s: tlast and tuser %05b, the block order gives %05b", place,
                           {m_axis_tlast, m_axis_tuser}, marks));

    // throughput figures, in steady state only
    if (beat == 0) begin
      block_start_cycle = cycle;
      if (row >= 1 && unit_in_row > 0 && last_block_picture == picture && last_block_row == row) begin
        max_block_interval = (cycle - last_block_cycle > max_block_interval) ? cycle - last_block_cycle : max_block_interval;
        block_intervals++;
      end
      last_block_cycle = cycle;
      last_block_picture = picture;
      last_block_row = row;
      if (unit_in_row == 0) begin
        if (row >= 2 && last_row_picture == picture && last_row_index == row - 1) begin
          max_row_interval = (cycle - last_row_cycle > max_row_interval) ? cycle - last_row_cycle : max_row_interval;
          row_intervals++;
        end
        last_row_cycle = cycle;
        last_row_picture = picture;
        last_row_index = row;
        if (picture == 0 && row == 1)
          workload_start_ns = $realtime;
        if (picture == picture_count - 1 && row == block_rows[picture] - 1)
          workload_end_ns = $realtime;
      end
    end
    if (beat == BEATS_PER_BLOCK - 1) begin
      longint blend = ((cycle - block_start_cycle + 8) * 1000 + PIXELS_PER_BLOCK - 1) / PIXELS_PER_BLOCK;
      max_blend = (blend > max_blend) ? blend : max_blend;
    end

    out_next++;
    if (out_next == output_start[picture + 1]) begin
      completed_pictures[pictures_completed] = picture;
      pictures_completed++;
      done_events++;
      last_output_cycle[picture] = cycle;
      completed_in_register_reset[picture] = !reg_rst_n;
      pictures_in_flight--;
      busy_change_cycle = cycle;
      out_picture++;
      if (passthrough_window && picture == picture_count - 1)
        window_end_ns = $realtime;
      $display("%0.1f ns: picture %0d (%s) complete, %0d output beats", $realtime, picture, picture_case[picture],
               output_count[picture]);
    end
  endfunction

  function automatic bit input_offer_allowed();
    if (in_next >= total_input)
      return 1'b0;
    if (in_next == input_start[in_picture]) begin
      if (pictures_configured <= in_picture || core_accesses_pending)
        return 1'b0;
      // offered between reg_clk edges, so that it is accepted at the reg_clk edge where CTRL changes
      if (start_write_test && in_picture == start_write_picture && !(start_write_armed && cycle == start_write_cycle + 1))
        return 1'b0;
      if (blank_cycles > 0 && in_picture > 0 && pictures_paused < in_picture) begin
        if (!pause_active && out_picture >= in_picture) begin
          pause_active = 1'b1;
          pause_cycles = blank_cycles;
          if (pictures_paused == 0)
            blanking_start_ns = $realtime;
        end else if (pause_active) begin
          pause_cycles--;
          if (pause_cycles == 0) begin
            pause_active = 1'b0;
            pictures_paused = in_picture;
            if (blanking_end_ns == 0.0)
              blanking_end_ns = $realtime;
          end
        end
        return 1'b0;
      end
    end
    if (pace_row_cycles > 0 && in_next > input_start[in_picture] &&
        (cycle - first_input_cycle[in_picture]) * 816 < longint'(in_next - input_start[in_picture]) * pace_row_cycles)
      return 1'b0;
    if (gap_cycles > 0) begin
      gap_cycles--;
      return 1'b0;
    end
    if (input_gap_percent > 0) begin
      core_random = next_random(core_random);
      if (previous_tile_end && core_random[31:22] < 10'd12) begin
        gap_cycles = 20 + int'(core_random[8:0]) % 300;
        return 1'b0;
      end
      if (int'(core_random[15:0]) % 100 < input_gap_percent)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // output drip windows: free flow, a hold that fills the FIFO, then short pops apart
  task automatic output_drip_step();
    case (pop_state)
      0: begin
        m_axis_tready <= 1'b1;
        if (out_next - pop_window_beat >= POP_PERIOD) begin
          pop_state = 1;
          pop_cycles = POP_FILL_CYCLES;
          pop_bursts = POP_BURSTS;
          m_axis_tready <= 1'b0;
        end
      end
      1: begin
        m_axis_tready <= 1'b0;
        pop_cycles--;
        if (pop_cycles == 0) begin
          pop_state = 2;
          pop_cycles = 1 + pop_count % 3;
        end
      end
      2: begin
        m_axis_tready <= 1'b1;
        pop_cycles--;
        if (pop_cycles == 0) begin
          pop_state = 3;
          pop_cycles = 8 * (1 + pop_count % 3) + pop_count % 5;
          pop_count++;
        end
      end
      default: begin
        m_axis_tready <= 1'b0;
        pop_cycles--;
        if (pop_cycles == 0) begin
          pop_bursts--;
          pop_cycles = 1 + pop_count % 3;
          pop_state = (pop_bursts == 0) ? 0 : 2;
          pop_window_beat = out_next;
        end
      end
    endcase
  endtask

  always @(posedge clk) begin : core_side
    bit quiet;
    bit input_accepted;
    bit output_accepted;
    // from a random start the reset pins act at the first edge, so judging begins at the second
    quiet = test_mode ? !rst_n && cycle > 0 : !core_sync_second;
    core_sync_first <= rst_n;
    core_sync_second <= core_sync_first;
    cycle <= cycle + 1;
    if (quiet)
      core_judged = 1'b1;

    // in test mode the reset ports reach the flip-flops directly, so the release shows at the next edge
    if (test_mode && core_released) begin
      test_mode_edges++;
      if (test_mode_edges == 1 && !s_axis_tready)
        core_error("s_axis_tready low at the first edge after rst_n rose in test mode");
      if (test_mode_edges == 6)
        test_mode <= 1'b0;
    end

    // start-up reset
    if (!core_released) begin
      if (core_hold > 0)
        core_hold--;
      else begin
        rst_n <= 1'b1;
        core_released = 1'b1;
      end
    end
    if (core_released && core_judged && !quiet && !core_ready) begin
      core_ready = 1'b1;
      progress_cycle = cycle;
    end

    input_accepted = core_judged && s_axis_tvalid && s_axis_tready;
    output_accepted = core_judged && m_axis_tvalid && m_axis_tready;

    // ports while the core is in reset
    if (core_judged && quiet) begin
      if (s_axis_tready)
        core_error("s_axis_tready high while the core is in reset");
      if (m_axis_tvalid)
        core_error("m_axis_tvalid high while the core is in reset");
      if (!core_was_quiet && core_ready) begin
        awaiting_picture = 1'b1;
        pictures_in_flight = 0;
        busy_change_cycle = cycle;
        core_resets_acted++;
        $display("%0.1f ns: core reset acts, output resumes with the next picture's first input beat", $realtime);
      end
    end
    core_was_quiet = quiet;

    // output held until accepted
    if (output_waiting && rst_n && core_sync_first && !quiet) begin
      if (!m_axis_tvalid)
        core_error("m_axis_tvalid fell before m_axis_tready");
      else if ({3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata} != output_waiting_line)
        core_error("m_axis beat changed before m_axis_tready");
    end
    output_waiting = core_judged && !quiet && m_axis_tvalid && !m_axis_tready;
    output_waiting_line = {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (core_ready && !quiet && m_axis_tvalid && pictures_started == 0)
      core_error("m_axis_tvalid high before any picture was sent");
    if (pause_active && m_axis_tvalid)
      core_error("m_axis_tvalid high in the blanking pause with every picture complete");

    // pixel beats while reg_rst_n is low in the first register reset
    if (!reg_rst_n && register_released && register_resets == 0) begin
      register_reset_input_beats += int'(input_accepted);
      register_reset_output_beats += int'(output_accepted);
    end

    if (input_accepted)
      last_input_cycle = cycle;
    if (output_accepted)
      last_output_cycle_any = cycle;

    if (input_accepted && discard_offered) begin
      discard_offered = 1'b0;
      discards_accepted++;
      discard_accept_cycle = cycle;
      framing_events++;
      framing_event_cycle = cycle;
    end else if (input_accepted) begin
      progress_cycle = cycle;
      note_input_beat();
    end
    if (output_accepted) begin
      progress_cycle = cycle;
      if (awaiting_picture || out_next >= total_output)
        core_error($sformatf("unexpected output beat %s", beat_text({3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata})));
      else
        note_output_beat();
    end

    // core resets in mid-traffic
    case (core_reset_state)
      0: if (reset_core_test && core_ready && core_reset_round < core_resets_planned &&
             (core_reset_round == 0 ? core_reset_point >= 0 && in_next >= core_reset_point :
              !awaiting_picture && out_picture == second_cut_picture &&
              out_next - output_start[out_picture] >= 10 * BEATS_PER_BLOCK + 5)) begin
        rst_n <= 1'b0;
        // the second reset is long enough for a series of register accesses inside it
        core_reset_count = (core_reset_round == 0) ? 6 : 160;
        core_reset_state = 1;
        pictures_completed_at_reset = pictures_completed;
        $display("%0.1f ns: rst_n pulsed at input beat %0d of picture %0d and output beat %0d of picture %0d", $realtime,
                 in_next - input_start[in_picture], in_picture, out_next - output_start[out_picture], out_picture);
        if (core_reset_round > 0 && (cycle - last_input_cycle > 32 || cycle - last_output_cycle_any > 32))
          flow_error("the second core reset does not meet both pixel streams running");
      end
      1: begin
        core_reset_count--;
        // released between reg_clk edges, so that the register port's next edge is the first one after
        if (core_reset_count <= 0 && !reg_clk) begin
          rst_n <= 1'b1;
          core_release_cycle = cycle;
          core_reset_state = 2;
          if (!s_axis_tvalid)
            flow_error("no input beat offered in the first cycle after rst_n rose");
        end
      end
      2: if (cycle - core_release_cycle > 3) begin
        core_error("first input beat after the core reset not accepted by the third edge after rst_n rose");
        core_reset_state = 3;
      end
      default: ;
    endcase

    // pixel input
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (discard_offer_cycle >= 0 && cycle >= discard_offer_cycle) begin
        core_random = next_random(core_random);
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= {core_random, ~core_random};
        s_axis_tuser <= 4'b0000;
        s_axis_tlast <= 1'b0;
        discard_offered = 1'b1;
        discard_offer_cycle = -1;
      end else if (core_ready && input_offer_allowed()) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= input_lines[in_next][63:0];
        s_axis_tuser <= input_lines[in_next][67:64] ^ ((in_next == wrong_mark_beat) ? 4'b1000 : 4'b0000);
        s_axis_tlast <= input_lines[in_next][68];
      end else begin
        core_random = next_random(core_random);
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {core_random, ~core_random};
        s_axis_tuser <= core_random[3:0];
        s_axis_tlast <= core_random[4];
      end
    end

    // pixel output
    if (status_race_test && !race_hold && !awaiting_picture && out_next < total_output &&
        out_next == output_start[out_picture + 1] - 1 && raced_pictures <= out_picture)
      race_hold = 1'b1;
    if (reset_register_test && register_resets == 1 && !completion_released && !awaiting_picture &&
        out_next == total_output - 1)
      completion_hold = 1'b1;
    if (pause_active)
      m_axis_tready <= 1'b0;
    else if (completion_hold) begin
      completion_reset_cycles += int'(!reg_rst_n);
      if (completion_reset_cycles >= 8) begin
        m_axis_tready <= 1'b1;
        completion_hold = 1'b0;
        completion_released = 1'b1;
      end else
        m_axis_tready <= 1'b0;
    end
    else if (race_hold) begin
      // timing 0 releases between reg_clk edges, so the last beat is taken at a reg_clk edge; timing 1 one edge later
      if (race_armed && cycle > race_start_cycle && reg_clk == (race_timing == 1)) begin
        m_axis_tready <= 1'b1;
        race_hold = 1'b0;
        race_armed = 1'b0;
        raced_pictures = out_picture + 1;
      end else
        m_axis_tready <= 1'b0;
    end else if (output_drip)
      output_drip_step();
    else if (output_stall_percent == 0)
      m_axis_tready <= 1'b1;
    else if (stall_cycles > 0) begin
      stall_cycles--;
      m_axis_tready <= 1'b0;
    end else begin
      core_random = next_random(core_random);
      if (core_random[31:22] < 10'd5)
        stall_cycles = 30 + int'(core_random[8:0]) % 400;
      m_axis_tready <= (int'(core_random[19:10]) % 100 >= output_stall_percent);
    end

    // watchdog
    if (pause_active)
      progress_cycle = cycle;
    if (!core_ready && cycle > 1000)
      stop_run("watchdog: the core did not leave reset");
    if (core_ready && cycle - progress_cycle > PROGRESS_LIMIT)
      stop_run($sformatf("watchdog: no beat for %0d cycles, input beat %0d of %0d, output beat %0d of %0d, picture %0d%s",
                         PROGRESS_LIMIT, in_next, total_input, out_next, total_output, out_picture,
                         (in_next == input_start[in_picture] && out_picture < in_picture) ?
                         ", whose output stopped with no later input to push it" : ""));
    if (cycle > cycle_limit)
      stop_run($sformatf("watchdog: %0d cycles, input beat %0d of %0d, output beat %0d of %0d", cycle, in_next, total_input,
                         out_next, total_output));
  end

  // register domain
  longint register_cycle = 0;
  logic register_sync_first = 1'b1;
  logic register_sync_second = 1'b1;
  bit register_judged = 1'b0;
  bit register_was_quiet = 1'b0;
  bit register_released = 1'b0;
  bit register_ready = 1'b0;
  int register_hold = 6;
  int register_test_edges = 0;
  logic [31:0] register_random = 32'h1;

  logic [31:0] ctrl_model = CTRL_DEFAULT;
  logic [31:0] rows_model = ROWS_DEFAULT;
  logic [31:0] thresh_model = THRESH_DEFAULT;
  bit done_model = 1'b0;
  bit framing_model = 1'b0;
  int pictures_model = 0;
  int done_events_seen = 0;
  int framing_events_seen = 0;
  longint done_change = 0;
  longint framing_change = 0;
  bit counters_fresh = 1'b1;
  bit irq_model = 1'b0;
  longint irq_change = 0;
  bit irq_reported = 1'b0;

  bit write_address_held = 1'b0;
  bit write_data_held = 1'b0;
  bit read_held = 1'b0;
  bit response_waiting = 1'b0;
  logic [1:0] response_waiting_value = '0;
  bit read_waiting = 1'b0;
  logic [33:0] read_waiting_value = '0;

  command_t commands [$];
  command_t command;
  bit command_active = 1'b0;
  longint command_start = 0;
  int commands_issued = 0;
  int commands_done = 0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  bit response_done = 1'b0;
  bit read_address_done = 1'b0;
  bit read_done = 1'b0;
  int channel_delay = 0;
  int read_delay_count = 0;
  int wait_count = 0;
  longint write_held_cycle = -1;
  longint read_accept_cycle = -1;
  logic [31:0] read_data = '0;
  logic [31:0] read_expected = '0;
  logic [31:0] read_mask = '0;
  logic [31:0] collision_old = '0;
  logic [31:0] collision_new = '0;
  // read-write pairs seen, by edges from the write's last half to the read, from -4
  bit collision_edges [9] = '{default: 1'b0};
  longint register_release_cycle = 0;
  bit release_watch = 1'b0;
  int register_resets = 0;
  longint core_release_register_cycle = 0;
  bit core_release_watch = 1'b0;

  // status and framing races, in reg_clk edges from the command's start: the bit is set at edge race_change, the
  // reads are accepted at race_first_read and every two edges after, and a clear of the bit is performed at
  // race_clear_step
  bit race_framing = 1'b0;
  int race_kind = 0;
  int race_picture = 0;
  int race_step = 0;
  int race_change = 0;
  int race_clear_step = -1;
  int race_performed = -1;
  int race_first_read = 0;
  logic [11:0] race_address = '0;
  int race_read_count = 2;
  int race_reads = 0;
  int race_results = 0;
  int race_accepts [3];
  logic [31:0] race_values [3];
  bit race_irq [48];
  bit race_write_done = 1'b0;
  bit race_bit_before = 1'b0;
  int race_pictures_before = 0;
  int framing_races_run = 0;

  // expected read value and the bits that are settled enough to judge
  function automatic void model_value(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask);
    value = '0;
    mask = '1;
    case (address)
      ID_ADDRESS: value = ID_VALUE;
      CTRL_ADDRESS: value = ctrl_model;
      ROWS_ADDRESS: value = rows_model;
      THRESH_ADDRESS: value = thresh_model;
      STATUS_ADDRESS: begin
        value = {29'd0, framing_model, done_model, pictures_in_flight > 0};
        if (register_cycle - done_change < SETTLE_REGISTER_CYCLES || done_events != done_events_seen)
          mask &= ~STATUS_DONE;
        if (register_cycle - framing_change < SETTLE_REGISTER_CYCLES || cycle - framing_event_cycle < SETTLE_CYCLES ||
            framing_events != framing_events_seen)
          mask &= ~STATUS_FRAMING;
        if (cycle - busy_change_cycle < SETTLE_CYCLES)
          mask &= ~STATUS_BUSY;
      end
      PICTURES_ADDRESS: begin
        value = pictures_model;
        if (register_cycle - done_change < SETTLE_REGISTER_CYCLES || done_events != done_events_seen)
          mask = '0;
      end
      CYCLES_ADDRESS, STALLS_ADDRESS:
        if (!counters_fresh)
          mask = '0;
      default: ;
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      CTRL_ADDRESS: ctrl_model = merge_bytes(ctrl_model, data, strobe) & CTRL_FIELDS;
      ROWS_ADDRESS: rows_model = merge_bytes(rows_model, data, strobe) & ROWS_FIELDS;
      THRESH_ADDRESS: thresh_model = merge_bytes(thresh_model, data, strobe) & THRESH_FIELDS;
      STATUS_ADDRESS: if (strobe[0]) begin
        if (data[1] && done_model) begin
          done_model = 1'b0;
          done_change = register_cycle;
        end
        if (data[2] && framing_model) begin
          framing_model = 1'b0;
          framing_change = register_cycle;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void start_command();
    command = commands.pop_front();
    command_active = 1'b1;
    command_start = register_cycle;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    read_address_done = 1'b0;
    read_done = 1'b0;
    write_held_cycle = -1;
    read_accept_cycle = -1;
    channel_delay = 2;
    case (command.kind)
      COMMAND_WRITE, COMMAND_READ_WRITE: begin
        s_axil_awaddr <= command.address;
        s_axil_wdata <= command.data;
        s_axil_wstrb <= command.strobe;
        s_axil_awvalid <= (command.order != 2);
        s_axil_wvalid <= (command.order != 1);
        if (command.kind == COMMAND_READ_WRITE) begin
          logic [31:0] mask;
          model_value(command.address, collision_old, mask);
          collision_new = collision_old;
          case (command.address)
            CTRL_ADDRESS: collision_new = merge_bytes(collision_old, command.data, command.strobe) & CTRL_FIELDS;
            ROWS_ADDRESS: collision_new = merge_bytes(collision_old, command.data, command.strobe) & ROWS_FIELDS;
            THRESH_ADDRESS: collision_new = merge_bytes(collision_old, command.data, command.strobe) & THRESH_FIELDS;
            default: ;
          endcase
          s_axil_araddr <= command.address;
          s_axil_arvalid <= (command.delay == 0);
          read_delay_count = command.delay;
        end
      end
      COMMAND_READ: begin
        s_axil_araddr <= command.address;
        s_axil_arvalid <= 1'b1;
      end
      COMMAND_WAIT: wait_count = command.order;
      COMMAND_RESET: begin
        reg_rst_n <= 1'b0;
        wait_count = command.order;
        $display("%0.1f ns: reg_rst_n pulsed", $realtime);
      end
      COMMAND_AWAIT_CORE:
        if (rst_n)
          flow_error("the register accesses inside the core reset outlasted it");
      COMMAND_STATUS_RACE: begin
        race_framing = 1'b0;
        race_timing = command.delay % 2;
        race_kind = command.delay / 2;
        race_picture = out_picture;
        race_change = 2 + race_timing;
        race_first_read = (race_kind == 3) ? race_change + 2 : (race_kind == 2) ? race_change - 1 : race_change;
        race_address = (race_kind == 1) ? PICTURES_ADDRESS : STATUS_ADDRESS;
        // a clear one edge before the change needs the later change of a clk-only edge, so that an edge is left
        // to accept the write
        race_clear_step = (race_kind == 3) ? race_change : (race_kind == 1 && race_timing == 1) ? race_change - 1 :
                          (race_kind == 2 && race_timing == 0) ? race_change + 1 : -1;
        race_read_count = (race_clear_step >= 0 && race_kind != 3) ? 3 : 2;
        race_bit_before = done_model;
        race_pictures_before = pictures_model;
        race_armed = 1'b1;
        start_race();
      end
      COMMAND_FRAMING_RACE: begin
        race_framing = 1'b1;
        race_timing = command.delay % 2;
        race_kind = command.delay / 2;
        // the beat is taken at edge 2 or at the clk edge after it, and both set framing at edge 3
        race_change = 3;
        race_clear_step = (race_kind == 0) ? race_change - 1 : (race_kind == 3) ? race_change + 1 : race_change;
        race_first_read = (race_kind == 3) ? race_change + 1 : race_change;
        race_address = STATUS_ADDRESS;
        race_read_count = 2;
        race_bit_before = framing_model;
        discard_offer_cycle = cycle + 3 + race_timing;
        start_race();
      end
      default: ;
    endcase
  endfunction

  function automatic void start_race();
    race_step = 0;
    race_reads = 0;
    race_results = 0;
    race_performed = -1;
    race_write_done = (race_clear_step < 0);
    race_start_cycle = cycle;
    race_actions();
  endfunction

  function automatic void race_actions();
    if (race_step == race_first_read - 1) begin
      s_axil_araddr <= race_address;
      s_axil_arvalid <= 1'b1;
    end
    if (race_step == race_clear_step - 2) begin
      s_axil_awaddr <= STATUS_ADDRESS;
      s_axil_wdata <= race_framing ? STATUS_FRAMING : STATUS_DONE;
      s_axil_wstrb <= 4'hF;
      s_axil_awvalid <= 1'b1;
      s_axil_wvalid <= 1'b1;
    end
  endfunction

  // the bit after an edge of the race, a set winning over a clear at the same edge
  function automatic bit race_bit_after(int edge_index);
    bit value = race_bit_before;
    for (int k = 1; k <= edge_index; k++)
      value = (k == race_change) || (value && k != race_clear_step);
    return value;
  endfunction

  function automatic void race_verdict();
    string race_name = race_framing ? "framing race" : "status race";
    string bit_name = race_framing ? "STATUS.framing" : "STATUS.done";
    logic [31:0] bit_mask = race_framing ? STATUS_FRAMING : STATUS_DONE;
    string edge_kind = race_framing ? "discarded beat at a reg_clk edge" : "last beat at a reg_clk edge";
    string irq_trace = "";
    bit irq_wrong = 1'b0;
    if (race_timing == 1)
      edge_kind = race_framing ? "discarded beat at a clk-only edge" : "last beat at a clk-only edge";

    // stimulus where planned
    if (race_framing) begin
      framing_races_run++;
      if (discard_accept_cycle != race_start_cycle + 4 + race_timing)
        flow_error($sformatf("framing race %0d: discarded beat taken %0d clk edges after the start, planned %0d", race_kind,
                             discard_accept_cycle - race_start_cycle, 4 + race_timing));
    end else begin
      longint last = last_output_cycle[race_picture];
      races_run++;
      if (last != race_start_cycle + 2 + race_timing)
        flow_error($sformatf("status race %0d: last beat taken %0d clk edges after the start, planned %0d", race_kind,
                             last - race_start_cycle, 2 + race_timing));
    end
    for (int i = 0; i < race_read_count; i++)
      if (race_accepts[i] != race_first_read + 2 * i)
        flow_error($sformatf("%s %0d: read %0d accepted at reg_clk edge %0d, planned %0d", race_name, race_kind, i,
                             race_accepts[i], race_first_read + 2 * i));
    if (race_clear_step >= 0) begin
      $display("%0.1f ns: %s %0d, %s: clear of %s performed at reg_clk edge %0d, %0d from the change", $realtime,
               race_name, race_kind, edge_kind, bit_name, race_performed, race_performed - race_change);
      if (race_performed != race_clear_step)
        flow_error($sformatf("%s %0d: clear performed at reg_clk edge %0d by bvalid, planned %0d", race_name, race_kind,
                             race_performed, race_clear_step));
    end

    // reads
    for (int i = 0; i < race_read_count; i++) begin
      string name = bit_name;
      logic [31:0] mask = bit_mask;
      logic [31:0] expected = race_bit_after(race_accepts[i] - 1) ? bit_mask : 32'h0;
      if (!race_framing && race_kind == 1 && i < 2) begin
        name = "PICTURES";
        mask = 32'hFFFF_FFFF;
        expected = race_pictures_before + i;
      end
      $display("%0.1f ns: %s %0d, %s: %s read %0d reg_clk edges after the change gives %0h", $realtime, race_name,
               race_kind, edge_kind, name, race_accepts[i] - race_change, race_values[i] & mask);
      if ((race_values[i] & mask) != expected)
        register_error($sformatf("%s %0d: %s read %0d reg_clk edges after the change returned %08h, expected %08h",
                                 race_name, race_kind, name, race_accepts[i] - race_change, race_values[i] & mask,
                                 expected));
    end

    // irq one edge behind done at every edge
    for (int k = 1; k <= race_step; k++) begin
      bit expected = ctrl_model[8] && (race_framing ? done_model : race_bit_after(k - 2));
      irq_trace = {irq_trace, race_irq[k] ? "1" : "0"};
      irq_wrong |= (race_irq[k] != expected);
    end
    $display("%0.1f ns: %s %0d, %s: irq at reg_clk edges 1 to %0d, the change at %0d: %s", $realtime, race_name,
             race_kind, edge_kind, race_step, race_change, irq_trace);
    if (irq_wrong)
      register_error($sformatf("%s %0d: irq at reg_clk edges 1 to %0d was %s, not one edge behind done and irq_enable",
                               race_name, race_kind, race_step, irq_trace));

    // model after the race
    if (race_framing) begin
      framing_model = race_bit_after(race_step);
      framing_events_seen = framing_events;
      framing_change = register_cycle;
    end else if (race_clear_step >= 0) begin
      done_model = race_bit_after(race_step);
      done_change = register_cycle;
    end
  endfunction

  function automatic void finish_command();
    command_active = 1'b0;
    commands_done++;
  endfunction

  always @(posedge reg_clk) begin : register_side
    bit quiet;
    bit write_address_fire;
    bit write_data_fire;
    bit response_fire;
    bit read_address_fire;
    bit read_fire;
    quiet = test_mode ? !reg_rst_n && register_cycle > 0 : !register_sync_second;
    register_sync_first <= reg_rst_n;
    register_sync_second <= register_sync_first;
    register_cycle <= register_cycle + 1;
    if (quiet)
      register_judged = 1'b1;

    if (test_mode && register_released) begin
      register_test_edges++;
      if (register_test_edges == 1 && !s_axil_arready)
        register_error("s_axil_arready low at the first edge after reg_rst_n rose in test mode");
    end

    // start-up reset
    if (!register_released) begin
      if (register_hold > 0)
        register_hold--;
      else begin
        reg_rst_n <= 1'b1;
        register_released = 1'b1;
      end
    end
    if (register_released && register_judged && !quiet)
      register_ready = 1'b1;

    write_address_fire = s_axil_awvalid && s_axil_awready;
    write_data_fire = s_axil_wvalid && s_axil_wready;
    response_fire = s_axil_bvalid && s_axil_bready;
    own_response = response_fire;
    if (response_fire && responses_owed > 0) begin
      responses_owed--;
      own_response = 1'b0;
    end
    read_address_fire = s_axil_arvalid && s_axil_arready;
    read_fire = s_axil_rvalid && s_axil_rready;

    if (register_judged && quiet) begin
      // ports while the register domain is in reset
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        register_error($sformatf("register port ready while in reset: awready %0d wready %0d arready %0d", s_axil_awready,
                                 s_axil_wready, s_axil_arready));
      if (s_axil_bvalid || s_axil_rvalid || irq)
        register_error($sformatf("register port active while in reset: bvalid %0d rvalid %0d irq %0d", s_axil_bvalid,
                                 s_axil_rvalid, irq));
      write_address_fire = 1'b0;
      write_data_fire = 1'b0;
      response_fire = 1'b0;
      read_address_fire = 1'b0;
      read_fire = 1'b0;
      if (!register_was_quiet) begin
        ctrl_model = CTRL_DEFAULT;
        rows_model = ROWS_DEFAULT;
        thresh_model = THRESH_DEFAULT;
        done_model = 1'b0;
        framing_model = 1'b0;
        pictures_model = 0;
        counters_fresh = 1'b1;
        done_change = register_cycle;
        framing_change = register_cycle;
        write_address_held = 1'b0;
        write_data_held = 1'b0;
        read_held = 1'b0;
        response_waiting = 1'b0;
        read_waiting = 1'b0;
      end
      done_events_seen = done_events;
      framing_events_seen = framing_events;
    end else if (register_judged) begin
      // responses held until accepted
      if (response_waiting && (!s_axil_bvalid || s_axil_bresp != response_waiting_value))
        register_error("s_axil_bvalid fell or bresp changed before s_axil_bready");
      if (read_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != read_waiting_value))
        register_error("s_axil_rvalid fell or the read data changed before s_axil_rready");
      response_waiting = s_axil_bvalid && !s_axil_bready;
      response_waiting_value = s_axil_bresp;
      read_waiting = s_axil_rvalid && !s_axil_rready;
      read_waiting_value = {s_axil_rresp, s_axil_rdata};
      if (s_axil_bvalid && s_axil_bresp != 2'b00)
        register_error($sformatf("bresp %0d, not OKAY", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp != 2'b00)
        register_error($sformatf("rresp %0d, not OKAY", s_axil_rresp));

      // one write and one read at a time
      if (write_address_fire && write_address_held)
        register_error("write address accepted while a write is held");
      if (write_data_fire && write_data_held)
        register_error("write data accepted while a write is held");
      if (read_address_fire && read_held)
        register_error("read address accepted while a read is held");
      if (s_axil_bvalid && !(write_address_held && write_data_held))
        register_error("s_axil_bvalid without a held write");
      if (s_axil_rvalid && !read_held)
        register_error("s_axil_rvalid without a held read");
      if (response_fire) begin
        write_address_held = 1'b0;
        write_data_held = 1'b0;
      end
      if (write_address_fire)
        write_address_held = 1'b1;
      if (write_data_fire)
        write_data_held = 1'b1;
      if (read_fire)
        read_held = 1'b0;
      if (read_address_fire)
        read_held = 1'b1;

      // status from the core domain
      if (done_events != done_events_seen) begin
        pictures_model += done_events - done_events_seen;
        done_events_seen = done_events;
        done_model = 1'b1;
        done_change = register_cycle;
        counters_fresh = 1'b0;
      end
      if (framing_events != framing_events_seen) begin
        framing_events_seen = framing_events;
        framing_model = 1'b1;
        framing_change = register_cycle;
      end

      // irq is the level of STATUS.done and CTRL.irq_enable
      if ((ctrl_model[8] && done_model) != irq_model) begin
        irq_model = ctrl_model[8] && done_model;
        irq_change = register_cycle;
        irq_reported = 1'b0;
      end
      // a race checks irq at every edge itself
      if (register_ready && register_cycle - irq_change >= SETTLE_REGISTER_CYCLES && irq != irq_model && !irq_reported &&
          !(command_active && (command.kind == COMMAND_STATUS_RACE || command.kind == COMMAND_FRAMING_RACE))) begin
        register_error($sformatf("irq %0d, expected %0d (done %0d, irq_enable %0d)", irq, irq_model, done_model, ctrl_model[8]));
        irq_reported = 1'b1;
      end
    end
    register_was_quiet = quiet;

    // first access after a reset
    if (release_watch && (write_address_fire || write_data_fire || read_address_fire)) begin
      $display("%0.1f ns: first register access after reg_rst_n rose accepted at edge %0d", $realtime,
               register_cycle - register_release_cycle);
      if (register_cycle - register_release_cycle != 3)
        register_error($sformatf("first register access after reg_rst_n rose accepted at edge %0d, not the third",
                                 register_cycle - register_release_cycle));
      release_watch = 1'b0;
    end else if (release_watch && register_cycle - register_release_cycle > 3) begin
      register_error("first register access after reg_rst_n rose not accepted by the third edge");
      release_watch = 1'b0;
    end

    // register master
    if (command_active) begin
      case (command.kind)
        COMMAND_WAIT: begin
          if (wait_count > 0)
            wait_count--;
          if (wait_count == 0)
            finish_command();
        end
        COMMAND_RESET: begin
          if (wait_count > 0)
            wait_count--;
          if (wait_count == 0) begin
            reg_rst_n <= 1'b1;
            register_release_cycle = register_cycle;
            release_watch = 1'b1;
            register_resets++;
            finish_command();
          end
        end
        COMMAND_STATUS_RACE, COMMAND_FRAMING_RACE: begin
          race_step++;
          race_irq[race_step] = irq;
          if (write_address_fire)
            s_axil_awvalid <= 1'b0;
          if (write_data_fire)
            s_axil_wvalid <= 1'b0;
          if (write_address_fire && write_data_fire && race_step != race_clear_step - 1)
            flow_error($sformatf("race: clear accepted at reg_clk edge %0d, planned %0d", race_step, race_clear_step - 1));
          // bvalid rises at the edge that performs the write
          if (race_clear_step >= 0 && s_axil_bvalid && race_performed < 0)
            race_performed = race_step - 1;
          if (own_response)
            race_write_done = 1'b1;
          if (read_address_fire) begin
            race_accepts[race_reads] = race_step;
            race_reads++;
            if (race_reads == race_read_count)
              s_axil_arvalid <= 1'b0;
            else if (race_reads == 2)
              s_axil_araddr <= STATUS_ADDRESS;
          end
          if (read_fire) begin
            race_values[race_results] = s_axil_rdata;
            race_results++;
          end
          race_actions();
          if (race_results == race_read_count && race_write_done) begin
            race_verdict();
            finish_command();
          end else if (race_step > 40)
            stop_run("watchdog: race unfinished after 40 reg_clk edges");
        end
        // the next command starts at the first reg_clk edge after rst_n rose
        COMMAND_AWAIT_CORE:
          if (rst_n && core_reset_state >= 2) begin
            core_release_register_cycle = register_cycle;
            core_release_watch = 1'b1;
            finish_command();
          end
        default: begin
          if (write_address_fire) begin
            s_axil_awvalid <= 1'b0;
            address_done = 1'b1;
          end
          if (write_data_fire) begin
            s_axil_wvalid <= 1'b0;
            data_done = 1'b1;
          end
          if (command.order == 1 && address_done && !data_done && !s_axil_wvalid) begin
            if (channel_delay > 0)
              channel_delay--;
            else
              s_axil_wvalid <= 1'b1;
          end
          if (command.order == 2 && data_done && !address_done && !s_axil_awvalid) begin
            if (channel_delay > 0)
              channel_delay--;
            else
              s_axil_awvalid <= 1'b1;
          end
          // the register changes in the cycle after both halves are held, whatever bready does
          if (address_done && data_done && write_held_cycle < 0) begin
            write_held_cycle = register_cycle;
            apply_write(command.address, command.data, command.strobe);
            if (command.kind == COMMAND_WRITE && command.delay == 1) begin
              start_write_armed = 1'b1;
              start_write_cycle = cycle;
            end
          end
          if (command.kind == COMMAND_READ_WRITE && read_delay_count > 0) begin
            read_delay_count--;
            if (read_delay_count == 0)
              s_axil_arvalid <= 1'b1;
          end
          if (read_address_fire) begin
            s_axil_arvalid <= 1'b0;
            read_address_done = 1'b1;
            read_accept_cycle = register_cycle;
            if (core_release_watch) begin
              $display("%0.1f ns: register read offered in the first reg_clk cycle after rst_n rose, accepted at edge %0d",
                       $realtime, register_cycle - core_release_register_cycle);
              if (register_cycle - core_release_register_cycle != 1)
                register_error("register read after the core reset not accepted at the first edge");
              core_release_watch = 1'b0;
            end
            model_value(command.address, read_expected, read_mask);
          end
          if (own_response)
            response_done = 1'b1;
          if (read_fire) begin
            read_done = 1'b1;
            read_data = s_axil_rdata;
            if (command.kind == COMMAND_READ) begin
              if ((read_data & read_mask) != (read_expected & read_mask))
                register_error($sformatf("read of 0x%03h returned %08h, expected %08h in the bits %08h", command.address,
                                         read_data, read_expected, read_mask));
            end else if (write_held_cycle < 0 || read_accept_cycle <= write_held_cycle + 1) begin
              if (read_data != collision_old)
                register_error($sformatf("read of 0x%03h accepted %0d edges after the write's last half returned %08h, expected the old %08h",
                                         command.address, read_accept_cycle - write_held_cycle, read_data, collision_old));
            end else if (read_data != collision_new)
              register_error($sformatf("read of 0x%03h accepted %0d edges after the write's last half returned %08h, expected %08h",
                                       command.address, read_accept_cycle - write_held_cycle, read_data, collision_new));
            if (write_held_cycle >= 0 && read_accept_cycle + 4 >= write_held_cycle && read_accept_cycle <= write_held_cycle + 4)
              collision_edges[int'(read_accept_cycle - write_held_cycle) + 4] = 1'b1;
          end
          if ((command.kind == COMMAND_READ && read_done) || (command.kind == COMMAND_WRITE && response_done) ||
              (command.kind == COMMAND_READ_WRITE && response_done && read_done))
            finish_command();
          else if (pipeline_writes && command.kind == COMMAND_WRITE && write_held_cycle >= 0 && register_random[7]) begin
            responses_owed++;
            finish_command();
          end
          else if (register_cycle - command_start > RESPONSE_LIMIT)
            stop_run($sformatf("watchdog: register access to 0x%03h unanswered for %0d cycles", command.address,
                               RESPONSE_LIMIT));
        end
      endcase
    end
    if (!command_active && commands.size() > 0 && register_released)
      start_command();

    // response readiness
    register_random = next_random(register_random);
    s_axil_bready <= (response_ready_percent >= 100) || (int'(register_random[15:0]) % 100 < response_ready_percent);
    s_axil_rready <= (response_ready_percent >= 100) || (int'(register_random[31:16]) % 100 < response_ready_percent);
  end

  // test flow
  logic [31:0] flow_random = 32'h1;
  int status_checked = 0;

  task automatic issue(command_kind_t kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order,
                       int delay = 0);
    command_t entry;
    entry.kind = kind;
    entry.address = address;
    entry.data = data;
    entry.strobe = strobe;
    entry.order = order;
    entry.delay = delay;
    commands.push_back(entry);
    commands_issued++;
  endtask

  task automatic settle();
    wait (commands_done == commands_issued);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = -1);
    if (order < 0) begin
      flow_random = next_random(flow_random);
      order = random_write_order ? int'(flow_random[7:0]) % 3 : 0;
    end
    issue(COMMAND_WRITE, address, data, strobe, order);
    settle();
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    issue(COMMAND_READ, address, '0, '0, 0);
    settle();
    data = read_data;
  endtask

  task automatic register_check(logic [11:0] address);
    logic [31:0] data;
    register_read(address, data);
  endtask

  task automatic register_wait(int cycles);
    issue(COMMAND_WAIT, '0, '0, '0, cycles);
    settle();
  endtask

  task automatic register_map_test();
    logic [31:0] data;
    for (int address = 0; address <= 'h1C; address += 4)
      register_check(12'(address));
    register_check(12'h020);
    register_check(12'h024);
    register_check(12'h100);
    register_check(12'hFFC);
    register_write(12'h020, 32'hFFFF_FFFF, 4'hF, 0);
    register_check(12'h020);
    register_write(ID_ADDRESS, 32'h0, 4'hF, 0);
    register_write(PICTURES_ADDRESS, 32'hFFFF_FFFF, 4'hF, 0);
    register_write(CYCLES_ADDRESS, 32'hFFFF_FFFF, 4'hF, 0);
    register_check(ID_ADDRESS);
    register_check(PICTURES_ADDRESS);
    register_check(CYCLES_ADDRESS);
    register_write(CTRL_ADDRESS, 32'hFFFF_FFFF, 4'hF, 1);
    register_write(ROWS_ADDRESS, 32'hFFFF_FFFF, 4'hF, 2);
    register_write(THRESH_ADDRESS, 32'hFFFF_FFFF, 4'hF, 0);
    register_check(CTRL_ADDRESS);
    register_check(ROWS_ADDRESS);
    register_check(THRESH_ADDRESS);
    register_write(CTRL_ADDRESS, 32'h0000_0000, 4'h2, 0);
    register_write(THRESH_ADDRESS, 32'h0000_1234, 4'h1, 2);
    register_write(ROWS_ADDRESS, 32'h0000_0000, 4'hE, 1);
    register_check(CTRL_ADDRESS);
    register_check(THRESH_ADDRESS);
    register_check(ROWS_ADDRESS);
    register_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, 0);
    register_check(STATUS_ADDRESS);
    issue(COMMAND_READ_WRITE, ROWS_ADDRESS, 32'h0000_0005, 4'hF, 0);
    settle();
    register_check(ROWS_ADDRESS);
    issue(COMMAND_READ_WRITE, CTRL_ADDRESS, 32'h0000_0101, 4'hF, 1);
    settle();
    register_check(CTRL_ADDRESS);
    // the read accepted one and two edges after the write's last half
    issue(COMMAND_READ_WRITE, THRESH_ADDRESS, 32'h0000_2A15, 4'hF, 0, 1);
    settle();
    issue(COMMAND_READ_WRITE, THRESH_ADDRESS, 32'h0000_1B0E, 4'hF, 0, 2);
    settle();
    // no strobe, no change
    register_write(THRESH_ADDRESS, 32'hFFFF_FFFF, 4'h0, 0);
    register_check(THRESH_ADDRESS);
    register_write(CTRL_ADDRESS, CTRL_DEFAULT, 4'hF, 0);
    register_write(ROWS_ADDRESS, ROWS_DEFAULT, 4'hF, 0);
    register_write(THRESH_ADDRESS, THRESH_DEFAULT, 4'hF, 0);
    register_check(CTRL_ADDRESS);
    register_read(ID_ADDRESS, data);
  endtask

  task automatic write_settings(int picture);
    logic [31:0] ctrl = (picture_ctrl[picture] & ~IRQ_ENABLE) | (irq_enable ? IRQ_ENABLE : 32'h0);
    logic [31:0] rows = picture_rows[picture];
    // the core reset cuts picture 0 in its second tile row, before any output, and tile rows 0 and 1 are alike
    // for every height from 3 rows up, so a ROWS value above 135 goes through the clamp without changing a beat
    if (reset_core_test && picture == 0)
      rows = 32'h0000_00C8;
    register_write(CTRL_ADDRESS, ctrl);
    register_write(ROWS_ADDRESS, rows);
    register_write(THRESH_ADDRESS, picture_thresh[picture]);
  endtask

  task automatic check_picture_status(int position);
    int picture = completed_pictures[position];
    logic [31:0] cycles_read;
    logic [31:0] stalls_read;
    longint measured;
    bit keep_done;
    register_wait(SETTLE_REGISTER_CYCLES);
    register_check(STATUS_ADDRESS);
    register_check(PICTURES_ADDRESS);
    if (completed_in_register_reset[picture]) begin
      $display("%0.1f ns: picture %0d completed in a register reset", $realtime, picture);
      register_check(CYCLES_ADDRESS);
      register_check(STALLS_ADDRESS);
    end else if (pictures_completed == position + 1) begin
      register_read(CYCLES_ADDRESS, cycles_read);
      register_read(STALLS_ADDRESS, stalls_read);
      measured = last_output_cycle[picture] - first_input_cycle[picture];
      if (pictures_completed == position + 1) begin
        $display("%0.1f ns: picture %0d CYCLES %0d STALLS %0d, measured %0d cycles", $realtime, picture, cycles_read,
                 stalls_read, measured);
        if (longint'(cycles_read) != measured && longint'(cycles_read) != measured + 1)
          flow_error($sformatf("picture %0d: CYCLES %0d, measured %0d from its first input beat to its last output beat",
                               picture, cycles_read, measured));
        if (stalls_read > cycles_read)
          flow_error($sformatf("picture %0d: STALLS %0d above CYCLES %0d", picture, stalls_read, cycles_read));
        if (output_stall_percent > 0 && stalls_read == 0)
          flow_error($sformatf("picture %0d: STALLS 0 under output back-pressure", picture));
        // with the input offered in every cycle of a picture and the output never held, neither flag has a cause
        if ((input_drip || output_drip) && stalls_read == 0)
          flow_error($sformatf("picture %0d: STALLS 0 under drip windows", picture));
        if (output_stall_percent == 0 && input_gap_percent == 0 && pace_row_cycles == 0 && !input_drip && !output_drip &&
            stalls_read != 0)
          flow_error($sformatf("picture %0d: STALLS %0d with neither stream stopped", picture, stalls_read));
      end
    end
    // the status bits sit in byte 0, so a clear without its strobe clears nothing
    register_write(STATUS_ADDRESS, STATUS_DONE | STATUS_FRAMING, 4'hE);
    register_check(STATUS_ADDRESS);
    // the status races of kinds 1 and 3 from a clk-only edge start with done set
    keep_done = status_race_test && (races_run % 8 == 3 || races_run % 8 == 7);
    register_write(STATUS_ADDRESS, (keep_done ? 32'h0 : STATUS_DONE) | (framing_model ? STATUS_FRAMING : 32'h0));
    register_check(STATUS_ADDRESS);
  endtask

  task automatic register_reset_test(int cycles);
    pictures_configured = pictures_started;
    issue(COMMAND_RESET, '0, '0, '0, cycles);
    issue(COMMAND_READ, ID_ADDRESS, '0, '0, 0);
    settle();
    for (int address = 0; address <= 'h1C; address += 4)
      register_check(12'(address));
  endtask

  // register traffic through the second core reset, and a read in the first reg_clk cycle after it
  task automatic core_reset_accesses();
    logic [31:0] thresh = thresh_model;
    core_accesses_pending = 1'b1;
    register_check(STATUS_ADDRESS);
    register_check(PICTURES_ADDRESS);
    register_write(THRESH_ADDRESS, thresh ^ 32'h0000_0301, 4'hF, 1);
    register_check(THRESH_ADDRESS);
    register_write(THRESH_ADDRESS, thresh, 4'hF, 2);
    register_check(CYCLES_ADDRESS);
    issue(COMMAND_AWAIT_CORE, '0, '0, '0, 0);
    issue(COMMAND_READ, STATUS_ADDRESS, '0, '0, 0);
    settle();
    register_check(PICTURES_ADDRESS);
    register_check(CTRL_ADDRESS);
    core_accesses_pending = 1'b0;
  endtask

  // the next picture's CTRL, written so that it changes at the edge that accepts this picture's first beat
  task automatic start_write();
    logic [31:0] ctrl = (picture_ctrl[start_write_picture + 1] & ~IRQ_ENABLE) | (irq_enable ? IRQ_ENABLE : 32'h0);
    issue(COMMAND_WRITE, CTRL_ADDRESS, ctrl, 4'hF, 0, 1);
    settle();
  endtask

  task automatic status_race();
    issue(COMMAND_STATUS_RACE, '0, '0, '0, 0, races_run % 8);
    settle();
  endtask

  task automatic discard_beat();
    int accepted = discards_accepted;
    discard_offer_cycle = cycle;
    wait (discards_accepted > accepted);
  endtask

  // clears of framing one edge before, at and one edge after the edge where a discarded beat sets it
  task automatic framing_races();
    logic [31:0] status;
    register_write(CTRL_ADDRESS, CTRL_DEFAULT | IRQ_ENABLE);
    for (int variant = 0; variant < 8; variant++) begin
      bit set_before = (variant < 4);
      if (set_before)
        discard_beat();
      else
        register_write(STATUS_ADDRESS, STATUS_FRAMING);
      register_wait(SETTLE_REGISTER_CYCLES);
      register_read(STATUS_ADDRESS, status);
      if (status[2] != set_before)
        register_error($sformatf("framing race %0d: STATUS %08h before the race, framing expected %0d", variant / 2, status,
                                 set_before));
      issue(COMMAND_FRAMING_RACE, '0, '0, '0, 0, variant);
      settle();
    end
  endtask

  task automatic core_reset_checks();
    wait (core_reset_state >= 3);
    register_wait(SETTLE_REGISTER_CYCLES);
    for (int address = 0; address <= 'h1C; address += 4)
      register_check(12'(address));
    core_reset_round++;
    core_reset_state = 0;
  endtask

  function automatic bit run_complete();
    return in_next == total_input && (awaiting_picture || out_next == total_output) && status_checked == pictures_completed;
  endfunction

  initial begin : flow
    bit register_reset_done = 1'b0;
    bit pause_checked = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    case (test_name)
      "workload_3d": measure_figures = 1'b1;
      "interp_2d", "edges": ;
      "settings_change": begin
        start_write_test = 1'b1;
        status_race_test = 1'b1;
        case_names = "settings_change,mode_change";
      end
      "odd_height": begin
        wrong_mark_beat = 1000;
        case_names = "odd_height,tall";
      end
      "passthrough": begin
        passthrough_window = 1'b1;
        // the frame-store DMA delivers a block row in the 14,222 cycles of a 2D row period
        pace_row_cycles = 14222;
        irq_enable = 1'b0;
      end
      "blanking": begin
        blank_cycles = 4000;
        case_names = "reset";
      end
      "random": begin
        input_gap_percent = 20;
        output_stall_percent = 30;
        response_ready_percent = 60;
        random_write_order = 1'b1;
        pipeline_writes = 1'b1;
        case_names = "settings_change,mode_change";
      end
      "reset_core": begin
        reset_core_test = 1'b1;
        core_resets_planned = 2;
        // test mode through the start-up reset and a few edges past its release
        test_mode = 1'b1;
        case_names = "reset,mode_change";
      end
      "fifo_input": begin
        input_drip = 1'b1;
        case_names = "mode_change";
      end
      "fifo_output": begin
        output_drip = 1'b1;
        case_names = "interp_2d,reset";
      end
      "reset_reg": begin
        reset_register_test = 1'b1;
        case_names = "reset";
      end
      // edges first, so that the last block row of its pan is compensated while vector_range is searched
      "vectors": case_names = "edges,vector_range,dr3_median,mad_rule";
      default: stop_run($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_names));
    if (case_names == "")
      case_names = test_name;
    core_random = next_random(32'h9E37_79B9 ^ seed);
    register_random = next_random(32'h85EB_CA6B ^ seed);
    flow_random = next_random(32'hC2B2_AE35 ^ seed);
    load_cases();
    // a plane mark flipped on one beat sets STATUS.framing and changes no pixel
    if (wrong_mark_beat >= 0)
      marks_differ[wrong_mark_beat] = !marks_differ[wrong_mark_beat];
    cycle_limit = 100000 + 40 * longint'(total_input + total_output) + longint'(blank_cycles) * picture_count;
    core_reset_point = input_count[0] / 2;
    $display("test %s, cases %s: %0d pictures, %0d input beats, %0d output beats, seed %0d", test_name, case_names,
             picture_count, total_input, total_output, seed);
    loaded = 1'b1;

    wait (register_ready && core_ready);
    register_map_test();
    if (status_race_test)
      framing_races();
    while (!run_complete() || (reset_register_test && !register_reset_done) || (core_resets_acted > core_reset_round)) begin
      if (core_reset_state == 1 && core_reset_round > 0 && !core_accesses_pending) begin
        core_reset_accesses();
      end else if (reset_register_test && !register_reset_done && pictures_completed == 0 && in_picture == 0 &&
                   !awaiting_picture && out_next - output_start[0] >= 5 * BEATS_PER_BLOCK &&
                   cycle - last_input_cycle < 16 && cycle - last_output_cycle_any < 16) begin
        register_reset_test(100);
        register_reset_done = 1'b1;
      end else if (completion_hold && !completion_reset_issued && status_checked == pictures_completed) begin
        completion_reset_issued = 1'b1;
        register_reset_test(20);
      end else if (pictures_configured < picture_count && pictures_started >= pictures_configured) begin
        write_settings(pictures_configured);
        pictures_configured++;
        if (start_write_test && pictures_configured == start_write_picture + 1)
          start_write();
      end else if (status_race_test && race_hold && !race_armed && m_axis_tvalid && status_checked == pictures_completed) begin
        status_race();
      end else if (status_checked < pictures_completed) begin
        check_picture_status(status_checked);
        status_checked++;
      end else if (core_resets_acted > core_reset_round) begin
        core_reset_checks();
      end else if (pause_active && !pause_checked && cycle - busy_change_cycle > SETTLE_CYCLES) begin
        register_check(STATUS_ADDRESS);
        pause_checked = 1'b1;
      end else
        #(period_ns * 4.0);
    end

    // nothing may follow the last block
    #(period_ns * 400.0);
    register_check(PICTURES_ADDRESS);
    register_check(STATUS_ADDRESS);
    if (!reset_core_test && pictures_completed != picture_count)
      flow_error($sformatf("%0d of %0d pictures completed", pictures_completed, picture_count));
    if (reset_core_test && (core_resets_acted != core_resets_planned || pictures_completed == pictures_completed_at_reset))
      flow_error($sformatf("%0d of %0d core resets acted, %0d pictures completed after the last", core_resets_acted,
                           core_resets_planned, pictures_completed - pictures_completed_at_reset));
    if (reset_register_test && register_resets == 0)
      flow_error("the register reset was not applied");
    if (start_write_test && !start_write_seen)
      flow_error("no first beat met a CTRL write");
    if (status_race_test && races_run < 8)
      flow_error($sformatf("%0d status races run, 8 planned", races_run));
    if (status_race_test && framing_races_run < 8)
      flow_error($sformatf("%0d framing races run, 8 planned", framing_races_run));
    for (int edges = 0; edges <= 2; edges++)
      if (!collision_edges[edges + 4])
        flow_error($sformatf("no read of a register accepted %0d edges after a write to it", edges));
    if (reset_register_test && !completed_in_register_reset[picture_count - 1])
      flow_error("the last picture did not complete inside the second register reset");
    if (reset_register_test)
      $display("pixel beats while reg_rst_n was low: %0d in, %0d out", register_reset_input_beats,
               register_reset_output_beats);
    if (reset_register_test && (register_reset_input_beats == 0 || register_reset_output_beats == 0))
      flow_error("a pixel stream stopped through the register reset");
    if (blank_cycles > 0 && blanking_end_ns == 0.0)
      flow_error("no blanking pause took place");

    if (measure_figures) begin
      if (block_intervals == 0 || row_intervals == 0)
        flow_error("the workload has no steady-state block row to measure");
      if (max_row_interval > SEARCH_ROW_CYCLES)
        flow_error($sformatf("block row interval %0d, the search schedule takes %0d", max_row_interval, SEARCH_ROW_CYCLES));
      // steady state excludes block row 0 of each picture and every interval that crosses a picture boundary
      $display("FIGURE sad_lanes %0d", SAD_LANES);
      $display("FIGURE block_cycles %0d", max_block_interval);
      $display("FIGURE block_row_cycles %0d", max_row_interval);
      $display("FIGURE blend_cycles_per_kpixel %0d", max_blend);
      $display("FIGURE workload_start_ns %0d", longint'(workload_start_ns));
      $display("FIGURE workload_end_ns %0d", longint'(workload_end_ns));
    end
    if (blank_cycles > 0) begin
      $display("FIGURE blanking_start_ns %0d", longint'(blanking_start_ns));
      $display("FIGURE blanking_end_ns %0d", longint'(blanking_end_ns));
    end
    if (passthrough_window) begin
      $display("FIGURE passthrough_start_ns %0d", longint'(window_start_ns));
      $display("FIGURE passthrough_end_ns %0d", longint'(window_end_ns));
    end
    $display("%0d cycles, %0d pictures completed, %0d errors", cycle, pictures_completed, error_total());
    if (error_total() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_total());
    $finish;
  end

endmodule
