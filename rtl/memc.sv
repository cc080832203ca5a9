module memc
  import memc_pkg::*;
#(
  parameter int SAD_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [3:0]  s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [3:0]  m_axis_tuser,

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

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic reg_core_rst_n;
  logic test_enable;

  logic stall_west;
  logic stall_lanes;
  logic stall_centre;
  logic stall_north;
  logic stall_south;
  logic stall_east;

  logic [1:0] reg_mode;
  logic [1:0] reg_phase;
  logic       reg_left_edge;
  logic       reg_right_edge;
  logic [7:0] reg_rows;
  logic [4:0] reg_cons;
  logic [7:0] reg_occ;
  logic        busy;
  logic        done_pulse;
  logic        framing_pulse;
  logic [31:0] done_cycles;
  logic [31:0] done_stalls;

  logic [63:0]  input_head;
  logic [3:0]   input_level;
  logic         input_pop;
  logic         picture_start;
  logic         flight_full;
  picture_cfg_t input_cfg;

  picture_cfg_t write_cfg;
  progress_t    write_progress;
  picture_cfg_t search_cfg;
  progress_t    search_progress;
  picture_cfg_t post_cfg;
  progress_t    post_progress;
  picture_cfg_t comp_cfg;
  progress_t    comp_progress;
  logic         need_beat;
  logic         write_request;
  logic [5:0]   write_target;
  logic [8:0]   write_addr;
  logic [63:0]  write_data;
  logic         write_grant;

  logic [3:0]       search_luma_read;
  logic [3:0][8:0]  search_luma_addr;
  logic [3:0][63:0] luma_rdata;
  logic             search_vectors_enable;
  logic             search_vectors_write;
  logic [7:0]       search_vectors_addr;
  logic [47:0]      search_vectors_wdata;
  logic [47:0]      search_vectors_mask;
  logic [47:0]      vectors_rdata;
  logic             winner_late;

  logic        post_vectors_request;
  logic        post_vectors_write;
  logic [7:0]  post_vectors_addr;
  logic [47:0] post_vectors_wdata;
  logic [47:0] post_vectors_mask;
  logic        post_vectors_grant;

  logic        comp_vectors_request;
  logic [7:0]  comp_vectors_addr;
  logic        comp_vectors_grant;
  logic        comp_luma_prev_request;
  logic [8:0]  comp_luma_prev_addr_even;
  logic [8:0]  comp_luma_prev_addr_odd;
  logic        comp_luma_prev_grant;
  logic        comp_luma_next_request;
  logic [8:0]  comp_luma_next_addr_even;
  logic [8:0]  comp_luma_next_addr_odd;
  logic        comp_luma_next_grant;
  logic        comp_chroma_prev_request;
  logic [8:0]  comp_chroma_prev_addr;
  logic        comp_chroma_prev_grant;
  logic        comp_chroma_next_request;
  logic [8:0]  comp_chroma_next_addr;
  logic        comp_chroma_next_grant;
  logic [63:0] chroma_prev_rdata;
  logic [63:0] chroma_next_rdata;

  logic        pixel_valid;
  logic [7:0]  pixel;
  logic        pixel_picture_first;
  logic        pixel_row_first;
  logic [1:0]  pixel_phase;
  logic        pixel_block_last;
  logic        pixel_picture_last;
  logic [3:0]  output_level;
  logic        output_push;
  logic        output_pop;

  logic [3:0]       luma_enable;
  logic [3:0]       luma_write;
  logic [3:0][8:0]  luma_addr;
  logic [3:0]       luma_comp;
  logic [3:0]       luma_writer;
  logic [3:0][8:0]  comp_luma_addr;
  logic [1:0]       chroma_writer;
  logic [1:0]       chroma_free;
  logic [3:0]       luma_free;
  logic             vectors_enable;
  logic             vectors_write;
  logic [7:0]       vectors_addr;
  logic [47:0]      vectors_wdata;
  logic [47:0]      vectors_mask;
  logic             prev_data_clk;
  logic             next_data_clk;
  logic [63:0]      prev_wdata_to_macro;
  logic [63:0]      next_wdata_to_macro;

  assign test_enable = scan_en | test_mode;
  assign scan_out = 8'd0;

  // resets
  reset_sync u_reset_core (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .sync_reset_n(core_rst_n)
  );

  reset_sync u_reset_reg (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .test_mode(test_mode),
    .sync_reset_n(reg_core_rst_n)
  );

  // registers
  regs u_regs (
    .reg_clk(reg_clk),
    .rst_n(reg_core_rst_n),
    .test_enable(test_enable),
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
    .mode(reg_mode),
    .phase(reg_phase),
    .left_edge(reg_left_edge),
    .right_edge(reg_right_edge),
    .rows(reg_rows),
    .cons(reg_cons),
    .occ(reg_occ),
    .busy(busy),
    .done_pulse(done_pulse),
    .framing_pulse(framing_pulse),
    .done_cycles(done_cycles),
    .done_stalls(done_stalls)
  );

  // pixel input
  pix_in u_pix_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .reg_mode(reg_mode),
    .reg_phase(reg_phase),
    .reg_left_edge(reg_left_edge),
    .reg_right_edge(reg_right_edge),
    .reg_rows(reg_rows),
    .reg_cons(reg_cons),
    .reg_occ(reg_occ),
    .flight_full(flight_full),
    .pop(input_pop),
    .head_data(input_head),
    .level(input_level),
    .input_cfg(input_cfg),
    .picture_start(picture_start),
    .framing_pulse(framing_pulse)
  );

  win_write u_win_write (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_west),
    .test_enable(test_enable),
    .fifo_level(input_level),
    .fifo_data(input_head),
    .pop(input_pop),
    .input_cfg(input_cfg),
    .comp_cfg(comp_cfg),
    .comp_progress(comp_progress),
    .write_cfg(write_cfg),
    .write_progress(write_progress),
    .need_beat(need_beat),
    .write_request(write_request),
    .write_target(write_target),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_grant(write_grant)
  );

  // motion search
  search #(
    .SAD_LANES(SAD_LANES)
  ) u_search (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_lanes),
    .test_enable(test_enable),
    .write_cfg(write_cfg),
    .write_progress(write_progress),
    .search_cfg(search_cfg),
    .search_progress(search_progress),
    .luma_read(search_luma_read),
    .luma_addr(search_luma_addr),
    .luma_rdata(luma_rdata),
    .vectors_enable(search_vectors_enable),
    .vectors_write(search_vectors_write),
    .vectors_addr(search_vectors_addr),
    .vectors_wdata(search_vectors_wdata),
    .vectors_mask(search_vectors_mask),
    .vectors_rdata(vectors_rdata),
    .winner_late(winner_late)
  );

  vec_post u_vec_post (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_centre),
    .test_enable(test_enable),
    .search_cfg(search_cfg),
    .search_progress(search_progress),
    .post_cfg(post_cfg),
    .post_progress(post_progress),
    .vectors_request(post_vectors_request),
    .vectors_write(post_vectors_write),
    .vectors_addr(post_vectors_addr),
    .vectors_wdata(post_vectors_wdata),
    .vectors_mask(post_vectors_mask),
    .vectors_grant(post_vectors_grant),
    .vectors_rdata(vectors_rdata)
  );

  comp u_comp (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_east),
    .stall_north(stall_north),
    .stall_south(stall_south),
    .test_enable(test_enable),
    .post_cfg(post_cfg),
    .post_progress(post_progress),
    .write_progress(write_progress),
    .comp_cfg(comp_cfg),
    .comp_progress(comp_progress),
    .vectors_request(comp_vectors_request),
    .vectors_addr(comp_vectors_addr),
    .vectors_grant(comp_vectors_grant),
    .vectors_rdata(vectors_rdata),
    .luma_prev_request(comp_luma_prev_request),
    .luma_prev_addr_even(comp_luma_prev_addr_even),
    .luma_prev_addr_odd(comp_luma_prev_addr_odd),
    .luma_prev_grant(comp_luma_prev_grant),
    .luma_prev_rdata_even(luma_rdata[0]),
    .luma_prev_rdata_odd(luma_rdata[1]),
    .luma_next_request(comp_luma_next_request),
    .luma_next_addr_even(comp_luma_next_addr_even),
    .luma_next_addr_odd(comp_luma_next_addr_odd),
    .luma_next_grant(comp_luma_next_grant),
    .luma_next_rdata_even(luma_rdata[2]),
    .luma_next_rdata_odd(luma_rdata[3]),
    .chroma_prev_request(comp_chroma_prev_request),
    .chroma_prev_addr(comp_chroma_prev_addr),
    .chroma_prev_grant(comp_chroma_prev_grant),
    .chroma_prev_rdata(chroma_prev_rdata),
    .chroma_next_request(comp_chroma_next_request),
    .chroma_next_addr(comp_chroma_next_addr),
    .chroma_next_grant(comp_chroma_next_grant),
    .chroma_next_rdata(chroma_next_rdata),
    .pixel_valid(pixel_valid),
    .pixel(pixel),
    .pixel_picture_first(pixel_picture_first),
    .pixel_row_first(pixel_row_first),
    .pixel_phase(pixel_phase),
    .pixel_block_last(pixel_block_last),
    .pixel_picture_last(pixel_picture_last)
  );

  // pixel output and picture accounting
  pix_out u_pix_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_east),
    .test_enable(test_enable),
    .pixel_valid(pixel_valid),
    .pixel(pixel),
    .pixel_picture_first(pixel_picture_first),
    .pixel_row_first(pixel_row_first),
    .pixel_phase(pixel_phase),
    .pixel_block_last(pixel_block_last),
    .pixel_picture_last(pixel_picture_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .level(output_level),
    .push(output_push),
    .pop(output_pop),
    .picture_start(picture_start),
    .flight_full(flight_full),
    .busy(busy),
    .done_pulse(done_pulse),
    .done_cycles(done_cycles),
    .done_stalls(done_stalls)
  );

  stall u_stall (
    .clk(clk),
    .rst_n(core_rst_n),
    .need_beat(need_beat),
    .flight_full(flight_full),
    .input_level(input_level),
    .input_pop(input_pop),
    .output_level(output_level),
    .output_push(output_push),
    .output_pop(output_pop),
    .stall_west(stall_west),
    .stall_lanes(stall_lanes),
    .stall_centre(stall_centre),
    .stall_north(stall_north),
    .stall_south(stall_south),
    .stall_east(stall_east)
  );

  // luma bank ports: search first, then the compensator, then the writer
  assign luma_free = ~search_luma_read;
  assign comp_luma_prev_grant = comp_luma_prev_request & luma_free[0] & luma_free[1];
  assign comp_luma_next_grant = comp_luma_next_request & luma_free[2] & luma_free[3];
  assign luma_comp = {{2{comp_luma_next_grant}}, {2{comp_luma_prev_grant}}};
  assign comp_luma_addr = {comp_luma_next_addr_odd, comp_luma_next_addr_even,
                           comp_luma_prev_addr_odd, comp_luma_prev_addr_even};
  assign luma_writer = {4{write_request}} & write_target[3:0] & luma_free & ~luma_comp;

  // chroma ports: the compensator, then the writer
  assign chroma_free = ~{comp_chroma_next_request, comp_chroma_prev_request};
  assign comp_chroma_prev_grant = comp_chroma_prev_request;
  assign comp_chroma_next_grant = comp_chroma_next_request;
  assign chroma_writer = {2{write_request}} & write_target[5:4] & chroma_free;
  assign write_grant = |luma_writer | |chroma_writer;

  for (genvar bank = 0; bank < 4; bank++) begin : g_luma_port
    assign luma_enable[bank] = search_luma_read[bank] | luma_comp[bank] | luma_writer[bank];
    assign luma_write[bank] = luma_writer[bank];
    assign luma_addr[bank] = search_luma_read[bank] ? search_luma_addr[bank]
                           : luma_comp[bank] ? comp_luma_addr[bank]
                           : write_addr;
  end

  // vector port: search, then post-processing, then the compensator
  assign post_vectors_grant = post_vectors_request & ~search_vectors_enable;
  assign comp_vectors_grant = comp_vectors_request & ~search_vectors_enable & ~post_vectors_request;
  assign vectors_enable = search_vectors_enable | post_vectors_request | comp_vectors_request;
  assign vectors_write = search_vectors_enable ? search_vectors_write
                       : post_vectors_request ? post_vectors_write
                       : 1'b0;
  assign vectors_addr = search_vectors_enable ? search_vectors_addr
                      : post_vectors_request ? post_vectors_addr
                      : comp_vectors_addr;
  assign vectors_wdata = search_vectors_enable ? search_vectors_wdata : post_vectors_wdata;
  assign vectors_mask = search_vectors_enable ? search_vectors_mask : post_vectors_mask;

  // write data rows, one per frame, for the region that its luma pair and chroma memory face
  // each loads at the edge of the wrappers' input rows, so the data reaches a macro with its address
  clock_gate u_prev_data_gate (
    .clk(clk),
    .enable(~stall_north & (luma_writer[0] | luma_writer[1] | chroma_writer[0])),
    .test_enable(test_enable),
    .gated_clk(prev_data_clk)
  );

  clock_gate u_next_data_gate (
    .clk(clk),
    .enable(~stall_south & (luma_writer[2] | luma_writer[3] | chroma_writer[1])),
    .test_enable(test_enable),
    .gated_clk(next_data_clk)
  );

  always_ff @(posedge prev_data_clk) begin
    prev_wdata_to_macro <= write_data;
  end

  always_ff @(posedge next_data_clk) begin
    next_wdata_to_macro <= write_data;
  end

  // window and vector memories
  sram_512x64 u_luma_prev_even (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_north),
    .test_mode(test_mode),
    .test_enable(test_enable),
    .enable(luma_enable[0]),
    .write(luma_write[0]),
    .addr(luma_addr[0]),
    .wdata(prev_wdata_to_macro),
    .rdata(luma_rdata[0])
  );

  sram_512x64 u_luma_prev_odd (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_north),
    .test_mode(test_mode),
    .test_enable(test_enable),
    .enable(luma_enable[1]),
    .write(luma_write[1]),
    .addr(luma_addr[1]),
    .wdata(prev_wdata_to_macro),
    .rdata(luma_rdata[1])
  );

  sram_512x64 u_luma_next_even (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_south),
    .test_mode(test_mode),
    .test_enable(test_enable),
    .enable(luma_enable[2]),
    .write(luma_write[2]),
    .addr(luma_addr[2]),
    .wdata(next_wdata_to_macro),
    .rdata(luma_rdata[2])
  );

  sram_512x64 u_luma_next_odd (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_south),
    .test_mode(test_mode),
    .test_enable(test_enable),
    .enable(luma_enable[3]),
    .write(luma_write[3]),
    .addr(luma_addr[3]),
    .wdata(next_wdata_to_macro),
    .rdata(luma_rdata[3])
  );

  sram_512x64 u_chroma_prev (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_north),
    .test_mode(test_mode),
    .test_enable(test_enable),
    .enable(comp_chroma_prev_request | chroma_writer[0]),
    .write(chroma_writer[0]),
    .addr(comp_chroma_prev_request ? comp_chroma_prev_addr : write_addr),
    .wdata(prev_wdata_to_macro),
    .rdata(chroma_prev_rdata)
  );

  sram_512x64 u_chroma_next (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_south),
    .test_mode(test_mode),
    .test_enable(test_enable),
    .enable(comp_chroma_next_request | chroma_writer[1]),
    .write(chroma_writer[1]),
    .addr(comp_chroma_next_request ? comp_chroma_next_addr : write_addr),
    .wdata(next_wdata_to_macro),
    .rdata(chroma_next_rdata)
  );

  sram_256x48 u_vectors (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall_centre),
    .test_mode(test_mode),
    .test_enable(test_enable),
    .enable(vectors_enable),
    .write(vectors_write),
    .addr(vectors_addr),
    .wdata(vectors_wdata),
    .mask(vectors_mask),
    .rdata(vectors_rdata)
  );

endmodule
