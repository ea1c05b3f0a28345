// APB registers, run control, resets and the crossings between them
module rigel_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        fe_stopped,
  input  logic        ex_busy,
  output logic        core_rst_n,
  output logic        start,
  output logic [9:0]  start_word,
  output logic        halt_req,
  output logic        done,
  output logic        irq
);

  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_active;
  logic        start_send;
  logic        start_busy;
  logic        start_command;
  logic        halt_send;
  logic        halt_busy;
  logic        halt_command;
  logic        irq_clear_send;
  logic        irq_clear_busy;
  logic        irq_clear_command;
  logic [9:0]  launch_word;
  logic        launch_irq_enable;
  logic        running;
  logic [31:0] cycles;

  // In shift mode the APB flops run on clk, so every chain shifts on one clock
  rigel_clock_mux u_apb_clock_mux (
    .clk0(pclk),
    .clk1(clk),
    .select(scan_mode),
    .clk_out(apb_clk)
  );

  // Resets
  rigel_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_in_n(presetn),
    .scan_mode(scan_mode),
    .rst_out_n(apb_rst_n)
  );

  rigel_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n)
  );

  // APB side
  rigel_apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_rst_n(core_rst_n),
    .core_running(running),
    .core_done(done),
    .core_irq(irq),
    .core_cycles(cycles),
    .start_send(start_send),
    .start_busy(start_busy),
    .halt_send(halt_send),
    .halt_busy(halt_busy),
    .irq_clear_send(irq_clear_send),
    .irq_clear_busy(irq_clear_busy),
    .launch_word(launch_word),
    .launch_irq_enable(launch_irq_enable)
  );

  // Command crossings
  rigel_command_crossing u_start_crossing (
    .source_clk(apb_clk),
    .source_rst_n(apb_rst_n),
    .source_send(start_send),
    .source_busy(start_busy),
    .target_clk(clk),
    .target_enable(apb_active),
    .target_command(start_command)
  );

  rigel_command_crossing u_halt_crossing (
    .source_clk(apb_clk),
    .source_rst_n(apb_rst_n),
    .source_send(halt_send),
    .source_busy(halt_busy),
    .target_clk(clk),
    .target_enable(apb_active),
    .target_command(halt_command)
  );

  rigel_command_crossing u_irq_clear_crossing (
    .source_clk(apb_clk),
    .source_rst_n(apb_rst_n),
    .source_send(irq_clear_send),
    .source_busy(irq_clear_busy),
    .target_clk(clk),
    .target_enable(apb_active),
    .target_command(irq_clear_command)
  );

  // Core side
  rigel_core_control u_core_control (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .apb_rst_n(apb_rst_n),
    .apb_active(apb_active),
    .start_command(start_command),
    .halt_command(halt_command),
    .irq_clear_command(irq_clear_command),
    .launch_word(launch_word),
    .launch_irq_enable(launch_irq_enable),
    .fe_stopped(fe_stopped),
    .ex_busy(ex_busy),
    .start(start),
    .start_word(start_word),
    .halt_req(halt_req),
    .running(running),
    .done(done),
    .irq(irq),
    .cycles(cycles)
  );

endmodule
