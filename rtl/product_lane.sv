// One product lane: operand registers, 10x8 signed multiply, 32-bit accumulate
module product_lane (
  input  logic               clk,
  input  logic               load_operands,
  input  logic signed [7:0]  weight,
  input  logic signed [9:0]  value,
  input  logic               load_product,
  input  logic               accumulate,
  input  logic               restart,
  output logic signed [31:0] accumulator
);

  logic signed [7:0]  weight_q;
  logic signed [9:0]  value_q;
  logic signed [17:0] product_q;
  logic signed [31:0] accumulator_q;

  // Operand registers
  always_ff @(posedge clk) begin
    if (load_operands) begin
      weight_q <= weight;
      value_q  <= value;
    end
  end

  // Product register
  always_ff @(posedge clk) begin
    if (load_product) begin
      product_q <= weight_q * value_q;
    end
  end

  // Accumulator, restarted at the first input channel
  always_ff @(posedge clk) begin
    if (accumulate) begin
      if (restart) begin
        accumulator_q <= 32'(product_q);
      end else begin
        accumulator_q <= accumulator_q + 32'(product_q);
      end
    end
  end

  assign accumulator = accumulator_q;

endmodule
