// Predicate bits P1..P7 with their RD read and WB write
module rigel_predicates
  import rigel_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  stall_next,

  input  logic [4:0][23:0]      rd_syllable,
  input  logic [4:0][4:0]       rd_pred_bypass,

  input  logic [4:0]            wb_write_pred,
  input  logic [4:0][3:0]       wb_dest,
  input  logic [4:0][31:0]      wb_result,

  output logic [4:0]            rd_pred
);

  (* keep *) logic stall;

  logic [7:1] pred;
  logic [7:0] pred_file;
  logic [7:1] pred_next;
  logic       any_write;
  logic       gated_clk;

  // Each unit keeps its own stall flop to split the enable fan-out
  (* keep *) always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  assign pred_file = {pred, 1'b1};

  // RD read with bypass
  logic [4:0] written_value;

  for (genvar s = 0; s < SLOTS; s++) begin : g_written
    assign written_value[s] = wb_result[s][0];
  end

  for (genvar reader = 0; reader < SLOTS; reader++) begin : g_read
    assign rd_pred[reader] = (rd_pred_bypass[reader] == 5'd0)
                           ? pred_file[rd_syllable[reader][23:21]]
                           : |(rd_pred_bypass[reader] & written_value);
  end

  // WB write, highest slot wins
  for (genvar index = 1; index < 8; index++) begin : g_entry
    logic [4:0] hit;

    for (genvar s = 0; s < SLOTS; s++) begin : g_hit
      assign hit[s] = wb_write_pred[s] & (wb_dest[s][2:0] == 3'(index));
    end

    always_comb begin
      pred_next[index] = pred[index];
      for (int s = 0; s < SLOTS; s++) begin
        if (hit[s]) begin
          pred_next[index] = written_value[s];
        end
      end
    end
  end

  assign any_write = |wb_write_pred;

  rigel_clock_gate u_pred_gate (
    .clk(clk),
    .enable(any_write & ~stall),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pred <= '0;
    end else begin
      pred <= pred_next;
    end
  end

endmodule
