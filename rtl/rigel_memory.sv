// Memory unit: address units, bank conflicts, data macro access, fill port
//
// Both load/store slots compute their address in RD and request their macro
// there. Two accesses to one macro stall the pipeline for a cycle, in which
// the LS1 access is made. Read data lands in a capture register at its
// macro, and each slot queues the words of its bundles in order until E3.
// The fill port uses any macro the core leaves free and forces a cycle for
// itself after 16 waiting cycles.
module rigel_memory (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         rd_valid,
  input  logic [23:0]  rd_ls_syllable_0,
  input  logic [23:0]  rd_ls_syllable_1,
  input  logic         rd_ls_pred_0,
  input  logic         rd_ls_pred_1,
  input  logic [31:0]  rd_ls_store_data_0,
  input  logic [31:0]  rd_ls_store_data_1,
  output logic         stall_next,
  output logic [31:0]  e3_load_word_0,
  output logic [31:0]  e3_load_word_1,

  output logic         dx0_req,
  output logic         dx0_write,
  output logic [7:0]   dx0_addr,
  output logic [31:0]  dx0_wdata,
  output logic [3:0]   dx0_wstrb,
  input  logic [31:0]  dx0_rdata,
  output logic         dx1_req,
  output logic         dx1_write,
  output logic [7:0]   dx1_addr,
  output logic [31:0]  dx1_wdata,
  output logic [3:0]   dx1_wstrb,
  input  logic [31:0]  dx1_rdata,
  output logic         dy0_req,
  output logic         dy0_write,
  output logic [7:0]   dy0_addr,
  output logic [31:0]  dy0_wdata,
  output logic [3:0]   dy0_wstrb,
  input  logic [31:0]  dy0_rdata,
  output logic         dy1_req,
  output logic         dy1_write,
  output logic [7:0]   dy1_addr,
  output logic [31:0]  dy1_wdata,
  output logic [3:0]   dy1_wstrb,
  input  logic [31:0]  dy1_rdata,

  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic         fill_req_write,
  input  logic [9:0]   fill_req_addr,
  input  logic [63:0]  fill_req_wdata,
  input  logic [7:0]   fill_req_wstrb,
  output logic         fill_rsp_valid,
  input  logic         fill_rsp_ready,
  output logic [63:0]  fill_rsp_rdata,

  output logic         pbf_valid,
  output logic         pbf_force,
  output logic         pbf_write,
  output logic         pbf_macro,
  output logic [7:0]   pbf_row,
  output logic [63:0]  pbf_wdata,
  output logic [7:0]   pbf_wstrb,
  input  logic         pbf_grant,
  input  logic [63:0]  pbf_rdata,
  input  logic         pbf_rvalid,

  output logic         mem_busy
);

  import rigel_pkg::*;

  logic [23:0]  syllable [2];
  logic [31:0]  store_data [2];
  logic [1:0]   predicate;
  logic [4:0]   opcode [2];
  logic [1:0]   load_op;
  logic [1:0]   store_op;
  logic [1:0]   access;
  logic [1:0]   rd_load;
  logic [9:0]   address [2];
  logic [1:0]   macro [2];

  logic         stall;
  logic         conflict;
  logic         forced_due;
  logic         forced_grant;
  logic         advance;

  logic [1:0]   request_valid;
  logic [1:0]   request_write;
  logic [1:0]   request_macro [2];
  logic [7:0]   request_row [2];
  logic [31:0]  request_data [2];

  logic [3:0]   fill_want;
  logic [3:0]   fill_grant;
  logic         fill_write;
  logic [7:0]   fill_row;
  logic [63:0]  fill_data;
  logic [7:0]   fill_strobe;

  logic [3:0]   sram_req;
  logic [3:0]   sram_write;
  logic [7:0]   sram_addr [4];
  logic [31:0]  sram_wdata [4];
  logic [3:0]   sram_wstrb [4];
  logic [31:0]  sram_rdata [4];
  logic [2:0]   capture_owner [4];
  logic [31:0]  capture_data [4];
  logic [3:0]   fill_arrival;

  logic [1:0]   e1_load;
  logic [1:0]   e2_load;
  logic [1:0]   e3_load;
  logic         stage_clk;
  logic [31:0]  load_word [2];

  // RD decode
  assign syllable[0] = rd_ls_syllable_0;
  assign syllable[1] = rd_ls_syllable_1;
  assign store_data[0] = rd_ls_store_data_0;
  assign store_data[1] = rd_ls_store_data_1;
  assign predicate = {rd_ls_pred_1, rd_ls_pred_0};
  assign advance = rd_valid && !stall;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    assign opcode[s] = syllable[s][20:16];
    assign load_op[s] = (opcode[s] == LOP_LD) || (opcode[s] == LOP_LDL)
                        || (opcode[s] == LOP_LDH) || (opcode[s] == LOP_LDS);
    assign store_op[s] = (opcode[s] == LOP_ST);
    assign access[s] = predicate[s] && (load_op[s] || store_op[s]);
    assign rd_load[s] = rd_valid && predicate[s] && load_op[s];
    assign macro[s] = {address[s][9], address[s][0]};

    rigel_agu u_agu (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .update(advance && predicate[s]),
      .opcode(opcode[s]),
      .pointer_select(syllable[s][11:10]),
      .immediate(syllable[s][9:0]),
      .address(address[s])
    );
  end

  // Conflict and stall
  rigel_conflict u_conflict (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .rd_valid(rd_valid),
    .access(access),
    .macro_0(macro[0]),
    .macro_1(macro[1]),
    .forced_due(forced_due),
    .conflict(conflict),
    .stall_next(stall_next),
    .stall(stall)
  );

  // A forced grant that meets a conflict waits one cycle, so it never
  // shares a stall cycle with the second access of the conflict. In the
  // cycle of the grant the core requests nothing: every access issued
  // then is held one cycle, which is what places the fill between the two
  // accesses of a conflict.
  assign forced_grant = forced_due && !conflict;

  // Slot requests
  rigel_ls_request u_request_0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue(advance && access[0]),
    .defer(forced_grant),
    .hold(forced_grant),
    .write(store_op[0]),
    .address(address[0]),
    .store_data(store_data[0]),
    .request_valid(request_valid[0]),
    .request_write(request_write[0]),
    .request_macro(request_macro[0]),
    .request_row(request_row[0]),
    .request_data(request_data[0])
  );

  rigel_ls_request u_request_1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue(advance && access[1]),
    .defer(forced_grant || conflict),
    .hold(forced_grant),
    .write(store_op[1]),
    .address(address[1]),
    .store_data(store_data[1]),
    .request_valid(request_valid[1]),
    .request_write(request_write[1]),
    .request_macro(request_macro[1]),
    .request_row(request_row[1]),
    .request_data(request_data[1])
  );

  // Macro ports: dx0, dx1, dy0, dy1
  for (genvar m = 0; m < 4; m++) begin : gen_bank
    rigel_bank_port #(
      .MACRO(2'(m))
    ) u_port (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .core_valid_0(request_valid[0]),
      .core_write_0(request_write[0]),
      .core_macro_0(request_macro[0]),
      .core_row_0(request_row[0]),
      .core_data_0(request_data[0]),
      .core_valid_1(request_valid[1]),
      .core_write_1(request_write[1]),
      .core_macro_1(request_macro[1]),
      .core_row_1(request_row[1]),
      .core_data_1(request_data[1]),
      .fill_want(fill_want[m]),
      .fill_write(fill_write),
      .fill_row(fill_row),
      .fill_data(fill_data[32*(m%2) +: 32]),
      .fill_strobe(fill_strobe[4*(m%2) +: 4]),
      .fill_grant(fill_grant[m]),
      .sram_req(sram_req[m]),
      .sram_write(sram_write[m]),
      .sram_addr(sram_addr[m]),
      .sram_wdata(sram_wdata[m]),
      .sram_wstrb(sram_wstrb[m]),
      .sram_rdata(sram_rdata[m]),
      .capture_owner(capture_owner[m]),
      .capture_data(capture_data[m])
    );

    assign fill_arrival[m] = capture_owner[m][2];
  end

  assign dx0_req = sram_req[0];
  assign dx0_write = sram_write[0];
  assign dx0_addr = sram_addr[0];
  assign dx0_wdata = sram_wdata[0];
  assign dx0_wstrb = sram_wstrb[0];
  assign sram_rdata[0] = dx0_rdata;

  assign dx1_req = sram_req[1];
  assign dx1_write = sram_write[1];
  assign dx1_addr = sram_addr[1];
  assign dx1_wdata = sram_wdata[1];
  assign dx1_wstrb = sram_wstrb[1];
  assign sram_rdata[1] = dx1_rdata;

  assign dy0_req = sram_req[2];
  assign dy0_write = sram_write[2];
  assign dy0_addr = sram_addr[2];
  assign dy0_wdata = sram_wdata[2];
  assign dy0_wstrb = sram_wstrb[2];
  assign sram_rdata[2] = dy0_rdata;

  assign dy1_req = sram_req[3];
  assign dy1_write = sram_write[3];
  assign dy1_addr = sram_addr[3];
  assign dy1_wdata = sram_wdata[3];
  assign dy1_wstrb = sram_wstrb[3];
  assign sram_rdata[3] = dy1_rdata;

  // Load stages E1 to E3, held by the stall
  rigel_clock_gate u_stage_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_load <= '0;
      e2_load <= '0;
      e3_load <= '0;
    end else begin
      e1_load <= rd_load;
      e2_load <= e1_load;
      e3_load <= e2_load;
    end
  end

  // Load queues
  for (genvar s = 0; s < 2; s++) begin : gen_queue
    logic        arrival_valid;
    logic [31:0] arrival_data;

    // At most one capture register holds a word of this slot in a cycle
    always_comb begin
      arrival_valid = 1'b0;
      arrival_data = '0;
      for (int m = 0; m < 4; m++) begin
        arrival_valid = arrival_valid || capture_owner[m][s];
        arrival_data = arrival_data | (capture_owner[m][s] ? capture_data[m] : 32'b0);
      end
    end

    rigel_load_queue u_queue (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .arrival_valid(arrival_valid),
      .arrival_data(arrival_data),
      .take(e3_load[s] && !stall),
      .word(load_word[s])
    );
  end

  assign e3_load_word_0 = load_word[0];
  assign e3_load_word_1 = load_word[1];

  // Fill port
  rigel_fill_port u_fill (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .bank_want(fill_want),
    .bank_write(fill_write),
    .bank_row(fill_row),
    .bank_data(fill_data),
    .bank_strobe(fill_strobe),
    .bank_grant(fill_grant),
    .bank_arrival(fill_arrival),
    .arrival_data({capture_data[3], capture_data[2], capture_data[1], capture_data[0]}),
    .forced_due(forced_due),
    .mem_busy(mem_busy)
  );

endmodule
