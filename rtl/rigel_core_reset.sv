// Core reset with synchronous assertion and release
module rigel_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic core_rst_n
);

  logic reset_synced_n;
  logic core_reset_q;

  // The synchronizer has no asynchronous clear, so core_rst_n changes only
  // just after a clk edge and the SRAM requests it clears settle a full
  // cycle before the wrapper input flops sample them.
  rigel_sync #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(reset_synced_n)
  );

  // Dedicated driver for the reset tree
  always_ff @(posedge clk) begin
    core_reset_q <= reset_synced_n;
  end

  assign core_rst_n = scan_mode ? rst_n : core_reset_q;

endmodule
