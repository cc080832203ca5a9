`timescale 1ns / 1ps

module four_state_tb;

  localparam real PERIOD_NS = 8.333;
  localparam int MAX_LINES = 1 << 14;
  localparam int RESET_EDGES = 8;
  localparam int CYCLE_LIMIT = 60000;

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] ROWS_ADDRESS = 12'h008;
  localparam logic [11:0] THRESH_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [31:0] IRQ_ENABLE = 32'h0000_0100;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;

  // clocks, rising edges aligned
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    reg_clk = !reg_clk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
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

  // case contents
  string case_name = "mad_rule";
  logic [159:0] picture_line [1];
  logic [71:0] input_lines [MAX_LINES];
  logic [71:0] output_lines [MAX_LINES];
  int input_total;
  int output_total;

  int errors = 0;
  int unknown_reports = 0;

  task automatic fail(string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // unknown control outputs, judged once the synchronizers have passed the asserted resets on
  int core_edges = 0;
  int register_edges = 0;

  task automatic report_unknown(string domain, string ports);
    if (unknown_reports < 20)
      $display("ERROR %0.1f ns: %s edge %0d: unknown%s", $realtime, domain,
               (domain == "clk" ? core_edges : register_edges) + 1, ports);
    unknown_reports++;
    errors++;
  endtask

  always @(posedge clk) begin
    string ports;
    core_edges <= core_edges + 1;
    if (core_edges >= 2) begin
      ports = "";
      if ($isunknown(s_axis_tready))
        ports = {ports, " s_axis_tready"};
      if ($isunknown(m_axis_tvalid))
        ports = {ports, " m_axis_tvalid"};
      if ($isunknown(m_axis_tlast))
        ports = {ports, " m_axis_tlast"};
      if ($isunknown(m_axis_tuser))
        ports = {ports, " m_axis_tuser"};
      if ($isunknown(scan_out))
        ports = {ports, " scan_out"};
      if (ports != "")
        report_unknown("clk", ports);
    end
  end

  always @(posedge reg_clk) begin
    string ports;
    register_edges <= register_edges + 1;
    if (register_edges >= 2) begin
      ports = "";
      if ($isunknown(s_axil_awready))
        ports = {ports, " s_axil_awready"};
      if ($isunknown(s_axil_wready))
        ports = {ports, " s_axil_wready"};
      if ($isunknown(s_axil_arready))
        ports = {ports, " s_axil_arready"};
      if ($isunknown(s_axil_bvalid))
        ports = {ports, " s_axil_bvalid"};
      if ($isunknown(s_axil_rvalid))
        ports = {ports, " s_axil_rvalid"};
      if ($isunknown(irq))
        ports = {ports, " irq"};
      if (ports != "")
        report_unknown("reg_clk", ports);
    end
  end

  // register port, one access at a time
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge reg_clk);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    do begin
      @(posedge reg_clk);
      if (s_axil_awready === 1'b1)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1)
        s_axil_wvalid <= 1'b0;
      waited++;
    end while ((s_axil_awvalid || s_axil_wvalid) && waited < 100);
    while (s_axil_bvalid !== 1'b1 && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= 100)
      fail($sformatf("write of 0x%03h not answered", address));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge reg_clk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do begin
      @(posedge reg_clk);
      if (s_axil_arready === 1'b1)
        s_axil_arvalid <= 1'b0;
      waited++;
    end while (s_axil_arvalid && waited < 100);
    while (s_axil_rvalid !== 1'b1 && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    data = s_axil_rdata;
    if (waited >= 100)
      fail($sformatf("read of 0x%03h not answered", address));
  endtask

  // pixel streams
  int in_next = 0;
  int out_next = 0;
  bit streaming = 1'b0;

  always @(posedge clk) begin
    if (streaming) begin
      if (s_axis_tvalid && s_axis_tready === 1'b1)
        in_next = in_next + 1;
      if (in_next < input_total) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= input_lines[in_next][63:0];
        s_axis_tuser <= input_lines[in_next][67:64];
        s_axis_tlast <= input_lines[in_next][68];
      end else
        s_axis_tvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (out_next >= output_total)
        fail("output beat after the last expected one");
      else if ({3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata} !== output_lines[out_next])
        fail($sformatf("output beat %0d: expected %018h, got %018h", out_next, output_lines[out_next],
                       {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata}));
      out_next = out_next + 1;
    end
  end

  initial begin
    logic [31:0] status;
    void'($value$plusargs("case=%s", case_name));
    $readmemh({"tests/cases/", case_name, "/pictures.hex"}, picture_line);
    $readmemh({"tests/cases/", case_name, "/input.hex"}, input_lines);
    $readmemh({"tests/cases/", case_name, "/output.hex"}, output_lines);
    input_total = int'(picture_line[0][63:32]);
    output_total = int'(picture_line[0][31:0]);
    if ($isunknown(picture_line[0]) || input_total == 0 || output_total == 0 ||
        $isunknown(input_lines[input_total - 1]) || $isunknown(output_lines[output_total - 1])) begin
      $display("case %s not readable", case_name);
      $display("FOUR STATE FAIL");
      $finish;
    end
    $display("case %s picture 0: %0d input beats, %0d output beats", case_name, input_total, output_total);

    // both resets from the first edge, released apart
    repeat (RESET_EDGES) @(posedge clk);
    reg_rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    register_write(CTRL_ADDRESS, picture_line[0][159:128] | IRQ_ENABLE);
    register_write(ROWS_ADDRESS, picture_line[0][127:96]);
    register_write(THRESH_ADDRESS, picture_line[0][95:64]);
    streaming = 1'b1;

    fork
      wait (out_next == output_total);
      begin
        repeat (CYCLE_LIMIT) @(posedge clk);
        fail($sformatf("watchdog: %0d cycles, input beat %0d of %0d, output beat %0d of %0d", CYCLE_LIMIT, in_next,
                       input_total, out_next, output_total));
      end
    join_any
    disable fork;

    // done, irq and their clear
    repeat (16) @(posedge clk);
    register_read(STATUS_ADDRESS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %08h after the picture, done expected", status));
    if (irq !== 1'b1)
      fail("irq low with done and irq_enable set");
    register_write(STATUS_ADDRESS, STATUS_DONE);
    repeat (8) @(posedge clk);
    if (irq !== 1'b0)
      fail("irq high after done was cleared");

    $display("%0d clk edges, %0d of %0d input beats, %0d of %0d output beats, %0d errors", core_edges, in_next,
             input_total, out_next, output_total, errors);
    if (errors == 0 && out_next == output_total)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
