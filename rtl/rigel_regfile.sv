// Register file of 16 x 32 flops with RD read, bypass and the MAC operand registers.
// Each read port is a 16:1 file mux followed by a bypass mux over the five WB
// result registers. The bypass selects arrive registered from DE, so in RD
// only the file mux is on the way to the operand registers. All five write
// ports write at the end of WB, and the highest slot wins.
module rigel_regfile
  import rigel_pkg::*;
#(
  parameter int MAC_SLOTS = 3
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          stall_next,

  input  logic [4:0]                    rd_active,
  input  logic [4:0][23:0]              rd_syllable,
  input  logic [7:0][4:0]               rd_read_bypass,

  input  logic [4:0]                    wb_write_reg,
  input  logic [4:0][3:0]               wb_dest,
  input  logic [4:0][31:0]              wb_result,

  output logic [MAC_SLOTS-1:0][31:0]    operand_a,
  output logic [MAC_SLOTS-1:0][31:0]    operand_b,
  output logic [1:0][31:0]              ls_store_data
);

  (* keep *) logic stall;

  logic [15:0][31:0] entry;

  // Each unit keeps its own stall flop to split the enable fan-out
  (* keep *) always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Read ports: M0 ra, M0 rb, M1 ra, M1 rb, M2 ra, M2 rb, LS0 rs, LS1 rs
  logic [7:0][3:0]  read_address;
  logic [7:0][31:0] read_data;

  assign read_address[0] = rd_syllable[SLOT_M0][11:8];
  assign read_address[1] = rd_syllable[SLOT_M0][7:4];
  assign read_address[2] = rd_syllable[SLOT_M1][11:8];
  assign read_address[3] = rd_syllable[SLOT_M1][7:4];
  assign read_address[4] = rd_syllable[SLOT_M2][11:8];
  assign read_address[5] = rd_syllable[SLOT_M2][7:4];
  assign read_address[6] = rd_syllable[SLOT_LS0][15:12];
  assign read_address[7] = rd_syllable[SLOT_LS1][15:12];

  for (genvar port = 0; port < 8; port++) begin : g_read
    logic [31:0] bypass_value;

    always_comb begin
      bypass_value = '0;
      for (int s = 0; s < SLOTS; s++) begin
        bypass_value = bypass_value | ({32{rd_read_bypass[port][s]}} & wb_result[s]);
      end
    end

    assign read_data[port] = (rd_read_bypass[port] == 5'd0) ? entry[read_address[port]] : bypass_value;
  end

  assign ls_store_data[0] = read_data[6];
  assign ls_store_data[1] = read_data[7];

  // Operand registers
  for (genvar m = 0; m < MAC_SLOTS; m++) begin : g_operand
    logic        gated_clk;
    logic [31:0] operand_a_q;
    logic [31:0] operand_b_q;

    rigel_clock_gate u_operand_gate (
      .clk(clk),
      .enable(rd_active[SLOT_M0 + m] & ~stall),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      operand_a_q <= read_data[2 * m];
      operand_b_q <= read_data[2 * m + 1];
    end

    assign operand_a[m] = operand_a_q;
    assign operand_b[m] = operand_b_q;
  end

  // File entries
  for (genvar r = 0; r < 16; r++) begin : g_entry
    logic [4:0]  hit;
    logic [31:0] entry_next;
    logic [31:0] value;
    logic        gated_clk;

    for (genvar s = 0; s < SLOTS; s++) begin : g_hit
      assign hit[s] = wb_write_reg[s] & (wb_dest[s] == 4'(r));
    end

    always_comb begin
      entry_next = wb_result[0];
      for (int s = 1; s < SLOTS; s++) begin
        if (hit[s]) begin
          entry_next = wb_result[s];
        end
      end
    end

    rigel_clock_gate u_entry_gate (
      .clk(clk),
      .enable((|hit) & ~stall),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= '0;
      end else begin
        value <= entry_next;
      end
    end

    assign entry[r] = value;
  end

endmodule
