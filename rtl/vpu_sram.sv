// Wrapper of one 512x64 single-port SRAM with its BIST port.
module vpu_sram (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_write_data
);

  logic memory_enable;
  logic bist_memory_enable;

  assign memory_enable = read | write;
  assign bist_memory_enable = bist_read | bist_write;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ASSERTIONS
  assert property (@(posedge clk) !(read && write));

  assert property (@(posedge clk) !(bist_read && bist_write));

  // The macro's datasheet forbids an access in the cycle before and the cycle after a change of A_BIST_EN.
  assert property (@(posedge clk)
    (bist_enable == $past(bist_enable))
    || !(memory_enable || bist_memory_enable || $past(memory_enable) || $past(bist_memory_enable)));

endmodule
