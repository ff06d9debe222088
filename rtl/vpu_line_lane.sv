// One correction lane: W = m_ij * 2^(9+e_k) - m_ik * m_kj in four stages.
module vpu_line_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               in_valid,
  input  logic [19:0]        own_toward_leaving,   // m_ik
  input  logic [19:0]        leaving_toward_line,  // m_kj
  input  logic [19:0]        own_toward_line,      // m_ij
  input  logic [3:0]         leaving_exponent,     // e_k
  output logic               out_valid,
  output logic signed [34:0] out_re,
  output logic signed [34:0] out_im,
  output logic               busy
);

  logic               clk_operand;
  logic               clk_multiply;
  logic               clk_combine;
  logic               clk_subtract;
  logic               operand_valid;
  logic [19:0]        toward_leaving;
  logic [19:0]        leaving_toward;
  logic [19:0]        toward_line;
  logic [3:0]         exponent;
  logic               product_valid;
  logic               combine_valid;
  logic signed [9:0]  a;
  logic signed [9:0]  b;
  logic signed [4:0]  c_high;
  logic signed [4:0]  d_high;
  logic signed [5:0]  c_low;
  logic signed [5:0]  d_low;
  logic signed [14:0] high_ac;             // products with bits [9:5] of m_kj
  logic signed [14:0] high_bd;
  logic signed [14:0] high_ad;
  logic signed [14:0] high_bc;
  logic signed [14:0] low_ac;              // products with bits [4:0] of m_kj
  logic signed [14:0] low_bd;
  logic signed [14:0] low_ad;
  logic signed [14:0] low_bc;
  logic signed [25:0] scaled_re;           // m_ij * 2^e_k, nine zero bits below
  logic signed [25:0] scaled_im;
  logic signed [25:0] held_re;
  logic signed [25:0] held_im;
  logic signed [20:0] product_re;          // m_ik * m_kj
  logic signed [20:0] product_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      combine_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
      combine_valid <= product_valid;
      out_valid <= combine_valid;
    end
  end

  assign busy = operand_valid || product_valid || combine_valid || out_valid;

  vpu_icg u_operand_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gclk      (clk_operand)
  );

  vpu_icg u_multiply_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .test_mode (test_mode),
    .gclk      (clk_multiply)
  );

  vpu_icg u_combine_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gclk      (clk_combine)
  );

  vpu_icg u_subtract_gate (
    .clk       (clk),
    .enable    (combine_valid),
    .test_mode (test_mode),
    .gclk      (clk_subtract)
  );

  // OPERANDS
  // The fields are selected ahead of this register, which keeps the
  // selection out of the multipliers' cycle.
  always_ff @(posedge clk_operand) begin
    toward_leaving <= own_toward_leaving;
    leaving_toward <= leaving_toward_line;
    toward_line <= own_toward_line;
    exponent <= leaving_exponent;
  end

  // HALF PRODUCTS AND SCALE
  // m_ik = a + jb and m_kj = c + jd, with c and d split at bit 5
  assign a = toward_leaving[19:10];
  assign b = toward_leaving[9:0];
  assign c_high = leaving_toward[19:15];
  assign c_low = {1'b0, leaving_toward[14:10]};
  assign d_high = leaving_toward[9:5];
  assign d_low = {1'b0, leaving_toward[4:0]};

  always_ff @(posedge clk_multiply) begin
    high_ac <= a * c_high;
    high_bd <= b * d_high;
    high_ad <= a * d_high;
    high_bc <= b * c_high;
    low_ac <= a * c_low;
    low_bd <= b * d_low;
    low_ad <= a * d_low;
    low_bc <= b * c_low;
    scaled_re <= 26'(signed'(toward_line[19:10])) <<< exponent;
    scaled_im <= 26'(signed'(toward_line[9:0])) <<< exponent;
  end

  // COMBINE
  always_ff @(posedge clk_combine) begin
    product_re <= ((21'(high_ac) - 21'(high_bd)) <<< 5) + 21'(low_ac) - 21'(low_bd);
    product_im <= ((21'(high_ad) + 21'(high_bc)) <<< 5) + 21'(low_ad) + 21'(low_bc);
    held_re <= scaled_re;
    held_im <= scaled_im;
  end

  // SUBTRACT
  always_ff @(posedge clk_subtract) begin
    out_re <= {held_re, 9'd0} - 35'(product_re);
    out_im <= {held_im, 9'd0} - 35'(product_im);
  end

endmodule
