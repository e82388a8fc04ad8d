// Four-state reset check

`timescale 1ns/1ps

module dbs_xcheck_tb;

  reg core_clk;
  reg ctrl_clk;
  reg core_rst_n;
  reg ctrl_rst_n;
  reg [31:0] s_axis_tdata;
  reg s_axis_tvalid;
  reg s_axis_tlast;
  reg s_axis_tuser;
  reg m_axis_tready;
  reg [7:0] s_axil_awaddr;
  reg s_axil_awvalid;
  reg [31:0] s_axil_wdata;
  reg [3:0] s_axil_wstrb;
  reg s_axil_wvalid;
  reg s_axil_bready;
  reg [7:0] s_axil_araddr;
  reg s_axil_arvalid;
  reg s_axil_rready;
  reg bist_req;
  reg [2:0] bist_sel;
  reg bist_port;
  reg bist_men;
  reg bist_wen;
  reg bist_ren;
  reg [8:0] bist_addr;
  reg [63:0] bist_din;
  reg [63:0] bist_bm;
  reg test_mode;
  reg scan_en;
  reg [15:0] scan_in;

  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire bist_ack;
  wire [63:0] bist_dout;
  wire [15:0] scan_out;

  integer cycle;
  integer errors;
  integer checks;

  dbs dut (
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Generate aligned clocks
  initial begin
    core_clk = 1'b0;
    forever #4.3475 core_clk = ~core_clk;
  end

  initial begin
    ctrl_clk = 1'b0;
    forever #8.695 ctrl_clk = ~ctrl_clk;
  end

  // Check control outputs once reset has acted
  task check_known;
    input [8*24-1:0] name;
    input value;
    begin
      checks = checks + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 20) $display("xcheck: %0s is %b at cycle %0d", name, value, cycle);
      end
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;

    // Leave data inputs unknown, hold handshakes idle
    s_axis_tdata = 32'bx;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'bx;
    s_axis_tuser = 1'bx;
    m_axis_tready = 1'b1;
    s_axil_awaddr = 8'bx;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'bx;
    s_axil_wstrb = 4'bx;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 8'bx;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    bist_req = 1'b0;
    bist_sel = 3'bx;
    bist_port = 1'bx;
    bist_men = 1'bx;
    bist_wen = 1'bx;
    bist_ren = 1'bx;
    bist_addr = 9'bx;
    bist_din = 64'bx;
    bist_bm = 64'bx;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'bx;

    // Assert both resets for eight core cycles
`ifdef SKIP_RESET
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    $display("xcheck: resets left high on purpose");
`else
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    $display("xcheck: resets asserted");
`endif
    repeat (8) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    $display("xcheck: resets released");

    // Check the control outputs for 700 cycles, through the map clear
    repeat (700) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      if (cycle > 4) begin
        check_known("s_axis_tready", s_axis_tready);
        check_known("m_axis_tvalid", m_axis_tvalid);
        check_known("m_axis_tlast", m_axis_tlast);
        check_known("s_axil_awready", s_axil_awready);
        check_known("s_axil_wready", s_axil_wready);
        check_known("s_axil_bvalid", s_axil_bvalid);
        check_known("s_axil_arready", s_axil_arready);
        check_known("s_axil_rvalid", s_axil_rvalid);
        check_known("irq", irq);
        check_known("bist_ack", bist_ack);
      end
    end

    $display("xcheck: %0d checks, %0d unknown", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
