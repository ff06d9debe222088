module vpu_tb;
  import vpu_model_pkg::*;

  // BENCH LIMITS
  localparam int VERSIONS = 256;
  localparam int ZERO_VERSION = 0;
  localparam int MAX_CANDIDATES = 8;
  localparam int LATENCY_LIMIT = 11;
  localparam int PIPELINE_LATENCY = 9;         // west transfer to east_valid with no stall
  localparam int DETECT_LATENCY = 2;           // receive tap register, then the detector's pulse register
  localparam int FLAG_LATEST = 4;              // latest drop flag after the last upstream beat
  localparam longint DROP_BOUND_106A = 4896;
  localparam longint DROP_BOUND_17A = 58750;
  localparam longint PASS_MIN = 512;
  localparam longint PASS_MAX = 1300;
  localparam int MERGE_TONES = 1100;
  localparam longint COPY_MAX = 700;
  localparam longint SWAP_SLACK = 32;
  localparam int FIRST_HOLD_LIMIT = 12;
  localparam int READY_RISE_LIMIT = 24;
  localparam int RESET_CLEAR_CYCLES = 2;
  localparam int RESET_DELAY = 2;              // synchronizer: registers take a reset at the third edge
  localparam int TAP_RESET_DELAY = 2;          // TAP follows tms from the third tck edge after trst_n rises
  localparam int CORE_RESET_CYCLES = 16;
  localparam int TAP_RESET_CYCLES = 4;
  localparam real TCK_PERIOD_NS = 80.0;
  localparam real SLOW_TCK_PERIOD_NS = 205.0;
  localparam logic [31:0] THRESHOLD = 32'd2048;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int STATUS_LATE_CYCLES = 8;       // from the tck edge that raises a status request
  localparam int MBIST_OPERATIONS = 10 * 512;  // March C- at one operation a cycle
  localparam int MBIST_MARGIN = 128;           // BIST mode in and out, the last compare, the start's crossing
  localparam int IDLE_SETTLE_CYCLES = 3000;    // longer than an upstream symbol and its gap
  localparam int TAKE_MIN_TCK = 3;             // the TAP takes an acknowledge no earlier after Update-DR
  localparam int TAKE_MAX_TCK = 6;             // and has taken it by then
  localparam int ANSWER_MIN_CYCLES = 2;        // the core answers a request no earlier after it rises
  localparam int ANSWER_MAX_CYCLES = 4;        // and has answered it by then
  localparam int SWEEP_LEAD = 21;              // first swept reset ends this many cycles before Update-DR
  localparam int SWEEP_TCK = 8;                // last swept reset acts after the acknowledge has fallen
  localparam int POWER_UP_STATES = 12;
  localparam real QUIET_CLOCK_FACTOR = 8.0;
  localparam int CUT_LOAD_WORDS = 200;
  localparam logic [3:0][23:0] SATURATING_TONES = {
    {12'h7FF, 12'h7FF}, {12'h800, 12'h800}, {12'h800, 12'h7FF}, {12'h7FF, 12'h800}
  };

  // Receive tap line contents
  localparam logic [2:0] RX_NORMAL = 3'd0;
  localparam logic [2:0] RX_LOW = 3'd1;
  localparam logic [2:0] RX_QUIET = 3'd2;
  localparam logic [2:0] RX_AT = 3'd3;         // E / 16 equal to the threshold
  localparam logic [2:0] RX_BELOW = 3'd4;      // E / 16 one below the threshold

  // Outcomes of a request that meets a drop
  localparam int OUTCOME_CANCELLED = 0;
  localparam int OUTCOME_REFUSED = 1;
  localparam int OUTCOME_OTHER = 2;

  // Where a core reset falls against a TAP request
  localparam int SPAN_BEFORE = 0;              // ended before Update-DR
  localparam int SPAN_UPDATE = 1;              // ended while the TAP was in Update-DR, either outcome
  localparam int SPAN_PENDING = 2;             // request surely unanswered, so aborted
  localparam int SPAN_TAKE = 3;                // acted while the TAP may take the acknowledge (BIST) or
                                               // the core may answer (status), either outcome
  localparam int SPAN_AFTER = 4;               // acted after the handshake

  // East ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_ALTERNATE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;
  localparam int READY_TWO_ONE = 4;

  // TAP states
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  // TYPES
  typedef struct packed {
    logic [31:0] idle;
    logic        cfg;
    logic        first;
    logic [95:0] data;
  } west_beat_t;

  typedef struct packed {
    logic [95:0] tones;
    logic [12:0] tone;
    logic        mode_17a;
    logic        gapless;
    logic [63:0] west_edge;
    logic [31:0] symbol;
  } expect_t;

  typedef struct packed {
    logic [3:0]      service;
    logic [3:0][7:0] version;
    logic            skippable;
    logic            never;                  // merged away, never in use
    logic            staged;
    logic [3:0]      rows;
    logic            ready_known;
    logic [63:0]     ready_by;
    logic [63:0]     created;
  } config_t;

  typedef struct packed {
    logic [1:0]  line;
    logic        detector;
    logic [63:0] flag_edge;
  } drop_event_t;

  typedef struct packed {
    logic [63:0]     start_edge;
    logic [31:0]     gap;
    logic [3:0][2:0] kind;
  } rx_symbol_t;

  // DUT PORTS
  logic         clk_core;
  logic         rst_n;
  logic         west_valid;
  logic         west_ready;
  logic         west_first;
  logic         west_cfg;
  logic [95:0]  west_data;
  logic         east_valid;
  logic         east_ready;
  logic         east_first;
  logic [111:0] east_data;
  logic         rx_valid;
  logic         rx_first;
  logic [3:0]   rx_quiet;
  logic [95:0]  rx_data;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  vpu dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .west_valid (west_valid),
    .west_ready (west_ready),
    .west_first (west_first),
    .west_cfg   (west_cfg),
    .west_data  (west_data),
    .east_valid (east_valid),
    .east_ready (east_ready),
    .east_first (east_first),
    .east_data  (east_data),
    .rx_valid   (rx_valid),
    .rx_first   (rx_first),
    .rx_quiet   (rx_quiet),
    .rx_data    (rx_data),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         clk_core_period_ns;
  longint      cycle;
  longint      watchdog_cycles;
  int          errors;
  int          printed;
  bit          bench_active;
  bit          tck_enable;
  real         tck_period_ns = TCK_PERIOD_NS;
  bit          drive_enable;
  bit          assertions_judged;
  longint unsigned rng_state;

  // West driver
  west_beat_t  west_queue[$];
  west_beat_t  west_offer;
  bit          west_offering;
  int          config_pushed;
  int          config_taken;
  longint      header_edge;                   // last header beat taken
  longint      west_wait;

  // Receive tap driver
  rx_symbol_t  rx_queue[$];
  rx_symbol_t  rx_current;
  bit          rx_active;
  int          rx_beat;
  int          rx_length;
  int          rx_idle;
  bit          rx_auto;
  logic [3:0][2:0] rx_auto_kind;

  // East ready pattern
  int          ready_mode;
  int          ready_percent;
  int          ready_phase;
  longint      last_ready_low_edge;

  // Reset tracking
  bit          core_in_reset;
  bit          first_reset;
  longint      reset_low_edge;
  longint      reset_high_edge;
  bit          awaiting_ready;

  // East tracking
  expect_t     expect_q[$];
  bit          east_open;
  longint      east_first_edge;
  longint      east_west_edge;
  int          east_symbol;
  int          east_mismatches;
  int          candidate_count;
  int          candidate_index[MAX_CANDIDATES];
  bit          candidate_alive[MAX_CANDIDATES];
  bit          head_seen;
  longint      head_valid_edge;
  bit          previous_stalled;
  logic        previous_first;
  logic [111:0] previous_data;
  int          east_beats;

  // Checks that single runs switch on
  bit          latency_exact;
  bit          west_ready_watch;

  // Figures
  longint      max_symbol_cycles;
  longint      max_tone_latency;
  longint      max_drop_to_swap;
  int          drops_measured;
  bit          drop_bound_check;

  // MODEL STATE
  logic [63:0] bank_store[VERSIONS][GROUPS];
  int          next_version;
  config_t     configs[$];
  drop_event_t drop_events[$];

  logic [63:0] staging[LINES][GROUPS];
  logic [63:0] row_source[LINES][GROUPS];
  logic [3:0]  loaded;
  bit          mode_17a;
  logic [31:0] drop_threshold;
  logic [3:0]  drop_run;
  logic [3:0]  drop_flags;
  logic [15:10] sticky;
  logic [2:0]  last_code;
  bit          bist_running;
  longint      staged_copy_floor;

  // West packet and symbol state
  bit          symbol_open;
  int          symbol_count;
  int          symbol_length;
  bit          symbol_mode;
  int          symbol_number;
  bit          symbol_gapless;
  longint      symbol_start_edge;
  bit          load_open;
  bit          load_refused;
  bit          load_full;
  int          load_row;
  int          load_address;
  int          load_left;

  // Detector state
  bit          detect_open;
  int          detect_beats;
  int          detect_length;
  logic [3:0]  detect_quiet;
  longint      detect_energy[LINES];
  int          detect_count[LINES];

  // TAP state
  int          tap_state;
  int          tap_hold;
  bit          tap_checks;
  logic [3:0]  tap_instruction;
  longint      tap_capture_cycle;
  real         tap_update_time;
  int          span_points[5];
  int          span_aborts[5];

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (printed < ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    printed++;
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk_core period %0.3f ns", period_ns);
    clk_core_period_ns = period_ns;
    forever begin
      #(clk_core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    tck = 1'b0;
    #13.7;
    forever begin
      #(tck_period_ns / 2.0);
      if (tck_enable)
        tck = ~tck;
      else
        tck = 1'b0;
    end
  end

  // MODEL: CONFIGURATIONS

  function automatic int new_version();
    if (next_version >= VERSIONS) begin
      fail("bench coefficient store is full");
      return ZERO_VERSION;
    end
    next_version++;
    return next_version - 1;
  endfunction

  function automatic bit staged_pending();
    for (int index = 1; index < configs.size(); index++)
      if (configs[index].staged)
        return 1;
    return 0;
  endfunction

  function automatic bit correction_pending();
    for (int index = 1; index < configs.size(); index++)
      if (!configs[index].staged)
        return 1;
    return 0;
  endfunction

  // Sequencer's service mask
  function automatic logic [3:0] sequencer_service();
    for (int index = configs.size() - 1; index >= 0; index--)
      if (!configs[index].staged || index == 0)
        return configs[index].service;
    return configs[0].service;
  endfunction

  function automatic longint symbol_cycles_max();
    return mode_17a ? longint'(TONES_17A + 64) : 64'd2448;
  endfunction

  function automatic logic [31:0] model_status();
    logic [31:0] status;
    status = 32'd0;
    status[3:0] = configs[0].service;
    status[7:4] = drop_flags;
    status[ST_CORRECTION] = correction_pending();
    status[ST_STAGED] = staged_pending();
    status[15:10] = sticky;
    status[19:16] = loaded;
    status[ST_MODE_17A] = mode_17a;
    status[23:21] = last_code;
    return status;
  endfunction

  function automatic void model_reset();
    config_t initial_config;
    initial_config = '0;
    configs.delete();
    configs.push_back(initial_config);
    drop_events.delete();
    expect_q.delete();
    loaded = 4'd0;
    mode_17a = 0;
    drop_threshold = 32'd0;
    drop_run = 4'd0;
    drop_flags = 4'd0;
    sticky = '0;
    last_code = 3'd0;
    bist_running = 0;
    staged_copy_floor = 0;
    symbol_open = 0;
    symbol_count = 0;
    load_open = 0;
    detect_open = 0;
    for (int line = 0; line < LINES; line++)
      detect_count[line] = 0;
    east_open = 0;
    head_seen = 0;
    previous_stalled = 0;
  endfunction

  // Drops resolved by a commit
  function automatic void resolve_drops(input bit measured, input longint swap_edge);
    drop_event_t remaining[$];
    longint count;
    longint bound;
    foreach (drop_events[index]) begin
      if (configs[0].service[drop_events[index].line]) begin
        remaining.push_back(drop_events[index]);
        continue;
      end
      if (!measured)
        continue;
      count = swap_edge - longint'(drop_events[index].flag_edge);
      $display("drop_to_swap line %0d %s %0d cycles", drop_events[index].line,
               drop_events[index].detector ? "detector" : "leave", count);
      if (drop_events[index].detector) begin
        drops_measured++;
        if (count > max_drop_to_swap)
          max_drop_to_swap = count;
      end
      bound = mode_17a ? DROP_BOUND_17A : DROP_BOUND_106A;
      if (drop_bound_check && last_ready_low_edge < longint'(drop_events[index].flag_edge) && count > bound)
        fail($sformatf("drop of line %0d took %0d cycles to the corrected banks, bound %0d",
                       drop_events[index].line, count, bound));
    end
    drop_events = remaining;
  endfunction

  // Commit a configuration
  function automatic void commit_to(input int target, input bit measured, input longint swap_edge,
                                    input longint symbol_west_edge);
    for (int count = 0; count < target; count++)
      void'(configs.pop_front());
    if (configs[0].staged) begin
      sticky[ST_DONE] = 1;
      loaded &= ~configs[0].rows;
      configs[0].staged = 0;
    end
    configs[0].skippable = 0;
    resolve_drops(measured, swap_edge);
    if (configs.size() > 1 && !configs[1].ready_known) begin
      configs[1].ready_known = 1;
      configs[1].ready_by = 64'(symbol_west_edge + COPY_MAX);
      staged_copy_floor = cycle + 480;
    end
  endfunction

  // MODEL: OPERATIONS

  function automatic void refuse(input int code);
    sticky[ST_REFUSED] = 1;
    last_code = 3'(code);
  endfunction

  function automatic bit staging_owned();
    if (!staged_pending())
      return 0;
    if (correction_pending() || cycle < staged_copy_floor)
      return 1;
    fail("stimulus: staging ownership is undecided at this point (copy may have ended)");
    return 1;
  endfunction

  function automatic int load_refusal();
    if (staging_owned())
      return 1;
    if (drop_flags != 4'd0)
      return 2;
    if (bist_running)
      return 3;
    return 0;
  endfunction

  function automatic void staged_request(input int op, input logic [3:0] mask);
    config_t entry;
    logic [3:0] service;
    int code;
    int version;

    service = sequencer_service();
    code = 0;
    if (staging_owned())
      code = 1;
    else if (drop_flags != 4'd0)
      code = 2;
    else if (bist_running)
      code = 3;
    else if (mask == 4'd0 || (mask & ~loaded) != 4'd0)
      code = 4;
    else if (op == OP_JOIN && (service & ~mask) != 4'd0)
      code = 5;
    else if (op != OP_JOIN && (mask & ~service) != 4'd0)
      code = 5;
    if (code != 0) begin
      refuse(code);
      return;
    end

    // Accepted request
    entry = configs[configs.size() - 1];
    entry.staged = 1;
    entry.skippable = 0;
    entry.rows = mask;
    for (int line = 0; line < LINES; line++) begin
      if (!mask[line])
        continue;
      version = new_version();
      for (int group = 0; group < GROUPS; group++)
        bank_store[version][group] = staging[line][group];
      entry.version[line] = 8'(version);
    end
    if (op == OP_JOIN)
      entry.service = entry.service | mask;
    entry.ready_known = !correction_pending();
    entry.ready_by = 64'(cycle + COPY_MAX);
    entry.created = 64'(cycle);
    entry.never = 0;
    staged_copy_floor = correction_pending() ? 64'h7fffffffffffffff : cycle + 512;
    configs.push_back(entry);
  endfunction

  function automatic void model_drop(input int line, input longint flag_edge, input bit detector);
    logic [3:0] service;
    logic [3:0] remaining;
    config_t entry;
    config_t interim;
    drop_event_t event_record;
    longint ready;
    longint elapsed;
    int tones_left;
    int version;

    service = sequencer_service();
    if (!service[line])
      return;
    drop_flags[line] = 1;
    loaded = 4'd0;

    // Open load refused from here on
    if (load_open && !load_refused) begin
      load_refused = 1;
      refuse(2);
    end

    // A staged operation not yet swapped is cancelled
    if (configs.size() > 1 && configs[configs.size() - 1].staged) begin
      void'(configs.pop_back());
      sticky[ST_CANCELLED] = 1;
    end

    event_record.line = 2'(line);
    event_record.detector = detector;
    event_record.flag_edge = 64'(flag_edge);
    drop_events.push_back(event_record);
    remaining = service & ~(4'd1 << line);

    // Service change only
    if ($countones(remaining) <= 1) begin
      if (configs.size() > 1) begin
        interim = configs[0];
        interim.service = configs[0].service & ~(4'd1 << line);
        interim.skippable = 1;
        interim.never = 0;
        interim.staged = 0;
        interim.ready_known = 1;
        interim.ready_by = 64'(cycle + 64);
        for (int index = 1; index < configs.size(); index++) begin
          configs[index].service = configs[index].service & ~(4'd1 << line);
          configs[index].skippable = 1;
          configs[index].never = 0;
        end
        entry = configs[configs.size() - 1];
        configs.insert(1, interim);
      end else begin
        entry = configs[0];
        entry.service = remaining;
        entry.ready_by = 64'(cycle + 64);
      end
      entry.skippable = 0;
      entry.never = 0;
      entry.staged = 0;
      entry.ready_known = 1;
      entry.created = 64'(cycle);
      configs.push_back(entry);
      return;
    end

    // Correction pass
    entry = configs[configs.size() - 1];
    for (int target = 0; target < LINES; target++) begin
      if (!remaining[target])
        continue;
      version = new_version();
      for (int group = 0; group < GROUPS; group++)
        bank_store[version][group] = correct_word(target, line, bank_store[entry.version[target]][group],
                                                  bank_store[entry.version[line]][group]);
      entry.version[target] = 8'(version);
    end
    entry.version[line] = 8'(ZERO_VERSION);
    entry.service = remaining;
    entry.created = 64'(cycle);
    entry.never = 0;
    entry.skippable = 0;
    entry.staged = 0;
    entry.ready_known = 1;
    if (correction_pending()) begin
      ready = longint'(configs[configs.size() - 1].ready_by);
      if (cycle > ready)
        ready = cycle;
      entry.ready_by = 64'(ready + PASS_MAX + symbol_cycles_max());
      for (int index = 1; index < configs.size(); index++)
        configs[index].skippable = 1;

      // Merge rule for the newest pass
      tones_left = symbol_open ? symbol_length - symbol_count : 0;
      elapsed = cycle - longint'(configs[configs.size() - 1].created);
      if (elapsed < PASS_MIN || (symbol_open && tones_left >= MERGE_TONES + 8))
        configs[configs.size() - 1].never = 1;
      else if (elapsed > PASS_MAX && symbol_open && tones_left < MERGE_TONES - 8)
        configs[configs.size() - 1].skippable = 0;
    end else begin
      entry.ready_by = 64'(cycle + PASS_MAX);
    end
    configs.push_back(entry);
  endfunction

  function automatic void register_write(input logic [7:0] address, input logic [31:0] value);
    case (address)
      REG_MODE: begin
        if (sequencer_service() != 4'd0 || configs[0].service != 4'd0 || configs.size() > 1 || bist_running)
          refuse(6);
        else
          mode_17a = value[0];
      end
      REG_REQUEST: begin
        if (value[1:0] == 2'(OP_LEAVE)) begin
          for (int line = 0; line < LINES; line++)
            if (value[4 + line])
              model_drop(line, cycle, 0);
        end else begin
          staged_request(int'(value[1:0]), value[7:4]);
        end
      end
      REG_DROP_THRESHOLD:
        drop_threshold = value;
      REG_DROP_RUN:
        drop_run = value[3:0];
      REG_STATUS_CLEAR:
        sticky = sticky & ~value[15:10];
      REG_DROP_ACK:
        drop_flags = drop_flags & ~value[3:0];
      default:
        sticky[ST_PACKET_ERROR] = 1;
    endcase
  endfunction

  // MODEL: WEST PORT

  function automatic void cut_load();
    sticky[ST_PACKET_ERROR] = 1;
    if (!load_refused)
      loaded[load_row] = 0;
    load_open = 0;
  endfunction

  function automatic void push_tone(input logic [95:0] tones);
    expect_t entry;
    entry.tones = tones;
    entry.tone = 13'(symbol_count);
    entry.mode_17a = symbol_mode;
    entry.gapless = symbol_gapless;
    entry.west_edge = 64'(cycle);
    entry.symbol = 32'(symbol_number);
    expect_q.push_back(entry);
    symbol_count++;
    if (symbol_count == symbol_length)
      symbol_open = 0;
  endfunction

  function automatic void decode_header(input logic [95:0] data);
    int start;
    int count;
    int code;
    case (data[95:88])
      OPCODE_WRITE:
        register_write(data[87:80], data[31:0]);
      OPCODE_LOAD: begin
        start = int'(data[72:64]);
        count = int'(data[9:0]);
        if (count == 0 || count > GROUPS || start + count > GROUPS) begin
          sticky[ST_PACKET_ERROR] = 1;
        end else begin
          code = load_refusal();
          load_open = 1;
          load_refused = (code != 0);
          load_full = (start == 0 && count == GROUPS);
          load_row = int'(data[81:80]);
          load_address = start;
          load_left = count;
          if (code != 0)
            refuse(code);
        end
      end
      default:
        sticky[ST_PACKET_ERROR] = 1;
    endcase
  endfunction

  function automatic void model_west(input west_beat_t beat);
    if (!beat.cfg) begin
      if (load_open)
        cut_load();
      if (beat.first) begin
        if (symbol_open)
          sticky[ST_TONE_ERROR] = 1;
        symbol_open = 1;
        symbol_count = 0;
        symbol_mode = mode_17a;
        symbol_length = mode_17a ? TONES_17A : TONES_106A;
        symbol_number++;
        symbol_gapless = 1;
        symbol_start_edge = cycle;
        push_tone(beat.data);
      end else if (symbol_open) begin
        push_tone(beat.data);
      end else begin
        sticky[ST_TONE_ERROR] = 1;
      end
      return;
    end

    if (symbol_open) begin
      sticky[ST_TONE_ERROR] = 1;
      symbol_open = 0;
    end
    if (beat.first) begin
      if (load_open)
        cut_load();
      decode_header(beat.data);
    end else if (load_open) begin
      if (!load_refused)
        staging[load_row][load_address] = beat.data[63:0];
      load_address++;
      load_left--;
      if (load_left == 0) begin
        load_open = 0;
        if (!load_refused && load_full)
          loaded[load_row] = 1;
      end
    end else begin
      sticky[ST_PACKET_ERROR] = 1;
    end
  endfunction

  // MODEL: DETECTORS

  function automatic void model_rx(input logic first, input logic [3:0] quiet, input logic [95:0] data);
    logic [3:0] service;
    logic [3:0] flagged;
    if (first) begin
      detect_open = 1;
      detect_beats = 0;
      detect_length = mode_17a ? TONES_17A : TONES_106A;
      detect_quiet = quiet;
      for (int line = 0; line < LINES; line++)
        detect_energy[line] = 0;
    end
    if (!detect_open)
      return;
    for (int line = 0; line < LINES; line++)
      detect_energy[line] += tone_energy(data, line);
    detect_beats++;
    if (detect_beats < detect_length)
      return;

    // Last beat of the upstream symbol
    detect_open = 0;
    service = sequencer_service();
    flagged = 4'd0;
    for (int line = 0; line < LINES; line++) begin
      if (!service[line] || drop_run == 4'd0)
        detect_count[line] = 0;
      else if (detect_quiet[line])
        continue;
      else if (energy_low(detect_energy[line], drop_threshold)) begin
        detect_count[line]++;
        if (detect_count[line] >= int'(drop_run)) begin
          detect_count[line] = 0;
          flagged[line] = 1;
        end
      end else begin
        detect_count[line] = 0;
      end
    end
    for (int line = 0; line < LINES; line++)
      if (flagged[line])
        model_drop(line, cycle + DETECT_LATENCY, 1);
  endfunction

  // EAST CHECKING

  function automatic logic [111:0] expected_beat(input config_t entry, input expect_t tone);
    logic [111:0] result;
    int group;
    group = int'(tone.tone) >> (tone.mode_17a ? 3 : 2);
    for (int line = 0; line < LINES; line++)
      result[28*line +: 28] = precode_line(line, tone.tones, bank_store[entry.version[line]][group], entry.service);
    return result;
  endfunction

  function automatic void east_symbol_end();
    int lowest;
    if (!east_open)
      return;
    east_open = 0;
    if (east_mismatches > 1)
      fail($sformatf("east symbol %0d: %0d beats match no configuration that may be in use", east_symbol,
                     east_mismatches));
    lowest = -1;
    for (int index = 0; index < candidate_count; index++)
      if (candidate_alive[index] && lowest < 0)
        lowest = candidate_index[index];
    if (lowest > 0)
      commit_to(lowest, 1, east_first_edge, east_west_edge);
  endfunction

  function automatic void east_symbol_begin(input expect_t tone);
    int low;
    east_symbol_end();
    low = 0;
    for (int index = 1; index < configs.size(); index++)
      if (!configs[index].skippable && configs[index].ready_known &&
          longint'(tone.west_edge) > longint'(configs[index].ready_by) + SWAP_SLACK)
        low = index;
    candidate_count = 0;
    for (int index = low; index < configs.size() && candidate_count < MAX_CANDIDATES; index++) begin
      if (index > 0 && configs[index].never && index < configs.size() - 1)
        continue;
      candidate_index[candidate_count] = index;
      candidate_alive[candidate_count] = 1;
      candidate_count++;
      if (index > low && !configs[index].skippable)
        break;
    end
    east_open = 1;
    east_mismatches = 0;
    east_first_edge = cycle;
    east_west_edge = longint'(tone.west_edge);
    east_symbol = int'(tone.symbol);
  endfunction

  function automatic void report_mismatch(input expect_t tone, input logic [111:0] got, input int index);
    logic [111:0] expected;
    config_t entry;
    entry = configs[index];
    expected = expected_beat(entry, tone);
    for (int line = 0; line < LINES; line++) begin
      if (got[28*line +: 28] === expected[28*line +: 28])
        continue;
      fail($sformatf("east symbol %0d tone %0d line %0d: got %0d %0d, expected %0d %0d (service %b, %0d configurations possible)",
                     tone.symbol, tone.tone, line, $signed(got[28*line+14 +: 14]), $signed(got[28*line +: 14]),
                     $signed(expected[28*line+14 +: 14]), $signed(expected[28*line +: 14]), entry.service,
                     candidate_count));
    end
  endfunction

  function automatic void east_transfer(input logic first, input logic [111:0] data);
    expect_t tone;
    bit saved[MAX_CANDIDATES];
    int alive;
    int last_alive;
    int length;

    east_beats++;
    if (expect_q.size() == 0) begin
      fail("east beat with no tone sent for it");
      return;
    end
    tone = expect_q.pop_front();
    if (tone.tone == 0)
      east_symbol_begin(tone);
    if (!east_open) begin
      fail($sformatf("east beat for tone %0d outside a symbol", tone.tone));
      return;
    end
    if (first !== (tone.tone == 0))
      fail($sformatf("east_first is %b on tone %0d", first, tone.tone));

    // Every configuration still possible must match
    alive = 0;
    last_alive = -1;
    for (int index = 0; index < candidate_count; index++) begin
      saved[index] = candidate_alive[index];
      if (!candidate_alive[index] || candidate_index[index] < 0)
        continue;
      if (expected_beat(configs[candidate_index[index]], tone) !== data)
        candidate_alive[index] = 0;
      else begin
        alive++;
        last_alive = index;
      end
    end
    if (alive == 0) begin
      int lowest;
      lowest = 0;
      for (int index = candidate_count - 1; index >= 0; index--)
        if (saved[index])
          lowest = candidate_index[index];
      if (east_mismatches == 0)
        report_mismatch(tone, data, lowest);
      else
        errors++;
      east_mismatches++;
      for (int index = 0; index < candidate_count; index++)
        candidate_alive[index] = saved[index];
    end else if (alive == 1 && candidate_index[last_alive] > 0 && tone.tone >= 16) begin
      // Commit once one configuration is left, past the edge-case groups whose small tones prove little,
      // so that the model's view of the sequencer stays current within the symbol
      int shift;
      shift = candidate_index[last_alive];
      commit_to(shift, 1, east_first_edge, east_west_edge);
      for (int index = 0; index < candidate_count; index++)
        candidate_index[index] -= shift;
    end

    // Latency with east_ready high for a symbol before the west transfer, so that no skid holds a backlog
    if (last_ready_low_edge + TONES_106A < longint'(tone.west_edge)) begin
      if (head_valid_edge - longint'(tone.west_edge) > max_tone_latency)
        max_tone_latency = head_valid_edge - longint'(tone.west_edge);
      if (head_valid_edge - longint'(tone.west_edge) > LATENCY_LIMIT)
        fail($sformatf("tone %0d of symbol %0d took %0d cycles, limit %0d", tone.tone, tone.symbol,
                       head_valid_edge - longint'(tone.west_edge), LATENCY_LIMIT));
    end
    if (latency_exact && head_valid_edge - longint'(tone.west_edge) != PIPELINE_LATENCY)
      fail($sformatf("tone %0d of symbol %0d took %0d cycles with no stall, expected %0d", tone.tone, tone.symbol,
                     head_valid_edge - longint'(tone.west_edge), PIPELINE_LATENCY));

    // Whole 106a symbol with both ready and valid high
    length = tone.mode_17a ? TONES_17A : TONES_106A;
    if (int'(tone.tone) == length - 1) begin
      if (!tone.mode_17a && tone.gapless && last_ready_low_edge < east_first_edge) begin
        if (cycle - east_first_edge + 1 > max_symbol_cycles)
          max_symbol_cycles = cycle - east_first_edge + 1;
        if (cycle - east_first_edge + 1 > TONES_106A)
          fail($sformatf("symbol %0d took %0d cycles on the east port", tone.symbol, cycle - east_first_edge + 1));
      end
      east_symbol_end();
    end
  endfunction

  // PER-CYCLE MONITOR AND DRIVERS

  function automatic void handle_transfers();
    west_beat_t beat;

    if (west_ready_watch && west_ready !== 1'b1)
      fail("west_ready low with no operation pending and east_ready high");

    // West, from the ports
    if (west_valid === 1'b1 && west_ready === 1'b1) begin
      beat = '0;
      beat.cfg = west_cfg;
      beat.first = west_first;
      beat.data = west_data;
      model_west(beat);
      if (west_offering && west_offer.cfg)
        config_taken++;
      if (beat.cfg && beat.first)
        header_edge = cycle;
      west_offering = 0;
    end else if (west_offering) begin
      west_wait++;
      if (west_wait > FIRST_HOLD_LIMIT && !west_offer.cfg && cycle > reset_high_edge + RESET_DELAY + READY_RISE_LIMIT + 2 &&
          cycle > last_ready_low_edge + 64 && west_wait == FIRST_HOLD_LIMIT + 1)
        fail($sformatf("west_ready held low %0d cycles before a tone beat with east_ready high", west_wait));
    end
    if (symbol_open && west_valid !== 1'b1)
      symbol_gapless = 0;

    // East
    if (previous_stalled && (east_valid !== 1'b1 || east_data !== previous_data || east_first !== previous_first))
      fail("east beat changed or withdrawn while east_ready was low");
    if (east_valid === 1'b1 && !head_seen) begin
      head_seen = 1;
      head_valid_edge = cycle;
    end
    if (east_valid === 1'b1 && east_ready === 1'b1) begin
      east_transfer(east_first, east_data);
      head_seen = 0;
    end
    previous_stalled = (east_valid === 1'b1 && east_ready !== 1'b1);
    previous_first = east_first;
    previous_data = east_data;

    // Receive tap
    if (rx_valid === 1'b1)
      model_rx(rx_first, rx_quiet, rx_data);
  endfunction

  function automatic logic [95:0] rx_tone(input int beat);
    logic [95:0] data;
    int value;
    for (int line = 0; line < LINES; line++) begin
      case (rx_current.kind[line])
        RX_LOW: begin
          data[24*line + 12 +: 12] = 12'(random_range(-1, 1));
          data[24*line +: 12] = 12'(random_range(-1, 1));
        end
        RX_QUIET: begin
          data[24*line +: 24] = 24'd0;
        end
        RX_AT, RX_BELOW: begin
          value = (rx_current.kind[line] == RX_BELOW && beat == 7) ? 3 : 4;
          data[24*line + 12 +: 12] = 12'(value);
          data[24*line +: 12] = 12'd0;
        end
        default: begin
          data[24*line +: 24] = 24'(random32());
        end
      endcase
    end
    return data;
  endfunction

  function automatic void drive_inputs();
    // West
    if (!west_offering) begin
      if (west_queue.size() > 0 && west_queue[0].idle != 0) begin
        west_queue[0].idle = west_queue[0].idle - 1;
      end else if (west_queue.size() > 0) begin
        west_offer = west_queue.pop_front();
        west_offering = 1;
        west_wait = 0;
      end
    end
    west_valid <= west_offering;
    west_cfg <= west_offering ? west_offer.cfg : 1'(random32());
    west_first <= west_offering ? west_offer.first : 1'(random32());
    west_data <= west_offering ? west_offer.data : {random32(), random32(), random32()};

    // Receive tap
    if (!rx_active) begin
      if (rx_idle > 0) begin
        rx_idle--;
      end else if (rx_queue.size() > 0 && longint'(rx_queue[0].start_edge) <= cycle + 1) begin
        rx_current = rx_queue.pop_front();
        rx_active = 1;
        rx_beat = 0;
        rx_length = mode_17a ? TONES_17A : TONES_106A;
      end else if (rx_queue.size() == 0 && rx_auto) begin
        rx_current = '0;
        rx_current.kind = rx_auto_kind;
        rx_current.gap = 400;
        rx_active = 1;
        rx_beat = 0;
        rx_length = mode_17a ? TONES_17A : TONES_106A;
      end
    end
    if (rx_active) begin
      rx_valid <= 1'b1;
      rx_first <= (rx_beat == 0);
      for (int line = 0; line < LINES; line++)
        rx_quiet[line] <= (rx_beat == 0) ? (rx_current.kind[line] == RX_QUIET) : 1'(random32());
      rx_data <= rx_tone(rx_beat);
      rx_beat++;
      if (rx_beat == rx_length) begin
        rx_active = 0;
        rx_idle = int'(rx_current.gap);
      end
    end else begin
      rx_valid <= 1'b0;
      rx_first <= 1'(random32());
      rx_quiet <= 4'(random32());
      rx_data <= {random32(), random32(), random32()};
    end

    // East ready
    ready_phase++;
    case (ready_mode)
      READY_ALTERNATE: east_ready <= ready_phase[0];
      READY_TWO_ONE:   east_ready <= (ready_phase % 3) != 0;
      READY_RANDOM:    east_ready <= int'(random32() % 100) < ready_percent;
      READY_LOW:       east_ready <= 1'b0;
      default:         east_ready <= 1'b1;
    endcase
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    if (east_ready !== 1'b1)
      last_ready_low_edge = cycle;

    if (bench_active) begin
      if (rst_n !== 1'b1) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          reset_low_edge = cycle;
        end

        // Transfers until the registers take the reset, then everything in flight is gone.
        // Before the first reset has acted the outputs come from a random start, so they are not judged.
        if (cycle <= reset_low_edge + RESET_DELAY && !first_reset)
          handle_transfers();
        if (cycle == reset_low_edge + RESET_DELAY + 1 && first_reset) begin
          $asserton;
          assertions_judged = 1;
        end
        if (cycle == reset_low_edge + RESET_DELAY)
          model_reset();
        else if (cycle > reset_low_edge + RESET_DELAY && (!first_reset || cycle > reset_low_edge + 8) &&
                 (west_ready !== 1'b0 || east_valid !== 1'b0))
          fail($sformatf("west_ready %b east_valid %b in cycle %0d of a core reset", west_ready, east_valid,
                         cycle - reset_low_edge));
      end else begin
        if (core_in_reset) begin
          core_in_reset = 0;
          first_reset = 0;
          reset_high_edge = cycle;
          awaiting_ready = 1;
        end
        if (cycle < reset_high_edge + RESET_DELAY + RESET_CLEAR_CYCLES) begin
          if (west_ready !== 1'b0 || east_valid !== 1'b0)
            fail($sformatf("west_ready %b east_valid %b in cycle %0d after the reset", west_ready, east_valid,
                           cycle - reset_high_edge));
          west_wait = 0;
        end else begin
          if (awaiting_ready && west_ready === 1'b1)
            awaiting_ready = 0;
          else if (awaiting_ready && cycle > reset_high_edge + RESET_DELAY + READY_RISE_LIMIT) begin
            fail("west_ready did not rise within 24 cycles of the reset");
            awaiting_ready = 0;
          end
          handle_transfers();
        end
      end
      if (test_mode === 1'b0 && scan_out !== 10'd0)
        fail($sformatf("scan_out %h with test_mode 0", scan_out));
    end

    if (drive_enable)
      drive_inputs();
  end

  // TAP CHECKING

  function automatic int tap_next(input int state, input logic mode_select);
    case (state)
      TAP_RESET:      return mode_select ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode_select ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode_select ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode_select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode_select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode_select ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode_select ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode_select ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode_select ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode_select ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode_select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode_select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode_select ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode_select ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode_select ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode_select ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo is 0 outside the shift states
  always @(posedge tck) begin
    if (trst_n !== 1'b1) begin
      tap_state = TAP_RESET;
      tap_hold = TAP_RESET_DELAY;
    end else if (tap_hold > 0) begin
      tap_state = TAP_RESET;
      tap_hold--;
    end else begin
      if (tap_checks && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b in TAP state %0d", tdo, tap_state));
      tap_state = tap_next(tap_state, tms);
      if (tap_state == TAP_UPDATE_DR)
        tap_update_time = $realtime;
    end
  end

  // TAP DRIVER

  task automatic tap_step(input logic mode_select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    for (int step = 0; step < count; step++)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_to_idle();
    logic unused;
    for (int step = 0; step < 5; step++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_instruction = IR_IDCODE;
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, instruction[bit_index], captured[bit_index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0101)
      fail($sformatf("instruction register captured %b, expected 0101", captured));
    tap_instruction = instruction;
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = 64'd0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_capture_cycle = cycle;
    for (int bit_index = 0; bit_index < length; bit_index++)
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Data scan from Test-Logic-Reset, tms held at 1 while the reset ends
  task automatic tap_dr_from_reset(input int length, output logic [63:0] data_out);
    logic unused;
    for (int step = 0; step < TAP_RESET_DELAY; step++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_dr(length, 64'd0, data_out);
    tap_instruction = IR_IDCODE;
  endtask

  // Update without shifting
  task automatic tap_update_only();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Instruction scan that pauses after two bits and before its update
  task automatic tap_ir_paused(input logic [3:0] instruction);
    logic [3:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 1 || bit_index == 3, instruction[bit_index], captured[bit_index]);
      if (bit_index == 1)
        tap_pause(1'b0);
    end
    tap_pause(1'b1);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0101)
      fail($sformatf("instruction register captured %b across Pause-IR, expected 0101", captured));
    tap_instruction = instruction;
  endtask

  // Exit1 to Pause, two cycles there, Exit2, then Shift (0) or Update (1)
  task automatic tap_pause(input logic update);
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(update, 1'b0, unused);
  endtask

  // Data scan that pauses after a given number of bits and before its update
  task automatic tap_dr_paused(input int length, input int split, input logic [63:0] data_in,
                               output logic [63:0] data_out);
    logic unused;
    data_out = 64'd0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == split - 1 || bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
      if (bit_index == split - 1)
        tap_pause(1'b0);
    end
    tap_pause(1'b1);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture-IR straight to Exit1-IR and Update-IR, which loads the captured 0101
  task automatic tap_ir_unshifted();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_instruction = 4'b0101;
  endtask

  task automatic tap_select(input logic [3:0] instruction);
    if (tap_instruction !== instruction)
      tap_ir(instruction);
  endtask

  task automatic read_status(output logic [32:0] value);
    logic [63:0] shifted;
    tap_select(IR_STATUS);
    tap_update_only();
    tap_idle(18);
    tap_dr(33, 64'd0, shifted);
    value = shifted[32:0];
  endtask

  // A packet error made about eleven core cycles after the request rises, two
  // tck cycles before the acknowledge can return, must not be in the snapshot.
  // Each status read ends with an Update-DR that starts a handshake of its own,
  // so the scan first waits for that one to finish.
  task automatic status_after_request(input int delay_cycles);
    logic [63:0] shifted;
    logic [31:0] expected;
    tap_select(IR_STATUS);
    tap_idle(16);
    expected = model_status();
    tap_update_only();
    @(posedge tck);
    wait_cycles(delay_cycles);
    push_write(8'h0A, 32'd0);
    tap_idle(16);
    tap_dr(33, 64'd0, shifted);
    if (shifted[32] !== 1'b1 || shifted[31:0] !== expected)
      fail($sformatf("snapshot %h, expected %h as at the request (fresh %b)", shifted[31:0], expected, shifted[32]));
    wait_west_empty();
    check_status("packet error after the snapshot", 32'd0);
  endtask

  // Status against the model
  task automatic check_status(input string where, input logic [31:0] ignore);
    logic [32:0] value;
    logic [31:0] expected;
    read_status(value);
    expected = model_status();
    if (value[32] !== 1'b1)
      fail($sformatf("%s: status snapshot not fresh 16 tck cycles after the request", where));
    if (((value[31:0] ^ expected) & ~ignore) !== 32'd0)
      fail($sformatf("%s: status %h, expected %h (differs in %h)", where, value[31:0], expected,
                     (value[31:0] ^ expected) & ~ignore));
  endtask

  task automatic read_mbist(output logic [15:0] value);
    logic [63:0] shifted;
    tap_select(IR_MBIST);
    tap_dr(16, 64'd0, shifted);
    value = shifted[15:0];
  endtask

  task automatic start_mbist(output logic [15:0] value);
    logic [63:0] shifted;
    tap_select(IR_MBIST);
    tap_dr(16, 64'h8000, shifted);
    value = shifted[15:0];
  endtask

  // Polls the MBIST register until done
  task automatic wait_mbist(input string where, output logic [15:0] value);
    for (int poll = 0; poll < 40; poll++) begin
      tap_idle(40);
      read_mbist(value);
      if (value[12] === 1'b1 && value[13] === 1'b0) begin
        bist_running = 0;
        loaded = 4'd0;
        return;
      end
    end
    fail($sformatf("%s: memory BIST not done (register %h)", where, value));
  endtask

  // STIMULUS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_west_empty();
    while (west_queue.size() > 0 || west_offering)
      @(posedge clk_core);
  endtask

  function automatic void flush_west();
    west_queue.delete();
    west_offering = 0;
    config_taken = config_pushed;
  endfunction

  task automatic wait_west_below(input int beats);
    while (west_queue.size() > beats)
      @(posedge clk_core);
  endtask

  task automatic wait_east_empty(input string where);
    longint limit;
    wait_west_empty();
    limit = cycle + 20000;
    while (expect_q.size() > 0 && cycle < limit)
      @(posedge clk_core);
    if (expect_q.size() > 0)
      fail($sformatf("%s: %0d tones never left on the east port", where, expect_q.size()));
    wait_cycles(4);
  endtask

  task automatic wait_rx_empty();
    while (rx_queue.size() > 0 || rx_active)
      @(posedge clk_core);
  endtask

  function automatic void push_beat(input logic cfg, input logic first, input logic [95:0] data, input int idle);
    west_beat_t beat;
    beat.idle = 32'(idle);
    beat.cfg = cfg;
    beat.first = first;
    beat.data = data;
    west_queue.push_back(beat);
    if (cfg)
      config_pushed++;
  endfunction

  function automatic void push_write(input logic [7:0] address, input logic [31:0] value);
    push_beat(1'b1, 1'b1, {OPCODE_WRITE, address, 48'd0, value}, 0);
  endfunction

  function automatic void push_request(input int op, input logic [3:0] mask);
    push_write(REG_REQUEST, {24'd0, mask, 2'd0, 2'(op)});
  endfunction

  function automatic logic [95:0] load_header(input int row, input int start, input int count);
    logic [95:0] header;
    header = 96'd0;
    header[95:88] = OPCODE_LOAD;
    header[81:80] = 2'(row);
    header[72:64] = 9'(start);
    header[9:0] = 10'(count);
    return header;
  endfunction

  // Load packet, possibly cut short
  function automatic void push_load(input int row, input int start, input int count, input int beats);
    push_beat(1'b1, 1'b1, load_header(row, start, count), 0);
    for (int index = 0; index < beats; index++)
      push_beat(1'b1, 1'b0, {random32(), row_source[row][(start + index) % GROUPS]}, 0);
  endfunction

  function automatic logic [63:0] random_word(input int group);
    logic [63:0] word;
    int e;
    int magnitude;
    word = {random32(), random32()};
    case (group)
      0: begin
        e = 0;
        for (int part = 0; part < 6; part++) begin
          magnitude = random_range(300, 511);
          word[10*part +: 10] = 10'(random32() % 2 == 0 ? magnitude : -magnitude);
        end
      end
      1: e = 15;
      2: begin
        e = random_range(0, 15);
        word[59:0] = 60'd0;
      end
      3: begin
        e = 0;
        word[59:0] = {pack_coefficient(256, -256), pack_coefficient(-512, 511), pack_coefficient(256, 0)};
      end
      4: begin
        e = 0;
        word[59:0] = {3{pack_coefficient(511, 511)}};
      end
      511: e = 1;
      default: begin
        if (group % 37 == 5)
          e = 0;
        else
          e = random_range(2, 7);
        for (int part = 0; part < 6; part++)
          word[10*part +: 10] = 10'(random_range(-511, 511));
      end
    endcase
    word[63:60] = 4'(e);
    return word;
  endfunction

  function automatic void make_row(input int row);
    for (int group = 0; group < GROUPS; group++)
      row_source[row][group] = random_word(group);
  endfunction

  // Rows whose corrections after line 3 leaves give parts of nine or ten bits
  // at exponent sums of at most 4, which random rows rarely give. The new
  // exponent then comes from the widest part and not from a clamp. Groups 0
  // to 7 and 511 keep their own cases.
  function automatic void make_small_correction_rows();
    int e_leaving;
    int sign;
    int own_term;
    int row_re [3];
    int row_im [3];
    int toward_leaving_re;
    int toward_leaving_im;

    for (int group = 0; group < GROUPS; group++) begin
      if (group < 8 || group == GROUPS - 1 || group % 2 == 0) begin
        for (int row = 0; row < LINES; row++)
          row_source[row][group] = random_word(group);
        continue;
      end

      // Row of the leaving line
      e_leaving = (group % 4 == 1) ? random_range(0, 2) : 0;
      for (int field = 0; field < 3; field++) begin
        sign = (random32() % 2 == 0) ? 1 : -1;
        row_re[field] = (group % 4 == 1) ? sign * random_range(16, 23) : sign * random_range(8, 15);
        row_im[field] = random_range(-3, 3);
      end
      row_source[3][group] = pack_word(e_leaving, row_re[0], row_im[0], row_re[1], row_im[1], row_re[2],
                                       row_im[2]);

      // Target rows, with no own term or with a unit one that the product
      // partly cancels
      for (int row = 0; row < 3; row++) begin
        sign = (random32() % 2 == 0) ? 1 : -1;
        toward_leaving_re = (group % 4 == 1) ? sign * random_range(16, 22) : sign * random_range(8, 15);
        toward_leaving_im = random_range(-1, 1);
        own_term = (group % 4 == 1) ? 0 : sign;
        row_source[row][group] = pack_word(random_range(0, 4 - e_leaving), own_term, 0, own_term, 0,
                                           toward_leaving_re, toward_leaving_im);
      end
    end
  endfunction

  function automatic logic [95:0] make_tones(input int tone);
    logic [95:0] tones;
    tones = {random32(), random32(), random32()};
    if (tone % 61 == 7) begin
      for (int line = 0; line < LINES; line++)
        tones[24*line +: 24] = random32() % 2 == 0 ? {12'd2047, 12'd2047} : {12'h800, 12'h800};
    end else if (tone % 53 == 3 || tone % 512 < 4) begin
      for (int line = 0; line < LINES; line++)
        tones[24*line +: 24] = {12'(random_range(-1, 1)), 12'(random_range(-1, 1))};
    end else if (tone >= 16 && tone < 20) begin
      // Against group 4 of a 106a symbol these saturate the real part high and
      // low, then the imaginary part low and high
      for (int line = 0; line < LINES; line++)
        tones[24*line +: 24] = SATURATING_TONES[tone - 16];
    end
    return tones;
  endfunction

  // One symbol of tones
  function automatic void push_symbol(input int tones, input int gap_percent, input int idle_before);
    for (int tone = 0; tone < tones; tone++) begin
      int idle;
      idle = (tone == 0) ? idle_before : 0;
      if (gap_percent > 0 && int'(random32() % 100) < gap_percent)
        idle += random_range(1, 6);
      push_beat(1'b0, tone == 0, make_tones(tone), idle);
    end
  endfunction

  function automatic int mode_tones();
    return mode_17a ? TONES_17A : TONES_106A;
  endfunction

  task automatic send_symbols(input int count, input int gap_percent);
    for (int index = 0; index < count; index++) begin
      wait_west_below(256);
      push_symbol(mode_tones(), gap_percent, 0);
    end
  endtask

  // Symbols back to back until every pending operation is in use
  task automatic traffic_until_settled(input string where, input int max_symbols, input int after);
    int sent;
    sent = 0;
    while ((configs.size() > 1 || config_taken != config_pushed) && sent < max_symbols) begin
      wait_west_below(256);
      push_symbol(mode_tones(), 0, 0);
      sent++;
    end
    for (int index = 0; index < after; index++) begin
      wait_west_below(256);
      push_symbol(mode_tones(), 0, 0);
    end
    wait_east_empty(where);
    if (configs.size() > 1)
      fail($sformatf("%s: operation not in use after %0d symbols", where, sent));
  endtask

  task automatic load_rows(input logic [3:0] rows);
    for (int row = 0; row < LINES; row++) begin
      if (!rows[row])
        continue;
      make_row(row);
      push_load(row, 0, GROUPS, GROUPS);
    end
  endtask

  // Load and join, settled by symbols
  task automatic join_lines(input string where, input logic [3:0] mask);
    load_rows(mask);
    push_request(OP_JOIN, mask);
    wait_west_empty();
    traffic_until_settled(where, 3, 0);
    if (configs[0].service !== mask)
      fail($sformatf("%s: lines in service %b after the join, expected %b", where, configs[0].service, mask));
  endtask

  // Upstream symbol timed by its flag
  function automatic void push_rx_flag(input logic [3:0][2:0] kind, input longint flag_edge);
    rx_symbol_t symbol;
    symbol.kind = kind;
    symbol.gap = 0;
    symbol.start_edge = 64'(flag_edge - DETECT_LATENCY - (mode_tones() - 1));
    rx_queue.push_back(symbol);
  endfunction

  function automatic void push_rx(input logic [3:0][2:0] kind, input int gap);
    rx_symbol_t symbol;
    symbol.kind = kind;
    symbol.gap = 32'(gap);
    symbol.start_edge = 64'd0;
    rx_queue.push_back(symbol);
  endfunction

  function automatic logic [3:0][2:0] rx_kinds(input logic [2:0] line3, input logic [2:0] line2,
                                              input logic [2:0] line1, input logic [2:0] line0);
    return {line3, line2, line1, line0};
  endfunction

  // SRA on row 2 whose header is taken a given number of cycles after the last
  // beat of an upstream symbol that drops the given line
  task automatic request_near_drop(input int offset, input int line, output int outcome);
    longint last_beat;
    logic [2:0] code_before;
    logic [3:0][2:0] kinds;
    logic [32:0] value;
    logic [31:0] expected;
    string text;

    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    load_rows(4'b0100);
    last_beat = cycle + 64 + TONES_106A;
    kinds = rx_kinds(RX_NORMAL, RX_NORMAL, RX_NORMAL, RX_NORMAL);
    kinds[line] = RX_LOW;
    push_rx_flag(kinds, last_beat + DETECT_LATENCY);
    wait_west_empty();

    // Offered at the negative edge, the header is taken two rising edges later
    while (cycle < last_beat + offset - 2)
      @(negedge clk_core);
    code_before = last_code;
    push_request(OP_SRA, 4'b0100);
    wait_west_empty();
    while (drop_events.size() == 0 && cycle < last_beat + 16)
      @(posedge clk_core);
    if (drop_events.size() != 1 || longint'(drop_events[0].flag_edge) != last_beat + DETECT_LATENCY)
      fail($sformatf("stimulus: upstream symbol did not end in cycle %0d", last_beat));
    if (header_edge != last_beat + offset)
      fail($sformatf("stimulus: request taken in cycle %0d, not %0d", header_edge, last_beat + offset));

    traffic_until_settled("request near a drop", 3, 0);
    read_status(value);
    if (value[ST_CANCELLED] && !value[ST_REFUSED]) begin
      outcome = OUTCOME_CANCELLED;
      text = "accepted, then cancelled";
    end else if (value[ST_REFUSED] && !value[ST_CANCELLED] && value[23:21] == 3'd2) begin
      outcome = OUTCOME_REFUSED;
      text = "refused with code 2";
    end else begin
      outcome = OUTCOME_OTHER;
      text = $sformatf("neither (status %h)", value[31:0]);
    end
    $display("request %0d cycles after the last upstream beat of a drop of line %0d: %s", offset, line, text);

    // Either outcome leaves the same operations, so the model takes the one seen and the rest of the status is compared
    sticky[ST_CANCELLED] = (outcome == OUTCOME_CANCELLED);
    sticky[ST_REFUSED] = (outcome == OUTCOME_REFUSED);
    last_code = (outcome == OUTCOME_REFUSED) ? 3'd2 : code_before;
    expected = model_status();
    if (value[32] !== 1'b1 || value[31:0] !== expected)
      fail($sformatf("request near a drop: status %h, expected %h (fresh %b)", value[31:0], expected, value[32]));
    push_write(REG_DROP_ACK, 32'(1 << line));
  endtask

  // Core reset of a given length, optionally offering a new symbol from inside it
  task automatic core_reset(input int length, input bit offer_symbol);
    @(posedge clk_core);
    rst_n <= 1'b0;
    repeat (RESET_DELAY + 2) @(posedge clk_core);
    if (offer_symbol) begin
      flush_west();
      push_symbol(TONES_106A, 0, 0);
    end
    repeat (length - RESET_DELAY - 2) @(posedge clk_core);
    rst_n <= 1'b1;
  endtask

  task automatic tap_reset(input int length);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (length) @(negedge tck);
    trst_n = 1'b1;
    tap_instruction = IR_IDCODE;
  endtask

  // Quiet upstream symbols and no west beats until every pipeline has drained
  task automatic settle_idle(input string where);
    rx_auto_kind = rx_kinds(RX_QUIET, RX_QUIET, RX_QUIET, RX_QUIET);
    rx_auto = 1;
    wait_east_empty(where);
    wait_cycles(IDLE_SETTLE_CYCLES);
    if (west_ready !== 1'b1 || east_valid !== 1'b0)
      fail($sformatf("%s: west_ready %b east_valid %b in the idle state", where, west_ready, east_valid));
  endtask

  // BIST start timed by the cycles of the MBIST register's captures
  task automatic timed_mbist(input string where);
    logic [15:0] mbist;
    longint start;
    longint deadline;
    int lead;

    start_mbist(mbist);
    start = cycle;
    bist_running = 1;
    tap_idle(8);
    read_mbist(mbist);
    if (mbist[15:12] !== 4'b0010)
      fail($sformatf("%s: MBIST register %h after the start, expected running", where, mbist));

    // Still running where the March elements alone need more cycles
    while (cycle < start + MBIST_OPERATIONS - 300)
      @(posedge clk_core);
    read_mbist(mbist);
    if (tap_capture_cycle >= start + MBIST_OPERATIONS)
      fail($sformatf("stimulus: MBIST register captured %0d cycles after the start", tap_capture_cycle - start));
    if (mbist[15:12] !== 4'b0010)
      fail($sformatf("%s: MBIST register %h %0d cycles after the start, expected running", where, mbist,
                     tap_capture_cycle - start));

    // Done by the operations, the margin and three tck edges for done to cross. The
    // scan starts 2.5 tck cycles early, so that its capture lands within one tck
    // cycle after that bound.
    deadline = start + MBIST_OPERATIONS + MBIST_MARGIN + longint'($ceil(3.0 * tck_period_ns / period_ns));
    lead = int'($floor(2.5 * tck_period_ns / period_ns));
    while (cycle < deadline - lead)
      @(posedge clk_core);
    read_mbist(mbist);
    $display("%s: MBIST register %h captured %0d cycles after the start", where, mbist, tap_capture_cycle - start);
    if (mbist[12] !== 1'b1) begin
      fail($sformatf("%s: memory BIST not done %0d cycles after its start (register %h)", where,
                     tap_capture_cycle - start, mbist));
      wait_mbist(where, mbist);
    end
    if (mbist !== 16'h1000)
      fail($sformatf("%s: MBIST register %h, expected done with fail map 0", where, mbist));
    bist_running = 0;
    loaded = 4'd0;
  endtask

  // CORE RESETS AGAINST TAP REQUESTS

  // tms and tdi of each step of a request scan: a BIST start shifts 0x8000, a
  // status request goes from Capture-DR straight to Update-DR
  function automatic logic [1:0] request_step(input bit bist, input int step);
    if (!bist)
      return {step != 1 && step != 4, 1'b0};
    case (step)
      0:       return 2'b10;
      1, 2:    return 2'b00;
      18:      return 2'b11;
      19:      return 2'b10;
      default: return 2'b00;
    endcase
  endfunction

  function automatic int reset_span(input real update_time, input real handshake_period, input real reset_act,
                                    input real reset_end);
    if (reset_end < update_time)
      return SPAN_BEFORE;
    if (reset_end < update_time + handshake_period + period_ns)
      return SPAN_UPDATE;
    if (reset_act < update_time + TAKE_MIN_TCK * handshake_period - period_ns)
      return SPAN_PENDING;
    if (reset_act < update_time + TAKE_MAX_TCK * handshake_period)
      return SPAN_TAKE;
    return SPAN_AFTER;
  endfunction

  // Request from Run-Test/Idle with a core reset of minimum length that falls
  // the given number of core cycles after its Update-DR. tck takes the given
  // period one cycle before Update-DR, clk_core its own period three tck
  // cycles before, and both go back once the handshake has ended.
  task automatic request_across_reset(input bit bist, input real handshake_period, input int offset,
                                      output int span, output real act_after, output real end_after);
    int steps;
    int update_step;
    logic unused;
    real quiet_period;
    real reference;
    real update_time;
    real reset_start;
    real reset_release;
    real reset_act;
    real reset_end;

    steps = bist ? 21 : 5;
    update_step = steps - 2;
    quiet_period = clk_core_period_ns;
    @(negedge tck);
    reference = $realtime;
    update_time = reference + (update_step - 0.5) * tck_period_ns + handshake_period;
    fork
      for (int step = 0; step < steps; step++) begin
        if (step > 0)
          @(negedge tck);
        if (step == (update_step > 3 ? update_step - 3 : 0))
          clk_core_period_ns = period_ns;
        if (step == update_step - 1)
          tck_period_ns = handshake_period;
        {tms, tdi} = request_step(bist, step);
        @(posedge tck);
      end
      begin
        do
          @(posedge clk_core);
        while ($realtime < update_time + offset * period_ns - 0.001);
        rst_n <= 1'b0;
        reset_start = $realtime;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        rst_n <= 1'b1;
        reset_release = $realtime;
      end
    join
    reset_act = reset_start + (RESET_DELAY + 1) * period_ns;
    reset_end = reset_start + (CORE_RESET_CYCLES + RESET_DELAY) * period_ns;
    if (tap_update_time < update_time - 0.01 || tap_update_time > update_time + 0.01)
      fail($sformatf("stimulus: Update-DR at %0.2f ns, expected at %0.2f ns", tap_update_time, update_time));
    if (reset_release - reset_start > CORE_RESET_CYCLES * period_ns + 0.01)
      fail("stimulus: clk_core not at its own period during the reset");
    while ($realtime < update_time + SWEEP_TCK * handshake_period || $realtime < reset_end + 2.0 * handshake_period)
      tap_step(1'b0, 1'b0, unused);
    tck_period_ns = TCK_PERIOD_NS;
    clk_core_period_ns = quiet_period;
    span = reset_span(update_time, handshake_period, reset_act, reset_end);
    act_after = reset_act - update_time;
    end_after = reset_end - update_time;
  endtask

  // MBIST scan that starts BIST unless the captured register shows a run. The
  // captured bits leave before bit 15 is shifted in.
  task automatic mbist_start_unless_running(output logic [15:0] value, output bit started);
    logic unused;
    value = 16'd0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 15; bit_index++)
      tap_step(1'b0, 1'b0, value[bit_index]);
    started = (value[13] !== 1'b1);
    tap_step(1'b1, started, value[15]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Core reset against a BIST start. The outcome is read with a further start
  // shifted in, and a request refused with code 3 shows that a run is going.
  task automatic bist_across_reset(input real handshake_period, input int offset, input bit whole_run);
    int span;
    real act_after;
    real end_after;
    bit started;
    bit allowed;
    logic [15:0] mbist;
    logic [63:0] shifted;
    logic [31:0] expected;
    logic unused;
    string where;

    tap_select(IR_MBIST);
    request_across_reset(1, handshake_period, offset, span, act_after, end_after);
    where = $sformatf("core reset %0d cycles after the Update-DR of a BIST start, tck %0.0f ns (span %0d)", offset,
                      handshake_period, span);
    mbist_start_unless_running(mbist, started);
    case (span)
      SPAN_BEFORE:  allowed = (mbist[15:12] === 4'b0010);
      SPAN_UPDATE:  allowed = (mbist[15:12] === 4'b0010 || mbist[15:12] === 4'b0100);
      SPAN_PENDING: allowed = (mbist[15:12] === 4'b0100);
      SPAN_TAKE:    allowed = (mbist[15:12] === 4'b0000 || mbist[15:12] === 4'b0100);
      default:      allowed = (mbist[15:12] === 4'b0000);
    endcase
    if (!allowed)
      fail($sformatf("%s: MBIST register %h", where, mbist));
    span_points[span]++;
    span_aborts[span] += mbist[14];

    // Aborted bit with the refused bit, and the run that the scan started
    sticky[ST_ABORTED] = mbist[14];
    bist_running = 1;
    tap_select(IR_STATUS);
    push_request(OP_JOIN, 4'b0000);
    wait_west_empty();
    expected = model_status();
    tap_update_only();
    if (whole_run) begin
      clk_core_period_ns = period_ns;
      tap_idle(16);
      tap_dr(33, 64'd0, shifted);
      wait_mbist(where, mbist);
      if (mbist !== 16'h1000)
        fail($sformatf("%s: MBIST register %h after the next run, expected done with fail map 0", where, mbist));
      clk_core_period_ns = period_ns * QUIET_CLOCK_FACTOR;
    end else begin
      // The snapshot is in the TAP before this reset stops the run
      tap_idle(TAKE_MAX_TCK + 4);
      core_reset(CORE_RESET_CYCLES, 0);
      wait_cycles(RESET_DELAY + READY_RISE_LIMIT);
      tap_idle(16);
      tap_dr(33, 64'd0, shifted);
    end
    if (shifted[32] !== 1'b1 || shifted[31:0] !== expected)
      fail($sformatf("%s: status %h, expected %h (fresh %b)", where, shifted[31:0], expected, shifted[32]));
  endtask

  // Core reset against a status request. The snapshot of a request that the
  // core has answered survives the reset, so the spans count from the core's
  // answer, a few core cycles after the request rises at the end of Update-DR.
  // An aborted request leaves fresh at 0 until the next one, which the first
  // capture ends with, is served.
  task automatic status_across_reset(input real handshake_period, input int offset);
    int span;
    real act_after;
    real end_after;
    bit allowed;
    logic [31:0] status_before;
    logic [63:0] shifted;
    logic [15:0] mbist;
    string where;

    tap_select(IR_STATUS);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    wait_west_empty();
    status_before = model_status();
    request_across_reset(0, handshake_period, offset, span, act_after, end_after);
    if (span > SPAN_UPDATE) begin
      if (act_after < handshake_period + ANSWER_MIN_CYCLES * period_ns)
        span = SPAN_PENDING;
      else if (act_after < handshake_period + ANSWER_MAX_CYCLES * period_ns)
        span = SPAN_TAKE;
      else
        span = SPAN_AFTER;
    end
    where = $sformatf("core reset %0d cycles after the Update-DR of a status request, tck %0.0f ns (span %0d)",
                      offset, handshake_period, span);
    tap_dr(33, 64'd0, shifted);
    case (span)
      SPAN_BEFORE, SPAN_AFTER: allowed = (shifted[32] === 1'b1);
      SPAN_PENDING:            allowed = (shifted[32] === 1'b0);
      default:                 allowed = (shifted[32] !== 1'bx);
    endcase
    if (!allowed)
      fail($sformatf("%s: fresh %b", where, shifted[32]));
    span_points[span]++;
    span_aborts[span] += !shifted[32];
    if (shifted[32] === 1'b1 && shifted[31:0] !== (span >= SPAN_TAKE ? status_before : model_status()))
      fail($sformatf("%s: snapshot %h, expected %h", where, shifted[31:0],
                     span >= SPAN_TAKE ? status_before : model_status()));

    // The refused bit with the aborted bit, no run, and the next request served
    sticky[ST_ABORTED] = (shifted[32] === 1'b0);
    read_mbist(mbist);
    if (mbist[15:12] !== {1'b0, sticky[ST_ABORTED], 2'b00})
      fail($sformatf("%s: MBIST register %h, expected refused %b and no run", where, mbist, sticky[ST_ABORTED]));
    tap_select(IR_STATUS);
    tap_dr(33, 64'd0, shifted);
    if (shifted[32] !== 1'b1 || shifted[31:0] !== model_status())
      fail($sformatf("%s: status %h after the next request, expected %h (fresh %b)", where, shifted[31:0],
                     model_status(), shifted[32]));
    tap_idle(2 * TAKE_MAX_TCK);
  endtask

  // Every cycle from a reset that ends before Update-DR to one that acts after
  // the acknowledge has fallen. clk_core runs slower while only the TAP is
  // read, which changes no outcome because the core is idle and both
  // handshakes are level based, and keeps the run within the bench's time.
  task automatic sweep_tap_requests(input real handshake_period);
    int last;
    last = int'($ceil(SWEEP_TCK * handshake_period / period_ns)) - RESET_DELAY;
    clk_core_period_ns = period_ns * QUIET_CLOCK_FACTOR;
    for (int kind = 0; kind < 2; kind++) begin
      string name;
      name = "status requests";
      if (kind == 0)
        name = "BIST starts";
      span_points = '{default: 0};
      span_aborts = '{default: 0};
      for (int offset = -SWEEP_LEAD; offset <= last; offset++) begin
        if (kind == 0)
          bist_across_reset(handshake_period, offset, offset == 0 || offset == last);
        else
          status_across_reset(handshake_period, offset);
      end
      $display("%s across core resets, tck %0.0f ns: aborted/points by span %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
               name, handshake_period, span_aborts[0], span_points[0],
               span_aborts[1], span_points[1], span_aborts[2], span_points[2], span_aborts[3], span_points[3],
               span_aborts[4], span_points[4]);
    end
    clk_core_period_ns = period_ns;
  endtask

  // POWER-UP FROM RANDOM STATES

  // Random core inputs and short resets beside random TAP scans and requests.
  // The last request is left at a random point of its handshake.
  task automatic random_state();
    bit tap_done;
    int reset_rate;
    int operations;
    logic [63:0] shifted;
    logic unused;

    bench_active = 0;
    drive_enable = 0;
    tap_checks = 0;
    $assertoff;
    flush_west();
    rx_queue.delete();
    rx_active = 0;
    rx_auto = 0;
    tap_done = 0;
    reset_rate = random_range(0, 1) * 32;
    operations = random_range(1, 5);
    fork
      begin
        for (int step = 0; !tap_done; step++) begin
          @(posedge clk_core);
          rst_n <= (reset_rate == 0 || random32() % reset_rate != 0);
          west_valid <= 1'(random32());
          west_first <= 1'(random32());
          west_cfg <= 1'(random32());
          west_data <= {random32(), random32(), random32()};
          east_ready <= 1'(random32());
          rx_valid <= 1'(random32());
          rx_first <= 1'(random32());
          rx_quiet <= 4'(random32());
          rx_data <= {random32(), random32(), random32()};
          scan_in <= 10'(random32());
          scan_en <= (step < 30) ? 1'(random32()) : 1'b0;
          test_mode <= (step < 30) ? 1'(random32()) : 1'b0;
        end
      end
      begin
        for (int operation = 0; operation <= operations; operation++) begin
          case (operation == operations ? random_range(1, 2) : random_range(0, 4))
            0: begin
              for (int step = random_range(1, 24); step > 0; step--)
                tap_step(1'(random32()), 1'(random32()), unused);
              tap_to_idle();
            end
            1: begin
              tap_select(IR_MBIST);
              tap_dr(16, {48'd0, 1'(random32()), 15'(random32())}, shifted);
            end
            2: begin
              tap_select(IR_STATUS);
              tap_update_only();
            end
            3: begin
              tap_reset(random_range(1, TAP_RESET_CYCLES));
              tap_to_idle();
            end
            default:
              tap_idle(random_range(1, 40));
          endcase
        end
        tap_idle(random_range(0, 8));
        tap_done = 1;
      end
    join
  endtask

  // Both resets at minimum length from the random state: together, or the core
  // first while tck is stopped and tck then starting with trst_n low
  task automatic power_up(input bit tck_late);
    logic [63:0] shifted;
    @(negedge tck);
    tms = 1'b1;
    tdi = 1'b0;
    core_in_reset = 0;
    first_reset = 1;
    if (tck_late) begin
      tck_enable = 0;
      trst_n = 1'b0;
    end
    @(posedge clk_core);
    rst_n <= 1'b0;
    bench_active = 1;
    drive_enable = 1;
    if (tck_late) begin
      repeat (CORE_RESET_CYCLES) @(posedge clk_core);
      rst_n <= 1'b1;
      wait_cycles(random_range(RESET_DELAY + 1, 80));
      tck_enable = 1;
      repeat (TAP_RESET_CYCLES) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
    end else begin
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge clk_core);
          rst_n <= 1'b1;
        end
        begin
          @(posedge tck);
          #1;
          trst_n = 1'b0;
          repeat (TAP_RESET_CYCLES) @(posedge tck);
          #1;
          trst_n = 1'b1;
        end
      join
    end
    tap_instruction = IR_IDCODE;
    tap_checks = 1;
    tap_dr_from_reset(32, shifted);
    if (shifted[31:0] !== IDCODE)
      fail($sformatf("IDCODE after power-up %h", shifted[31:0]));
    tap_to_idle();
  endtask

  // RUN FRAME

  task automatic init_bench();
    cycle = 0;
    errors = 0;
    printed = 0;
    bench_active = 0;
    drive_enable = 0;
    assertions_judged = 0;
    tck_enable = 1;
    sram_defect_pkg::stuck_enable = 1'b0;
    rng_state = 64'h9E3779B97F4A7C15 ^ {32'd0, seed};
    if (rng_state == 0)
      rng_state = 1;
    watchdog_cycles = 150000;
    west_queue.delete();
    west_offering = 0;
    west_offer = '0;
    config_pushed = 0;
    config_taken = 0;
    header_edge = 0;
    west_wait = 0;
    rx_queue.delete();
    rx_active = 0;
    rx_current = '0;
    rx_beat = 0;
    rx_length = TONES_106A;
    rx_idle = 0;
    rx_auto = 0;
    rx_auto_kind = '0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    ready_phase = 0;
    last_ready_low_edge = 0;
    core_in_reset = 0;
    first_reset = 1;
    reset_low_edge = 0;
    reset_high_edge = 0;
    awaiting_ready = 0;
    east_open = 0;
    east_mismatches = 0;
    east_symbol = 0;
    candidate_count = 0;
    head_seen = 0;
    head_valid_edge = 0;
    previous_stalled = 0;
    previous_first = 0;
    previous_data = '0;
    east_beats = 0;
    max_symbol_cycles = 0;
    max_tone_latency = 0;
    max_drop_to_swap = 0;
    drops_measured = 0;
    drop_bound_check = 0;
    next_version = 1;
    symbol_number = 0;
    symbol_gapless = 0;
    symbol_start_edge = 0;
    symbol_length = TONES_106A;
    symbol_mode = 0;
    load_refused = 0;
    load_full = 0;
    load_row = 0;
    load_address = 0;
    load_left = 0;
    detect_beats = 0;
    detect_length = TONES_106A;
    detect_quiet = 4'd0;
    tap_state = TAP_RESET;
    tap_hold = 0;
    tap_checks = 0;
    tap_instruction = IR_IDCODE;
    tap_capture_cycle = 0;
    tap_update_time = 0.0;
    tck_period_ns = TCK_PERIOD_NS;
    latency_exact = 0;
    west_ready_watch = 0;
    for (int group = 0; group < GROUPS; group++)
      bank_store[ZERO_VERSION][group] = 64'd0;
    for (int line = 0; line < LINES; line++) begin
      detect_energy[line] = 0;
      for (int group = 0; group < GROUPS; group++) begin
        staging[line][group] = 64'd0;
        row_source[line][group] = 64'd0;
      end
    end
    model_reset();

    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    west_valid = 1'b0;
    west_first = 1'b0;
    west_cfg = 1'b0;
    west_data = 96'd0;
    east_ready = 1'b1;
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_quiet = 4'd0;
    rx_data = 96'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'd0;
  endtask

  // Power-on resets
  task automatic start_run(input bit use_tap);
    bench_active = 1;
    drive_enable = 1;
    repeat (48) @(posedge clk_core);
    @(negedge tck);
    trst_n = 1'b1;
    @(posedge clk_core);
    rst_n <= 1'b1;
    tap_checks = 1;
    if (use_tap)
      tap_to_idle();
    else
      tck_enable = 0;
    wait_cycles(RESET_DELAY + READY_RISE_LIMIT + 2);
    push_write(REG_DROP_THRESHOLD, THRESHOLD);
  endtask

  task automatic finish_run();
    wait_east_empty("end of run");
    east_symbol_end();
    if (configs.size() > 1)
      fail($sformatf("%0d operations accepted but never in use", configs.size() - 1));
    foreach (drop_events[index])
      fail($sformatf("drop of line %0d never took effect", drop_events[index].line));
    if (!assertions_judged)
      fail("the design's assertions were never switched on");
    if (errors == 0) begin
      $display("run %s: %0d cycles, %0d east beats checked", test_name, cycle, east_beats);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RUNS

  // Full load with a correction
  task automatic run_workload();
    longint full_start;
    longint correction_start;
    start_run(0);
    push_write(REG_DROP_RUN, 32'd1);
    rx_auto = 1;
    drop_bound_check = 1;
    load_rows(4'b1111);
    push_request(OP_JOIN, 4'b1111);

    // Back to back until the join is in use
    while (configs[0].service != 4'b1111 && cycle < 40000) begin
      wait_west_below(256);
      push_symbol(TONES_106A, 0, 0);
    end
    full_start = cycle;

    // Line 2 goes quiet on the receive tap
    wait_west_below(256);
    push_symbol(TONES_106A, 0, 0);
    rx_auto = 0;
    wait_rx_empty();
    push_rx(rx_kinds(RX_NORMAL, RX_LOW, RX_NORMAL, RX_NORMAL), 400);
    rx_auto = 1;
    while (drop_events.size() == 0 && cycle < 60000) begin
      wait_west_below(256);
      push_symbol(TONES_106A, 0, 0);
    end
    correction_start = cycle;
    while (configs[0].service != 4'b1011 && cycle < 60000) begin
      wait_west_below(256);
      push_symbol(TONES_106A, 0, 0);
    end
    $display("window correction %0.1f ns to %0.1f ns", correction_start * period_ns, cycle * period_ns);
    send_symbols(2, 0);
    wait_east_empty("workload");
    $display("window full_load %0.1f ns to %0.1f ns", full_start * period_ns, cycle * period_ns);

    if (max_symbol_cycles == 0 || drops_measured == 0)
      fail("workload measured no whole symbol or no detector drop");
    $display("FIGURE symbol_cycles %0d", max_symbol_cycles);
    $display("FIGURE tone_latency_cycles %0d", max_tone_latency);
    $display("FIGURE drop_to_swap_cycles %0d", max_drop_to_swap);
    finish_run();
  endtask

  // Quiet symbols longer than the drop run, then BIST requests and resets from idle
  task automatic run_idle();
    longint idle_start;
    logic [63:0] shifted;
    logic [32:0] status;
    logic [15:0] mbist;
    int rise;
    start_run(1);
    push_write(REG_DROP_RUN, 32'd2);
    join_lines("idle join", 4'b1111);
    check_status("after join", 32'd0);

    idle_start = cycle;
    for (int index = 0; index < 5; index++)
      push_rx(rx_kinds(RX_QUIET, RX_QUIET, RX_QUIET, RX_QUIET), 400);
    wait_rx_empty();
    $display("window idle %0.1f ns to %0.1f ns", idle_start * period_ns, cycle * period_ns);
    check_status("after quiet symbols", 32'd0);

    // Threshold edges and a count reset
    push_rx(rx_kinds(RX_NORMAL, RX_LOW, RX_BELOW, RX_AT), 100);
    push_rx(rx_kinds(RX_LOW, RX_NORMAL, RX_NORMAL, RX_AT), 100);
    push_rx(rx_kinds(RX_NORMAL, RX_LOW, RX_BELOW, RX_BELOW), 100);
    wait_rx_empty();

    // Detectors off
    push_write(REG_DROP_RUN, 32'd0);
    wait_west_empty();
    push_rx(rx_kinds(RX_LOW, RX_LOW, RX_LOW, RX_LOW), 100);
    push_rx(rx_kinds(RX_LOW, RX_LOW, RX_LOW, RX_LOW), 100);
    wait_rx_empty();
    check_status("after detector cases", 32'd0);
    send_symbols(1, 0);

    // BIST refused from idle with lines in service
    push_write(REG_DROP_RUN, 32'd2);
    settle_idle("idle before a BIST request");
    start_mbist(mbist);
    tap_idle(8);
    read_mbist(mbist);
    if (mbist !== 16'h4000)
      fail($sformatf("BIST request from idle with lines in service: register %h, expected refused", mbist));
    check_status("after a BIST refused from idle", 32'd0);

    // TAP reset from idle
    settle_idle("idle before a TAP reset");
    tap_reset(TAP_RESET_CYCLES);
    tap_dr_from_reset(32, shifted);
    if (shifted[31:0] !== IDCODE)
      fail($sformatf("IDCODE after a TAP reset from idle %h", shifted[31:0]));
    tap_to_idle();
    read_mbist(mbist);
    if (mbist !== 16'h4000)
      fail($sformatf("MBIST register %h after a TAP reset, expected the refusal kept", mbist));
    check_status("after a TAP reset from idle", 32'd0);
    send_symbols(1, 0);

    // State for the core reset to clear
    load_rows(4'b0001);
    push_request(OP_SRA, 4'b0010);
    push_write(8'h09, 32'd0);
    wait_west_empty();
    check_status("before a core reset from idle", 32'd0);

    // Core reset from idle, a symbol offered from inside it, a TAP scan across it
    settle_idle("idle before a core reset");
    fork
      begin
        tap_ir(IR_IDCODE);
        tap_dr(32, 64'd0, shifted);
        if (shifted[31:0] !== IDCODE)
          fail($sformatf("IDCODE across a core reset from idle %h", shifted[31:0]));
      end
      begin
        wait_cycles(150);
        core_reset(CORE_RESET_CYCLES, 1);
        rise = 0;
        while (west_ready !== 1'b1 && rise < RESET_DELAY + READY_RISE_LIMIT + 8) begin
          @(posedge clk_core);
          rise++;
        end
        $display("west_ready rose %0d cycles after a core reset from idle", rise);
      end
    join
    wait_east_empty("after a core reset from idle");
    read_status(status);
    if (status[32] !== 1'b1 || status[31:0] !== 32'd0)
      fail($sformatf("status %h after a core reset from idle, expected 0 (fresh %b)", status[31:0], status[32]));
    read_mbist(mbist);
    if (mbist[13] !== 1'b0)
      fail($sformatf("MBIST register %h after a core reset from idle, expected not running", mbist));

    // BIST from idle with every line out of service
    settle_idle("idle before a BIST start");
    timed_mbist("BIST from idle");
    check_status("after BIST from idle", 32'd0);

    // Join after the reset and the BIST
    rx_auto = 0;
    join_lines("join after BIST from idle", 4'b1111);
    send_symbols(1, 0);
    check_status("end of idle", 32'd0);
    finish_run();
  endtask

  // Two lines leave
  task automatic run_two_lines();
    longint start;
    start_run(1);
    join_lines("two_lines join", 4'b1111);
    drop_bound_check = 1;
    push_symbol(TONES_106A, 0, 0);
    push_request(OP_LEAVE, 4'b1100);
    traffic_until_settled("two_lines leave", 4, 0);
    if (configs[0].service !== 4'b0011)
      fail("two_lines: lines 2 and 3 still in service");
    start = cycle;
    send_symbols(3, 0);
    wait_east_empty("two_lines");
    $display("window two_lines %0.1f ns to %0.1f ns", start * period_ns, cycle * period_ns);
    check_status("two lines", 32'd0);
    push_write(REG_DROP_ACK, 32'hC);
    wait_west_empty();
    check_status("after acknowledge", 32'd0);

    // Small corrections
    make_small_correction_rows();
    for (int row = 0; row < LINES; row++)
      push_load(row, 0, GROUPS, GROUPS);
    push_request(OP_JOIN, 4'b1111);
    wait_west_empty();
    traffic_until_settled("small corrections join", 3, 0);
    push_request(OP_LEAVE, 4'b1000);
    traffic_until_settled("small corrections leave", 4, 2);
    if (configs[0].service !== 4'b0111)
      fail("small corrections: line 3 still in service");
    push_write(REG_DROP_ACK, 32'h8);
    wait_west_empty();
    check_status("small corrections", 32'd0);
    finish_run();
  endtask

  // 17a with staged joins and a drop
  task automatic run_mode17a();
    start_run(1);
    push_write(REG_MODE, 32'd1);
    push_write(REG_DROP_RUN, 32'd1);
    wait_west_empty();
    check_status("17a set", 32'd0);

    // Line 3 alone, then lines 2 and 3
    join_lines("17a line 3", 4'b1000);
    join_lines("17a lines 2 and 3", 4'b1100);
    join_lines("17a all lines", 4'b1111);

    // Detector drop of line 1
    drop_bound_check = 1;
    rx_auto = 1;
    push_rx(rx_kinds(RX_NORMAL, RX_NORMAL, RX_LOW, RX_NORMAL), 200);
    while (drop_events.size() == 0 && cycle < 80000) begin
      wait_west_below(256);
      push_symbol(TONES_17A, 0, 0);
    end
    traffic_until_settled("17a drop", 3, 1);
    rx_auto = 0;
    if (configs[0].service !== 4'b1101)
      fail("17a: line 1 still in service after its drop");
    wait_rx_empty();
    push_write(REG_DROP_ACK, 32'h2);
    wait_west_empty();
    check_status("17a end", 32'd0);
    finish_run();
  endtask

  // Staged operations and refusals
  task automatic run_staged();
    longint flag_edge;
    int symbol_seen;
    int leaving;
    int outcome;
    bit refused_seen;
    int first_refused;
    start_run(1);
    watchdog_cycles = 250000;
    join_lines("staged join", 4'b1111);

    // SRA with refusals during its copy
    load_rows(4'b0010);
    push_request(OP_SRA, 4'b0010);
    push_request(OP_FRA, 4'b0010);
    make_row(1);
    push_load(1, 0, GROUPS, GROUPS);
    wait_west_empty();
    traffic_until_settled("SRA row 1", 3, 0);
    check_status("SRA done", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // FRA on rows 0 and 2
    load_rows(4'b0101);
    for (int group = 100; group < 120; group++)
      row_source[2][group] = random_word(group);
    push_load(2, 100, 20, 20);
    push_request(OP_FRA, 4'b0101);
    wait_west_empty();
    traffic_until_settled("FRA rows 0 and 2", 3, 0);

    // Refusal codes 4, 5 and 6
    push_request(OP_SRA, 4'b0010);
    wait_west_empty();
    check_status("code 4 row", 32'd0);
    push_request(OP_JOIN, 4'b0000);
    wait_west_empty();
    check_status("code 4 mask", 32'd0);
    load_rows(4'b0011);
    push_request(OP_JOIN, 4'b0011);
    wait_west_empty();
    check_status("code 5 join", 32'd0);
    push_write(REG_MODE, 32'd1);
    wait_west_empty();
    check_status("code 6", 32'd0);

    // Drop, then code 2
    drop_bound_check = 1;
    push_request(OP_LEAVE, 4'b1000);
    push_request(OP_SRA, 4'b0001);
    push_load(0, 0, 4, 4);
    traffic_until_settled("leave 3", 4, 0);
    check_status("code 2", 32'd0);
    push_write(REG_DROP_ACK, 32'h8);

    // SRA on one row after the drop
    load_rows(4'b0010);
    push_request(OP_SRA, 4'b0010);
    wait_west_empty();
    traffic_until_settled("SRA after drop", 3, 1);
    check_status("SRA after drop", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // SRA behind a correction, cancelled
    push_request(OP_LEAVE, 4'b0100);
    push_write(REG_DROP_ACK, 32'h4);
    load_rows(4'b0001);
    push_request(OP_SRA, 4'b0001);
    push_request(OP_JOIN, 4'b1011);
    push_load(3, 0, 8, 8);
    push_request(OP_LEAVE, 4'b0010);
    wait_west_empty();
    traffic_until_settled("cancel waiting SRA", 4, 0);
    check_status("cancelled while waiting", 32'd0);
    push_write(REG_DROP_ACK, 32'h2);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // Copy preempted by a drop
    load_rows(4'b0001);
    push_request(OP_SRA, 4'b0001);
    wait_west_empty();
    wait_cycles(150);
    push_request(OP_LEAVE, 4'b0001);
    wait_west_empty();
    traffic_until_settled("cancel copy", 3, 0);
    check_status("copy cancelled", 32'd0);

    // Detector drop in the middle of a load (protocol model case M3)
    push_write(REG_DROP_ACK, 32'h1);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    push_write(REG_DROP_RUN, 32'd1);
    join_lines("rejoin for load drop", 4'b1111);
    wait_west_empty();
    flag_edge = cycle + TONES_106A + 300;
    push_rx_flag(rx_kinds(RX_LOW, RX_NORMAL, RX_NORMAL, RX_NORMAL), flag_edge);

    // The load header goes out about 260 cycles before the flag, so the drop lands near word 256
    wait_cycles(int'(flag_edge - cycle) - 264);
    make_row(0);
    push_load(0, 0, GROUPS, GROUPS);
    while (drop_events.size() == 0 && cycle < flag_edge + 16)
      @(posedge clk_core);
    if (!load_open || !load_refused || load_left < 128 || load_left > 384)
      fail($sformatf("stimulus: drop not in the middle of the load (open %0d, %0d words left)", load_open, load_left));

    // The correction can swap between symbols before the east port shows it,
    // so its service and busy bits are not judged until the traffic below
    wait_west_empty();
    check_status("load refused by a drop", 32'h0000_0108);
    push_write(REG_DROP_ACK, 32'h8);
    push_request(OP_SRA, 4'b0001);
    wait_west_empty();
    check_status("code 4 after refused load", 32'h0000_0108);
    traffic_until_settled("drop in load", 3, 0);
    if (configs[0].service !== 4'b0111)
      fail("drop in load: line 3 still in service");

    // Reload and SRA
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    load_rows(4'b0001);
    push_request(OP_SRA, 4'b0001);
    wait_west_empty();
    traffic_until_settled("SRA after refused load", 3, 0);
    check_status("SRA after refused load", 32'd0);

    // Leave in the packet right behind an SRA, while it waits to start its copy
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    join_lines("rejoin for cancels", 4'b1111);
    load_rows(4'b0001);
    push_request(OP_SRA, 4'b0001);
    push_request(OP_LEAVE, 4'b1000);
    wait_west_empty();
    traffic_until_settled("leave behind an SRA", 4, 0);
    check_status("leave behind an SRA", 32'd0);
    push_write(REG_DROP_ACK, 32'h8);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // Leave two packets behind, as the copy is set up
    load_rows(4'b0001);
    push_request(OP_SRA, 4'b0001);
    push_write(REG_DROP_THRESHOLD, THRESHOLD);
    push_request(OP_LEAVE, 4'b0100);
    wait_west_empty();
    traffic_until_settled("leave at copy setup", 4, 0);
    check_status("leave at copy setup", 32'd0);
    push_write(REG_DROP_ACK, 32'h4);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // A leave that needs a pass during a copy waits for the copy to drain
    join_lines("rejoin for a leave during a copy", 4'b1111);
    load_rows(4'b0010);
    push_request(OP_SRA, 4'b0010);
    wait_west_empty();
    wait_cycles(150);
    push_request(OP_LEAVE, 4'b0001);
    wait_west_empty();
    traffic_until_settled("leave during a copy", 4, 0);
    check_status("leave during a copy", 32'd0);
    push_write(REG_DROP_ACK, 32'h1);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // Detector drop while a finished copy waits for the end of the symbol
    load_rows(4'b0010);
    symbol_seen = symbol_number;
    push_symbol(TONES_106A, 0, 0);
    wait (symbol_number > symbol_seen);
    push_rx_flag(rx_kinds(RX_NORMAL, RX_NORMAL, RX_LOW, RX_NORMAL), symbol_start_edge + TONES_106A + 1300);
    push_request(OP_SRA, 4'b0010);
    push_symbol(TONES_106A, 0, 0);
    while (drop_events.size() == 0 && cycle < symbol_start_edge + 3 * TONES_106A)
      @(posedge clk_core);
    if (!sticky[ST_CANCELLED] || configs.size() != 2)
      fail("stimulus: the drop did not meet the SRA waiting for its swap");
    traffic_until_settled("drop while a copy waits", 4, 0);
    if (configs[0].service !== 4'b1100)
      fail("drop while a copy waits: line 1 still in service");
    check_status("drop while a copy waits", 32'd0);
    push_write(REG_DROP_ACK, 32'h2);

    // Request swept across the cycle of a detector drop, lines 3 and 2 in turn
    refused_seen = 0;
    first_refused = 0;
    for (int offset = DETECT_LATENCY - 3; offset <= FLAG_LATEST + 2; offset++) begin
      leaving = (offset % 2 == 0) ? 2 : 3;
      if (leaving == 3 && configs[0].service != 4'b1100)
        join_lines("rejoin for a request near a drop", 4'b1100);
      request_near_drop(offset, leaving, outcome);
      if (outcome == OUTCOME_OTHER)
        fail($sformatf("request %0d cycles after the last upstream beat: neither cancelled nor refused with code 2",
                       offset));
      else if (offset < DETECT_LATENCY && outcome != OUTCOME_CANCELLED)
        fail($sformatf("request %0d cycles after the last upstream beat, before any drop flag, was not accepted",
                       offset));
      else if (offset >= FLAG_LATEST && outcome != OUTCOME_REFUSED)
        fail($sformatf("request %0d cycles after the last upstream beat, at or after the drop flag, was accepted",
                       offset));
      else if (refused_seen && outcome == OUTCOME_CANCELLED)
        fail($sformatf("request %0d cycles after the last upstream beat accepted, one at %0d refused", offset,
                       first_refused));
      if (outcome == OUTCOME_REFUSED && !refused_seen) begin
        refused_seen = 1;
        first_refused = offset;
      end
    end
    $display("request near a drop: refused from %0d cycles after the last upstream beat", first_refused);
    wait_west_empty();
    finish_run();
  endtask

  // Drops together and near a window
  task automatic run_drops();
    longint start_edge;
    longint leave_edge;
    int symbol_seen;
    start_run(1);
    push_write(REG_DROP_RUN, 32'd2);
    join_lines("drops join", 4'b1111);
    drop_bound_check = 1;

    // Two drops across a quiet symbol
    push_rx(rx_kinds(RX_NORMAL, RX_LOW, RX_LOW, RX_LOW), 300);
    push_rx(rx_kinds(RX_NORMAL, RX_QUIET, RX_QUIET, RX_NORMAL), 300);
    push_rx(rx_kinds(RX_NORMAL, RX_LOW, RX_LOW, RX_LOW), 300);
    while (drop_events.size() == 0 && cycle < 40000) begin
      wait_west_below(256);
      push_symbol(TONES_106A, 0, 0);
    end
    traffic_until_settled("double drop", 4, 0);
    if (configs[0].service !== 4'b1001)
      fail("double drop: lines 1 and 2 still in service");
    push_write(REG_DROP_ACK, 32'hF);
    push_write(REG_DROP_RUN, 32'd1);

    // Three lines in one symbol
    join_lines("rejoin for triple", 4'b1111);
    push_rx(rx_kinds(RX_LOW, RX_NORMAL, RX_LOW, RX_LOW), 0);
    while (drop_events.size() == 0 && cycle < 80000) begin
      wait_west_below(256);
      push_symbol(TONES_106A, 0, 0);
    end
    traffic_until_settled("triple drop", 4, 0);
    if (configs[0].service !== 4'b0100)
      fail("triple drop: more than line 2 in service");
    push_write(REG_DROP_ACK, 32'hF);

    // Leave of line 1 cutting a load of row 2 between symbols, row 3 loaded
    join_lines("rejoin for a cut load", 4'b1111);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    load_rows(4'b1000);
    push_symbol(TONES_106A, 0, 0);
    make_row(2);
    push_load(2, 0, GROUPS, CUT_LOAD_WORDS);
    push_request(OP_LEAVE, 4'b0010);
    push_symbol(TONES_106A, 0, 0);
    while (config_taken != config_pushed)
      @(posedge clk_core);
    leave_edge = header_edge;
    if (load_open || load_left != GROUPS - CUT_LOAD_WORDS || drop_events.size() != 1)
      fail($sformatf("stimulus: the leave did not cut the load (open %0d, %0d words left)", load_open, load_left));
    $display("load cut by a leave: header taken in cycle %0d, after %0d words", leave_edge, CUT_LOAD_WORDS);
    wait_west_empty();
    traffic_until_settled("leave cutting a load", 4, 0);
    if (configs[0].service !== 4'b1101)
      fail($sformatf("leave cutting a load: lines %b in service, expected 1101", configs[0].service));
    check_status("leave cutting a load", 32'd0);

    // Cut row not loaded, then loaded again and used
    push_write(REG_DROP_ACK, 32'h2);
    push_request(OP_SRA, 4'b0100);
    wait_west_empty();
    check_status("code 4 after a cut load", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    load_rows(4'b0100);
    push_request(OP_SRA, 4'b0100);
    wait_west_empty();
    traffic_until_settled("SRA after a cut load", 3, 0);
    check_status("SRA after a cut load", 32'd0);

    // Drop 12 tones before a window
    join_lines("rejoin for window", 4'b1111);
    symbol_seen = symbol_number;
    push_symbol(TONES_106A, 0, 0);
    wait (symbol_number > symbol_seen);
    start_edge = symbol_start_edge;
    push_symbol(TONES_106A, 0, 0);
    push_rx_flag(rx_kinds(RX_LOW, RX_NORMAL, RX_NORMAL, RX_NORMAL), start_edge + 2 * TONES_106A - 12);
    while (drop_events.size() == 0 && cycle < 120000) begin
      wait_west_below(256);
      push_symbol(TONES_106A, 0, 0);
    end
    traffic_until_settled("drop before window", 4, 0);
    check_status("drop before window", 32'd0);
    push_write(REG_DROP_ACK, 32'hF);

    // Two leaves close together, each cutting a symbol
    push_request(OP_LEAVE, 4'b0010);
    wait_west_empty();
    traffic_until_settled("leave before close leaves", 4, 0);
    push_write(REG_DROP_ACK, 32'hF);
    push_symbol(40, 0, 0);
    push_request(OP_LEAVE, 4'b0001);
    push_symbol(40, 0, 0);
    push_request(OP_LEAVE, 4'b0100);
    wait_west_empty();
    traffic_until_settled("close leaves", 4, 0);
    if (configs[0].service !== 4'b0000)
      fail($sformatf("close leaves: lines %b in service", configs[0].service));
    push_write(REG_DROP_ACK, 32'hF);
    wait_west_empty();
    check_status("drops end", 32'd0);
    finish_run();
  endtask

  // Second drop after a first pass
  task automatic run_merges();
    longint start_edge;
    int symbol_seen;
    start_run(1);
    push_write(REG_DROP_RUN, 32'd1);
    drop_bound_check = 1;

    // Second drop 900 tones in
    join_lines("merge join", 4'b1111);
    symbol_seen = symbol_number;
    push_symbol(TONES_106A, 0, 0);
    wait (symbol_number > symbol_seen);
    start_edge = symbol_start_edge;
    push_request(OP_LEAVE, 4'b1000);
    push_symbol(TONES_106A, 0, 0);
    push_rx_flag(rx_kinds(RX_NORMAL, RX_NORMAL, RX_NORMAL, RX_LOW), start_edge + TONES_106A + 1 + 900);
    traffic_until_settled("merge", 4, 0);
    if (configs[0].service !== 4'b0110)
      fail("merge: lines 0 and 3 still in service");
    push_write(REG_DROP_ACK, 32'hF);

    // Second drop 348 tones before the end
    join_lines("no-merge join", 4'b1111);
    symbol_seen = symbol_number;
    push_symbol(TONES_106A, 0, 0);
    wait (symbol_number > symbol_seen);
    start_edge = symbol_start_edge;
    push_request(OP_LEAVE, 4'b0100);
    push_symbol(TONES_106A, 0, 0);
    push_rx_flag(rx_kinds(RX_NORMAL, RX_NORMAL, RX_LOW, RX_NORMAL), start_edge + TONES_106A + 1 + 1700);
    traffic_until_settled("no merge", 5, 0);
    if (configs[0].service !== 4'b1001)
      fail("no merge: lines 1 and 2 still in service");
    push_write(REG_DROP_ACK, 32'hF);
    wait_west_empty();
    check_status("merges end", 32'd0);
    finish_run();
  endtask

  // East ready patterns
  task automatic run_stalls();
    start_run(1);
    join_lines("stalls join", 4'b1111);

    // One on, one off, with a correction
    ready_mode = READY_ALTERNATE;
    push_symbol(TONES_106A, 0, 0);
    push_request(OP_LEAVE, 4'b1000);
    traffic_until_settled("alternate", 4, 0);
    push_write(REG_DROP_ACK, 32'h8);

    // Random ready, gapped symbols
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    load_rows(4'b0001);
    push_request(OP_SRA, 4'b0001);
    push_symbol(TONES_106A, 20, 300);
    push_symbol(TONES_106A, 5, 700);
    wait_east_empty("random ready");
    if (configs.size() > 1)
      fail("stalls: SRA not in use after two symbols");

    // Two on, one off
    ready_mode = READY_TWO_ONE;
    load_rows(4'b0010);
    push_request(OP_SRA, 4'b0010);
    traffic_until_settled("two on one off", 3, 0);

    // Long stall inside a symbol
    ready_mode = READY_HIGH;
    push_symbol(TONES_106A, 0, 0);
    wait_cycles(700);
    ready_mode = READY_LOW;
    wait_cycles(500);
    ready_mode = READY_ALTERNATE;
    wait_cycles(300);
    ready_mode = READY_HIGH;
    wait_east_empty("long stall");
    check_status("stalls end", 32'd0);
    finish_run();
  endtask

  // Symbols cut short by the next first tone, with no stall
  task automatic run_cuts();
    int lengths[$];
    start_run(1);
    join_lines("cuts join", 4'b1111);

    // Three tones, three tones, one to five in turn, then lengths at random, and a whole symbol
    lengths.push_back(3);
    lengths.push_back(3);
    for (int length = 1; length <= 5; length++)
      lengths.push_back(length);
    for (int index = 0; index < 40; index++)
      lengths.push_back(random_range(1, 5));
    latency_exact = 1;
    west_ready_watch = 1;
    foreach (lengths[index])
      push_symbol(lengths[index], 0, 0);
    push_symbol(TONES_106A, 0, 0);
    wait_west_empty();
    west_ready_watch = 0;
    wait_east_empty("cut symbols");
    latency_exact = 0;
    check_status("after cut symbols", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // The same after a swap, with two lines in service
    push_request(OP_LEAVE, 4'b1010);
    wait_west_empty();
    traffic_until_settled("cuts leave", 4, 0);
    push_write(REG_DROP_ACK, 32'hF);
    wait_west_empty();
    latency_exact = 1;
    west_ready_watch = 1;
    for (int index = 0; index < 30; index++)
      push_symbol(random_range(1, 5), 0, 0);
    push_symbol(TONES_106A, 0, 0);
    wait_west_empty();
    west_ready_watch = 0;
    wait_east_empty("cut symbols with two lines");
    latency_exact = 0;
    check_status("after cut symbols with two lines", 32'd0);
    finish_run();
  endtask

  // Packet errors
  task automatic run_packets();
    start_run(1);
    join_lines("packets join", 4'b1111);
    check_status("clean", 32'd0);

    // Unknown opcode and a stray beat
    push_beat(1'b1, 1'b1, {8'h07, 88'd0}, 0);
    push_beat(1'b1, 1'b0, {random32(), random32(), random32()}, 0);
    wait_west_empty();
    check_status("unknown opcode", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // Bad counts
    push_beat(1'b1, 1'b1, load_header(0, 0, 0), 0);
    wait_west_empty();
    check_status("count 0", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    push_beat(1'b1, 1'b1, load_header(0, 0, 513), 0);
    wait_west_empty();
    check_status("count 513", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    make_row(1);
    push_load(1, 500, 20, 20);
    wait_west_empty();
    check_status("past the end", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // Unknown register address
    push_write(8'h09, 32'hFFFF_FFFF);
    wait_west_empty();
    check_status("unknown address", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // Loads cut short
    load_rows(4'b0101);
    make_row(0);
    push_load(0, 0, GROUPS, 40);
    make_row(1);
    push_load(1, 0, GROUPS, GROUPS);
    push_load(2, 0, GROUPS, 10);
    push_symbol(TONES_106A, 0, 0);
    wait_west_empty();
    check_status("cut loads", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // Partial load into a loaded row
    make_row(3);
    push_load(3, 0, GROUPS, GROUPS);
    for (int group = 200; group < 208; group++)
      row_source[3][group] = random_word(group);
    push_load(3, 200, 8, 8);
    push_request(OP_SRA, 4'b1000);
    wait_west_empty();
    traffic_until_settled("partial load", 3, 0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // Symbols cut short, a stray tone
    push_symbol(1000, 0, 0);
    push_symbol(TONES_106A, 0, 0);
    wait_west_empty();
    check_status("cut by first tone", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    push_symbol(500, 0, 0);
    push_write(REG_DROP_ACK, 32'd0);
    wait_west_empty();
    check_status("cut by configuration", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    push_beat(1'b0, 1'b0, make_tones(5), 0);
    wait_west_empty();
    check_status("stray tone", 32'd0);

    // Selective clear keeps the tone error
    push_beat(1'b1, 1'b0, 96'd0, 0);
    push_write(REG_STATUS_CLEAR, 32'h0000_2000);
    wait_west_empty();
    check_status("selective clear", 32'd0);

    // Snapshot taken once, when the request arrives
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    wait_west_empty();
    status_after_request(STATUS_LATE_CYCLES);
    wait_east_empty("packets");
    finish_run();
  endtask

  // TAP registers and memory BIST
  task automatic run_mbist();
    logic [63:0] shifted;
    logic [15:0] mbist;
    logic [63:0] pattern;
    start_run(1);

    // IDCODE
    tap_dr(32, 64'd0, shifted);
    if (shifted[31:0] !== IDCODE)
      fail($sformatf("IDCODE after reset %h", shifted[31:0]));
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'd0, shifted);
    if (shifted[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h", shifted[31:0]));

    // BYPASS
    pattern = {random32(), random32()};
    tap_ir(IR_BYPASS);
    tap_dr(40, pattern, shifted);
    if (shifted[39:0] !== {pattern[38:0], 1'b0})
      fail($sformatf("BYPASS shifted %h for %h", shifted[39:0], pattern[39:0]));
    tap_ir(4'b0110);
    tap_dr(20, pattern, shifted);
    if (shifted[19:0] !== {pattern[18:0], 1'b0})
      fail($sformatf("unused instruction shifted %h for %h", shifted[19:0], pattern[19:0]));

    // Scans through the pause states
    tap_ir_paused(IR_IDCODE);
    tap_dr_paused(32, 13, pattern, shifted);
    if (shifted[31:0] !== IDCODE)
      fail($sformatf("IDCODE across Pause-DR %h", shifted[31:0]));
    tap_ir_paused(IR_BYPASS);
    tap_dr_paused(24, 7, pattern, shifted);
    if (shifted[23:0] !== {pattern[22:0], 1'b0})
      fail($sformatf("BYPASS across Pause-DR shifted %h for %h", shifted[23:0], pattern[23:0]));
    tap_ir(IR_IDCODE);
    tap_ir_unshifted();
    tap_dr(20, pattern, shifted);
    if (shifted[19:0] !== {pattern[18:0], 1'b0})
      fail($sformatf("captured instruction 0101 shifted %h for %h", shifted[19:0], pattern[19:0]));

    // BIST over a loaded row
    load_rows(4'b0001);
    wait_west_empty();
    start_mbist(mbist);
    tap_idle(8);
    read_mbist(mbist);
    if (mbist[13] !== 1'b1)
      fail($sformatf("MBIST not running after its start (register %h)", mbist));
    bist_running = 1;
    make_row(2);
    push_load(2, 0, 8, 8);
    push_request(OP_JOIN, 4'b0001);
    wait_west_empty();
    wait_mbist("BIST", mbist);
    if (mbist !== 16'h1000)
      fail($sformatf("MBIST register %h, expected done with fail map 0", mbist));
    check_status("after BIST", 32'd0);

    // Rows unloaded after BIST
    push_request(OP_JOIN, 4'b0001);
    wait_west_empty();
    check_status("code 4 after BIST", 32'd0);
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);

    // BIST finds a stuck bit in every SRAM
    sram_defect_pkg::stuck_enable = 1'b1;
    wait_west_empty();
    start_mbist(mbist);
    bist_running = 1;
    wait_mbist("BIST with a stuck bit", mbist);
    if (mbist !== 16'h1FFF)
      fail($sformatf("MBIST register %h with a stuck bit, expected done with fail map FFF", mbist));

    // BIST passes again once the bit is good
    sram_defect_pkg::stuck_enable = 1'b0;
    start_mbist(mbist);
    bist_running = 1;
    wait_mbist("BIST after the stuck bit", mbist);
    if (mbist !== 16'h1000)
      fail($sformatf("MBIST register %h after the stuck bit, expected done with fail map 0", mbist));
    check_status("after BIST with a stuck bit", 32'd0);

    // BIST during an open load is refused, and the load completes (protocol model case M1)
    make_row(0);
    push_load(0, 0, GROUPS, GROUPS);
    wait_cycles(20);
    start_mbist(mbist);
    tap_idle(8);
    read_mbist(mbist);
    if (mbist[14] !== 1'b1 || mbist[13] !== 1'b0)
      fail($sformatf("BIST during a load not refused (register %h)", mbist));
    wait_west_empty();
    check_status("load after refused BIST", 32'd0);

    // BIST during the first join is refused
    load_rows(4'b1111);
    tap_select(IR_MBIST);
    push_request(OP_JOIN, 4'b1111);
    wait_west_empty();
    start_mbist(mbist);
    tap_idle(8);
    read_mbist(mbist);
    if (mbist[14] !== 1'b1 || mbist[13] !== 1'b0)
      fail($sformatf("BIST during a join not refused (register %h)", mbist));
    traffic_until_settled("join after refused BIST", 3, 0);

    // BIST refused with lines in service
    start_mbist(mbist);
    tap_idle(8);
    read_mbist(mbist);
    if (mbist[14] !== 1'b1 || mbist[13] !== 1'b0)
      fail($sformatf("BIST with lines in service not refused (register %h)", mbist));
    send_symbols(1, 0);
    wait_east_empty("after refused BIST");
    check_status("mbist end", 32'd0);
    finish_run();
  endtask

  // Resets alone and together
  task automatic run_resets();
    logic [63:0] shifted;
    logic [32:0] status;
    logic [15:0] mbist;
    longint bist_start;
    int power_up_failures;
    power_up_failures = 0;
    watchdog_cycles = 1000000;

    // Random start
    for (int step = 0; step < 40; step++) begin
      @(posedge clk_core);
      rst_n <= 1'(random32());
      west_valid <= 1'(random32());
      west_first <= 1'(random32());
      west_cfg <= 1'(random32());
      west_data <= {random32(), random32(), random32()};
      east_ready <= 1'(random32());
      rx_valid <= 1'(random32());
      rx_first <= 1'(random32());
      rx_quiet <= 4'(random32());
      rx_data <= {random32(), random32(), random32()};
      scan_in <= 10'(random32());
      scan_en <= (step < 30) ? 1'(random32()) : 1'b0;
      test_mode <= (step < 30) ? 1'(random32()) : 1'b0;
      trst_n = 1'(random32());
      tms = 1'(random32());
      tdi = 1'(random32());
    end

    // Both resets at minimum length
    @(posedge clk_core);
    rst_n <= 1'b0;
    bench_active = 1;
    fork
      begin
        for (int step = 0; step < CORE_RESET_CYCLES; step++) begin
          @(posedge clk_core);
          if (step < CORE_RESET_CYCLES - 2) begin
            west_valid <= 1'(random32());
            west_first <= 1'(random32());
            west_cfg <= 1'(random32());
            west_data <= {random32(), random32(), random32()};
            rx_valid <= 1'(random32());
            rx_data <= {random32(), random32(), random32()};
            rx_first <= 1'(random32());
          end else if (!drive_enable) begin
            push_symbol(TONES_106A, 0, 0);
            drive_enable = 1;
          end
        end
        rst_n <= 1'b1;
      end
      begin
        tap_reset(TAP_RESET_CYCLES);
        tap_checks = 1;
        tap_dr_from_reset(32, shifted);
        if (shifted[31:0] !== IDCODE)
          fail($sformatf("IDCODE in the first cycles after the TAP reset %h", shifted[31:0]));
        tap_to_idle();
      end
    join
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    push_write(REG_DROP_THRESHOLD, THRESHOLD);
    wait_east_empty("after random start");
    check_status("after random start", 32'd0);

    // Core reset alone mid-traffic
    join_lines("resets join", 4'b1111);
    push_symbol(TONES_106A, 0, 0);
    wait_cycles(1200);
    fork
      begin
        tap_ir(IR_IDCODE);
        tap_dr(32, 64'd0, shifted);
        if (shifted[31:0] !== IDCODE)
          fail($sformatf("IDCODE across a core reset %h", shifted[31:0]));
      end
      begin
        wait_cycles(150);
        core_reset(CORE_RESET_CYCLES, 1);
      end
    join
    wait_east_empty("after core reset");
    check_status("after core reset", 32'd0);

    // Core reset swept over a handshake
    ready_mode = READY_HIGH;
    for (int delay = 0; delay < 180; delay += 8) begin
      tap_select(IR_STATUS);
      tap_update_only();
      wait_cycles(delay);
      core_reset(CORE_RESET_CYCLES, 0);
      wait_cycles(RESET_DELAY + READY_RISE_LIMIT);
      read_status(status);
      if (status[32] !== 1'b1)
        fail($sformatf("status request after a core reset %0d cycles into a handshake did not complete", delay));
      if ((status[31:0] & ~(32'd1 << ST_ABORTED)) !== 32'd0)
        fail($sformatf("status %h after a core reset %0d cycles into a handshake", status[31:0], delay));
    end

    // Core reset swept over a BIST start and over a status request, at two tck periods
    sweep_tap_requests(TCK_PERIOD_NS);
    sweep_tap_requests(SLOW_TCK_PERIOD_NS);
    start_mbist(mbist);
    bist_running = 1;
    wait_mbist("BIST after core resets", mbist);
    if (mbist !== 16'h1000)
      fail($sformatf("MBIST register %h after core resets", mbist));

    // TAP reset alone mid-BIST
    start_mbist(mbist);
    bist_running = 1;
    tap_idle(100);
    tap_reset(TAP_RESET_CYCLES);
    tap_to_idle();
    wait_mbist("BIST across a TAP reset", mbist);
    if (mbist !== 16'h1000)
      fail($sformatf("MBIST register %h after a TAP reset", mbist));
    tap_idle(200);
    read_mbist(mbist);
    if (mbist[13] !== 1'b0)
      fail("BIST started again after a TAP reset");

    // TAP reset during a status request
    tap_select(IR_STATUS);
    tap_update_only();
    tap_idle(1);
    tap_reset(TAP_RESET_CYCLES);
    tap_to_idle();
    push_write(REG_STATUS_CLEAR, 32'h0000FC00);
    wait_west_empty();
    check_status("after TAP reset", 32'd0);

    // Both together mid-traffic
    join_lines("resets rejoin", 4'b0011);
    push_symbol(TONES_106A, 0, 0);
    wait_cycles(600);
    fork
      tap_reset(TAP_RESET_CYCLES);
      core_reset(CORE_RESET_CYCLES, 1);
    join
    tap_dr_from_reset(32, shifted);
    if (shifted[31:0] !== IDCODE)
      fail($sformatf("IDCODE after both resets %h", shifted[31:0]));
    tap_to_idle();
    wait_east_empty("after both resets");
    push_write(REG_DROP_THRESHOLD, THRESHOLD);
    wait_west_empty();
    check_status("after both resets", 32'd0);

    // Core reset alone mid-BIST
    start_mbist(mbist);
    bist_start = cycle;
    bist_running = 1;
    tap_idle(8);
    read_mbist(mbist);
    if (mbist[15:12] !== 4'b0010)
      fail($sformatf("MBIST register %h before a core reset, expected running", mbist));
    core_reset(CORE_RESET_CYCLES, 0);
    if (reset_low_edge + RESET_DELAY >= bist_start + MBIST_OPERATIONS)
      fail("stimulus: core reset acted after the BIST run could have ended");
    read_mbist(mbist);
    if (mbist !== 16'h0000)
      fail($sformatf("MBIST register %h after a core reset mid-BIST, expected 0", mbist));
    join_lines("join after a core reset mid-BIST", 4'b1111);
    send_symbols(2, 0);
    wait_east_empty("traffic after a core reset mid-BIST");
    check_status("after a core reset mid-BIST", 32'd0);

    // Power-up from random states, then a load and a join at once
    ready_mode = READY_HIGH;
    for (int state = 0; state < POWER_UP_STATES; state++) begin
      int errors_before;
      string where;
      errors_before = errors;
      where = $sformatf("power-up from random state %0d", state);
      random_state();
      power_up(state % 3 == 2);
      read_status(status);
      if (status[32] !== 1'b1 || status[31:0] !== 32'd0)
        fail($sformatf("%s: status %h, expected 0 (fresh %b)", where, status[31:0], status[32]));
      read_mbist(mbist);
      if (mbist !== 16'h0000)
        fail($sformatf("%s: MBIST register %h, expected 0", where, mbist));
      load_rows(4'b0001);
      push_request(OP_JOIN, 4'b0001);
      wait_west_empty();
      check_status(where, 32'd0);
      if (state == POWER_UP_STATES - 1)
        traffic_until_settled(where, 3, 1);
      if (errors != errors_before)
        power_up_failures++;
    end
    $display("power-up from %0d random states: %0d failed", POWER_UP_STATES, power_up_failures);
    finish_run();
  endtask

  // MAIN
  initial begin
    int model_errors;
    test_name = "workload";
    seed = 1;

    // From a random start the reset synchronizer can read 1 for two edges while
    // every other register is still random, so the design's assertions are
    // judged only once the first core reset has reached the registers.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    init_bench();
    model_errors = self_test(seed);
    if (model_errors != 0)
      fail($sformatf("reference model self-test: %0d errors", model_errors));
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "workload":  run_workload();
      "idle":      run_idle();
      "two_lines": run_two_lines();
      "mode17a":   run_mode17a();
      "staged":    run_staged();
      "drops":     run_drops();
      "merges":    run_merges();
      "stalls":    run_stalls();
      "packets":   run_packets();
      "mbist":     run_mbist();
      "resets":    run_resets();
      "cuts":      run_cuts();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
