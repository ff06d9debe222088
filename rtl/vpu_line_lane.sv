// One correction lane: W = m_ij * 2^(9+e_k) - m_ik * m_kj in two stages.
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
  output logic signed [34:0] out_im
);

  logic               clk_multiply;
  logic               clk_subtract;
  logic               product_valid;
  logic signed [19:0] product_ac;
  logic signed [19:0] product_bd;
  logic signed [19:0] product_ad;
  logic signed [19:0] product_bc;
  logic signed [9:0]  own_re;
  logic signed [9:0]  own_im;
  logic [3:0]         exponent;
  logic signed [9:0]  a;
  logic signed [9:0]  b;
  logic signed [9:0]  c;
  logic signed [9:0]  d;
  logic signed [34:0] scaled_re;
  logic signed [34:0] scaled_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  vpu_icg u_multiply_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gclk      (clk_multiply)
  );

  vpu_icg u_subtract_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gclk      (clk_subtract)
  );

  // PRODUCT
  // m_ik = a + jb and m_kj = c + jd
  assign a = own_toward_leaving[19:10];
  assign b = own_toward_leaving[9:0];
  assign c = leaving_toward_line[19:10];
  assign d = leaving_toward_line[9:0];

  always_ff @(posedge clk_multiply) begin
    product_ac <= a * c;
    product_bd <= b * d;
    product_ad <= a * d;
    product_bc <= b * c;
    own_re <= own_toward_line[19:10];
    own_im <= own_toward_line[9:0];
    exponent <= leaving_exponent;
  end

  // SCALE AND SUBTRACT
  assign scaled_re = 35'(own_re) <<< (6'd9 + 6'(exponent));
  assign scaled_im = 35'(own_im) <<< (6'd9 + 6'(exponent));

  always_ff @(posedge clk_subtract) begin
    out_re <= scaled_re - 35'(product_ac) + 35'(product_bd);
    out_im <= scaled_im - 35'(product_ad) - 35'(product_bc);
  end

endmodule
