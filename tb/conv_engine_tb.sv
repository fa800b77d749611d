// Self-checking testbench of conv_engine, one scenario per run
module conv_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import conv_engine_tb_pkg::*;

  localparam int REPORT_LIMIT = 8;
  localparam logic [11:0] UNMAPPED [6] = '{12'h014, 12'h018, 12'h01C, 12'h044, 12'h100, 12'hFFC};

  // clocks and resets
  real clk_period = 0.943;
  real clk_high;
  real pclk_period = 5.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;

  // run settings
  string test_name = "workload";
  int seed = 1;
  int read_latency = 8;
  int stall_percent = 0;
  int gap_percent = 0;
  int watchdog_us = 4000;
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

  // The protocol checker samples rst_n on clk edges only, so a core reset
  // that rises again before the next edge would leave it holding the bursts
  // that the reset abandoned. Its copy of rst_n stays low until that edge
  // has passed. A reset that spans an edge reaches it unchanged.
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

  // clocks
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

  // bus activity, for quiet checks and the throughput figure
  axi_event_t write_log [$];
  axi_event_t write_event;
  bit log_writes = 1'b0;
  longint last_activity = 0;
  longint engine_valid_cycles = 0;
  int write_addresses = 0;
  int read_addresses = 0;
  int reads_before_write = 0;
  int last_long_read = -1;
  int irq_rises = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid) begin
        engine_valid_cycles++;
        last_activity = cycle;
      end
      if (m_axi_rvalid || m_axi_bvalid)
        last_activity = cycle;
      if (m_axi_arvalid && m_axi_arready) begin
        if (write_addresses == 0 && m_axi_arlen != 8'd0)
          last_long_read = read_addresses;
        read_addresses++;
      end
      if (m_axi_awvalid && m_axi_awready) begin
        if (write_addresses == 0)
          reads_before_write = read_addresses;
        write_addresses++;
        if (log_writes) begin
          write_event.cycle = cycle;
          write_event.address = m_axi_awaddr;
          write_event.beats = int'(m_axi_awlen) + 1;
          write_log.push_back(write_event);
        end
      end
    end
  end

  always @(posedge irq)
    irq_rises++;

  // read rate, for runs that need the memory at its full rate
  int reads_open = 0;
  int read_run = 0;
  int longest_read_run = 0;
  longint read_beats_taken = 0;
  longint owed_idle_cycles = 0;
  longint ready_waits = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reads_open = 0;
      read_run = 0;
    end else begin
      if (reads_open > 0 && !m_axi_rvalid)
        owed_idle_cycles++;
      if ((m_axi_arvalid && !m_axi_arready) || (m_axi_awvalid && !m_axi_awready) || (m_axi_wvalid && !m_axi_wready))
        ready_waits++;
      if (m_axi_rvalid && m_axi_rready) begin
        read_beats_taken++;
        read_run++;
        if (read_run > longest_read_run)
          longest_read_run = read_run;
        if (m_axi_rlast)
          reads_open--;
      end else begin
        read_run = 0;
      end
      if (m_axi_arvalid && m_axi_arready)
        reads_open++;
    end
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog expired after %0d us in test %s", watchdog_us, test_name);
    $finish;
  end

  //--------------------------------------------------------------------------
  // reporting

  function automatic void failure(string message);
    errors++;
    $display("BENCH FAIL: %s", message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_checker.errors + u_apb.errors + u_memory.range_errors;
    $display("test %s: %0d bench, %0d AXI, %0d APB and %0d range errors, %0d cycles",
             test_name, errors, u_checker.errors, u_apb.errors, u_memory.range_errors, cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish;
  endtask

  task automatic abort_run(string message);
    failure(message);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // test cases

  string case_name = "";
  logic [127:0] expected [0:MEMORY_WORDS-1];
  logic [31:0] group_words [0:GROUP_FIELDS*MAX_GROUPS];
  group_t groups [MAX_GROUPS];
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
    directory = {"tests/cases/", name, "/"};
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
    if (group_count < 1 || group_count > MAX_GROUPS)
      abort_run($sformatf("case %s lists %0d groups", name, group_count));
    for (int g = 0; g < group_count; g++) begin
      for (int f = 0; f < GROUP_FIELDS; f++)
        groups[g].words[f] = group_words[1 + GROUP_FIELDS * g + f];
      groups[g].input_address = {groups[g].words[1][7:0], groups[g].words[0]};
      groups[g].output_address = {groups[g].words[3][7:0], groups[g].words[2]};
      groups[g].weight_address = {groups[g].words[5][7:0], groups[g].words[4]};
      groups[g].width = int'(groups[g].words[6]);
      groups[g].height = int'(groups[g].words[7]);
      groups[g].layers = int'(groups[g].words[8]);
      $display("case %s group %0d: %0d x %0d, %0d layers, in 0x%0h out 0x%0h weights 0x%0h",
               name, g, groups[g].width, groups[g].height, groups[g].layers,
               groups[g].input_address, groups[g].output_address, groups[g].weight_address);
    end
    case_name = name;
  endtask

  // the group whose output frame holds a memory word, and the pixel
  function automatic int locate(int word, output int y, output int x);
    longint offset;
    for (int g = 0; g < group_count; g++) begin
      offset = longint'(word) - longint'(groups[g].output_address >> 4);
      if (offset >= 0 && offset < longint'(groups[g].width) * groups[g].height) begin
        y = int'(offset / groups[g].width);
        x = int'(offset % groups[g].width);
        return g;
      end
    end
    y = -1;
    x = -1;
    return -1;
  endfunction

  function automatic void report_mismatch(string label, int word);
    int g;
    int y;
    int x;
    g = locate(word, y, x);
    if (g >= 0)
      failure($sformatf("case %s, %s: group %0d pixel (row %0d, column %0d) at 0x%05h: expected %032h, got %032h",
                        case_name, label, g, y, x, 16 * word, expected[word], u_memory.mem[word]));
    else
      failure($sformatf("case %s, %s: word at 0x%05h outside every output frame: expected %032h, got %032h",
                        case_name, label, 16 * word, expected[word], u_memory.mem[word]));
  endfunction

  task automatic compare_memory(string label);
    int mismatches;
    mismatches = 0;
    for (int word = 0; word < MEMORY_WORDS; word++) begin
      if (u_memory.mem[word] !== expected[word]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          report_mismatch(label, word);
      end
    end
    if (mismatches > 0)
      failure($sformatf("case %s, %s: %0d of %0d memory words differ", case_name, label, mismatches, MEMORY_WORDS));
    else
      $display("case %s, %s: all %0d memory words match", case_name, label, MEMORY_WORDS);
  endtask

  function automatic int group_mismatches(int g, bit report, string label);
    int first;
    int mismatches;
    first = int'(groups[g].output_address >> 4);
    mismatches = 0;
    for (int word = first; word < first + groups[g].width * groups[g].height; word++) begin
      if (u_memory.mem[word] !== expected[word]) begin
        mismatches++;
        if (report && mismatches <= REPORT_LIMIT)
          report_mismatch(label, word);
      end
    end
    if (report && mismatches > 0)
      failure($sformatf("case %s, %s: %0d pixels of group %0d differ", case_name, label, mismatches, g));
    return mismatches;
  endfunction

  task automatic compare_group(int g, string label);
    if (group_mismatches(g, 1'b1, label) == 0)
      $display("case %s, %s: group %0d output matches", case_name, label, g);
  endtask

  // fill a group's output frame so that a rerun must write every pixel again
  task automatic poison_group(int g);
    int first;
    first = int'(groups[g].output_address >> 4);
    for (int word = first; word < first + groups[g].width * groups[g].height; word++)
      u_memory.mem[word] = {4{32'hDEAD_0000 | 32'(word & 16'hFFFF)}};
  endtask

  function automatic int rounds_of(int g);
    return (((groups[g].width + 63) / 64) + 3) / 4;
  endfunction

  function automatic int steps_of(int g);
    return (groups[g].layers == 1) ? groups[g].height / 2 : groups[g].height / 2 + 1;
  endfunction

  function automatic int tiles_per_step(int layers);
    return 32 * layers + layers * (layers - 1) / 2;
  endfunction

  // generous bound on a group's run time, in core cycles
  function automatic longint group_budget(int g);
    return 3 * longint'(rounds_of(g)) * steps_of(g) * tiles_per_step(groups[g].layers) * 256
           + 40 * longint'(read_latency) * steps_of(g) * rounds_of(g) + 50000;
  endfunction

  //--------------------------------------------------------------------------
  // register access

  task automatic program_group(int g);
    for (int f = 0; f < GROUP_FIELDS; f++)
      u_apb.write_register(descriptor_offset(f), groups[g].words[f]);
  endtask

  task automatic check_descriptor(int g);
    for (int f = 0; f < GROUP_FIELDS; f++)
      u_apb.check_register(descriptor_offset(f), groups[g].words[f], register_mask(descriptor_offset(f)));
  endtask

  task automatic start_group(bit expect_error = 1'b0);
    u_apb.write_register(REG_CTRL, 32'h1, expect_error);
  endtask

  task automatic read_status(output logic [31:0] status);
    u_apb.read_register(REG_STATUS, status);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // poll STATUS until the masked bits are clear
  task automatic wait_status_clear(logic [31:0] mask, longint budget, int interval, string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + budget;
    forever begin
      read_status(status);
      if ((status & mask) == 0)
        break;
      if (cycle > deadline)
        abort_run($sformatf("timeout after %0d cycles waiting for %s (STATUS 0x%0h)", budget, what, status));
      wait_pclk(interval);
    end
  endtask

  // wait until every started group has reported done, clearing DONE
  task automatic wait_groups_done(longint budget, bit use_irq);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + budget;
    forever begin
      if (use_irq) begin
        while (irq !== 1'b1 && cycle <= deadline)
          @(posedge pclk);
        u_apb.write_register(REG_IRQ_STATUS, IRQ_DONE);
      end else begin
        wait_pclk(40);
      end
      read_status(status);
      if ((status & (STATUS_PENDING | STATUS_BUSY)) == 0)
        break;
      if (cycle > deadline)
        abort_run($sformatf("timeout after %0d cycles waiting for done (STATUS 0x%0h)", budget, status));
    end
  endtask

  // start the groups of the loaded case one after another, each queued
  // behind the one before as soon as no start is pending
  task automatic run_groups(int first, int last, bit use_irq);
    longint budget;
    budget = 0;
    for (int g = first; g <= last; g++) begin
      budget += group_budget(g);
      if (g > first)
        wait_status_clear(STATUS_PENDING, group_budget(g - 1), 10, "the queue to take a start");
      program_group(g);
      start_group();
    end
    wait_groups_done(budget, use_irq);
  endtask

  //--------------------------------------------------------------------------
  // resets

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    #20.3;
    presetn = 1'b1;
    #11.7;
    rst_n = 1'b1;
    wait_status_clear(STATUS_RESET, 2000, 1, "the reset notices to clear");
    u_apb.check_register(REG_STATUS, 32'h0);
  endtask

  // a core reset of the given width, starting a fraction into a clock cycle
  task automatic pulse_core_reset(real width, real phase);
    @(posedge clk);
    #(phase * clk_period);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // An APB reset that ends between two edges. It returns just after the
  // next edge, so that a transfer started at once completes on the first
  // edge after the reset synchronizer has released.
  task automatic pulse_apb_reset(int length);
    @(posedge pclk);
    #(0.3 * pclk_period);
    presetn = 1'b0;
    #0.001;
    if (s_apb_pready !== 1'b0 || irq !== 1'b0)
      failure($sformatf("PREADY %b and irq %b 1 ps after presetn fell", s_apb_pready, irq));
    repeat (length) @(posedge pclk);
    #(0.4 * pclk_period);
    presetn = 1'b1;
    @(posedge pclk);
  endtask

  // START written back to back from now until it is taken
  task automatic start_first_allowed(string when, output int attempts);
    logic [31:0] unused;
    logic error;
    attempts = 0;
    do begin
      u_apb.transfer(1'b1, REG_CTRL, 32'h1, unused, error);
      attempts++;
      if (attempts > 400)
        abort_run($sformatf("START refused %0d times %s", attempts, when));
    end while (error === 1'b1);
    $display("START taken at attempt %0d %s", attempts, when);
  endtask

  // A core reset of 40 ns, with START attempts from four pclk cycles after
  // it falls, when RESET must already show, until one is taken.
  task automatic core_reset_then_start(string when);
    int attempts;
    fork
      pulse_core_reset(40.0, 0.2);
      begin
        @(negedge rst_n);
        wait_pclk(4);
        start_first_allowed(when, attempts);
      end
    join
    if (attempts < 2)
      failure($sformatf("START taken while rst_n was low %s", when));
  endtask

  // the engine must stay off the bus and report nothing without a START
  task automatic check_no_group(longint since_valid_cycles, int since_irq_rises, string when);
    wait_cycles(3000);
    if (engine_valid_cycles != since_valid_cycles)
      failure($sformatf("engine drove AXI valids without a START %s", when));
    if (irq_rises != since_irq_rises)
      failure($sformatf("irq rose without a START %s", when));
    u_apb.check_register(REG_STATUS, 32'h0);
    u_apb.check_register(REG_IRQ_STATUS, 32'h0, IRQ_DONE);
  endtask

  //--------------------------------------------------------------------------
  // throughput from the AW handshakes of each round's partition-0 strip

  function automatic longint write_cycle(logic [39:0] address, int occurrence);
    int seen;
    seen = 0;
    foreach (write_log[i]) begin
      if (address >= write_log[i].address && address < write_log[i].address + 40'(16 * write_log[i].beats)) begin
        if (seen == occurrence)
          return write_log[i].cycle;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int step_of_band(int g, int band);
    return (groups[g].layers == 1) ? band : band + 1;
  endfunction

  function automatic real measure_tile_cycles(int g, output int intervals);
    real worst;
    real value;
    logic [39:0] address;
    logic [39:0] next_address;
    int occurrence;
    int x0;
    int step;
    longint first;
    longint second;
    worst = 0.0;
    intervals = 0;
    for (int r = 0; r < rounds_of(g); r++) begin
      x0 = 256 * r;
      for (int b = 0; b + 1 < groups[g].height / 2; b++) begin
        step = step_of_band(g, b);
        if (step < 1 || step + 1 > steps_of(g) - 2)
          continue;
        address = groups[g].output_address + 40'(16 * (2 * b * groups[g].width + x0));
        next_address = address + 40'(16 * 2 * groups[g].width);
        occurrence = 0;
        for (int h = 0; h < g; h++)
          if (address >= groups[h].output_address
              && address < groups[h].output_address + 40'(16 * groups[h].width * groups[h].height))
            occurrence++;
        first = write_cycle(address, occurrence);
        second = write_cycle(next_address, occurrence);
        if (first < 0 || second < 0) begin
          failure($sformatf("group %0d round %0d: no AW for rows %0d or %0d at column %0d", g, r, 2 * b, 2 * b + 2, x0));
          continue;
        end
        value = real'(second - first) / tiles_per_step(groups[g].layers);
        intervals++;
        if (value > worst)
          worst = value;
      end
    end
    return worst;
  endfunction

  task automatic check_tile_cycles(int g, string figure);
    real worst;
    int intervals;
    worst = measure_tile_cycles(g, intervals);
    if (intervals == 0) begin
      failure($sformatf("group %0d has no pair of full band-steps to measure", g));
      return;
    end
    $display("group %0d (%0d layers): %0d band-step intervals, at most %.2f cycles per tile",
             g, groups[g].layers, intervals, worst);
    if (figure != "")
      $display("FIGURE %s %.2f", figure, worst);
    if (worst > 256.0)
      failure($sformatf("group %0d takes %.2f cycles per tile in a full band-step, over 256", g, worst));
  endtask

  //--------------------------------------------------------------------------
  // runs

  task automatic run_workload();
    real worst;
    real value;
    int intervals;
    real start_ns;
    longint start_cycle;
    logic [31:0] status;

    load_case("workload");
    if (group_count < 2)
      abort_run("case workload needs two groups");
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    log_writes = 1'b1;
    start_ns = $realtime;
    start_cycle = cycle;
    $display("FIGURE busy_start_ns %.1f", start_ns);

    // the second group is queued while the first runs
    program_group(0);
    start_group();
    wait_status_clear(STATUS_PENDING, group_budget(0), 10, "the first start to be taken");
    program_group(1);
    start_group();
    read_status(status);
    if ((status & STATUS_BUSY) == 0 || irq !== 1'b0)
      failure($sformatf("first group not running when the second was queued (STATUS 0x%0h)", status));
    wait_groups_done(group_budget(0) + group_budget(1), 1'b1);
    if (group_count > 2)
      run_groups(2, group_count - 1, 1'b1);
    $display("FIGURE busy_end_ns %.1f", $realtime);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    compare_memory("after every group");

    worst = 0.0;
    for (int g = 0; g < group_count; g++) begin
      value = measure_tile_cycles(g, intervals);
      $display("group %0d (%0d layers): %0d band-step intervals, at most %.2f cycles per tile",
               g, groups[g].layers, intervals, value);
      if (intervals == 0)
        failure($sformatf("group %0d has no pair of full band-steps to measure", g));
      if (value > worst)
        worst = value;
    end
    $display("FIGURE tile_cycles %.2f", worst);
    if (worst > 256.0)
      failure($sformatf("%.2f cycles per tile in a full band-step, over 256", worst));
  endtask

  task automatic run_idle();
    logic [31:0] value;
    logic [31:0] random_state;
    logic [11:0] offset;
    logic [31:0] shadow [logic [11:0]];
    int irq_before;

    random_state = next_random(32'(seed));
    irq_before = irq_rises;
    $display("FIGURE idle_start_ns %.1f", $realtime);

    // reset values
    u_apb.check_register(REG_CTRL, 32'h0);
    u_apb.check_register(REG_IRQ_ENABLE, 32'h0);
    u_apb.check_register(REG_IRQ_STATUS, 32'h0);
    u_apb.check_register(REG_ERROR, 32'h0);
    for (int f = 0; f < GROUP_FIELDS; f++) begin
      u_apb.check_register(descriptor_offset(f), 32'h0);
      shadow[descriptor_offset(f)] = 32'h0;
    end
    shadow[REG_IRQ_ENABLE] = 32'h0;

    // random register traffic while the engine waits for a start
    for (int i = 0; i < 1200; i++) begin
      random_state = next_random(random_state);
      case (random_state[3:0])
        4'd0: offset = REG_IRQ_ENABLE;
        4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9: offset = descriptor_offset(int'(random_state[3:0]) - 1);
        4'd10: offset = REG_STATUS;
        4'd11: offset = REG_IRQ_STATUS;
        4'd12: offset = REG_ERROR;
        default: offset = UNMAPPED[random_state[6:4] % 6];
      endcase
      value = next_random(random_state ^ 32'h5A5A_0F0F);
      if (shadow.exists(offset)) begin
        u_apb.write_register(offset, value);
        shadow[offset] = value & register_mask(offset);
        u_apb.check_register(offset, shadow[offset]);
      end else if (offset == REG_STATUS) begin
        u_apb.check_register(offset, 32'h0);
      end else if (offset == REG_IRQ_STATUS || offset == REG_ERROR) begin
        u_apb.write_register(offset, value);
        u_apb.check_register(offset, 32'h0);
      end else begin
        u_apb.read_register(offset, value, 1'b1);
        if (value !== 32'h0)
          failure($sformatf("unmapped offset 0x%03h reads 0x%08h", offset, value));
        u_apb.write_register(offset, 32'hFFFF_FFFF, 1'b1);
      end
    end

    if (engine_valid_cycles != 0)
      failure("engine used the AXI port in the idle run");
    if (irq_rises != irq_before || irq !== 1'b0)
      failure("irq rose in the idle run");
    $display("idle run: %0d APB transfers", u_apb.transfers);
    $display("FIGURE idle_end_ns %.1f", $realtime);
  endtask

  task automatic run_layers12();
    bit measured;
    load_case("layers12");
    if (group_count < 2)
      abort_run("case layers12 needs two groups");
    log_writes = 1'b1;
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    run_groups(0, group_count - 1, 1'b1);
    compare_memory("after every group");
    measured = 1'b0;
    for (int g = 0; g < group_count; g++) begin
      if (groups[g].layers == 1) begin
        check_tile_cycles(g, "one_layer_tile_cycles");
        measured = 1'b1;
      end else begin
        check_tile_cycles(g, (groups[g].layers == 2) ? "two_layer_tile_cycles" : "");
      end
    end
    if (!measured)
      failure("case layers12 has no one-layer group");

    // Three rounds wide: each round starts its input ring where the last
    // left it (H mod 12), and the rotation makes each partition's rows
    // differ between rounds. The second round's rows are all in while the
    // first still computes, so the third round's cfg_load must wait for the
    // second round's tag. Then 14 rows high, for an input ring of 12 rows
    // that wraps within a round.
    for (int g = 0; g < 2; g++) begin
      if (groups[g].layers == 1) begin
        if (groups[g].height % 12 == 0)
          failure("the three-round frame needs a height that is not a multiple of 12");
        run_built_frame(g, 3, groups[g].height, 40'h3_0010, 40'h4_8040, "three-round frame");
        run_built_frame(g, 1, 14, 40'h7_0010, 40'h9_8040, "tall frame");
      end
    end
  endtask

  // Column and row of a one-round group's frame that a pixel of a frame
  // built from it copies, or -1 outside. Copy n across is rotated by n
  // strips, and copies down are stacked as they are.
  function automatic int built_column(int x, int g, int across);
    if (x < 0 || x >= across * groups[g].width)
      return -1;
    return (x % groups[g].width + 64 * (x / groups[g].width)) % groups[g].width;
  endfunction

  function automatic int built_row(int y, int g, int height);
    if (y < 0 || y >= height)
      return -1;
    return y % groups[g].height;
  endfunction

  // whether a neighbour copies the neighbouring source pixel, outside for outside
  function automatic bit same_neighbour(int built, int source, int step, int size);
    return built == ((source + step >= 0 && source + step < size) ? source + step : -1);
  endfunction

  // A one-layer group whose frame is built from a one-round group's frame.
  // Wherever a pixel's 3x3 window copies the same source pixels as in that
  // group, zeros outside the frame included, its output must equal that
  // group's output, and every other pixel must be written.
  task automatic run_built_frame(int g, int across, int height, logic [39:0] input_address,
                                 logic [39:0] output_address, string label);
    int b;
    int width;
    int source_in;
    int source_out;
    int built_in;
    int built_out;
    int column;
    int row;
    int mismatches;
    int compared;
    bit same_columns;
    bit same_window;
    logic [127:0] got;
    logic [127:0] want;

    if (groups[g].layers != 1 || rounds_of(g) != 1 || group_count >= MAX_GROUPS)
      abort_run($sformatf("the %s needs a one-layer group of one round", label));
    b = group_count;
    width = across * groups[g].width;
    groups[b] = groups[g];
    groups[b].words[0] = input_address[31:0];
    groups[b].words[1] = 32'(input_address[39:32]);
    groups[b].words[2] = output_address[31:0];
    groups[b].words[3] = 32'(output_address[39:32]);
    groups[b].words[6] = 32'(width);
    groups[b].words[7] = 32'(height);
    groups[b].input_address = input_address;
    groups[b].output_address = output_address;
    groups[b].width = width;
    groups[b].height = height;
    group_count++;

    source_in = int'(groups[g].input_address >> 4);
    source_out = int'(groups[g].output_address >> 4);
    built_in = int'(input_address >> 4);
    built_out = int'(output_address >> 4);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        u_memory.mem[built_in + width * y + x]
          = u_memory.mem[source_in + groups[g].width * built_row(y, g, height) + built_column(x, g, across)];
    poison_group(b);
    run_groups(b, b, 1'b1);

    mismatches = 0;
    compared = 0;
    for (int x = 0; x < width; x++) begin
      column = built_column(x, g, across);
      same_columns = same_neighbour(built_column(x - 1, g, across), column, -1, groups[g].width)
                  && same_neighbour(built_column(x + 1, g, across), column, 1, groups[g].width);
      for (int y = 0; y < height; y++) begin
        row = built_row(y, g, height);
        same_window = same_columns
                   && same_neighbour(built_row(y - 1, g, height), row, -1, groups[g].height)
                   && same_neighbour(built_row(y + 1, g, height), row, 1, groups[g].height);
        got = u_memory.mem[built_out + width * y + x];
        want = expected[source_out + groups[g].width * row + column];
        if (!same_window) begin
          if (got[127:112] == 16'hDEAD) begin
            mismatches++;
            failure($sformatf("%s: pixel (row %0d, column %0d) not written", label, y, x));
          end
        end else begin
          compared++;
          if (got !== want) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT)
              failure($sformatf("%s: pixel (row %0d, column %0d): expected %032h, got %032h",
                                label, y, x, want, got));
          end
        end
      end
    end
    if (mismatches > 0)
      failure($sformatf("%s: %0d pixels differ", label, mismatches));
    else
      $display("%s, %0d x %0d from group %0d: %0d pixels compared, all match", label, width, height, g, compared);
    check_tile_cycles(b, "");

    // nothing may land outside the built frame
    for (int word = built_in; word < built_in + width * height; word++)
      u_memory.mem[word] = '0;
    for (int word = built_out; word < built_out + width * height; word++)
      u_memory.mem[word] = '0;
    group_count--;
    compare_memory({"after the ", label});
  endtask

  task automatic run_cases(string list);
    string name;
    int begin_index;
    begin_index = 0;
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        name = list.substr(begin_index, i - 1);
        begin_index = i + 1;
        load_case(name);
        run_groups(0, group_count - 1, 1'b1);
        compare_memory("after every group");
      end
    end
  endtask

  // invalid descriptors, unmapped offsets and starts refused while PENDING
  task automatic run_banks();
    logic [31:0] value;
    logic [31:0] status;
    longint valid_before;

    load_case("banks");
    if (group_count < 3)
      abort_run("case banks needs three groups");
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    valid_before = engine_valid_cycles;

    // invalid descriptors start nothing
    program_group(0);
    u_apb.check_register(REG_CTRL, 32'h0);
    u_apb.write_register(REG_WIDTH, groups[0].words[6] + 1);
    start_group(1'b1);
    u_apb.write_register(REG_WIDTH, 32'h0);
    start_group(1'b1);
    u_apb.write_register(REG_WIDTH, 32'd4098);
    start_group(1'b1);
    u_apb.write_register(REG_WIDTH, groups[0].words[6]);
    u_apb.write_register(REG_HEIGHT, groups[0].words[7] + 1);
    start_group(1'b1);
    u_apb.write_register(REG_HEIGHT, 32'h0);
    start_group(1'b1);
    u_apb.write_register(REG_HEIGHT, 32'd4098);
    start_group(1'b1);
    u_apb.write_register(REG_HEIGHT, groups[0].words[7]);
    u_apb.write_register(REG_LAYERS, 32'h0);
    start_group(1'b1);
    u_apb.write_register(REG_LAYERS, groups[0].words[8]);

    // unmapped offsets answer PSLVERR, read 0 and change nothing
    for (int i = 0; i < 6; i++) begin
      u_apb.write_register(UNMAPPED[i], 32'hFFFF_FFFF, 1'b1);
      u_apb.read_register(UNMAPPED[i], value, 1'b1);
      if (value !== 32'h0)
        failure($sformatf("unmapped offset 0x%03h reads 0x%08h", UNMAPPED[i], value));
    end
    check_descriptor(0);
    u_apb.check_register(REG_IRQ_ENABLE, IRQ_DONE);

    // byte offsets inside a word decode to the word
    u_apb.check_register(REG_WIDTH | 12'h2, groups[0].words[6], register_mask(REG_WIDTH));
    u_apb.check_register(REG_STATUS, 32'h0);
    wait_cycles(200);
    if (engine_valid_cycles != valid_before)
      failure("an invalid descriptor or unmapped write started the engine");

    // three groups back to back, the third start pending
    start_group();
    wait_status_clear(STATUS_PENDING, group_budget(0), 10, "the first start to be taken");
    program_group(1);
    start_group();
    wait_status_clear(STATUS_PENDING, group_budget(0), 10, "the second start to be queued");
    program_group(2);
    start_group();
    read_status(status);
    if ((status & (STATUS_PENDING | STATUS_BUSY)) != (STATUS_PENDING | STATUS_BUSY))
      failure($sformatf("STATUS 0x%0h with one group running, one queued and one pending", status));
    for (int f = 0; f < GROUP_FIELDS; f++)
      u_apb.write_register(descriptor_offset(f), ~groups[0].words[f], 1'b1);
    start_group(1'b1);
    check_descriptor(2);
    read_status(status);
    if ((status & STATUS_PENDING) == 0)
      failure("PENDING fell before the first group ended; the refused writes were not tested while pending");
    wait_groups_done(group_budget(0) + group_budget(1) + group_budget(2), 1'b1);
    compare_memory("after three groups");
  endtask

  task automatic run_errors();
    int irq_before;

    load_case("errors");
    u_memory.read_error_every = 97;
    u_memory.write_error_every = 23;
    u_apb.write_register(REG_IRQ_ENABLE, 32'h0);
    irq_before = irq_rises;

    program_group(0);
    start_group();
    wait_groups_done(group_budget(0), 1'b0);
    $display("group 0: %0d read beats with SLVERR, %0d B responses with SLVERR",
             u_memory.read_errors, u_memory.write_errors);
    if (u_memory.read_errors == 0 || u_memory.write_errors == 0)
      failure("the errors case drew no SLVERR on R or on B; the check did not run");
    if (irq_rises != irq_before)
      failure("irq rose while IRQ_ENABLE was 0");
    u_apb.check_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
    u_apb.check_register(REG_ERROR, 32'h3);
    compare_group(0, "with error responses");

    // irq follows IRQ_STATUS & IRQ_ENABLE
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_ERROR);
    wait_pclk(2);
    if (irq !== 1'b1)
      failure("irq low with ERROR pending and enabled");
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    wait_pclk(2);
    if (irq !== 1'b1)
      failure("irq low with DONE pending and enabled");
    u_apb.write_register(REG_IRQ_ENABLE, 32'h0);
    wait_pclk(2);
    if (irq !== 1'b0)
      failure("irq high with IRQ_ENABLE 0");

    // write one to clear, and zeros change nothing
    u_apb.write_register(REG_IRQ_STATUS, 32'h0);
    u_apb.check_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
    u_apb.write_register(REG_IRQ_STATUS, IRQ_ERROR);
    u_apb.check_register(REG_IRQ_STATUS, IRQ_DONE);
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_ERROR);
    wait_pclk(2);
    if (irq !== 1'b0)
      failure("irq high with ERROR cleared and only ERROR enabled");
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    wait_pclk(2);
    if (irq !== 1'b1)
      failure("irq low with DONE pending and enabled");
    u_apb.write_register(REG_IRQ_STATUS, IRQ_DONE);
    wait_pclk(2);
    if (irq !== 1'b0)
      failure("irq high after DONE was cleared");
    u_apb.check_register(REG_IRQ_STATUS, 32'h0);
    u_apb.write_register(REG_ERROR, 32'h0);
    u_apb.check_register(REG_ERROR, 32'h3);
    u_apb.write_register(REG_ERROR, 32'h1);
    u_apb.check_register(REG_ERROR, 32'h2);
    u_apb.write_register(REG_ERROR, 32'h2);
    u_apb.check_register(REG_ERROR, 32'h0);

    // a clean group afterwards reports DONE alone
    if (group_count > 1) begin
      u_memory.read_error_every = 0;
      u_memory.write_error_every = 0;
      u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
      for (int g = 1; g < group_count; g++) begin
        program_group(g);
        start_group();
        wait_status_clear(STATUS_PENDING | STATUS_BUSY, group_budget(g), 40, "a clean group");
        u_apb.check_register(REG_IRQ_STATUS, IRQ_DONE);
        u_apb.check_register(REG_ERROR, 32'h0);
        u_apb.write_register(REG_IRQ_STATUS, IRQ_DONE);
      end
    end
    compare_memory("after every group");

    stall_writes(0);
  endtask

  // WREADY held low for 600 cycles from the first beat of a last-layer tile.
  // No pixel may be lost, and tiles must keep issuing until the output FIFOs
  // are full. The tile behind the blocked one is already issued and has room
  // reserved, so it runs on, and the schedule waits only from its end: the
  // stall less one tile, plus output latency and drain, well under half a
  // tile. A FIFO that stopped the issue at once would lose the whole stall.
  task automatic stall_writes(int g);
    localparam int STALL_CYCLES = 600;
    localparam int STALL_TILE = 8;
    localparam int EARLY_TILE = 4;
    localparam int LATE_TILE = 24;
    localparam int RESPONSE_HOLD_CYCLES = 1200;
    int beats_per_tile;
    int beats_before;
    int beats_at_stall;
    longint deadline;
    longint stall_end;
    longint early;
    longint late;
    longint lost;
    logic [39:0] row_start;

    if (groups[g].layers != 1 || groups[g].height < 4 || rounds_of(g) != 1)
      abort_run("the WREADY stall needs a one-layer group of one round");
    u_memory.read_error_every = 0;
    u_memory.write_error_every = 0;
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    poison_group(g);
    write_log.delete();
    log_writes = 1'b1;
    beats_per_tile = 4 * ((groups[g].width + 63) / 64);
    beats_before = u_memory.write_beats;
    u_memory.held_write_cycles = 0;
    program_group(g);
    start_group();

    deadline = cycle + group_budget(g);
    while (!(m_axi_wvalid && u_memory.write_beats - beats_before >= STALL_TILE * beats_per_tile) && cycle < deadline)
      @(posedge clk);
    u_memory.wready_hold = STALL_CYCLES;
    beats_at_stall = u_memory.write_beats;
    $display("WREADY held low for %0d cycles from cycle %0d, after %0d W beats",
             STALL_CYCLES, cycle, beats_at_stall - beats_before);
    wait_cycles(STALL_CYCLES);
    stall_end = cycle;

    // one beat may pass before the registered WREADY falls
    if (u_memory.write_beats - beats_at_stall > 1)
      failure($sformatf("%0d W beats went through a held WREADY", u_memory.write_beats - beats_at_stall));
    if (u_memory.held_write_cycles < STALL_CYCLES - 4)
      failure($sformatf("a W beat waited in only %0d of the %0d held cycles", u_memory.held_write_cycles, STALL_CYCLES));

    // B responses held in the next band, so that the engine meets its
    // limit of eight write bursts outstanding
    while (!(m_axi_wvalid && u_memory.write_beats - beats_before >= (tiles_per_step(1) + STALL_TILE) * beats_per_tile)
           && cycle < deadline)
      @(posedge clk);
    u_checker.most_writes_open = 0;
    u_memory.response_hold = RESPONSE_HOLD_CYCLES;
    wait_cycles(RESPONSE_HOLD_CYCLES);
    $display("B responses held for %0d cycles: at most %0d write bursts outstanding",
             RESPONSE_HOLD_CYCLES, u_checker.most_writes_open);
    if (u_checker.most_writes_open != 8)
      failure($sformatf("%0d write bursts outstanding while B was held, expected the limit of 8",
                        u_checker.most_writes_open));
    wait_groups_done(group_budget(g), 1'b1);
    u_apb.check_register(REG_IRQ_STATUS, 32'h0);
    u_apb.check_register(REG_ERROR, 32'h0);
    compare_memory("after a WREADY stall");

    // tile rate across the stall, from partition 0's first-row bursts
    row_start = groups[g].output_address;
    early = write_cycle(row_start + 40'(32 * EARLY_TILE), 0);
    late = write_cycle(row_start + 40'(32 * LATE_TILE), 0);
    if (early < 0 || late < 0 || early > stall_end - STALL_CYCLES) begin
      failure("no AW for the tiles around the WREADY stall");
    end else begin
      lost = late - early - 256 * (LATE_TILE - EARLY_TILE);
      $display("WREADY stall of %0d cycles: %0d W beats waited, %0d cycles lost to the tile schedule",
               STALL_CYCLES, u_memory.held_write_cycles, lost);
      if (lost > STALL_CYCLES - 128)
        failure($sformatf("a %0d-cycle WREADY stall cost %0d cycles, so tiles stopped before the FIFOs were full",
                          STALL_CYCLES, lost));
    end
  endtask

  // each reset alone, in mid-traffic and after one and two groups
  task automatic run_resets();
    int attempts;
    longint valid_before;
    int irq_before;
    int first;
    int second;
    longint deadline;

    load_case("resets");
    first = 0;
    second = (group_count > 1) ? 1 : 0;
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);

    // a 2 ns core reset while idle
    valid_before = engine_valid_cycles;
    irq_before = irq_rises;
    pulse_core_reset(2.0, 0.4);
    wait_status_clear(STATUS_RESET, 2000, 1, "RESET after a 2 ns core reset");
    check_no_group(valid_before, irq_before, "after a 2 ns core reset");

    // an 8 ns core reset while a start is pending
    program_group(first);
    start_group();
    pulse_core_reset(8.0, 0.7);
    valid_before = engine_valid_cycles;
    irq_before = irq_rises;
    wait_status_clear(STATUS_RESET, 2000, 1, "RESET after an 8 ns core reset");
    check_no_group(valid_before, irq_before, "after an 8 ns core reset during a pending start");

    // a clean run, which also finds the last read burst before the first write
    check_descriptor(first);
    write_addresses = 0;
    read_addresses = 0;
    run_groups(first, first, 1'b0);
    compare_group(first, "first clean run");
    $display("%0d read bursts before the first write burst, the last long one is burst %0d",
             reads_before_write, last_long_read);

    // core reset after one group, with DONE left set
    u_apb.check_register(REG_IRQ_STATUS, IRQ_DONE);
    poison_group(first);
    core_reset_then_start("after a core reset that followed one group");
    u_apb.check_register(REG_IRQ_STATUS, IRQ_DONE);
    u_apb.check_register(REG_IRQ_ENABLE, IRQ_DONE);
    u_apb.write_register(REG_IRQ_STATUS, IRQ_DONE);
    wait_status_clear(STATUS_PENDING, group_budget(first), 10, "the start after a core reset");
    program_group(second);
    start_group();
    wait_groups_done(group_budget(first) + group_budget(second), 1'b1);
    compare_group(first, "after a core reset that followed one group");
    compare_group(second, "queued behind it");

    // core reset after two groups, keeping the descriptor
    program_group(first);
    poison_group(first);
    core_reset_then_start("after a core reset that followed two groups");
    wait_groups_done(group_budget(first), 1'b1);
    compare_group(first, "after a core reset that followed two groups");

    // core reset with a read burst half received and a write burst half sent
    poison_group(first);
    u_memory.read_bursts = 0;
    u_memory.freeze_read_burst = last_long_read;
    u_memory.freeze_write = 1'b1;
    start_group();
    deadline = cycle + group_budget(first);
    while (!(u_memory.read_frozen && u_memory.write_frozen) && cycle < deadline)
      @(posedge clk);
    if (!u_memory.read_frozen || !u_memory.write_frozen)
      abort_run("no moment with a read burst half received and a write burst half sent");
    $display("core reset at cycle %0d with a read burst half received and a write burst half sent", cycle);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    u_memory.freeze_read_burst = -1;
    u_memory.freeze_write = 1'b0;
    wait_pclk(4);
    u_apb.check_register(REG_STATUS, STATUS_RESET);
    start_group(1'b1);
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    u_apb.check_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    wait_cycles(12);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    @(posedge pclk);
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    u_apb.check_register(REG_IRQ_ENABLE, IRQ_DONE);
    check_descriptor(first);
    wait_status_clear(STATUS_RESET, 2000, 0, "RESET after a core reset in mid-traffic");
    start_group();
    wait_groups_done(group_budget(first), 1'b0);
    compare_group(first, "rerun after a core reset in mid-traffic");

    // APB reset after one group, with DONE set
    if (irq !== 1'b1)
      failure("irq low with DONE set and enabled");
    pulse_apb_reset(3);
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    u_apb.check_register(REG_IRQ_ENABLE, IRQ_DONE);
    u_apb.check_register(REG_IRQ_STATUS, 32'h0);
    u_apb.check_register(REG_ERROR, 32'h0);
    u_apb.check_register(REG_STATUS, 32'h0, STATUS_PENDING | STATUS_BUSY);
    for (int f = 0; f < GROUP_FIELDS; f++)
      u_apb.check_register(descriptor_offset(f), 32'h0);
    program_group(second);
    poison_group(second);
    start_first_allowed("after an APB reset that followed one group", attempts);
    wait_status_clear(STATUS_PENDING, group_budget(second), 10, "the start after an APB reset");
    program_group(first);
    poison_group(first);
    start_group();
    wait_groups_done(group_budget(first) + group_budget(second), 1'b1);
    compare_group(second, "after an APB reset that followed one group");
    compare_group(first, "queued behind it");

    // APB reset after two groups
    pulse_apb_reset(2);
    program_group(first);
    poison_group(first);
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    start_first_allowed("after an APB reset that followed two groups", attempts);
    wait_groups_done(group_budget(first), 1'b1);
    compare_group(first, "after an APB reset that followed two groups");

    // APB reset while a group runs
    program_group(second);
    poison_group(second);
    write_addresses = 0;
    start_group();
    deadline = cycle + group_budget(second);
    while (write_addresses < 4 && cycle < deadline)
      @(posedge clk);
    pulse_apb_reset(4);
    irq_before = irq_rises;
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    u_apb.check_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    for (int f = 0; f < GROUP_FIELDS; f++)
      u_apb.check_register(descriptor_offset(f), 32'h0);
    u_apb.check_register(REG_STATUS, 32'h0, STATUS_PENDING | STATUS_BUSY);
    while (cycle < deadline && (group_mismatches(second, 1'b0, "") != 0 || cycle - last_activity < 3000))
      wait_cycles(500);
    compare_group(second, "finished across an APB reset");
    if (irq_rises != irq_before || irq !== 1'b0)
      failure("irq rose for a group whose done was dropped by an APB reset");
    u_apb.check_register(REG_IRQ_STATUS, 32'h0);
    u_apb.check_register(REG_STATUS, 32'h0);

    // and a new start works
    program_group(first);
    poison_group(first);
    start_group();
    wait_groups_done(group_budget(first), 1'b1);
    compare_group(first, "started after an APB reset");

    if (group_count > 2)
      run_groups(2, group_count - 1, 1'b1);
    compare_memory("after every reset");
  endtask

  // A START that the APB side has accepted, then a core reset 0 to 8 cycles
  // later, with rst_n low for 0.3 ns (no rising clk edge while it is low), 2,
  // 5, 8 or 20 ns. The core takes no start until its reset notice has fallen,
  // and the APB side clears PENDING before it lets the notice fall, so no
  // group may run. The sweep runs with pclk at its rated period and again at
  // +slow_pclk_ns, where the core leaves reset long before the APB side sees
  // the notice. After each sweep a START must run its group.
  task automatic run_start_reset();
    localparam real WIDTHS_NS [5] = '{0.3, 2.0, 5.0, 8.0, 20.0};
    localparam int LAST_DELAY = 8;
    real slow_pclk_period;
    longint valid_before;
    int irq_before;
    int errors_before;
    int trials;
    int failed_trials;
    string label;

    load_case("pulses");
    if (group_count != 2)
      abort_run("case pulses needs two groups");
    slow_pclk_period = 23.0;
    void'($value$plusargs("slow_pclk_ns=%f", slow_pclk_period));

    for (int sweep = 0; sweep < 2; sweep++) begin
      // the slow pclk, changed while both resets are low
      if (sweep == 1) begin
        rst_n = 1'b0;
        presetn = 1'b0;
        pclk_period = slow_pclk_period;
        reset_all();
      end

      u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
      program_group(0);
      trials = 0;
      failed_trials = 0;
      foreach (WIDTHS_NS[w]) begin
        for (int delay = 0; delay <= LAST_DELAY; delay++) begin
          label = $sformatf("after a %.1f ns core reset %0d cycles past an accepted START, pclk %.1f ns",
                            WIDTHS_NS[w], delay, pclk_period);
          errors_before = errors + u_checker.errors + u_apb.errors + u_memory.range_errors;
          trials++;

          start_group();
          wait_cycles(delay);
          #(0.3 * clk_period);
          valid_before = engine_valid_cycles;
          irq_before = irq_rises;
          rst_n = 1'b0;
          #(WIDTHS_NS[w]);
          rst_n = 1'b1;

          wait_pclk(4);
          wait_status_clear(STATUS_RESET, 20000, 0, {"RESET ", label});
          wait_cycles(3000);
          if (engine_valid_cycles != valid_before)
            failure($sformatf("engine drove AXI valids in %0d cycles %s", engine_valid_cycles - valid_before, label));
          if (irq_rises != irq_before)
            failure($sformatf("irq rose %s", label));
          u_apb.check_register(REG_STATUS, 32'h0);
          u_apb.check_register(REG_IRQ_STATUS, 32'h0, IRQ_DONE);
          if (errors + u_checker.errors + u_apb.errors + u_memory.range_errors != errors_before)
            failed_trials++;
        end
      end
      $display("start and core reset, pclk %.1f ns: %0d trials, %0d failed", pclk_period, trials, failed_trials);

      // and a START now runs its group
      poison_group(1);
      program_group(1);
      start_group();
      wait_groups_done(group_budget(1), 1'b1);
      compare_group(1, $sformatf("started after the sweep with pclk %.1f ns", pclk_period));
    end
  endtask

  // One-strip frames, each group run alone, with the memory at its full
  // rate: R beats from the cycle after each AR, one every cycle, and every
  // ready high. Partition 0 then receives every input row at one beat a
  // cycle.
  task automatic run_full_rate();
    load_case("full_rate");
    u_memory.read_latency = 0;
    u_memory.stall_percent = 0;
    u_memory.gap_percent = 0;
    $display("full rate: read latency 0, no stalls or gaps, whatever the plusargs say");
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    owed_idle_cycles = 0;
    ready_waits = 0;
    longest_read_run = 0;
    read_beats_taken = 0;

    for (int g = 0; g < group_count; g++) begin
      if (rounds_of(g) != 1 || groups[g].width > 64)
        abort_run($sformatf("case full_rate group %0d is wider than one strip", g));
      run_groups(g, g, 1'b1);
      compare_group(g, "alone at the full read rate");
    end
    compare_memory("after every group");

    // the memory must really have run at its full rate
    $display("full rate: %0d R beats, longest unbroken run %0d, R idle in %0d cycles with a beat owed, %0d cycles waiting for a ready",
             read_beats_taken, longest_read_run, owed_idle_cycles, ready_waits);
    if (owed_idle_cycles != 0 || ready_waits != 0)
      failure("the memory did not answer at its full rate");
  endtask

  // Words that differ outside two groups' output frames
  function automatic int mismatches_outside(int first_group, int second_group, string label);
    int mismatches;
    int g;
    int y;
    int x;
    mismatches = 0;
    for (int word = 0; word < MEMORY_WORDS; word++) begin
      if (u_memory.mem[word] !== expected[word]) begin
        g = locate(word, y, x);
        if (g == first_group || g == second_group)
          continue;
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          report_mismatch(label, word);
      end
    end
    if (mismatches > 0)
      failure($sformatf("case %s, %s: %0d words differ outside the group frames", case_name, label, mismatches));
    return mismatches;
  endfunction

  // Core resets shorter than a clock period, with no rising edge of clk
  // while rst_n is low, stepped through the cycles in which the partitions
  // hand a tile's output beats to the top. The steps are counted from an AW
  // handshake of the aborted group, so that the test also holds on a
  // netlist. After each pulse a new group must write its whole frame and
  // nothing else. The aborted group's frame is left undefined by the reset
  // and is not compared.
  task automatic run_short_resets();
    localparam int ANCHOR_HANDSHAKES = 30;
    localparam int FIRST_OFFSET = 213;
    localparam int LAST_OFFSET = 233;
    localparam real STARTS [4] = '{0.05, 0.30, 0.55, 0.15};
    localparam real WIDTHS_PS [4] = '{20.0, 240.0, 380.0, 480.0};
    int aborted;
    int checked;
    int handshakes;
    int failed_trials;
    int trials;
    real start_ns;
    real width_ns;
    longint edges_before;
    longint deadline;
    string label;

    load_case("pulses");
    if (group_count != 2)
      abort_run("case pulses needs two groups");
    aborted = 0;
    checked = 1;
    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
    failed_trials = 0;
    trials = 0;

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      start_ns = STARTS[trials % 4] * clk_period;
      width_ns = WIDTHS_PS[trials % 4] / 1000.0;
      if (start_ns + width_ns > 0.95 * clk_period)
        width_ns = 0.95 * clk_period - start_ns;
      label = $sformatf("after a %.0f ps core reset %0d cycles past AW %0d", 1000.0 * width_ns, offset, ANCHOR_HANDSHAKES);
      trials++;

      poison_group(checked);
      program_group(aborted);
      start_group();
      handshakes = 0;
      deadline = cycle + group_budget(aborted);
      while (handshakes < ANCHOR_HANDSHAKES && cycle < deadline) begin
        @(posedge clk);
        if (m_axi_awvalid && m_axi_awready)
          handshakes++;
      end
      if (handshakes < ANCHOR_HANDSHAKES)
        abort_run($sformatf("only %0d AW handshakes in the group to abort", handshakes));
      wait_cycles(offset);

      #(start_ns);
      edges_before = cycle;
      rst_n = 1'b0;
      #(width_ns);
      rst_n = 1'b1;
      if (cycle != edges_before)
        abort_run($sformatf("a rising clk edge fell inside the reset pulse %s", label));

      wait_pclk(4);
      wait_status_clear(STATUS_RESET, 2000, 0, {"RESET ", label});
      u_apb.check_register(REG_STATUS, 32'h0);
      u_apb.check_register(REG_IRQ_STATUS, 32'h0);
      program_group(checked);
      start_group();
      wait_groups_done(group_budget(checked), 1'b1);
      if (group_mismatches(checked, 1'b1, label) + mismatches_outside(aborted, checked, label) != 0)
        failed_trials++;
    end

    $display("short core resets: %0d trials, %0d failed", trials, failed_trials);
    if (failed_trials == 0)
      $display("case %s: group %0d output and every word outside group %0d's frame match after each pulse",
               case_name, checked, aborted);
  endtask

  //--------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rlat=%d", read_latency));
    void'($value$plusargs("bp=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    u_memory.set_seed(seed);
    u_memory.read_latency = read_latency;
    u_memory.stall_percent = stall_percent;
    u_memory.gap_percent = gap_percent;
    $display("test %s: seed %0d, read latency %0d, stall %0d%%, gap %0d%%, clk %.3f ns",
             test_name, seed, read_latency, stall_percent, gap_percent, clk_period);

    // Both resets fall after time 0, so that the asynchronous clears act on
    // a netlist that powers up in a random state.
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.1;
    reset_all();
    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "idle") begin
      run_idle();
    end else if (test_name == "layers12") begin
      run_layers12();
    end else if (test_name == "cases") begin
      string list;
      list = "";
      void'($value$plusargs("cases=%s", list));
      if (list == "")
        failure("test cases needs +cases=NAME:NAME");
      else
        run_cases(list);
    end else if (test_name == "banks") begin
      run_banks();
    end else if (test_name == "errors") begin
      run_errors();
    end else if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "start_reset") begin
      run_start_reset();
    end else if (test_name == "full_rate") begin
      run_full_rate();
    end else if (test_name == "short_resets") begin
      run_short_resets();
    end else begin
      failure($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
