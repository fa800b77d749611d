// Requantizer: scale, round half up, ReLU and saturation of one value a cycle.
// The product is formed in two halves and summed in the next stage, and the
// rounding has a stage of its own ahead of the shift and the clamp. The result
// leaves four cycles after the value enters.
module requantizer (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               valid_in,
  input  logic signed [32:0] value,
  input  logic [15:0]        scale,
  input  logic [5:0]         shift,
  output logic               valid_out,
  output logic [6:0]         result
);

  // Shifts of 49 and more give zero for any value, so they are clamped to 49
  // to keep the rounding sum inside 50 bits.
  localparam logic [5:0] MaxShift = 6'd49;

  logic [3:0] valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= {valid_q[2:0], valid_in};
    end
  end

  // Partial products
  logic signed [41:0] product_low_q;
  logic signed [41:0] product_high_q;
  logic [5:0]         shift_product_q;

  always_ff @(posedge clk) begin
    product_low_q   <= value * $signed({1'b0, scale[7:0]});
    product_high_q  <= value * $signed({1'b0, scale[15:8]});
    shift_product_q <= (shift > MaxShift) ? MaxShift : shift;
  end

  // Scaled value s
  logic signed [49:0] scaled_q;
  logic [5:0]         shift_scaled_q;

  always_ff @(posedge clk) begin
    scaled_q       <= 50'(product_low_q) + (50'(product_high_q) <<< 8);
    shift_scaled_q <= shift_product_q;
  end

  // Round half up
  logic signed [49:0] rounded_q;
  logic [5:0]         shift_rounded_q;
  logic [49:0]        half;

  always_comb begin
    half = 50'd0;
    if (shift_scaled_q != 6'd0) begin
      half[shift_scaled_q - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rounded_q       <= scaled_q + $signed(half);
    shift_rounded_q <= shift_scaled_q;
  end

  // Shift, ReLU and saturation to 0..127. The sign and the overflow are taken
  // from the rounded value directly, beside the shift of the seven low bits.
  logic [49:0] overflow_mask;
  logic [6:0]  low_bits;

  always_comb begin
    for (int i = 0; i < 50; i++) begin
      overflow_mask[i] = i >= int'(shift_rounded_q) + 7;
    end
  end

  assign low_bits = 7'(rounded_q >>> shift_rounded_q);

  always_ff @(posedge clk) begin
    if (rounded_q[49]) begin
      result <= 7'd0;
    end else if ((rounded_q & overflow_mask) != 50'd0) begin
      result <= 7'd127;
    end else begin
      result <= low_bits;
    end
  end

  assign valid_out = valid_q[3];

endmodule
