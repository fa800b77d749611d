// Weight and parameter broadcast from the weight store to the four partitions.
// The macro output is selected into the spine read register between the banks,
// then copied into one register set beside each partition's pins. Tags follow
// the same stages on the free clock so that they stay clean after reset, while
// the data stages run on the gated clock and need no reset.
module broadcast (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst_n,

  // issue, aligned with the weight address
  input  logic         issue_valid,
  input  logic         issue_start,
  input  logic [1:0]   issue_layer,
  input  logic         issue_round,
  input  logic         issue_bank,
  input  logic         issue_odd_channel,
  input  logic [1:0]   issue_param_part,

  input  logic [127:0] read_data [8],

  output logic         data_enable,

  // partition pins
  output logic [3:0]   bc_valid,
  output logic [3:0]   bc_start,
  output logic [1:0]   bc_layer [4],
  output logic [3:0]   bc_round,
  output logic [127:0] bc_weight [4],
  output logic [15:0]  bc_param [4]
);

  // stage 1: macro output
  logic       valid_1;
  logic       start_1;
  logic [1:0] layer_1;
  logic       round_1;
  logic [5:0] layer_select_1;
  logic       param_bank_1;
  logic [2:0] param_slice_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      start_1 <= 1'b0;
      layer_1 <= '0;
      round_1 <= 1'b0;
    end else begin
      valid_1 <= issue_valid;
      start_1 <= issue_start;
      layer_1 <= issue_layer;
      round_1 <= issue_round;
    end
  end

  for (genvar i = 0; i < 6; i++) begin : gen_select
    localparam logic BANK = (i >= 3);
    localparam logic [1:0] LAYER = 2'(i % 3 + 1);

    always_ff @(posedge clk) begin
      layer_select_1[i] <= issue_bank == BANK && issue_layer == LAYER;
    end
  end

  always_ff @(posedge clk) begin
    param_bank_1 <= issue_bank;
    param_slice_1 <= {issue_odd_channel, issue_param_part};
  end

  // stage 2: spine read register
  logic         valid_2;
  logic         start_2;
  logic [1:0]   layer_2;
  logic         round_2;
  logic [127:0] weight_select;
  logic [127:0] param_word;
  logic [15:0]  param_select;
  logic [127:0] weight_2;
  logic [15:0]  param_2;

  always_comb begin
    weight_select = '0;
    for (int i = 0; i < 6; i++) begin
      weight_select = weight_select | (read_data[i / 3 * 4 + i % 3] & {128{layer_select_1[i]}});
    end
  end

  assign param_word = param_bank_1 ? read_data[7] : read_data[3];
  assign param_select = param_word[16 * param_slice_1 +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      start_2 <= 1'b0;
      layer_2 <= '0;
      round_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      start_2 <= start_1;
      layer_2 <= layer_1;
      round_2 <= round_1;
    end
  end

  always_ff @(posedge data_clk) begin
    weight_2 <= weight_select;
    param_2 <= param_select;
  end

  // the data stages clock only while a weight is in them
  assign data_enable = valid_1 || valid_2;

  // stage 3: per-partition copies
  for (genvar p = 0; p < 4; p++) begin : gen_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bc_valid[p] <= 1'b0;
        bc_start[p] <= 1'b0;
        bc_layer[p] <= '0;
        bc_round[p] <= 1'b0;
      end else begin
        bc_valid[p] <= valid_2;
        bc_start[p] <= start_2;
        bc_layer[p] <= layer_2;
        bc_round[p] <= round_2;
      end
    end

    always_ff @(posedge data_clk) begin
      bc_weight[p] <= weight_2;
      bc_param[p] <= param_2;
    end
  end

endmodule
