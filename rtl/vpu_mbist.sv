// March C- over all twelve SRAMs through the BIST command bus.
module vpu_mbist (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic [11:0] fail,
  output logic        bist_mode,
  output logic        bist_valid,
  output logic        bist_write,
  output logic        bist_one,
  output logic [8:0]  bist_addr,
  output logic        bist_clear,
  input  logic [4:0]  bist_ready,
  input  logic [11:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    CLEAR,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;   // last compare lands after 4 to 6

  state_t      state;
  logic        clk_bist;
  logic        bist_enable;

  logic [2:0]  element;
  logic        phase;                    // second operation of the element
  logic [8:0]  address;
  logic [3:0]  drain_count;

  logic        pair;
  logic        down;
  logic        op_write;
  logic        op_one;
  logic        element_end;
  logic [2:0]  element_next;
  logic        next_down;

  // CLOCK GATE
  assign bist_enable = ~rst_n | start | (state != IDLE);

  vpu_icg u_icg (
    .clk       (clk_core),
    .enable    (bist_enable),
    .test_mode (test_mode),
    .gclk      (clk_bist)
  );

  // MARCH ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign pair = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | phase;
  assign op_one = (element == 3'd1) | (element == 3'd3) ? phase
                : (element == 3'd2) | (element == 3'd4) ? ~phase
                : 1'b0;
  assign element_end = (pair == phase) & (address == (down ? 9'd0 : 9'd511));
  assign element_next = element + 3'd1;
  assign next_down = (element_next == 3'd3) | (element_next == 3'd4);

  // SEQUENCE
  always_ff @(posedge clk_bist) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 12'd0;
      bist_mode <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_one <= 1'b0;
      bist_addr <= 9'd0;
      bist_clear <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 9'd0;
      drain_count <= 4'd0;
    end else begin
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            running <= 1'b1;
            done <= 1'b0;
            bist_mode <= 1'b1;
            state <= ENTER;
          end
        end

        ENTER: begin
          if (&bist_ready) begin
            bist_clear <= 1'b1;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          element <= 3'd0;
          phase <= 1'b0;
          address <= 9'd0;
          state <= MARCH;
        end

        MARCH: begin
          bist_valid <= 1'b1;
          bist_write <= op_write;
          bist_one <= op_one;
          bist_addr <= address;

          if (!element_end) begin
            phase <= pair & ~phase;
            if (!pair | phase) begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end
          end else if (element != LAST_ELEMENT) begin
            phase <= 1'b0;
            element <= element_next;
            address <= next_down ? 9'd511 : 9'd0;
          end else begin
            drain_count <= DRAIN_CYCLES;
            state <= DRAIN;
          end
        end

        // A read compares several cycles after it leaves here, in the
        // collar, so the fail bits are taken only once the last has landed.
        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd1) begin
            fail <= bist_fail;
            bist_mode <= 1'b0;
            state <= LEAVE;
          end
        end

        LEAVE: begin
          if (bist_ready == 5'd0) begin
            running <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
