// Line fetch (F1) and fill access to the program buffer.
// Fetch reads one line a cycle while the line queue has a free entry or frees
// one in this cycle, and follows the loop prediction for the next line. The
// stall never holds it. Fill requests share the macro ports: a forced request
// takes the ports from fetch, which retries the same line next cycle, and an
// unforced one waits for a cycle in which fetch has no free entry.
module rigel_fetch (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        running,
  input  logic        redirect,
  input  logic [9:0]  redirect_word,
  input  logic        redirect_predict_off,
  input  logic        queue_full,
  input  logic        queue_release,

  output logic        fetch_issue,
  output logic [7:0]  fetch_line,
  output logic [1:0]  fetch_word,
  output logic        fetch_predict_off,
  input  logic        fetch_jump,
  input  logic [9:0]  fetch_target,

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
  output logic        pbf_rvalid
);

  logic       fill_read_flight;
  logic       fill_read_flight_macro;
  logic       fill_read_land;
  logic       fill_read_land_macro;
  logic       fill_data_clk;

  // Port arbitration
  // The unforced grant looks only at flops, so that pbf_grant does not wait
  // for the aligner. Fetch then gives up the entry that AL frees in that cycle.
  assign pbf_grant = pbf_valid && (pbf_force || !running || queue_full);
  assign fetch_issue = running
                       && !(pbf_valid && pbf_force)
                       && (!queue_full || (queue_release && !pbf_valid));

  assign pb0_req = fetch_issue || (pbf_grant && !pbf_macro);
  assign pb1_req = fetch_issue || (pbf_grant && pbf_macro);
  assign pb0_write = pbf_grant && pbf_write;
  assign pb1_write = pbf_grant && pbf_write;
  assign pb0_addr = pbf_grant ? pbf_row : fetch_line;
  assign pb1_addr = pbf_grant ? pbf_row : fetch_line;
  assign pb0_wdata = pbf_wdata;
  assign pb1_wdata = pbf_wdata;
  assign pb0_wstrb = pbf_wstrb;
  assign pb1_wstrb = pbf_wstrb;

  // Fetch pointer
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_line <= '0;
      fetch_word <= '0;
      fetch_predict_off <= 1'b0;
    end else if (redirect) begin
      fetch_line <= redirect_word[9:2];
      fetch_word <= redirect_word[1:0];
      fetch_predict_off <= redirect_predict_off;
    end else if (fetch_issue) begin
      fetch_predict_off <= 1'b0;
      if (fetch_jump) begin
        fetch_line <= fetch_target[9:2];
        fetch_word <= fetch_target[1:0];
      end else begin
        fetch_line <= fetch_line + 8'd1;
        fetch_word <= 2'd0;
      end
    end
  end

  // Fill read return
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_read_flight <= 1'b0;
      fill_read_flight_macro <= 1'b0;
      fill_read_land <= 1'b0;
      fill_read_land_macro <= 1'b0;
      pbf_rvalid <= 1'b0;
    end else begin
      fill_read_flight <= pbf_grant && !pbf_write;
      fill_read_flight_macro <= pbf_macro;
      fill_read_land <= fill_read_flight;
      fill_read_land_macro <= fill_read_flight_macro;
      pbf_rvalid <= fill_read_land;
    end
  end

  rigel_clock_gate u_fill_data_gate (
    .clk(clk),
    .enable(fill_read_land),
    .test_enable(scan_en),
    .gated_clk(fill_data_clk)
  );

  always_ff @(posedge fill_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pbf_rdata <= '0;
    end else begin
      pbf_rdata <= fill_read_land_macro ? pb1_rdata : pb0_rdata;
    end
  end

endmodule
