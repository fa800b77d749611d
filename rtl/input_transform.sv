// Input transform: V = Bt d B for one tile, written into the free tile-store half.
// It reads the new window columns from all four line-buffer pairs, one column a
// cycle, and shifts them into a 4x4 window of 16-channel pixels, so the two
// columns the next tile shares stay in place. Then it rotates the window by one
// channel a cycle and writes V[c] for c = 0 to 15.
module input_transform (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  start,
  input  logic                  half,
  input  logic                  first,
  input  logic signed [7:0]     column,
  input  logic [3:0]            rows_valid,
  input  logic [1:0]            row_pair,
  input  logic [3:0][1:0]       pair_slot,
  input  logic                  left,
  input  logic [6:0]            cols,
  input  logic                  beat_waiting,
  output logic                  read_valid,
  output logic [3:0][7:0]       read_address,
  input  logic [3:0][127:0]     read_data,
  output logic                  store_write,
  output logic [4:0]            store_address,
  output logic [159:0]          store_data,
  output logic                  done
);

  typedef enum logic [1:0] {
    Idle,
    Read,
    Drain,
    Emit
  } state_t;

  state_t state_q;

  // Tile settings
  logic                half_q;
  logic [3:0]          rows_valid_q;
  logic [1:0]          row_pair_q;
  logic [3:0][1:0]     pair_slot_q;
  logic                left_q;
  logic [6:0]          cols_q;
  logic signed [7:0]   read_column_q;
  logic [1:0]          reads_left_q;
  logic [3:0]          channel_q;

  always_ff @(posedge clk) begin
    if (start) begin
      half_q       <= half;
      rows_valid_q <= rows_valid;
      row_pair_q   <= row_pair;
      pair_slot_q  <= pair_slot;
      left_q       <= left;
      cols_q       <= cols;
    end
  end

  // Column reads: x-1 to x+2 for a band's first tile, else x+1 and x+2.
  // A read waits while an input beat waits, because the beat has no ready
  // and its FIFO must not fill.
  logic       read_now;
  logic       column_inside;
  logic [2:0] column_valid_q;
  logic [1:0] read_returning_q;
  logic [7:0] column_index;

  // A partition without a strip reads zero everywhere, its halo columns included
  assign column_inside = (cols_q != 7'd0) && !(left_q && read_column_q < 0) && (read_column_q < $signed({1'b0, cols_q}));
  assign column_index  = 8'(read_column_q + 8'sd3);
  assign read_now      = (state_q == Read) && !beat_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q   <= Idle;
      channel_q <= 4'd0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        Idle: begin
          if (start) begin
            state_q <= Read;
          end
        end
        Read: begin
          if (read_now && (reads_left_q == 2'd0)) begin
            state_q <= Drain;
          end
        end
        Drain: begin
          if (!read_valid && (read_returning_q == 2'd0)) begin
            state_q <= Emit;
          end
        end
        Emit: begin
          channel_q <= channel_q + 4'd1;
          if (channel_q == 4'd15) begin
            state_q <= Idle;
            done    <= 1'b1;
          end
        end
        default: begin
          state_q <= Idle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_column_q <= first ? column - 8'sd1 : column + 8'sd1;
      reads_left_q  <= first ? 2'd3 : 2'd1;
    end else if (read_now) begin
      read_column_q <= read_column_q + 8'sd1;
      reads_left_q  <= reads_left_q - 2'd1;
    end
  end

  // Read request register; the data returns two cycles after the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid       <= 1'b0;
      read_returning_q <= 2'd0;
    end else begin
      read_valid       <= read_now;
      read_returning_q <= {read_returning_q[0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    column_valid_q <= {column_valid_q[1:0], column_inside};
    if (state_q == Read) begin
      for (int p = 0; p < 4; p++) begin
        read_address[p] <= 8'(70 * 32'(pair_slot_q[p])) + column_index;
      end
    end
  end

  // Window, [column][row], channel c in bits 8c+7:8c
  logic [3:0][3:0][127:0] window_q;
  logic [3:0][127:0]      new_column;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (rows_valid_q[a] && column_valid_q[2]) begin
        new_column[a] = read_data[2'(row_pair_q + 2'(a))];
      end else begin
        new_column[a] = 128'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning_q[1]) begin
      window_q[0] <= window_q[1];
      window_q[1] <= window_q[2];
      window_q[2] <= window_q[3];
      window_q[3] <= new_column;
    end else if (state_q == Emit) begin
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 4; a++) begin
          window_q[b][a] <= {window_q[b][a][7:0], window_q[b][a][127:8]};
        end
      end
    end
  end

  // Transform of the channel in the low bytes
  logic signed [7:0] pixel [4][4];
  logic signed [8:0] vertical [4][4];
  logic [159:0]      transformed;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 4; a++) begin
        pixel[a][b] = $signed(window_q[b][a][7:0]);
      end
      vertical[0][b] = 9'(pixel[0][b]) - 9'(pixel[2][b]);
      vertical[1][b] = 9'(pixel[1][b]) + 9'(pixel[2][b]);
      vertical[2][b] = 9'(pixel[2][b]) - 9'(pixel[1][b]);
      vertical[3][b] = 9'(pixel[1][b]) - 9'(pixel[3][b]);
    end
    for (int i = 0; i < 4; i++) begin
      transformed[40*i +: 10]      = 10'(vertical[i][0]) - 10'(vertical[i][2]);
      transformed[40*i + 10 +: 10] = 10'(vertical[i][1]) + 10'(vertical[i][2]);
      transformed[40*i + 20 +: 10] = 10'(vertical[i][2]) - 10'(vertical[i][1]);
      transformed[40*i + 30 +: 10] = 10'(vertical[i][1]) - 10'(vertical[i][3]);
    end
  end

  // Tile-store write register, position 4i + j in bits 10p+9:10p
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= state_q == Emit;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == Emit) begin
      store_address <= {half_q, channel_q};
      store_data    <= transformed;
    end
  end

endmodule
