// One more reset stage behind the core reset synchronizer, cleared with it
// and bypassed in test mode the same way
module reset_extender (
  input  logic clk,
  input  logic async_rst_n,
  input  logic release_n,
  input  logic test_mode,
  output logic extended_rst_n
);

  logic stage;
  logic functional_mode;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= release_n;
    end
  end

  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (functional_mode),
    .B2 (stage),
    .Y  (extended_rst_n)
  );

endmodule
