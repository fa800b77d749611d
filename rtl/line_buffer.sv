// Line buffer: eight macros in four pairs, the slot arbiter and the input FIFO.
// Each pair serves its users in a fixed order: a transform read of all eight
// macros, then an output-transform write of one pixel, then the oldest input
// beat. The transform asks for a read only in a cycle after one with no beat
// waiting, so a read holds at most one beat. The choice is registered in
// front of the macros, so read data is seen two cycles after the request.
module line_buffer (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  read_valid,
  input  logic [3:0][7:0]       read_address,
  output logic [3:0][127:0]     read_data,
  input  logic                  write_valid,
  input  logic [1:0]            write_pair,
  input  logic [7:0]            write_address,
  input  logic [15:0][6:0]      write_channels,
  output logic                  write_grant,
  output logic                  beat_waiting,
  input  logic                  beat_valid,
  input  logic [127:0]          beat_data,
  input  logic [1:0]            beat_pair,
  input  logic [7:0]            beat_address,
  input  logic                  beat_last,
  input  logic                  beat_round,
  output logic                  row_written,
  output logic                  row_written_round
);

  // Input FIFO
  logic         fifo_not_empty;
  logic         fifo_pop;
  logic [139:0] fifo_head;

  input_fifo #(
    .Width (140)
  ) u_input_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (beat_valid),
    .push_data ({beat_round, beat_last, beat_pair, beat_address, beat_data}),
    .pop       (fifo_pop),
    .not_empty (fifo_not_empty),
    .head      (fifo_head)
  );

  logic         head_round;
  logic         head_last;
  logic [1:0]   head_pair;
  logic [7:0]   head_address;
  logic [127:0] head_data;

  assign {head_round, head_last, head_pair, head_address, head_data} = fifo_head;

  // Arbitration by pair: a transform read takes all pairs, and an input beat
  // waits only for a pixel write to its own pair
  assign write_grant       = write_valid && !read_valid;
  assign beat_waiting      = fifo_not_empty;
  assign fifo_pop          = fifo_not_empty && !read_valid && !(write_valid && (write_pair == head_pair));
  assign row_written       = fifo_pop && head_last;
  assign row_written_round = head_round;

  // Row pacing check: the top sends a partition's next row only after the
  // FIFO has had time to drain, so each row's first beat finds it empty
  logic row_open_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_open_q <= 1'b0;
    end else if (beat_valid) begin
      row_open_q <= !beat_last;
    end
  end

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

  assert property (@(posedge clk) disable iff (!assertions_armed || reset_n !== 1'b1) !(beat_valid && !row_open_q && (u_input_fifo.count_q != 4'd0)));

  // Macro input registers; a pixel and a beat can go to two pairs at once
  logic [3:0]       pair_enable_q;
  logic             macro_write_q;
  logic [3:0]       pair_takes_beat_q;
  logic [3:0][7:0]  pair_address_q;
  logic [15:0][6:0] pixel_channels_q;
  logic [127:0]     pixel_data;
  logic [127:0]     beat_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_enable_q <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_enable_q[p] <= read_valid
                         || (write_grant && (write_pair == 2'(p)))
                         || (fifo_pop && (head_pair == 2'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_write_q <= !read_valid;
    for (int p = 0; p < 4; p++) begin
      pair_takes_beat_q[p] <= !(write_valid && (write_pair == 2'(p)));
      if (read_valid) begin
        pair_address_q[p] <= read_address[p];
      end else if (write_valid && (write_pair == 2'(p))) begin
        pair_address_q[p] <= write_address;
      end else if (fifo_pop && (head_pair == 2'(p))) begin
        pair_address_q[p] <= head_address;
      end
    end
    if (write_grant) begin
      for (int c = 0; c < 16; c++) begin
        pixel_channels_q[c] <= write_channels[c];
      end
    end
    if (fifo_pop) begin
      beat_data_q <= head_data;
    end
  end

  // Layer pixels lie in 0 to 127, so their top bits are tied low
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      pixel_data[8*c +: 8] = {1'b0, pixel_channels_q[c]};
    end
  end

  // Macros, channels 0 to 7 in the even macro of a pair
  for (genvar p = 0; p < 4; p++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x64 u_sram (
        .clk        (clk),
        .enable     (pair_enable_q[p]),
        .write      (macro_write_q),
        .address    (pair_address_q[p]),
        .write_data (pair_takes_beat_q[p] ? beat_data_q[64*h +: 64] : pixel_data[64*h +: 64]),
        .read_data  (read_data[p][64*h +: 64])
      );
    end
  end

endmodule
