// Configuration packet decoder, unit registers and staging loads.
module vpu_pkt (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,

  // beats from stage 1
  input  logic        cfg_valid,
  input  logic        cfg_first,
  input  logic [95:0] cfg_data,
  input  logic        tone_beat,

  // refusal and clearing conditions
  input  logic        staging_owned,
  input  logic        drop_flagged,
  input  logic        bist_busy,
  input  logic        mode_allowed,
  input  logic [3:0]  loaded_clear,
  input  logic        bist_start,

  // staging writes
  output logic        load_write,
  output logic [1:0]  load_row,
  output logic [8:0]  load_addr,
  output logic [63:0] load_data,

  // registers
  output logic        mode_17a,
  output logic [31:0] drop_threshold,
  output logic [3:0]  drop_run,
  output logic [3:0]  loaded,

  // events, one cycle each
  output logic        request_valid,
  output logic [1:0]  request_op,
  output logic [3:0]  request_mask,
  output logic [5:0]  status_clear,
  output logic [3:0]  drop_ack,
  output logic        load_open,        // a load is open and taking words
  output logic        refuse_valid,
  output logic [2:0]  refuse_code,
  output logic        packet_error
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_LOAD = 8'h02;

  localparam logic [7:0] ADDRESS_MODE = 8'h00;
  localparam logic [7:0] ADDRESS_REQUEST = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_RUN = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS_CLEAR = 8'h04;
  localparam logic [7:0] ADDRESS_DROP_ACK = 8'h05;

  localparam logic [2:0] CODE_OWNED = 3'd1;
  localparam logic [2:0] CODE_DROP = 3'd2;
  localparam logic [2:0] CODE_BIST = 3'd3;
  localparam logic [2:0] CODE_MODE = 3'd6;

  logic        header;
  logic        load_dropped;
  logic        data_beat;
  logic [7:0]  opcode;
  logic [7:0]  address;
  logic [31:0] value;
  logic [1:0]  header_row;
  logic [8:0]  header_start;
  logic [9:0]  header_count;
  logic        header_bad;

  logic        write_beat;
  logic        load_beat;
  logic        load_refusal;
  logic [2:0]  load_refusal_code;

  logic        load_active;
  logic        load_discard;         // refused, or overtaken by memory BIST
  logic        load_full;            // start 0, count 512
  logic [1:0]  load_target;
  logic [8:0]  load_next;
  logic [9:0]  load_left;
  logic        load_cut;
  logic        load_last;
  logic        load_word;
  logic [3:0]  loaded_set;
  logic [3:0]  loaded_cut;

  logic        data_clock;

  // HEADER FIELDS
  assign header = cfg_valid & cfg_first;
  assign data_beat = cfg_valid & ~cfg_first;
  assign opcode = cfg_data[95:88];
  assign address = cfg_data[87:80];
  assign value = cfg_data[31:0];
  assign header_row = cfg_data[81:80];
  assign header_start = cfg_data[72:64];
  assign header_count = cfg_data[9:0];

  assign header_bad = (header_count == 10'd0)
                    | (header_count > 10'd512)
                    | (({1'b0, header_start} + header_count) > 10'd512);

  assign write_beat = header & (opcode == OPCODE_WRITE);
  assign load_beat = header & (opcode == OPCODE_LOAD) & ~header_bad;

  always_comb begin
    load_refusal = 1'b1;
    load_refusal_code = CODE_OWNED;
    if (staging_owned) begin
      load_refusal_code = CODE_OWNED;
    end else if (drop_flagged) begin
      load_refusal_code = CODE_DROP;
    end else if (bist_busy) begin
      load_refusal_code = CODE_BIST;
    end else begin
      load_refusal = 1'b0;
    end
  end

  // LOAD STATE
  // Any header or tone beat ends an open load; a cut-short load that wrote
  // words clears its row's loaded flag.
  assign load_cut = load_active & (header | tone_beat);
  assign load_word = load_active & data_beat;
  assign load_last = load_word & (load_left == 10'd1);
  assign load_open = load_active & ~load_discard;

  // A drop in the middle of a load refuses the rest of it, so that a row
  // loaded with coefficients from before the drop never counts as loaded.
  assign load_dropped = load_open & drop_flagged & ~load_beat;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_discard <= 1'b0;
      load_full <= 1'b0;
      load_target <= 2'd0;
      load_next <= 9'd0;
      load_left <= 10'd0;
    end else if (load_beat) begin
      load_active <= 1'b1;
      load_discard <= load_refusal;
      load_full <= (header_start == 9'd0) & (header_count == 10'd512);
      load_target <= header_row;
      load_next <= header_start;
      load_left <= header_count;
    end else if (load_cut | load_last) begin
      load_active <= 1'b0;
    end else begin
      if (load_word) begin
        load_next <= load_next + 9'd1;
        load_left <= load_left - 10'd1;
      end
      if (load_dropped) begin
        load_discard <= 1'b1;
      end
    end
  end

  // STAGING WRITE
  vpu_icg u_data_icg (
    .clk       (clk_core),
    .enable    (load_word & ~load_discard),
    .test_mode (test_mode),
    .gclk      (data_clock)
  );

  always_ff @(posedge data_clock) begin
    load_data <= cfg_data[63:0];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_write <= 1'b0;
      load_row <= 2'd0;
      load_addr <= 9'd0;
    end else begin
      load_write <= load_word & ~load_discard;
      load_row <= load_target;
      load_addr <= load_next;
    end
  end

  // LOADED FLAGS
  // A clearing event wins over a load that ends in the same cycle.
  always_comb begin
    loaded_set = 4'd0;
    loaded_cut = 4'd0;
    if (load_last & load_full & ~load_discard & ~load_dropped) begin
      loaded_set[load_target] = 1'b1;
    end
    if (load_cut & ~load_discard) begin
      loaded_cut[load_target] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      loaded <= 4'd0;
    end else if (bist_start) begin
      loaded <= 4'd0;
    end else begin
      loaded <= (loaded | loaded_set) & ~loaded_cut & ~loaded_clear;
    end
  end

  // REGISTER WRITES
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mode_17a <= 1'b0;
      drop_threshold <= 32'd0;
      drop_run <= 4'd0;
    end else if (write_beat) begin
      if ((address == ADDRESS_MODE) && mode_allowed) begin
        mode_17a <= value[0];
      end
      if (address == ADDRESS_THRESHOLD) begin
        drop_threshold <= value;
      end
      if (address == ADDRESS_RUN) begin
        drop_run <= value[3:0];
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_op <= 2'd0;
      request_mask <= 4'd0;
      status_clear <= 6'd0;
      drop_ack <= 4'd0;
      refuse_valid <= 1'b0;
      refuse_code <= 3'd0;
      packet_error <= 1'b0;
    end else begin
      request_valid <= write_beat & (address == ADDRESS_REQUEST);
      request_op <= value[1:0];
      request_mask <= value[7:4];
      status_clear <= (write_beat & (address == ADDRESS_STATUS_CLEAR)) ? value[15:10] : 6'd0;
      drop_ack <= (write_beat & (address == ADDRESS_DROP_ACK)) ? value[3:0] : 4'd0;

      refuse_valid <= (load_beat & load_refusal)
                    | load_dropped
                    | (write_beat & (address == ADDRESS_MODE) & ~mode_allowed);
      if (load_beat) begin
        refuse_code <= load_refusal_code;
      end else if (load_dropped) begin
        refuse_code <= CODE_DROP;
      end else begin
        refuse_code <= CODE_MODE;
      end

      packet_error <= load_cut
                    | (data_beat & ~load_active)
                    | (header & (opcode == OPCODE_LOAD) & header_bad)
                    | (header & (opcode != OPCODE_LOAD) & (opcode != OPCODE_WRITE))
                    | (write_beat & (address > ADDRESS_DROP_ACK));
    end
  end

endmodule
