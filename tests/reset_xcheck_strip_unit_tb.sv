// Four-state reset check of the partition's netlist
`timescale 1ns/100fs

module reset_xcheck_strip_unit_tb;

  localparam real CLOCK_PERIOD = 0.943;
  localparam int RESET_CYCLES = 16;
  localparam int CLOCKED_CYCLES = 200;
  localparam int STOPPED_CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_en = 1'b1;

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  logic         out_valid;
  logic [127:0] out_data;
  logic         st_ready;
  logic         st_row_free;
  logic         st_idle;
  logic [3:0]   scan_out;

  // The top's pixel and weight registers have no reset, so those pins stay
  // unknown while the tags, valids and settings are 0.
  strip_unit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_en      (clk_en),
    .bc_valid    (1'b0),
    .bc_start    (1'b0),
    .bc_layer    (2'd0),
    .bc_round    (1'b0),
    .bc_weight   ('x),
    .bc_param    ('x),
    .in_valid    (1'b0),
    .in_data     ('x),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .st_ready    (st_ready),
    .st_row_free (st_row_free),
    .st_idle     (st_idle),
    .cfg_layers  (2'd0),
    .cfg_height  (13'd0),
    .cfg_load    (1'b0),
    .cfg_first   (1'b0),
    .cfg_left    (1'b0),
    .cfg_cols    (7'd0),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out)
  );

  int samples = 0;

  task automatic check(input int cycle);
    if ($isunknown(st_ready))
      $display("unknown st_ready at cycle %0d", cycle);
    if ($isunknown(st_row_free))
      $display("unknown st_row_free at cycle %0d", cycle);
    if ($isunknown(st_idle))
      $display("unknown st_idle at cycle %0d", cycle);
    if ($isunknown(out_valid))
      $display("unknown out_valid at cycle %0d", cycle);
    if (out_valid === 1'b1 && $isunknown(out_data))
      $display("unknown out_data at cycle %0d", cycle);
    samples++;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);

    // Clock running, then stopped as with no group queued
    for (int cycle = 0; cycle < CLOCKED_CYCLES + STOPPED_CYCLES; cycle++) begin
      @(negedge clk);
      check(cycle);
      if (cycle == CLOCKED_CYCLES - 1)
        clk_en = 1'b0;
    end
    $display("xcheck done, %0d samples", samples);
    $finish;
  end

endmodule
