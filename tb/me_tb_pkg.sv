// ------------------------------------------------------------------
// me_tb_pkg.sv
// Reference arithmetic and formats for the testbench
// ------------------------------------------------------------------

package me_tb_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------
  localparam int STRIP_ROWS      = 80;
  localparam int STRIP_COLUMNS   = 16;
  localparam int WINDOW_STRIPS   = 12;
  localparam int STRIP_SLOTS     = 24;
  localparam int BLOCK_SIZE      = 16;
  localparam int DX_LIMIT        = 88;
  localparam int DY_LIMIT        = 32;
  localparam int SCORE_ONE       = 16384;
  localparam int ENGINES         = 4;
  localparam int BANKS           = 8;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0008;
  localparam logic [15:0] ADDRESS_BLOCKS_PER_ROW = 16'h0010;
  localparam logic [15:0] ADDRESS_SCRATCH        = 16'h0014;
  localparam logic [15:0] ADDRESS_BLOCKS_DONE    = 16'h0018;
  localparam logic [15:0] ADDRESS_CANDIDATES_IN  = 16'h001C;
  localparam logic [15:0] ADDRESS_ENGINE_STATUS  = 16'h0100;

  localparam logic [31:0] ID_VALUE               = 32'h4D45_0100;
  localparam int          BLOCKS_PER_ROW_RESET   = 120;

  // ------------------------------------------------------------------
  // Vector clamps
  // ------------------------------------------------------------------
  function automatic int clamp_dx(logic [7:0] raw);
    int value;
    value = int'($signed(raw));
    if (value < -DX_LIMIT) value = -DX_LIMIT;
    if (value > DX_LIMIT) value = DX_LIMIT;
    return value;
  endfunction

  function automatic int clamp_dy(logic [7:0] raw);
    int value;
    value = int'($signed(raw));
    if (value < -DY_LIMIT) value = -DY_LIMIT;
    if (value > DY_LIMIT) value = DY_LIMIT;
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Seed table
  // ------------------------------------------------------------------
  // Entry i is the nearest integer to 65536 * sqrt(32 / (2i + 1)), found
  // exactly as the smallest n with (2n + 1)^2 * (2i + 1) > 2^39. No tie can
  // occur because the left side is odd.
  function automatic longint seed_entry(int index);
    longint low;
    longint high;
    longint middle;
    longint odd_index;
    odd_index = 2 * longint'(index) + 1;
    low = 0;
    high = 65535;
    while (low < high) begin
      middle = (low + high) / 2;
      if ((2 * middle + 1) * (2 * middle + 1) * odd_index > (longint'(1) << 39))
        high = middle;
      else
        low = middle + 1;
    end
    return low;
  endfunction

  // ------------------------------------------------------------------
  // Score of one candidate
  // ------------------------------------------------------------------
  function automatic int score_of(longint covariance,
                                  longint unsigned candidate_variance,
                                  longint unsigned reference_variance);
    longint unsigned product;
    longint unsigned normalized;
    longint unsigned limit;
    int              shift;
    longint          index;
    longint          x;
    longint          y0;
    longint          t;
    longint          u;
    longint          w;
    longint          y1;
    longint          yb;
    longint          q;

    if (candidate_variance == 0 || reference_variance == 0)
      return 0;

    product = candidate_variance * reference_variance;
    limit = 64'h4000_0000_0000_0000;
    shift = 0;
    while ((product << shift) < limit)
      shift += 2;
    normalized = product << shift;

    index = longint'(normalized >> 58);
    x = longint'(normalized >> 46);
    y0 = seed_entry(int'(index));
    t = (y0 * y0) >> 16;
    u = (x * t) >> 16;
    w = 3 * 65536 - u;
    y1 = (y0 * w) >> 17;
    yb = y1 + (y1 >> 10);
    q = (covariance * yb) >>> (33 - shift / 2);

    if (q > SCORE_ONE) q = SCORE_ONE;
    if (q < -SCORE_ONE) q = -SCORE_ONE;
    return int'(q);
  endfunction

  // ------------------------------------------------------------------
  // Words
  // ------------------------------------------------------------------
  function automatic logic [31:0] candidate_word(int dx, int dy, logic last, logic [14:0] ignored);
    logic [7:0] dx_bits;
    logic [7:0] dy_bits;
    dx_bits = dx[7:0];
    dy_bits = dy[7:0];
    return {ignored, last, dy_bits, dx_bits};
  endfunction

  function automatic logic [63:0] result_word(int score, int dx, int dy, int count, int block);
    logic [15:0] score_bits;
    logic [7:0]  dx_bits;
    logic [7:0]  dy_bits;
    logic [15:0] count_bits;
    logic [15:0] block_bits;
    score_bits = score[15:0];
    dx_bits = dx[7:0];
    dy_bits = dy[7:0];
    count_bits = count[15:0];
    block_bits = block[15:0];
    return {block_bits, count_bits, dy_bits, dx_bits, score_bits};
  endfunction

  function automatic string result_text(logic [63:0] word);
    return $sformatf("block %0d count %0d dx %0d dy %0d score %0d",
                     word[63:48], word[47:32], $signed(word[23:16]), $signed(word[31:24]),
                     $signed(word[15:0]));
  endfunction

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------
  // Own generator (xorshift), so that a run depends only on its seed
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h;
  endfunction

  class me_random;
    int unsigned state;

    function new(int unsigned seed_value, int unsigned stream);
      state = mix(seed_value, stream, 12345) | 32'h1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit percent(int value);
      return range(0, 99) < value;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Block model
  // ------------------------------------------------------------------
  localparam int REFERENCE_GIVEN  = 0;
  localparam int REFERENCE_RANDOM = 1;
  localparam int REFERENCE_FLAT   = 2;

  class me_block_model;

    // Frame picture and its designed regions
    int unsigned  picture_seed;
    logic [7:0]   picture_override[longint];
    bit           window_pattern;

    // Strip ring and block rows since the last core reset
    logic [127:0] strip_rows[$];
    int           strips_total;
    int           blocks_total;
    int           row_position;
    int           row_index;
    int           row_length;
    int           blocks_per_row;

    // Inputs of the block being planned
    logic [7:0]   block_reference[BLOCK_SIZE][BLOCK_SIZE];
    logic [31:0]  block_candidates[$];
    int           window_first;
    bit           junk_bits;

    // Streams and expectations
    logic [127:0] pixel_queue[$];
    logic [31:0]  candidate_queue[$];
    logic [63:0]  expected_results[$];
    int           candidates_planned;
    bit           verbose;
    me_random     random;

    function new(int unsigned seed_value);
      random = new(seed_value, 0);
      window_pattern = 1'b0;
      junk_bits = 1'b0;
      verbose = 1'b0;
      restart(mix(seed_value, 101, 0));
    endfunction

    function void restart(int unsigned new_picture_seed);
      strip_rows.delete();
      strips_total = 0;
      blocks_total = 0;
      row_position = 0;
      row_index = 0;
      row_length = 1;
      blocks_per_row = BLOCKS_PER_ROW_RESET;
      pixel_queue.delete();
      candidate_queue.delete();
      expected_results.delete();
      block_candidates.delete();
      candidates_planned = 0;
      picture_override.delete();
      picture_seed = new_picture_seed;
    endfunction

    // Picture of the previous frame, defined at every position
    function longint picture_key(int x, int y);
      return {y, x};
    endfunction

    function logic [7:0] picture_pixel(int x, int y);
      int value;
      longint key;
      key = picture_key(x, y);
      if (picture_override.exists(key))
        return picture_override[key];
      value = int'(mix(picture_seed, x >>> 3, y >>> 3) % 128)
            + int'(mix(picture_seed + 1, x >>> 1, y >>> 1) % 64)
            + int'(mix(picture_seed + 2, x, y) % 32);
      return value[7:0];
    endfunction

    function void set_region(int x, int y, logic [7:0] values [BLOCK_SIZE][BLOCK_SIZE]);
      for (int i = 0; i < BLOCK_SIZE; i++)
        for (int j = 0; j < BLOCK_SIZE; j++)
          picture_override[picture_key(x + j, y + i)] = values[i][j];
    endfunction

    // Window words of the latency run hold their bank and address in bytes 0 to 2
    function logic [127:0] strip_beat(int strip_number, int left, int top, int row);
      logic [127:0] beat;
      int           bank;
      int           address;
      int unsigned  filler;
      if (window_pattern) begin
        for (int half = 0; half < 2; half++) begin
          bank = 2 * (row % 4) + half;
          address = 24 * (row / 4) + strip_number % STRIP_SLOTS;
          filler = mix(picture_seed, strip_number, 2 * row + half);
          beat[64 * half +: 8] = bank[7:0];
          beat[64 * half + 8 +: 8] = address[7:0];
          beat[64 * half + 16 +: 8] = {7'd0, address[8]};
          beat[64 * half + 24 +: 32] = filler;
          beat[64 * half + 56 +: 8] = filler[7:0] ^ filler[31:24];
        end
      end else begin
        for (int j = 0; j < STRIP_COLUMNS; j++)
          beat[8 * j +: 8] = picture_pixel(left + j, top + row);
      end
      return beat;
    endfunction

    function int window_pixel(int window_row, int window_column);
      logic [127:0] beat;
      beat = strip_rows[STRIP_ROWS * (window_first + window_column / STRIP_COLUMNS) + window_row];
      return int'(beat[8 * (window_column % STRIP_COLUMNS) +: 8]);
    endfunction

    function int block_x();
      return BLOCK_SIZE * row_position;
    endfunction

    function int block_y();
      return BLOCK_SIZE * row_index;
    endfunction

    // Score of one candidate against block_reference
    function int candidate_score(int dx, int dy);
      longint sc;
      longint scc;
      longint scr;
      longint sr;
      longint srr;
      int     c;
      int     r;
      sc = 0;
      scc = 0;
      scr = 0;
      sr = 0;
      srr = 0;
      for (int i = 0; i < BLOCK_SIZE; i++) begin
        for (int j = 0; j < BLOCK_SIZE; j++) begin
          c = window_pixel(dy + DY_LIMIT + i, dx + DX_LIMIT + j);
          r = int'(block_reference[i][j]);
          sc += c;
          scc += c * c;
          scr += c * r;
          sr += r;
          srr += r * r;
        end
      end
      return score_of(256 * scr - sc * sr, longint'(256 * scc - sc * sc), longint'(256 * srr - sr * sr));
    endfunction

    // The reference is a noisy copy of the window at (dx, dy)
    function void reference_from_window(int dx, int dy, int noise);
      int value;
      for (int i = 0; i < BLOCK_SIZE; i++) begin
        for (int j = 0; j < BLOCK_SIZE; j++) begin
          value = window_pixel(dy + DY_LIMIT + i, dx + DX_LIMIT + j);
          if (noise > 0)
            value += random.range(-noise, noise);
          if (value < 0) value = 0;
          if (value > 255) value = 255;
          block_reference[i][j] = value[7:0];
        end
      end
    endfunction

    // Loads the block's new strips, so that its window is known before
    // the reference and candidates are chosen
    function void open_block();
      int new_strips;
      int left;
      int top;
      if (row_position == 0)
        row_length = (blocks_per_row == 0) ? 1 : blocks_per_row;
      new_strips = (row_position == 0) ? WINDOW_STRIPS : 1;
      top = block_y() - DY_LIMIT;
      for (int m = WINDOW_STRIPS - new_strips; m < WINDOW_STRIPS; m++) begin
        left = block_x() - DX_LIMIT + STRIP_COLUMNS * m;
        for (int row = 0; row < STRIP_ROWS; row++)
          strip_rows.push_back(strip_beat(strips_total, left, top, row));
        strips_total++;
      end
      window_first = strips_total - WINDOW_STRIPS;
      block_candidates.delete();
    endfunction

    // Queues the block's beats and candidates and its expected result
    function void close_block(int reference_mode);
      int           new_strips;
      int           first_new;
      int           best_score;
      int           best_dx;
      int           best_dy;
      int           score;
      int           dx;
      int           dy;
      int           count;
      logic [127:0] beat;
      logic [31:0]  word;

      case (reference_mode)
        REFERENCE_RANDOM: begin
          for (int i = 0; i < BLOCK_SIZE; i++)
            for (int j = 0; j < BLOCK_SIZE; j++)
              block_reference[i][j] = 8'(random.word());
        end
        REFERENCE_FLAT: begin
          word = random.word();
          for (int i = 0; i < BLOCK_SIZE; i++)
            for (int j = 0; j < BLOCK_SIZE; j++)
              block_reference[i][j] = word[7:0];
        end
        default: begin
        end
      endcase
      if (block_candidates.size() == 0)
        add_random_candidate();
      count = block_candidates.size();

      // Reference rows, then the new strips
      for (int i = 0; i < BLOCK_SIZE; i++) begin
        for (int j = 0; j < BLOCK_SIZE; j++)
          beat[8 * j +: 8] = block_reference[i][j];
        pixel_queue.push_back(beat);
      end
      new_strips = (row_position == 0) ? WINDOW_STRIPS : 1;
      first_new = strips_total - new_strips;
      for (int k = 0; k < new_strips * STRIP_ROWS; k++)
        pixel_queue.push_back(strip_rows[STRIP_ROWS * first_new + k]);

      // Best candidate; equal scores keep the earlier one
      best_score = 0;
      best_dx = 0;
      best_dy = 0;
      for (int n = 0; n < count; n++) begin
        word = block_candidates[n];
        dx = clamp_dx(word[7:0]);
        dy = clamp_dy(word[15:8]);
        score = candidate_score(dx, dy);
        if (n == 0 || score > best_score) begin
          best_score = score;
          best_dx = dx;
          best_dy = dy;
        end
        word[16] = (n == count - 1);
        candidate_queue.push_back(word);
      end
      candidates_planned += count;
      expected_results.push_back(result_word(best_score, best_dx, best_dy, count, blocks_total));
      if (verbose)
        $display("planned %s, window from strip %0d", result_text(last_expected()), window_first);

      blocks_total++;
      row_position++;
      if (row_position >= row_length) begin
        row_position = 0;
        row_index++;
      end
      block_candidates.delete();
    endfunction

    function logic [63:0] last_expected();
      return expected_results[expected_results.size() - 1];
    endfunction

    // Empty when the model agrees with a designed expectation
    function string expect_model(int score, int dx, int dy);
      logic [63:0] word;
      word = last_expected();
      if ($signed(word[15:0]) != score || $signed(word[23:16]) != dx || $signed(word[31:24]) != dy)
        return $sformatf("model gives %s, the design rule expects score %0d at (%0d, %0d)",
                         result_text(word), score, dx, dy);
      return "";
    endfunction

    // Candidates
    function void add_candidate(int dx, int dy);
      logic [14:0] ignored;
      ignored = junk_bits ? 15'(random.word()) : 15'd0;
      block_candidates.push_back(candidate_word(dx, dy, 1'b0, ignored));
    endfunction

    function void add_random_candidate();
      add_candidate(random.range(-DX_LIMIT, DX_LIMIT), random.range(-DY_LIMIT, DY_LIMIT));
    endfunction

    function void add_random_candidates(int count);
      for (int n = 0; n < count; n++)
        add_random_candidate();
    endfunction

    // A block whose reference is a noisy copy of one of its candidates
    function void plan_motion_block(int count);
      int motion_dx;
      int motion_dy;
      int exact_position;
      open_block();
      motion_dx = random.range(-80, 80);
      motion_dy = random.range(-28, 28);
      reference_from_window(motion_dx, motion_dy, 3);
      exact_position = random.range(0, count - 1);
      for (int n = 0; n < count; n++) begin
        if (n == exact_position)
          add_candidate(motion_dx, motion_dy);
        else if (random.percent(25))
          add_candidate(motion_dx + random.range(-3, 3), motion_dy + random.range(-3, 3));
        else
          add_random_candidate();
      end
      close_block(REFERENCE_GIVEN);
    endfunction

    function void plan_motion_blocks(int blocks, int low, int high);
      for (int b = 0; b < blocks; b++)
        plan_motion_block(random.range(low, high));
    endfunction

  endclass

endpackage
