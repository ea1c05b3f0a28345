package rigel_pkg;

  // Slot indexes
  localparam int SLOT_LS0 = 0;
  localparam int SLOT_LS1 = 1;
  localparam int SLOT_M0 = 2;
  localparam int SLOT_M1 = 3;
  localparam int SLOT_M2 = 4;
  localparam int SLOTS = 5;

  // Syllable fields
  localparam int SYLLABLE_BITS = 24;
  localparam int WORD_ADDR_BITS = 10;

  // MAC slot opcodes
  localparam logic [4:0] MOP_NOP = 5'h00;
  localparam logic [4:0] MOP_MAC = 5'h01;
  localparam logic [4:0] MOP_MSU = 5'h02;
  localparam logic [4:0] MOP_MUL = 5'h03;
  localparam logic [4:0] MOP_EXT = 5'h04;
  localparam logic [4:0] MOP_ADD2 = 5'h05;
  localparam logic [4:0] MOP_SUB2 = 5'h06;
  localparam logic [4:0] MOP_SHL2 = 5'h07;
  localparam logic [4:0] MOP_SHR2 = 5'h08;
  localparam logic [4:0] MOP_CMPLT = 5'h09;
  localparam logic [4:0] MOP_CMPEQ = 5'h0A;

  // Load/store slot opcodes
  localparam logic [4:0] LOP_NOP = 5'h00;
  localparam logic [4:0] LOP_LD = 5'h01;
  localparam logic [4:0] LOP_LDL = 5'h02;
  localparam logic [4:0] LOP_LDH = 5'h03;
  localparam logic [4:0] LOP_LDS = 5'h04;
  localparam logic [4:0] LOP_ST = 5'h05;
  localparam logic [4:0] LOP_LI = 5'h06;
  localparam logic [4:0] LOP_SETP = 5'h08;
  localparam logic [4:0] LOP_SETB = 5'h09;
  localparam logic [4:0] LOP_SETL = 5'h0A;
  localparam logic [4:0] LOP_PSET = 5'h0B;
  localparam logic [4:0] LOP_HALT = 5'h10;
  localparam logic [1:0] LOP_LOOP_TOP = 2'b11;

  // Fill port address map (64-bit words)
  localparam logic [9:0] FILL_BANK_X = 10'h200;
  localparam logic [9:0] FILL_BANK_Y = 10'h300;

  // APB register offsets
  localparam logic [11:0] APB_CTRL = 12'h000;
  localparam logic [11:0] APB_STATUS = 12'h004;
  localparam logic [11:0] APB_START_PC = 12'h008;
  localparam logic [11:0] APB_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] APB_CYCLES = 12'h010;
  localparam logic [11:0] APB_ID = 12'h014;
  localparam logic [11:0] APB_REVISION = 12'h018;
  localparam logic [31:0] RIGEL_ID = 32'h52494745;

  // Release of the base layers (major, minor) and the metal revision on them.
  // The metal revision is set by tie cells in the layout, one pair per bit.
  localparam logic [7:0] BASE_MAJOR = 8'd1;
  localparam logic [7:0] BASE_MINOR = 8'd5;
  localparam logic [7:0] METAL_REVISION = 8'd0;

  // Bundle length in words, less one
  function automatic logic [1:0] template_length(input logic [3:0] code);
    if (code < 4'd5) begin
      return 2'd0;
    end else if (code < 4'd9) begin
      return 2'd1;
    end else if (code < 4'd12) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

endpackage
