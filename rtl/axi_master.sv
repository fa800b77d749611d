// AXI4 master of the engine. Reads fetch a queued group's weights into its
// bank and the running group's input rows, which go beat by beat to the
// partitions; every read burst leaves a tag in a four-entry queue, and the
// in-order R beats are steered by the tag at its head. Writes walk the last
// layer's tiles in issue order and send each tile as two 2-beat bursts, one
// per row, or drop it when it lies past the frame's right edge.
module axi_master (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI4 read
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4 write
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // weight loads
  input  logic         load_start,
  input  logic         load_bank,
  input  logic [31:0]  load_address,
  input  logic [1:0]   load_layers,
  output logic         load_done,

  // input rows
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [35:0]  row_address,
  input  logic [11:0]  row_first,
  input  logic [6:0]   row_beats,
  input  logic [1:0]   row_partition,
  input  logic         row_slot,
  output logic         input_idle,

  // input beats to the partitions
  output logic [3:0]   beat_valid,
  output logic [127:0] beat_data,

  // weight store fill
  output logic         weight_write_valid,
  output logic         weight_write_bank,
  output logic [1:0]   weight_write_macro,
  output logic [7:0]   weight_write_address,
  output logic [127:0] weight_write_data,

  // output tiles
  input  logic         write_start,
  input  logic [34:0]  write_address,
  input  logic [12:0]  write_width,
  input  logic [11:0]  write_bands,
  output logic         write_idle,
  input  logic [3:0]   tile_beat_valid,
  input  logic [127:0] tile_beat_data [4],
  output logic [3:0]   fifo_pop,

  // error responses
  output logic         read_error,
  output logic         read_error_slot,
  output logic         write_error
);

  // R and B port registers; R and B are never throttled
  logic         r_valid;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         b_valid;
  logic [1:0]   b_resp;

  assign m_axi_rready = rst_n;
  assign m_axi_bready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= m_axi_rvalid;
      b_valid <= m_axi_bvalid;
    end
  end

  // data registers load every cycle, so that rvalid does not fan out to them
  always_ff @(posedge clk) begin
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
    r_last <= m_axi_rlast;
    b_resp <= m_axi_bresp;
  end

  // AR channel
  logic        ar_push;
  logic        ar_ready;
  logic [35:0] ar_word;
  logic [7:0]  ar_length;
  logic        ar_out_valid;
  logic [43:0] ar_out;

  skid_buffer #(
    .WIDTH      (44),
    .RESET_DATA (1'b1)
  ) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ar_push),
    .in_ready  (ar_ready),
    .in_data   ({ar_word, ar_length}),
    .out_valid (ar_out_valid),
    .out_ready (m_axi_arready),
    .out_data  (ar_out)
  );

  // valid outputs drop as soon as the reset asserts
  assign m_axi_arvalid = ar_out_valid && rst_n;
  assign m_axi_araddr = {ar_out[43:8], 4'd0};
  assign m_axi_arlen = ar_out[7:0];

  // read tags
  typedef struct packed {
    logic       input_row;
    logic       slot;
    logic [1:0] target;
    logic [7:0] word;
  } read_tag_t;

  read_tag_t  tags [4];
  read_tag_t  push_tag;
  read_tag_t  head;
  logic [1:0] tag_write;
  logic [1:0] tag_read;
  logic [2:0] tag_count;
  logic       tag_pop;
  logic       tag_room;
  logic       beat;
  logic [3:0] beat_count;
  logic [2:0] input_inflight;
  logic [2:0] weight_inflight;

  assign head = tags[tag_read];
  assign tag_room = tag_count != 3'd4;
  assign beat = r_valid && tag_count != 3'd0;
  assign tag_pop = beat && r_last;

  always_ff @(posedge clk) begin
    if (ar_push) begin
      tags[tag_write] <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
      beat_count <= '0;
      input_inflight <= '0;
      weight_inflight <= '0;
    end else begin
      if (ar_push) begin
        tag_write <= tag_write + 2'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 2'd1;
      end
      tag_count <= tag_count + {2'd0, ar_push} - {2'd0, tag_pop};
      input_inflight <= input_inflight + {2'd0, ar_push && push_tag.input_row} - {2'd0, tag_pop && head.input_row};
      weight_inflight <= weight_inflight + {2'd0, ar_push && !push_tag.input_row} - {2'd0, tag_pop && !head.input_row};
      if (tag_pop) begin
        beat_count <= '0;
      end else if (beat) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  // R beats to the weight store or a partition
  for (genvar p = 0; p < 4; p++) begin : gen_beat
    assign beat_valid[p] = beat && head.input_row && head.target == 2'(p);
  end

  assign beat_data = r_data;
  assign read_error = beat && r_resp != 2'b00;
  assign read_error_slot = head.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_write_valid <= 1'b0;
    end else begin
      weight_write_valid <= beat && !head.input_row;
    end
  end

  // bursts start on a multiple of their length, so the beat count ORs in
  always_ff @(posedge clk) begin
    if (beat) begin
      weight_write_bank <= head.slot;
      weight_write_macro <= head.target;
      weight_write_address <= head.word | {4'd0, beat_count};
    end
  end

  always_ff @(posedge data_clk) begin
    weight_write_data <= r_data;
  end

  // weight loader: 16-beat bursts of layer weights, then 8-beat parameter bursts
  logic        load_active;
  logic        load_issued;
  logic        load_params;
  logic        load_slot;
  logic [1:0]  load_count;
  logic [5:0]  load_burst;
  logic [1:0]  param_index;
  logic [35:0] weight_word;
  logic [31:0] load_page;
  logic [31:0] param_block;
  logic        weight_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_issued <= 1'b0;
      load_params <= 1'b0;
      load_done <= 1'b0;
    end else begin
      load_done <= 1'b0;
      if (load_start) begin
        load_active <= 1'b1;
        load_issued <= 1'b0;
        load_params <= 1'b0;
      end else if (weight_push) begin
        if (!load_params && load_burst == {load_count, 4'd0} - 6'd1) begin
          load_params <= 1'b1;
        end
        if (load_params && param_index == load_count - 2'd1) begin
          load_issued <= 1'b1;
        end
      end else if (load_active && load_issued && weight_inflight == 3'd0 && !weight_write_valid && !load_done) begin
        load_active <= 1'b0;
        load_done <= 1'b1;
      end
    end
  end

  // the weight block's parameters sit 12 KB above its base; the sum is ready
  // long before the first parameter burst
  always_ff @(posedge clk) begin
    param_block <= load_page + 32'd48;
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_slot <= load_bank;
      load_count <= load_layers;
      load_burst <= '0;
      param_index <= '0;
      weight_word <= {load_address, 4'd0};
      load_page <= load_address;
    end else if (weight_push) begin
      if (!load_params) begin
        load_burst <= load_burst + 6'd1;
        if (load_burst == {load_count, 4'd0} - 6'd1) begin
          weight_word <= {param_block, 4'd0};
        end else begin
          weight_word <= weight_word + 36'd16;
        end
      end else begin
        param_index <= param_index + 2'd1;
        weight_word <= weight_word + 36'd8;
      end
    end
  end

  // input row fetch: split at 4 KB boundaries
  typedef enum logic [2:0] {
    A_IDLE,
    A_ADD,
    A_SPLIT,
    A_FIRST,
    A_SECOND
  } read_state_t;

  read_state_t read_state;
  logic [35:0] row_base;
  logic [11:0] row_offset;
  logic [35:0] row_word;
  logic [6:0]  row_length;
  logic [1:0]  row_target;
  logic        row_group;
  logic [8:0]  page_room;
  logic [6:0]  first_length;
  logic [6:0]  second_length;
  logic [35:0] second_word;
  logic        row_push;

  // A partition's next row is fetched only once every beat of its last row
  // has arrived and RowGap cycles have passed. Its input FIFO then drains
  // between rows, and with one row at a time it holds at most five beats.
  localparam int RowGap = 16;

  logic [3:0][1:0] row_bursts;
  logic [3:0][4:0] row_gap_count;
  logic [3:0]      row_quiet;

  for (genvar p = 0; p < 4; p++) begin : gen_row_pace
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_bursts[p] <= '0;
        row_gap_count[p] <= '0;
      end else begin
        row_bursts[p] <= row_bursts[p] + {1'b0, row_push && row_target == 2'(p)}
                       - {1'b0, tag_pop && head.input_row && head.target == 2'(p)};
        if (beat_valid[p]) begin
          row_gap_count[p] <= 5'(RowGap);
        end else if (row_gap_count[p] != '0) begin
          row_gap_count[p] <= row_gap_count[p] - 5'd1;
        end
      end
    end

    assign row_quiet[p] = row_bursts[p] == '0 && row_gap_count[p] == '0;
  end

  assign row_ready = read_state == A_IDLE && row_quiet[row_partition];
  assign page_room = 9'd256 - {1'b0, row_word[7:0]};
  assign weight_push = read_state == A_IDLE && !(row_valid && row_ready) && load_active && !load_issued && ar_ready && tag_room;
  assign row_push = (read_state == A_FIRST || read_state == A_SECOND) && ar_ready && tag_room;
  assign ar_push = weight_push || row_push;

  always_comb begin
    push_tag = '0;
    ar_word = weight_word;
    ar_length = load_params ? 8'd7 : 8'd15;
    if (read_state == A_FIRST) begin
      ar_word = row_word;
      ar_length = {1'b0, first_length} - 8'd1;
    end else if (read_state == A_SECOND) begin
      ar_word = second_word;
      ar_length = {1'b0, second_length} - 8'd1;
    end
    if (read_state == A_FIRST || read_state == A_SECOND) begin
      push_tag.input_row = 1'b1;
      push_tag.slot = row_group;
      push_tag.target = row_target;
    end else if (load_params) begin
      push_tag.slot = load_slot;
      push_tag.target = 2'd3;
      push_tag.word = {3'd0, param_index, 3'd0};
    end else begin
      push_tag.slot = load_slot;
      push_tag.target = load_burst[5:4];
      push_tag.word = {load_burst[3:0], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= A_IDLE;
    end else begin
      case (read_state)
        A_IDLE: begin
          if (row_valid && row_ready) begin
            read_state <= A_ADD;
          end
        end
        A_ADD: read_state <= A_SPLIT;
        A_SPLIT: read_state <= A_FIRST;
        A_FIRST: begin
          if (row_push) begin
            read_state <= (second_length != 7'd0) ? A_SECOND : A_IDLE;
          end
        end
        A_SECOND: begin
          if (row_push) begin
            read_state <= A_IDLE;
          end
        end
        default: read_state <= A_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid && row_ready) begin
      row_base <= row_address;
      row_offset <= row_first;
      row_length <= row_beats;
      row_target <= row_partition;
      row_group <= row_slot;
    end
    if (read_state == A_ADD) begin
      row_word <= row_base + {24'd0, row_offset};
    end
    if (read_state == A_SPLIT) begin
      second_word <= {row_word[35:8] + 28'd1, 8'd0};
      if ({2'd0, row_length} > page_room) begin
        first_length <= page_room[6:0];
        second_length <= row_length - page_room[6:0];
      end else begin
        first_length <= row_length;
        second_length <= 7'd0;
      end
    end
  end

  assign input_idle = read_state == A_IDLE && input_inflight == 3'd0;

  // output FIFOs
  logic [127:0] fifo_data [4];
  logic [3:0]   fifo_count [4];

  for (genvar p = 0; p < 4; p++) begin : gen_fifo
    output_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (tile_beat_valid[p]),
      .write_data  (tile_beat_data[p]),
      .read        (fifo_pop[p]),
      .read_data   (fifo_data[p]),
      .count       (fifo_count[p])
    );
  end

  // AW and W channels
  logic        aw_push;
  logic        aw_ready;
  logic        aw_out_valid;
  logic [43:0] aw_out;
  logic        w_push;
  logic        w_ready;
  logic        w_out_valid;
  logic        w_last;
  logic [35:0] aw_word;

  skid_buffer #(
    .WIDTH      (44),
    .RESET_DATA (1'b1)
  ) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_push),
    .in_ready  (aw_ready),
    .in_data   ({aw_word, 8'd1}),
    .out_valid (aw_out_valid),
    .out_ready (m_axi_awready),
    .out_data  (aw_out)
  );

  assign m_axi_awvalid = aw_out_valid && rst_n;
  assign m_axi_awaddr = {aw_out[43:8], 4'd0};
  assign m_axi_awlen = aw_out[7:0];

  logic [1:0] walk_part;

  skid_buffer #(
    .WIDTH (129)
  ) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_push),
    .in_ready  (w_ready),
    .in_data   ({w_last, fifo_data[walk_part]}),
    .out_valid (w_out_valid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wlast, m_axi_wdata})
  );

  assign m_axi_wvalid = w_out_valid && rst_n;

  // output walk: rounds, last-layer bands, tiles, partitions
  typedef enum logic [2:0] {
    W_IDLE,
    W_TILE,
    W_ADDRESS,
    W_AW,
    W_BEAT0,
    W_BEAT1,
    W_DROP,
    W_NEXT
  } write_state_t;

  write_state_t write_state;
  logic [3:0]   walk_round;
  logic [4:0]   walk_rounds_left;
  logic [11:0]  walk_bands_left;
  logic [4:0]   walk_tile;
  logic [11:0]  walk_column;
  logic         walk_in_frame;
  logic         second_row;
  logic [1:0]   drop_count;
  logic [35:0]  band_word;
  logic [12:0]  walk_width;
  logic [35:0]  next_row_word;
  logic [3:0]   write_outstanding;
  logic         walk_flush;
  logic         pop;

  assign walk_column = {walk_round, walk_part, walk_tile, 1'b0};
  assign walk_in_frame = {1'b0, walk_column} < walk_width;

  assign aw_push = write_state == W_AW && aw_ready && write_outstanding != 4'd8;
  assign w_push = (write_state == W_BEAT0 || write_state == W_BEAT1) && w_ready;
  assign w_last = write_state == W_BEAT1;
  assign pop = w_push || write_state == W_DROP;

  for (genvar p = 0; p < 4; p++) begin : gen_pop
    assign fifo_pop[p] = pop && walk_part == 2'(p);
  end

  assign write_error = b_valid && b_resp != 2'b00;
  assign write_idle = write_state == W_IDLE;

  always_ff @(posedge clk) begin
    if (write_state == W_AW) begin
      next_row_word <= aw_word + {23'd0, walk_width};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_outstanding <= '0;
    end else begin
      write_outstanding <= write_outstanding + {3'd0, aw_push} - {3'd0, b_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= W_IDLE;
      walk_round <= '0;
      walk_rounds_left <= '0;
      walk_bands_left <= '0;
      walk_tile <= '0;
      walk_part <= '0;
      walk_flush <= 1'b0;
      second_row <= 1'b0;
      drop_count <= '0;
      band_word <= '0;
      walk_width <= '0;
      aw_word <= '0;
    end else begin
      case (write_state)
        W_IDLE: begin
          if (write_start) begin
            walk_round <= '0;
            walk_rounds_left <= 5'((write_width + 13'd255) >> 8) - 5'd1;
            walk_width <= write_width;
            walk_bands_left <= write_bands - 12'd1;
            walk_tile <= '0;
            walk_part <= '0;
            walk_flush <= 1'b0;
            band_word <= {write_address, 1'b0};
            write_state <= W_TILE;
          end
        end

        // the last tile leaves only once every write has its response
        W_TILE: begin
          if (walk_flush) begin
            if (write_outstanding == 4'd0 && !aw_out_valid && !w_out_valid) begin
              write_state <= W_IDLE;
            end
          end else if (fifo_count[walk_part] >= 4'd4) begin
            second_row <= 1'b0;
            drop_count <= '0;
            write_state <= walk_in_frame ? W_ADDRESS : W_DROP;
          end
        end

        W_ADDRESS: begin
          if (second_row) begin
            aw_word <= next_row_word;
          end else begin
            aw_word <= band_word + {24'd0, walk_column};
          end
          write_state <= W_AW;
        end

        W_AW: begin
          if (aw_push) begin
            write_state <= W_BEAT0;
          end
        end

        W_BEAT0: begin
          if (w_push) begin
            write_state <= W_BEAT1;
          end
        end

        W_BEAT1: begin
          if (w_push) begin
            second_row <= 1'b1;
            write_state <= second_row ? W_NEXT : W_ADDRESS;
          end
        end

        W_DROP: begin
          drop_count <= drop_count + 2'd1;
          if (drop_count == 2'd3) begin
            write_state <= W_NEXT;
          end
        end

        W_NEXT: begin
          write_state <= W_TILE;
          walk_part <= walk_part + 2'd1;
          if (walk_part == 2'd3) begin
            walk_tile <= walk_tile + 5'd1;
            if (walk_tile == 5'd31) begin
              if (walk_bands_left != 12'd0) begin
                walk_bands_left <= walk_bands_left - 12'd1;
                band_word <= band_word + {22'd0, walk_width, 1'b0};
              end else if (walk_rounds_left != 5'd0) begin
                walk_rounds_left <= walk_rounds_left - 5'd1;
                walk_round <= walk_round + 4'd1;
                walk_bands_left <= write_bands - 12'd1;
                band_word <= {write_address, 1'b0};
              end else begin
                walk_flush <= 1'b1;
              end
            end
          end
        end

        default: write_state <= W_IDLE;
      endcase
    end
  end

endmodule
