// One coefficient or staging SRAM with its BIST collar.
module vpu_collar (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_one,
  input  logic [8:0]  bist_addr,
  input  logic        bist_clear,
  output logic        bist_ready,
  output logic        bist_fail
);

  logic       clk_collar;
  logic       collar_enable;
  logic       bist_enable;           // drives A_BIST_EN
  logic       settle;                // cycle after a change of A_BIST_EN
  logic       switching;
  logic       functional_open;
  logic       bist_open;
  logic       command_valid;
  logic       command_write;
  logic       command_one;
  logic [8:0] command_addr;
  logic       read_returning;
  logic       compare_valid;
  logic       read_one;
  logic       compare_one;
  logic [63:0] capture;
  logic       mismatch;
  logic       reset_held;            // reset seen at the previous edge

  // CLOCK GATE
  assign collar_enable = !rst_n || bist_mode || bist_enable || bist_ready || settle;

  vpu_icg u_icg (
    .clk       (clk_core),
    .enable    (collar_enable),
    .test_mode (test_mode),
    .gclk      (clk_collar)
  );

  // MODE SWITCH
  // Every access is blocked from the cycle in which bist_mode first differs
  // until the cycle after A_BIST_EN has followed it, as the macro requires.
  assign switching = (bist_mode != bist_enable) || settle;
  assign functional_open = rst_n && !bist_enable && !switching;
  assign bist_open = rst_n && bist_enable && !switching;

  // A reset in the middle of a BIST run blocks every access first and drops
  // A_BIST_EN one edge later, so the macro's rule holds through the reset too.
  always_ff @(posedge clk_collar) begin
    reset_held <= !rst_n;
  end

  always_ff @(posedge clk_collar) begin
    if (!rst_n) begin
      if (reset_held) begin
        bist_enable <= 1'b0;
      end
      settle <= 1'b1;
      bist_ready <= 1'b0;
    end else begin
      if (settle) begin
        settle <= 1'b0;
        bist_ready <= bist_enable;
      end else if (bist_mode != bist_enable) begin
        bist_enable <= bist_mode;
        settle <= 1'b1;
      end
    end
  end

  // BIST COMMAND
  always_ff @(posedge clk_collar) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_one <= 1'b0;
    end else begin
      command_valid <= bist_valid;
      command_write <= bist_write;
      command_one <= bist_one;
    end
  end

  always_ff @(posedge clk_collar) begin
    if (bist_valid) begin
      command_addr <= bist_addr;
    end
  end

  // SRAM
  vpu_sram u_sram (
    .clk             (clk_core),
    .read            (read && functional_open),
    .write           (write && functional_open),
    .addr            (addr),
    .write_data      (write_data),
    .read_data       (read_data),
    .bist_enable     (bist_enable),
    .bist_read       (command_valid && !command_write && bist_open),
    .bist_write      (command_valid && command_write && bist_open),
    .bist_addr       (command_addr),
    .bist_write_data ({64{command_one}})
  );

  // READ COMPARE
  always_ff @(posedge clk_collar) begin
    if (!rst_n) begin
      read_one <= 1'b0;
      read_returning <= 1'b0;
      compare_valid <= 1'b0;
      compare_one <= 1'b0;
    end else begin
      read_returning <= command_valid && !command_write && bist_open;
      compare_valid <= read_returning;
      read_one <= command_one;
      compare_one <= read_one;
    end
  end

  always_ff @(posedge clk_collar) begin
    if (read_returning) begin
      capture <= read_data;
    end
  end

  assign mismatch = compare_valid && (capture != {64{compare_one}});

  always_ff @(posedge clk_collar) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= mismatch;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
