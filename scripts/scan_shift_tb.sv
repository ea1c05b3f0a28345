// Scan shift bench for the rigel netlist, driven by scan_shift_sim.py
`timescale 1ns/10ps

module scan_shift_tb;
  parameter int CYCLES = 560;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real APB_PERIOD = 17.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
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

  // pclk keeps running on its own period, so an APB flop that still takes
  // pclk in scan mode shifts at the wrong times and shows up as a bad chain.
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  logic [7:0] pattern [CYCLES];
  string pattern_file;
  string response_file;
  integer response;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("ERROR: +pattern= and +response= are required");
      $fatal(1);
    end
    $readmemb(pattern_file, pattern);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("ERROR: cannot write %s", response_file);
      $fatal(1);
    end

    // Drive on the falling edge, sample just ahead of the next rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #(SHIFT_PERIOD / 2 - 2.0);
      $fdisplay(response, "%b", scan_out);
    end
    $fclose(response);
    $finish;
  end
endmodule
