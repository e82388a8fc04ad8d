// DBS block top

module dbs (
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        bist_req,
  input  logic [2:0]  bist_sel,
  input  logic        bist_port,
  output logic        bist_ack,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Synchronized resets
  logic core_rst_sync_n;
  logic ctrl_rst_sync_n;

  // Control registers
  logic        cfg_enable;
  logic        cfg_lock_enable;
  logic [6:0]  cfg_range_walk;
  logic [15:0] cfg_accel;
  logic [15:0] cfg_doppler_init;
  logic [2:0]  cfg_loop_gain;
  logic [15:0] cfg_range_start;
  logic [11:0] cfg_range_step;
  logic [15:0] cfg_angle_center;
  logic [15:0] cfg_angle_step;
  logic [17:0] cfg_tile_x0;
  logic [17:0] cfg_tile_y0;
  logic [7:0]  cfg_tile_subpatches;

  // Configuration copy
  logic        read_start;
  logic [6:0]  ctx_range_walk;
  logic [15:0] ctx_accel;
  logic [15:0] ctx_doppler_init;
  logic [2:0]  ctx_loop_gain;
  logic        ctx_lock_en;
  logic [15:0] ctx_range_start;
  logic [11:0] ctx_range_step;
  logic [15:0] ctx_angle_center;
  logic [15:0] ctx_angle_step;
  logic [17:0] ctx_tile_x0;
  logic [17:0] ctx_tile_y0;
  logic [7:0]  ctx_tile_subpatches;

  // Status, counters and events
  logic        status_core_ready;
  logic        status_fill_tile;
  logic        status_draining;
  logic [1:0]  dwell_full;
  logic [15:0] doppler_est;
  logic [15:0] subpatch_count;
  logic [15:0] frame_errors;
  logic [15:0] tile_count;
  logic        tile_done_toggle;
  logic        subpatch_done_toggle;
  logic        frame_error_toggle;

  // Input to dwell
  logic        fill_ready;
  logic        fill_start;
  logic        fill_valid;
  logic [31:0] fill_sample;
  logic [4:0]  fill_pulse;
  logic [5:0]  fill_range;
  logic        fill_done;
  logic        fill_abort;

  // Dwell to compensation
  logic        stall;
  logic        comp_ready;
  logic        dwell_valid;
  logic [31:0] dwell_sample;
  logic [4:0]  dwell_pulse;
  logic [5:0]  dwell_range;
  logic        dwell_first;
  logic        dwell_last;

  // Clutter lock to compensation
  logic               centroid_valid;
  logic signed [12:0] centroid;
  logic               centroid_take;

  // Compensation to FFT
  logic               fft_ready;
  logic               comp_valid;
  logic signed [16:0] comp_re;
  logic signed [16:0] comp_im;
  logic [5:0]         comp_range;
  logic               comp_first;
  logic               comp_last;

  // FFT to detection
  logic               fft_valid;
  logic signed [16:0] fft_re;
  logic signed [16:0] fft_im;
  logic [4:0]         fft_bin;
  logic [5:0]         fft_range;
  logic               fft_first;
  logic               fft_last;

  // Detection to clutter lock and scan conversion
  logic        det_valid;
  logic [17:0] det_mag;
  logic [4:0]  det_bin;
  logic [5:0]  det_range;
  logic        det_first;
  logic        det_last;

  // Scan conversion to map tiles
  logic             cell_valid;
  logic             cell_first;
  logic             cell_last;
  logic [1:0]       dep_valid;
  logic [1:0][8:0]  dep_addr;
  logic [1:0][17:0] dep_amp;
  logic [1:0][7:0]  dep_weight;

  // BIST hand-over
  logic [1:0] bist_dwell_req;
  logic [1:0] bist_dwell_gnt;
  logic [1:0] bist_tile_req;
  logic [1:0] bist_tile_gnt;

  // BIST pins of the dwell macros
  logic [3:0]  dwell_bist_en;
  logic        dwell_bist_men;
  logic        dwell_bist_wen;
  logic        dwell_bist_ren;
  logic [8:0]  dwell_bist_addr;
  logic [63:0] dwell_bist_din;
  logic [63:0] dwell_bist_bm;
  logic [63:0] dwell_bist_dout;

  // BIST pins of the map macros
  logic [3:0]       map_bist_en;
  logic [3:0]       map_bist_a_men;
  logic [3:0]       map_bist_b_men;
  logic             map_bist_wen;
  logic             map_bist_ren;
  logic [8:0]       map_bist_addr;
  logic [31:0]      map_bist_din;
  logic [31:0]      map_bist_bm;
  logic [3:0][31:0] map_a_dout;
  logic [3:0][31:0] map_b_dout;

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // Reset synchronizers
  dbs_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  dbs_reset_sync u_ctrl_reset_sync (
    .clk(ctrl_clk),
    .rst_in_n(ctrl_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ctrl_rst_sync_n)
  );

  // Register file
  dbs_regs u_regs (
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_sync_n),
    .core_rst_n(core_rst_sync_n),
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
    .cfg_enable(cfg_enable),
    .cfg_lock_enable(cfg_lock_enable),
    .cfg_range_walk(cfg_range_walk),
    .cfg_accel(cfg_accel),
    .cfg_doppler_init(cfg_doppler_init),
    .cfg_loop_gain(cfg_loop_gain),
    .cfg_range_start(cfg_range_start),
    .cfg_range_step(cfg_range_step),
    .cfg_angle_center(cfg_angle_center),
    .cfg_angle_step(cfg_angle_step),
    .cfg_tile_x0(cfg_tile_x0),
    .cfg_tile_y0(cfg_tile_y0),
    .cfg_tile_subpatches(cfg_tile_subpatches),
    .core_ready(status_core_ready),
    .fill_tile(status_fill_tile),
    .draining(status_draining),
    .bist_active(bist_ack),
    .dwell_full(dwell_full),
    .doppler_est(doppler_est),
    .subpatch_count(subpatch_count),
    .frame_errors(frame_errors),
    .tile_count(tile_count),
    .tile_done_toggle(tile_done_toggle),
    .subpatch_done_toggle(subpatch_done_toggle),
    .frame_error_toggle(frame_error_toggle)
  );

  // Input
  dbs_ingest u_ingest (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .cfg_enable(cfg_enable),
    .frame_errors(frame_errors),
    .frame_error_toggle(frame_error_toggle),
    .fill_ready(fill_ready),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_sample(fill_sample),
    .fill_pulse(fill_pulse),
    .fill_range(fill_range),
    .fill_done(fill_done),
    .fill_abort(fill_abort)
  );

  // Dwell buffers
  dbs_dwell u_dwell (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .ctrl_rst_n(ctrl_rst_sync_n),
    .test_mode(test_mode),
    .stall(stall),
    .fill_ready(fill_ready),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_sample(fill_sample),
    .fill_pulse(fill_pulse),
    .fill_range(fill_range),
    .fill_done(fill_done),
    .fill_abort(fill_abort),
    .cfg_range_walk(cfg_range_walk),
    .cfg_accel(cfg_accel),
    .cfg_doppler_init(cfg_doppler_init),
    .cfg_loop_gain(cfg_loop_gain),
    .cfg_lock_en(cfg_lock_enable),
    .cfg_range_start(cfg_range_start),
    .cfg_range_step(cfg_range_step),
    .cfg_angle_center(cfg_angle_center),
    .cfg_angle_step(cfg_angle_step),
    .cfg_tile_x0(cfg_tile_x0),
    .cfg_tile_y0(cfg_tile_y0),
    .cfg_tile_subpatches(cfg_tile_subpatches),
    .read_start(read_start),
    .ctx_range_walk(ctx_range_walk),
    .ctx_accel(ctx_accel),
    .ctx_doppler_init(ctx_doppler_init),
    .ctx_loop_gain(ctx_loop_gain),
    .ctx_lock_en(ctx_lock_en),
    .ctx_range_start(ctx_range_start),
    .ctx_range_step(ctx_range_step),
    .ctx_angle_center(ctx_angle_center),
    .ctx_angle_step(ctx_angle_step),
    .ctx_tile_x0(ctx_tile_x0),
    .ctx_tile_y0(ctx_tile_y0),
    .ctx_tile_subpatches(ctx_tile_subpatches),
    .comp_ready(comp_ready),
    .dwell_valid(dwell_valid),
    .dwell_sample(dwell_sample),
    .dwell_pulse(dwell_pulse),
    .dwell_range(dwell_range),
    .dwell_first(dwell_first),
    .dwell_last(dwell_last),
    .dwell_full(dwell_full),
    .bist_dwell_req(bist_dwell_req),
    .bist_dwell_gnt(bist_dwell_gnt),
    .dwell_bist_en(dwell_bist_en),
    .dwell_bist_men(dwell_bist_men),
    .dwell_bist_wen(dwell_bist_wen),
    .dwell_bist_ren(dwell_bist_ren),
    .dwell_bist_addr(dwell_bist_addr),
    .dwell_bist_din(dwell_bist_din),
    .dwell_bist_bm(dwell_bist_bm),
    .dwell_bist_dout(dwell_bist_dout)
  );

  // Compensation
  dbs_comp u_comp (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .stall(stall),
    .comp_ready(comp_ready),
    .dwell_valid(dwell_valid),
    .dwell_sample(dwell_sample),
    .dwell_pulse(dwell_pulse),
    .dwell_range(dwell_range),
    .dwell_first(dwell_first),
    .dwell_last(dwell_last),
    .ctx_accel(ctx_accel),
    .ctx_doppler_init(ctx_doppler_init),
    .ctx_loop_gain(ctx_loop_gain),
    .ctx_lock_en(ctx_lock_en),
    .centroid_valid(centroid_valid),
    .centroid(centroid),
    .centroid_take(centroid_take),
    .doppler_est(doppler_est),
    .subpatch_done_toggle(subpatch_done_toggle),
    .subpatch_count(subpatch_count),
    .fft_ready(fft_ready),
    .comp_valid(comp_valid),
    .comp_re(comp_re),
    .comp_im(comp_im),
    .comp_range(comp_range),
    .comp_first(comp_first),
    .comp_last(comp_last)
  );

  // Azimuth FFT
  dbs_fft u_fft (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .stall(stall),
    .comp_valid(comp_valid),
    .comp_re(comp_re),
    .comp_im(comp_im),
    .comp_range(comp_range),
    .comp_first(comp_first),
    .comp_last(comp_last),
    .fft_ready(fft_ready),
    .fft_valid(fft_valid),
    .fft_re(fft_re),
    .fft_im(fft_im),
    .fft_bin(fft_bin),
    .fft_range(fft_range),
    .fft_first(fft_first),
    .fft_last(fft_last)
  );

  // Detection
  dbs_detect u_detect (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .stall(stall),
    .fft_valid(fft_valid),
    .fft_re(fft_re),
    .fft_im(fft_im),
    .fft_bin(fft_bin),
    .fft_range(fft_range),
    .fft_first(fft_first),
    .fft_last(fft_last),
    .det_valid(det_valid),
    .det_mag(det_mag),
    .det_bin(det_bin),
    .det_range(det_range),
    .det_first(det_first),
    .det_last(det_last)
  );

  // Clutter lock
  dbs_clutter_lock u_clutter_lock (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .stall(stall),
    .det_valid(det_valid),
    .det_mag(det_mag),
    .det_bin(det_bin),
    .det_first(det_first),
    .det_last(det_last),
    .centroid_take(centroid_take),
    .centroid_valid(centroid_valid),
    .centroid(centroid)
  );

  // Scan conversion
  dbs_scan_conv u_scan_conv (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .stall(stall),
    .det_valid(det_valid),
    .det_mag(det_mag),
    .det_bin(det_bin),
    .det_range(det_range),
    .det_first(det_first),
    .det_last(det_last),
    .ctx_range_start(ctx_range_start),
    .ctx_range_step(ctx_range_step),
    .ctx_angle_center(ctx_angle_center),
    .ctx_angle_step(ctx_angle_step),
    .ctx_tile_x0(ctx_tile_x0),
    .ctx_tile_y0(ctx_tile_y0),
    .cell_valid(cell_valid),
    .cell_first(cell_first),
    .cell_last(cell_last),
    .dep_valid(dep_valid),
    .dep_addr(dep_addr),
    .dep_amp(dep_amp),
    .dep_weight(dep_weight)
  );

  // Map tiles
  dbs_map_tiles u_map_tiles (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .ctx_tile_subpatches(ctx_tile_subpatches),
    .cell_valid(cell_valid),
    .cell_first(cell_first),
    .cell_last(cell_last),
    .dep_valid(dep_valid),
    .dep_addr(dep_addr),
    .dep_amp(dep_amp),
    .dep_weight(dep_weight),
    .stall(stall),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .bist_tile_req(bist_tile_req),
    .bist_tile_gnt(bist_tile_gnt),
    .map_bist_en(map_bist_en),
    .map_bist_a_men(map_bist_a_men),
    .map_bist_a_wen({4{map_bist_wen}}),
    .map_bist_a_ren({4{map_bist_ren}}),
    .map_bist_b_men(map_bist_b_men),
    .map_bist_b_wen({4{map_bist_wen}}),
    .map_bist_b_ren({4{map_bist_ren}}),
    .map_bist_addr(map_bist_addr),
    .map_bist_din(map_bist_din),
    .map_bist_bm(map_bist_bm),
    .map_a_dout(map_a_dout),
    .map_b_dout(map_b_dout),
    .status_core_ready(status_core_ready),
    .status_fill_tile(status_fill_tile),
    .status_draining(status_draining),
    .tile_done_toggle(tile_done_toggle),
    .tile_count(tile_count)
  );

  // Memory test
  dbs_bist u_bist (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bist_req(bist_req),
    .bist_sel(bist_sel),
    .bist_port(bist_port),
    .bist_ack(bist_ack),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .bist_dwell_req(bist_dwell_req),
    .bist_dwell_gnt(bist_dwell_gnt),
    .bist_tile_req(bist_tile_req),
    .bist_tile_gnt(bist_tile_gnt),
    .dwell_bist_en(dwell_bist_en),
    .dwell_bist_men(dwell_bist_men),
    .dwell_bist_wen(dwell_bist_wen),
    .dwell_bist_ren(dwell_bist_ren),
    .dwell_bist_addr(dwell_bist_addr),
    .dwell_bist_din(dwell_bist_din),
    .dwell_bist_bm(dwell_bist_bm),
    .dwell_bist_dout(dwell_bist_dout),
    .map_bist_en(map_bist_en),
    .map_bist_a_men(map_bist_a_men),
    .map_bist_b_men(map_bist_b_men),
    .map_bist_wen(map_bist_wen),
    .map_bist_ren(map_bist_ren),
    .map_bist_addr(map_bist_addr),
    .map_bist_din(map_bist_din),
    .map_bist_bm(map_bist_bm),
    .map_a_dout(map_a_dout),
    .map_b_dout(map_b_dout)
  );

endmodule
