module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [0:511];
  logic [63:0] read_register;
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] write_data;
  logic [63:0] bit_mask;
  logic [63:0] written;

  // PORT SELECT
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Masked write
  assign written = (memory[address] & ~bit_mask) | (write_data & bit_mask);

  // ARRAY
  // A write with read enabled passes the written word to the output.
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (read)
        read_register <= stuck(address, written);
    end
    else if (enable && read) begin
      read_register <= stuck(address, memory[address]);
    end
  end

  assign A_DOUT = read_register;

  // Stuck bit while enabled
  function automatic logic [63:0] stuck(input logic [8:0] where, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (sram_defect_pkg::stuck_enable && where == sram_defect_pkg::STUCK_ADDRESS)
      result[sram_defect_pkg::STUCK_BIT] = 1'b0;
    return result;
  endfunction

endmodule
