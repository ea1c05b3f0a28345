// Reset bench for the rigel netlist, driven by four_state_sim.py
`timescale 1ns/10ps

module four_state_tb;
  parameter int CORE_RESET_CYCLES = 9;
  parameter int APB_RESET_CYCLES = 4;
  parameter int RUN_CYCLES = 40;
  localparam real CORE_PERIOD = 7.30;
  localparam real APB_PERIOD = 20.0;
  localparam real RESET_START = 31.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic        fill_req_valid = 1'b0;
  logic        fill_req_write = 1'b0;
  logic [9:0]  fill_req_addr = '0;
  logic [63:0] fill_req_wdata = '0;
  logic [7:0]  fill_req_wstrb = '0;
  wire         fill_req_ready;
  wire         fill_rsp_valid;
  logic        fill_rsp_ready = 1'b0;
  wire  [63:0] fill_rsp_rdata;
  wire         done;
  wire         irq;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  rigel dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  string trace_file;
  integer trace;

  // Both resets fall together between clock edges, from the unknown power-up state
  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("ERROR: +trace= is required");
      $fatal(1);
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("ERROR: cannot write %s", trace_file);
      $fatal(1);
    end

    #(RESET_START);
    rst_n = 1'b0;
    presetn = 1'b0;
    $fdisplay(trace, "reset %0.2f", $realtime);
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        rst_n = 1'b1;
        $fdisplay(trace, "rst_n_release %0.2f", $realtime);
      end
      begin
        #(APB_RESET_CYCLES * APB_PERIOD);
        presetn = 1'b1;
        $fdisplay(trace, "presetn_release %0.2f", $realtime);
      end
    join
  end

  // Sample every output 1 ns ahead of its clock edge
  always @(posedge clk) begin
    #(CORE_PERIOD - 1.0);
    $fdisplay(trace, "clk %0.2f done=%b irq=%b fill_req_ready=%b fill_rsp_valid=%b",
              $realtime, done, irq, fill_req_ready, fill_rsp_valid);
  end

  always @(posedge pclk) begin
    #(APB_PERIOD - 1.0);
    $fdisplay(trace, "pclk %0.2f apb_pready=%b apb_pslverr=%b", $realtime, apb_pready, apb_pslverr);
  end

  initial begin
    #(RESET_START + (CORE_RESET_CYCLES + RUN_CYCLES) * CORE_PERIOD);
    $fclose(trace);
    $finish;
  end
endmodule
