// Four-state reset check of the top's netlist with the partition's netlist
`timescale 1ns/100fs

module reset_xcheck_conv_engine_tb;

  localparam real CLOCK_PERIOD = 0.943;
  localparam real APB_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 600;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // pclk is asynchronous to clk, so its edges are offset from the start
  initial begin
    #1.3;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // AXI outputs
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_rready;

  // APB and test
  logic         s_apb_psel = 1'b0;
  logic         s_apb_penable = 1'b0;
  logic         s_apb_pwrite = 1'bx;
  logic [11:0]  s_apb_paddr = 'x;
  logic [31:0]  s_apb_pwdata = 'x;
  logic [31:0]  s_apb_prdata;
  logic         s_apb_pready;
  logic         s_apb_pslverr;
  logic         irq;
  logic [20:0]  scan_out;

  // Idle slave, ready and silent, with unknown data beside a low valid
  conv_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_bid     ('x),
    .m_axi_bresp   ('x),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rid     ('x),
    .m_axi_rdata   ('x),
    .m_axi_rresp   ('x),
    .m_axi_rlast   (1'bx),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .s_apb_psel    (s_apb_psel),
    .s_apb_penable (s_apb_penable),
    .s_apb_pwrite  (s_apb_pwrite),
    .s_apb_paddr   (s_apb_paddr),
    .s_apb_pwdata  (s_apb_pwdata),
    .s_apb_prdata  (s_apb_prdata),
    .s_apb_pready  (s_apb_pready),
    .s_apb_pslverr (s_apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  int samples = 0;
  int read_requests = 0;

  task automatic report(input string name, input logic unknown, input int cycle);
    if (unknown)
      $display("unknown %s at cycle %0d", name, cycle);
  endtask

  task automatic check(input int cycle);
    report("m_axi_awvalid", $isunknown(m_axi_awvalid), cycle);
    report("m_axi_wvalid", $isunknown(m_axi_wvalid), cycle);
    report("m_axi_wlast", $isunknown(m_axi_wlast), cycle);
    report("m_axi_bready", $isunknown(m_axi_bready), cycle);
    report("m_axi_arvalid", $isunknown(m_axi_arvalid), cycle);
    report("m_axi_rready", $isunknown(m_axi_rready), cycle);
    report("s_apb_pready", $isunknown(s_apb_pready), cycle);
    report("s_apb_pslverr", $isunknown(s_apb_pslverr), cycle);
    report("irq", $isunknown(irq), cycle);

    // Request fields count only beside their valid
    if (m_axi_awvalid === 1'b1) begin
      report("m_axi_awaddr", $isunknown(m_axi_awaddr), cycle);
      report("m_axi_awlen", $isunknown(m_axi_awlen), cycle);
      report("m_axi_awid", $isunknown(m_axi_awid), cycle);
      report("m_axi_awsize", $isunknown(m_axi_awsize), cycle);
      report("m_axi_awburst", $isunknown(m_axi_awburst), cycle);
    end
    if (m_axi_arvalid === 1'b1) begin
      read_requests++;
      report("m_axi_araddr", $isunknown(m_axi_araddr), cycle);
      report("m_axi_arlen", $isunknown(m_axi_arlen), cycle);
      report("m_axi_arid", $isunknown(m_axi_arid), cycle);
      report("m_axi_arsize", $isunknown(m_axi_arsize), cycle);
      report("m_axi_arburst", $isunknown(m_axi_arburst), cycle);
    end
    samples++;
  endtask

  // Read data is sampled late in the access phase
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    @(negedge pclk);
    s_apb_psel = 1'b1;
    s_apb_pwrite = 1'b0;
    s_apb_paddr = address;
    @(negedge pclk);
    s_apb_penable = 1'b1;
    #(APB_PERIOD / 4);
    if ($isunknown(s_apb_prdata))
      $display("unknown s_apb_prdata at read 0x%03h", address);
    if ($isunknown({s_apb_pready, s_apb_pslverr, s_apb_prdata}) || s_apb_pready !== 1'b1
        || s_apb_prdata !== expected || s_apb_pslverr !== expected_error)
      $display("apb read 0x%03h MISMATCH data %h error %b ready %b, expected data %h error %b",
               address, s_apb_prdata, s_apb_pslverr, s_apb_pready, expected, expected_error);
    else
      $display("apb read 0x%03h data %h error %b", address, s_apb_prdata, s_apb_pslverr);
    @(negedge pclk);
    s_apb_psel = 1'b0;
    s_apb_penable = 1'b0;
    s_apb_pwrite = 1'bx;
    s_apb_paddr = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    s_apb_psel = 1'b1;
    s_apb_pwrite = 1'b1;
    s_apb_paddr = address;
    s_apb_pwdata = data;
    @(negedge pclk);
    s_apb_penable = 1'b1;
    #(APB_PERIOD / 4);
    if (s_apb_pready !== 1'b1 || s_apb_pslverr !== 1'b0)
      $display("apb write 0x%03h MISMATCH error %b ready %b", address, s_apb_pslverr, s_apb_pready);
    @(negedge pclk);
    s_apb_psel = 1'b0;
    s_apb_penable = 1'b0;
    s_apb_pwrite = 1'bx;
    s_apb_paddr = 'x;
    s_apb_pwdata = 'x;
  endtask

  // APB reset released first
  initial begin
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    $display("APB reset released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    wait (presetn === 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);

    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      check(cycle);
    end
    $display("xcheck done, %0d samples", samples);
    $display("xcheck read requests %0d", read_requests);
    $finish;
  end

  // Register reads after reset, then a start, so that the weight fetch puts
  // read requests on AR while the idle slave never answers
  initial begin
    wait (rst_n === 1'b1);
    repeat (20) @(negedge pclk);
    apb_read(12'h004, 32'h0, 1'b0);
    apb_read(12'h008, 32'h0, 1'b0);
    apb_read(12'h00c, 32'h0, 1'b0);
    apb_read(12'h038, 32'h0, 1'b0);
    apb_read(12'h100, 32'h0, 1'b1);
    apb_write(12'h030, 32'h0000_0100);
    apb_write(12'h038, 32'd64);
    apb_write(12'h03c, 32'd8);
    apb_write(12'h040, 32'd1);
    apb_write(12'h000, 32'd1);
    $display("apb transfers done");
  end

endmodule
