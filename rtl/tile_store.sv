// Tile store: V of two tiles in four register files, four positions each
module tile_store (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [159:0] write_data,
  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [159:0] read_data
);

  for (genvar m = 0; m < 4; m++) begin : g_macro
    // Bits 45:40 are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    regfile_32x46 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    ({6'b0, write_data[40*m +: 40]})
    );

    assign read_data[40*m +: 40] = macro_read_data[39:0];
  end

endmodule
