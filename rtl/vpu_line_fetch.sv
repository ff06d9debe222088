// Bank control of one partition: coefficient prefetch, word commands, writes and the two SRAMs.
module vpu_line_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        stall,
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic        mode_17a,
  input  logic        bank_active,
  input  logic        refetch,
  output logic        group_start,
  output logic [63:0] next_coefficient,
  input  logic [2:0]  op,
  input  logic        word_valid,           // registered command, reads this cycle
  input  logic [8:0]  word_addr,
  input  logic        row_valid,
  input  logic [8:0]  row_addr,
  input  logic [63:0] row_data,
  output logic        own_valid,
  output logic [8:0]  own_addr,
  output logic [63:0] own_word,
  input  logic        fixed_valid,
  input  logic [8:0]  fixed_addr,
  input  logic [63:0] fixed_word,
  output logic        row_out_valid,
  output logic [8:0]  row_out_addr,
  output logic [63:0] row_out_data,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_one,
  input  logic [8:0]  bist_addr,
  input  logic        bist_clear,
  output logic [1:0]  bist_ready,
  output logic [1:0]  bist_fail,
  output logic        busy
);

  localparam logic [2:0] OP_COPY = 3'd1;
  localparam logic [2:0] OP_FIRST_SOURCE = 3'd2;
  localparam logic [2:0] OP_FIRST_TARGET = 3'd3;
  localparam logic [2:0] OP_SECOND_SOURCE = 3'd4;
  localparam logic [2:0] OP_SECOND_TARGET = 3'd5;

  logic        clk_data_a;
  logic        clk_data_b;
  logic        clk_next;
  logic        clk_zero;
  logic        clk_write;

  logic [2:0]  position;
  logic        tone_load;
  logic        prefetch_pending;
  logic        pending_first;
  logic [8:0]  group_next;
  logic        prefetch_read;
  logic [8:0]  prefetch_group;
  logic        prefetch_return;
  logic        prefetch_return_bank;
  logic        prefetch_ready;
  logic        prefetch_ready_bank;
  logic        prefetch_return_zero;
  logic        prefetch_ready_zero;
  logic [63:0] next_word;
  logic [63:0] zero_word;             // group 0 of the active bank

  logic        source_role;
  logic        target_role;
  logic        shadow_read;
  logic        command_read;
  logic        command_bank;
  logic        command_return;
  logic        command_return_bank;
  logic        command_return_source;
  logic [8:0]  command_return_addr;
  logic        command_ready_bank;

  logic        read_a;
  logic        read_b;
  logic        write_a;
  logic        write_b;
  logic [8:0]  addr_a;
  logic [8:0]  addr_b;
  logic [63:0] dout_a;
  logic [63:0] dout_b;
  logic        return_a;
  logic        return_b;
  logic [63:0] data_a;
  logic [63:0] data_b;

  logic        write_request;
  logic [8:0]  write_request_addr;
  logic [63:0] write_request_data;
  logic        write_pending;
  logic        write_done;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  // GROUP POSITION
  assign tone_load = !stall && tone_valid;
  assign group_start = tone_valid && (tone_first || position == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (tone_load) begin
      position <= (tone_first ? 3'd1 : position + 3'd1) & (mode_17a ? 3'd7 : 3'd3);
    end
  end

  // PREFETCH
  // The word of group g+1 is read in the cycle after the first tone of group g
  // is loaded. A first tone of a symbol always reads group 1, so a symbol cut
  // short needs no refetch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
      pending_first <= 1'b0;
    end else begin
      prefetch_pending <= tone_load && group_start;
      pending_first <= tone_load && tone_first;
    end
  end

  assign prefetch_read = refetch || prefetch_pending;

  always_comb begin
    if (refetch) begin
      prefetch_group = 9'd0;
    end else if (pending_first) begin
      prefetch_group = 9'd1;
    end else begin
      prefetch_group = group_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_next <= 9'd1;
    end else if (prefetch_read) begin
      group_next <= prefetch_group + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_return <= 1'b0;
      prefetch_return_bank <= 1'b0;
      prefetch_return_zero <= 1'b0;
      prefetch_ready <= 1'b0;
      prefetch_ready_bank <= 1'b0;
      prefetch_ready_zero <= 1'b0;
    end else begin
      prefetch_return <= prefetch_read;
      prefetch_return_bank <= bank_active;
      prefetch_return_zero <= prefetch_read && (prefetch_group == 9'd0);
      prefetch_ready <= prefetch_return;
      prefetch_ready_bank <= prefetch_return_bank;
      prefetch_ready_zero <= prefetch_return_zero;
    end
  end

  // The next-coefficient register loads outside the stall, because a word
  // command may refill the read register in the following cycle.
  vpu_icg u_next_gate (
    .clk       (clk),
    .enable    (prefetch_ready),
    .test_mode (test_mode),
    .gclk      (clk_next)
  );

  always_ff @(posedge clk_next) begin
    next_word <= prefetch_ready_bank ? data_b : data_a;
  end

  // GROUP 0 COPY
  // A first tone that cuts a symbol short arrives while the prefetched word
  // belongs to the cut symbol, and a refetch would cost more latency than
  // the tone path has. Every first tone therefore takes group 0 from a copy,
  // which is loaded by each read of group 0 and stays valid because the
  // active bank is never written.
  vpu_icg u_zero_gate (
    .clk       (clk),
    .enable    (prefetch_ready && prefetch_ready_zero),
    .test_mode (test_mode),
    .gclk      (clk_zero)
  );

  always_ff @(posedge clk_zero) begin
    zero_word <= prefetch_ready_bank ? data_b : data_a;
  end

  assign next_coefficient = tone_first ? zero_word : next_word;

  // WORD COMMANDS
  assign source_role = (op == OP_FIRST_SOURCE) || (op == OP_SECOND_SOURCE);
  assign target_role = (op == OP_FIRST_TARGET) || (op == OP_SECOND_TARGET);
  assign shadow_read = (op == OP_SECOND_SOURCE) || (op == OP_SECOND_TARGET);
  assign command_read = word_valid && (source_role || target_role);
  assign command_bank = bank_active ^ shadow_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_return <= 1'b0;
      row_out_valid <= 1'b0;
      own_valid <= 1'b0;
      command_return_bank <= 1'b0;
      command_ready_bank <= 1'b0;
      command_return_source <= 1'b0;
    end else begin
      command_return <= command_read;
      row_out_valid <= command_return && command_return_source;
      own_valid <= command_return && !command_return_source;
      command_return_bank <= command_bank;
      command_ready_bank <= command_return_bank;
      command_return_source <= source_role;
    end
  end

  always_ff @(posedge clk) begin
    if (command_read) begin
      command_return_addr <= word_addr;
    end
    if (command_return) begin
      row_out_addr <= command_return_addr;
    end
  end

  // The row bus leaves through the read register of the bank that was read,
  // behind a multiplexer whose select holds for a whole pass.
  assign own_addr = row_out_addr;
  assign own_word = command_ready_bank ? data_b : data_a;
  assign row_out_data = own_word;

  // SHADOW WRITES
  // Every write goes to the shadow bank, in the first cycle in which that bank
  // has no read, which in a second pass is a cycle without a command.
  always_comb begin
    write_request = 1'b0;
    write_request_addr = word_addr;
    write_request_data = 64'd0;
    case (op)
      OP_COPY: begin
        write_request = row_valid;
        write_request_addr = row_addr;
        write_request_data = row_data;
      end
      OP_FIRST_SOURCE, OP_SECOND_SOURCE: begin
        write_request = word_valid;
      end
      OP_FIRST_TARGET, OP_SECOND_TARGET: begin
        write_request = fixed_valid;
        write_request_addr = fixed_addr;
        write_request_data = fixed_word;
      end
      default: begin
        write_request = 1'b0;
      end
    endcase
  end

  assign write_done = write_a || write_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_request || (write_pending && !write_done);
    end
  end

  vpu_icg u_write_gate (
    .clk       (clk),
    .enable    (write_request),
    .test_mode (test_mode),
    .gclk      (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_addr <= write_request_addr;
    write_data <= write_request_data;
  end

  // BANK ACCESS
  assign read_a = (prefetch_read && !bank_active) || (command_read && !command_bank);
  assign read_b = (prefetch_read && bank_active) || (command_read && command_bank);
  assign write_a = write_pending && bank_active && !read_a;
  assign write_b = write_pending && !bank_active && !read_b;

  always_comb begin
    if (prefetch_read && !bank_active) begin
      addr_a = prefetch_group;
    end else if (read_a) begin
      addr_a = word_addr;
    end else begin
      addr_a = write_addr;
    end
    if (prefetch_read && bank_active) begin
      addr_b = prefetch_group;
    end else if (read_b) begin
      addr_b = word_addr;
    end else begin
      addr_b = write_addr;
    end
  end

  vpu_collar u_bank_a (
    .clk_core   (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_a),
    .write      (write_a),
    .addr       (addr_a),
    .write_data (write_data),
    .read_data  (dout_a),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_one   (bist_one),
    .bist_addr  (bist_addr),
    .bist_clear (bist_clear),
    .bist_ready (bist_ready[0]),
    .bist_fail  (bist_fail[0])
  );

  vpu_collar u_bank_b (
    .clk_core   (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_b),
    .write      (write_b),
    .addr       (addr_b),
    .write_data (write_data),
    .read_data  (dout_b),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_one   (bist_one),
    .bist_addr  (bist_addr),
    .bist_clear (bist_clear),
    .bist_ready (bist_ready[1]),
    .bist_fail  (bist_fail[1])
  );

  // READ REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_a <= 1'b0;
      return_b <= 1'b0;
    end else begin
      return_a <= read_a;
      return_b <= read_b;
    end
  end

  vpu_icg u_data_a_gate (
    .clk       (clk),
    .enable    (return_a),
    .test_mode (test_mode),
    .gclk      (clk_data_a)
  );

  vpu_icg u_data_b_gate (
    .clk       (clk),
    .enable    (return_b),
    .test_mode (test_mode),
    .gclk      (clk_data_b)
  );

  always_ff @(posedge clk_data_a) begin
    data_a <= dout_a;
  end

  always_ff @(posedge clk_data_b) begin
    data_b <= dout_b;
  end

  assign busy = refetch || prefetch_pending || prefetch_return || prefetch_ready
    || command_return || row_out_valid || own_valid
    || write_pending || return_a || return_b;

  // ASSERTIONS
  assert property (@(posedge clk) !rst_n || !(command_read && prefetch_read));

  // A second-pass write-back waits for a cycle without a read and must be gone
  // before the next corrected word arrives.
  assert property (@(posedge clk) !rst_n || !(write_request && write_pending && !write_done));

  assert property (@(posedge clk)
    !rst_n || $past(!rst_n) || !($past(write_pending && !write_done) && write_pending && !write_done));

endmodule
