// Strip unit: one partition of the engine, computing every layer of a group on
// its own 64-column strip. Input rows land in the line buffer, the input
// transform fills one tile-store half while the product lanes read the other,
// and the output transform sends each finished tile to the next layer's line
// buffer or to out_*. Every port is registered here at the pin.
module strip_unit #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_en,
  input  logic                 bc_valid,
  input  logic                 bc_start,
  input  logic [1:0]           bc_layer,
  input  logic                 bc_round,
  input  logic [8*LANES-1:0]   bc_weight,
  input  logic [15:0]          bc_param,
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  output logic                 out_valid,
  output logic [127:0]         out_data,
  output logic                 st_ready,
  output logic                 st_row_free,
  output logic                 st_idle,
  input  logic [1:0]           cfg_layers,
  input  logic [12:0]          cfg_height,
  input  logic                 cfg_load,
  input  logic                 cfg_first,
  input  logic                 cfg_left,
  input  logic [6:0]           cfg_cols,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched by the flow after placement
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out
);

  // Only 16 lanes are built; any other count stops elaboration here
  if (LANES != 16) begin : g_unsupported_lanes
    strip_unit_needs_sixteen_lanes u_stop ();
  end

  assign scan_out = 4'd0;

  // Root clock gate
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input port registers
  logic                reset_n;
  logic                bc_valid_q;
  logic                bc_start_q;
  logic [1:0]          bc_layer_q;
  logic                bc_round_q;
  logic [8*LANES-1:0]  bc_weight_q;
  logic [15:0]         bc_param_q;
  logic                in_valid_q;
  logic [127:0]        in_data_q;
  logic [1:0]          cfg_layers_q;
  logic [12:0]         cfg_height_q;
  logic                cfg_load_q;
  logic                cfg_first_q;
  logic                cfg_left_q;
  logic [6:0]          cfg_cols_q;

  // The input port registers have no reset of their own; they take the pins
  // with the same one-cycle delay as rst_n, so a transfer in the first cycle
  // after rst_n rises is kept and one made during reset meets reset logic.
  always_ff @(posedge gated_clk) begin
    reset_n      <= rst_n;
    bc_valid_q   <= bc_valid;
    bc_start_q   <= bc_start;
    bc_round_q   <= bc_round;
    bc_layer_q   <= bc_layer;
    bc_weight_q  <= bc_weight;
    bc_param_q   <= bc_param;
    in_valid_q   <= in_valid;
    in_data_q    <= in_data;
    cfg_layers_q <= cfg_layers;
    cfg_height_q <= cfg_height;
    cfg_load_q   <= cfg_load;
    cfg_first_q  <= cfg_first;
    cfg_left_q   <= cfg_left;
    cfg_cols_q   <= cfg_cols;
  end

  // Sequencer
  logic [1:0]         beat_pair;
  logic [7:0]         beat_address;
  logic               beat_last;
  logic               beat_round;
  logic               row_written;
  logic               row_written_round;
  logic               transform_start;
  logic               transform_half;
  logic               transform_first;
  logic signed [7:0]  transform_column;
  logic [3:0]         transform_rows_valid;
  logic [1:0]         transform_row_pair;
  logic [3:0][1:0]    transform_pair_slot;
  logic               transform_left;
  logic [6:0]         transform_cols;
  logic               transform_done;
  logic               issue_half;
  logic               read_half;
  logic               tile_read_done;
  logic [1:0]         tile_layer;
  logic signed [13:0] tile_row;
  logic [6:0]         tile_column;
  logic               tile_left;
  logic               ready;
  logic               row_free;
  logic               idle;
  logic               schedule_active;
  logic [11:0]        schedule_step;
  logic [1:0]         schedule_layer;

  strip_sequencer u_strip_sequencer (
    .clk                  (gated_clk),
    .reset_n              (reset_n),
    .layers               (cfg_layers_q),
    .height               (cfg_height_q),
    .cfg_load             (cfg_load_q),
    .cfg_first            (cfg_first_q),
    .cfg_left             (cfg_left_q),
    .cfg_cols             (cfg_cols_q),
    .in_valid             (in_valid_q),
    .beat_pair            (beat_pair),
    .beat_address         (beat_address),
    .beat_last            (beat_last),
    .beat_round           (beat_round),
    .row_written          (row_written),
    .row_written_round    (row_written_round),
    .bc_round             (bc_round_q),
    .bc_start             (bc_start_q),
    .bc_layer             (bc_layer_q),
    .transform_start      (transform_start),
    .transform_half       (transform_half),
    .transform_first      (transform_first),
    .transform_column     (transform_column),
    .transform_rows_valid (transform_rows_valid),
    .transform_row_pair   (transform_row_pair),
    .transform_pair_slot  (transform_pair_slot),
    .transform_left       (transform_left),
    .transform_cols       (transform_cols),
    .transform_done       (transform_done),
    .issue_half           (issue_half),
    .read_half            (read_half),
    .tile_read_done       (tile_read_done),
    .tile_layer           (tile_layer),
    .tile_row             (tile_row),
    .tile_column          (tile_column),
    .tile_left            (tile_left),
    .ready                (ready),
    .row_free             (row_free),
    .idle                 (idle),
    .schedule_active      (schedule_active),
    .schedule_step        (schedule_step),
    .schedule_layer       (schedule_layer)
  );

  // Line buffer
  logic                lb_read_valid;
  logic [3:0][7:0]     lb_read_address;
  logic [3:0][127:0]   lb_read_data;
  logic                lb_write_valid;
  logic [1:0]          lb_write_pair;
  logic [7:0]          lb_write_address;
  logic [15:0][6:0]    lb_write_channels;
  logic                lb_write_grant;
  logic                lb_beat_waiting;

  line_buffer u_line_buffer (
    .clk               (gated_clk),
    .reset_n           (reset_n),
    .read_valid        (lb_read_valid),
    .read_address      (lb_read_address),
    .read_data         (lb_read_data),
    .write_valid       (lb_write_valid),
    .write_pair        (lb_write_pair),
    .write_address     (lb_write_address),
    .write_channels    (lb_write_channels),
    .write_grant       (lb_write_grant),
    .beat_waiting      (lb_beat_waiting),
    .beat_valid        (in_valid_q),
    .beat_data         (in_data_q),
    .beat_pair         (beat_pair),
    .beat_address      (beat_address),
    .beat_last         (beat_last),
    .beat_round        (beat_round),
    .row_written       (row_written),
    .row_written_round (row_written_round)
  );

  // Input transform and tile store
  logic         store_write;
  logic [4:0]   store_write_address;
  logic [159:0] store_write_data;
  logic         store_read_enable;
  logic [4:0]   store_read_address;
  logic [159:0] store_read_data;

  input_transform u_input_transform (
    .clk           (gated_clk),
    .reset_n       (reset_n),
    .start         (transform_start),
    .half          (transform_half),
    .first         (transform_first),
    .column        (transform_column),
    .rows_valid    (transform_rows_valid),
    .row_pair      (transform_row_pair),
    .pair_slot     (transform_pair_slot),
    .left          (transform_left),
    .cols          (transform_cols),
    .beat_waiting  (lb_beat_waiting),
    .read_valid    (lb_read_valid),
    .read_address  (lb_read_address),
    .read_data     (lb_read_data),
    .store_write   (store_write),
    .store_address (store_write_address),
    .store_data    (store_write_data),
    .done          (transform_done)
  );

  tile_store u_tile_store (
    .clk           (gated_clk),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_enable   (store_read_enable),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // Product lanes
  logic [3:0]         phase;
  logic               phase_valid;
  logic [32*LANES-1:0] accumulators;
  logic               result_valid;
  logic [3:0]         result_channel;

  product_lanes #(
    .LANES (LANES)
  ) u_product_lanes (
    .clk            (gated_clk),
    .reset_n        (reset_n),
    .bc_valid       (bc_valid_q),
    .bc_start       (bc_start_q),
    .bc_weight      (bc_weight_q),
    .issue_half     (issue_half),
    .read_enable    (store_read_enable),
    .read_address   (store_read_address),
    .read_data      (store_read_data),
    .read_half      (read_half),
    .tile_read_done (tile_read_done),
    .phase          (phase),
    .phase_valid    (phase_valid),
    .accumulators   (accumulators),
    .result_valid   (result_valid),
    .result_channel (result_channel)
  );

  // Output transform
  logic               out_valid_next;
  logic [15:0][6:0]   out_channels_next;
  logic [1:0]         write_layer;
  logic signed [13:0] write_row;

  output_transform u_output_transform (
    .clk            (gated_clk),
    .reset_n        (reset_n),
    .layers         (cfg_layers_q),
    .param          (bc_param_q),
    .phase          (phase),
    .phase_valid    (phase_valid),
    .accumulators   (accumulators),
    .result_valid   (result_valid),
    .result_channel (result_channel),
    .tile_layer     (tile_layer),
    .tile_row       (tile_row),
    .tile_column    (tile_column),
    .write_valid    (lb_write_valid),
    .write_pair     (lb_write_pair),
    .write_address  (lb_write_address),
    .write_channels (lb_write_channels),
    .write_grant    (lb_write_grant),
    .out_valid      (out_valid_next),
    .out_channels   (out_channels_next),
    .tile_left      (tile_left),
    .write_layer    (write_layer),
    .write_row      (write_row)
  );

  // Output port registers
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      out_valid   <= 1'b0;
      st_ready    <= 1'b0;
      st_row_free <= 1'b0;
      st_idle     <= 1'b1;
    end else begin
      out_valid   <= out_valid_next;
      st_ready    <= ready;
      st_row_free <= row_free;
      st_idle     <= idle;
    end
  end

  // Output pixels lie in 0 to 127, so the top bit of every channel is tied low
  logic [15:0][6:0] out_channel_q;

  always_ff @(posedge gated_clk) begin
    if (out_valid_next) begin
      out_channel_q <= out_channels_next;
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      out_data[8*c +: 8] = {1'b0, out_channel_q[c]};
    end
  end

  // Assertions wait for a reset of eight cycles. A netlist that powers up at
  // random can pass up to four low cycles down the reset pipeline before the
  // real reset arrives, and the top's outputs are still garbage after them.
  logic [7:0] reset_history = 8'hff;
  logic       assertions_armed = 1'b0;

  always_ff @(posedge gated_clk) begin
    reset_history <= {reset_history[6:0], reset_n};
  end

  always_ff @(posedge gated_clk) begin
    if (reset_history == 8'h00) begin
      assertions_armed <= 1'b1;
    end
  end

  // A layer row may be overwritten only after the next layer's band of the
  // previous step, its last reader, has been transformed.
  logic signed [13:0] write_step;
  logic               reader_passed;

  assign write_step    = (write_row - 14'(cfg_layers_q != 2'd2) + 14'(write_layer)) >>> 1;
  assign reader_passed = !schedule_active
                      || ($signed({2'b0, schedule_step}) > write_step - 14'sd1)
                      || (($signed({2'b0, schedule_step}) == write_step - 14'sd1)
                          && (schedule_layer > write_layer + 2'd1));

  assert property (@(posedge gated_clk) disable iff (!assertions_armed || reset_n !== 1'b1) !lb_write_grant || reader_passed);

endmodule
