// Run control in the core clock domain.
// A start command copies the launch configuration, pulses start for one cycle
// and sets running. The run ends when the front end has stopped and the
// pipeline is empty, which sets done, raises irq if enabled and freezes the
// cycle counter for APB to read.
module rigel_core_control (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        apb_rst_n,
  output logic        apb_active,
  input  logic        start_command,
  input  logic        halt_command,
  input  logic        irq_clear_command,
  input  logic [9:0]  launch_word,
  input  logic        launch_irq_enable,
  input  logic        fe_stopped,
  input  logic        ex_busy,
  output logic        start,
  output logic [9:0]  start_word,
  output logic        halt_req,
  output logic        running,
  output logic        done,
  output logic        irq,
  output logic [31:0] cycles
);

  logic copy_clk;
  logic counter_clk;
  logic irq_enable;
  logic finish;

  // APB reset mask
  rigel_sync #(
    .STAGES(2)
  ) u_apb_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(apb_rst_n),
    .q(apb_active)
  );

  // Configuration copy
  rigel_clock_gate u_copy_gate (
    .clk(clk),
    .enable(start_command),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_word <= '0;
      irq_enable <= 1'b0;
    end else begin
      start_word <= launch_word;
      irq_enable <= launch_irq_enable;
    end
  end

  // The front end takes start at the end of the start cycle, so fe_stopped
  // is still high during it and must not end the run.
  assign finish = running && !start && fe_stopped && !ex_busy;

  // Run state
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start <= 1'b0;
      halt_req <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      start <= start_command;
      halt_req <= halt_command && running;
      if (start_command) begin
        running <= 1'b1;
        done <= 1'b0;
      end else if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Interrupt, a finishing run wins over a clear in the same cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= 1'b0;
    end else if (start_command) begin
      irq <= 1'b0;
    end else if (finish && irq_enable) begin
      irq <= 1'b1;
    end else if (irq_clear_command) begin
      irq <= 1'b0;
    end
  end

  // Cycle counter
  rigel_clock_gate u_counter_gate (
    .clk(clk),
    .enable(start_command || running),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // No reset on the counter. APB may still be sampling it for up to two pclk
  // cycles after a core reset clears done, and it is shown only while done.
  always_ff @(posedge counter_clk) begin
    if (start_command) begin
      cycles <= '0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

endmodule
