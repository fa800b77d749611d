// APB requester with register tasks, for a port without wait states
module apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 20;
  localparam real SAMPLE_DELAY = 1.0;

  int errors = 0;
  int transfers = 0;

  bit busy = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void failure(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL: APB at %.1f ns: %s", $realtime, message);
  endfunction

  // The bus is driven on falling edges only, away from the edges on which
  // the port samples it. A transfer called just after a rising edge has its
  // setup phase sampled on the next rising edge and completes on the one
  // after. A transfer called straight after another follows it back to back.
  always @(negedge pclk) begin
    if (!busy) begin
      psel = 1'b0;
      penable = 1'b0;
    end
  end

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    busy = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    #(SAMPLE_DELAY);
    if (presetn && pready !== 1'b1)
      failure($sformatf("PREADY %b in the access phase to 0x%03h", pready, address));
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    busy = 1'b0;
    transfers++;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, address, data, unused, error);
    if (error !== expect_error)
      failure($sformatf("write of 0x%08h to 0x%03h gave PSLVERR %b, expected %b",
                        data, address, error, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input bit expect_error = 1'b0);
    logic error;
    transfer(1'b0, address, 32'h0, data, error);
    if (error !== expect_error)
      failure($sformatf("read of 0x%03h gave PSLVERR %b, expected %b", address, error, expect_error));
    if ($isunknown(data))
      failure($sformatf("read of 0x%03h returned unknown bits 0x%08h", address, data));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      failure($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                        address, data, expected, mask));
  endtask

endmodule
