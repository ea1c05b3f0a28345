// Top-level testbench of rigel, driven by the records of tests/cases/*.hex
`timescale 1ns / 1ps

module rigel_tb;

  localparam int RECORDS = 32768;

  localparam logic [7:0] K_WRITE = 8'h01;
  localparam logic [7:0] K_READ = 8'h02;
  localparam logic [7:0] K_RUN = 8'h03;
  localparam logic [7:0] K_BG_WRITE = 8'h04;
  localparam logic [7:0] K_BG_READ = 8'h05;
  localparam logic [7:0] K_BG_TIMED_READ = 8'h06;
  localparam logic [7:0] K_TIMED_READ = 8'h07;
  localparam logic [7:0] K_DELTA = 8'h08;
  localparam logic [7:0] K_RATE = 8'h09;
  localparam logic [7:0] K_SYNC = 8'h0A;
  localparam logic [7:0] K_CONFIG = 8'h0B;
  localparam logic [7:0] K_PREFIX = 8'h0C;
  localparam logic [7:0] K_PREFIX_CHECK = 8'h0D;
  localparam logic [7:0] K_APB_WRITE = 8'h0E;
  localparam logic [7:0] K_APB_READ = 8'h0F;
  localparam logic [7:0] K_STEP = 8'h10;
  localparam logic [7:0] K_START = 8'h11;
  localparam logic [7:0] K_WAIT_DONE = 8'h12;
  localparam logic [7:0] K_IDLE = 8'h13;
  localparam logic [7:0] K_PORTS = 8'h14;
  localparam logic [7:0] K_HOLD = 8'h15;
  localparam logic [7:0] K_BG_DRAIN_READ = 8'h16;
  localparam logic [7:0] K_HELD_PAIR = 8'h17;
  localparam logic [7:0] K_BG_HELD_PAIR = 8'h18;
  localparam logic [7:0] K_REVISION = 8'h19;
  localparam logic [7:0] K_UNCHANGED_WRITE = 8'h1A;
  localparam logic [7:0] K_END = 8'hFF;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] START_PC = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] CYCLES = 12'h010;
  localparam logic [11:0] ID = 12'h014;
  localparam logic [11:0] REVISION = 12'h018;
  localparam logic [31:0] RIGEL_ID = 32'h52494745;
  localparam logic [31:0] RIGEL_REVISION = {8'h00, rigel_pkg::BASE_MAJOR, rigel_pkg::BASE_MINOR,
                                            rigel_pkg::METAL_REVISION};

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real clk_period = 7.30;
  real pclk_period = 20.0;
  real pclk_phase = 3.1;
  bit pclk_hold = 1'b0;

  // Ports
  logic fill_req_valid = 1'b0;
  logic fill_req_ready;
  logic fill_req_write = 1'b0;
  logic [9:0] fill_req_addr = '0;
  logic [63:0] fill_req_wdata = '0;
  logic [7:0] fill_req_wstrb = '0;
  logic fill_rsp_valid;
  logic fill_rsp_ready = 1'b1;
  logic [63:0] fill_rsp_rdata;
  logic done;
  logic irq;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // APB is clocked by clk in scan_mode
  logic apb_clock;
  assign apb_clock = scan_mode ? clk : pclk;

  rigel dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_write(fill_req_write),
    .fill_req_addr(fill_req_addr),
    .fill_req_wdata(fill_req_wdata),
    .fill_req_wstrb(fill_req_wstrb),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_rdata(fill_rsp_rdata),
    .done(done),
    .irq(irq),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run setup
  string test_name = "workload";
  string case_file;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  logic [191:0] records [RECORDS];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    if (test_name == "random") begin
      case_file = $sformatf("tests/cases/random_%0d.hex", seed);
    end else begin
      case_file = $sformatf("tests/cases/%s.hex", test_name);
    end

    // pclk drifts against clk in the crossing and reset runs
    if (test_name == "resets" || test_name == "apb") begin
      pclk_period = 20.013;
      pclk_phase = 3.1 + 0.37 * seed;
    end
  end

  initial begin
    #(0.01);
    #(clk_period / 2.0);
    forever begin
      clk = ~clk;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(pclk_phase);
    forever begin
      if (pclk || !pclk_hold) begin
        pclk = ~pclk;
      end
      #(pclk_period / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  initial begin
    #1;
    #(400000.0 * clk_period);
    $display("BENCH FAIL: watchdog after %0d clk cycles", cycle);
    $finish;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL: %s (clk cycle %0d)", text, cycle);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Fill port driver
  typedef struct {
    int gap;
    bit write;
    logic [9:0] address;
    logic [63:0] data;
    logic [63:0] mask;
    int timed;
    int klass;
    int low;
    int high;
    bit capture;
    bit background;
  } fill_op_t;

  typedef struct {
    logic [9:0] address;
    logic [63:0] data;
    logic [63:0] mask;
    int timed;
    int klass;
    int low;
    int high;
    bit capture;
    longint issued;
  } fill_expect_t;

  fill_op_t fill_queue[$];
  fill_expect_t expected[$];
  fill_op_t current;
  bit fill_busy = 1'b0;
  int busy_cycles = 0;
  int rsp_low_percent = 0;
  int hold_cycles = 0;
  longint baseline[3] = '{-1, -1, -1};
  logic [63:0] captured[int];
  int background_beats = 0;
  longint background_first = -1;
  longint background_last = -1;
  bit check_reset_ports = 1'b0;
  bit reset_window = 1'b0;
  bit ports_judged = 1'b0;
  int flushes = 0;
  bit drain_expected = 1'b0;
  int drain_distance = 0;
  int drain_waits = 0;
  longint drain_mark = -1;
  longint last_transfer = -1;

  always @(negedge clk) begin
    if (!fill_busy) begin
      fill_req_valid = 1'b0;
      if (fill_queue.size() > 0) begin
        if (fill_queue[0].gap > 0) begin
          fill_queue[0].gap--;
        end else if (fill_queue[0].timed == 0 || fill_queue[0].timed >= 4 || expected.size() == 0) begin
          current = fill_queue.pop_front();
          if (current.timed == 6) begin
            hold_cycles = current.low;
          end
          fill_req_write = current.write;
          fill_req_addr = current.address;
          fill_req_wdata = current.write ? current.data : $urandom();
          fill_req_wstrb = current.write ? current.mask[7:0] : 8'h00;
          fill_req_valid = 1'b1;
          fill_busy = 1'b1;
          busy_cycles = 0;
        end
      end
    end else if (rst_n) begin
      busy_cycles++;
      if (busy_cycles == 4000) begin
        fail($sformatf("fill request to 0x%03h never accepted", current.address));
      end
    end

    if (hold_cycles > 0) begin
      hold_cycles--;
      fill_rsp_ready = 1'b0;
    end else begin
      fill_rsp_ready = ($urandom_range(99) >= rsp_low_percent);
    end
  end

  // Handshakes and response checks
  logic last_rsp_valid = 1'b0;
  logic last_rsp_ready = 1'b0;
  logic [63:0] last_rsp_data = '0;

  always @(posedge clk) begin
    if (fill_req_valid && fill_req_ready && fill_busy) begin
      if (!current.write) begin
        expected.push_back('{current.address, current.data, current.mask, current.timed,
                             current.klass, current.low, current.high, current.capture, cycle});
      end
      if (current.background) begin
        background_beats++;
        if (background_first < 0) begin
          background_first = cycle;
        end
        background_last = cycle;
      end
      fill_busy = 1'b0;
    end

    // Outputs hold a random state until the first reset has acted
    if (ports_judged && rst_n && last_rsp_valid && !last_rsp_ready) begin
      if (!fill_rsp_valid || fill_rsp_rdata != last_rsp_data) begin
        fail("fill response dropped or changed while fill_rsp_ready was low");
      end
    end
    last_rsp_valid = fill_rsp_valid;
    last_rsp_ready = fill_rsp_ready;
    last_rsp_data = fill_rsp_rdata;

    if (ports_judged && fill_rsp_valid && fill_rsp_ready) begin
      check_response();
    end

    if (check_reset_ports && (fill_req_ready || fill_rsp_valid)) begin
      fail("fill port active while the core is in reset");
    end
  end

  task automatic check_response();
    fill_expect_t head;
    longint latency;
    if (expected.size() == 0) begin
      // a read accepted just before a core reset may still answer
      if (!reset_window) begin
        fail($sformatf("fill response 0x%016h without a read", fill_rsp_rdata));
      end
      return;
    end
    head = expected.pop_front();
    latency = cycle - head.issued;
    if (head.capture) begin
      captured[head.address] = fill_rsp_rdata;
    end else if (((fill_rsp_rdata ^ head.data) & head.mask) != 0) begin
      fail($sformatf("fill read 0x%03h returned 0x%016h, expected 0x%016h", head.address,
                     fill_rsp_rdata, head.data));
    end
    if (head.timed == 1) begin
      baseline[head.klass] = latency;
      $display("fill read latency, idle core, class %0d: %0d cycles", head.klass, latency);
    end else if (head.timed == 2) begin
      $display("fill read latency with the macro busy, class %0d: %0d cycles (%0d over idle)",
               head.klass, latency, latency - baseline[head.klass]);
      if (baseline[head.klass] < 0) begin
        fail("timed read without an idle latency");
      end else if (latency - baseline[head.klass] < head.low
                   || latency - baseline[head.klass] > head.high) begin
        fail($sformatf("forced grant took %0d extra cycles, expected %0d to %0d",
                       latency - baseline[head.klass], head.low, head.high));
      end
    end else if (head.timed == 4) begin
      baseline[head.klass] = cycle - last_transfer;
      $display("held read, idle core, class %0d: %0d cycles after the response before it",
               head.klass, cycle - last_transfer);
    end else if (head.timed == 5) begin
      $display("held read with the macro busy, class %0d: %0d cycles after the response before it",
               head.klass, cycle - last_transfer);
      if (baseline[head.klass] < 0) begin
        fail("held read without an idle figure");
      end else if (cycle - last_transfer - baseline[head.klass] < head.low
                   || cycle - last_transfer - baseline[head.klass] > head.high) begin
        fail($sformatf("held read took %0d extra cycles, expected %0d to %0d",
                       cycle - last_transfer - baseline[head.klass], head.low, head.high));
      end
    end else if (head.timed == 3) begin
      // A read that waited was granted no later than the first cycle after the last core access
      // to its macro, so its response less the idle latency marks that cycle or an earlier one.
      if (baseline[head.klass] < 0) begin
        fail("drain read without an idle latency");
      end else if (latency > baseline[head.klass]) begin
        drain_waits++;
        if (cycle - baseline[head.klass] > drain_mark) begin
          drain_mark = cycle - baseline[head.klass];
        end
      end
    end
    last_transfer = cycle;
  endtask

  task automatic fill_push(input fill_op_t op);
    while (fill_queue.size() >= 8) begin
      @(negedge clk);
    end
    fill_queue.push_back(op);
  endtask

  task automatic fill_sync(input int limit);
    int waited = 0;
    while (fill_queue.size() > 0 || fill_busy || expected.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d fill reads still unanswered", expected.size()));
        expected.delete();
        return;
      end
    end
  endtask

  task automatic fill_flush();
    reset_window = 1'b1;
    flushes++;
    fill_queue.delete();
    expected.delete();
    fill_busy = 1'b0;
    fill_req_valid = 1'b0;
  endtask

  // APB master
  bit apb_after_reset = 1'b0;

  // The first transfer after presetn may see wait states while the release synchronizer runs
  always @(posedge presetn) begin
    apb_after_reset = 1'b1;
  end

  // pslverr only with pready
  // The APB flops run on clk in scan_mode, so the check is held to pclk outside it.
  always @(posedge pclk) begin
    if (ports_judged && presetn && !scan_mode && apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
      fail($sformatf("apb_pslverr high while apb_pready is %b, paddr 0x%03h", apb_pready,
                     apb_paddr));
    end
  end

  // Setup phase, then the first access cycle
  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [3:0] strobes);
    @(negedge apb_clock);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom();
    apb_pstrb = write ? strobes : 4'h0;
    @(negedge apb_clock);
    apb_penable = 1'b1;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobes, output logic [31:0] rdata,
                              output logic error, output bit completed);
    int waits = 0;
    completed = 1'b0;
    rdata = '0;
    error = 1'b0;
    apb_setup(write, address, wdata, strobes);
    forever begin
      @(posedge apb_clock);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        completed = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits == 100) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
    end
    @(negedge apb_clock);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (completed && waits > 0 && !apb_after_reset) begin
      fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
    end
    if (completed) begin
      apb_after_reset = 1'b0;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobes, input logic error_expected);
    logic [31:0] rdata;
    logic error;
    bit completed;
    apb_transfer(1'b1, address, value, strobes, rdata, error, completed);
    if (completed && error !== error_expected) begin
      fail($sformatf("APB write 0x%08h to 0x%03h: pslverr %b, expected %b", value, address, error,
                     error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    bit completed;
    apb_transfer(1'b0, address, 32'h0, 4'h0, value, error, completed);
    if (completed && error !== 1'b0) begin
      fail($sformatf("APB read of 0x%03h answered with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (((rdata ^ value) & mask) != 0) begin
      fail($sformatf("APB read of 0x%03h gave 0x%08h, expected 0x%08h under 0x%08h", address, rdata,
                     value, mask));
    end
  endtask

  task automatic apb_write_unchanged(input logic [11:0] address, input logic [31:0] value,
                                     input logic [3:0] strobes, input logic error_expected);
    logic [31:0] old_value;
    logic [31:0] new_value;
    apb_read(address, old_value);
    apb_write(address, value, strobes, error_expected);
    apb_read(address, new_value);
    if (new_value !== old_value) begin
      fail($sformatf("APB write 0x%08h with strobes %b changed 0x%03h from 0x%08h to 0x%08h", value,
                     strobes, address, old_value, new_value));
    end
  endtask

  // Unlike apb_transfer, this master keeps its transfer up through presetn until pready, as APB
  // allows. It counts the pclk edges from the release of presetn to the answer.
  task automatic apb_held_transfer(input bit write, input logic [11:0] address,
                                   input logic [31:0] wdata, input logic [3:0] strobes,
                                   output logic [31:0] rdata, output logic error,
                                   output int edges);
    int waits = 0;
    edges = 0;
    rdata = '0;
    error = 1'b0;
    apb_setup(write, address, wdata, strobes);
    forever begin
      @(posedge apb_clock);
      if (presetn) begin
        edges++;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits == 100) begin
        fail($sformatf("APB access to 0x%03h held through presetn never completed", address));
        edges = -1;
        break;
      end
    end
    @(negedge apb_clock);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_after_reset = 1'b0;
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input int limit);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      apb_read(STATUS, status);
      if (((status ^ value) & mask) == 0) begin
        return;
      end
    end
    fail($sformatf("STATUS stayed at 0x%02h, waiting for 0x%02h under 0x%02h", status, value, mask));
  endtask

  // Core runs
  fill_op_t background[$];
  longint run_cycles[64];
  longint run_bench_cycles[64];
  longint run_macs[64];
  int runs = 0;
  real fill_rate;
  longint start_cycle;

  // Every start clears done, so a falling done marks a run
  int run_starts = 0;
  longint done_fell = -1;
  longint done_rose = -1;

  always @(negedge done) begin
    if (ports_judged) begin
      run_starts++;
      done_fell = cycle;
    end
  end

  always @(posedge done) begin
    done_rose = cycle;
  end

  task automatic start_core(input int start_word, input logic error_expected);
    apb_write(START_PC, 32'(start_word), 4'hF, 1'b0);
    apb_write(CTRL, 32'h1, 4'hF, error_expected);
    start_cycle = cycle;
  endtask

  // A reset flush ends the pushing, so that no operation from before the reset is issued after it.
  // Two of these can run at once, so the queue is checked again after every wait.
  task automatic push_background();
    int epoch = flushes;
    while (background.size() > 0 && epoch == flushes) begin
      while (fill_queue.size() >= 8 && epoch == flushes) begin
        @(negedge clk);
      end
      if (epoch == flushes && background.size() > 0) begin
        fill_queue.push_back(background.pop_front());
      end
    end
  endtask

  longint done_cycle;

  task automatic wait_done(input int delay, input longint limit);
    longint waited = 0;
    bit pushed = 1'b0;
    bit seen = 1'b0;
    while (done) begin
      @(negedge clk);
      waited++;
      if (waited == 200) begin
        fail("done did not fall after START");
        return;
      end
    end
    while (!done || background.size() > 0) begin
      if (waited >= delay && !pushed) begin
        fork
          push_background();
        join_none
        pushed = 1'b1;
      end
      @(negedge clk);
      waited++;
      if (done && !seen) begin
        done_cycle = cycle;
        seen = 1'b1;
      end
      if (waited == limit) begin
        fail("done did not rise");
        return;
      end
    end
    if (!seen) begin
      done_cycle = cycle;
    end
  endtask

  // The HALT bundle makes the last access and passes E1 to WB before done may rise
  task automatic check_drain(input longint end_cycle);
    if (drain_waits == 0) begin
      fail("no drain read waited on the core");
    end else begin
      $display("done rose %0d cycles after the last fill wait on the core (%0d reads waited)",
               end_cycle - drain_mark, drain_waits);
      if (end_cycle - drain_mark < drain_distance) begin
        fail($sformatf("done rose %0d cycles after the last core access, expected at least %0d",
                       end_cycle - drain_mark, drain_distance));
      end
    end
    drain_expected = 1'b0;
    drain_waits = 0;
    drain_mark = -1;
  endtask

  task automatic run_program(input int start_word, input int delay, input longint macs);
    logic [31:0] count;
    longint end_cycle;
    background_beats = 0;
    background_first = -1;
    background_last = -1;
    start_core(start_word, 1'b0);
    wait_done(delay, 200000);
    end_cycle = done_cycle;
    fill_sync(20000);
    if (drain_expected) begin
      check_drain(end_cycle);
    end
    wait_status(32'h2, 32'h2, 20);
    apb_read(CYCLES, count);
    run_cycles[runs] = count;
    run_bench_cycles[runs] = end_cycle - start_cycle;
    run_macs[runs] = macs;
    $display("run %0d: start word %0d, CYCLES %0d, %0d cycles from the START write to done", runs,
             start_word, count, end_cycle - start_cycle);
    fill_rate = 0.0;
    if (background_beats > 1) begin
      fill_rate = real'(background_beats) / real'(background_last - background_first + 1);
      $display("fill rate %.2f beats per cycle (%0d beats)", fill_rate, background_beats);
    end
    runs++;
  endtask

  // Prefix checks after a HALT command
  int prefix_group[$];
  int prefix_address[$];
  logic [31:0] prefix_final[$];
  logic [31:0] prefix_initial[$];

  task automatic prefix_check(input bit partial);
    int length[int];
    bit ended[int];
    int first_length = -1;
    int size[int];
    captured.delete();
    for (int index = 0; index < prefix_address.size(); index++) begin
      fill_push('{0, 1'b0, 10'(10'h200 + prefix_address[index] / 2), 64'h0, 64'h0, 0, 0, 0, 0, 1'b1,
                 1'b0});
    end
    fill_sync(20000);
    for (int index = 0; index < prefix_address.size(); index++) begin
      int group;
      int row;
      logic [31:0] word;
      group = prefix_group[index];
      row = 10'h200 + prefix_address[index] / 2;
      if (!captured.exists(row)) begin
        fail("prefix word not read");
        return;
      end
      word = prefix_address[index] % 2 ? captured[row][63:32] : captured[row][31:0];
      if (!length.exists(group)) begin
        length[group] = 0;
        ended[group] = 1'b0;
        size[group] = 0;
      end
      size[group]++;
      if (!ended[group] && word == prefix_final[index]) begin
        length[group]++;
      end else if (word == prefix_initial[index]) begin
        ended[group] = 1'b1;
      end else begin
        fail($sformatf("word %0d holds 0x%08h, neither its final 0x%08h nor its initial 0x%08h",
                       prefix_address[index], word, prefix_final[index], prefix_initial[index]));
      end
    end
    foreach (length[group]) begin
      $display("group %0d: %0d of %0d iterations done before the halt", group, length[group],
               size[group]);
      if (first_length < 0) begin
        first_length = length[group];
      end else if (length[group] != first_length) begin
        fail("the halt split a bundle: groups hold different counts");
      end
      if (partial && (length[group] == 0 || length[group] == size[group])) begin
        fail("the halt did not stop the run part way");
      end
    end
    prefix_group.delete();
    prefix_address.delete();
    prefix_final.delete();
    prefix_initial.delete();
  endtask

  // Reset procedures
  bit apb_traffic_stop;

  task automatic core_reset_mid(input int start_word, input int delay, input int length);
    logic [31:0] status;
    start_core(start_word, 1'b0);
    fork
      push_background();
    join_none
    wait_clk(delay);
    $display("rst_n low for %0d cycles from cycle %0d, %0d fill operations in flight", length + 4,
             cycle, fill_queue.size() + background.size() + expected.size());
    rst_n = 1'b0;
    fill_flush();
    background.delete();
    wait_clk(4);
    check_reset_ports = 1'b1;
    wait_status(32'h4, 32'h4, 20);
    apb_write(CTRL, 32'h1, 4'hF, 1'b1);
    apb_write(CTRL, 32'h2, 4'hF, 1'b1);
    apb_write_unchanged(STATUS, 32'h7, 4'h1, 1'b1);
    apb_write_unchanged(CYCLES, 32'hFFFFFFFF, 4'hF, 1'b1);
    apb_write_unchanged(ID, 32'h0, 4'h0, 1'b1);
    apb_write_unchanged(REVISION, 32'h0, 4'hF, 1'b1);
    apb_expect(STATUS, 32'h4, 32'h1F);
    apb_expect(ID, RIGEL_ID, 32'hFFFFFFFF);
    apb_expect(REVISION, RIGEL_REVISION, 32'hFFFFFFFF);
    apb_write(START_PC, 32'h123, 4'hF, 1'b0);
    apb_expect(START_PC, 32'h123, 32'h3FF);
    wait_clk(length);
    if (done !== 1'b0) begin
      fail("done is not low in a core reset");
    end

    // a fill write and read from the first cycle after the reset
    @(negedge clk);
    check_reset_ports = 1'b0;
    rst_n = 1'b1;
    reset_window = 1'b0;
    fill_push('{0, 1'b1, 10'h2C7, 64'hC0DE_0000_5EED_0001, 64'hFF, 0, 0, 0, 0, 1'b0, 1'b0});
    fill_push('{0, 1'b0, 10'h2C7, 64'hC0DE_0000_5EED_0001, '1, 0, 0, 0, 0, 1'b0, 1'b0});
    fill_sync(2000);
    wait_status(32'h0, 32'h17, 20);
  endtask

  task automatic apb_traffic();
    logic [31:0] value;
    logic error;
    bit completed;
    while (!apb_traffic_stop) begin
      apb_transfer(1'b0, ID, 32'h0, 4'h0, value, error, completed);
      if (!completed) begin
        // first access right after the reset ends
        wait (presetn);
        apb_transfer(1'b0, ID, 32'h0, 4'h0, value, error, completed);
        if (!completed) begin
          fail("APB access after the reset did not complete");
        end
      end
      if (completed && (value !== RIGEL_ID || error !== 1'b0)) begin
        fail($sformatf("ID read 0x%08h during APB traffic", value));
      end
    end
  endtask

  task automatic apb_reset_mid(input int start_word, input int delay, input int pclk_cycles);
    start_core(start_word, 1'b0);
    fork
      push_background();
    join_none
    apb_traffic_stop = 1'b0;
    fork
      apb_traffic();
    join_none
    wait_clk(delay);
    #(0.3 * clk_period);
    $display("presetn low for %0d pclk cycles from clk cycle %0d while the core runs", pclk_cycles,
             cycle);
    presetn = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #(1.7);
    presetn = 1'b1;
    wait_done(0, 200000);
    apb_traffic_stop = 1'b1;
    wait (!apb_psel);
    for (int index = 0; index < 200; index++) begin
      @(negedge clk);
      if (!done) begin
        fail("done fell after the APB reset: the core restarted");
        break;
      end
    end
    fill_sync(20000);
    wait_status(32'h2, 32'h7, 20);
  endtask

  task automatic minimum_reset(input bit core, input bit apb, input bit random_state);
    logic [31:0] ignored;
    logic error;
    bit completed;
    if (random_state) begin
      for (int index = 0; index < 40; index++) begin
        fill_push('{$urandom_range(2), 1'b1, 10'($urandom()), {$urandom(), $urandom()},
                   64'($urandom_range(255)), 0, 0, 0, 0, 1'b0, 1'b0});
      end
      apb_transfer(1'b1, IRQ_ENABLE, $urandom(), 4'hF, ignored, error, completed);
      apb_transfer(1'b1, START_PC, $urandom(), 4'hF, ignored, error, completed);
      if (core) begin
        apb_transfer(1'b1, CTRL, 32'h1, 4'hF, ignored, error, completed);
      end
      wait_clk($urandom_range(60, 5));
    end
    @(negedge clk);
    $display("minimum reset at cycle %0d: rst_n %b, presetn %b, random state %b", cycle, core, apb,
             random_state);
    if (core) begin
      rst_n = 1'b0;
      fill_flush();
    end
    if (apb) begin
      presetn = 1'b0;
    end
    fork
      begin
        repeat (9) @(posedge clk);
        @(negedge clk);
        if (core) begin
          rst_n = 1'b1;
        end
      end
      begin
        repeat (4) @(posedge pclk);
        #(1.0);
        if (apb) begin
          presetn = 1'b1;
        end
      end
    join
    if (!core) begin
      fill_sync(4000);
    end
    reset_window = 1'b0;
    wait_status(32'h0, 32'h15, 40);
  endtask

  task automatic crossing_reset(input int start_word, input int offset, input int which);
    apb_write(START_PC, 32'(start_word), 4'hF, 1'b0);
    apb_write(CTRL, 32'h1, 4'hF, 1'b0);
    wait_clk(offset);
    $display("reset %0d (1 rst_n, 2 presetn) at minimum length, %0d clk cycles after the START write",
             which, offset);
    if (which == 1) begin
      rst_n = 1'b0;
      fill_flush();
      repeat (9) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end else begin
      #(0.2 * clk_period);
      presetn = 1'b0;
      fork
        repeat (4) @(posedge pclk);
        repeat (8) @(posedge clk);
      join
      #(0.9);
      presetn = 1'b1;
    end
    reset_window = 1'b0;
    wait_status(32'h0, 32'h15, 400);
  endtask

  // The START crosses before presetn acts on the clk side, and the core must keep the
  // IRQ_ENABLE of the accepted write although the APB flops are cleared before it copies them.
  task automatic start_in_reset(input int start_word);
    logic [31:0] ignored;
    logic error;
    bit completed;
    apb_write(IRQ_ENABLE, 32'h1, 4'hF, 1'b0);
    apb_write(START_PC, 32'(start_word), 4'hF, 1'b0);
    fork
      apb_transfer(1'b1, CTRL, 32'h1, 4'hF, ignored, error, completed);
      begin
        @(negedge pclk);
        @(posedge pclk);
        #(17.0);
        $display("presetn low 17 ns after the setup edge of a START write, clk cycle %0d", cycle);
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        #(1.0);
        presetn = 1'b1;
      end
    join
    if (completed) begin
      fail("START write completed through presetn");
    end
    wait_done(0, 200000);
    if (irq !== 1'b1) begin
      fail("irq low after a run started with IRQ_ENABLE set");
    end
  endtask

  // presetn falls before the setup phase of a held transfer (phase 0), in its setup cycle (1) or
  // in its access cycle (2), and the held access phase must be answered without an error in the
  // first cycle after the release. That is the fourth pclk edge after presetn rises: two for the
  // release synchronizer, one that decodes the access phase and one that takes the answer. A write
  // must start nothing, and a START launched before the reset either runs or is dropped.
  task automatic held_reset(input logic [11:0] address, input logic [63:0] setting,
                            input logic [9:0] counter_row);
    bit write = setting[36];
    bit may_run = setting[37];
    int phase = int'(setting[39:38]);
    int length = int'(setting[43:40]);
    int skip = int'(setting[47:44]);
    real delay = real'(setting[55:48]) / 10.0;
    string name;
    logic [31:0] count_before;
    logic [31:0] rdata;
    logic error;
    int edges;
    int starts;
    bit done_before;
    bit irq_before;
    real fall;
    name = $sformatf("held read of 0x%03h (phase %0d)", address, phase);
    if (write) begin
      name = $sformatf("held write of 0x%03h (phase %0d)", address, phase);
    end
    if (may_run) begin
      captured.delete();
      fill_push('{0, 1'b0, counter_row, 64'h0, 64'h0, 0, 0, 0, 0, 1'b1, 1'b0});
      fill_sync(2000);
      count_before = captured[counter_row][31:0];
    end
    starts = run_starts;
    done_before = done;
    irq_before = irq;
    $display("%s, presetn low for %0d pclk cycles at clk cycle %0d", name, length, cycle);

    if (phase == 0) begin
      @(posedge pclk);
      #(delay);
      presetn = 1'b0;
      fall = $realtime;
    end
    fork
      begin
        repeat (skip) @(negedge pclk);
        apb_held_transfer(write, address, setting[31:0], setting[35:32], rdata, error, edges);
      end
      begin
        if (phase != 0) begin
          @(negedge pclk);
          if (phase == 2) begin
            @(posedge pclk);
          end
          #(delay);
          presetn = 1'b0;
          fall = $realtime;
        end
        #(real'(length) * pclk_period - ($realtime - fall));
        presetn = 1'b1;
      end
    join
    if (edges != 4) begin
      fail($sformatf("%s answered at pclk edge %0d after the release, expected 4", name, edges));
    end
    if (error !== 1'b0) begin
      fail($sformatf("%s answered with pslverr after the reset", name));
    end
    if (!write && rdata !== setting[31:0]) begin
      fail($sformatf("%s returned 0x%08h, expected 0x%08h", name, rdata, setting[31:0]));
    end

    // a run that the held transfer starts would begin a few clk cycles after its answer
    wait_clk(200);
    for (int waited = 0; !done; waited++) begin
      if (waited == 20000) begin
        fail($sformatf("done did not rise after the %s", name));
        break;
      end
      @(negedge clk);
    end
    wait_clk(20);
    starts = run_starts - starts;
    if (starts > int'(may_run)) begin
      fail($sformatf("%s: %0d runs started, expected at most %0d", name, starts, int'(may_run)));
    end else if (starts == 1 && irq !== 1'b1) begin
      fail($sformatf("%s: irq low after the launched run, which had IRQ_ENABLE set", name));
    end else if (starts == 0 && (done !== done_before || irq !== irq_before)) begin
      fail($sformatf("%s: done, irq went from %b%b to %b%b without a run", name, done_before,
                     irq_before, done, irq));
    end

    // the run, if any, must be the launched program's, which counts its runs
    if (may_run) begin
      captured.delete();
      fill_push('{0, 1'b0, counter_row, 64'h0, 64'h0, 0, 0, 0, 0, 1'b1, 1'b0});
      fill_sync(2000);
      $display("%s: %0d runs, launched program count %0d to %0d", name, starts, count_before,
               captured[counter_row][31:0]);
      if (captured[counter_row][31:0] - count_before != 32'(starts)) begin
        fail($sformatf("%s: launched program counted %0d runs, done fell %0d times", name,
                       captured[counter_row][31:0] - count_before, starts));
      end
    end
  endtask

  // presetn rises just after pclk edge 0 and a transfer has its setup phase at edge 1, 2 or 3,
  // while the release synchronizer still holds the APB side in reset for the first two. It must be
  // answered at edge 4 and act as any transfer, with its usual error. A START must give exactly one
  // run of the program at START_PC, which counts its runs in the low word of counter_row.
  task automatic release_transfer(input logic [11:0] address, input logic [63:0] setting,
                                  input logic [31:0] read_mask, input logic [9:0] counter_row);
    bit start = setting[36];
    bit error_expected = setting[37];
    bit read = setting[38];
    bit busy = setting[39];
    int setup_edge = int'(setting[41:40]);
    int length = int'(setting[47:44]);
    string name;
    logic [31:0] count_before;
    logic [31:0] rdata;
    logic [31:0] count;
    logic error;
    int edges;
    int starts;
    int waited;
    name = $sformatf("write of 0x%03h with its setup at pclk edge %0d after the release", address,
                     setup_edge);
    if (read) begin
      name = $sformatf("read of 0x%03h with its setup at pclk edge %0d after the release", address,
                       setup_edge);
    end
    if (busy) begin
      name = {name, " during a run"};
      if (done !== 1'b0) begin
        fail($sformatf("%s: no run in progress", name));
      end
    end
    if (start) begin
      if (done !== 1'b1) begin
        fail($sformatf("%s: the core is not idle", name));
      end
      captured.delete();
      fill_push('{0, 1'b0, counter_row, 64'h0, 64'h0, 0, 0, 0, 0, 1'b1, 1'b0});
      fill_sync(2000);
      count_before = captured[counter_row][31:0];
    end
    starts = run_starts;
    $display("%s, presetn low for %0d pclk cycles at clk cycle %0d", name, length, cycle);

    // presetn low for length pclk edges, the last of them edge 0
    @(posedge pclk);
    #(0.9);
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #(0.9);
    presetn = 1'b1;

    // The held master counts the edges after the setup edge up to the answer
    repeat (setup_edge - 1) @(negedge pclk);
    apb_held_transfer(!read, address, setting[31:0], setting[35:32], rdata, error, edges);
    if (edges >= 0 && setup_edge + edges != 4) begin
      fail($sformatf("%s answered at pclk edge %0d, expected 4", name, setup_edge + edges));
    end
    if (error !== error_expected) begin
      fail($sformatf("%s: pslverr %b, expected %b", name, error, error_expected));
    end
    if (read && ((rdata ^ setting[31:0]) & read_mask) != 0) begin
      fail($sformatf("%s returned 0x%08h, expected 0x%08h under 0x%08h", name, rdata,
                     setting[31:0], read_mask));
    end

    // The run in progress must end as it would have without the reset. A START that reached the
    // core would restart it and clear the counter, so CYCLES is held to the bench count of the run.
    if (busy) begin
      if (done !== 1'b0) begin
        fail($sformatf("%s: the run ended before the answer", name));
      end
      for (waited = 0; !done; waited++) begin
        if (waited == 20000) begin
          fail($sformatf("done did not rise after the %s", name));
          return;
        end
        @(negedge clk);
      end
      for (waited = 0; waited < 200; waited++) begin
        @(negedge clk);
        if (!done) begin
          fail($sformatf("done fell after the %s", name));
          break;
        end
      end
      apb_read(CYCLES, count);
      $display("%s: CYCLES %0d, done low for %0d clk cycles", name, count, done_rose - done_fell);
      if (run_starts != starts) begin
        fail($sformatf("%s: %0d runs started during a run", name, run_starts - starts));
      end
      if (longint'(count) != done_rose - done_fell) begin
        fail($sformatf("%s: CYCLES %0d, but done was low for %0d clk cycles", name, count,
                       done_rose - done_fell));
      end
      return;
    end
    if (!start) begin
      return;
    end

    // one run, begun a few clk cycles after the answer
    for (waited = 0; done && waited < 200; waited++) begin
      @(negedge clk);
    end
    if (done) begin
      fail($sformatf("%s started no run", name));
      return;
    end
    for (waited = 0; !done; waited++) begin
      if (waited == 20000) begin
        fail($sformatf("done did not rise after the %s", name));
        return;
      end
      @(negedge clk);
    end
    wait_clk(200);
    starts = run_starts - starts;
    if (starts != 1) begin
      fail($sformatf("%s: %0d runs started, expected 1", name, starts));
    end
    captured.delete();
    fill_push('{0, 1'b0, counter_row, 64'h0, 64'h0, 0, 0, 0, 0, 1'b1, 1'b0});
    fill_sync(2000);
    $display("%s: %0d runs, program count %0d to %0d", name, starts, count_before,
             captured[counter_row][31:0]);
    if (captured[counter_row][31:0] - count_before != 32'd1) begin
      fail($sformatf("%s: the program at START_PC counted %0d runs, expected 1", name,
                     captured[counter_row][31:0] - count_before));
    end
  endtask

  // Switch the APB clock while both clk and pclk are low, so that the mux makes no edge
  task automatic scan_clocking(input bit enable, input bit apb_reset);
    pclk_hold = 1'b1;
    wait (!pclk);
    @(negedge clk);
    scan_mode = enable;
    $display("scan_mode %b at clk cycle %0d, pclk %s", enable, cycle, enable ? "stopped" : "running");
    // The synchronizer is bypassed, but the clk side still needs the 80 ns minimum to mask the
    // toggle change, so presetn stays low for 11 clk cycles.
    if (apb_reset) begin
      presetn = 1'b0;
      repeat (11) @(negedge clk);
      presetn = 1'b1;
    end
    if (!enable) begin
      pclk_hold = 1'b0;
    end
  endtask

  task automatic halt_mid(input int start_word, input int delay);
    start_core(start_word, 1'b0);
    wait_clk(delay);
    apb_write(CTRL, 32'h2, 4'hF, 1'b0);
    wait_done(0, 200000);
  endtask

  // Record player
  logic [191:0] entry;
  logic [7:0] kind;
  logic [15:0] address;
  logic [15:0] gap;
  logic [23:0] aux;
  logic [63:0] data;
  logic [63:0] mask;
  longint offsets[$];

  initial begin
    for (int index = 0; index < RECORDS; index++) begin
      records[index] = {8'hEE, 184'h0};
    end
    #0;
    $readmemh(case_file, records);
    if (records[0][191:184] == 8'hEE) begin
      $display("BENCH FAIL: no records in %s", case_file);
      $finish;
    end
    $display("test %s, seed %0d, clk %.3f ns, pclk %.3f ns, records from %s", test_name, seed,
             clk_period, pclk_period, case_file);

    // both resets low at the start
    repeat (10) @(posedge clk);
    @(negedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    ports_judged = 1'b1;

    for (int index = 0; index < RECORDS; index++) begin
      entry = records[index];
      {kind, address, gap, aux, data, mask} = entry;
      case (kind)
        K_WRITE: begin
          fill_push('{0, 1'b1, address[9:0], data, mask, 0, 0, 0, 0, 1'b0, 1'b0});
        end
        K_READ: begin
          fill_push('{0, 1'b0, address[9:0], data, mask, 0, 0, 0, 0, 1'b0, 1'b0});
        end
        K_BG_WRITE: begin
          background.push_back('{int'(gap), 1'b1, address[9:0], data, mask, 0, 0, 0, 0, 1'b0, 1'b1});
        end
        K_BG_READ: begin
          background.push_back('{int'(gap), 1'b0, address[9:0], data, mask, 0, 0, 0, 0, 1'b0, 1'b1});
        end
        K_BG_DRAIN_READ: begin
          background.push_back('{int'(gap), 1'b0, address[9:0], data, mask, 3, int'(aux[23:16]),
                                 int'(aux[7:0]), 0, 1'b0, 1'b1});
          drain_expected = 1'b1;
          drain_distance = int'(aux[7:0]);
        end
        // The first read holds fill_rsp_ready low, so the second one is accepted but may
        // not start until the first response has been taken.
        K_HELD_PAIR: begin
          fill_push('{0, 1'b0, address[9:0], data, '1, 6, 0, int'(aux[7:0]), 0, 1'b0, 1'b0});
          fill_push('{0, 1'b0, 10'(address[9:0] + 10'd1), mask, '1, 4, int'(aux[23:16]), 0, 0, 1'b0,
                      1'b0});
        end
        K_BG_HELD_PAIR: begin
          background.push_back('{int'(gap), 1'b0, address[9:0], data, '1, 6, 0, int'(aux[7:0]), 0, 1'b0,
                                 1'b1});
          background.push_back('{0, 1'b0, 10'(address[9:0] + 10'd1), mask, '1, 5, int'(aux[23:16]),
                                 int'(aux[15:8]), int'(aux[15:8]), 1'b0, 1'b1});
        end
        K_BG_TIMED_READ: begin
          background.push_back('{int'(gap), 1'b0, address[9:0], data, mask, 2, int'(aux[23:16]),
                                 int'(aux[7:0]), int'(aux[15:8]), 1'b0, 1'b1});
        end
        K_TIMED_READ: begin
          fill_sync(20000);
          wait_clk(30);
          fill_push('{0, 1'b0, address[9:0], data, mask, 1, int'(aux[23:16]), 0, 0, 1'b0, 1'b0});
        end
        K_RUN: begin
          fill_sync(20000);
          run_program(int'(address), int'(aux[15:0]), longint'(data[31:0]));
          offsets.push_back(run_bench_cycles[runs - 1] - run_cycles[runs - 1]);
        end
        K_DELTA: begin
          longint delta;
          longint bench_delta;
          delta = run_cycles[aux[7:0]] - run_cycles[address];
          bench_delta = run_bench_cycles[aux[7:0]] - run_bench_cycles[address];
          $display("runs %0d and %0d: CYCLES differ by %0d, expected %0d to %0d", address, aux[7:0],
                   delta, data[31:0], data[63:32]);
          if (delta < longint'(data[31:0]) || delta > longint'(data[63:32])) begin
            fail($sformatf("runs %0d and %0d differ by %0d cycles, expected %0d to %0d", address,
                           aux[7:0], delta, data[31:0], data[63:32]));
          end
          if (bench_delta - delta > 1 || delta - bench_delta > 1) begin
            fail($sformatf("CYCLES differs by %0d but the bench counted %0d", delta, bench_delta));
          end
        end
        K_RATE: begin
          real rate;
          rate = real'(run_macs[aux[7:0]] - run_macs[address])
                 / real'(run_cycles[aux[7:0]] - run_cycles[address]);
          if (aux[8]) begin
            $display("FIGURE macs_per_cycle %.2f", rate);
            $display("FIGURE fill_beats_per_cycle %.2f", fill_rate);
          end else begin
            $display("%.2f MACs per cycle without fill traffic", rate);
          end
          if (rate * 100.0 < real'(mask[15:0]) - 0.01) begin
            fail($sformatf("%.2f MACs per cycle, expected at least %.2f", rate,
                           real'(mask[15:0]) / 100.0));
          end
        end
        K_SYNC: begin
          fill_sync(20000);
        end
        K_CONFIG: begin
          rsp_low_percent = int'(aux[7:0]);
        end
        K_PREFIX: begin
          prefix_group.push_back(int'(aux[7:0]));
          prefix_address.push_back(int'(address));
          prefix_final.push_back(data[31:0]);
          prefix_initial.push_back(mask[31:0]);
        end
        K_PREFIX_CHECK: begin
          prefix_check(aux[0]);
        end
        K_APB_WRITE: begin
          apb_write(address[11:0], data[31:0], aux[3:0], aux[8]);
        end
        K_APB_READ: begin
          logic [31:0] value;
          logic error;
          bit completed;
          apb_transfer(1'b0, address[11:0], 32'h0, 4'h0, value, error, completed);
          if (error !== aux[8] || ((value ^ data[31:0]) & mask[31:0]) != 0) begin
            fail($sformatf("APB read of 0x%03h gave 0x%08h pslverr %b, expected 0x%08h under 0x%08h",
                           address, value, error, data[31:0], mask[31:0]));
          end
        end
        // The whole value comes from rigel_pkg, so that a new metal revision needs no new
        // records, and the record holds the base release as a literal to catch a wrong package.
        K_REVISION: begin
          logic [31:0] value;
          apb_read(address[11:0], value);
          if (value !== RIGEL_REVISION) begin
            fail($sformatf("REVISION read 0x%08h, rigel_pkg gives 0x%08h", value, RIGEL_REVISION));
          end
          if (((value ^ data[31:0]) & mask[31:0]) != 0) begin
            fail($sformatf("REVISION read 0x%08h, expected 0x%08h under 0x%08h", value, data[31:0],
                           mask[31:0]));
          end
        end
        K_UNCHANGED_WRITE: begin
          apb_write_unchanged(address[11:0], data[31:0], aux[3:0], aux[8]);
        end
        K_STEP: begin
          fill_sync(20000);
          case (aux[7:0])
            1: halt_mid(int'(address), int'(data[15:0]));
            2: core_reset_mid(int'(address), int'(data[15:0]), int'(data[31:16]));
            3: apb_reset_mid(int'(address), int'(data[15:0]), int'(data[31:16]));
            4: minimum_reset(data[0], data[1], data[2]);
            5: crossing_reset(int'(address), int'(data[15:0]), int'(data[17:16]));
            6: start_in_reset(int'(address));
            7: scan_clocking(data[0], data[1]);
            8: held_reset(address[11:0], data, mask[9:0]);
            9: release_transfer(address[11:0], data, mask[63:32], mask[9:0]);
            default: fail($sformatf("unknown procedure %0d", aux[7:0]));
          endcase
        end
        K_START: begin
          fill_sync(20000);
          start_core(int'(address), aux[8]);
        end
        K_WAIT_DONE: begin
          wait_done(0, 200000);
        end
        K_IDLE: begin
          wait_clk(int'(aux));
        end
        K_PORTS: begin
          if ((({irq, done} ^ data[1:0]) & mask[1:0]) != 0) begin
            fail($sformatf("irq, done are %b%b, expected %b under %b", irq, done, data[1:0],
                           mask[1:0]));
          end
        end
        K_HOLD: begin
          hold_cycles = int'(aux);
        end
        K_END: begin
          break;
        end
        default: begin
          fail($sformatf("record %0d has unknown kind 0x%02h", index, kind));
          break;
        end
      endcase
    end

    // CYCLES and the bench count differ only by the crossing latency
    if (offsets.size() > 1) begin
      longint low = offsets.min()[0];
      longint high = offsets.max()[0];
      $display("START write to core start: %0d to %0d cycles over %0d runs", low, high,
               offsets.size());
      if (high - low > 2 && test_name != "resets") begin
        fail("CYCLES is not consistent with the bench count");
      end
    end

    fill_sync(20000);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
