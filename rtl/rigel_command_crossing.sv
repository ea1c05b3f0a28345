// One command from the APB clock to the core clock as a toggle handshake.
// The source flips its request toggle, the target sees the change through
// three flops and answers by copying it into its acknowledge toggle, which
// returns through three flops. The target half has no reset at all, so it
// tracks the request toggle through either reset, and target_enable drops the
// change that an APB reset makes when it clears the request toggle.
module rigel_command_crossing (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_send,
  output logic source_busy,
  input  logic target_clk,
  input  logic target_enable,
  output logic target_command
);

  logic request_toggle;
  logic acknowledge_synced;
  logic request_synced;
  logic acknowledge_toggle;

  // Source half
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request_toggle <= 1'b0;
    end else if (source_send && !source_busy) begin
      request_toggle <= !request_toggle;
    end
  end

  // Three stages, so that core status sent through two stages at the same
  // clk edge is visible in the APB domain no later than the acknowledge.
  rigel_sync #(
    .STAGES(3)
  ) u_acknowledge_sync (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_synced)
  );

  assign source_busy = request_toggle ^ acknowledge_synced;

  // Target half
  rigel_sync #(
    .STAGES(3)
  ) u_request_sync (
    .clk(target_clk),
    .rst_n(1'b1),
    .d(request_toggle),
    .q(request_synced)
  );

  always_ff @(posedge target_clk) begin
    acknowledge_toggle <= request_synced;
  end

  assign target_command = target_enable && (request_synced != acknowledge_toggle);

endmodule
