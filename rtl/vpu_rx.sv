// Receive tap registers and the four line drop detectors.
module vpu_rx (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic [3:0]  rx_quiet,
  input  logic [95:0] rx_data,
  input  logic        mode_17a,
  input  logic [31:0] drop_threshold,
  input  logic [3:0]  drop_run,
  input  logic [3:0]  monitor,
  output logic [3:0]  drop
);

  logic        tone_valid;
  logic        tone_first;
  logic [3:0]  tone_quiet;
  logic [95:0] tone_data;

  logic [3:0]  quiet_open;
  logic [3:0]  wake;
  logic [3:0]  wake_1;
  logic [3:0]  wake_2;
  logic [3:0]  wake_3;
  logic [3:0]  active;
  logic [3:0]  active_seen;
  logic [3:0]  detector_enable;
  logic [3:0]  detector_clock;

  // TAP REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      tone_first <= 1'b0;
      tone_quiet <= 4'd0;
    end else begin
      tone_valid <= rx_valid;
      tone_first <= rx_first;
      tone_quiet <= rx_quiet;
    end
  end

  always_ff @(posedge clk_core) begin
    tone_data <= rx_data;
  end

  // DETECTOR CLOCK GATES
  // A detector is clocked at each beat and at the three edges after it, which
  // take the beat through the sum, the run count and the end of the drop
  // pulse. Beats after the first of a quiet symbol get no edge at all. The
  // detector then keeps that symbol open until the next first beat, which
  // changes no outcome because a quiet symbol is ignored.
  assign active = monitor & {4{drop_run != 4'd0}};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      quiet_open <= 4'd0;
      wake_1 <= 4'd0;
      wake_2 <= 4'd0;
      wake_3 <= 4'd0;
      active_seen <= 4'd0;
    end else begin
      if (tone_valid & tone_first) begin
        quiet_open <= tone_quiet;
      end
      wake_1 <= wake;
      wake_2 <= wake_1;
      wake_3 <= wake_2;
      active_seen <= active;
    end
  end

  // A change of the monitor or the run length gets an edge of its own, so a
  // count that must return to 0 does so before the next symbol ends.
  assign wake = {4{tone_valid}} & ({4{tone_first}} | ~quiet_open);
  assign detector_enable = {4{~rst_n}} | wake | wake_1 | wake_2 | wake_3 | (active ^ active_seen);

  // DETECTORS
  for (genvar line = 0; line < 4; line++) begin : g_line
    vpu_icg u_icg (
      .clk       (clk_core),
      .enable    (detector_enable[line]),
      .test_mode (test_mode),
      .gclk      (detector_clock[line])
    );

    vpu_drop u_drop (
      .clk_core       (detector_clock[line]),
      .rst_n          (rst_n),
      .mode_17a       (mode_17a),
      .drop_threshold (drop_threshold),
      .drop_run       (drop_run),
      .monitor        (monitor[line]),
      .tone_valid     (tone_valid),
      .tone_first     (tone_first),
      .tone_quiet     (tone_quiet[line]),
      .tone_data      (tone_data[24 * line +: 24]),
      .drop           (drop[line])
    );
  end

endmodule
