// Group sequencer: keeps one running and one queued group, loads each group's
// weights into the bank of its queue slot, and runs the rounds, band-steps and
// tiles of the running group. Two state machines share a round handshake: the
// input side sends cfg_load and fetches input rows against the row credits,
// and the compute side sends bc_round and issues tiles whenever all four
// partitions are ready and, for a last-layer tile, the output FIFOs have room.
module group_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // starts and dones
  output logic        start_allowed,
  input  logic        start_capture,
  input  logic        start_commit,
  input  logic [35:0] desc_in_address,
  input  logic [34:0] desc_out_address,
  input  logic [31:0] desc_weight_address,
  input  logic [12:0] desc_width,
  input  logic [12:0] desc_height,
  input  logic [1:0]  desc_layers,
  input  logic        done_ready,
  output logic        done,
  output logic [1:0]  done_error,
  input  logic        apb_reset,

  // weight loads
  output logic        load_start,
  output logic        load_bank,
  output logic [31:0] load_address,
  output logic [1:0]  load_layers,
  input  logic        load_done,

  // input rows
  output logic        row_valid,
  input  logic        row_ready,
  output logic [35:0] row_address,
  output logic [11:0] row_first,
  output logic [6:0]  row_beats,
  output logic [1:0]  row_partition,
  output logic        run_slot,
  input  logic        input_idle,

  // output tiles
  output logic        write_start,
  output logic [34:0] write_address,
  output logic [12:0] write_width,
  output logic [11:0] write_bands,
  input  logic        write_idle,
  input  logic [3:0]  fifo_pop,

  // error responses
  input  logic        read_error,
  input  logic        read_error_slot,
  input  logic        write_error,

  // weight reads and tags
  output logic        issue_valid,
  output logic        issue_start,
  output logic [1:0]  issue_layer,
  output logic        issue_round,
  output logic [7:0]  issue_address,
  output logic        issue_param,
  output logic [4:0]  issue_param_address,

  // partitions
  output logic [3:0]  clk_en_request,
  output logic [1:0]  cfg_layers,
  output logic [12:0] cfg_height,
  output logic        cfg_load,
  output logic        cfg_first,
  output logic [3:0]  cfg_left,
  output logic [6:0]  cfg_cols [4],
  input  logic [3:0]  st_ready,
  input  logic [3:0]  st_row_free,
  input  logic [3:0]  st_idle,

  output logic        active
);

  // queue slots; slot s always uses weight bank s
  logic [1:0]  slot_valid;
  logic [1:0]  slot_loaded;
  logic [1:0]  slot_report;
  logic [1:0]  slot_read_error;
  logic [1:0]  slot_write_error;
  logic [35:0] slot_in_address [2];
  logic [34:0] slot_out_address [2];
  logic [31:0] slot_weight_address [2];
  logic [12:0] slot_width [2];
  logic [12:0] slot_height [2];
  logic [1:0]  slot_layers [2];
  logic        alloc_slot;
  logic        loading;
  logic        load_candidate;

  // running group
  logic [35:0] run_in_address;
  logic [12:0] run_width;
  logic [12:0] run_height;
  logic [1:0]  run_layers;
  logic [4:0]  rounds_minus1;
  logic [11:0] steps_minus1;
  logic [3:0]  ring_rows;

  typedef enum logic [2:0] {
    C_IDLE,
    C_PREP,
    C_ROUND,
    C_WAIT,
    C_TILE,
    C_DRAIN,
    C_END
  } compute_state_t;

  typedef enum logic [2:0] {
    I_IDLE,
    I_SETUP,
    I_LOAD,
    I_ROW,
    I_COMMAND,
    I_DRAIN,
    I_DONE
  } input_state_t;

  compute_state_t compute_state;
  input_state_t   input_state;

  logic       group_begin;
  logic       group_end;
  logic       round_loaded;
  logic       round_send;
  logic [2:0] round_hold;
  logic       cfg_send;

  assign start_allowed = !slot_valid[alloc_slot];
  assign active = slot_valid != 2'b00;

  assign run_in_address = slot_in_address[run_slot];
  assign write_address = slot_out_address[run_slot];
  assign run_width = slot_width[run_slot];
  assign run_height = slot_height[run_slot];
  assign run_layers = slot_layers[run_slot];
  assign write_width = run_width;
  assign write_bands = run_height[12:1];
  assign cfg_layers = run_layers;
  assign cfg_height = run_height;

  assign load_address = slot_weight_address[load_bank];
  assign load_layers = slot_layers[load_bank];

  // descriptor copy; the copy is kept only if the start is committed
  always_ff @(posedge clk) begin
    if (start_capture) begin
      slot_in_address[alloc_slot] <= desc_in_address;
      slot_out_address[alloc_slot] <= desc_out_address;
      slot_weight_address[alloc_slot] <= desc_weight_address;
      slot_width[alloc_slot] <= desc_width;
      slot_height[alloc_slot] <= desc_height;
      slot_layers[alloc_slot] <= desc_layers;
    end
  end

  // queue
  assign load_candidate = (slot_valid[run_slot] && !slot_loaded[run_slot]) ? run_slot : !run_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_loaded <= '0;
      slot_report <= '0;
      slot_read_error <= '0;
      slot_write_error <= '0;
      alloc_slot <= 1'b0;
      run_slot <= 1'b0;
      loading <= 1'b0;
      load_bank <= 1'b0;
      load_start <= 1'b0;
    end else begin
      load_start <= 1'b0;

      if (start_commit) begin
        slot_valid[alloc_slot] <= 1'b1;
        slot_loaded[alloc_slot] <= 1'b0;
        slot_report[alloc_slot] <= 1'b1;
        slot_read_error[alloc_slot] <= 1'b0;
        slot_write_error[alloc_slot] <= 1'b0;
        alloc_slot <= !alloc_slot;
      end

      if (!loading && slot_valid[load_candidate] && !slot_loaded[load_candidate]) begin
        loading <= 1'b1;
        load_bank <= load_candidate;
        load_start <= 1'b1;
      end else if (load_done) begin
        loading <= 1'b0;
        slot_loaded[load_bank] <= 1'b1;
      end

      if (read_error) begin
        slot_read_error[read_error_slot] <= 1'b1;
      end
      if (write_error) begin
        slot_write_error[run_slot] <= 1'b1;
      end

      // an APB reset withdraws every done not yet reported
      if (apb_reset) begin
        slot_report <= '0;
      end

      if (group_end) begin
        slot_valid[run_slot] <= 1'b0;
        run_slot <= !run_slot;
      end
    end
  end

  // done report
  assign group_end = compute_state == C_END && write_idle && input_state == I_DONE
                  && (done_ready || !slot_report[run_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= group_end && slot_report[run_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      done_error <= {slot_write_error[run_slot], slot_read_error[run_slot]};
    end
  end

  // group constants
  assign group_begin = compute_state == C_IDLE && slot_valid[run_slot] && slot_loaded[run_slot];

  always_ff @(posedge clk) begin
    if (compute_state == C_PREP) begin
      rounds_minus1 <= 5'((run_width + 13'd255) >> 8) - 5'd1;
      steps_minus1 <= run_height[12:1] - 12'd1 + {11'd0, run_layers != 2'd1};
      case (run_layers)
        2'd3:    ring_rows <= 4'd4;
        2'd2:    ring_rows <= 4'd8;
        default: ring_rows <= 4'd12;
      endcase
    end
  end

  // clock enables: high through reset, a few cycles after it, and while a group works
  logic [2:0] reset_hold;
  logic [3:0] work;
  logic [2:0] prep_count;
  logic [4:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= 3'd7;
    end else if (reset_hold != 3'd0) begin
      reset_hold <= reset_hold - 3'd1;
    end
  end

  assign clk_en_request = work | {4{reset_hold != 3'd0}};

  // pending tile: the next tile that the compute side will issue
  logic [5:0]  pending_tile;
  logic [1:0]  pending_layer;
  logic [11:0] pending_steps_left;
  logic        pending_first_step;
  logic        pending_round_end;
  logic [5:0]  next_tile;
  logic [1:0]  next_layer;
  logic [11:0] next_steps_left;
  logic        next_first_step;
  logic        next_round_end;
  logic [5:0]  band_last_tile;

  assign band_last_tile = 6'd31 + {4'd0, run_layers} - {4'd0, pending_layer};

  // compares of the pending tile, registered; they settle long before the
  // next issue because issues are at least 20 cycles apart
  logic pending_band_end;
  logic pending_last_step;
  logic pending_penultimate_step;

  always_ff @(posedge clk) begin
    pending_band_end <= pending_tile == band_last_tile;
    pending_last_step <= pending_steps_left == 12'd0;
    pending_penultimate_step <= pending_steps_left == 12'd1;
  end

  // a band-step runs layers 1 to n; layer n has no band in step 0 and, with
  // three layers, layer 1 has none in the last step
  always_comb begin
    next_tile = 6'd0;
    next_layer = pending_layer;
    next_steps_left = pending_steps_left;
    next_first_step = pending_first_step;
    next_round_end = 1'b0;
    if (!pending_band_end) begin
      next_tile = pending_tile + 6'd1;
    end else if (pending_layer != run_layers && !(pending_layer + 2'd1 == run_layers && pending_first_step)) begin
      next_layer = pending_layer + 2'd1;
    end else if (!pending_last_step) begin
      next_steps_left = pending_steps_left - 12'd1;
      next_first_step = 1'b0;
      next_layer = (run_layers == 2'd3 && pending_penultimate_step) ? 2'd2 : 2'd1;
    end else begin
      next_round_end = 1'b1;
    end
  end

  // issue conditions, registered; st_ready is looked at only 20 cycles after a
  // tile start or round tag, so that it no longer shows the previous tile
  logic       ready_all;
  logic [4:0] since_issue;
  logic       can_issue;
  logic [3:0] reserved [4];
  logic       reserve_ok;
  logic       issue_now;
  logic       tile_last_cycle;
  logic [4:0] compute_rounds_left;

  assign reserve_ok = reserved[0] <= 4'd4 && reserved[1] <= 4'd4 && reserved[2] <= 4'd4 && reserved[3] <= 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_all <= 1'b0;
      can_issue <= 1'b0;
    end else begin
      ready_all <= st_ready == 4'hF;
      can_issue <= ready_all && since_issue >= 5'd20 && !pending_round_end
                && (pending_layer != run_layers || reserve_ok);
    end
  end

  assign tile_last_cycle = issue_valid && issue_address == 8'hFF;
  assign issue_now = can_issue && (compute_state == C_WAIT || (compute_state == C_TILE && tile_last_cycle));
  assign round_send = compute_state == C_ROUND && round_loaded && round_hold == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_issue <= '0;
    end else if (issue_now || round_send) begin
      since_issue <= '0;
    end else if (since_issue != 5'd31) begin
      since_issue <= since_issue + 5'd1;
    end
  end

  // output FIFO entries promised to issued last-layer tiles
  for (genvar p = 0; p < 4; p++) begin : gen_reserve
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[p] <= '0;
      end else begin
        reserved[p] <= reserved[p] + ((issue_now && pending_layer == run_layers) ? 4'd4 : 4'd0) - {3'd0, fifo_pop[p]};
      end
    end
  end

  // compute side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_state <= C_IDLE;
      prep_count <= '0;
      drain_count <= '0;
      work <= '0;
      compute_rounds_left <= '0;
      issue_valid <= 1'b0;
      issue_start <= 1'b0;
      issue_layer <= '0;
      issue_round <= 1'b0;
      issue_address <= '0;
      pending_tile <= '0;
      pending_layer <= 2'd1;
      pending_steps_left <= '0;
      pending_first_step <= 1'b0;
      pending_round_end <= 1'b1;
    end else begin
      issue_start <= 1'b0;
      issue_round <= 1'b0;

      if (issue_valid) begin
        issue_address <= issue_address + 8'd1;
      end

      if (issue_now) begin
        issue_valid <= 1'b1;
        issue_start <= 1'b1;
        issue_layer <= pending_layer;
        issue_address <= 8'd0;
        pending_tile <= next_tile;
        pending_layer <= next_layer;
        pending_steps_left <= next_steps_left;
        pending_first_step <= next_first_step;
        pending_round_end <= next_round_end;
      end else if (tile_last_cycle) begin
        issue_valid <= 1'b0;
      end

      case (compute_state)
        C_IDLE: begin
          if (group_begin) begin
            compute_state <= C_PREP;
            prep_count <= '0;
            work <= 4'hF;
          end
        end

        // the partitions' clocks run for eight cycles before the first cfg_load
        C_PREP: begin
          prep_count <= prep_count + 3'd1;
          if (prep_count == 3'd7) begin
            compute_state <= C_ROUND;
            compute_rounds_left <= rounds_minus1;
          end
        end

        C_ROUND: begin
          if (round_send) begin
            issue_round <= 1'b1;
            pending_tile <= '0;
            pending_layer <= 2'd1;
            pending_steps_left <= steps_minus1;
            pending_first_step <= 1'b1;
            pending_round_end <= 1'b0;
            compute_state <= C_WAIT;
          end
        end

        C_WAIT: begin
          if (issue_now) begin
            compute_state <= C_TILE;
          end
        end

        C_TILE: begin
          if (tile_last_cycle && !issue_now) begin
            if (!pending_round_end) begin
              compute_state <= C_WAIT;
            end else if (compute_rounds_left != 5'd0) begin
              compute_rounds_left <= compute_rounds_left - 5'd1;
              compute_state <= C_ROUND;
            end else begin
              compute_state <= C_DRAIN;
              drain_count <= '0;
            end
          end
        end

        // st_idle is sampled once the last tile has passed the partition pins
        C_DRAIN: begin
          if (drain_count != 5'd31) begin
            drain_count <= drain_count + 5'd1;
          end else begin
            work <= work & ~st_idle;
            if ((work & ~st_idle) == 4'd0) begin
              compute_state <= C_END;
            end
          end
        end

        C_END: begin
          if (group_end) begin
            compute_state <= C_IDLE;
          end
        end

        default: compute_state <= C_IDLE;
      endcase
    end
  end

  assign issue_param = issue_valid && issue_address[3:2] == 2'd0;
  assign issue_param_address = {issue_layer - 2'd1, issue_address[7:5]};

  // output walk starts with the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_start <= 1'b0;
    end else begin
      write_start <= group_begin;
    end
  end

  // round handshake between the two sides; bc_round takes two more register
  // stages than cfg_load to reach the pins, so the next cfg_load waits eight
  // cycles after bc_round to keep the two in order at the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_loaded <= 1'b0;
      round_hold <= '0;
    end else begin
      if (cfg_send) begin
        round_loaded <= 1'b1;
      end else if (round_hold == 3'd1) begin
        round_loaded <= 1'b0;
      end

      if (round_send) begin
        round_hold <= 3'd7;
      end else if (round_hold != 3'd0) begin
        round_hold <= round_hold - 3'd1;
      end
    end
  end

  // input side: per-round strip settings
  logic [3:0]  input_round;
  logic [4:0]  input_rounds_left;
  logic [2:0]  setup_step;
  logic [1:0]  setup_part;
  logic [11:0] strip_start;
  logic [13:0] strip_remaining;
  logic        strip_present;
  logic [6:0]  strip_margin;
  logic [11:0] strip_first [4];
  logic [6:0]  strip_beats [4];
  logic        first_round;
  logic [12:0] rows_left;
  logic [35:0] row_base;
  logic [12:0] row_step;
  logic [1:0]  part;
  logic [3:0]  credit [4];
  logic [3:0]  consume;

  assign setup_part = setup_step[2:1];
  assign strip_start = {input_round, setup_part, 6'd0};
  assign strip_present = !strip_remaining[13] && strip_remaining != 14'd0;
  assign strip_margin = 7'd64 + {5'd0, run_layers};

  always_ff @(posedge clk) begin
    if (input_state == I_SETUP && !setup_step[0]) begin
      strip_remaining <= {1'b0, run_width} - {2'b0, strip_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_left <= '0;
      for (int p = 0; p < 4; p++) begin
        cfg_cols[p] <= '0;
      end
    end else if (input_state == I_SETUP && setup_step[0]) begin
      cfg_left[setup_part] <= strip_start == 12'd0;
      if (!strip_present) begin
        cfg_cols[setup_part] <= 7'd0;
      end else if (strip_remaining > 14'd67) begin
        cfg_cols[setup_part] <= 7'd67;
      end else begin
        cfg_cols[setup_part] <= strip_remaining[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_state == I_SETUP && setup_step[0]) begin
      strip_first[setup_part] <= (strip_start == 12'd0) ? 12'd0 : strip_start - {10'd0, run_layers};
      if (strip_remaining > {7'd0, strip_margin}) begin
        strip_beats[setup_part] <= strip_margin + ((strip_start == 12'd0) ? 7'd0 : {5'd0, run_layers});
      end else begin
        strip_beats[setup_part] <= strip_remaining[6:0] + ((strip_start == 12'd0) ? 7'd0 : {5'd0, run_layers});
      end
    end
  end

  // input side: rows against credits
  assign cfg_send = input_state == I_LOAD && !round_loaded;
  assign row_valid = input_state == I_COMMAND;
  assign row_address = row_base;
  assign row_first = strip_first[part];
  assign row_beats = strip_beats[part];
  assign row_partition = part;

  logic part_done;

  // a partition without a strip gets no rows and spends no credit
  assign part_done = (input_state == I_ROW && cfg_cols[part] == 7'd0)
                  || (input_state == I_COMMAND && row_ready);

  for (genvar p = 0; p < 4; p++) begin : gen_credit
    assign consume[p] = input_state == I_ROW && part == 2'(p) && credit[p] != 4'd0 && cfg_cols[p] != 7'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= '0;
      end else if (compute_state == C_PREP) begin
        credit[p] <= ring_rows;
      end else if (st_row_free[p] && !consume[p] && credit[p] != 4'hF) begin
        credit[p] <= credit[p] + 4'd1;
      end else if (!st_row_free[p] && consume[p]) begin
        credit[p] <= credit[p] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_state <= I_IDLE;
      input_round <= '0;
      input_rounds_left <= '0;
      setup_step <= '0;
      first_round <= 1'b0;
      rows_left <= '0;
      row_base <= '0;
      row_step <= '0;
      part <= '0;
      cfg_load <= 1'b0;
      cfg_first <= 1'b0;
    end else begin
      cfg_load <= cfg_send;
      cfg_first <= cfg_send && first_round;

      case (input_state)
        I_IDLE: begin
          if (compute_state == C_PREP && prep_count == 3'd7) begin
            input_state <= I_SETUP;
            input_round <= '0;
            input_rounds_left <= rounds_minus1;
            setup_step <= '0;
            first_round <= 1'b1;
          end
        end

        I_SETUP: begin
          setup_step <= setup_step + 3'd1;
          if (setup_step == 3'd7) begin
            input_state <= I_LOAD;
          end
        end

        I_LOAD: begin
          if (cfg_send) begin
            first_round <= 1'b0;
            rows_left <= run_height;
            row_base <= run_in_address;
            row_step <= run_width;
            part <= '0;
            input_state <= I_ROW;
          end
        end

        I_ROW, I_COMMAND: begin
          if (consume[part]) begin
            input_state <= I_COMMAND;
          end else if (part_done) begin
            part <= part + 2'd1;
            input_state <= I_ROW;
            if (part == 2'd3) begin
              rows_left <= rows_left - 13'd1;
              row_base <= row_base + {23'd0, row_step};
              if (rows_left == 13'd1) begin
                input_state <= I_DRAIN;
              end
            end
          end
        end

        I_DRAIN: begin
          if (input_idle) begin
            if (input_rounds_left != 5'd0) begin
              input_rounds_left <= input_rounds_left - 5'd1;
              input_round <= input_round + 4'd1;
              setup_step <= '0;
              input_state <= I_SETUP;
            end else begin
              input_state <= I_DONE;
            end
          end
        end

        I_DONE: begin
          if (group_end) begin
            input_state <= I_IDLE;
          end
        end

        default: input_state <= I_IDLE;
      endcase
    end
  end

endmodule
