// Partner registers beside one partition's pins, except the broadcast
module partition_port (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst_n,

  // from the top's logic
  input  logic         clk_en_request,
  input  logic [1:0]   layers,
  input  logic [12:0]  height,
  input  logic         load,
  input  logic         first,
  input  logic         left,
  input  logic [6:0]   cols,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,

  // to the top's logic
  output logic         ready,
  output logic         row_free,
  output logic         idle,
  output logic         tile_beat_valid,
  output logic [127:0] tile_beat_data,

  // partition pins
  output logic         part_clk_en,
  output logic [1:0]   cfg_layers,
  output logic [12:0]  cfg_height,
  output logic         cfg_load,
  output logic         cfg_first,
  output logic         cfg_left,
  output logic [6:0]   cfg_cols,
  output logic         in_valid,
  output logic [127:0] in_data,
  input  logic         st_ready,
  input  logic         st_row_free,
  input  logic         st_idle,
  input  logic         out_valid,
  input  logic [127:0] out_data
);

  // clock enable is forced high through reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_clk_en <= 1'b1;
    end else begin
      part_clk_en <= clk_en_request;
    end
  end

  // settings and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_layers <= '0;
      cfg_height <= '0;
      cfg_load <= 1'b0;
      cfg_first <= 1'b0;
      cfg_left <= 1'b0;
      cfg_cols <= '0;
      in_valid <= 1'b0;
      ready <= 1'b0;
      row_free <= 1'b0;
      idle <= 1'b0;
      tile_beat_valid <= 1'b0;
    end else begin
      cfg_layers <= layers;
      cfg_height <= height;
      cfg_load <= load;
      cfg_first <= first;
      cfg_left <= left;
      cfg_cols <= cols;
      in_valid <= beat_valid;
      ready <= st_ready;
      row_free <= st_row_free;
      idle <= st_idle;
      tile_beat_valid <= out_valid;
    end
  end

  // pixel data
  always_ff @(posedge data_clk) begin
    if (beat_valid) begin
      in_data <= beat_data;
    end
  end

  always_ff @(posedge data_clk) begin
    tile_beat_data <= out_data;
  end

endmodule
