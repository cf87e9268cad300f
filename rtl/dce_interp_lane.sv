module dce_interp_lane
  import dce_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  stall,
  input  logic [1:0][4:0][31:0] window,
  input  logic [9:0]            pixel,
  input  logic                  active,
  output logic [15:0]           x,
  output logic [15:0]           y
);

  // the vertical blend fits 20 bits, the horizontal one with its rounding
  // constant fits 24, so each is kept modulo that power of two
  localparam int BLEND = 20;
  localparam int WIDTH = 24;

  typedef logic [BLEND-1:0] blend_t;
  typedef logic [WIDTH-1:0] word_t;

  function automatic logic [2*WIDTH-1:0] compress(input word_t a, input word_t b, input word_t c);
    word_t sum;
    word_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [2*BLEND-1:0] compress_blend(input blend_t a, input blend_t b, input blend_t c);
    blend_t sum;
    blend_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // (16 - w) near + w far, written as near + sum of 2^j (w[j] ? far : near),
  // left in carry-save form
  function automatic logic [2*BLEND-1:0] blend(input logic [15:0] near, input logic [15:0] far, input logic [3:0] weight);
    blend_t term [5];
    blend_t sum1;
    blend_t carry1;
    blend_t sum2;
    blend_t carry2;
    term[4] = {{(BLEND - 16){near[15]}}, near};
    for (int j = 0; j < 4; j++) begin
      term[j] = (weight[j] ? {{(BLEND - 16){far[15]}}, far} : term[4]) << j;
    end
    {carry1, sum1} = compress_blend(term[4], term[0], term[1]);
    {carry2, sum2} = compress_blend(sum1, carry1, term[2]);
    return compress_blend(sum2, carry2, term[3]);
  endfunction

  logic [31:0] left_top;
  logic [31:0] right_top;
  logic [31:0] left_bottom;
  logic [31:0] right_bottom;
  logic [2:0]  column;

  // corner select
  assign column = {1'b0, pixel[5:4]};
  assign left_top = window[0][column];
  assign right_top = window[0][column + 3'd1];
  assign left_bottom = window[1][column];
  assign right_bottom = window[1][column + 3'd1];

  logic [3:0]  i2_fraction;
  logic        i2_active;
  logic        i3_active;
  logic [15:0] clamped [2];
  logic        misc_clk;

  dce_clock_gate u_gate_misc (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (misc_clk)
  );

  always_ff @(posedge misc_clk) begin
    i2_fraction <= pixel[3:0];
    i2_active <= active;
    i3_active <= i2_active;
    x <= clamped[0];
    y <= clamped[1];
  end

  for (genvar q = 0; q < 2; q++) begin : g_coord
    localparam logic [15:0] LIMIT = (q == 0) ? X_MAX : Y_MAX;

    logic   left_clk;
    logic   right_clk;
    logic   sum_clk;
    blend_t left_sum;
    blend_t left_carry;
    blend_t right_sum;
    blend_t right_carry;
    blend_t left_blend [2];
    blend_t right_blend [2];

    dce_clock_gate u_gate_left (
      .clk       (clk),
      .enable    (~stall),
      .scan_en   (scan_en),
      .gated_clk (left_clk)
    );

    dce_clock_gate u_gate_right (
      .clk       (clk),
      .enable    (~stall),
      .scan_en   (scan_en),
      .gated_clk (right_clk)
    );

    dce_clock_gate u_gate_sum (
      .clk       (clk),
      .enable    (~stall),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    // I2: vertical blend of both columns
    // The low three carry bits of the blend are always zero and its top sum bit equals the one below, so neither is
    // registered.
    logic [BLEND-2:0] left_sum_q;
    logic [BLEND-1:3] left_carry_q;
    logic [BLEND-2:0] right_sum_q;
    logic [BLEND-1:3] right_carry_q;

    assign {left_blend[1], left_blend[0]} = blend(left_top[16*q +: 16], left_bottom[16*q +: 16], pixel[9:6]);
    assign {right_blend[1], right_blend[0]} = blend(right_top[16*q +: 16], right_bottom[16*q +: 16], pixel[9:6]);

    always_ff @(posedge left_clk) begin
      left_sum_q <= left_blend[0][BLEND-2:0];
      left_carry_q <= left_blend[1][BLEND-1:3];
    end

    always_ff @(posedge right_clk) begin
      right_sum_q <= right_blend[0][BLEND-2:0];
      right_carry_q <= right_blend[1][BLEND-1:3];
    end

    assign left_sum = {left_sum_q[BLEND-2], left_sum_q};
    assign left_carry = {left_carry_q, 3'b000};
    assign right_sum = {right_sum_q[BLEND-2], right_sum_q};
    assign right_carry = {right_carry_q, 3'b000};

    // I3: horizontal blend plus the rounding constant
    blend_t left;
    blend_t right;
    word_t  left_wide;
    word_t  right_wide;
    word_t  term [4];
    word_t  level1 [4];
    word_t  level2 [2];
    word_t  total_sum;
    word_t  total_carry;

    assign left = left_sum + left_carry;
    assign right = right_sum + right_carry;
    assign left_wide = {{(WIDTH - BLEND){left[BLEND-1]}}, left};
    assign right_wide = {{(WIDTH - BLEND){right[BLEND-1]}}, right};

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        term[i] = (i2_fraction[i] ? right_wide : left_wide) << i;
      end
      {level1[1], level1[0]} = compress(left_wide, term[0], term[1]);
      {level1[3], level1[2]} = compress(term[2], term[3], word_t'(128));
      {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
      {total_carry, total_sum} = compress(level2[0], level2[1], level1[3]);
    end

    // the low three carry bits are zero, so the low sum bits never reach bit 8 and are not kept
    logic [WIDTH-1:3] final_sum;
    logic [WIDTH-1:3] final_carry;

    always_ff @(posedge sum_clk) begin
      final_sum <= total_sum[WIDTH-1:3];
      final_carry <= total_carry[WIDTH-1:3];
    end

    // I4: resolve, divide by 256, clamp
    word_t       rounded;
    logic [15:0] value;

    assign rounded = {final_sum + final_carry, 3'b000};
    assign value = rounded[WIDTH-1:8];

    always_comb begin
      if (!i3_active || rounded[WIDTH-1]) begin
        clamped[q] = '0;
      end else if (value > LIMIT) begin
        clamped[q] = LIMIT;
      end else begin
        clamped[q] = value;
      end
    end
  end

endmodule
