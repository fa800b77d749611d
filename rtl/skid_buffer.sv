// Register slice with a skid entry: valid and data leave from flops, and the
// ready that comes in drives only flops
module skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_free;

  assign in_ready = !skid_valid;
  assign accept = in_valid && !skid_valid;
  assign out_free = !out_valid || out_ready;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (RESET_DATA && !rst_n) begin
      out_data <= '0;
    end else if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // loaded on every accepted beat, so that the port's ready does not reach it
  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= in_data;
    end
  end

endmodule
