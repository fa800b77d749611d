// Bench of conv_engine for one rule of the interface's Resets section: a
// START that the APB side has accepted, then a core reset. The core takes no
// start and reports no done until its reset notice has fallen, and the APB
// side clears PENDING before it lets the notice fall, so the start is
// dropped; a start that the core took before rst_n fell is aborted by the
// reset. Either way no group runs after the reset.
//
// Each trial writes START, waits 0 to 8 clk cycles, pulses rst_n for 0.3 ns
// (no rising clk edge while it is low), 2, 5, 8 or 20 ns, waits for RESET to
// fall and then checks for QUIET_CYCLES that the engine drives no AXI valid,
// irq stays low, STATUS reads 0 and IRQ_STATUS.DONE is clear. The sweep runs
// with pclk at its rated 5 ns and again with pclk at +slow_pclk_ns, since
// either clock may run slower than rated in any ratio to the other; with a
// slow pclk the APB side sees the notice later, and the core leaves reset
// long before it. After each sweep a START must run the small group of the
// case 'pulses' and write its expected frame, so that a dead engine cannot
// pass the quiet checks.
module start_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import conv_engine_tb_pkg::*;

  localparam real WIDTHS_NS [5] = '{0.3, 2.0, 5.0, 8.0, 20.0};
  localparam int LAST_DELAY = 8;
  localparam int QUIET_CYCLES = 1500;
  localparam real RATED_PCLK_NS = 5.0;

  // clocks and resets
  real clk_period = 0.943;
  real clk_high;
  real pclk_period = RATED_PCLK_NS;
  real slow_pclk_period = 23.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;

  string cases_dir = "tests/cases";
  int watchdog_us = 3000;
  int errors = 0;

  // engine ports
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         s_apb_psel;
  logic         s_apb_penable;
  logic         s_apb_pwrite;
  logic [11:0]  s_apb_paddr;
  logic [31:0]  s_apb_pwdata;
  logic [31:0]  s_apb_prdata;
  logic         s_apb_pready;
  logic         s_apb_pslverr;
  logic         irq;
  logic [20:0]  scan_out;

  conv_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .s_apb_psel      (s_apb_psel),
    .s_apb_penable   (s_apb_penable),
    .s_apb_pwrite    (s_apb_pwrite),
    .s_apb_paddr     (s_apb_paddr),
    .s_apb_pwdata    (s_apb_pwdata),
    .s_apb_prdata    (s_apb_prdata),
    .s_apb_pready    (s_apb_pready),
    .s_apb_pslverr   (s_apb_pslverr),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (21'd0),
    .scan_out        (scan_out)
  );

  axi_slave_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  // The protocol checker samples rst_n at clk edges only. For a pulse that
  // holds no edge it gets a copy of rst_n that stays low until the next
  // rising edge, so that it drops the bursts that the reset abandoned.
  logic checker_rst_n = 1'b0;
  bit edge_in_reset = 1'b0;

  always @(negedge rst_n) begin
    edge_in_reset = 1'b0;
    checker_rst_n = 1'b0;
  end

  always @(posedge clk)
    if (!rst_n)
      edge_in_reset = 1'b1;

  always @(posedge rst_n) begin
    if (!edge_in_reset) begin
      @(posedge clk);
      #0.001;
    end
    if (rst_n)
      checker_rst_n = 1'b1;
  end

  axi_protocol_checker u_checker (
    .clk     (clk),
    .rst_n   (checker_rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  apb_driver u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (s_apb_psel),
    .penable (s_apb_penable),
    .pwrite  (s_apb_pwrite),
    .paddr   (s_apb_paddr),
    .pwdata  (s_apb_pwdata),
    .prdata  (s_apb_prdata),
    .pready  (s_apb_pready),
    .pslverr (s_apb_pslverr)
  );

  // clocks: clk from +period_ns; pclk reads its period at every half
  // cycle, so a change takes effect without a short pulse
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - clk_high);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // bus activity out of reset, and irq
  longint engine_valid_cycles = 0;
  int irq_rises = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid))
      engine_valid_cycles++;
  end

  always @(posedge irq)
    irq_rises++;

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog expired after %0d us", watchdog_us);
    $finish;
  end

  //--------------------------------------------------------------------------
  // reporting

  function automatic void failure(string message);
    errors++;
    $display("BENCH FAIL: %s", message);
  endfunction

  function automatic int all_errors();
    return errors + u_checker.errors + u_apb.errors + u_memory.range_errors;
  endfunction

  task automatic finish_run();
    $display("start_reset: %0d bench, %0d AXI, %0d APB and %0d range errors, %0d cycles",
             errors, u_checker.errors, u_apb.errors, u_memory.range_errors, cycle);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", all_errors());
    $finish;
  endtask

  task automatic abort_run(string message);
    failure(message);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // the case: group 0 of 'pulses' is used for the trials, group 1 is run
  // after each sweep and compared

  logic [127:0] expected [0:MEMORY_WORDS-1];
  logic [31:0] group_words [0:GROUP_FIELDS*MAX_GROUPS];
  int group_count = 0;

  task automatic require_file(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      abort_run($sformatf("cannot read %s", path));
    $fclose(file);
  endtask

  task automatic load_case(string name);
    string directory;
    directory = {cases_dir, "/", name, "/"};
    require_file({directory, "memory.hex"});
    require_file({directory, "expected.hex"});
    require_file({directory, "groups.hex"});
    u_memory.load({directory, "memory.hex"});
    for (int i = 0; i < MEMORY_WORDS; i++)
      expected[i] = '0;
    $readmemh({directory, "expected.hex"}, expected);
    for (int i = 0; i <= GROUP_FIELDS * MAX_GROUPS; i++)
      group_words[i] = '0;
    $readmemh({directory, "groups.hex"}, group_words);
    group_count = int'(group_words[0]);
    if (group_count != 2)
      abort_run($sformatf("case %s lists %0d groups, not 2", name, group_count));
  endtask

  function automatic logic [31:0] group_word(int g, int field);
    return group_words[1 + GROUP_FIELDS * g + field];
  endfunction

  function automatic int frame_first(int g);
    logic [31:0] high;
    logic [39:0] address;
    high = group_word(g, 3);
    address = {high[7:0], group_word(g, 2)};
    return int'(address >> 4);
  endfunction

  function automatic int frame_words(int g);
    return int'(group_word(g, 6)) * int'(group_word(g, 7));
  endfunction

  task automatic program_group(int g);
    for (int f = 0; f < GROUP_FIELDS; f++)
      u_apb.write_register(descriptor_offset(f), group_word(g, f));
  endtask

  // fill a group's frame so that the run must write every pixel
  task automatic poison_group(int g);
    for (int word = frame_first(g); word < frame_first(g) + frame_words(g); word++)
      u_memory.mem[word] = {4{32'hDEAD_0000 | 32'(word & 16'hFFFF)}};
  endtask

  function automatic int frame_mismatches(int g);
    int mismatches;
    mismatches = 0;
    for (int word = frame_first(g); word < frame_first(g) + frame_words(g); word++)
      if (u_memory.mem[word] !== expected[word]) begin
        mismatches++;
        if (mismatches <= 4)
          failure($sformatf("group %0d word at 0x%05h: expected %032h, got %032h",
                            g, 16 * word, expected[word], u_memory.mem[word]));
      end
    return mismatches;
  endfunction

  //--------------------------------------------------------------------------
  // register access

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // poll STATUS until the masked bits are clear
  task automatic wait_status_clear(logic [31:0] mask, longint budget, string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + budget;
    forever begin
      u_apb.read_register(REG_STATUS, status);
      if ((status & mask) == 0)
        break;
      if (cycle > deadline)
        abort_run($sformatf("timeout after %0d cycles waiting for %s (STATUS 0x%0h)", budget, what, status));
    end
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(4);
    presetn = 1'b1;
    wait_cycles(3);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    wait_status_clear(STATUS_RESET, 20000, "the reset notices to clear");
    u_apb.check_register(REG_STATUS, 32'h0);
  endtask

  //--------------------------------------------------------------------------
  // the sweep

  task automatic sweep(string clocks);
    longint valid_before;
    int irq_before;
    int errors_before;
    int trials;
    int failed_trials;
    string label;

    trials = 0;
    failed_trials = 0;
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    program_group(0);
    foreach (WIDTHS_NS[w]) begin
      for (int delay = 0; delay <= LAST_DELAY; delay++) begin
        label = $sformatf("%s: a %.1f ns core reset %0d cycles after an accepted START",
                          clocks, WIDTHS_NS[w], delay);
        errors_before = all_errors();
        trials++;

        u_apb.write_register(REG_CTRL, 32'h1);
        wait_cycles(delay);
        #(0.3 * clk_period);
        valid_before = engine_valid_cycles;
        irq_before = irq_rises;
        rst_n = 1'b0;
        #(WIDTHS_NS[w]);
        rst_n = 1'b1;

        wait_status_clear(STATUS_RESET, 20000, {"RESET to fall after ", label});
        wait_cycles(QUIET_CYCLES);
        if (engine_valid_cycles != valid_before)
          failure($sformatf("engine drove AXI valids in %0d cycles after %s",
                            engine_valid_cycles - valid_before, label));
        if (irq_rises != irq_before)
          failure($sformatf("irq rose after %s", label));
        u_apb.check_register(REG_STATUS, 32'h0);
        u_apb.check_register(REG_IRQ_STATUS, 32'h0, IRQ_DONE);
        if (all_errors() != errors_before)
          failed_trials++;
      end
    end
    $display("%s: %0d trials, %0d failed", clocks, trials, failed_trials);

    // and a START now runs its group
    poison_group(1);
    program_group(1);
    valid_before = engine_valid_cycles;
    u_apb.write_register(REG_CTRL, 32'h1);
    begin
      longint deadline;
      deadline = cycle + 200000;
      while (irq !== 1'b1 && cycle < deadline)
        @(posedge pclk);
    end
    if (irq !== 1'b1)
      failure($sformatf("%s: the group started after the sweep did not report done", clocks));
    u_apb.write_register(REG_IRQ_STATUS, IRQ_DONE);
    wait_status_clear(STATUS_PENDING | STATUS_BUSY, 20000, "the group after the sweep to end");
    if (engine_valid_cycles == valid_before)
      failure($sformatf("%s: the group started after the sweep drove no AXI valid", clocks));
    if (frame_mismatches(1) != 0)
      failure($sformatf("%s: the group started after the sweep wrote a wrong frame", clocks));
    else
      $display("%s: the group started after the sweep wrote its %0d expected words",
               clocks, frame_words(1));
  endtask

  initial begin
    void'($value$plusargs("slow_pclk_ns=%f", slow_pclk_period));
    void'($value$plusargs("cases=%s", cases_dir));
    $display("start_reset: clk %.3f ns, pclk %.1f ns then %.1f ns, cases from %s",
             clk_period, pclk_period, slow_pclk_period, cases_dir);
    load_case("pulses");

    // Both resets fall after time 0, so that the asynchronous clears act on
    // a netlist that powers up in a random state.
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.1;
    reset_both();
    sweep($sformatf("pclk %.1f ns", pclk_period));

    pclk_period = slow_pclk_period;
    reset_both();
    sweep($sformatf("pclk %.1f ns", pclk_period));
    finish_run();
  end

endmodule
