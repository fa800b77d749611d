// Two banks of four weight macros: layers 1 to 3 in macros 0 to 2, parameters in macro 3
module weight_store (
  input  logic         clk,

  // fill from the DMA
  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [1:0]   write_macro,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // reads for the broadcast
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [1:0]   read_layer,
  input  logic [7:0]   read_address,
  input  logic         param_read,
  input  logic [4:0]   param_address,

  output logic [127:0] read_data [8]
);

  for (genvar m = 0; m < 8; m++) begin : gen_macro
    localparam logic BANK = (m >= 4);
    localparam logic [1:0] INDEX = 2'(m % 4);

    logic       write_hit;
    logic       read_hit;
    logic [7:0] address;

    assign write_hit = write_valid && (write_bank == BANK) && (write_macro == INDEX);

    if (m % 4 == 3) begin : gen_param
      assign read_hit = param_read && (read_bank == BANK);
      assign address = write_hit ? write_address : {3'd0, param_address};
    end else begin : gen_layer
      assign read_hit = read_valid && (read_bank == BANK) && (read_layer == INDEX);
      assign address = write_hit ? write_address : read_address;
    end

    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (write_hit || read_hit),
      .write      (write_hit),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[m])
    );
  end

endmodule
