// Address unit of one load/store slot: four circular pointers
module rigel_agu (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic       update,
  input  logic [4:0] opcode,
  input  logic [1:0] pointer_select,
  input  logic [9:0] immediate,
  output logic [9:0] address
);

  import rigel_pkg::*;

  logic [9:0] pointer [4];
  logic [9:0] base [4];
  logic [9:0] length [4];

  logic        memory_op;
  logic        set_pointer;
  logic        set_base;
  logic        set_length;
  logic [9:0]  current_base;
  logic [9:0]  current_length;
  logic [9:0]  step;
  logic [9:0]  linear;
  logic [9:0]  wrapped_down;
  logic [9:0]  wrapped_up;
  logic [9:0]  offset;
  logic [11:0] position;
  logic        past_end;
  logic        before_start;
  logic [9:0]  modified;
  logic [9:0]  pointer_next;

  // Opcode decode
  assign memory_op = (opcode == LOP_LD) || (opcode == LOP_LDL) || (opcode == LOP_LDH)
                     || (opcode == LOP_LDS) || (opcode == LOP_ST);
  assign set_pointer = (opcode == LOP_SETP);
  assign set_base = (opcode == LOP_SETB);
  assign set_length = (opcode == LOP_SETL);

  // Read in RD, before the post-modify
  assign address = pointer[pointer_select];
  assign current_base = base[pointer_select];
  assign current_length = length[pointer_select];

  // Circular post-modify
  // The three candidates are built from the pointer itself, so the wrap
  // decision runs beside them and only the 3:1 select follows it. Length 0
  // needs no case of its own, because both wrapped candidates then equal p + m.
  assign step = {{2{immediate[7]}}, immediate[7:0]};
  assign linear = address + step;
  assign wrapped_down = linear - current_length;
  assign wrapped_up = linear + current_length;
  assign offset = address - current_base;
  assign position = {2'b00, offset} + {{4{immediate[7]}}, immediate[7:0]};
  assign past_end = $signed(position) >= $signed({2'b00, current_length});
  assign before_start = position[11];

  always_comb begin
    if (past_end) begin
      modified = wrapped_down;
    end else if (before_start) begin
      modified = wrapped_up;
    end else begin
      modified = linear;
    end
  end

  assign pointer_next = set_pointer ? immediate : modified;

  // Register groups, one clock gate each
  for (genvar k = 0; k < 4; k++) begin : gen_register
    logic select;
    logic pointer_enable;
    logic base_enable;
    logic length_enable;
    logic pointer_clk;
    logic base_clk;
    logic length_clk;
    logic [9:0] pointer_value;
    logic [9:0] base_value;
    logic [9:0] length_value;

    assign select = update && (pointer_select == k);
    assign pointer_enable = select && (memory_op || set_pointer);
    assign base_enable = select && set_base;
    assign length_enable = select && set_length;

    rigel_clock_gate u_pointer_gate (
      .clk(clk),
      .enable(pointer_enable),
      .test_enable(scan_en),
      .gated_clk(pointer_clk)
    );

    rigel_clock_gate u_base_gate (
      .clk(clk),
      .enable(base_enable),
      .test_enable(scan_en),
      .gated_clk(base_clk)
    );

    rigel_clock_gate u_length_gate (
      .clk(clk),
      .enable(length_enable),
      .test_enable(scan_en),
      .gated_clk(length_clk)
    );

    always_ff @(posedge pointer_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pointer_value <= '0;
      end else begin
        pointer_value <= pointer_next;
      end
    end

    always_ff @(posedge base_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        base_value <= '0;
      end else begin
        base_value <= immediate;
      end
    end

    always_ff @(posedge length_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        length_value <= '0;
      end else begin
        length_value <= immediate;
      end
    end

    assign pointer[k] = pointer_value;
    assign base[k] = base_value;
    assign length[k] = length_value;
  end

endmodule
