// APB slave and control registers in the APB clock domain.
// A transfer is decoded in its setup phase and answered in the next cycle, so
// pready, pslverr and prdata are flop outputs and the access phase has no wait
// state. An access phase still pending when the APB side leaves reset is
// answered in its first cycle after the reset. It acts as any transfer if its
// setup phase came after presetn rose, and otherwise changes nothing. START,
// HALT and IRQ_CLEAR leave through their own crossings, and we send them one
// after another around START so that the core sees them in the written order.
module rigel_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_n,
  input  logic        core_running,
  input  logic        core_done,
  input  logic        core_irq,
  input  logic [31:0] core_cycles,
  output logic        start_send,
  input  logic        start_busy,
  output logic        halt_send,
  input  logic        halt_busy,
  output logic        irq_clear_send,
  input  logic        irq_clear_busy,
  output logic [9:0]  launch_word,
  output logic        launch_irq_enable
);

  import rigel_pkg::APB_CTRL;
  import rigel_pkg::APB_STATUS;
  import rigel_pkg::APB_START_PC;
  import rigel_pkg::APB_IRQ_ENABLE;
  import rigel_pkg::APB_CYCLES;
  import rigel_pkg::APB_ID;
  import rigel_pkg::APB_REVISION;
  import rigel_pkg::RIGEL_ID;
  import rigel_pkg::BASE_MAJOR;
  import rigel_pkg::BASE_MINOR;
  import rigel_pkg::METAL_REVISION;

  logic        core_active;
  logic        running_synced;
  logic        done_synced;
  logic        irq_synced;
  logic        core_in_reset;
  logic        running_view;
  logic        start_pending;
  logic [1:0]  setup_history;
  logic        late_setup;
  logic        respond;
  logic        write_access;
  logic        ctrl_write;
  logic        start_bit;
  logic        halt_bit;
  logic        irq_clear_bit;
  logic        write_error;
  logic        read_only_write;
  logic        start_accept;
  logic        halt_accept;
  logic        irq_clear_accept;
  logic        start_request;
  logic        start_waiting;
  logic        halt_queued;
  logic [9:0]  start_pc;
  logic        irq_enable;
  logic [31:0] read_data;
  logic [7:0]  metal_revision;

  // Core status
  // These synchronizers have no reset, so a presetn pulse alone leaves the
  // status correct from the first transfer after it.
  rigel_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_active)
  );

  rigel_sync #(
    .STAGES(2)
  ) u_running_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(core_running),
    .q(running_synced)
  );

  rigel_sync #(
    .STAGES(2)
  ) u_done_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(core_done),
    .q(done_synced)
  );

  rigel_sync #(
    .STAGES(2)
  ) u_irq_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(core_irq),
    .q(irq_synced)
  );

  // running falls and done rises on one clk edge, and the two synchronizers
  // may resolve a cycle apart. Reading running only while done is low keeps
  // that cycle from refusing a START after the run has ended.
  assign core_in_reset = !core_active;
  assign running_view = running_synced && !done_synced;
  assign start_pending = start_waiting || start_busy;

  // Setup phases during the release
  // The synchronizer holds the APB side in reset for the first two pclk edges
  // after presetn rises, so a setup phase sampled there reaches the first
  // cycle out of reset as an unanswered access phase. These flops have no
  // reset and keep the two edges before that cycle, which tells such a
  // transfer from one held through the reset.
  always_ff @(posedge apb_clk) begin
    setup_history <= {setup_history[0], apb_psel && !apb_penable};
  end

  assign late_setup = |setup_history;

  // Transfer decode
  // A setup phase, or an access phase left unanswered by a reset. Writes act
  // in the setup phase, or in that access phase if its setup came after
  // presetn rose.
  assign respond = apb_psel && (!apb_penable || !apb_pready);
  assign write_access = apb_psel && apb_pwrite
                     && (!apb_penable || (!apb_pready && late_setup));
  assign ctrl_write = write_access && apb_paddr == APB_CTRL && apb_pstrb[0];
  assign start_bit = ctrl_write && apb_pwdata[0];
  assign halt_bit = ctrl_write && apb_pwdata[1];
  assign irq_clear_bit = ctrl_write && apb_pwdata[2];

  assign write_error = ((start_bit || halt_bit) && core_in_reset)
                    || (start_bit && (running_view || start_pending));

  // A write to a read-only register changes nothing and answers with an error
  assign read_only_write = write_access
                        && (apb_paddr == APB_STATUS || apb_paddr == APB_CYCLES
                         || apb_paddr == APB_ID || apb_paddr == APB_REVISION);

  assign start_accept = start_bit && !write_error;
  assign halt_accept = halt_bit && !write_error;
  assign irq_clear_accept = irq_clear_bit && !write_error;

  // Command order
  // START waits until no HALT or IRQ_CLEAR is in flight, and HALT waits
  // until START has been acknowledged, because the three crossings resolve
  // independently and could otherwise reach the core out of order.
  assign start_request = start_accept || start_waiting;
  assign start_send = start_request && !halt_busy && !irq_clear_busy;
  assign halt_send = halt_queued && running_view && !start_pending && !halt_busy;

  // START clears irq itself, so a clear written with or after it is dropped
  assign irq_clear_send = irq_clear_accept && !start_pending && !start_accept;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      start_waiting <= 1'b0;
    end else begin
      start_waiting <= start_request && !start_send;
    end
  end

  // A queued HALT belongs to the run in progress or to a pending START, and
  // is dropped once neither exists.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      halt_queued <= 1'b0;
    end else if (halt_accept && (running_view || start_pending || start_accept)) begin
      halt_queued <= 1'b1;
    end else if (halt_send || !(running_view || start_pending)) begin
      halt_queued <= 1'b0;
    end
  end

  // Launch configuration
  // No reset, so that presetn during a START in flight leaves the values the
  // core is about to copy. The load is qualified with apb_rst_n because a
  // master may hold psel through a reset, when the flops that would refuse
  // the write are cleared.
  always_ff @(posedge apb_clk) begin
    if (start_accept && apb_rst_n) begin
      launch_word <= start_pc;
      launch_irq_enable <= irq_enable;
    end
  end

  // Configuration registers
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      start_pc <= '0;
      irq_enable <= 1'b0;
    end else begin
      if (write_access && apb_paddr == APB_START_PC) begin
        if (apb_pstrb[0]) begin
          start_pc[7:0] <= apb_pwdata[7:0];
        end
        if (apb_pstrb[1]) begin
          start_pc[9:8] <= apb_pwdata[9:8];
        end
      end
      if (write_access && apb_paddr == APB_IRQ_ENABLE && apb_pstrb[0]) begin
        irq_enable <= apb_pwdata[0];
      end
    end
  end

  // Metal revision
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_metal_revision
    rigel_tie_pair #(
      .VALUE(METAL_REVISION[bit_index])
    ) u_tie_pair (
      .value(metal_revision[bit_index])
    );
  end

  // Read mux
  // CYCLES is taken from the clk domain only while the synchronized done is
  // high and no START is pending, because the counter is still then.
  always_comb begin
    read_data = '0;
    case (apb_paddr)
      APB_STATUS: begin
        read_data[0] = running_view;
        read_data[1] = done_synced;
        read_data[2] = core_in_reset;
        read_data[3] = irq_synced;
        read_data[4] = start_pending;
      end
      APB_START_PC: begin
        read_data[9:0] = start_pc;
      end
      APB_IRQ_ENABLE: begin
        read_data[0] = irq_enable;
      end
      APB_CYCLES: begin
        if (done_synced && !start_pending) begin
          read_data = core_cycles;
        end
      end
      APB_ID: begin
        read_data = RIGEL_ID;
      end
      APB_REVISION: begin
        read_data = {8'h00, BASE_MAJOR, BASE_MINOR, metal_revision};
      end
      default: begin
      end
    endcase
  end

  // Response
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= write_error || read_only_write;
      if (respond) begin
        apb_prdata <= apb_pwrite ? '0 : read_data;
      end
    end
  end

endmodule
