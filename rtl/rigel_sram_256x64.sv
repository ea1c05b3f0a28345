// Program buffer macro with its input registers
module rigel_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  output logic [63:0] rdata
);

  logic        gated_clk;
  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [7:0]  strobe_q;
  logic [63:0] bit_mask;

  // Input registers load only on an access
  rigel_clock_gate u_input_gate (
    .clk(clk),
    .enable(req),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // The macro inputs carry no reset, so that a core reset never changes them
  // between clock edges. The enable register reloads every cycle, so it is
  // zero one cycle after the requests stop.
  always_ff @(posedge clk) begin
    enable_q <= req;
  end

  always_ff @(posedge gated_clk) begin
    write_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
    strobe_q <= wstrb;
  end

  // One strobe register drives the eight mask pins of its byte
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      bit_mask[i] = strobe_q[i / 8];
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist sram (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(write_q),
    .A_REN(~write_q),
    .A_ADDR(addr_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN(64'b0),
    .A_BIST_BM(64'b0)
  );

endmodule
