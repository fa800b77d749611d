// Top of the Winograd convolution engine
module conv_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // AXI4 master
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  // one write ID and one read ID, so the response IDs carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // APB slave
  input  logic         s_apb_psel,
  input  logic         s_apb_penable,
  input  logic         s_apb_pwrite,
  input  logic [11:0]  s_apb_paddr,
  input  logic [31:0]  s_apb_pwdata,
  output logic [31:0]  s_apb_prdata,
  output logic         s_apb_pready,
  output logic         s_apb_pslverr,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // chains 16 to 20 belong to the top and are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  // resets
  // The partitions register their reset at the pin, one edge after the
  // synchronizer, so the top's own logic leaves reset one edge later too,
  // through one more stage. Both levels then leave reset at the same edge
  // for any pulse width, and no output of aborted work crosses between them.
  logic partition_rst_n;
  logic core_rst_n;
  logic apb_rst_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (partition_rst_n)
  );

  reset_extender u_core_reset_hold (
    .clk            (clk),
    .async_rst_n    (rst_n),
    .release_n      (partition_rst_n),
    .test_mode      (test_mode),
    .extended_rst_n (core_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // constant AXI fields: one ID each way, 16-byte INCR beats, full strobes
  assign m_axi_awid = 4'd0;
  assign m_axi_arid = 4'd0;
  assign m_axi_awsize = 3'd4;
  assign m_axi_arsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arburst = 2'b01;
  assign m_axi_wstrb = 16'hFFFF;

  assign scan_out[20:16] = 5'd0;

  // APB registers and clock crossing
  logic        apb_start;
  logic        apb_pending;
  logic        apb_reset_active;
  logic        apb_core_reset;
  logic        apb_done;
  logic [1:0]  apb_done_error;
  logic [35:0] desc_in_address;
  logic [34:0] desc_out_address;
  logic [31:0] desc_weight_address;
  logic [12:0] desc_width;
  logic [12:0] desc_height;
  logic [1:0]  desc_layers;

  apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .psel           (s_apb_psel),
    .penable        (s_apb_penable),
    .pwrite         (s_apb_pwrite),
    .paddr          (s_apb_paddr),
    .pwdata         (s_apb_pwdata),
    .prdata         (s_apb_prdata),
    .pready         (s_apb_pready),
    .pslverr        (s_apb_pslverr),
    .irq            (irq),
    .start          (apb_start),
    .pending        (apb_pending),
    .reset_active   (apb_reset_active),
    .core_reset     (apb_core_reset),
    .done           (apb_done),
    .done_error     (apb_done_error),
    .in_address     (desc_in_address),
    .out_address    (desc_out_address),
    .weight_address (desc_weight_address),
    .width          (desc_width),
    .height         (desc_height),
    .layers         (desc_layers)
  );

  logic       start_allowed;
  logic       start_capture;
  logic       start_commit;
  logic       done_ready;
  logic       done;
  logic [1:0] done_error;
  logic       core_apb_reset;

  cdc u_cdc (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .apb_start          (apb_start),
    .apb_pending        (apb_pending),
    .apb_reset_active   (apb_reset_active),
    .apb_core_reset     (apb_core_reset),
    .apb_done           (apb_done),
    .apb_done_error     (apb_done_error),
    .core_start_allowed (start_allowed),
    .core_start_capture (start_capture),
    .core_start_commit  (start_commit),
    .core_done_ready    (done_ready),
    .core_done          (done),
    .core_done_error    (done_error),
    .core_apb_reset     (core_apb_reset)
  );

  // sequencer
  logic         load_start;
  logic         load_bank;
  logic [31:0]  load_address;
  logic [1:0]   load_layers;
  logic         load_done;
  logic         row_valid;
  logic         row_ready;
  logic [35:0]  row_address;
  logic [11:0]  row_first;
  logic [6:0]   row_beats;
  logic [1:0]   row_partition;
  logic         run_slot;
  logic         input_idle;
  logic         write_start;
  logic [34:0]  write_address;
  logic [12:0]  write_width;
  logic [11:0]  write_bands;
  logic         write_idle;
  logic [3:0]   fifo_pop;
  logic         read_error;
  logic         read_error_slot;
  logic         write_error;
  logic         issue_valid;
  logic         issue_start;
  logic [1:0]   issue_layer;
  logic         issue_round;
  logic [7:0]   issue_address;
  logic         issue_param;
  logic [4:0]   issue_param_address;
  logic [3:0]   clk_en_request;
  logic [1:0]   run_layers;
  logic [12:0]  run_height;
  logic         round_load;
  logic         round_first;
  logic [3:0]   strip_left;
  logic [6:0]   strip_cols [4];
  logic [3:0]   port_ready;
  logic [3:0]   port_row_free;
  logic [3:0]   port_idle;
  logic         dma_active;

  group_sequencer u_group_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .start_allowed       (start_allowed),
    .start_capture       (start_capture),
    .start_commit        (start_commit),
    .desc_in_address     (desc_in_address),
    .desc_out_address    (desc_out_address),
    .desc_weight_address (desc_weight_address),
    .desc_width          (desc_width),
    .desc_height         (desc_height),
    .desc_layers         (desc_layers),
    .done_ready          (done_ready),
    .done                (done),
    .done_error          (done_error),
    .apb_reset           (core_apb_reset),
    .load_start          (load_start),
    .load_bank           (load_bank),
    .load_address        (load_address),
    .load_layers         (load_layers),
    .load_done           (load_done),
    .row_valid           (row_valid),
    .row_ready           (row_ready),
    .row_address         (row_address),
    .row_first           (row_first),
    .row_beats           (row_beats),
    .row_partition       (row_partition),
    .run_slot            (run_slot),
    .input_idle          (input_idle),
    .write_start         (write_start),
    .write_address       (write_address),
    .write_width         (write_width),
    .write_bands        (write_bands),
    .write_idle          (write_idle),
    .fifo_pop            (fifo_pop),
    .read_error          (read_error),
    .read_error_slot     (read_error_slot),
    .write_error         (write_error),
    .issue_valid         (issue_valid),
    .issue_start         (issue_start),
    .issue_layer         (issue_layer),
    .issue_round         (issue_round),
    .issue_address       (issue_address),
    .issue_param         (issue_param),
    .issue_param_address (issue_param_address),
    .clk_en_request      (clk_en_request),
    .cfg_layers          (run_layers),
    .cfg_height          (run_height),
    .cfg_load            (round_load),
    .cfg_first           (round_first),
    .cfg_left            (strip_left),
    .cfg_cols            (strip_cols),
    .st_ready            (port_ready),
    .st_row_free         (port_row_free),
    .st_idle             (port_idle),
    .active              (dma_active)
  );

  // gated datapath clocks
  logic weight_clk;
  logic broadcast_clk;
  logic dma_clk;
  logic weight_enable;
  logic broadcast_enable;
  logic weight_write_valid;

  assign weight_enable = weight_write_valid || issue_valid;

  clock_gate u_gate_weights (
    .clk         (clk),
    .enable      (weight_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (broadcast_enable),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  clock_gate u_gate_dma (
    .clk         (clk),
    .enable      (dma_active),
    .test_enable (scan_en),
    .gated_clk   (dma_clk)
  );

  // DMA
  logic [3:0]   beat_valid;
  logic [127:0] beat_data;
  logic         weight_write_bank;
  logic [1:0]   weight_write_macro;
  logic [7:0]   weight_write_address;
  logic [127:0] weight_write_data;
  logic [3:0]   tile_beat_valid;
  logic [127:0] tile_beat_data [4];

  axi_master u_axi_master (
    .clk                  (clk),
    .data_clk             (dma_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_awaddr         (m_axi_awaddr),
    .m_axi_awlen          (m_axi_awlen),
    .m_axi_awvalid        (m_axi_awvalid),
    .m_axi_awready        (m_axi_awready),
    .m_axi_wdata          (m_axi_wdata),
    .m_axi_wlast          (m_axi_wlast),
    .m_axi_wvalid         (m_axi_wvalid),
    .m_axi_wready         (m_axi_wready),
    .m_axi_bresp          (m_axi_bresp),
    .m_axi_bvalid         (m_axi_bvalid),
    .m_axi_bready         (m_axi_bready),
    .load_start           (load_start),
    .load_bank            (load_bank),
    .load_address         (load_address),
    .load_layers          (load_layers),
    .load_done            (load_done),
    .row_valid            (row_valid),
    .row_ready            (row_ready),
    .row_address          (row_address),
    .row_first            (row_first),
    .row_beats            (row_beats),
    .row_partition        (row_partition),
    .row_slot             (run_slot),
    .input_idle           (input_idle),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .weight_write_valid   (weight_write_valid),
    .weight_write_bank    (weight_write_bank),
    .weight_write_macro   (weight_write_macro),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data),
    .write_start          (write_start),
    .write_address        (write_address),
    .write_width          (write_width),
    .write_bands         (write_bands),
    .write_idle           (write_idle),
    .tile_beat_valid      (tile_beat_valid),
    .tile_beat_data       (tile_beat_data),
    .fifo_pop             (fifo_pop),
    .read_error           (read_error),
    .read_error_slot      (read_error_slot),
    .write_error          (write_error)
  );

  // weights and broadcast
  logic [127:0] weight_read_data [8];

  weight_store u_weight_store (
    .clk           (weight_clk),
    .write_valid   (weight_write_valid),
    .write_bank    (weight_write_bank),
    .write_macro   (weight_write_macro),
    .write_address (weight_write_address),
    .write_data    (weight_write_data),
    .read_valid    (issue_valid),
    .read_bank     (run_slot),
    .read_layer    (issue_layer - 2'd1),
    .read_address  (issue_address),
    .param_read    (issue_param),
    .param_address (issue_param_address),
    .read_data     (weight_read_data)
  );

  logic [3:0]   bc_valid;
  logic [3:0]   bc_start;
  logic [1:0]   bc_layer [4];
  logic [3:0]   bc_round;
  logic [127:0] bc_weight [4];
  logic [15:0]  bc_param [4];

  broadcast u_broadcast (
    .clk               (clk),
    .data_clk          (broadcast_clk),
    .rst_n             (core_rst_n),
    .issue_valid       (issue_valid),
    .issue_start       (issue_start),
    .issue_layer       (issue_layer),
    .issue_round       (issue_round),
    .issue_bank        (run_slot),
    .issue_odd_channel (issue_address[4]),
    .issue_param_part  (issue_address[1:0]),
    .read_data         (weight_read_data),
    .data_enable       (broadcast_enable),
    .bc_valid          (bc_valid),
    .bc_start          (bc_start),
    .bc_layer          (bc_layer),
    .bc_round          (bc_round),
    .bc_weight         (bc_weight),
    .bc_param          (bc_param)
  );

  // partner registers of the partitions
  logic [3:0]   part_clk_en;
  logic [1:0]   cfg_layers [4];
  logic [12:0]  cfg_height [4];
  logic [3:0]   cfg_load;
  logic [3:0]   cfg_first;
  logic [3:0]   cfg_left;
  logic [6:0]   cfg_cols [4];
  logic [3:0]   in_valid;
  logic [127:0] in_data [4];
  logic [3:0]   st_ready;
  logic [3:0]   st_row_free;
  logic [3:0]   st_idle;
  logic [3:0]   out_valid;
  logic [127:0] out_data [4];

  for (genvar p = 0; p < 4; p++) begin : gen_partition
    partition_port u_port (
      .clk             (clk),
      .data_clk        (dma_clk),
      .rst_n           (core_rst_n),
      .clk_en_request  (clk_en_request[p]),
      .layers          (run_layers),
      .height          (run_height),
      .load            (round_load),
      .first           (round_first),
      .left            (strip_left[p]),
      .cols            (strip_cols[p]),
      .beat_valid      (beat_valid[p]),
      .beat_data       (beat_data),
      .ready           (port_ready[p]),
      .row_free        (port_row_free[p]),
      .idle            (port_idle[p]),
      .tile_beat_valid (tile_beat_valid[p]),
      .tile_beat_data  (tile_beat_data[p]),
      .part_clk_en     (part_clk_en[p]),
      .cfg_layers      (cfg_layers[p]),
      .cfg_height      (cfg_height[p]),
      .cfg_load        (cfg_load[p]),
      .cfg_first       (cfg_first[p]),
      .cfg_left        (cfg_left[p]),
      .cfg_cols        (cfg_cols[p]),
      .in_valid        (in_valid[p]),
      .in_data         (in_data[p]),
      .st_ready        (st_ready[p]),
      .st_row_free     (st_row_free[p]),
      .st_idle         (st_idle[p]),
      .out_valid       (out_valid[p]),
      .out_data        (out_data[p])
    );
  end

  // partitions
  strip_unit u_strip0 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .clk_en      (part_clk_en[0]),
    .bc_valid    (bc_valid[0]),
    .bc_start    (bc_start[0]),
    .bc_layer    (bc_layer[0]),
    .bc_round    (bc_round[0]),
    .bc_weight   (bc_weight[0]),
    .bc_param    (bc_param[0]),
    .in_valid    (in_valid[0]),
    .in_data     (in_data[0]),
    .out_valid   (out_valid[0]),
    .out_data    (out_data[0]),
    .st_ready    (st_ready[0]),
    .st_row_free (st_row_free[0]),
    .st_idle     (st_idle[0]),
    .cfg_layers  (cfg_layers[0]),
    .cfg_height  (cfg_height[0]),
    .cfg_load    (cfg_load[0]),
    .cfg_first   (cfg_first[0]),
    .cfg_left    (cfg_left[0]),
    .cfg_cols    (cfg_cols[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  strip_unit u_strip1 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .clk_en      (part_clk_en[1]),
    .bc_valid    (bc_valid[1]),
    .bc_start    (bc_start[1]),
    .bc_layer    (bc_layer[1]),
    .bc_round    (bc_round[1]),
    .bc_weight   (bc_weight[1]),
    .bc_param    (bc_param[1]),
    .in_valid    (in_valid[1]),
    .in_data     (in_data[1]),
    .out_valid   (out_valid[1]),
    .out_data    (out_data[1]),
    .st_ready    (st_ready[1]),
    .st_row_free (st_row_free[1]),
    .st_idle     (st_idle[1]),
    .cfg_layers  (cfg_layers[1]),
    .cfg_height  (cfg_height[1]),
    .cfg_load    (cfg_load[1]),
    .cfg_first   (cfg_first[1]),
    .cfg_left    (cfg_left[1]),
    .cfg_cols    (cfg_cols[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  strip_unit u_strip2 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .clk_en      (part_clk_en[2]),
    .bc_valid    (bc_valid[2]),
    .bc_start    (bc_start[2]),
    .bc_layer    (bc_layer[2]),
    .bc_round    (bc_round[2]),
    .bc_weight   (bc_weight[2]),
    .bc_param    (bc_param[2]),
    .in_valid    (in_valid[2]),
    .in_data     (in_data[2]),
    .out_valid   (out_valid[2]),
    .out_data    (out_data[2]),
    .st_ready    (st_ready[2]),
    .st_row_free (st_row_free[2]),
    .st_idle     (st_idle[2]),
    .cfg_layers  (cfg_layers[2]),
    .cfg_height  (cfg_height[2]),
    .cfg_load    (cfg_load[2]),
    .cfg_first   (cfg_first[2]),
    .cfg_left    (cfg_left[2]),
    .cfg_cols    (cfg_cols[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  strip_unit u_strip3 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .clk_en      (part_clk_en[3]),
    .bc_valid    (bc_valid[3]),
    .bc_start    (bc_start[3]),
    .bc_layer    (bc_layer[3]),
    .bc_round    (bc_round[3]),
    .bc_weight   (bc_weight[3]),
    .bc_param    (bc_param[3]),
    .in_valid    (in_valid[3]),
    .in_data     (in_data[3]),
    .out_valid   (out_valid[3]),
    .out_data    (out_data[3]),
    .st_ready    (st_ready[3]),
    .st_row_free (st_row_free[3]),
    .st_idle     (st_idle[3]),
    .cfg_layers  (cfg_layers[3]),
    .cfg_height  (cfg_height[3]),
    .cfg_load    (cfg_load[3]),
    .cfg_first   (cfg_first[3]),
    .cfg_left    (cfg_left[3]),
    .cfg_cols    (cfg_cols[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

endmodule
