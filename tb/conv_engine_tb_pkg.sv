// Register map, memory sizes and burst records shared by the testbench
package conv_engine_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // memory model
  localparam int MEMORY_WORDS = 65536;
  localparam int MAX_GROUPS = 16;
  localparam int GROUP_FIELDS = 9;

  // APB registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_IN_LO = 12'h020;
  localparam logic [11:0] REG_IN_HI = 12'h024;
  localparam logic [11:0] REG_OUT_LO = 12'h028;
  localparam logic [11:0] REG_OUT_HI = 12'h02C;
  localparam logic [11:0] REG_WGT_LO = 12'h030;
  localparam logic [11:0] REG_WGT_HI = 12'h034;
  localparam logic [11:0] REG_WIDTH = 12'h038;
  localparam logic [11:0] REG_HEIGHT = 12'h03C;
  localparam logic [11:0] REG_LAYERS = 12'h040;

  localparam logic [31:0] STATUS_PENDING = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_RESET = 32'h4;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;

  // descriptor registers in the order of groups.hex
  function automatic logic [11:0] descriptor_offset(int field);
    return REG_IN_LO + 12'(4 * field);
  endfunction

  // writable bits of each register
  function automatic logic [31:0] register_mask(logic [11:0] offset);
    case (offset)
      REG_IRQ_ENABLE: return 32'h0000_0003;
      REG_IRQ_STATUS: return 32'h0000_0003;
      REG_ERROR: return 32'h0000_0003;
      REG_IN_LO: return 32'hFFFF_FFF0;
      REG_OUT_LO: return 32'hFFFF_FFE0;
      REG_WGT_LO: return 32'hFFFF_FF00;
      REG_IN_HI, REG_OUT_HI, REG_WGT_HI: return 32'h0000_00FF;
      REG_WIDTH, REG_HEIGHT: return 32'h0000_1FFF;
      REG_LAYERS: return 32'h0000_0003;
      default: return 32'h0000_0000;
    endcase
  endfunction

  typedef struct {
    logic [39:0] address;
    int beats;
    int done;
    int index;
    longint due;
  } axi_burst_t;

  typedef struct {
    longint cycle;
    logic [39:0] address;
    int beats;
  } axi_event_t;

  typedef struct {
    logic [31:0] words [GROUP_FIELDS];
    logic [39:0] input_address;
    logic [39:0] output_address;
    logic [39:0] weight_address;
    int width;
    int height;
    int layers;
  } group_t;

  // xorshift32, so that both simulators draw the same sequence from a seed
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h2545_F491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
