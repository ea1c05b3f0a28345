// MAC slot: op decode in RD, the E1 to WB control pipeline, two lanes and the WB register.
// A syllable enters E1 only with its predicate true, so every later write
// (accumulator, register or predicate) follows from the stage valid bits.
// The stall holds each stage through the clock gate of its register group.
module rigel_mac_slot
  import rigel_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        stall_next,

  input  logic        rd_active,
  input  logic [23:0] rd_syllable,
  input  logic        rd_write_reg,
  input  logic        rd_write_pred,
  input  logic        rd_pred,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,

  output logic        e3_write_reg,
  output logic        e3_write_pred,
  output logic [3:0]  e3_dest,

  output logic        wb_write_reg,
  output logic        wb_write_pred,
  output logic [3:0]  wb_dest,
  output logic [31:0] wb_result
);

  (* keep *) logic stall;

  // Each unit keeps its own stall flop to split the enable fan-out
  (* keep *) always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Stage valid bits
  logic valid_clk;
  logic e1_valid;
  logic e1_write_reg;
  logic e1_write_pred;
  logic e2_valid;
  logic e2_write_reg;
  logic e2_write_pred;
  logic e3_valid;

  rigel_clock_gate u_valid_gate (
    .clk(clk),
    .enable(~stall),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_valid <= 1'b0;
      e1_write_reg <= 1'b0;
      e1_write_pred <= 1'b0;
      e2_valid <= 1'b0;
      e2_write_reg <= 1'b0;
      e2_write_pred <= 1'b0;
      e3_valid <= 1'b0;
      e3_write_reg <= 1'b0;
      e3_write_pred <= 1'b0;
      wb_write_reg <= 1'b0;
      wb_write_pred <= 1'b0;
    end else begin
      e1_valid <= rd_active & rd_pred;
      e1_write_reg <= rd_write_reg & rd_pred;
      e1_write_pred <= rd_write_pred & rd_pred;
      e2_valid <= e1_valid;
      e2_write_reg <= e1_write_reg;
      e2_write_pred <= e1_write_pred;
      e3_valid <= e2_valid;
      e3_write_reg <= e2_write_reg;
      e3_write_pred <= e2_write_pred;
      wb_write_reg <= e3_write_reg;
      wb_write_pred <= e3_write_pred;
    end
  end

  // RD op decode into E1
  logic [4:0] op;
  logic       e1_clk;
  logic       e1_multiply;
  logic       e1_negate;
  logic       e1_clear;
  logic       e1_extract;
  logic       e1_add;
  logic       e1_subtract;
  logic       e1_shift_left;
  logic       e1_less;
  logic       e1_equal;
  logic [3:0] e1_aux;
  logic [3:0] e1_dest;

  assign op = rd_syllable[20:16];

  rigel_clock_gate u_e1_gate (
    .clk(clk),
    .enable(rd_active & ~stall),
    .test_enable(scan_en),
    .gated_clk(e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_multiply <= (op == MOP_MAC) | (op == MOP_MSU) | (op == MOP_MUL);
    e1_negate <= op == MOP_MSU;
    e1_clear <= op == MOP_MUL;
    e1_extract <= op == MOP_EXT;
    e1_add <= op == MOP_ADD2;
    e1_subtract <= op == MOP_SUB2;
    e1_shift_left <= op == MOP_SHL2;
    e1_less <= op == MOP_CMPLT;
    e1_equal <= op == MOP_CMPEQ;
    e1_aux <= rd_syllable[3:0];
    e1_dest <= rd_syllable[15:12];
  end

  // E1 compares
  logic compare;

  assign compare = (e1_less & ($signed(operand_a[15:0]) < $signed(operand_b[15:0])))
                 | (e1_equal & (operand_a == operand_b));

  // E2 control
  logic       e2_clk;
  logic       e2_multiply;
  logic       e2_negate;
  logic       e2_clear;
  logic       e2_extract;
  logic       e2_compare_op;
  logic       e2_compare;
  logic       e2_index;
  logic [3:0] e2_dest;

  rigel_clock_gate u_e2_gate (
    .clk(clk),
    .enable(e1_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk(e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_multiply <= e1_multiply;
    e2_negate <= e1_negate;
    e2_clear <= e1_clear;
    e2_extract <= e1_extract;
    e2_compare_op <= e1_less | e1_equal;
    e2_compare <= compare;
    e2_index <= e1_aux[0];
    e2_dest <= e1_dest;
  end

  // E3 control
  logic e3_clk;
  logic e3_multiply;
  logic e3_extract;
  logic e3_compare_op;
  logic e3_compare;
  logic e3_index;

  rigel_clock_gate u_e3_gate (
    .clk(clk),
    .enable(e2_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk(e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_multiply <= e2_multiply;
    e3_extract <= e2_extract;
    e3_compare_op <= e2_compare_op;
    e3_compare <= e2_compare;
    e3_index <= e2_index;
    e3_dest <= e2_dest;
  end

  // Accumulator write enables
  logic [1:0] accumulator_clk;

  for (genvar k = 0; k < 2; k++) begin : g_accumulator_gate
    rigel_clock_gate u_accumulator_gate (
      .clk(clk),
      .enable(e3_valid & e3_multiply & (e3_index == 1'(k)) & ~stall),
      .test_enable(scan_en),
      .gated_clk(accumulator_clk[k])
    );
  end

  // Lanes
  logic [1:0][15:0] lane_result;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    rigel_mac_lane u_lane (
      .core_rst_n(core_rst_n),
      .e2_clk(e2_clk),
      .e3_clk(e3_clk),
      .accumulator_clk(accumulator_clk),
      .operand_a(operand_a[16 * l +: 16]),
      .operand_b(operand_b[16 * l +: 16]),
      .e1_multiply(e1_multiply),
      .e1_add(e1_add),
      .e1_subtract(e1_subtract),
      .e1_shift_left(e1_shift_left),
      .e1_shift(e1_aux),
      .e2_clear(e2_clear),
      .e2_negate(e2_negate),
      .e2_index(e2_index),
      .e3_extract(e3_extract),
      .e3_result(lane_result[l])
    );
  end

  // WB register
  logic wb_clk;

  rigel_clock_gate u_wb_gate (
    .clk(clk),
    .enable((e3_write_reg | e3_write_pred) & ~stall),
    .test_enable(scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_result <= e3_compare_op ? {31'd0, e3_compare} : lane_result;
    wb_dest <= e3_dest;
  end

endmodule
