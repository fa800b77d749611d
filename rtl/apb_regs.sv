// APB register file on pclk
module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // only word accesses are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // handshakes
  output logic        start,
  input  logic        pending,
  input  logic        reset_active,
  input  logic        core_reset,
  input  logic        done,
  input  logic [1:0]  done_error,

  // descriptor, held while a start is pending
  output logic [35:0] in_address,
  output logic [34:0] out_address,
  output logic [31:0] weight_address,
  output logic [12:0] width,
  output logic [12:0] height,
  output logic [1:0]  layers
);

  localparam logic [9:0] CTRL       = 10'h000;
  localparam logic [9:0] STATUS     = 10'h001;
  localparam logic [9:0] IRQ_ENABLE = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] ERROR      = 10'h004;
  localparam logic [9:0] IN_LO      = 10'h008;
  localparam logic [9:0] IN_HI      = 10'h009;
  localparam logic [9:0] OUT_LO     = 10'h00A;
  localparam logic [9:0] OUT_HI     = 10'h00B;
  localparam logic [9:0] WGT_LO     = 10'h00C;
  localparam logic [9:0] WGT_HI     = 10'h00D;
  localparam logic [9:0] WIDTH      = 10'h00E;
  localparam logic [9:0] HEIGHT     = 10'h00F;
  localparam logic [9:0] LAYERS     = 10'h010;

  logic [9:0] word;
  logic       access;
  logic       write;
  logic       known;
  logic       descriptor;
  logic       descriptor_valid;
  logic       start_refused;
  logic       error;
  logic       write_ok;

  logic [1:0] irq_enable;
  logic [1:0] irq_status;
  logic [1:0] error_flags;
  logic [1:0] busy_count;
  logic       irq_level;

  assign word = paddr[11:2];
  assign access = psel && penable;
  assign write = access && pwrite;

  // decode
  always_comb begin
    case (word)
      CTRL, STATUS, IRQ_ENABLE, IRQ_STATUS, ERROR: known = 1'b1;
      IN_LO, IN_HI, OUT_LO, OUT_HI, WGT_LO, WGT_HI: known = 1'b1;
      WIDTH, HEIGHT, LAYERS: known = 1'b1;
      default: known = 1'b0;
    endcase
  end

  assign descriptor = word >= IN_LO && word <= LAYERS;

  // width and height even, 2 to 4096; at least one layer
  assign descriptor_valid = !width[0] && width != 13'd0 && width <= 13'd4096
                         && !height[0] && height != 13'd0 && height <= 13'd4096
                         && layers != 2'd0;

  assign start_refused = word == CTRL && pwdata[0] && (pending || reset_active || !descriptor_valid);
  assign error = !known || (pwrite && (start_refused || (descriptor && pending)));
  assign write_ok = write && !error;

  assign pready = rst_n;
  assign pslverr = access && error;
  assign start = write_ok && word == CTRL && pwdata[0];

  // read data
  always_comb begin
    prdata = '0;
    if (psel && !pwrite) begin
      case (word)
        STATUS:     prdata[2:0] = {reset_active, busy_count != 2'd0, pending};
        IRQ_ENABLE: prdata[1:0] = irq_enable;
        IRQ_STATUS: prdata[1:0] = irq_status;
        ERROR:      prdata[1:0] = error_flags;
        IN_LO:      prdata[31:4] = in_address[27:0];
        IN_HI:      prdata[7:0] = in_address[35:28];
        OUT_LO:     prdata[31:5] = out_address[26:0];
        OUT_HI:     prdata[7:0] = out_address[34:27];
        WGT_LO:     prdata[31:8] = weight_address[23:0];
        WGT_HI:     prdata[7:0] = weight_address[31:24];
        WIDTH:      prdata[12:0] = width;
        HEIGHT:     prdata[12:0] = height;
        LAYERS:     prdata[1:0] = layers;
        default:    prdata = '0;
      endcase
    end
  end

  // descriptor
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      in_address <= '0;
      out_address <= '0;
      weight_address <= '0;
      width <= '0;
      height <= '0;
      layers <= '0;
    end else if (write_ok) begin
      case (word)
        IN_LO:   in_address[27:0] <= pwdata[31:4];
        IN_HI:   in_address[35:28] <= pwdata[7:0];
        OUT_LO:  out_address[26:0] <= pwdata[31:5];
        OUT_HI:  out_address[34:27] <= pwdata[7:0];
        WGT_LO:  weight_address[23:0] <= pwdata[31:8];
        WGT_HI:  weight_address[31:24] <= pwdata[7:0];
        WIDTH:   width <= pwdata[12:0];
        HEIGHT:  height <= pwdata[12:0];
        LAYERS:  layers <= pwdata[1:0];
        default: ;
      endcase
    end
  end

  // interrupt and error flags; a done in the same cycle as a clear wins
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      error_flags <= '0;
    end else begin
      if (write_ok && word == IRQ_ENABLE) begin
        irq_enable <= pwdata[1:0];
      end
      irq_status <= (irq_status & ~({2{write_ok && word == IRQ_STATUS}} & pwdata[1:0]))
                  | {done && done_error != 2'd0, done};
      error_flags <= (error_flags & ~({2{write_ok && word == ERROR}} & pwdata[1:0]))
                   | ({2{done}} & done_error);
    end
  end

  // groups started and not yet reported
  always_ff @(posedge pclk) begin
    if (!rst_n || core_reset) begin
      busy_count <= '0;
    end else begin
      busy_count <= busy_count + {1'b0, start} - {1'b0, done && busy_count != 2'd0};
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (irq_status & irq_enable) != 2'd0;
    end
  end

  // low at once when presetn falls
  assign irq = irq_level && rst_n;

endmodule
