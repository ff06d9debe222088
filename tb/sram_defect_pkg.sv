package sram_defect_pkg;

  // STUCK BIT
  localparam logic [8:0] STUCK_ADDRESS = 9'd100;
  localparam int STUCK_BIT = 5;

  // Set by the bench; every SRAM model reads it
  bit stuck_enable = 1'b0;

endpackage
