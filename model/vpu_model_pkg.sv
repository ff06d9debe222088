package vpu_model_pkg;

  // SIZES AND CONSTANTS
  localparam int LINES = 4;
  localparam int GROUPS = 512;
  localparam int TONES_106A = 2048;
  localparam int TONES_17A = 4096;
  localparam logic [31:0] IDCODE = 32'h10B71001;

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_LOAD = 8'h02;

  localparam logic [7:0] REG_MODE = 8'h00;
  localparam logic [7:0] REG_REQUEST = 8'h01;
  localparam logic [7:0] REG_DROP_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_DROP_RUN = 8'h03;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h04;
  localparam logic [7:0] REG_DROP_ACK = 8'h05;

  localparam int OP_JOIN = 0;
  localparam int OP_SRA = 1;
  localparam int OP_FRA = 2;
  localparam int OP_LEAVE = 3;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Status register bits
  localparam int ST_CORRECTION = 8;
  localparam int ST_STAGED = 9;
  localparam int ST_DONE = 10;
  localparam int ST_CANCELLED = 11;
  localparam int ST_REFUSED = 12;
  localparam int ST_PACKET_ERROR = 13;
  localparam int ST_TONE_ERROR = 14;
  localparam int ST_ABORTED = 15;
  localparam int ST_MODE_17A = 20;

  // FIELD ACCESS

  // Slot of line j's coefficient in line i's word
  function automatic int slot(input int i, input int j);
    return (j < i) ? j : j - 1;
  endfunction

  function automatic int exponent_of(input logic [63:0] word);
    return int'(word[63:60]);
  endfunction

  function automatic longint mantissa_re(input logic [63:0] word, input int position);
    logic [19:0] field;
    field = word[20*position +: 20];
    return longint'($signed(field[19:10]));
  endfunction

  function automatic longint mantissa_im(input logic [63:0] word, input int position);
    logic [19:0] field;
    field = word[20*position +: 20];
    return longint'($signed(field[9:0]));
  endfunction

  function automatic longint tone_re(input logic [95:0] tones, input int line);
    logic [23:0] tone;
    tone = tones[24*line +: 24];
    return longint'($signed(tone[23:12]));
  endfunction

  function automatic longint tone_im(input logic [95:0] tones, input int line);
    logic [23:0] tone;
    tone = tones[24*line +: 24];
    return longint'($signed(tone[11:0]));
  endfunction

  function automatic logic [19:0] pack_coefficient(input longint re, input longint im);
    logic [9:0] re_bits;
    logic [9:0] im_bits;
    re_bits = 10'(re);
    im_bits = 10'(im);
    return {re_bits, im_bits};
  endfunction

  function automatic longint saturate(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Floor division by 2^shift
  function automatic longint shift_floor(input longint value, input int shift);
    return value >>> shift;
  endfunction

  // PRECODING

  // Line i's output
  function automatic logic [27:0] precode_line(input int i, input logic [95:0] tones,
                                               input logic [63:0] word, input logic [3:0] service);
    longint sum_re;
    longint sum_im;
    longint out_re;
    longint out_im;
    longint m_re;
    longint m_im;
    longint x_re;
    longint x_im;
    int e;
    logic [13:0] re_bits;
    logic [13:0] im_bits;

    if (!service[i])
      return 28'd0;

    e = exponent_of(word);
    sum_re = 0;
    sum_im = 0;
    for (int j = 0; j < LINES; j++) begin
      if (j == i || !service[j])
        continue;
      m_re = mantissa_re(word, slot(i, j));
      m_im = mantissa_im(word, slot(i, j));
      x_re = tone_re(tones, j);
      x_im = tone_im(tones, j);
      sum_re += m_re * x_re - m_im * x_im;
      sum_im += m_re * x_im + m_im * x_re;
    end

    out_re = tone_re(tones, i) + shift_floor(sum_re + (longint'(1) << (8 + e)), 9 + e);
    out_im = tone_im(tones, i) + shift_floor(sum_im + (longint'(1) << (8 + e)), 9 + e);
    re_bits = 14'(saturate(out_re, -8192, 8191));
    im_bits = 14'(saturate(out_im, -8192, 8191));
    return {re_bits, im_bits};
  endfunction

  // CORRECTION AFTER A LEAVE

  // Scaling, rounding half up
  function automatic longint scale_round(input longint w, input int shift);
    if (shift >= 0)
      return w <<< shift;
    return (w + (longint'(1) <<< (-shift - 1))) >>> (-shift);
  endfunction

  // Line i's word after line k leaves
  function automatic logic [63:0] correct_word(input int i, input int k,
                                               input logic [63:0] word_i, input logic [63:0] word_k);
    longint w_re[LINES];
    longint w_im[LINES];
    longint v_re;
    longint v_im;
    longint mik_re;
    longint mik_im;
    longint mkj_re;
    longint mkj_im;
    int e_i;
    int e_k;
    int e_new;
    bit fits;
    bit found;
    logic [63:0] result;

    e_i = exponent_of(word_i);
    e_k = exponent_of(word_k);
    mik_re = mantissa_re(word_i, slot(i, k));
    mik_im = mantissa_im(word_i, slot(i, k));

    // Products against line k's row
    for (int j = 0; j < LINES; j++) begin
      w_re[j] = 0;
      w_im[j] = 0;
      if (j == i || j == k)
        continue;
      mkj_re = mantissa_re(word_k, slot(k, j));
      mkj_im = mantissa_im(word_k, slot(k, j));
      w_re[j] = (mantissa_re(word_i, slot(i, j)) <<< (9 + e_k)) - (mik_re * mkj_re - mik_im * mkj_im);
      w_im[j] = (mantissa_im(word_i, slot(i, j)) <<< (9 + e_k)) - (mik_re * mkj_im + mik_im * mkj_re);
    end

    // Largest exponent that holds every part
    found = 0;
    e_new = 0;
    for (int e = 15; e >= 0; e--) begin
      fits = 1;
      for (int j = 0; j < LINES; j++) begin
        if (j == i || j == k)
          continue;
        v_re = scale_round(w_re[j], e - 9 - e_i - e_k);
        v_im = scale_round(w_im[j], e - 9 - e_i - e_k);
        if (v_re < -512 || v_re > 511 || v_im < -512 || v_im > 511)
          fits = 0;
      end
      if (fits) begin
        e_new = e;
        found = 1;
        break;
      end
    end

    // Pack the word
    result = 64'd0;
    result[63:60] = 4'(e_new);
    for (int j = 0; j < LINES; j++) begin
      if (j == i || j == k)
        continue;
      v_re = scale_round(w_re[j], e_new - 9 - e_i - e_k);
      v_im = scale_round(w_im[j], e_new - 9 - e_i - e_k);
      if (!found) begin
        v_re = saturate(v_re, -512, 511);
        v_im = saturate(v_im, -512, 511);
      end
      result[20*slot(i, j) +: 20] = pack_coefficient(v_re, v_im);
    end
    return result;
  endfunction

  // DROP DETECTOR

  function automatic longint tone_energy(input logic [95:0] tones, input int line);
    return tone_re(tones, line) * tone_re(tones, line) + tone_im(tones, line) * tone_im(tones, line);
  endfunction

  // Energy rule
  function automatic bit energy_low(input longint energy, input logic [31:0] threshold);
    return (energy >>> 4) < longint'({32'd0, threshold});
  endfunction

  // SELF-TEST

  function automatic real coefficient_value_re(input logic [63:0] word, input int position);
    return real'(mantissa_re(word, position)) / (2.0 ** (9 + exponent_of(word)));
  endfunction

  function automatic real coefficient_value_im(input logic [63:0] word, input int position);
    return real'(mantissa_im(word, position)) / (2.0 ** (9 + exponent_of(word)));
  endfunction

  function automatic logic [95:0] pack_tones(input int re0, input int im0, input int re1, input int im1,
                                             input int re2, input int im2, input int re3, input int im3);
    logic [95:0] tones;
    tones[95:84] = 12'(re3);
    tones[83:72] = 12'(im3);
    tones[71:60] = 12'(re2);
    tones[59:48] = 12'(im2);
    tones[47:36] = 12'(re1);
    tones[35:24] = 12'(im1);
    tones[23:12] = 12'(re0);
    tones[11:0] = 12'(im0);
    return tones;
  endfunction

  function automatic logic [63:0] pack_word(input int e, input int re0, input int im0, input int re1,
                                            input int im1, input int re2, input int im2);
    return {4'(e), pack_coefficient(re2, im2), pack_coefficient(re1, im1), pack_coefficient(re0, im0)};
  endfunction

  function automatic int check_precode(input string name, input int i, input logic [95:0] tones,
                                       input logic [63:0] word, input logic [3:0] service,
                                       input int re_expected, input int im_expected);
    logic [27:0] result;
    logic [27:0] expected;
    result = precode_line(i, tones, word, service);
    expected = {14'(re_expected), 14'(im_expected)};
    if (result !== expected) begin
      $display("model self-test %s: got re %0d im %0d, expected re %0d im %0d", name,
               $signed(result[27:14]), $signed(result[13:0]), re_expected, im_expected);
      return 1;
    end
    return 0;
  endfunction

  function automatic int check_word(input string name, input logic [63:0] result, input logic [63:0] expected);
    if (result !== expected) begin
      $display("model self-test %s: got %016h, expected %016h", name, result, expected);
      return 1;
    end
    return 0;
  endfunction

  // Model self-test
  function automatic int self_test(input int unsigned seed);
    int errors;
    int unsigned state;
    logic [63:0] word_i;
    logic [63:0] word_k;
    logic [63:0] result;
    real c_ik_re;
    real c_ik_im;
    real c_kj_re;
    real c_kj_im;
    real c_ki_re;
    real c_ki_im;
    real exact_re;
    real exact_im;
    real diagonal_re;
    real diagonal_im;
    real diagonal_norm;
    real normal_re;
    real normal_im;
    real got_re;
    real got_im;
    real lsb;
    real residual;
    real bound;
    int e;

    errors = 0;

    // Rounding ties
    errors += check_precode("tie up", 0, pack_tones(100, -50, 1, -1, 0, 0, 0, 0),
                            pack_word(0, 256, 0, 0, 0, 0, 0), 4'b0011, 101, -50);
    errors += check_precode("tie down", 0, pack_tones(100, -50, -1, 1, 0, 0, 0, 0),
                            pack_word(0, 256, 0, 0, 0, 0, 0), 4'b0011, 100, -49);
    errors += check_precode("half", 1, pack_tones(200, 100, -50, 7, 0, 0, 0, 0),
                            pack_word(0, 256, 0, 0, 0, 0, 0), 4'b0011, 50, 57);

    // Complex product
    errors += check_precode("complex", 2, pack_tones(1000, 0, 0, 0, 0, 0, 0, 0),
                            pack_word(3, 100, -200, 0, 0, 0, 0), 4'b0101, 24, -49);

    // Saturation
    errors += check_precode("saturate high", 3, pack_tones(2047, 2047, 2047, 2047, 2047, 2047, 2047, 2047),
                            pack_word(0, 511, 511, 511, 511, 511, 511), 4'b1111, 2047, 8191);
    errors += check_precode("saturate low", 3, pack_tones(-2048, -2048, -2048, -2048, -2048, -2048, -2048, -2048),
                            pack_word(0, 511, 511, 511, 511, 511, 511), 4'b1111, -2048, -8192);

    // Isolation
    errors += check_precode("isolated", 0, pack_tones(5, 6, 2000, 2000, 2000, 2000, 2000, 2000),
                            pack_word(0, 511, 511, 511, 511, 511, 511), 4'b0001, 5, 6);
    errors += check_precode("out of service", 0, pack_tones(5, 6, 0, 0, 0, 0, 0, 0),
                            pack_word(0, 0, 0, 0, 0, 0, 0), 4'b1110, 0, 0);

    // Correction known answer
    word_i = pack_word(0, 256, 0, 100, 0, 0, 0);
    word_k = pack_word(0, 256, 0, 0, 0, 256, 0);
    result = correct_word(0, 1, word_i, word_k);
    errors += check_word("correction", result, pack_word(2, 0, 0, 400, 0, -512, 0));

    // All-zero word
    result = correct_word(2, 0, 64'd0, 64'd0);
    errors += check_word("zero", result, {4'd15, 60'd0});

    // No exponent fits
    word_i = pack_word(0, -512, 0, 511, 0, 511, 0);
    word_k = pack_word(0, 511, 0, 511, 0, 511, 0);
    result = correct_word(1, 0, word_i, word_k);
    errors += check_word("no fit", result, pack_word(0, 0, 0, 511, 0, 511, 0));

    // Small result
    word_i = pack_word(2, 3, -2, 0, 0, 0, 0);
    word_k = pack_word(2, 0, 0, 0, 0, 0, 0);
    result = correct_word(0, 2, word_i, word_k);
    errors += check_word("raise", result, pack_word(9, 384, -256, 0, 0, 0, 0));

    // Random words
    state = seed | 1;
    for (int trial = 0; trial < 400; trial++) begin
      for (int part = 0; part < 2; part++) begin
        logic [63:0] word;
        for (int b = 0; b < 64; b += 16) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          word[b +: 16] = state[15:0];
        end
        word[63:60] = 4'(2 + (state[31:24] % 6));
        if (part == 0)
          word_i = word;
        else
          word_k = word;
      end

      for (int i = 0; i < LINES; i++) begin
        for (int k = 0; k < LINES; k++) begin
          if (i == k)
            continue;
          result = correct_word(i, k, word_i, word_k);
          e = exponent_of(result);
          lsb = 1.0 / (2.0 ** (9 + e));
          c_ik_re = coefficient_value_re(word_i, slot(i, k));
          c_ik_im = coefficient_value_im(word_i, slot(i, k));
          c_ki_re = coefficient_value_re(word_k, slot(k, i));
          c_ki_im = coefficient_value_im(word_k, slot(k, i));
          diagonal_re = 1.0 - (c_ik_re * c_ki_re - c_ik_im * c_ki_im);
          diagonal_im = -(c_ik_re * c_ki_im + c_ik_im * c_ki_re);
          diagonal_norm = diagonal_re * diagonal_re + diagonal_im * diagonal_im;
          if (mantissa_re(result, slot(i, k)) != 0 || mantissa_im(result, slot(i, k)) != 0) begin
            $display("model self-test: coefficient toward the leaving line is not 0");
            errors++;
          end
          for (int j = 0; j < LINES; j++) begin
            if (j == i || j == k)
              continue;
            c_kj_re = coefficient_value_re(word_k, slot(k, j));
            c_kj_im = coefficient_value_im(word_k, slot(k, j));
            exact_re = coefficient_value_re(word_i, slot(i, j)) - (c_ik_re * c_kj_re - c_ik_im * c_kj_im);
            exact_im = coefficient_value_im(word_i, slot(i, j)) - (c_ik_re * c_kj_im + c_ik_im * c_kj_re);
            got_re = coefficient_value_re(result, slot(i, j));
            got_im = coefficient_value_im(result, slot(i, j));

            // Within half a step of the unit-diagonal update
            if ((got_re - exact_re) > 0.5 * lsb + 1e-12 || (exact_re - got_re) > 0.5 * lsb + 1e-12 ||
                (got_im - exact_im) > 0.5 * lsb + 1e-12 || (exact_im - got_im) > 0.5 * lsb + 1e-12) begin
              $display("model self-test: line %0d after %0d leaves, toward %0d: %f %f, expected %f %f",
                       i, k, j, got_re, got_im, exact_re, exact_im);
              errors++;
            end

            // Exact row update divided by its diagonal differs by the stated residual
            normal_re = (exact_re * diagonal_re + exact_im * diagonal_im) / diagonal_norm;
            normal_im = (exact_im * diagonal_re - exact_re * diagonal_im) / diagonal_norm;
            residual = (got_re - normal_re) * (got_re - normal_re) + (got_im - normal_im) * (got_im - normal_im);
            bound = (exact_re * exact_re + exact_im * exact_im) * ((1.0 - diagonal_re) * (1.0 - diagonal_re) +
                    diagonal_im * diagonal_im) / diagonal_norm;
            if (residual ** 0.5 > bound ** 0.5 + 0.71 * lsb + 1e-12) begin
              $display("model self-test: residual %e above %e", residual ** 0.5, bound ** 0.5);
              errors++;
            end
          end
        end
      end
    end
    return errors;
  endfunction

endpackage
