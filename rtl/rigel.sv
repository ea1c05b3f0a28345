// Rigel-DSP issue front end and MAC cluster
module rigel #(
  parameter int MAC_SLOTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        fill_req_valid,
  output logic        fill_req_ready,
  input  logic        fill_req_write,
  input  logic [9:0]  fill_req_addr,
  input  logic [63:0] fill_req_wdata,
  input  logic [7:0]  fill_req_wstrb,
  output logic        fill_rsp_valid,
  input  logic        fill_rsp_ready,
  output logic [63:0] fill_rsp_rdata,
  output logic        done,
  output logic        irq,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Control
  logic        core_rst_n;
  logic        start;
  logic [9:0]  start_word;
  logic        halt_req;
  logic        fe_stopped;
  logic        ex_busy;
  logic        stall_next;

  // Program buffer
  logic        pb0_req;
  logic        pb0_write;
  logic [7:0]  pb0_addr;
  logic [63:0] pb0_wdata;
  logic [7:0]  pb0_wstrb;
  logic [63:0] pb0_rdata;
  logic        pb1_req;
  logic        pb1_write;
  logic [7:0]  pb1_addr;
  logic [63:0] pb1_wdata;
  logic [7:0]  pb1_wstrb;
  logic [63:0] pb1_rdata;

  // Program buffer fill
  logic        pbf_valid;
  logic        pbf_force;
  logic        pbf_write;
  logic        pbf_macro;
  logic [7:0]  pbf_row;
  logic [63:0] pbf_wdata;
  logic [7:0]  pbf_wstrb;
  logic        pbf_grant;
  logic [63:0] pbf_rdata;
  logic        pbf_rvalid;

  // Issue into DE
  logic        de_valid;
  logic [4:0]  de_slot_valid;
  logic [23:0] de_syllable_ls0;
  logic [23:0] de_syllable_ls1;
  logic [23:0] de_syllable_m0;
  logic [23:0] de_syllable_m1;
  logic [23:0] de_syllable_m2;

  // Load/store slots
  logic        rd_valid;
  logic [23:0] rd_ls_syllable_0;
  logic [23:0] rd_ls_syllable_1;
  logic        rd_ls_pred_0;
  logic        rd_ls_pred_1;
  logic [31:0] rd_ls_store_data_0;
  logic [31:0] rd_ls_store_data_1;
  logic [31:0] e3_load_word_0;
  logic [31:0] e3_load_word_1;

  // Data banks
  logic        dx0_req;
  logic        dx0_write;
  logic [7:0]  dx0_addr;
  logic [31:0] dx0_wdata;
  logic [3:0]  dx0_wstrb;
  logic [31:0] dx0_rdata;
  logic        dx1_req;
  logic        dx1_write;
  logic [7:0]  dx1_addr;
  logic [31:0] dx1_wdata;
  logic [3:0]  dx1_wstrb;
  logic [31:0] dx1_rdata;
  logic        dy0_req;
  logic        dy0_write;
  logic [7:0]  dy0_addr;
  logic [31:0] dy0_wdata;
  logic [3:0]  dy0_wstrb;
  logic [31:0] dy0_rdata;
  logic        dy1_req;
  logic        dy1_write;
  logic [7:0]  dy1_addr;
  logic [31:0] dy1_wdata;
  logic [3:0]  dy1_wstrb;
  logic [31:0] dy1_rdata;

  // The flow stitches the chains and drives these after synthesis
  assign scan_out = '0;

  rigel_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .fe_stopped(fe_stopped),
    .ex_busy(ex_busy),
    .core_rst_n(core_rst_n),
    .start(start),
    .start_word(start_word),
    .halt_req(halt_req),
    .done(done),
    .irq(irq)
  );

  rigel_frontend u_frontend (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .start(start),
    .start_word(start_word),
    .halt_req(halt_req),
    .pb0_req(pb0_req),
    .pb0_write(pb0_write),
    .pb0_addr(pb0_addr),
    .pb0_wdata(pb0_wdata),
    .pb0_wstrb(pb0_wstrb),
    .pb0_rdata(pb0_rdata),
    .pb1_req(pb1_req),
    .pb1_write(pb1_write),
    .pb1_addr(pb1_addr),
    .pb1_wdata(pb1_wdata),
    .pb1_wstrb(pb1_wstrb),
    .pb1_rdata(pb1_rdata),
    .pbf_valid(pbf_valid),
    .pbf_force(pbf_force),
    .pbf_write(pbf_write),
    .pbf_macro(pbf_macro),
    .pbf_row(pbf_row),
    .pbf_wdata(pbf_wdata),
    .pbf_wstrb(pbf_wstrb),
    .pbf_grant(pbf_grant),
    .pbf_rdata(pbf_rdata),
    .pbf_rvalid(pbf_rvalid),
    .de_valid(de_valid),
    .de_slot_valid(de_slot_valid),
    .de_syllable_ls0(de_syllable_ls0),
    .de_syllable_ls1(de_syllable_ls1),
    .de_syllable_m0(de_syllable_m0),
    .de_syllable_m1(de_syllable_m1),
    .de_syllable_m2(de_syllable_m2),
    .fe_stopped(fe_stopped)
  );

  rigel_execute #(
    .MAC_SLOTS(MAC_SLOTS)
  ) u_execute (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .de_valid(de_valid),
    .de_slot_valid(de_slot_valid),
    .de_syllable_ls0(de_syllable_ls0),
    .de_syllable_ls1(de_syllable_ls1),
    .de_syllable_m0(de_syllable_m0),
    .de_syllable_m1(de_syllable_m1),
    .de_syllable_m2(de_syllable_m2),
    .rd_valid(rd_valid),
    .rd_ls_syllable_0(rd_ls_syllable_0),
    .rd_ls_syllable_1(rd_ls_syllable_1),
    .rd_ls_pred_0(rd_ls_pred_0),
    .rd_ls_pred_1(rd_ls_pred_1),
    .rd_ls_store_data_0(rd_ls_store_data_0),
    .rd_ls_store_data_1(rd_ls_store_data_1),
    .e3_load_word_0(e3_load_word_0),
    .e3_load_word_1(e3_load_word_1),
    .ex_busy(ex_busy)
  );

  rigel_memory u_memory (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .rd_valid(rd_valid),
    .rd_ls_syllable_0(rd_ls_syllable_0),
    .rd_ls_syllable_1(rd_ls_syllable_1),
    .rd_ls_pred_0(rd_ls_pred_0),
    .rd_ls_pred_1(rd_ls_pred_1),
    .rd_ls_store_data_0(rd_ls_store_data_0),
    .rd_ls_store_data_1(rd_ls_store_data_1),
    .e3_load_word_0(e3_load_word_0),
    .e3_load_word_1(e3_load_word_1),
    .dx0_req(dx0_req),
    .dx0_write(dx0_write),
    .dx0_addr(dx0_addr),
    .dx0_wdata(dx0_wdata),
    .dx0_wstrb(dx0_wstrb),
    .dx0_rdata(dx0_rdata),
    .dx1_req(dx1_req),
    .dx1_write(dx1_write),
    .dx1_addr(dx1_addr),
    .dx1_wdata(dx1_wdata),
    .dx1_wstrb(dx1_wstrb),
    .dx1_rdata(dx1_rdata),
    .dy0_req(dy0_req),
    .dy0_write(dy0_write),
    .dy0_addr(dy0_addr),
    .dy0_wdata(dy0_wdata),
    .dy0_wstrb(dy0_wstrb),
    .dy0_rdata(dy0_rdata),
    .dy1_req(dy1_req),
    .dy1_write(dy1_write),
    .dy1_addr(dy1_addr),
    .dy1_wdata(dy1_wdata),
    .dy1_wstrb(dy1_wstrb),
    .dy1_rdata(dy1_rdata),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_write(fill_req_write),
    .fill_req_addr(fill_req_addr),
    .fill_req_wdata(fill_req_wdata),
    .fill_req_wstrb(fill_req_wstrb),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_rdata(fill_rsp_rdata),
    .pbf_valid(pbf_valid),
    .pbf_force(pbf_force),
    .pbf_write(pbf_write),
    .pbf_macro(pbf_macro),
    .pbf_row(pbf_row),
    .pbf_wdata(pbf_wdata),
    .pbf_wstrb(pbf_wstrb),
    .pbf_grant(pbf_grant),
    .pbf_rdata(pbf_rdata),
    .pbf_rvalid(pbf_rvalid),
    .mem_busy()
  );

  // Program buffer, low and high half of each line
  rigel_sram_256x64 pb0 (
    .clk(clk),
    .scan_en(scan_en),
    .req(pb0_req),
    .write(pb0_write),
    .addr(pb0_addr),
    .wdata(pb0_wdata),
    .wstrb(pb0_wstrb),
    .rdata(pb0_rdata)
  );

  rigel_sram_256x64 pb1 (
    .clk(clk),
    .scan_en(scan_en),
    .req(pb1_req),
    .write(pb1_write),
    .addr(pb1_addr),
    .wdata(pb1_wdata),
    .wstrb(pb1_wstrb),
    .rdata(pb1_rdata)
  );

  // Bank X, even and odd words
  rigel_sram_256x32 dx0 (
    .clk(clk),
    .scan_en(scan_en),
    .req(dx0_req),
    .write(dx0_write),
    .addr(dx0_addr),
    .wdata(dx0_wdata),
    .wstrb(dx0_wstrb),
    .rdata(dx0_rdata)
  );

  rigel_sram_256x32 dx1 (
    .clk(clk),
    .scan_en(scan_en),
    .req(dx1_req),
    .write(dx1_write),
    .addr(dx1_addr),
    .wdata(dx1_wdata),
    .wstrb(dx1_wstrb),
    .rdata(dx1_rdata)
  );

  // Bank Y, even and odd words
  rigel_sram_256x32 dy0 (
    .clk(clk),
    .scan_en(scan_en),
    .req(dy0_req),
    .write(dy0_write),
    .addr(dy0_addr),
    .wdata(dy0_wdata),
    .wstrb(dy0_wstrb),
    .rdata(dy0_rdata)
  );

  rigel_sram_256x32 dy1 (
    .clk(clk),
    .scan_en(scan_en),
    .req(dy1_req),
    .write(dy1_write),
    .addr(dy1_addr),
    .wdata(dy1_wdata),
    .wstrb(dy1_wstrb),
    .rdata(dy1_rdata)
  );

endmodule
