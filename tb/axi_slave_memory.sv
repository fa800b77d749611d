// AXI4 slave memory of 1 MB with read latency, backpressure, gaps and error responses
module axi_slave_memory
  import conv_engine_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] mem [0:MEMORY_WORDS-1];

  // settings, changed by the scenario between groups
  int read_latency = 4;
  int write_latency = 2;
  int stall_percent = 0;
  int gap_percent = 0;
  int read_error_every = 0;
  int write_error_every = 0;
  int freeze_read_burst = -1;
  bit freeze_write = 0;
  int wready_hold = 0;
  int response_hold = 0;
  logic [31:0] random_state = 32'h1;

  // state seen by the scenario
  bit read_frozen = 0;
  bit write_frozen = 0;
  longint cycle = 0;
  int read_beats = 0;
  int read_bursts = 0;
  int write_beats = 0;
  int read_errors = 0;
  int write_errors = 0;
  int range_errors = 0;
  int held_write_cycles = 0;

  axi_burst_t read_queue [$];
  axi_burst_t write_queue [$];
  axi_burst_t response_queue [$];
  logic [127:0] write_buffer [$];
  logic [15:0] strobe_buffer [$];
  int beats_in_write_burst = 0;
  int responses_made = 0;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic rvalid_q;
  logic [127:0] rdata_q;
  logic [1:0] rresp_q;
  logic rlast_q;
  logic bvalid_q;
  logic [1:0] bresp_q;

  // Every output is gated by rst_n itself, so the slave drops its valids
  // and readies in the cycle the reset falls, as the engine does.
  assign awready = rst_n & awready_q;
  assign wready = rst_n & wready_q;
  assign arready = rst_n & arready_q;
  assign rvalid = rst_n & rvalid_q;
  assign rdata = rdata_q;
  assign rresp = rresp_q;
  assign rlast = rlast_q;
  assign rid = 4'd0;
  assign bvalid = rst_n & bvalid_q;
  assign bresp = bresp_q;
  assign bid = 4'd0;

  task automatic load(input string path);
    for (int i = 0; i < MEMORY_WORDS; i++)
      mem[i] = '0;
    $readmemh(path, mem);
  endtask

  task automatic set_seed(input int seed);
    random_state = next_random(32'(seed) ^ 32'h9E37_79B9);
  endtask

  function automatic bit draw(int percent);
    random_state = next_random(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic logic [127:0] read_word(logic [39:0] address);
    if (address >= 40'(MEMORY_WORDS * 16)) begin
      range_errors++;
      $display("BENCH FAIL: read of 0x%0h outside the 1 MB memory", address);
      return '0;
    end
    return mem[address[19:4]];
  endfunction

  task automatic write_word(logic [39:0] address, logic [127:0] data, logic [15:0] strobe);
    logic [127:0] word;
    if (address >= 40'(MEMORY_WORDS * 16)) begin
      range_errors++;
      $display("BENCH FAIL: write of 0x%0h outside the 1 MB memory", address);
      return;
    end
    word = mem[address[19:4]];
    for (int i = 0; i < 16; i++)
      if (strobe[i])
        word[8*i +: 8] = data[8*i +: 8];
    mem[address[19:4]] = word;
  endtask

  // a W beat goes to the oldest address that still lacks data
  task automatic take_write_beat(logic [127:0] data, logic [15:0] strobe);
    axi_burst_t burst;
    burst = write_queue[0];
    write_word(burst.address + 40'(16 * burst.done), data, strobe);
    burst.done++;
    if (burst.done == burst.beats) begin
      void'(write_queue.pop_front());
      burst.due = cycle + write_latency;
      response_queue.push_back(burst);
    end else begin
      write_queue[0] = burst;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    axi_burst_t burst;
    logic [1:0] response;

    if (!rst_n) begin
      // reset abandons every transfer in flight on both ends
      read_queue.delete();
      write_queue.delete();
      response_queue.delete();
      write_buffer.delete();
      strobe_buffer.delete();
      beats_in_write_burst = 0;
      read_frozen = 0;
      write_frozen = 0;
      wready_hold = 0;
      response_hold = 0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rlast_q <= 1'b0;
      rresp_q <= 2'b00;
      bvalid_q <= 1'b0;
      bresp_q <= 2'b00;
    end else begin
      cycle++;

      // address handshakes
      if (arvalid && arready_q) begin
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.done = 0;
        burst.index = read_bursts;
        burst.due = cycle + read_latency;
        read_bursts++;
        read_queue.push_back(burst);
      end
      if (awvalid && awready_q) begin
        burst.address = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.done = 0;
        burst.index = 0;
        burst.due = 0;
        write_queue.push_back(burst);
        while (write_buffer.size() > 0 && write_queue.size() > 0) begin
          take_write_beat(write_buffer.pop_front(), strobe_buffer.pop_front());
        end
      end

      // write data, which may come before its address
      if (wvalid && wready_q) begin
        write_beats++;
        beats_in_write_burst = wlast ? 0 : beats_in_write_burst + 1;
        if (write_queue.size() > 0) begin
          take_write_beat(wdata, wstrb);
        end else begin
          write_buffer.push_back(wdata);
          strobe_buffer.push_back(wstrb);
        end
      end

      // completed responses
      if (rvalid_q && rready) begin
        read_beats++;
        read_queue[0].done++;
        if (read_queue[0].done == read_queue[0].beats)
          void'(read_queue.pop_front());
      end
      if (bvalid_q && bready)
        void'(response_queue.pop_front());

      // readies
      arready_q <= !draw(stall_percent);
      awready_q <= !draw(stall_percent);
      write_frozen = freeze_write && beats_in_write_burst > 0;
      if (wready_hold > 0) begin
        if (wvalid && !wready_q)
          held_write_cycles++;
        wready_hold--;
        wready_q <= 1'b0;
      end else begin
        wready_q <= !draw(stall_percent) && !write_frozen;
      end

      // next R beat
      if (rvalid_q && !rready) begin
        rvalid_q <= 1'b1;
      end else begin
        rvalid_q <= 1'b0;
        read_frozen = 0;
        if (read_queue.size() > 0) begin
          burst = read_queue[0];
          read_frozen = burst.index == freeze_read_burst && burst.done > 0 && 2 * burst.done >= burst.beats;
          if (burst.due <= cycle && !read_frozen && !draw(gap_percent)) begin
            response = 2'b00;
            if (read_error_every > 0 && (read_beats + 1) % read_error_every == 0) begin
              response = 2'b10;
              read_errors++;
            end
            rvalid_q <= 1'b1;
            rdata_q <= read_word(burst.address + 40'(16 * burst.done));
            rresp_q <= response;
            rlast_q <= (burst.done == burst.beats - 1);
          end
        end
      end

      // next B response
      if (response_hold > 0)
        response_hold--;
      if (bvalid_q && !bready) begin
        bvalid_q <= 1'b1;
      end else begin
        bvalid_q <= 1'b0;
        if (response_queue.size() > 0 && response_hold == 0) begin
          if (response_queue[0].due <= cycle && !draw(gap_percent)) begin
            response = 2'b00;
            responses_made++;
            if (write_error_every > 0 && responses_made % write_error_every == 0) begin
              response = 2'b10;
              write_errors++;
            end
            bvalid_q <= 1'b1;
            bresp_q <= response;
            response_queue[0].due = 64'h7FFF_FFFF_FFFF_FFFF;
          end
        end
      end
    end
  end

endmodule
