// Front end: fetch, line queue, aligner and loop unit
module rigel_frontend (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        stall_next,
  input  logic        start,
  input  logic [9:0]  start_word,
  input  logic        halt_req,

  // Program buffer wrappers
  output logic        pb0_req,
  output logic        pb0_write,
  output logic [7:0]  pb0_addr,
  output logic [63:0] pb0_wdata,
  output logic [7:0]  pb0_wstrb,
  input  logic [63:0] pb0_rdata,
  output logic        pb1_req,
  output logic        pb1_write,
  output logic [7:0]  pb1_addr,
  output logic [63:0] pb1_wdata,
  output logic [7:0]  pb1_wstrb,
  input  logic [63:0] pb1_rdata,

  // Fill access
  input  logic        pbf_valid,
  input  logic        pbf_force,
  input  logic        pbf_write,
  input  logic        pbf_macro,
  input  logic [7:0]  pbf_row,
  input  logic [63:0] pbf_wdata,
  input  logic [7:0]  pbf_wstrb,
  output logic        pbf_grant,
  output logic [63:0] pbf_rdata,
  output logic        pbf_rvalid,

  // DE stage
  output logic        de_valid,
  output logic [4:0]  de_slot_valid,
  output logic [23:0] de_syllable_ls0,
  output logic [23:0] de_syllable_ls1,
  output logic [23:0] de_syllable_m0,
  output logic [23:0] de_syllable_m1,
  output logic [23:0] de_syllable_m2,
  output logic        fe_stopped
);

  logic         running;
  logic         redirect;
  logic [9:0]   redirect_word;
  logic         redirect_predict_off;
  logic         fetch_issue;
  logic [7:0]   fetch_line;
  logic [1:0]   fetch_word;
  logic         fetch_predict_off;
  logic         fetch_jump;
  logic         fetch_jump_level;
  logic [1:0]   fetch_exit_word;
  logic [9:0]   fetch_target;

  logic         flush;
  logic [1:0]   consume_count;
  logic         release_entry;
  logic         queue_full;
  logic         pending_jump;
  logic [127:0] head_line;
  logic [15:0]  head_templates;
  logic         head_ready;
  logic         head_loops_back;
  logic [1:0]   head_exit_word;
  logic         head_level;
  logic [91:0]  next_line;
  logic         next_ready;
  logic         next_loops_back;
  logic [1:0]   next_exit_word;
  logic         next_level;

  logic         fire;
  logic [9:0]   pc;
  logic [1:0]   length_code;
  logic [9:0]   sequential_next;
  logic         loop_write;
  logic         loop_level;
  logic [7:0]   loop_count;
  logic [9:0]   loop_end;
  logic         reload;
  logic         loop_back;
  logic [9:0]   loop_back_start;
  logic         loop_back_level;

  rigel_fetch u_fetch (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .running(running),
    .redirect(redirect),
    .redirect_word(redirect_word),
    .redirect_predict_off(redirect_predict_off),
    .queue_full(queue_full),
    .queue_release(release_entry),
    .fetch_issue(fetch_issue),
    .fetch_line(fetch_line),
    .fetch_word(fetch_word),
    .fetch_predict_off(fetch_predict_off),
    .fetch_jump(fetch_jump),
    .fetch_target(fetch_target),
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
    .pbf_rvalid(pbf_rvalid)
  );

  rigel_line_queue u_line_queue (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .reserve(fetch_issue),
    .reserve_loops_back(fetch_jump),
    .reserve_exit_word(fetch_exit_word),
    .reserve_level(fetch_jump_level),
    .line_rdata({pb1_rdata, pb0_rdata}),
    .consume_count(consume_count),
    .full(queue_full),
    .pending_jump(pending_jump),
    .head_line(head_line),
    .head_templates(head_templates),
    .head_ready(head_ready),
    .head_loops_back(head_loops_back),
    .head_exit_word(head_exit_word),
    .head_level(head_level),
    .next_line(next_line),
    .next_ready(next_ready),
    .next_loops_back(next_loops_back),
    .next_exit_word(next_exit_word),
    .next_level(next_level)
  );

  rigel_aligner u_aligner (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .start(start),
    .start_word(start_word),
    .halt_req(halt_req),
    .head_line(head_line),
    .head_templates(head_templates),
    .head_ready(head_ready),
    .head_loops_back(head_loops_back),
    .head_exit_word(head_exit_word),
    .head_level(head_level),
    .next_line(next_line),
    .next_ready(next_ready),
    .next_loops_back(next_loops_back),
    .next_exit_word(next_exit_word),
    .next_level(next_level),
    .pending_jump(pending_jump),
    .flush(flush),
    .consume_count(consume_count),
    .release_entry(release_entry),
    .running(running),
    .redirect(redirect),
    .redirect_word(redirect_word),
    .redirect_predict_off(redirect_predict_off),
    .fetch_line(fetch_line),
    .fetch_jump(fetch_jump),
    .fire(fire),
    .pc(pc),
    .length_code(length_code),
    .sequential_next(sequential_next),
    .loop_write(loop_write),
    .loop_level(loop_level),
    .loop_count(loop_count),
    .loop_end(loop_end),
    .reload(reload),
    .loop_back(loop_back),
    .loop_back_start(loop_back_start),
    .loop_back_level(loop_back_level),
    .de_valid(de_valid),
    .de_slot_valid(de_slot_valid),
    .de_syllable_ls0(de_syllable_ls0),
    .de_syllable_ls1(de_syllable_ls1),
    .de_syllable_m0(de_syllable_m0),
    .de_syllable_m1(de_syllable_m1),
    .de_syllable_m2(de_syllable_m2),
    .fe_stopped(fe_stopped)
  );

  rigel_loop_unit u_loop_unit (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(start),
    .fire(fire),
    .pc(pc),
    .length_code(length_code),
    .sequential_next(sequential_next),
    .loop_write(loop_write),
    .loop_level(loop_level),
    .loop_count(loop_count),
    .loop_end(loop_end),
    .reload(reload),
    .loop_back(loop_back),
    .loop_back_start(loop_back_start),
    .loop_back_level(loop_back_level),
    .fetch_issue(fetch_issue),
    .fetch_line(fetch_line),
    .fetch_word(fetch_word),
    .fetch_predict_off(fetch_predict_off),
    .fetch_jump(fetch_jump),
    .fetch_jump_level(fetch_jump_level),
    .fetch_exit_word(fetch_exit_word),
    .fetch_target(fetch_target)
  );

endmodule
