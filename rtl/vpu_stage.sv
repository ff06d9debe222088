// Staging memories: one SRAM per row with its BIST collar, loads and copy reads.
module vpu_stage (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,

  // loads from the decoder
  input  logic        load_write,
  input  logic [1:0]  load_row,
  input  logic [8:0]  load_addr,
  input  logic [63:0] load_data,

  // copy reads from the sequencer
  input  logic [3:0]  copy_read,
  input  logic [8:0]  copy_addr,

  // copy words, two cycles after the read
  output logic [3:0]  copy_valid,
  output logic [8:0]  copy_word_addr,
  output logic [3:0][63:0] copy_data,

  // BIST command bus
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_one,
  input  logic [8:0]  bist_addr,
  input  logic        bist_clear,
  output logic        bist_ready,
  output logic [3:0]  bist_fail
);

  logic [3:0]  row_write;
  logic [3:0]  row_ready;
  logic [3:0]  read_pending;
  logic [8:0]  read_addr;
  logic [63:0] read_data [4];

  // COPY ADDRESS PIPELINE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pending <= 4'd0;
      read_addr <= 9'd0;
      copy_valid <= 4'd0;
      copy_word_addr <= 9'd0;
    end else begin
      read_pending <= copy_read;
      read_addr <= copy_addr;
      copy_valid <= read_pending;
      copy_word_addr <= read_addr;
    end
  end

  // ROWS
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic capture_clock;

    assign row_write[row] = load_write & (load_row == row);

    vpu_collar u_collar (
      .clk_core   (clk_core),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .read       (copy_read[row]),
      .write      (row_write[row]),
      .addr       (copy_read[row] ? copy_addr : load_addr),
      .write_data (load_data),
      .read_data  (read_data[row]),
      .bist_mode  (bist_mode),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_one   (bist_one),
      .bist_addr  (bist_addr),
      .bist_clear (bist_clear),
      .bist_ready (row_ready[row]),
      .bist_fail  (bist_fail[row])
    );

    // read data register at the SRAM pins
    vpu_icg u_capture_icg (
      .clk       (clk_core),
      .enable    (read_pending[row]),
      .test_mode (test_mode),
      .gclk      (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      copy_data[row] <= read_data[row];
    end

    always @(posedge clk_core) begin
      if (rst_n) begin
        assert (!(copy_read[row] && row_write[row]));
      end
    end
  end

  // Ready follows the mode only once every collar has switched.
  assign bist_ready = bist_mode ? (&row_ready) : (|row_ready);

endmodule
