// Two loop levels: committed state at AL and the copy that fetch predicts from.
// AL checks every issued bundle against the committed ends and decides the
// loop-back. Fetch checks each line it reads against the same ends, using its
// own active flags and counts, which run ahead of AL and are reloaded from the
// committed state on every refetch.
module rigel_loop_unit (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  // AL side
  input  logic       clear,
  input  logic       fire,
  input  logic [9:0] pc,
  input  logic [1:0] length_code,
  input  logic [9:0] sequential_next,
  input  logic       loop_write,
  input  logic       loop_level,
  input  logic [7:0] loop_count,
  input  logic [9:0] loop_end,
  input  logic       reload,
  output logic       loop_back,
  output logic [9:0] loop_back_start,
  output logic       loop_back_level,

  // Fetch side
  input  logic       fetch_issue,
  input  logic [7:0] fetch_line,
  input  logic [1:0] fetch_word,
  input  logic       fetch_predict_off,
  output logic       fetch_jump,
  output logic       fetch_jump_level,
  output logic [1:0] fetch_exit_word,
  output logic [9:0] fetch_target
);

  logic [1:0]      level_active;
  logic [7:0]      level_count [2];
  logic [9:0]      level_start [2];
  logic [9:0]      level_end [2];
  logic [1:0]      copy_active;
  logic [7:0]      copy_count [2];

  logic [1:0]      end_match;
  logic [1:0]      end_loops;
  logic [1:0]      back;
  logic [1:0]      finished;
  logic [1:0]      next_active;
  logic [7:0]      next_count [2];
  logic [1:0]      written;
  logic            state_clk;

  logic [1:0]      line_match;
  logic [1:0]      line_loops;
  logic            level1_first;
  logic [1:0]      jump;
  logic [1:0]      reached;

  // End check at AL
  // The bundle is an end bundle when end - pc equals its length less one, so
  // the subtraction runs from flops while the template is still being muxed.
  // A bundle that carries a LOOP is never checked as an end bundle.
  always_comb begin
    for (int level = 0; level < 2; level++) begin
      logic [9:0] distance;
      distance = level_end[level] - pc;
      end_match[level] = level_active[level] && !loop_write && (distance == {8'b0, length_code});
      end_loops[level] = end_match[level] && (level_count[level] > 8'd1);
    end

    back[1] = end_loops[1];
    back[0] = !end_loops[1] && end_loops[0];
    finished[1] = end_match[1] && !end_loops[1];
    finished[0] = !end_loops[1] && end_match[0] && !end_loops[0];
  end

  assign loop_back = |back;
  assign loop_back_level = back[1];
  assign loop_back_start = back[1] ? level_start[1] : level_start[0];

  // Committed state after this bundle
  always_comb begin
    for (int level = 0; level < 2; level++) begin
      written[level] = loop_write && (loop_level == level[0]);
      next_active[level] = level_active[level];
      next_count[level] = level_count[level];
      if (fire) begin
        if (written[level]) begin
          next_active[level] = (loop_count != 8'd0);
          next_count[level] = loop_count;
        end else if (back[level]) begin
          next_count[level] = level_count[level] - 8'd1;
        end else if (finished[level]) begin
          next_active[level] = 1'b0;
        end
      end
    end
  end

  rigel_clock_gate u_state_gate (
    .clk(clk),
    .enable(fire || clear),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      level_active <= '0;
      level_count[0] <= '0;
      level_count[1] <= '0;
    end else if (clear) begin
      level_active <= '0;
    end else begin
      level_active <= next_active;
      level_count[0] <= next_count[0];
      level_count[1] <= next_count[1];
    end
  end

  // Start and end only change on a LOOP
  for (genvar level = 0; level < 2; level++) begin : g_bounds
    logic       bounds_clk;
    logic [9:0] start_word;
    logic [9:0] end_word;

    rigel_clock_gate u_bounds_gate (
      .clk(clk),
      .enable(fire && written[level]),
      .test_enable(scan_en),
      .gated_clk(bounds_clk)
    );

    always_ff @(posedge bounds_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        start_word <= '0;
        end_word <= '0;
      end else begin
        start_word <= sequential_next;
        end_word <= loop_end;
      end
    end

    assign level_start[level] = start_word;
    assign level_end[level] = end_word;
  end

  // Fetch prediction
  // Both levels can end in one line. The earlier end word is taken first and
  // level 1 wins a tie, which is the order AL checks them in.
  always_comb begin
    for (int level = 0; level < 2; level++) begin
      line_match[level] = !fetch_predict_off
                          && copy_active[level]
                          && (level_end[level][9:2] == fetch_line)
                          && (fetch_word <= level_end[level][1:0]);
      line_loops[level] = line_match[level] && (copy_count[level] > 8'd1);
    end

    level1_first = line_match[1] && (!line_match[0] || (level_end[1][1:0] <= level_end[0][1:0]));
    if (level1_first) begin
      jump[1] = line_loops[1];
      jump[0] = !line_loops[1] && line_loops[0];
    end else begin
      jump[0] = line_loops[0];
      jump[1] = !line_loops[0] && line_loops[1];
    end
    reached[1] = level1_first || !jump[0];
    reached[0] = !level1_first || !jump[1];
  end

  assign fetch_jump = |jump;
  assign fetch_jump_level = jump[1];
  assign fetch_exit_word = jump[1] ? level_end[1][1:0] : level_end[0][1:0];
  assign fetch_target = jump[1] ? level_start[1] : level_start[0];

  // Fetch copy
  // A refetch reloads both levels from the committed state. A LOOP that needs
  // no refetch writes its own level, and fetch keeps the other one.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_active <= '0;
      copy_count[0] <= '0;
      copy_count[1] <= '0;
    end else if (clear) begin
      copy_active <= '0;
    end else begin
      for (int level = 0; level < 2; level++) begin
        if (reload || (fire && written[level])) begin
          copy_active[level] <= next_active[level];
          copy_count[level] <= next_count[level];
        end else if (fetch_issue && jump[level]) begin
          copy_count[level] <= copy_count[level] - 8'd1;
        end else if (fetch_issue && reached[level] && line_match[level]) begin
          copy_active[level] <= 1'b0;
        end
      end
    end
  end

endmodule
