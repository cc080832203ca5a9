module regs (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic [1:0]  mode,
  output logic [1:0]  phase,
  output logic        left_edge,
  output logic        right_edge,
  output logic [7:0]  rows,
  output logic [4:0]  cons,
  output logic [7:0]  occ,

  input  logic        busy,
  input  logic        done_pulse,
  input  logic        framing_pulse,
  input  logic [31:0] done_cycles,
  input  logic [31:0] done_stalls
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_ROWS = 10'h002;
  localparam logic [9:0] ADDR_THRESH = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_PICTURES = 10'h005;
  localparam logic [9:0] ADDR_CYCLES = 10'h006;
  localparam logic [9:0] ADDR_STALLS = 10'h007;

  logic        aw_held;
  logic [9:0]  write_addr;
  logic        w_held;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_now;

  logic        irq_enable;
  logic        done;
  logic        framing;
  logic [31:0] pictures;
  logic [31:0] cycles;
  logic [31:0] stalls;
  logic        clear_done;
  logic        clear_framing;
  logic [31:0] read_value;
  logic        address_fire;
  logic        data_fire;
  logic        read_fire;
  logic        address_clk;
  logic        data_clk;
  logic        config_clk;
  logic        count_clk;
  logic        read_clk;

  // handshakes
  assign s_axil_awready = rst_n & ~aw_held & ~s_axil_bvalid;
  assign s_axil_wready = rst_n & ~w_held & ~s_axil_bvalid;
  assign s_axil_arready = rst_n & ~s_axil_rvalid;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign write_now = aw_held & w_held;
  assign address_fire = s_axil_awvalid & s_axil_awready;
  assign data_fire = s_axil_wvalid & s_axil_wready;
  assign read_fire = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      if (address_fire) begin
        aw_held <= 1'b1;
      end else if (write_now) begin
        aw_held <= 1'b0;
      end
      if (data_fire) begin
        w_held <= 1'b1;
      end else if (write_now) begin
        w_held <= 1'b0;
      end
      if (write_now) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // held write, gated by its handshakes
  // The hold conditions stay behind every gate in this unit, because test mode opens the gates and the registers
  // must keep their contents through it. The gates of flops with a reset also open in reset.
  clock_gate u_address_gate (
    .clk(reg_clk),
    .enable(address_fire),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  clock_gate u_data_gate (
    .clk(reg_clk),
    .enable(data_fire),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (address_fire) begin
      write_addr <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge data_clk) begin
    if (data_fire) begin
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  // configuration registers
  clock_gate u_config_gate (
    .clk(reg_clk),
    .enable(write_now | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 2'd0;
      phase <= 2'd2;
      left_edge <= 1'b0;
      right_edge <= 1'b0;
      irq_enable <= 1'b0;
      rows <= 8'd135;
      cons <= 5'd4;
      occ <= 8'd8;
    end else if (write_now) begin
      if (write_addr == ADDR_CTRL && write_strb[0]) begin
        mode <= write_data[1:0];
        phase <= write_data[3:2];
        left_edge <= write_data[4];
        right_edge <= write_data[5];
      end
      if (write_addr == ADDR_CTRL && write_strb[1]) begin
        irq_enable <= write_data[8];
      end
      if (write_addr == ADDR_ROWS && write_strb[0]) begin
        rows <= write_data[7:0];
      end
      if (write_addr == ADDR_THRESH && write_strb[0]) begin
        cons <= write_data[4:0];
      end
      if (write_addr == ADDR_THRESH && write_strb[1]) begin
        occ <= write_data[15:8];
      end
    end
  end

  // status, set wins over clear
  assign clear_done = write_now & write_addr == ADDR_STATUS & write_strb[0] & write_data[1];
  assign clear_framing = write_now & write_addr == ADDR_STATUS & write_strb[0] & write_data[2];

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      framing <= 1'b0;
      irq <= 1'b0;
    end else begin
      done <= done_pulse | (done & ~clear_done);
      framing <= framing_pulse | (framing & ~clear_framing);
      irq <= done & irq_enable;
    end
  end

  // picture counts
  clock_gate u_count_gate (
    .clk(reg_clk),
    .enable(done_pulse | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pictures <= '0;
      cycles <= '0;
      stalls <= '0;
    end else if (done_pulse) begin
      pictures <= pictures + 32'd1;
      cycles <= done_cycles;
      stalls <= done_stalls;
    end
  end

  // read port
  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_ID: read_value = 32'h4D454D43;
      ADDR_CTRL: read_value = {23'd0, irq_enable, 2'd0, right_edge, left_edge, phase, mode};
      ADDR_ROWS: read_value = {24'd0, rows};
      ADDR_THRESH: read_value = {16'd0, occ, 3'd0, cons};
      ADDR_STATUS: read_value = {29'd0, framing, done, busy};
      ADDR_PICTURES: read_value = pictures;
      ADDR_CYCLES: read_value = cycles;
      ADDR_STALLS: read_value = stalls;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_fire) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  clock_gate u_read_gate (
    .clk(reg_clk),
    .enable(read_fire | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
    end else if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
