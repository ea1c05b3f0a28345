// Bank conflict check and the memory unit's own stall register
module rigel_conflict (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       rd_valid,
  input  logic [1:0] access,
  input  logic [1:0] macro_0,
  input  logic [1:0] macro_1,
  input  logic       forced_due,
  output logic       conflict,
  output logic       stall_next,
  output logic       stall
);

  // Kept short on purpose: stall_next feeds the stall copy of every unit,
  // and those copies drive a few hundred clock gate enables. A bundle held
  // in RD is never checked again, so it cannot stall twice.
  assign conflict = rd_valid && !stall && access[0] && access[1] && (macro_0 == macro_1);
  assign stall_next = conflict || forced_due;

  (* keep *)
  logic stall_copy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_copy <= 1'b0;
    end else begin
      stall_copy <= stall_next;
    end
  end

  assign stall = stall_copy;

endmodule
