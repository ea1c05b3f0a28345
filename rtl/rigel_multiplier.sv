// Signed 16 x 16 multiply to carry-save form (E1).
// Radix-4 Booth recoding gives eight partial products, and a tree of 3:2
// compressors reduces them with one constant row to a sum and a carry. Only
// bits 30:0 of the product are kept, because the Q1.31 result is the product
// shifted left by one and the one case that needs bit 31 (-1 x -1) is flagged
// separately as saturate.
module rigel_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [30:0] sum,
  output logic [30:0] carry,
  output logic        saturate
);

  // Each partial product is an 18-bit signed value whose sign extension is
  // replaced by its inverted sign bit plus a constant. The constant for all
  // eight rows is -(2^17 + 2^19 + ... + 2^31) modulo 2^31.
  localparam logic [30:0] SIGN_CONSTANT = 31'h5556_0000;

  logic [8:0][30:0]  row;
  logic [7:0]        negate;
  logic [30:0]       constant_row;
  logic [16:0]       multiplier_padded;
  logic [17:0]       single;
  logic [17:0]       double;

  assign multiplier_padded = {multiplier, 1'b0};
  assign single = {{2{multiplicand[15]}}, multiplicand};
  assign double = {multiplicand[15], multiplicand, 1'b0};

  // Booth partial products
  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [17:0] selected;
    logic [17:0] partial;

    assign digit = multiplier_padded[2 * i +: 3];
    assign one = digit[1] ^ digit[0];
    assign two = (digit == 3'b100) | (digit == 3'b011);
    assign negate[i] = digit[2];
    assign selected = ({18{one}} & single) | ({18{two}} & double);
    assign partial = selected ^ {18{negate[i]}};
    assign row[i] = 31'({~partial[17], partial[16:0]}) << (2 * i);
  end

  // Constant row with the +1 of every negated partial product
  always_comb begin
    constant_row = SIGN_CONSTANT;
    for (int i = 0; i < 8; i++) begin
      constant_row[2 * i] = negate[i];
    end
  end

  assign row[8] = constant_row;

  // 3:2 compressor tree, 9 -> 6 -> 4 -> 3 -> 2
  function automatic logic [61:0] compress(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [29:0] majority;

    majority = (a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0]);
    return {a ^ b ^ c, majority, 1'b0};
  endfunction

  logic [5:0][30:0] level1;
  logic [3:0][30:0] level2;
  logic [2:0][30:0] level3;

  assign level1[1:0] = compress(row[0], row[1], row[2]);
  assign level1[3:2] = compress(row[3], row[4], row[5]);
  assign level1[5:4] = compress(row[6], row[7], row[8]);

  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = compress(level1[3], level1[4], level1[5]);

  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign {sum, carry} = compress(level3[0], level3[1], level3[2]);

  assign saturate = (multiplicand == 16'h8000) & (multiplier == 16'h8000);

endmodule
