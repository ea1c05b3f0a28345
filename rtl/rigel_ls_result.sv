// Load/store slot results: loads, LI and PSET carried from RD to the WB registers
module rigel_ls_result
  import rigel_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  stall_next,

  input  logic [1:0][23:0]      rd_syllable,
  input  logic [1:0]            rd_write_reg,
  input  logic [1:0]            rd_write_pred,
  input  logic [1:0]            rd_pred,
  input  logic [1:0][31:0]      e3_load_word,

  output logic [1:0]            e3_write_reg,
  output logic [1:0]            e3_write_pred,
  output logic [1:0][3:0]       e3_dest,

  output logic [1:0]            wb_write_reg,
  output logic [1:0]            wb_write_pred,
  output logic [1:0][3:0]       wb_dest,
  output logic [1:0][31:0]      wb_result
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

  // Stage write flags of both slots
  logic       valid_clk;
  logic [1:0] e1_write_reg;
  logic [1:0] e1_write_pred;
  logic [1:0] e2_write_reg;
  logic [1:0] e2_write_pred;

  rigel_clock_gate u_valid_gate (
    .clk(clk),
    .enable(~stall),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_write_reg <= '0;
      e1_write_pred <= '0;
      e2_write_reg <= '0;
      e2_write_pred <= '0;
      e3_write_reg <= '0;
      e3_write_pred <= '0;
      wb_write_reg <= '0;
      wb_write_pred <= '0;
    end else begin
      e1_write_reg <= rd_write_reg & rd_pred;
      e1_write_pred <= rd_write_pred & rd_pred;
      e2_write_reg <= e1_write_reg;
      e2_write_pred <= e1_write_pred;
      e3_write_reg <= e2_write_reg;
      e3_write_pred <= e2_write_pred;
      wb_write_reg <= e3_write_reg;
      wb_write_pred <= e3_write_pred;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [4:0]  op;
    logic        e1_clk;
    logic        e2_clk;
    logic        e3_clk;
    logic        wb_clk;
    logic        e1_immediate;
    logic        e1_low;
    logic        e1_high;
    logic        e1_sign_extend;
    logic [11:0] e1_value;
    logic [3:0]  e1_dest;
    logic        e2_immediate;
    logic        e2_low;
    logic        e2_high;
    logic        e2_sign_extend;
    logic [11:0] e2_value;
    logic [3:0]  e2_dest;
    logic        e3_immediate;
    logic        e3_low;
    logic        e3_high;
    logic        e3_sign_extend;
    logic [11:0] e3_value;
    logic [3:0]  e3_dest_q;
    logic [3:0]  wb_dest_q;
    logic [31:0] wb_result_q;
    logic [31:0] word;
    logic [31:0] result;

    assign op = rd_syllable[s][20:16];

    // RD decode into E1
    rigel_clock_gate u_e1_gate (
      .clk(clk),
      .enable((rd_write_reg[s] | rd_write_pred[s]) & ~stall),
      .test_enable(scan_en),
      .gated_clk(e1_clk)
    );

    always_ff @(posedge e1_clk) begin
      e1_immediate <= (op == LOP_LI) | (op == LOP_PSET);
      e1_low <= op == LOP_LDL;
      e1_high <= op == LOP_LDH;
      e1_sign_extend <= op == LOP_LDS;
      e1_value <= rd_syllable[s][11:0];
      e1_dest <= rd_syllable[s][15:12];
    end

    // E2
    rigel_clock_gate u_e2_gate (
      .clk(clk),
      .enable((e1_write_reg[s] | e1_write_pred[s]) & ~stall),
      .test_enable(scan_en),
      .gated_clk(e2_clk)
    );

    always_ff @(posedge e2_clk) begin
      e2_immediate <= e1_immediate;
      e2_low <= e1_low;
      e2_high <= e1_high;
      e2_sign_extend <= e1_sign_extend;
      e2_value <= e1_value;
      e2_dest <= e1_dest;
    end

    // E3
    rigel_clock_gate u_e3_gate (
      .clk(clk),
      .enable((e2_write_reg[s] | e2_write_pred[s]) & ~stall),
      .test_enable(scan_en),
      .gated_clk(e3_clk)
    );

    always_ff @(posedge e3_clk) begin
      e3_immediate <= e2_immediate;
      e3_low <= e2_low;
      e3_high <= e2_high;
      e3_sign_extend <= e2_sign_extend;
      e3_value <= e2_value;
      e3_dest_q <= e2_dest;
    end

    assign e3_dest[s] = e3_dest_q;

    // E3 lane select and sign extension
    assign word = e3_load_word[s];

    always_comb begin
      result = word;
      if (e3_low) begin
        result = {word[15:0], word[15:0]};
      end
      if (e3_high) begin
        result = {word[31:16], word[31:16]};
      end
      if (e3_sign_extend) begin
        result = {{16{word[15]}}, word[15:0]};
      end
      if (e3_immediate) begin
        result = {{20{e3_value[11]}}, e3_value};
      end
    end

    // WB register
    rigel_clock_gate u_wb_gate (
      .clk(clk),
      .enable((e3_write_reg[s] | e3_write_pred[s]) & ~stall),
      .test_enable(scan_en),
      .gated_clk(wb_clk)
    );

    always_ff @(posedge wb_clk) begin
      wb_result_q <= result;
      wb_dest_q <= e3_dest_q;
    end

    assign wb_result[s] = wb_result_q;
    assign wb_dest[s] = wb_dest_q;
  end

endmodule
