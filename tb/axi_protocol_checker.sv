// AXI4 protocol checker for the engine's master port and the slave model
module axi_protocol_checker (
  input logic         clk,
  input logic         rst_n,

  input logic [3:0]   awid,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic         awvalid,
  input logic         awready,
  input logic [127:0] wdata,
  input logic [15:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,
  input logic [3:0]   bid,
  input logic [1:0]   bresp,
  input logic         bvalid,
  input logic         bready,

  input logic [3:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic         arvalid,
  input logic         arready,
  input logic [3:0]   rid,
  input logic [127:0] rdata,
  input logic [1:0]   rresp,
  input logic         rlast,
  input logic         rvalid,
  input logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READS_OUTSTANDING = 4;
  localparam int WRITES_OUTSTANDING = 8;
  localparam int REPORT_LIMIT = 20;

  int errors = 0;
  longint cycle = 0;
  int edges_out_of_reset = 0;

  // previous cycle, for the hold rules
  logic ar_wait;
  logic aw_wait;
  logic w_wait;
  logic r_wait;
  logic b_wait;
  logic [56:0] ar_payload;
  logic [56:0] aw_payload;
  logic [144:0] w_payload;
  logic [134:0] r_payload;
  logic [1:0] b_payload;

  // burst bookkeeping
  int address_lengths [$];
  int data_lengths [$];
  int read_lengths [$];
  int write_beat_count = 0;
  int read_beat_count = 0;
  int writes_open = 0;
  int write_data_done = 0;
  int responses_seen = 0;
  int addresses_seen = 0;
  int most_writes_open = 0;

  function automatic void violation(string rule);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL: AXI rule broken at cycle %0d (%.1f ns): %s", cycle, $realtime, rule);
  endfunction

  function automatic void check_address(string channel, logic [3:0] id, logic [39:0] address,
                                        logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    if (id != 4'd0)
      violation($sformatf("%s id %0d, expected 0", channel, id));
    if (size != 3'd4)
      violation($sformatf("%s size %0d, expected 4", channel, size));
    if (burst != 2'b01)
      violation($sformatf("%s burst type %0d, expected INCR", channel, burst));
    if (address[3:0] != 4'd0)
      violation($sformatf("%s address 0x%0h not 16-byte aligned", channel, address));
    if (int'(address[11:0]) + 16 * (int'(length) + 1) > 4096)
      violation($sformatf("%s burst at 0x%0h of %0d beats crosses 4 KB", channel, address, int'(length) + 1));
  endfunction

  // Valids and readies must drop as soon as rst_n falls, before any clock edge.
  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n && (arvalid || awvalid || wvalid || rready || bready))
      violation("engine valid or ready still high 1 ps after rst_n fell");
    if (!rst_n && (arready || awready || wready || rvalid || bvalid))
      violation("slave valid or ready still high 1 ps after rst_n fell");
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (arvalid || awvalid || wvalid || rready || bready)
        violation("engine valid or ready high while rst_n is low");
      if (arready || awready || wready || rvalid || bvalid)
        violation("slave valid or ready high while rst_n is low");
      ar_wait <= 1'b0;
      aw_wait <= 1'b0;
      w_wait <= 1'b0;
      r_wait <= 1'b0;
      b_wait <= 1'b0;
      address_lengths.delete();
      data_lengths.delete();
      read_lengths.delete();
      write_beat_count = 0;
      read_beat_count = 0;
      writes_open = 0;
      write_data_done = 0;
      responses_seen = 0;
      addresses_seen = 0;
      edges_out_of_reset = 0;
    end else begin
      // Two edges pass the core's reset synchronizer and the third may
      // raise a valid, which shows from the fourth sample on.
      if (edges_out_of_reset < 3 && (arvalid || awvalid || wvalid))
        violation("engine valid before the third clock edge after reset");
      if (edges_out_of_reset >= 3 && !(rready && bready))
        violation("R or B throttled outside reset");
      if (rvalid && !rready)
        violation("R beat offered while rready is low");
      if (bvalid && !bready)
        violation("B response offered while bready is low");
      if (edges_out_of_reset < 1000)
        edges_out_of_reset++;

      // hold rules
      if (ar_wait && (!arvalid || {arid, araddr, arlen, arsize, arburst} !== ar_payload))
        violation("AR dropped or changed before arready");
      if (aw_wait && (!awvalid || {awid, awaddr, awlen, awsize, awburst} !== aw_payload))
        violation("AW dropped or changed before awready");
      if (w_wait && (!wvalid || {wdata, wstrb, wlast} !== w_payload))
        violation("W dropped or changed before wready");
      if (r_wait && (!rvalid || {rid, rdata, rresp, rlast} !== r_payload))
        violation("R dropped or changed before rready");
      if (b_wait && (!bvalid || bresp !== b_payload))
        violation("B dropped or changed before bready");
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
        violation("engine valid or ready unknown");

      ar_wait <= arvalid && !arready;
      aw_wait <= awvalid && !awready;
      w_wait <= wvalid && !wready;
      r_wait <= rvalid && !rready;
      b_wait <= bvalid && !bready;
      ar_payload <= {arid, araddr, arlen, arsize, arburst};
      aw_payload <= {awid, awaddr, awlen, awsize, awburst};
      w_payload <= {wdata, wstrb, wlast};
      r_payload <= {rid, rdata, rresp, rlast};
      b_payload <= bresp;

      // read bursts and their responses, in order for one ID
      if (arvalid && arready) begin
        check_address("AR", arid, araddr, arlen, arsize, arburst);
        read_lengths.push_back(int'(arlen) + 1);
        if (read_lengths.size() > READS_OUTSTANDING)
          violation($sformatf("%0d read bursts outstanding", read_lengths.size()));
      end
      if (rvalid && rready) begin
        if (rid != 4'd0)
          violation("R id not 0");
        if (read_lengths.size() == 0) begin
          violation("R beat with no read burst outstanding");
        end else begin
          read_beat_count++;
          if (rlast != (read_beat_count == read_lengths[0]))
            violation($sformatf("RLAST %0d on beat %0d of %0d", rlast, read_beat_count, read_lengths[0]));
          if (read_beat_count == read_lengths[0]) begin
            void'(read_lengths.pop_front());
            read_beat_count = 0;
          end
        end
      end

      // write bursts, whose data may lead or follow the address
      if (awvalid && awready) begin
        check_address("AW", awid, awaddr, awlen, awsize, awburst);
        addresses_seen++;
        writes_open++;
        if (writes_open > WRITES_OUTSTANDING)
          violation($sformatf("%0d write bursts outstanding", writes_open));
        if (writes_open > most_writes_open)
          most_writes_open = writes_open;
        if (data_lengths.size() > 0) begin
          if (data_lengths[0] != int'(awlen) + 1)
            violation($sformatf("W burst of %0d beats for AW of %0d", data_lengths[0], int'(awlen) + 1));
          void'(data_lengths.pop_front());
        end else begin
          address_lengths.push_back(int'(awlen) + 1);
        end
      end
      if (wvalid && wready) begin
        if (wstrb != 16'hFFFF)
          violation($sformatf("WSTRB 0x%0h, expected all ones", wstrb));
        write_beat_count++;
        if (address_lengths.size() > 0) begin
          if (wlast != (write_beat_count == address_lengths[0]))
            violation($sformatf("WLAST %0d on beat %0d of %0d", wlast, write_beat_count, address_lengths[0]));
        end
        if (wlast || (address_lengths.size() > 0 && write_beat_count == address_lengths[0])) begin
          write_data_done++;
          if (address_lengths.size() > 0)
            void'(address_lengths.pop_front());
          else
            data_lengths.push_back(write_beat_count);
          write_beat_count = 0;
        end
      end
      if (bvalid && bready) begin
        if (bid != 4'd0)
          violation("B id not 0");
        responses_seen++;
        writes_open--;
        if (responses_seen > addresses_seen || responses_seen > write_data_done)
          violation("B response before its burst's address and data");
      end
    end
  end

endmodule
