// Product lanes: lane p multiplies U[k][c][p] by V[c][p] and sums over c.
// The weight word passes a lane-group register beside each group of four
// lanes, and the tile store is read in the same cycle as that register loads,
// so both operands reach the lanes two cycles after the port register. A tile
// is 256 cycles of k outside and c inside, and M[k] sits in the accumulators
// for one cycle, marked by result_valid.
module product_lanes #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  bc_valid,
  input  logic                  bc_start,
  input  logic [8*LANES-1:0]    bc_weight,
  input  logic                  issue_half,
  output logic                  read_enable,
  output logic [4:0]            read_address,
  input  logic [10*LANES-1:0]   read_data,
  output logic                  read_half,
  output logic                  tile_read_done,
  output logic [3:0]            phase,
  output logic                  phase_valid,
  output logic [32*LANES-1:0]   accumulators,
  output logic                  result_valid,
  output logic [3:0]            result_channel
);

  localparam int Groups = LANES / 4;

  // Only 16 lanes are built; any other count stops elaboration here
  if (LANES != 16) begin : g_unsupported_lanes
    product_lanes_need_sixteen_lanes u_stop ();
  end

  // Position 16k + c within the tile
  logic [7:0] count_q;
  logic [7:0] position;
  logic       read_half_q;

  assign position = bc_start ? 8'd0 : count_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q     <= 8'd0;
      read_half_q <= 1'b0;
    end else begin
      if (bc_start) begin
        count_q <= 8'd1;
      end else if (bc_valid) begin
        count_q <= count_q + 8'd1;
      end
      if (bc_start) begin
        read_half_q <= issue_half;
      end
    end
  end

  // Tile-store read, one row V[c] a cycle
  assign read_enable    = bc_valid;
  assign read_address   = {bc_start ? issue_half : read_half_q, position[3:0]};
  assign read_half      = read_half_q;
  assign tile_read_done = bc_valid && (position == 8'd255);

  // Parameter phase, one cycle behind the port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    phase <= position[3:0];
  end

  // Lane-group registers and their control
  logic [Groups-1:0][31:0] group_weight_q;
  logic [Groups-1:0]       group_valid_q;
  logic [Groups-1:0]       group_restart_q;
  logic [Groups-1:0]       operand_valid_q;
  logic [Groups-1:0]       operand_restart_q;
  logic [Groups-1:0]       product_valid_q;
  logic [Groups-1:0]       product_restart_q;

  for (genvar g = 0; g < Groups; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        group_valid_q[g]   <= 1'b0;
        operand_valid_q[g] <= 1'b0;
        product_valid_q[g] <= 1'b0;
      end else begin
        group_valid_q[g]   <= bc_valid;
        operand_valid_q[g] <= group_valid_q[g];
        product_valid_q[g] <= operand_valid_q[g];
      end
    end

    always_ff @(posedge clk) begin
      if (bc_valid) begin
        group_weight_q[g] <= bc_weight[32*g +: 32];
      end
      group_restart_q[g]   <= position[3:0] == 4'd0;
      operand_restart_q[g] <= group_restart_q[g];
      product_restart_q[g] <= operand_restart_q[g];
    end

    for (genvar i = 0; i < 4; i++) begin : g_lane
      product_lane u_lane (
        .clk           (clk),
        .load_operands (group_valid_q[g]),
        .weight        (group_weight_q[g][8*i +: 8]),
        .value         (read_data[10*(4*g+i) +: 10]),
        .load_product  (operand_valid_q[g]),
        .accumulate    (product_valid_q[g]),
        .restart       (product_restart_q[g]),
        .accumulator   (accumulators[32*(4*g+i) +: 32])
      );
    end
  end

  // M[k] is complete four cycles after the weight of c = 15 leaves the port
  logic [3:0]      result_pending_q;
  logic [3:0][3:0] result_channel_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_pending_q <= 4'd0;
    end else begin
      result_pending_q <= {result_pending_q[2:0], bc_valid && (position[3:0] == 4'd15)};
    end
  end

  always_ff @(posedge clk) begin
    result_channel_q <= {result_channel_q[2:0], position[7:4]};
  end

  assign result_valid   = result_pending_q[3];
  assign result_channel = result_channel_q[3];

endmodule
