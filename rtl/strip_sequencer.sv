// Strip sequencer: the band-step schedule, the per-round settings and the input ring.
// A schedule walker steps through the tiles of a round from bc_round on and
// starts the input transform on each once its tile-store half is free and its
// input rows are in. It places the input beats in the ring, releases input rows
// after their last read, and reports readiness and idleness to the top.
module strip_sequencer (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [1:0]         layers,
  input  logic [12:0]        height,
  input  logic               cfg_load,
  input  logic               cfg_first,
  input  logic               cfg_left,
  input  logic [6:0]         cfg_cols,
  input  logic               in_valid,
  output logic [1:0]         beat_pair,
  output logic [7:0]         beat_address,
  output logic               beat_last,
  output logic               beat_round,
  input  logic               row_written,
  input  logic               row_written_round,
  input  logic               bc_round,
  input  logic               bc_start,
  input  logic [1:0]         bc_layer,
  output logic               transform_start,
  output logic               transform_half,
  output logic               transform_first,
  output logic signed [7:0]  transform_column,
  output logic [3:0]         transform_rows_valid,
  output logic [1:0]         transform_row_pair,
  output logic [3:0][1:0]    transform_pair_slot,
  output logic               transform_left,
  output logic [6:0]         transform_cols,
  input  logic               transform_done,
  output logic               issue_half,
  input  logic               read_half,
  input  logic               tile_read_done,
  output logic [1:0]         tile_layer,
  output logic signed [13:0] tile_row,
  output logic [6:0]         tile_column,
  input  logic               tile_left,
  output logic               ready,
  output logic               row_free,
  output logic               idle,
  output logic               schedule_active,
  output logic [11:0]        schedule_step,
  output logic [1:0]         schedule_layer
);

  // Ring position q + step, for q and step below the ring size
  function automatic logic [3:0] ring_add(input logic [3:0] position, input logic [3:0] step,
                                          input logic [3:0] size);
    logic [4:0] sum;
    sum = {1'b0, position} + {1'b0, step};
    if (sum >= {1'b0, size}) begin
      sum = sum - {1'b0, size};
    end
    return sum[3:0];
  endfunction

  // Slot that holds ring position q, from q div 4
  function automatic logic [1:0] ring_slot(input logic [1:0] ring_quarter, input logic [1:0] layer_count);
    if ((layer_count == 2'd2) && (ring_quarter == 2'd1)) begin
      return 2'd2;
    end
    return ring_quarter;
  endfunction

  function automatic logic inside_frame(input logic signed [14:0] row, input logic [12:0] frame_height);
    return (row >= 15'sd0) && (row < $signed({2'b0, frame_height}));
  endfunction

  // Group constants: ring size R, first band parity e, H mod R
  logic [3:0] ring_size;
  logic       odd_start;
  logic [4:0] quarter_digit_sum;
  logic [2:0] folded_sum;
  logic [1:0] quarter_mod_three;
  logic [3:0] height_mod_ring_q;

  assign ring_size = (layers == 2'd1) ? 4'd12 : (layers == 2'd2) ? 4'd8 : 4'd4;
  assign odd_start = layers != 2'd2;

  // H mod 12 is 4 ((H div 4) mod 3) + H mod 4, and base-4 digits sum mod 3
  always_comb begin
    quarter_digit_sum = 5'(height[12]);
    for (int d = 0; d < 5; d++) begin
      quarter_digit_sum = quarter_digit_sum + 5'(height[2*d+2 +: 2]);
    end
    folded_sum = 3'(quarter_digit_sum[1:0]) + 3'(quarter_digit_sum[3:2]) + 3'(quarter_digit_sum[4]);
    case (folded_sum)
      3'd1, 3'd4, 3'd7: quarter_mod_three = 2'd1;
      3'd2, 3'd5:       quarter_mod_three = 2'd2;
      default:          quarter_mod_three = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    case (layers)
      2'd1:    height_mod_ring_q <= {quarter_mod_three, height[1:0]};
      2'd2:    height_mod_ring_q <= {1'b0, height[2:0]};
      default: height_mod_ring_q <= {2'b0, height[1:0]};
    endcase
  end

  // Input copy of the round settings, and beat placement
  logic       in_left_q;
  logic [6:0] in_cols_q;
  logic [3:0] in_base_q;
  logic [3:0] in_ring_q;
  logic [6:0] in_column_q;
  logic [1:0] in_first_column_q;
  logic [6:0] in_last_column_q;
  logic       in_round_q;
  logic [3:0] next_base;

  assign next_base = cfg_first ? 4'd0 : ring_add(in_base_q, height_mod_ring_q, ring_size);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_round_q <= 1'b0;
    end else if (cfg_load) begin
      in_round_q <= !in_round_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      in_left_q         <= cfg_left;
      in_cols_q         <= cfg_cols;
      in_base_q         <= next_base;
      in_ring_q         <= next_base;
      in_first_column_q <= cfg_left ? 2'd3 : 2'd3 - layers;
      in_column_q       <= cfg_left ? 7'd3 : 7'd3 - 7'(layers);
      in_last_column_q  <= (cfg_cols + 7'd2 < 7'd66 + 7'(layers)) ? cfg_cols + 7'd2 : 7'd66 + 7'(layers);
    end else if (in_valid) begin
      if (beat_last) begin
        in_column_q <= 7'(in_first_column_q);
        in_ring_q   <= ring_add(in_ring_q, 4'd1, ring_size);
      end else begin
        in_column_q <= in_column_q + 7'd1;
      end
    end
  end

  assign beat_pair    = in_ring_q[1:0];
  assign beat_address = 8'(70 * 32'(ring_slot(in_ring_q[3:2], layers))) + {1'b0, in_column_q};
  assign beat_last    = in_column_q == in_last_column_q;
  assign beat_round   = in_round_q;

  // Compute copy, loaded at the round start
  logic        comp_left_q;
  logic [6:0]  comp_cols_q;
  logic        comp_round_q;
  logic [12:0] rows_ready_q;
  logic [3:0]  rows_next_q;

  always_ff @(posedge clk) begin
    if (bc_round) begin
      comp_left_q <= in_left_q;
      comp_cols_q <= in_cols_q;
    end
  end

  // Written input rows of the compute round, and of the next round ahead of it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      comp_round_q <= 1'b0;
      rows_ready_q <= 13'd0;
      rows_next_q  <= 4'd0;
    end else if (bc_round) begin
      comp_round_q <= !comp_round_q;
      rows_ready_q <= 13'(rows_next_q) + 13'(row_written);
      rows_next_q  <= 4'd0;
    end else if (row_written) begin
      if (row_written_round == comp_round_q) begin
        rows_ready_q <= rows_ready_q + 13'd1;
      end else begin
        rows_next_q <= rows_next_q + 4'd1;
      end
    end
  end

  // Schedule walker: step t, layer l, tile j, band row r = 2t + e - l, column x
  logic               walk_active_q;
  logic [11:0]        walk_step_q;
  logic [1:0]         walk_layer_q;
  logic [5:0]         walk_tile_q;
  logic signed [13:0] walk_row_q;
  logic signed [13:0] walk_step_row_q;
  logic signed [7:0]  walk_column_q;
  logic [3:0]         walk_ring_q;
  logic [1:0]         margin;
  logic               last_tile;
  logic               skip;
  logic               advance;
  logic               band_end;
  logic               round_end;

  // Band figures, registered in the cycle after the walker moves; the walker
  // neither skips nor starts a tile in that cycle.
  logic               walk_moved_q;
  logic               band_inside_q;
  logic               last_step_q;
  logic [3:0]         band_rows_valid_q;
  logic [12:0]        rows_needed_q;
  logic [1:0]         band_releases_q;
  logic [1:0]         band_releases;
  logic               last_input_band;

  // A band of layer 1 needs input rows up to r + 2 that lie in the frame. It
  // releases rows r - 1 and r, and the round's last one also r + 1 and r + 2,
  // counting only rows in the frame. Row r + 2 of the last band is always
  // past the frame, so a band releases three rows at most.
  assign last_input_band = walk_row_q + 14'sd2 >= $signed({1'b0, height});

  always_comb begin
    band_releases = 2'(inside_frame(15'(walk_row_q) - 15'sd1, height))
                  + 2'(inside_frame(15'(walk_row_q), height));
    if (last_input_band) begin
      band_releases = band_releases
                    + 2'(inside_frame(15'(walk_row_q) + 15'sd1, height));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_moved_q <= 1'b0;
    end else begin
      walk_moved_q <= bc_round || advance;
    end
  end

  always_ff @(posedge clk) begin
    band_inside_q <= inside_frame(15'(walk_row_q), height) || inside_frame(15'(walk_row_q) + 15'sd1, height);
    last_step_q   <= walk_step_q == height[12:1] - 12'd1 + 12'(layers != 2'd1);
    rows_needed_q <= (walk_row_q + 14'sd3 < $signed({1'b0, height})) ? 13'(walk_row_q + 14'sd3) : height;
    for (int a = 0; a < 4; a++) begin
      band_rows_valid_q[a] <= inside_frame(15'(walk_row_q) - 15'sd1 + 15'(a), height);
    end
    band_releases_q <= band_releases;
  end

  assign margin    = layers - walk_layer_q;
  assign last_tile = walk_tile_q == 6'd31 + 6'(margin);
  assign skip      = walk_active_q && !walk_moved_q && !band_inside_q;
  assign advance   = skip || transform_done;
  assign band_end  = skip || last_tile;
  assign round_end = band_end && (walk_layer_q == layers) && last_step_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active_q <= 1'b0;
    end else if (bc_round) begin
      walk_active_q <= 1'b1;
    end else if (advance && round_end) begin
      walk_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_round) begin
      walk_step_q     <= 12'd0;
      walk_layer_q    <= 2'd1;
      walk_tile_q     <= 6'd0;
      walk_row_q      <= odd_start ? 14'sd0 : -14'sd1;
      walk_step_row_q <= odd_start ? 14'sd0 : -14'sd1;
      walk_column_q   <= 8'sd1 - 8'(layers);
      walk_ring_q     <= ring_add(in_base_q, ring_size - 4'd2 + 4'(odd_start), ring_size);
    end else if (advance) begin
      if (!band_end) begin
        walk_tile_q   <= walk_tile_q + 6'd1;
        walk_column_q <= walk_column_q + 8'sd2;
      end else if (walk_layer_q != layers) begin
        walk_layer_q  <= walk_layer_q + 2'd1;
        walk_row_q    <= walk_row_q - 14'sd1;
        walk_tile_q   <= 6'd0;
        walk_column_q <= 8'(walk_layer_q) + 8'sd1 - 8'(layers);
      end else begin
        walk_step_q     <= walk_step_q + 12'd1;
        walk_layer_q    <= 2'd1;
        walk_step_row_q <= walk_step_row_q + 14'sd2;
        walk_row_q      <= walk_step_row_q + 14'sd2;
        walk_tile_q     <= 6'd0;
        walk_column_q   <= 8'sd1 - 8'(layers);
        walk_ring_q     <= ring_add(walk_ring_q, 4'd2, ring_size);
      end
    end
  end

  assign schedule_active = walk_active_q;
  assign schedule_step   = walk_step_q;
  assign schedule_layer  = walk_layer_q;

  // Tile-store halves
  logic        fill_half_q;
  logic        issue_half_q;
  logic [1:0]  half_full_q;
  logic        rows_in;
  logic        start_now;
  logic        busy_q;

  assign rows_in   = (walk_layer_q != 2'd1) || (comp_cols_q == 7'd0) || (rows_ready_q >= rows_needed_q);
  assign start_now = walk_active_q && !walk_moved_q && band_inside_q && !busy_q && !half_full_q[fill_half_q] && rows_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q          <= 1'b0;
      transform_start <= 1'b0;
      fill_half_q     <= 1'b0;
      issue_half_q    <= 1'b0;
      half_full_q     <= 2'b00;
    end else begin
      transform_start <= start_now;
      if (start_now) begin
        busy_q <= 1'b1;
      end else if (transform_done) begin
        busy_q <= 1'b0;
      end
      if (transform_done) begin
        fill_half_q              <= !fill_half_q;
        half_full_q[fill_half_q] <= 1'b1;
      end
      if (tile_read_done) begin
        half_full_q[read_half] <= 1'b0;
      end
      if (bc_start) begin
        issue_half_q <= !issue_half_q;
      end
    end
  end

  assign ready      = half_full_q[issue_half_q];
  assign issue_half = issue_half_q;

  // Tile descriptor for the input transform
  logic [1:0]      window_row_pair;
  logic [3:0][1:0] window_offset;
  logic [3:0][3:0] window_ring;

  assign window_row_pair = (walk_layer_q == 2'd1) ? walk_ring_q[1:0] : 2'(walk_row_q - 14'sd1);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (walk_layer_q == 2'd1) begin
        window_offset[p]       = 2'(p) - walk_ring_q[1:0];
        window_ring[p]         = ring_add(walk_ring_q, {2'b0, window_offset[p]}, ring_size);
        transform_pair_slot[p] = ring_slot(window_ring[p][3:2], layers);
      end else begin
        window_offset[p]       = 2'd0;
        window_ring[p]         = 4'd0;
        transform_pair_slot[p] = walk_layer_q - 2'd1;
      end
    end
  end

  assign transform_half       = fill_half_q;
  assign transform_rows_valid = band_rows_valid_q;
  assign transform_first      = walk_tile_q == 6'd0;
  assign transform_column     = walk_column_q;
  assign transform_row_pair   = window_row_pair;
  assign transform_left       = comp_left_q;
  assign transform_cols       = comp_cols_q;

  // Tile tags by half, read by the output transform
  logic [1:0][1:0]  tag_layer_q;
  logic [1:0][13:0] tag_row_q;
  logic [1:0][6:0]  tag_column_q;

  always_ff @(posedge clk) begin
    if (transform_done) begin
      tag_layer_q[fill_half_q]  <= walk_layer_q;
      tag_row_q[fill_half_q]    <= walk_row_q;
      tag_column_q[fill_half_q] <= 7'(walk_column_q + 8'sd3);
    end
  end

  assign tile_layer  = tag_layer_q[read_half];
  assign tile_row    = $signed(tag_row_q[read_half]);
  assign tile_column = tag_column_q[read_half];

  // Input row releases, one pulse a cycle
  logic [1:0] release_count;
  logic [1:0] release_pending_q;

  assign release_count = (transform_done && (walk_layer_q == 2'd1) && last_tile) ? band_releases_q : 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_pending_q <= 2'd0;
    end else begin
      release_pending_q <= release_pending_q - 2'(release_pending_q != 2'd0) + release_count;
    end
  end

  assign row_free = release_pending_q != 2'd0;

  // Tiles received and not yet left
  logic [1:0] in_flight_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight_q <= 2'd0;
    end else begin
      in_flight_q <= in_flight_q + 2'(bc_start) - 2'(tile_left);
    end
  end

  assign idle = in_flight_q == 2'd0;

  // Assertions wait for a reset of eight cycles. A netlist that powers up at
  // random can pass up to four low cycles down the reset pipeline before the
  // real reset arrives, and the top's outputs are still garbage after them.
  logic [7:0] reset_history = 8'hff;
  logic       assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], reset_n};
  end

  always_ff @(posedge clk) begin
    if (reset_history == 8'h00) begin
      assertions_armed <= 1'b1;
    end
  end

  // The top issues only a transformed tile, and of the layer we expect
  assert property (@(posedge clk) disable iff (!assertions_armed || reset_n !== 1'b1) !bc_start || half_full_q[issue_half_q]);
  assert property (@(posedge clk) disable iff (!assertions_armed || reset_n !== 1'b1) !bc_start || (bc_layer == tag_layer_q[issue_half_q]));

endmodule
