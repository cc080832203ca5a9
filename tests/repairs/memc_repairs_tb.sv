`timescale 1ns / 1ps

module memc_repairs_tb;

  localparam int MAX_LINES = 1 << 14;
  localparam int BEATS_PER_TILE_ROW = 816;
  localparam int BEATS_PER_BLOCK = 12;
  localparam int PAUSE_CYCLES = 60000;
  localparam int SETTLE_CYCLES = 16;

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] ROWS_ADDRESS = 12'h008;
  localparam logic [11:0] THRESH_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] PICTURES_ADDRESS = 12'h014;
  localparam logic [11:0] CYCLES_ADDRESS = 12'h018;
  localparam logic [11:0] STALLS_ADDRESS = 12'h01C;

  localparam logic [31:0] IRQ_ENABLE = 32'h0000_0100;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
  localparam logic [31:0] STATUS_FRAMING = 32'h0000_0004;

  // clocks, rising edges aligned
  real period_ns = 8.333;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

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

  // picture under test, repeated through the run
  logic [159:0] picture_lines [64];
  logic [71:0] case_input [MAX_LINES];
  logic [71:0] case_output [MAX_LINES];
  logic [71:0] input_lines [MAX_LINES];
  logic [71:0] output_lines [MAX_LINES];
  int input_beats = 0;
  int output_beats = 0;
  logic [31:0] picture_ctrl;
  logic [31:0] picture_rows;
  logic [31:0] picture_thresh;

  string test_name = "";
  int errors = 0;
  int error_limit = 40;
  longint edge_limit = 400000;

  function automatic void stop_run(string reason);
    $display("%0.1f ns: %s", $realtime, reason);
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= error_limit)
      stop_run("error limit reached");
  endfunction

  // one picture of a case, its expected output as the model wrote it
  function automatic void load_picture(string name, int index);
    string folder = {"tests/cases/", name, "/"};
    int in_start = 0;
    int out_start = 0;
    for (int i = 0; i < 64; i++)
      picture_lines[i] = '1;
    $readmemh({folder, "pictures.hex"}, picture_lines);
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, "output.hex"}, case_output);
    for (int i = 0; i < index; i++) begin
      in_start += int'(picture_lines[i][63:32]);
      out_start += int'(picture_lines[i][31:0]);
    end
    picture_ctrl = picture_lines[index][159:128];
    picture_rows = picture_lines[index][127:96];
    picture_thresh = picture_lines[index][95:64];
    input_beats = int'(picture_lines[index][63:32]);
    output_beats = int'(picture_lines[index][31:0]);
    for (int i = 0; i < input_beats; i++)
      input_lines[i] = case_input[in_start + i];
    for (int i = 0; i < output_beats; i++)
      output_lines[i] = case_output[out_start + i];
    $display("case %s picture %0d: CTRL %08h ROWS %0d THRESH %08h, %0d input beats, %0d output beats", name, index,
             picture_ctrl, picture_rows, picture_thresh, input_beats, output_beats);
  endfunction

  // pass-through gives P at each block's own position, so the expected output follows from the input
  logic [63:0] luma [136][34];
  logic [63:0] chroma [2][68][17];

  function automatic void passthrough_output();
    int rows = input_beats / BEATS_PER_TILE_ROW;
    int index = 0;
    int beat = 0;
    for (int row = 0; row < rows; row++) begin
      int luma_first = (row == 0) ? 0 : (row == rows - 1) ? 8 * rows - 2 : 8 * row + 6;
      int luma_count = (row == 0) ? 14 : (row == rows - 1) ? 2 : 8;
      int chroma_first = (row == 0) ? 0 : (row == rows - 1) ? 4 * rows - 1 : 4 * row + 3;
      int chroma_count = (row == 0) ? 7 : (row == rows - 1) ? 1 : 4;
      for (int word = 0; word < 34; word++)
        for (int frame = 0; frame < 2; frame++)
          for (int line = 0; line < luma_count; line++) begin
            if (frame == 0)
              luma[luma_first + line][word] = input_lines[index][63:0];
            index++;
          end
      for (int word = 0; word < 17; word++)
        for (int frame = 0; frame < 2; frame++)
          for (int plane = 0; plane < 2; plane++)
            for (int line = 0; line < chroma_count; line++) begin
              if (frame == 0)
                chroma[plane][chroma_first + line][word] = input_lines[index][63:0];
              index++;
            end
    end
    for (int row = 0; row < rows; row++)
      for (int block = 2; block < 32; block++) begin
        for (int line = 0; line < 8; line++) begin
          output_lines[beat] = {3'b000, 1'b0, 2'b00, block == 2 && line == 0, row == 0 && block == 2 && line == 0,
                                luma[8 * row + line][block]};
          beat++;
        end
        for (int plane = 0; plane < 2; plane++)
          for (int pair = 0; pair < 2; pair++) begin
            logic [63:0] data;
            for (int pixel = 0; pixel < 8; pixel++)
              data[8 * pixel +: 8] = chroma[plane][4 * row + 2 * pair + pixel / 4][block / 2][8 * (4 * (block % 2) + pixel % 4) +: 8];
            output_lines[beat] = {3'b000, plane == 1 && pair == 1, 4'b0000, data};
            beat++;
          end
      end
    output_beats = beat;
  endfunction

  function automatic string edge_name(bit odd_edge);
    if (odd_edge)
      return "clk only";
    return "reg_clk";
  endfunction

  function automatic string beat_name(bit first_beat);
    if (first_beat)
      return "first beat without tuser[1]";
    return "stray beat without tuser[0]";
  endfunction

  // edge count, core reset model and streams, all sampled at each clk edge. The flow waits on tick, so it acts after
  // the monitor at the same edge, and it never drives the pixel input or the register port itself.
  event tick;
  longint edge_count = 0;
  longint now = -1;
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  bit core_in_reset = 1'b1;
  bit sampled_output_waiting = 1'b0;

  bit stream_drive = 1'b0;
  longint in_next = 0;
  longint in_limit = 0;
  longint out_next = 0;
  longint first_edge [64];
  longint last_edge [64];
  longint input_edge = -1;
  longint direct_edge = -1;
  longint reset_seen = -1;
  logic last_rst_n = 1'b0;
  logic [71:0] direct_line = '0;
  longint irq_rise = -1;
  bit irq_watch = 1'b0;

  // register port requests
  bit reg_request = 1'b0;
  bit reg_write = 1'b0;
  logic [11:0] reg_address = '0;
  logic [31:0] reg_data = '0;
  longint reg_at = -1;
  bit reg_complete = 1'b0;
  logic [31:0] reg_result = '0;
  longint reg_accept = -1;
  int reg_state = 0;

  always @(posedge clk) begin : monitor
    logic [71:0] got;
    now = edge_count;
    edge_count++;
    if (reg_clk != (now % 2 == 0))
      stop_run("reg_clk does not rise with the even clk edges");
    if (now > edge_limit)
      stop_run($sformatf("watchdog: %0d clk edges", now));

    if (last_rst_n && !rst_n)
      reset_seen = now;
    last_rst_n = rst_n;
    core_in_reset = !core_sync_second;
    core_sync_first <= rst_n;
    core_sync_second <= core_sync_first;
    sampled_output_waiting = m_axis_tvalid && !m_axis_tready;
    if (core_in_reset && now > 4 && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("edge %0d: s_axis_tready %0d m_axis_tvalid %0d while clk is in reset", now, s_axis_tready,
                     m_axis_tvalid));
    if (irq_watch && irq && irq_rise < 0)
      irq_rise = now;

    // pixel input
    if (s_axis_tvalid && s_axis_tready) begin
      input_edge = now;
      if (now != direct_edge) begin
        if (in_next % input_beats == 0)
          first_edge[in_next / input_beats] = now;
        in_next++;
      end
    end
    if (now == direct_edge - 1) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= direct_line[63:0];
      s_axis_tuser <= direct_line[67:64];
      s_axis_tlast <= direct_line[68];
    end else if (stream_drive && in_next < in_limit) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= input_lines[in_next % input_beats][63:0];
      s_axis_tuser <= input_lines[in_next % input_beats][67:64];
      s_axis_tlast <= input_lines[in_next % input_beats][68];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tuser <= '0;
      s_axis_tlast <= 1'b0;
    end

    // pixel output
    if (m_axis_tvalid && m_axis_tready) begin
      longint picture;
      longint beat;
      picture = out_next / output_beats;
      beat = out_next % output_beats;
      got = {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (got !== output_lines[beat])
        fail($sformatf("picture %0d output beat %0d: expected %h, got %h", picture, beat, output_lines[beat], got));
      out_next++;
      if (beat == output_beats - 1) begin
        last_edge[picture] = now;
        $display("%0.1f ns: edge %0d: picture %0d complete, %0d output beats", $realtime, now, picture, output_beats);
      end
    end

    // register port, at reg_clk edges
    if (now % 2 == 0) begin
      case (reg_state)
        0: if (reg_request && (reg_at < 0 || now == reg_at - 2)) begin
          reg_request = 1'b0;
          if (reg_write) begin
            s_axil_awvalid <= 1'b1;
            s_axil_awaddr <= reg_address;
            s_axil_wvalid <= 1'b1;
            s_axil_wdata <= reg_data;
            s_axil_wstrb <= 4'hF;
            reg_state = 3;
          end else begin
            s_axil_arvalid <= 1'b1;
            s_axil_araddr <= reg_address;
            reg_state = 1;
          end
        end else if (reg_request && now > reg_at - 2) begin
          fail($sformatf("register read planned for edge %0d posted too late", reg_at));
          reg_at = -1;
        end
        1: if (s_axil_arvalid && s_axil_arready) begin
          s_axil_arvalid <= 1'b0;
          reg_accept = now;
          reg_state = 2;
        end
        2: if (s_axil_rvalid) begin
          reg_result = s_axil_rdata;
          reg_complete = 1'b1;
          reg_state = 0;
        end
        3: begin
          if (s_axil_awvalid && s_axil_awready)
            s_axil_awvalid <= 1'b0;
          if (s_axil_wvalid && s_axil_wready)
            s_axil_wvalid <= 1'b0;
          if ((!s_axil_awvalid || s_axil_awready) && (!s_axil_wvalid || s_axil_wready))
            reg_state = 4;
        end
        default: if (s_axil_bvalid) begin
          reg_complete = 1'b1;
          reg_state = 0;
        end
      endcase
    end
    -> tick;
  end

  task automatic wait_edges(longint count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until_edge(longint target);
    while (now < target)
      @(tick);
  endtask

  task automatic post_read(logic [11:0] address, longint at);
    reg_write = 1'b0;
    reg_address = address;
    reg_at = at;
    reg_complete = 1'b0;
    reg_request = 1'b1;
  endtask

  task automatic collect(output logic [31:0] data, output longint accepted);
    longint start = now;
    while (!reg_complete) begin
      @(tick);
      if (now - start > 400)
        stop_run("register port gives no response");
    end
    data = reg_result;
    accepted = reg_accept;
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    longint accepted;
    post_read(address, -1);
    collect(data, accepted);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    longint accepted;
    reg_write = 1'b1;
    reg_address = address;
    reg_data = data;
    reg_at = -1;
    reg_complete = 1'b0;
    reg_request = 1'b1;
    collect(unused, accepted);
  endtask

  task automatic configure(logic [31:0] ctrl);
    register_write(CTRL_ADDRESS, ctrl);
    register_write(ROWS_ADDRESS, picture_rows);
    register_write(THRESH_ADDRESS, picture_thresh);
    register_write(STATUS_ADDRESS, STATUS_DONE | STATUS_FRAMING);
  endtask

  task automatic start_up();
    wait_edges(12);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    wait_edges(6);
  endtask

  // drop rst_n after edge `fall`, so that clk enters reset at fall + 2, and raise it six cycles later
  task automatic pulse_core_reset(longint fall);
    wait_until_edge(fall);
    rst_n <= 1'b0;
    wait_until_edge(fall + 6);
    rst_n <= 1'b1;
  endtask

  // done and figures through a core reset near the last output beat
  task automatic done_reset_run();
    int trials = 12;
    longint stalls_reference = 0;
    int hold_reference = 0;
    load_picture("mad_rule", 0);
    picture_ctrl = 32'h0000_0002;
    passthrough_output();
    start_up();
    configure(32'h0000_0002 | IRQ_ENABLE);
    stream_drive = 1'b1;

    for (int trial = 0; trial < trials; trial++) begin
      // trial 0 and the last have no reset, trial 10 cuts the picture in mid-flight
      bit reset_near_end = trial >= 1 && trial <= 9;
      bit cut = (trial == 10);
      bit odd_edge = (trial <= 5 || trial == 11 || trial == 0);
      int entry = (trial >= 1 && trial <= 4) ? trial : (trial == 5) ? 0 : (trial >= 6 && trial <= 8) ? trial - 5 : 0;
      int hold = 150 + 4 * trial;
      logic [31:0] status;
      logic [31:0] pictures_before;
      logic [31:0] cycles_before;
      logic [31:0] stalls_before;
      logic [31:0] pictures_read;
      logic [31:0] cycles_read;
      logic [31:0] stalls_read;
      logic [31:0] pictures_at_update;
      longint update_read_edge;
      longint base = longint'(trial) * output_beats;
      longint hold_end = -1;
      longint offered = -1;
      longint accept_edge = -1;
      longint update_edge = -1;
      longint fall = -1;
      bit counted;

      register_write(STATUS_ADDRESS, STATUS_DONE | STATUS_FRAMING);
      register_read(PICTURES_ADDRESS, pictures_before);
      register_read(CYCLES_ADDRESS, cycles_before);
      register_read(STALLS_ADDRESS, stalls_before);
      irq_rise = -1;
      irq_watch = 1'b1;
      in_next = longint'(trial) * input_beats;
      out_next = base;
      in_limit = in_next + input_beats;

      // output held once in mid-picture so that STALLS differs from trial to trial
      while (accept_edge < 0 && fall < 0) begin
        @(tick);
        if (now > edge_limit - 1000)
          stop_run($sformatf("trial %0d: picture stuck at output beat %0d", trial, out_next - base));
        if (hold_end < 0 && out_next - base == 300) begin
          m_axis_tready <= 1'b0;
          hold_end = now + hold;
        end else if (now == hold_end)
          m_axis_tready <= 1'b1;
        if (cut && out_next - base >= 360) begin
          fall = now;
          in_limit = in_next;
        end else if (!cut && out_next - base == output_beats - 1 && offered < 0) begin
          m_axis_tready <= 1'b0;
          if (sampled_output_waiting) begin
            offered = now;
            accept_edge = now + 3 + trial % 3;
            if ((accept_edge % 2 == 1) != odd_edge)
              accept_edge++;
          end
        end
      end

      if (cut) begin
        pulse_core_reset(fall);
        wait_edges(40);
        register_read(STATUS_ADDRESS, status);
        register_read(PICTURES_ADDRESS, pictures_read);
        $display("TRIAL %0d: rst_n after output beat %0d of %0d, clk in reset from edge %0d: STATUS %08h PICTURES %0d (was %0d)",
                 trial, out_next - base, output_beats, fall + 2, status, pictures_read, pictures_before);
        if (status[1] || pictures_read != pictures_before || irq_rise >= 0)
          fail($sformatf("trial %0d: a picture cut in mid-flight was counted", trial));
        m_axis_tready <= 1'b1;
        irq_watch = 1'b0;
        continue;
      end

      update_edge = accept_edge + ((accept_edge % 2 == 0) ? 2 : 3);
      counted = !(reset_near_end && entry == 0);
      post_read(PICTURES_ADDRESS, update_edge);
      fall = reset_near_end ? accept_edge + entry - 2 : -1;
      while (now < (reset_near_end ? fall + 6 : accept_edge)) begin
        @(tick);
        if (now == accept_edge - 1)
          m_axis_tready <= 1'b1;
        if (now == fall)
          rst_n <= 1'b0;
        if (reset_near_end && now == fall + 6)
          rst_n <= 1'b1;
      end
      collect(pictures_at_update, update_read_edge);
      if (reset_near_end && reset_seen != fall + 1)
        fail($sformatf("trial %0d: rst_n first seen low at edge %0d, planned %0d", trial, reset_seen, fall + 1));
      wait_edges(40);
      register_read(STATUS_ADDRESS, status);
      register_read(PICTURES_ADDRESS, pictures_read);
      register_read(CYCLES_ADDRESS, cycles_read);
      register_read(STALLS_ADDRESS, stalls_read);
      irq_watch = 1'b0;

      $display("TRIAL %0d: last beat accepted at edge %0d (%s), update edge %0d, clk in reset from edge %0d: STATUS %08h PICTURES %0d (was %0d, read at the update edge %0d) CYCLES %0d STALLS %0d, irq from edge %0d",
               trial, last_edge[trial], edge_name(odd_edge), update_edge,
               reset_near_end ? fall + 2 : -1, status, pictures_read, pictures_before,
               pictures_at_update, cycles_read, stalls_read, irq_rise);

      if (last_edge[trial] != accept_edge)
        fail($sformatf("trial %0d: last output beat accepted at edge %0d, planned %0d", trial, last_edge[trial], accept_edge));
      if (update_read_edge != update_edge || pictures_at_update != pictures_before)
        fail($sformatf("trial %0d: PICTURES read accepted at edge %0d gives %0d, expected %0d before the update edge %0d",
                       trial, update_read_edge, pictures_at_update, pictures_before, update_edge));
      if (counted) begin
        longint expected_stalls = (trial == 0) ? longint'(stalls_read) : stalls_reference + hold - hold_reference;
        if (trial == 0) begin
          stalls_reference = stalls_read;
          hold_reference = hold;
          if (stalls_read == 0)
            fail("trial 0: STALLS 0 with the output held in mid-picture");
        end
        if (!status[1])
          fail($sformatf("trial %0d: STATUS.done clear", trial));
        if (pictures_read != pictures_before + 1)
          fail($sformatf("trial %0d: PICTURES %0d, expected %0d", trial, pictures_read, pictures_before + 1));
        if (longint'(cycles_read) != last_edge[trial] - first_edge[trial])
          fail($sformatf("trial %0d: CYCLES %0d, expected %0d from edge %0d to edge %0d", trial, cycles_read,
                         last_edge[trial] - first_edge[trial], first_edge[trial], last_edge[trial]));
        if (longint'(stalls_read) != expected_stalls)
          fail($sformatf("trial %0d: STALLS %0d, expected %0d for an output hold of %0d cycles", trial, stalls_read,
                         expected_stalls, hold));
        if (irq_rise != update_edge + 3)
          fail($sformatf("trial %0d: irq first seen high at edge %0d, expected %0d", trial, irq_rise, update_edge + 3));
      end else begin
        if (status[1] || pictures_read != pictures_before || irq_rise >= 0)
          fail($sformatf("trial %0d: picture counted though its last beat was accepted as clk entered reset", trial));
        if (cycles_read != cycles_before || stalls_read != stalls_before)
          fail($sformatf("trial %0d: CYCLES %0d STALLS %0d changed from %0d %0d", trial, cycles_read, stalls_read,
                         cycles_before, stalls_before));
      end
    end
  endtask

  // framing report of a beat accepted just before a core reset
  task automatic framing_reset_run();
    load_picture("mad_rule", 0);
    start_up();
    configure(picture_ctrl);
    for (int trial = 0; trial < 6; trial++) begin
      // trials 0 to 3 at reg_clk edges and 4 and 5 at clk-only edges, odd trials reading after the set edge
      bit first_beat = (trial == 2 || trial == 3);
      bit odd_edge = (trial >= 4);
      longint accept;
      longint set_edge;
      longint read_edge;
      logic [31:0] status;
      logic [31:0] status_at;
      longint status_edge;
      register_write(STATUS_ADDRESS, STATUS_DONE | STATUS_FRAMING);
      register_read(STATUS_ADDRESS, status);
      if (status[2])
        fail($sformatf("trial %0d: framing set before the beat", trial));
      accept = now + 10;
      if ((accept % 2 == 1) != odd_edge)
        accept++;
      set_edge = odd_edge ? accept + 1 : accept + 2;
      read_edge = set_edge + ((trial % 2 == 1) ? 2 : 0);
      post_read(STATUS_ADDRESS, read_edge);
      direct_line = first_beat ? {3'b000, 1'b0, 4'b0001, 64'h0123_4567_89AB_CDEF} : {3'b000, 1'b0, 4'b0000, 64'hFEDC_BA98_7654_3210};
      direct_edge = accept;
      wait_until_edge(accept - 1);
      rst_n <= 1'b0;
      wait_until_edge(accept);
      if (reset_seen != accept)
        fail($sformatf("trial %0d: rst_n first seen low at edge %0d, planned %0d", trial, reset_seen, accept));
      if (input_edge != accept)
        fail($sformatf("trial %0d: beat accepted at edge %0d, planned %0d", trial, input_edge, accept));
      wait_until_edge(accept + 5);
      rst_n <= 1'b1;
      collect(status_at, status_edge);
      wait_edges(20);
      register_read(STATUS_ADDRESS, status);
      $display("TRIAL %0d: %s accepted at edge %0d (%s), clk in reset from edge %0d: STATUS %08h read at edge %0d, %08h later",
               trial, beat_name(first_beat), accept,
               edge_name(odd_edge), accept + 1, status_at, status_edge, status);
      if (status_edge != read_edge)
        fail($sformatf("trial %0d: STATUS read accepted at edge %0d, planned %0d", trial, status_edge, read_edge));
      else if (status_at[2] != (read_edge > set_edge))
        fail($sformatf("trial %0d: framing %0d in a read accepted at edge %0d, expected set at edge %0d", trial,
                       status_at[2], read_edge, set_edge));
      if (!status[2])
        fail($sformatf("trial %0d: framing lost through the core reset", trial));
    end
  endtask

  // the next picture's input pauses after a few beats, and the older picture must still finish
  task automatic pause_run(string name, int index, bit passthrough, int pauses, int beats_before_pause [4]);
    load_picture(name, index);
    if (passthrough) begin
      picture_ctrl = 32'h0000_0002;
      passthrough_output();
    end
    edge_limit = 60000 + longint'(pauses) * (PAUSE_CYCLES + 60000);
    start_up();
    configure(picture_ctrl);
    stream_drive = 1'b1;
    in_limit = input_beats + beats_before_pause[0];

    for (int pause = 0; pause < pauses; pause++) begin
      longint older = pause;
      longint pause_start;
      longint out_at_start;
      longint out_at_end;
      longint status_edge = -1;
      logic [31:0] status;
      logic [31:0] pictures_read;
      logic [31:0] cycles_read;
      logic [31:0] stalls_read;
      while (in_next < in_limit) begin
        @(tick);
        if (now > edge_limit - PAUSE_CYCLES)
          stop_run($sformatf("input stuck at beat %0d of picture %0d", in_next % input_beats, in_next / input_beats));
      end
      pause_start = now;
      out_at_start = out_next - older * output_beats;
      while (now < pause_start + PAUSE_CYCLES) begin
        @(tick);
        if (status_edge < 0 && out_next >= (older + 1) * output_beats && now > last_edge[older] + SETTLE_CYCLES) begin
          register_read(STATUS_ADDRESS, status);
          register_read(PICTURES_ADDRESS, pictures_read);
          register_read(CYCLES_ADDRESS, cycles_read);
          register_read(STALLS_ADDRESS, stalls_read);
          register_write(STATUS_ADDRESS, STATUS_DONE);
          status_edge = now;
        end
      end
      out_at_end = out_next - older * output_beats;
      if (out_at_end > output_beats)
        out_at_end = output_beats;
      if (status_edge >= 0)
        $display("PAUSE %0d: %0d beats of picture %0d then %0d cycles without input: picture %0d output %0d of %0d at the start, %0d at the end, complete %0d cycles into the pause; STATUS %08h PICTURES %0d CYCLES %0d STALLS %0d",
                 pause, beats_before_pause[pause], older + 1, PAUSE_CYCLES, older, out_at_start, output_beats, out_at_end,
                 last_edge[older] - pause_start, status, pictures_read, cycles_read, stalls_read);
      else
        $display("PAUSE %0d: %0d beats of picture %0d then %0d cycles without input: picture %0d output %0d of %0d at the start, %0d at the end",
                 pause, beats_before_pause[pause], older + 1, PAUSE_CYCLES, older, out_at_start, output_beats, out_at_end);
      if (out_at_end != output_beats || status_edge < 0 || status_edge >= pause_start + PAUSE_CYCLES)
        fail($sformatf("pause %0d: picture %0d did not finish, with its status, while the next picture's input paused",
                       pause, older));
      else begin
        if (!status[1] || pictures_read != older + 1)
          fail($sformatf("pause %0d: STATUS %08h PICTURES %0d, expected done and %0d", pause, status, pictures_read, older + 1));
        if (longint'(cycles_read) != last_edge[older] - first_edge[older])
          fail($sformatf("pause %0d: CYCLES %0d, expected %0d", pause, cycles_read, last_edge[older] - first_edge[older]));
        // picture 0's input came at full rate, later ones had their own pause
        if (older == 0 && stalls_read != 0)
          fail($sformatf("pause %0d: STALLS %0d for a picture sent at full rate with the output never held", pause,
                         stalls_read));
        if (stalls_read > cycles_read)
          fail($sformatf("pause %0d: STALLS %0d above CYCLES %0d", pause, stalls_read, cycles_read));
      end
      in_limit = (older + 2) * input_beats + ((pause + 1 < pauses) ? beats_before_pause[pause + 1] : 0);
    end

    begin
      longint total = longint'(pauses + 1) * output_beats;
      logic [31:0] status;
      logic [31:0] pictures_read;
      while (out_next < total) begin
        @(tick);
        if (now > edge_limit - 1000)
          stop_run($sformatf("last picture stuck at output beat %0d", out_next % output_beats));
      end
      wait_edges(400);
      register_read(STATUS_ADDRESS, status);
      register_read(PICTURES_ADDRESS, pictures_read);
      $display("END: %0d pictures, %0d output beats, STATUS %08h PICTURES %0d", pauses + 1, out_next, status, pictures_read);
      if (out_next != total || pictures_read != pauses + 1 || !status[1] || status[0])
        fail($sformatf("end: %0d output beats of %0d, PICTURES %0d, STATUS %08h", out_next, total, pictures_read, status));
    end
  endtask

  initial begin : flow
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "done_reset": done_reset_run();
      "framing_reset": framing_reset_run();
      "pause_3d": pause_run("mad_rule", 0, 1'b0, 4, '{1, 8, 40, 200});
      "pause_passthrough": pause_run("mad_rule", 0, 1'b1, 1, '{1, 0, 0, 0});
      "pause_2d": pause_run("settings_change", 1, 1'b0, 2, '{8, 700, 0, 0});
      default: stop_run($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d clk edges, %0d errors", now, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
