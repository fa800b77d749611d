// Eight-beat FIFO for one partition's output pixels
module output_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         read,
  output logic [127:0] read_data,
  output logic [3:0]   count
);

  logic [127:0] entries [8];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;

  // storage; each entry has its own clock gate in place of 128 enable muxes
  for (genvar i = 0; i < 8; i++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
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
