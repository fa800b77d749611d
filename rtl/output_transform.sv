// Output transform: Y = At M A of each output channel, bias and requantization.
// The 16 accumulators of channel k are captured in the one cycle they hold
// M[k], reduced to At M in the next, and the four pixels of Y plus bias go to
// the requantizer one a cycle. The bytes are collected into the 2x2 tile, which
// leaves as four pixels, to the next layer's line buffer or on out_*.
module output_transform (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [1:0]            layers,
  input  logic [15:0]           param,
  input  logic [3:0]            phase,
  input  logic                  phase_valid,
  input  logic [511:0]          accumulators,
  input  logic                  result_valid,
  input  logic [3:0]            result_channel,
  input  logic [1:0]            tile_layer,
  input  logic signed [13:0]    tile_row,
  input  logic [6:0]            tile_column,
  output logic                  write_valid,
  output logic [1:0]            write_pair,
  output logic [7:0]            write_address,
  output logic [15:0][6:0]      write_channels,
  input  logic                  write_grant,
  output logic                  out_valid,
  output logic [15:0][6:0]      out_channels,
  output logic                  tile_left,
  output logic [1:0]            write_layer,
  output logic signed [13:0]    write_row
);

  // Parameter record, assembled in c = 0 to 3 and held from c = 15, one
  // cycle behind the port register like the phase that places it
  logic [15:0] param_q;
  logic [15:0] bias_low_q;
  logic [15:0] bias_high_q;
  logic [15:0] scale_word_q;
  logic [5:0]  shift_word_q;
  logic [31:0] bias_q;
  logic [15:0] scale_q;
  logic [5:0]  shift_q;

  always_ff @(posedge clk) begin
    param_q <= param;
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      case (phase)
        4'd0:    bias_low_q   <= param_q;
        4'd1:    bias_high_q  <= param_q;
        4'd2:    scale_word_q <= param_q;
        4'd3:    shift_word_q <= param_q[5:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid && (phase == 4'd15)) begin
      bias_q  <= {bias_high_q, bias_low_q};
      scale_q <= scale_word_q;
      shift_q <= shift_word_q;
    end
  end

  // Accumulator capture
  logic [15:0][31:0] product_sum_q;
  logic              captured_q;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      product_sum_q <= accumulators;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      captured_q <= 1'b0;
    end else begin
      captured_q <= result_valid;
    end
  end

  // Row reduction At M
  logic [1:0][3:0][31:0] reduced_q;

  always_ff @(posedge clk) begin
    if (captured_q) begin
      for (int j = 0; j < 4; j++) begin
        reduced_q[0][j] <= product_sum_q[j] + product_sum_q[4 + j] + product_sum_q[8 + j];
        reduced_q[1][j] <= product_sum_q[4 + j] - product_sum_q[8 + j] - product_sum_q[12 + j];
      end
    end
  end

  // Column reduction and bias, pixel 2i + j in cycle 2i + j
  logic        pixel_active_q;
  logic [1:0]  pixel_index_q;
  logic [32:0] term_first;
  logic [32:0] term_middle;
  logic [32:0] term_last;
  logic [32:0] negate_carry;
  logic [3:0][32:0] reduced_row;
  logic [32:0] biased_q;
  logic        biased_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixel_active_q <= 1'b0;
      pixel_index_q  <= 2'd0;
      biased_valid_q <= 1'b0;
    end else begin
      biased_valid_q <= pixel_active_q;
      if (captured_q) begin
        pixel_active_q <= 1'b1;
        pixel_index_q  <= 2'd0;
      end else if (pixel_active_q) begin
        pixel_active_q <= pixel_index_q != 2'd3;
        pixel_index_q  <= pixel_index_q + 2'd1;
      end
    end
  end

  // Y[i][0] adds columns 0 to 2 and Y[i][1] takes column 1 less columns 2
  // and 3; the negations are done as inversions with a carry of two.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      reduced_row[j] = 33'($signed(reduced_q[pixel_index_q[1]][j]));
    end
    term_middle = reduced_row[1];
    if (pixel_index_q[0]) begin
      term_first   = ~reduced_row[2];
      term_last    = ~reduced_row[3];
      negate_carry = 33'd2;
    end else begin
      term_first   = reduced_row[0];
      term_last    = reduced_row[2];
      negate_carry = 33'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_active_q) begin
      biased_q <= term_first + term_middle + term_last + 33'($signed(bias_q)) + negate_carry;
    end
  end

  // Scale, round, ReLU and saturation
  logic       byte_valid;
  logic [6:0] byte_value;

  requantizer u_requantizer (
    .clk       (clk),
    .reset_n   (reset_n),
    .valid_in  (biased_valid_q),
    .value     (biased_q),
    .scale     (scale_q),
    .shift     (shift_q),
    .valid_out (byte_valid),
    .result    (byte_value)
  );

  // Tile collection, channel k of pixel i; ReLU keeps every sign bit clear
  logic [3:0][15:0][6:0] tile_pixel_q;
  logic [5:0]            byte_count_q;
  logic [1:0]            collect_layer_q;
  logic signed [13:0]    collect_row_q;
  logic [6:0]            collect_column_q;

  always_ff @(posedge clk) begin
    if (byte_valid) begin
      tile_pixel_q[byte_count_q[1:0]][byte_count_q[5:2]] <= byte_value;
    end
    if (result_valid && (result_channel == 4'd0)) begin
      collect_layer_q  <= tile_layer;
      collect_row_q    <= tile_row;
      collect_column_q <= tile_column;
    end
  end

  // Tile write-out
  logic               leaving_q;
  logic [1:0]         leave_index_q;
  logic [1:0]         leave_layer_q;
  logic signed [13:0] leave_row_q;
  logic [6:0]         leave_column_q;
  logic               to_output;
  logic               pixel_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      byte_count_q  <= 6'd0;
      leaving_q     <= 1'b0;
      leave_index_q <= 2'd0;
    end else begin
      if (byte_valid) begin
        byte_count_q <= byte_count_q + 6'd1;
      end
      if (byte_valid && (byte_count_q == 6'd63)) begin
        leaving_q     <= 1'b1;
        leave_index_q <= 2'd0;
      end else if (pixel_done) begin
        leaving_q     <= leave_index_q != 2'd3;
        leave_index_q <= leave_index_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (byte_valid && (byte_count_q == 6'd63)) begin
      leave_layer_q  <= collect_layer_q;
      leave_row_q    <= collect_row_q;
      leave_column_q <= collect_column_q;
    end
  end

  assign to_output  = leave_layer_q == layers;
  assign pixel_done = leaving_q && (to_output || write_grant);
  assign tile_left  = pixel_done && (leave_index_q == 2'd3);

  // Pixel (r + i, x + j) of layer l goes to pair (r + i) mod 4 of slot l
  assign write_valid    = leaving_q && !to_output;
  assign write_row      = leave_row_q + 14'(leave_index_q[1]);
  assign write_pair     = write_row[1:0];
  assign write_address  = 8'(70 * leave_layer_q) + {1'b0, leave_column_q} + 8'(leave_index_q[0]);
  assign write_channels = tile_pixel_q[leave_index_q];
  assign write_layer    = leave_layer_q;
  assign out_valid      = leaving_q && to_output;
  assign out_channels   = tile_pixel_q[leave_index_q];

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

  // The next tile's bytes must not arrive before the last pixel has left
  assert property (@(posedge clk) disable iff (!assertions_armed || reset_n !== 1'b1) !(byte_valid && leaving_q));

endmodule
