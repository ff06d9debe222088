// Correction engine of one partition: rebuilds a coefficient word after a leave.
module vpu_line_fix #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  op,
  input  logic [1:0]  line_number,
  input  logic [1:0]  leaving_line,
  input  logic        own_valid,           // own word, two cycles ahead of the row
  input  logic [8:0]  own_addr,
  input  logic [63:0] own_word,
  input  logic        row_valid,
  input  logic [8:0]  row_addr,
  input  logic [63:0] row_data,
  output logic        fixed_valid,
  output logic [8:0]  fixed_addr,
  output logic [63:0] fixed_word,
  output logic        busy
);

  localparam logic [2:0] OP_FIRST_TARGET = 3'd3;
  localparam logic [2:0] OP_SECOND_TARGET = 3'd5;
  localparam int CONTEXT_DEPTH = (LANES == 2) ? 4 : 5;

  logic               clk_own1;
  logic               clk_own2;
  logic               clk_normalize;
  logic               clk_shift;
  logic               clk_result;

  logic               target_role;
  logic               own1_valid;
  logic [8:0]         own1_addr;
  logic [63:0]        own1_word;
  logic               own2_valid;
  logic [8:0]         own2_addr;
  logic [63:0]        own2_word;
  logic               start;

  logic [1:0]         other_first;         // lower of the two lines j
  logic [1:0]         other_second;
  logic [1:0]         field_leaving;       // field of line k in the own word
  logic [1:0]         field_own [2];       // fields of lines j in the own word
  logic [1:0]         field_row [2];       // fields of lines j in the row word

  logic               lane_valid [LANES];
  logic [19:0]        lane_toward_line [LANES];
  logic [19:0]        lane_leaving_toward [LANES];
  logic               lane_out_valid [LANES];
  logic               lane_busy [LANES];
  logic signed [34:0] lane_re [LANES];
  logic signed [34:0] lane_im [LANES];

  logic [5:0]         start_shift;
  logic               context_valid [CONTEXT_DEPTH];
  logic [8:0]         context_addr [CONTEXT_DEPTH];
  logic [5:0]         context_shift [CONTEXT_DEPTH];

  logic               pair_valid;
  logic signed [34:0] pair_part [4];

  logic               normal_valid;
  logic signed [34:0] normal_part [4];
  logic [5:0]         normal_window;       // lowest bit of the part kept after the shift
  logic [3:0]         normal_exponent;
  logic [8:0]         normal_addr;

  logic [33:0]        sign_change [4];
  logic [33:0]        sign_change_any;
  logic signed [6:0]  leading;
  logic signed [6:0]  shift_low;
  logic signed [6:0]  shift_high;
  logic signed [6:0]  shift_chosen;

  logic               shifted_valid;
  logic signed [12:0] shifted [4];
  logic               shifted_near [4];
  logic               shifted_middle [4];
  logic               shifted_negative [4];
  logic [3:0]         shifted_exponent;
  logic [8:0]         shifted_addr;

  logic [33:0]        above_mask;
  logic [57:0]        extended [4];        // part with sign and seven zero bits below
  logic signed [12:0] truncated [4];       // part shifted right by n - 1
  logic signed [12:0] value_near [4];      // rounded at shift n
  logic signed [12:0] value_middle [4];    // rounded at shift n + 1
  logic signed [12:0] value_far [4];       // rounded at shift n + 2
  logic               part_wide [4];
  logic               part_near [4];
  logic               part_middle [4];
  logic               fits_near;
  logic               fits_middle;
  logic [9:0]         part_value [4];
  logic [3:0]         new_exponent;
  logic [63:0]        new_word;

  assign target_role = (op == OP_FIRST_TARGET) || (op == OP_SECOND_TARGET);

  // FIELD SELECTION
  // Field positions depend only on the line number and the leaving line, which
  // hold for a whole pass, so they are registered once.
  always_comb begin
    other_first = 2'd0;
    other_second = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (2'(j) != line_number && 2'(j) != leaving_line) begin
        other_second = other_first;
        other_first = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_leaving <= 2'd0;
      field_own[0] <= 2'd0;
      field_own[1] <= 2'd0;
      field_row[0] <= 2'd0;
      field_row[1] <= 2'd0;
    end else begin
      field_leaving <= (leaving_line < line_number) ? leaving_line : leaving_line - 2'd1;
      field_own[0] <= (other_first < line_number) ? other_first : other_first - 2'd1;
      field_own[1] <= (other_second < line_number) ? other_second : other_second - 2'd1;
      field_row[0] <= (other_first < leaving_line) ? other_first : other_first - 2'd1;
      field_row[1] <= (other_second < leaving_line) ? other_second : other_second - 2'd1;
    end
  end

  // OWN WORD DELAY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own1_valid <= 1'b0;
      own2_valid <= 1'b0;
    end else begin
      own1_valid <= own_valid && target_role;
      own2_valid <= own1_valid;
    end
  end

  vpu_icg u_own1_gate (
    .clk       (clk),
    .enable    (own_valid && target_role),
    .test_mode (test_mode),
    .gclk      (clk_own1)
  );

  vpu_icg u_own2_gate (
    .clk       (clk),
    .enable    (own1_valid),
    .test_mode (test_mode),
    .gclk      (clk_own2)
  );

  always_ff @(posedge clk_own1) begin
    own1_addr <= own_addr;
    own1_word <= own_word;
  end

  always_ff @(posedge clk_own2) begin
    own2_addr <= own1_addr;
    own2_word <= own1_word;
  end

  assign start = own2_valid && row_valid;

  // LANES
  if (LANES == 2) begin : g_two_lanes

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign lane_valid[lane] = start;
      assign lane_toward_line[lane] = own2_word[20 * field_own[lane] +: 20];
      assign lane_leaving_toward[lane] = row_data[20 * field_row[lane] +: 20];
    end

    assign pair_valid = lane_out_valid[0];
    assign pair_part[0] = lane_re[0];
    assign pair_part[1] = lane_im[0];
    assign pair_part[2] = lane_re[1];
    assign pair_part[3] = lane_im[1];

  end else begin : g_one_lane

    // One lane takes the first other line in the cycle of the row word and the
    // second in the next, so the row and own registers must hold for two cycles.
    logic               second;
    logic               first_held;
    logic signed [34:0] held_re;
    logic signed [34:0] held_im;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
        first_held <= 1'b0;
      end else begin
        second <= start;
        first_held <= lane_out_valid[0] && !first_held;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_out_valid[0] && !first_held) begin
        held_re <= lane_re[0];
        held_im <= lane_im[0];
      end
    end

    assign lane_valid[0] = start || second;
    assign lane_toward_line[0] = own2_word[20 * field_own[second] +: 20];
    assign lane_leaving_toward[0] = row_data[20 * field_row[second] +: 20];

    assign pair_valid = lane_out_valid[0] && first_held;
    assign pair_part[0] = held_re;
    assign pair_part[1] = held_im;
    assign pair_part[2] = lane_re[0];
    assign pair_part[3] = lane_im[0];

  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_unit
    vpu_line_lane u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .in_valid            (lane_valid[lane]),
      .own_toward_leaving  (own2_word[20 * field_leaving +: 20]),
      .leaving_toward_line (lane_leaving_toward[lane]),
      .own_toward_line     (lane_toward_line[lane]),
      .leaving_exponent    (row_data[63:60]),
      .out_valid           (lane_out_valid[lane]),
      .out_re              (lane_re[lane]),
      .out_im              (lane_im[lane]),
      .busy                (lane_busy[lane])
    );
  end

  // CONTEXT
  // Address and 9 + e_i + e_k travel beside the lanes to the normalization.
  assign start_shift = 6'd9 + 6'(own2_word[63:60]) + 6'(row_data[63:60]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < CONTEXT_DEPTH; stage++) begin
        context_valid[stage] <= 1'b0;
      end
    end else begin
      context_valid[0] <= start;
      for (int stage = 1; stage < CONTEXT_DEPTH; stage++) begin
        context_valid[stage] <= context_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      context_addr[0] <= own2_addr;
      context_shift[0] <= start_shift;
    end
    for (int stage = 1; stage < CONTEXT_DEPTH; stage++) begin
      if (context_valid[stage - 1]) begin
        context_addr[stage] <= context_addr[stage - 1];
        context_shift[stage] <= context_shift[stage - 1];
      end
    end
  end

  // EXPONENT CHOICE
  // A part of signed width B fits in ten bits, before rounding, at a right
  // shift of B - 10. Rounding can let a negative part fit one shift lower and
  // push a positive part out until one shift higher, so the word starts one
  // below its widest part and the last stage takes the first of three shifts
  // that fits. The start is clamped so that the new exponent stays in 0 to 15.
  always_comb begin
    sign_change_any = 34'd0;
    for (int p = 0; p < 4; p++) begin
      sign_change[p] = pair_part[p][33:0] ^ pair_part[p][34:1];
      sign_change_any = sign_change_any | sign_change[p];
    end
    leading = -7'sd10;
    for (int q = 0; q < 34; q++) begin
      if (sign_change_any[q]) begin
        leading = 7'(q) - 7'sd9;
      end
    end
    shift_high = signed'({1'b0, context_shift[CONTEXT_DEPTH - 1]});
    shift_low = shift_high - 7'sd15;
    if (leading < shift_low) begin
      shift_chosen = shift_low;
    end else if (leading > shift_high) begin
      shift_chosen = shift_high;
    end else begin
      shift_chosen = leading;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= pair_valid;
    end
  end

  vpu_icg u_normalize_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .test_mode (test_mode),
    .gclk      (clk_normalize)
  );

  always_ff @(posedge clk_normalize) begin
    for (int p = 0; p < 4; p++) begin
      normal_part[p] <= pair_part[p];
    end
    normal_window <= 6'(shift_chosen + 7'sd6);
    normal_exponent <= 4'(shift_high - shift_chosen);
    normal_addr <= context_addr[CONTEXT_DEPTH - 1];
  end

  // SHIFT
  // Each part is shifted right by n - 1, n being the start shift, and checked
  // against the ten-bit range after rounding at n and at n + 1.
  always_comb begin
    for (int q = 0; q < 34; q++) begin
      above_mask[q] = 6'(q) >= normal_window + 6'd4;
    end
    for (int p = 0; p < 4; p++) begin
      extended[p] = {{16{normal_part[p][34]}}, normal_part[p], 7'd0};
      truncated[p] = signed'(extended[p][normal_window +: 13]);
      part_wide[p] = |((normal_part[p][33:0] ^ normal_part[p][34:1]) & above_mask);
      part_near[p] = !part_wide[p] && truncated[p] >= -13'sd1025 && truncated[p] <= 13'sd1022;
      part_middle[p] = !part_wide[p] && truncated[p] >= -13'sd2050 && truncated[p] <= 13'sd2045;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= normal_valid;
    end
  end

  vpu_icg u_shift_gate (
    .clk       (clk),
    .enable    (normal_valid),
    .test_mode (test_mode),
    .gclk      (clk_shift)
  );

  always_ff @(posedge clk_shift) begin
    for (int p = 0; p < 4; p++) begin
      shifted[p] <= truncated[p];
      shifted_near[p] <= part_near[p];
      shifted_middle[p] <= part_middle[p];
      shifted_negative[p] <= normal_part[p][34];
    end
    shifted_exponent <= normal_exponent;
    shifted_addr <= normal_addr;
  end

  // ROUND AND SATURATE
  // A part that fits at no allowed shift is saturated by its sign, which also
  // covers a part too wide for the shifted window.
  always_comb begin
    fits_near = 1'b1;
    fits_middle = 1'b1;
    for (int p = 0; p < 4; p++) begin
      fits_near = fits_near && shifted_near[p];
      fits_middle = fits_middle && shifted_middle[p];
      value_near[p] = (shifted[p] + 13'sd1) >>> 1;
      value_middle[p] = ((shifted[p] >>> 1) + 13'sd1) >>> 1;
      value_far[p] = ((shifted[p] >>> 2) + 13'sd1) >>> 1;
    end
    if (fits_near) begin
      new_exponent = shifted_exponent;
      for (int p = 0; p < 4; p++) begin
        part_value[p] = value_near[p][9:0];
      end
    end else if (fits_middle && shifted_exponent != 4'd0) begin
      new_exponent = shifted_exponent - 4'd1;
      for (int p = 0; p < 4; p++) begin
        part_value[p] = value_middle[p][9:0];
      end
    end else if (shifted_exponent > 4'd1) begin
      new_exponent = shifted_exponent - 4'd2;
      for (int p = 0; p < 4; p++) begin
        part_value[p] = value_far[p][9:0];
      end
    end else begin
      new_exponent = 4'd0;
      for (int p = 0; p < 4; p++) begin
        if (shifted_exponent == 4'd0 && shifted_near[p]) begin
          part_value[p] = value_near[p][9:0];
        end else if (shifted_exponent == 4'd1 && shifted_middle[p]) begin
          part_value[p] = value_middle[p][9:0];
        end else begin
          part_value[p] = shifted_negative[p] ? 10'h200 : 10'h1ff;
        end
      end
    end

    // Fields are written at constant positions. A write at a variable base
    // becomes a part-select with a negative base in the netlist that Yosys
    // writes, which Verilator 5 reads as zero instead of partly in range.
    new_word = 64'd0;
    new_word[63:60] = new_exponent;
    for (int field = 0; field < 3; field++) begin
      if (2'(field) == field_own[0]) begin
        new_word[20 * field +: 20] = {part_value[0], part_value[1]};
      end else if (2'(field) == field_own[1]) begin
        new_word[20 * field +: 20] = {part_value[2], part_value[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= shifted_valid;
    end
  end

  vpu_icg u_result_gate (
    .clk       (clk),
    .enable    (shifted_valid),
    .test_mode (test_mode),
    .gclk      (clk_result)
  );

  always_ff @(posedge clk_result) begin
    fixed_addr <= shifted_addr;
    fixed_word <= new_word;
  end

  always_comb begin
    busy = own1_valid || own2_valid || pair_valid || normal_valid || shifted_valid || fixed_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      busy = busy || lane_valid[lane] || lane_busy[lane];
    end
    for (int stage = 0; stage < CONTEXT_DEPTH; stage++) begin
      busy = busy || context_valid[stage];
    end
  end

  // ASSERTIONS
  // The row word of a target must arrive exactly two cycles after its own word.
  assert property (@(posedge clk) !rst_n || !target_role || (row_valid == own2_valid));

  assert property (@(posedge clk) !rst_n || !start || (row_addr == own2_addr));

endmodule
