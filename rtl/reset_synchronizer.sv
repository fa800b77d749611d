// Asynchronous assert, synchronous release; bypassed in test mode so that
// scan controls the reset directly
module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign functional_mode = ~test_mode;

  // The bypass is one kit cell: a mux built by synthesis kept a consensus
  // term from async_rst_n that case analysis on test_mode cannot block.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (sync_rst_n)
  );

endmodule
