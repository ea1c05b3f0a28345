// Fill port: one request buffer and one response register
//
// A request is taken into the buffer and processed in order. A program
// buffer word goes to the front end as one request. A data bank word is
// split into its even and odd halves, and each half is granted by its own
// macro in the first cycle the core leaves that macro free. After 16
// waiting cycles the remaining halves are forced, which stalls the core.
module rigel_fill_port (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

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

  output logic [3:0]   bank_want,
  output logic         bank_write,
  output logic [7:0]   bank_row,
  output logic [63:0]  bank_data,
  output logic [7:0]   bank_strobe,
  input  logic [3:0]   bank_grant,
  input  logic [3:0]   bank_arrival,
  input  logic [127:0] arrival_data,

  output logic         forced_due,
  output logic         mem_busy
);

  logic        buffer_valid;
  logic        buffer_write;
  logic        buffer_fresh;
  logic [9:0]  buffer_addr;
  logic [63:0] buffer_data;
  logic [7:0]  buffer_strobe;
  logic [1:0]  pending;
  logic [4:0]  wait_count;
  logic        accept;
  logic        accept_clk;
  logic        program_buffer;
  logic        bank_y;
  logic        eligible;
  logic        waiting;
  logic [1:0]  half_want;
  logic [1:0]  granted;
  logic [1:0]  remaining;
  logic        read_started;

  logic        response_busy;
  logic        response_valid;
  logic [1:0]  response_have;
  logic [1:0]  arrived;
  logic [1:0]  have_next;
  logic [31:0] response_low;
  logic [31:0] response_high;
  logic [63:0] arrival_word;
  logic        low_enable;
  logic        high_enable;
  logic        low_clk;
  logic        high_clk;

  // Request buffer
  assign accept = fill_req_valid && fill_req_ready;

  rigel_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(accept_clk)
  );

  always_ff @(posedge accept_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_write <= 1'b0;
      buffer_addr <= '0;
      buffer_data <= '0;
      buffer_strobe <= '0;
    end else begin
      buffer_write <= fill_req_write;
      buffer_addr <= fill_req_addr;
      buffer_data <= fill_req_wdata;
      buffer_strobe <= fill_req_wstrb;
    end
  end

  // Eligibility
  // A read may start only once the response register is free. After its
  // first grant it owns that register, so its second half is never blocked.
  assign program_buffer = !buffer_addr[9];
  assign bank_y = buffer_addr[8];
  assign eligible = buffer_valid && (buffer_write || !buffer_fresh || !response_busy);
  assign waiting = eligible && (pending != 2'b00);

  // Program buffer requests
  assign pbf_valid = waiting && program_buffer;
  assign pbf_force = wait_count[4];
  assign pbf_write = buffer_write;
  assign pbf_macro = buffer_addr[0];
  assign pbf_row = buffer_addr[8:1];
  assign pbf_wdata = buffer_data;
  assign pbf_wstrb = buffer_strobe;

  // Data bank requests, even half to macro 0 or 2, odd half to 1 or 3
  assign half_want = (waiting && !program_buffer) ? pending : 2'b00;
  assign bank_want = bank_y ? {half_want, 2'b00} : {2'b00, half_want};
  assign bank_write = buffer_write;
  assign bank_row = buffer_addr[7:0];
  assign bank_data = buffer_data;
  assign bank_strobe = buffer_strobe;

  assign forced_due = wait_count[4] && waiting && !program_buffer;

  // Grants
  always_comb begin
    if (program_buffer) begin
      granted = {1'b0, pbf_valid && pbf_grant};
    end else if (bank_y) begin
      granted = bank_grant[3:2];
    end else begin
      granted = bank_grant[1:0];
    end
  end

  assign remaining = pending & ~granted;
  assign read_started = !buffer_write && (granted != 2'b00);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_valid <= 1'b0;
      buffer_fresh <= 1'b0;
      pending <= '0;
      wait_count <= '0;
      fill_req_ready <= 1'b0;
    end else if (accept) begin
      buffer_valid <= 1'b1;
      buffer_fresh <= 1'b1;
      pending <= fill_req_addr[9] ? 2'b11 : 2'b01;
      wait_count <= '0;
      fill_req_ready <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid && (remaining != 2'b00);
      buffer_fresh <= buffer_fresh && (granted == 2'b00);
      pending <= remaining;
      wait_count <= wait_count + {4'b0, waiting && !wait_count[4]};
      fill_req_ready <= !(buffer_valid && (remaining != 2'b00));
    end
  end

  // Read data
  // Only one read owns the response register, so a half arriving at either
  // bank belongs to it.
  assign arrived[0] = bank_arrival[0] || bank_arrival[2] || pbf_rvalid;
  assign arrived[1] = bank_arrival[1] || bank_arrival[3] || pbf_rvalid;

  always_comb begin
    if (pbf_rvalid) begin
      arrival_word = pbf_rdata;
    end else begin
      arrival_word[31:0] = bank_arrival[0] ? arrival_data[31:0] : arrival_data[95:64];
      arrival_word[63:32] = bank_arrival[1] ? arrival_data[63:32] : arrival_data[127:96];
    end
  end

  assign low_enable = arrived[0];
  assign high_enable = arrived[1];

  rigel_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_enable),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  rigel_clock_gate u_high_gate (
    .clk(clk),
    .enable(high_enable),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_low <= '0;
    end else begin
      response_low <= arrival_word[31:0];
    end
  end

  always_ff @(posedge high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_high <= '0;
    end else begin
      response_high <= arrival_word[63:32];
    end
  end

  // Response handshake
  assign have_next = response_have | arrived;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_busy <= 1'b0;
      response_valid <= 1'b0;
      response_have <= '0;
    end else begin
      if (read_started) begin
        response_busy <= 1'b1;
      end else if (response_valid && fill_rsp_ready) begin
        response_busy <= 1'b0;
      end

      if (have_next == 2'b11) begin
        response_valid <= 1'b1;
        response_have <= '0;
      end else begin
        if (fill_rsp_ready) begin
          response_valid <= 1'b0;
        end
        response_have <= have_next;
      end
    end
  end

  assign fill_rsp_valid = response_valid;
  assign fill_rsp_rdata = {response_high, response_low};
  assign mem_busy = buffer_valid || response_busy;

endmodule
