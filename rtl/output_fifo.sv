// Eight-beat FIFO for one partition's output pixels
module output_fifo (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         read,
  output logic [127:0] read_data,
  output logic [3:0]   count
);

  logic [127:0] entries [8];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;

  // storage
  always_ff @(posedge data_clk) begin
    if (write_valid) begin
      entries[write_pointer] <= write_data;
    end
  end

  assign read_data = entries[read_pointer];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, write_valid} - {3'd0, read};
    end
  end

endmodule
