// Input beat FIFO, eight entries, passed straight through when empty
module input_fifo #(
  parameter int Width = 140
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [Width-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [Width-1:0] head
);

  logic [7:0][Width-1:0] entries_q;
  logic [2:0]            write_pointer_q;
  logic [2:0]            read_pointer_q;
  logic [3:0]            count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entries_q[write_pointer_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 3'd0;
      read_pointer_q  <= 3'd0;
      count_q         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, pop};
    end
  end

  // An empty FIFO offers the beat being pushed, so a beat that finds its pair
  // free is written without waiting a cycle
  assign not_empty = push || (count_q != 4'd0);
  assign head      = (count_q == 4'd0) ? push_data : entries_q[read_pointer_q];

  // Assertions wait for a reset of eight cycles. A netlist that powers up at
  // random can pass up to four low cycles down the reset pipeline before the
  // real reset arrives, and the top's outputs are still garbage after them.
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

  // The input has no ready, so a full FIFO would lose a beat
  assert property (@(posedge clk) disable iff (!assertions_armed || reset_n !== 1'b1) !(push && (count_q == 4'd8)));

  // One read and one tile's pixel writes can hold beats between two empty
  // cycles, so the fill never passes five
  assert property (@(posedge clk) disable iff (!assertions_armed || reset_n !== 1'b1) count_q <= 4'd5);

endmodule
